Crossbar protocol
=================

A track read leaves a match engine in its request register, waits in the
engine's replay queue at the crossbar centre, is granted a bank by that bank's
rotating arbiter, and comes back through the bank's address register, the SRAM
and the return register at the centre into the engine's input register. The
rules below fix what every one of these steps may do. Two Murphi models check
them, and the rest of this section gives their results and the tests that
follow from them.

Stages
------

If a read is in the request register in cycle *n* and is granted in cycle *g*,
it passes the registers in these cycles. Without a conflict *g* = *n* + 1.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - cycle
   * - request register (``req_valid``, ``req_bank``, ``req_slot``, ``req_index``)
     - ``match_engine``
     - *n*
   * - replay queue entry, ``QUEUE_DEPTH`` = 4 per engine port
     - ``xbar_request``
     - *n* + 1 to *g*
   * - bank address register, credit pulse (``req_credit``)
     - ``track_bank``, ``xbar_request``
     - *g* + 1
   * - SRAM output (``rd_data``)
     - ``track_bank``
     - *g* + 2
   * - return register (``ret_valid``, ``ret_data``)
     - ``xbar_return``
     - *g* + 3
   * - engine input register
     - ``match_engine``
     - *g* + 4

Rules
-----

#. After reset an engine holds ``QUEUE_DEPTH`` credits. It spends one for each
   read that it loads into its request register, and loads at most one read a
   cycle. An engine may spend a ``req_credit`` pulse in the cycle in which it
   sees it, so the request register can hold a new read in the cycle after
   the pulse.
#. A read in the request register always enters its port's queue at the end
   of that cycle. The request register never stalls, because the credits
   guarantee a free slot.
#. Only the head of a queue competes, for the bank that it names. An entry
   behind the head never competes, even when its bank is idle.
#. Each bank's arbiter grants at most one head a cycle. Priority starts at the
   bank's pointer and rises with the engine number, wrapping at
   ``MATCH_ENGINES``. Every pointer is 0 after reset. After a grant the pointer
   becomes the winner plus one, and without a grant it holds.
#. A granted head leaves its queue at the end of the grant cycle, and the next
   entry is the head in the following cycle. A head that loses stays the head
   and competes again in the following cycle. The grant and replay-select loop
   is one cycle and has no bubble.
#. The port returns one credit for every head that leaves its queue, as a
   one-cycle ``req_credit`` pulse in the cycle after the grant. The credit is
   not held back until the data returns.
#. Every bank read takes the same fixed number of cycles. The return
   multiplexer of engine *e* selects the bank whose grant tag, delayed by
   exactly that latency, names *e*. Nothing on the return path can stall, the
   engine accepts a return in every cycle, and a return is never dropped.

Two reads of one row by different engines get two grants. The crossbar does
not merge them into one bank read.

These rules give the following properties, which the models check.

.. list-table::
   :header-rows: 1

   * - property
     - rule checked
   * - ownership
     - Every read is granted exactly once. A bank grants at most one read a
       cycle. A return goes only to the engine that issued the read. An
       engine receives at most one return a cycle. No read is lost or copied
       on its way.
   * - data
     - The returned row is the row that was requested.
   * - order
     - Returns reach each engine in issue order. The queue holds reads in
       issue order.
   * - credit conservation
     - For every engine, credits held, plus a read in the request register,
       plus queue entries, plus a credit pulse in flight, equal
       ``QUEUE_DEPTH``. No read enters a full queue.
   * - progress
     - From every reachable state all issued reads can be returned, and no
       state with reads pending lacks a transition that changes it.
   * - replay loop
     - A head that loses is the head in the next cycle. A granted head is
       replaced in the next cycle by the entry behind it, or by the read that
       enters an empty queue.
   * - starvation bound
     - A head loses at most ``MATCH_ENGINES`` - 1 cycles in a row, which is 7
       cycles in this design.

Because a head loses at most 7 cycles in a row, a read waits at most
``QUEUE_DEPTH`` x ``MATCH_ENGINES`` = 32 cycles in its queue. The credit loop
(request register, queue, credit pulse) is three cycles long, so an engine
whose heads win at once can issue a read in every cycle at any depth of 3 or
more.

Models
------

You run both models with ``make model``. The target uses the rumur package,
compiles each checker with ``-O2 -mcx16``, pins it to two threads, and fails
when a checker reports an error or does not finish within 300 s. Its outputs
and error traces are written to ``build/model/``. It is not part of CI.

``model/murphi/xbar_messages.m`` is the message model. Engines send REQUEST to
their port, the arbiter of a bank sends GRANT or REPLAY to every competing
port and READ to the bank, the bank passes a RETURN to the return register,
and the port sends a CREDIT back for every GRANT. Every message that arrives
in a state that does not expect it is an error. Because the model has no
clock, the bank's arbiter decides again only after the bank has taken the last
READ, and the fixed read latency of rule 7 is represented by a list of grant
tags per engine in grant order.

``model/murphi/xbar_pipeline.m`` is the pipeline model. One rule is one clock
cycle, and every register of the table above is a state variable, together
with the queue read pointers and counts, the rotating pointers, the credit
counters and the credit pulse registers. The engines' inputs in a cycle are
the rule's parameter. The model has only the stall and the replay that the
rules describe, and no bypass.

Both models use two engines and two banks. An engine issues any sequence of
reads to either bank, but holds at most a fixed number of reads outstanding
(its request ids). Each outstanding read of an engine reads its own row, so a
return of the wrong row is always seen. The results below are from one run of
``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - run
     - queue depth
     - request ids
     - states
     - rules fired
     - time
   * - ``xbar_messages``
     - 2
     - 3
     - 3,606,498
     - 18,124,200
     - 131 s
   * - ``xbar_pipeline``
     - 3
     - 3
     - 452,052
     - 1,375,380
     - 42 s
   * - ``xbar_pipeline_depth2``
     - 2
     - 4
     - 1,056,960
     - 5,084,352
     - 150 s

The message model is checked at depth 2, because its arbiter can replay a head
any number of times, so a newer read already waits behind a losing head at
that depth. The pipeline needs depth 3 for the same case. With two engines a
head loses at most one cycle in a row. At depth 2 a read reaches the queue one
cycle after the read ahead of it has become the head, and by then that head
has been granted or has used up its one lost cycle. A copy of the pipeline
model in which a losing head is overtaken passed at depth 2 and failed at
depth 3. The depth 2 run is kept because its two extra
request ids let granted reads be in flight while the queue is full.

Sizes left out
--------------

Note the following limits when you rely on these results.

* The models have 2 engines and 2 banks, not 8 and 8. The starvation bound is
  checked as 1 cycle for two engines, and the bound of 7 for eight engines
  follows from rule 4 without a model run.
* ``QUEUE_DEPTH`` = 4 is not checked. The pipeline at depth 3 with 4 or 5
  request ids did not finish within 300 s (more than 3.6 million states).
* The request ids hold an engine to 3 or 4 outstanding reads, while the
  hardware can have up to 8 (4 in the request register and queue, 4 in the
  registers after the grant). States with a full queue and a full return path
  together are not reached.
* The ring addressing of a bank (base and index), the write port, the rule
  that no read reaches a row before its write, and event retire are not
  modelled. A row is a number and its data is the pair of bank and row.
* Resets in mid-traffic are not modelled. Every register starts from reset.

Counterexamples
---------------

The first draft of the message model let the return multiplexer take a return
from any bank that had one ready. The checker found this trace:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - Engine 0 issues read A to bank 0, then read B to bank 1.
   * - 2
     - Bank 0 grants A, then bank 1 grants B.
   * - 3
     - Bank 1 finishes B first and B is passed to engine 0.
   * - 4
     - Engine 0 receives B before A (return out of issue order).

This led to rule 7. Returns keep grant order only because every bank read has
the same latency and the return multiplexer follows the delayed grant tag. A
bank that could stall or add a stage alone would break the order.

Tests
-----

The crossbar unit bench or the top-level testbench must replay these
sequences. Each read is listed in the cycle in which it is in the engine's
request register, and cycle 0 is the first cycle after reset with a read in a
request register. Engines that are not listed are idle.

.. list-table::
   :header-rows: 1

   * - test
     - reads in the request registers
     - expected
   * - return order across banks
     - cycle 0: engine 0 bank 0 index 0. Cycle 1: engine 0 bank 1 index 0.
     - Grants in cycles 1 and 2. Engine 0 returns in cycles 4 (bank 0) and 5
       (bank 1).
   * - replay ahead of newer reads
     - cycle 0: engine 0 bank 0 index 0. Cycle 1: engine 0 bank 0 index 1,
       engine 1 bank 0 index 2. Cycle 2: engine 0 bank 1 index 0.
     - Bank 0 grants engine 0 in cycle 1, engine 1 in cycle 2 and engine 0
       (index 1) in cycle 3. Bank 1 stays idle in cycle 3 and grants engine 0
       in cycle 4. Engine 0 returns in cycles 4, 6 and 7, engine 1 in cycle 5.
   * - credit return under contention
     - cycle 0: every engine *e* bank 0 index *e*. Cycles 1 to 3: engine 0
       bank 0 indexes 1 to 3. Then engine 0 issues a bank 0 read whenever it
       holds a credit.
     - Bank 0 grants engines 0 to 7 in cycles 1 to 8 and engine 0 in cycle 9,
       which is the 7-cycle bound. ``req_credit`` of engine 0 is high in cycles
       2 and 10. No read enters a full queue.
   * - rotation under full load
     - every engine issues a bank 0 read whenever it holds a credit, for 64
       cycles.
     - Bank 0 grants in every cycle from cycle 1, to engines 0, 1 and up to 7
       in turn. No head loses more than 7 cycles in a row.
   * - back-to-back grants
     - engine 0 issues a bank 0 read in every cycle, for 16 cycles.
     - Grants in cycles 1 to 16, returns in cycles 4 to 19, ``req_credit`` in
       cycles 2 to 17, and ``req_valid`` never drops for want of a credit.

Checks seen to fail
-------------------

Each check was seen to fail once on a copy of a model that broke one rule.

.. list-table::
   :header-rows: 1

   * - broken rule
     - model
     - reported error
   * - a losing head is overtaken by the entry behind it
     - messages, depth 2
     - RETURN out of issue order
   * - a losing head is overtaken by the entry behind it
     - pipeline, depth 3
     - wrong head after grant or replay, and with that check removed, the
       queue order invariant and the starvation bound
   * - the credit returns when the read enters the queue
     - messages and pipeline
     - credits conserved
   * - the rotating pointer never moves
     - pipeline
     - head lost its bank more than ``MATCH_ENGINES`` - 1 cycles in a row
