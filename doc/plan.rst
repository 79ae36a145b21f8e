Hirta-MTM block specification
=============================

.. _design:

The design
----------

Hirta-MTM matches barrel muon stubs to tracker tracks for one 30-degree wedge
of the track-trigger correlator, which carries twelve of these blocks. For each
event it takes up to 16 stubs (drift-tube segments merged with their RPC hits)
and up to 40 tracker tracks. Every stub is propagated inward to the tracker
reference surface, scored against the tracks near its predicted position, and
matched to at most one track in up to four rounds of arbitration. The matches
leave for the sorter as 64-bit muon candidates, one a cycle.

The block is one flat level, ``hirta_mtm``, in ASAP7. A flat run sees the
engines, the banks and the crossbar between them together, and the crossbar
sets both timing and congestion. The block was planned at about 50,000 cells
after scan insertion and synthesizes to about 108,000 with three list sets in
each engine (about 97,000 with two, see the first synthesis record in runs/),
with 16 SRAM macros: one ``fakeram7_256x32`` propagation table per
match engine and eight ``fakeregfile_128x64`` track banks. The number of match
engines is the parameter ``MATCH_ENGINES`` in the package ``hirta_pkg``. This
specification is written for 8.

=============================  ===========================================
Item                           Value
=============================  ===========================================
Main clock ``clk``             1.10 GHz (909 ps), 1.15 GHz (869.6 ps) after the ECO
APB clock ``pclk``             100 MHz, asynchronous to ``clk``
Match engines                  8
Stubs and tracks per event     at most 16 and 40
Event interval                 at most 20 cycles for events without bank
                               conflicts, in up to four rounds and with no
                               refill (55 M events/s)
Latency                        at most 36 cycles from the last stub to the first candidate
=============================  ===========================================

The ports, the registers and the outcome of every conflict are in
:doc:`interface`. The handshake that carries bank reads between engines and
banks is in :doc:`crossbar_protocol`.

Function
--------

.. _event-framing:

Event framing
~~~~~~~~~~~~~

Stubs and tracks arrive on two streams, each on its own valid and ready
handshake. An event on either stream is every word up to and including the one
marked last (``stub_last``, ``track_last``). The n-th stub event belongs with
the n-th track event, counted from the time the ports were last opened (see
:ref:`run-control`).

Every word carries a present bit. A stub event with no stubs is exactly one
word with present at 0 and ``stub_last`` at 1. A stub word with present at 0
anywhere else is a format error. It sets ``STATUS.stub_format`` and is not a
stub, but its ``stub_last`` still ends the event. The stubs of an event are
numbered 0 to 15 in the order of their present words. A 17th or later present
stub is dropped and sets ``STATUS.stub_overflow``.

A track beat carries two track words, word 0 before word 1. Each present word
is a track, and the tracks of an event are numbered 0 to 39 in that order. A
beat in which either single word is absent is legal. A beat with both words
absent is legal only as the only beat of an event, which is then an empty
track event. Anywhere else it sets ``STATUS.track_format`` and is ignored
except for its ``track_last``. A 41st or later present track is dropped and
sets ``STATUS.track_overflow``.

.. _stub-word:

Stub word
~~~~~~~~~

=========  ============  =============================================
Bits       Field         Meaning
=========  ============  =============================================
[11:0]     phi           unsigned, local to the wedge (0 to 4095)
[23:12]    eta           signed
[24]       charge        0 positive, 1 negative
[27:25]    pt_bin        momentum bin, 0 to 7
[29:28]    station       0 to 3
[31:30]    wheel         magnitude of the wheel number, 0 to 3
[32]       wheel_sign    1 for a negative wheel
[62:33]    reserved      ignored
[63]       present       1 for a stub
=========  ============  =============================================

.. _track-word:

Track word and bank row
~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  =============================================
Bits       Field         Meaning
=========  ============  =============================================
[11:0]     phi           unsigned, in the unit of the stub phi
[23:12]    tanl          tan lambda, signed, in the unit of the stub eta
[38:24]    curvature     signed, 15 bits
[48:39]    z0            signed, 10 bits, stored but not used
[57:49]    quality       quality and spare bits, stored but not used
[62:58]    reserved      ignored
[63]       present       1 for a track
=========  ============  =============================================

A track is written to bank ``phi[11:9]``. Its 64-bit row is
``{track_index[5:0], track_word[57:0]}``.

.. _table-entry:

Propagation and the table entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine owns one table of 256 entries. The tables are loaded over APB and
are normally identical. A stub reads the entry at
``{charge, pt_bin[2:0], station[1:0], wheel[1:0]}`` (bit 7 is the charge). The
wheel sign is not part of the address because it only mirrors eta.

=========  =============  ============================================
Bits       Field          Meaning
=========  =============  ============================================
[8:0]      phi_shift      signed
[13:9]     eta_shift      signed
[18:14]    phi_window     half-width, unsigned, 0 to 31
[22:19]    eta_window     half-width, unsigned, 0 to 15
[28:23]    curv_pred      predicted curvature bin, signed, 6 bits
[29]       phi_weight     1 doubles the phi term
[30]       eta_weight     1 doubles the eta term
[31]       curv_weight    1 doubles the curvature term
=========  =============  ============================================

All arithmetic is exact integer arithmetic without wrap. For stub S with entry
E:

.. code-block:: text

   pred_phi = S.phi + E.phi_shift                                (-256 to 4350)
   pred_eta = S.eta + (S.wheel_sign ? -E.eta_shift : E.eta_shift)
   kp       = S.charge ? -E.curv_pred : E.curv_pred              (-32 to 32)

The engine that holds a stub uses its own table. The reference model assumes
that all tables are equal.

.. _bank-selection:

Bank selection and fetch order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of a stub runs from ``lo = pred_phi - phi_window`` to
``hi = pred_phi + phi_window``. If ``hi < 0`` or ``lo > 4095`` the stub fetches
nothing. Otherwise it fetches every track of its event in bank
``max(lo, 0) >> 9`` (the low bank) and, if it differs, in bank
``min(hi, 4095) >> 9`` (the high bank). A half-width of at most 31 never spans
more than two banks.

An even engine fetches its low bank first and an odd engine its high bank
first. Within a bank the tracks come in index order. The fetch order never
changes a result, because every tie below is broken by an index.

Score
~~~~~

For track T in one of the fetched banks:

.. code-block:: text

   dphi  = T.phi - pred_phi
   deta  = T.tanl - pred_eta
   kt    = T.curvature >>> 9                     (arithmetic shift, -32 to 31)
   dk    = kt - kp
   score = (dphi*dphi << E.phi_weight) + (deta*deta << E.eta_weight)
           + (|dk| << E.curv_weight)

T is in the window when ``|dphi| <= phi_window`` and ``|deta| <= eta_window``.
A track outside the window gets no score. An in-window score is at most
1922 + 450 + 128 = 2500, so it fits the 12-bit field of the candidate. For one
stub, a lower score is better and an equal score goes to the lower track
index.

.. _lists:

Best-four lists and refill
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine scores one stub-track pair a cycle and keeps the best four in-window
tracks of each stub in order, with the track fields that a candidate needs.
The lists are held in three sets, taken in turn by the events, so one event
can be in arbitration while the next two are being scored. A round takes five
cycles (the resolve, then four while the claims reach the engines and their
new proposals return), so four rounds and the four cycles in which the claims
clear take 20 cycles, and the arbitration of an event ends before the engines
need its set again. A list also records whether the stub had more in-window
tracks than it holds.

When every entry of an unmatched stub's list has been claimed, the stub had
more in-window tracks than the list holds and rounds remain, the engine refills
the list. It fetches the stub's banks again with the claimed tracks masked and
rebuilds the best four. The next round waits for every refill of the event. A
refill costs throughput only in the events that need it, and with it the
hardware gives exactly the result of the rules in :ref:`arbitration`.

.. _arbitration:

Arbitration rounds
~~~~~~~~~~~~~~~~~~

An event is arbitrated in rounds r = 1 to 4:

#. Every unmatched stub that still has an unclaimed in-window track proposes to
   the best of them.
#. Every track that received proposals keeps the best one. A lower score wins,
   and an equal score goes to the lower stub index.
#. Each winning stub is matched in round r and its track is claimed. Claims are
   final, so a match made in a round never changes later.

Arbitration ends after round 4, or earlier when no unmatched stub has an
unclaimed in-window track left. A stub that loses a round proposes again in
the next one to its best track that is still free, which may need a refill as
described in :ref:`lists`.

.. _candidate-word:

Candidate word and order
~~~~~~~~~~~~~~~~~~~~~~~~

Each matched stub gives one candidate word.

=========  =============  ============================================
Bits       Field          Meaning
=========  =============  ============================================
[11:0]     phi            phi of the track
[23:12]    tanl           tan lambda of the track
[38:24]    curvature      curvature of the track
[50:39]    score          score of the match
[52:51]    round          round of the match less 1 (0 to 3)
[58:53]    track          track index, 0 to 39
[62:59]    stub           stub index, 0 to 15
[63]       present        1
=========  =============  ============================================

The words of an event leave in the order of their round and, within a round,
of their stub index. The last word of the event has ``cand_last`` at 1. Events
leave in the order in which they arrived. A round-1 match is final, so its word
can leave before the later rounds have run.

Empty events
~~~~~~~~~~~~

Every event gives at least one word. An event without a match (no stubs, no
tracks, or no stub with an in-window track) gives exactly one word with all 64
bits at 0 and ``cand_last`` at 1.

Units and data flow
-------------------

Tracks enter on the west edge, stubs on the south edge, and candidates leave on
the east edge. APB, clocks, resets and scan are on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Storage
   * - ``track_ingest``
     - Splits each beat into its two tracks, numbers them, picks the bank, allocates the event slot, keeps the per-bank base and count of every event and drives ``track_ready``.
     - write queues (4 per bank), ring pointers, slot tables
   * - ``track_bank`` (x8)
     - One bank used as a ring of 128 rows. The read address is the base of the slot plus the track index, modulo 128.
     - ``fakeregfile_128x64``
   * - ``stub_ingest``
     - Gates whole events, deals stub k to engine k mod ``MATCH_ENGINES`` against credits, broadcasts the event close and drives ``stub_ready``.
     - stub input register
   * - ``match_engine`` (x8)
     - Stub queue, propagation by table, fetch sequencing, scoring, best-four lists, proposals and refill.
     - ``fakeram7_256x32``, stub queue (4), three list sets
   * - ``xbar_request``
     - Port queues and the eight rotating-grant bank arbiters at the crossbar centre.
     - port queues (4 per engine)
   * - ``xbar_return``
     - An 8:1 multiplexer per engine, selected by the delayed grant tag, into a register at the centre.
     - return registers
   * - ``match_arbiter``
     - Rounds, claim registers (copied near each row of engines), refill control, candidate order and event retire.
     - claim registers, winner store (two sets)
   * - ``cand_output``
     - Output queue and the candidate port register.
     - output queue (4)
   * - ``run_control``
     - Run edge, port open and close, stop count, idle and the sticky ``clk``-domain error bits.
     -
   * - ``apb_regs``
     - APB slave on ``pclk`` with ``CONTROL``, ``STATUS``, ``ID`` and the address decode.
     -
   * - ``apb_cdc``
     - Both halves of the request and acknowledge handshake between ``pclk`` and ``clk``.
     - payload registers
   * - ``table_loader``
     - Table reads and writes on request, and the clear of the error bits.
     -
   * - wrappers
     - ``table_ram``, ``bank_ram``, ``clock_gate``, ``sync_cell`` and ``reset_sync``.
     -

An event occupies one of eight slots from its first track beat until it
retires. It retires when arbitration has finished with it and its last
candidate word has entered the output queue. Every bank then frees the rows of
that event, whether any stub read them or not, so a bank that no window covers
never fills up.

The staged crossbar
-------------------

Reads from the engines to the banks cross a request crossbar of two register
stages and come back over a 64-bit return crossbar. An engine sends at most
one read a cycle from its request register, against one credit per entry of
its port queue at the crossbar centre. Each port queue is first in, first out,
and only its head competes. Each bank has a rotating-grant arbiter over the
heads that want it, and the grant together with the replay select closes in one
cycle inside the centre. A head that loses stays at the head and competes again
in the next cycle, ahead of the engine's newer requests, so every engine
receives its returns in request order. The granted bank reads the row two cycles
after the grant (address register, then the macro), and the data passes the
engine's multiplexer into the return register at the centre and is registered
again at the engine.

The message and pipeline rules of the crossbar, the model checks behind them
and what those models leave out are specified in :doc:`crossbar_protocol`.

.. _budget:

Latency and throughput budget
-----------------------------

Take an event with 16 stubs, each window covering two banks of 5 tracks,
without bank conflicts, in up to four rounds and with no refill. The engines
score 16 x 10 = 160 pairs. Each engine scores one pair a cycle, so the event
occupies the engines for 160 / ``MATCH_ENGINES`` = 20 cycles. The track port
needs the same 20 cycles for 40 tracks at two a beat, and the eight banks need
20 cycles for 160 reads. At 1.10 GHz one event every 20 cycles is
55 M events/s.

Every engine starts the fetches of an event in the same cycle. Stubs arrive
one a cycle, so an engine that started on its own first stub would run one
cycle behind its neighbour. Two engines that share a pair of banks and run one
cycle apart meet on a bank when they change banks, whatever their fetch order.
With eight engines busy on eight banks, an engine can enter a bank only in a
cycle in which another engine leaves it, so no such event would be free of
conflicts. The stub ingest therefore sends a go pulse (``event_go``) to every
engine when it deals stub ``MATCH_ENGINES`` - 1, the last stub of the first
turn, or with the close of an event that has fewer stubs. Each engine delays
the go by ``GO_DELAY`` = 3 cycles, which covers its own table lookup and
propagation, so the engine that holds stub 7 is ready too, and then issues its
first read. An engine still busy with the previous event starts the new one as
soon as it finishes. Starting together, an even and an odd engine that share a
pair swap banks in the same cycle and never meet.

Latency runs from the cycle in which the last stub of an event is accepted
(cycle 0) to the cycle in which the event's first ``cand_valid`` is 1. With
eight engines, the last stub (stub 15) goes to engine 7, which also holds
stub 7. The engines started eight cycles before cycle 0, on the go of stub 7,
and the table lookup and propagation of stub 15 run while engine 7 fetches for
stub 7. The table counts every register on that path.

=============================================================  ======  =======
Step                                                           Cycles  Cycle
=============================================================  ======  =======
go of stub 7, eight cycles before the last stub                 -8      -8
go delay and first request register                              4      -4
the other 19 requests of the busiest engine                     19      15
port queue register, grant and bank address register            2       17
bank read, return register, engine input register               3       20
scoring, list insert and the engine's done                       5       25
arbitration start and round 1                                    4       29
output register and candidate port register                      2       31
total, against the specification's limit of 36                  31
=============================================================  ======  =======

The workload run measures the figure on the gate-accurate pipeline, and the
README gives the measured value.

With 6 or 7 engines one engine holds three stubs of a 16-stub event (stubs 1,
8 and 15 with seven engines). It fetches 30 tracks instead of 20, which adds 10
cycles to the table (45) and holds every event for 30 cycles, so both goals are
missed. With 9 or 10 engines the busiest engine still holds two stubs, and the
interval stays at 20 cycles because the track port and the banks need 20
cycles an event whatever the engine count. Extra engines gain nothing on the
workload, and its event, which is drawn for eight engines, would need another
arrangement.

The workload event has 40 tracks, 5 in every bank, and 16 stubs. Stub k
straddles banks 2j and 2j+1 with j = (k mod 8) / 2 (integer division), so
engines 2j and 2j+1 work on the same pair for both of their stubs and start on
opposite banks. The workload run feeds such events back to back with
``cand_ready`` held at 1 and prints two figures:

- ``FIGURE event_interval_cycles`` is the mean interval between the first
  candidates of consecutive events, after the first eight events (limit 20).
- ``FIGURE latency_cycles`` is the largest latency of any event (limit 36).

Events with random phi are rarely free of bank conflicts, and their rate is
well below 55 M events/s. The random-phi run prints its own interval as
``FIGURE random_interval_cycles``, and the README reports it beside the target.
Reads of the same bank row by several engines in the same cycle may be served
by one grant.

.. _run-control:

Run and idle control
--------------------

``CONTROL.run`` lives in the ``pclk`` domain and reaches the ``clk`` domain
through a two-flop synchronizer (``run_sync``). After a reset of the ``clk``
domain both ports stay closed until ``run_sync`` has been seen at 0 and then
at 1. ``presetn`` clears ``CONTROL.run``, so after power-up, with both resets
applied, a write of 1 opens the ports. While ``run_sync`` is 1, both ports
accept events.

When ``run_sync`` falls, the block stops at an event boundary. ``run_sync``
falls at the second rising ``clk`` edge after ``CONTROL.run`` falls. If
``CONTROL.run`` falls inside the setup and hold window of an edge, that edge
counts as the first, and ``run_sync`` falls at the second or the third. The
block latches a stop count, which for each port is the number of events
completed at that port plus one if an event has begun there but not ended, and
it takes the larger of the two. An event can still begin on either port at the
first ``clk`` edge after ``run_sync`` falls, and the stop count includes it.
Each port then accepts words until it has completed that many events, and
closes. Both ports therefore finish the highest event begun on either port,
and the pairing of stub and track events stays intact. If tracks run ahead of
stubs, the stub port still takes the stub events whose tracks have begun, and
the neighbour that sends stubs must supply them. A new rising edge of
``run_sync`` opens both ports again at once, whether or not they had reached the
stop, and the event count carries on.

``STATUS.idle`` is 1 when ``run_sync`` is 0, both ports are closed, every
accepted event has retired, and the output queue and the candidate port
register are empty. Because both ports always reach the same count, clearing
the run bit always ends in idle once the neighbours deliver the open events
and the sorter takes the candidates.

.. _read-after-write:

The read-after-write rule
-------------------------

No read reaches a bank row before the row has been written. The stub port
takes the stubs of an event only once every track of that event has left the
write queues and been written into its bank ("tracks written"). After each
``stub_last`` transfer, ``stub_ready`` is low until the next event's tracks
have been written, which may already be the case. The flop that drives
``stub_ready`` sees ``stub_valid`` and ``stub_last`` at the pins, so it can
hold back the last stub before it has been registered.

The margin follows from the pipeline. If the last track of an event is written
at clock edge W, the tracks-written count changes at edge W, ``stub_ready``
can be 1 from edge W+1, and the last stub is accepted at edge W+2 at the
earliest. No engine reads an event before its go, which comes with or after the
first stub is dealt, so the first read edge is at least five edges later, at W+7.
Rows are written only while free, and freed only when their event retires after
its last read, so a row is never written and read in the same cycle. The
testbench asserts both rules on every bank access.

.. _clocks-resets:

Clocks, resets and modes
------------------------

``clk`` drives everything except the APB registers and the ``pclk`` half of the
handshake. The block has two modes:

========  ===========================================================
Mode      Setting
========  ===========================================================
func      ``clk`` at 1.10 GHz (1.15 GHz after the ECO), ``pclk`` at
          100 MHz, ``scan_en`` and ``scan_mode`` at 0
shift     both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1
========  ===========================================================

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each reset pin is synchronized in its own domain for both assertion and
release by two flops in ``reset_sync``, and no flop in the design has an
asynchronous reset. The internal reset is asserted at the second rising edge
after the pin falls and released at the second rising edge after it rises.
Because assertion is synchronized too, the ready and valid outputs that go to
the neighbours sharing ``clk`` change only on clock edges. In ``scan_mode`` the
internal reset follows the inverted pin directly.

Every register of the domain, the port handshake registers included, takes
the synchronizer output directly, and the layout buffers its fan-out. A port
therefore enters and leaves reset at the same edge as the logic behind it, so
no port accepts a transfer while that logic is in reset. Registers behind a
clock gate hold data only. Every valid, pointer and state bit is on the free
clock, so a reset never depends on a gate being open.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A reset of the ``clk`` domain alone (``rst_n``) discards every event in
flight: the port registers, the queues, the bank pointers, the engines, the
arbiter and the output. It closes both ports until the next rising edge of
``run_sync``, clears the sticky ``clk``-domain error bits and sets
``STATUS.clk_reset``. ``CONTROL`` and the table contents are kept (SRAM
contents are never reset). An APB access that needs the ``clk`` domain while it
is in reset ends with ``apb_pslverr``. The neighbours must restart their
streams at an event boundary before the run bit rises again.

A reset of the ``pclk`` domain alone (``presetn``) clears ``CONTROL``, so the
``clk`` domain drains and stops at an event boundary as if you had cleared the
run bit. It also clears ``STATUS.clk_reset`` and abandons a pending handshake.
The ``clk`` side completes that handshake and the ``pclk`` side ignores the
answer. APB is not answered while the ``pclk`` domain is in reset:
``apb_pready`` stays 0, and the access is carried out after the reset ends.

Both resets together do both. The block comes up with the ports closed, the
run bit at 0 and the tables unchanged. ``STATUS.clk_reset`` then depends on
which reset is released last, as :doc:`interface` states.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run during a reset.

============  ============================  ====================================
Reset         Minimum low time              Needed for
============  ============================  ====================================
``rst_n``     40 ns and 16 ``clk`` cycles   the ``clk`` domain to clear, and the
                                            ``pclk`` side to see it
``presetn``   4 ``pclk`` cycles             the ``pclk`` domain to clear
============  ============================  ====================================

The ``clk`` logic needs three cycles of ``rst_n``: two synchronizer stages and
the edge at which the registers take the reset. The
16 cycles cover that with margin, whatever the ratio of the two clocks. The
40 ns are four ``pclk`` periods. The ``clk`` domain's reset level crosses to
``pclk`` through two flops, and needs one period to be sampled at all, two for
the synchronizer and one for the register that acts on it. The ``pclk`` side
must see the reset, because after its reset the ``clk`` side of the handshake
accepts a new request only after it has seen the request low (it is "armed"
then). A pending access that missed the reset would wait for an answer that
never comes. Seeing the reset, the ``pclk`` side ends the access with
``apb_pslverr`` and drops its request, which arms the ``clk`` side again.

``presetn`` needs two synchronizer stages and the edge that takes the reset,
three ``pclk`` cycles, and the specification asks four to keep one in hand. It need not wait for
the ``clk`` side, because after its reset the ``pclk`` side starts a new
request only after it has seen the acknowledge low.

.. _cdc:

Clock-domain crossing
---------------------

Every crossing goes through ``sync_cell`` (two flops, no reset) or is held
stable by a synchronized qualifier.

============================================  ==============  ================================
Signal                                        Direction       Kind
============================================  ==============  ================================
``run``                                       pclk to clk     level, synchronized
request                                       pclk to clk     level, synchronized
address, write flag, write data               pclk to clk     held while the request is 1
acknowledge                                   clk to pclk     level, synchronized
read data, error                              clk to pclk     held while the acknowledge is 1
idle, four error bits, clk domain in reset    clk to pclk     levels, each synchronized
============================================  ==============  ================================

The handshake has four phases. The ``pclk`` side raises the request. The
``clk`` side sees it, acts, and raises the acknowledge. The ``pclk`` side sees
the acknowledge, completes the APB access and drops the request. The ``clk``
side sees the request low and drops the acknowledge, and the ``pclk`` side
waits for the acknowledge to be low before it starts the next request. If the
``pclk`` side sees the ``clk`` domain in reset while it waits, it ends the
access with ``apb_pslverr``, drops the request and waits for the acknowledge to
be low (it is 0 during the reset).

The four error bits cross as independent levels, so a read of ``STATUS`` can
catch one of them a cycle before another. Each bit is sticky on its own, and
no rule depends on their order. Every crossing path, and every path from a
reset pin into its synchronizer, is bounded by a maximum delay of 0.8696 ns
(one ``clk`` period after the ECO) without clock latency, and its hold check
is dropped.

Clock tree, scan and gating
---------------------------

Every ``clk`` sink has at most 350 ps of insertion delay and at most 80 ps of
skew at every corner. This includes the 24 SRAM clock pins (one per table, a
read and a write clock per bank) and every gated branch. Each SRAM clock pin
is driven by its own clock gate (see :ref:`sram-clock-gating`), and the target
of the tree is the macro pin through that gate. The flow takes the 24 gates
off the clock before the tree is built and then hangs each gate on a copy of
the leaf buffer nearest to it, fed one level above that leaf, so that the
macro pin behind the gate lands among the arrivals of the registers around
it. The clock is routed on M5 to M7. The project's own script measures
insertion and skew, because the sign-off clock figures count registers only.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``clock_gate``: one per
engine for its scoring and list registers, one per bank write queue, one for
the output queue, and one per SRAM clock pin. The test enable of every gate is
``scan_en``. The flow sizes the 24 SRAM clock gates to ``ICGx4_ASAP7_75t_SL``,
since each macro clock pin loads 25 fF, and places each one beside its pin.

The design has full scan with 16 chains. Chains 0 to 14 hold the ``clk``
flops, and chain 15 holds every ``pclk`` flop, so no chain mixes the two
clocks. The chains are stitched by location after global placement, and
reordered once the clock tree is built: each chain then follows a depth-first
walk of the tree, later branch first, and keeps its first and last flop.
Consecutive links then share a leaf or sit on leaves that come later along the
chain, and the shift paths need almost no hold buffers. A chain never ends on
the first stage of a synchronizer. ``scan_in`` is unread and
``scan_out`` is tied to 0 in the RTL, and both connect when the chains are
stitched.

.. _sram-clock-gating:

SRAM clock gating
~~~~~~~~~~~~~~~~~

The Liberty of both macros puts 1.345 pJ on every rising edge of a clock pin,
whether or not the port is enabled. A free-running macro clock pin therefore
draws about 2.96 mW at 1.10 GHz, whatever the macro does. Each of the 24 macro
clock pins is gated with its port's own enable inside the wrapper
(``table_ram``, ``bank_ram``):

=====================  ================================  ==============================  ===================
Macro pin              Enable that gates it              Accesses at the workload        Power after gating
=====================  ================================  ==============================  ===================
table ``clk``          ``enable`` of ``table_ram``       two stubs per engine per         about 0.3 mW
                       (a table access or the            event, about 0.1 a cycle
                       propagation stage's advance)
bank ``rclk``          ``read_enable`` of ``bank_ram``   160 reads over 8 banks in       about 3.0 mW
                                                         20 cycles, about 1 a cycle
bank ``wclk``          ``write_enable`` of ``bank_ram``  40 tracks over 8 banks in       about 0.7 mW
                                                         20 cycles, 0.25 a cycle
=====================  ================================  ==============================  ===================

The powers are at 1.10 GHz. The gate and the macro's enable pin take the same
signal, with no register between them, so the gate passes exactly the edges at
which the macro reads or writes. The macros change their read data and
contents only on an enabled edge, so the gating is invisible at the ports.
An assertion in each wrapper fails a simulation in which a macro clock pin
rises in a cycle without its enable or ``scan_en``. Equivalence proves the
netlist equal to the gated RTL but not that a gate ever closes, so the
assertion and the power figure stand for that.

A bank's read port is enabled in almost every cycle of the workload, so its
gate saves little, and each bank stays near 4 mW (4.4 mW at 1.25 GHz). The
tables fall far below the 2 mW per macro that the drop limit assumes. The
drop check of sign-off takes each macro at its own workload power and stays
the figure that counts. The block should draw about 85 mW at the workload at
1.10 GHz, 89 mW at 1.15 GHz and 96 mW at 1.25 GHz, and the goals of each
revision are 95, 100 and 108 mW.

The gate's latch closes at the rising edge of its own clock, which comes one
gate delay before the macro pin. A bank's enables come straight from
registers beside the macro. The table's enable is logic (``table_access`` or
the advance of the propagation stage), so its path into the gate is the one
to watch. Its clock-gating check is timed in every revision by ``make
gate-checks``, in both modes at three corners. The slack of the check at the
slow corner in the functional mode is:

==========================  ==========  ===================  ==============================
Revision                    Period      Table enable         Slowest gate (a bank write)
==========================  ==========  ===================  ==============================
base                        909.1 ps    +270.3 ps            +268.8 ps
1.15 GHz ECO                869.6 ps    +230.9 ps            +229.4 ps
1.25 GHz speed grade        800.0 ps    +161.3 ps            +159.8 ps
==========================  ==========  ===================  ==============================

The bank write enables leave a register of each bank's write queue, and their
checks come out 1.5 ps below the table enable's. Hold at the gates is at least +79.1 ps at the fast corner in
every revision.
These figures come from the flow's own extraction of the routed databases of
release 1.2.
Had the check missed at 800 ps, the table's enable and address would have been
registered one stage earlier beside the macro, at the cost of one of the two
cycles that the latency budget has to spare. That was not needed.

.. _floorplan:

Floorplan
---------

The outline is a rectangle of about 1.5:1 at the required starting
utilization of 47%, which cells, taps and macros filled after placement when
it was fixed. The crossbar is wire-bound, which is why the utilization
starts low. The base now misses that figure: with three list sets in each
engine (see :ref:`lists`) the placed netlist is 25,397 um2, and the frozen
outline holds it at 52.5% (52.8% expected). The floorplan check holds the
outline to that expected utilization within 52 +- 3%. The macros take 8 x
351.1 um2 (tables, 8.36 x 42.0 um) plus 8 x 280.9 um2 (banks, 8.36 x 33.6
um), which is 5,056 um2. A planning
outline of about 210 x 140 um, taken as the core, leaves room for about
8,800 um2 of cells and taps at 47%. The design synthesizes to 14,009 um2 of
cells, 16,060 um2 with scan flops, so the outline was derived from that area
instead (see the floorplan record in runs/) and fixed at RTL freeze:

==============================  ==========================================
Item                            Value
==============================  ==========================================
die                             272.592 x 183.600 um
core                            268.272 x 179.280 um, 2.16 um inside the die
utilization, final layout       53%
==============================  ==========================================

Data flows from west to east. The regions are given for the planning outline,
and the scripts derive them from the outline and place every macro by query
from ``MATCH_ENGINES``.

===================  =======================================================
Region               Contents
===================  =======================================================
west strip           track ingest and the feed of the write queues, next to
                     the track pins (x 0 to 30 um)
middle band          the eight banks in one row, in back-to-back pairs (0
                     and 1, 2 and 3 west of the crossbar centre, 4 and 5,
                     6 and 7 east of it), with the centre between banks 3
                     and 4 (y 50 to 90 um)
north band           engines 0 to 3, each table flush with the north edge
                     and its engine's logic beside and below it, the APB
                     registers and the handshake at the middle of the edge
south band           engines 4 to 7 in the same way along the south edge,
                     and stub ingest at the middle of the edge
east strip           arbitration, the output queue and the candidate pins
                     (x 180 to 210 um)
===================  =======================================================

Macros keep R0 or MY, so their M4 pins stay horizontal. In R0 the pins are on
the west edge of the macro and in MY on the east edge. Within a bank pair the
even bank is R0 and the odd bank is MY, so the pairs stand back to back with
their pins facing the channels. Each table is turned so that its pin edge faces
its engine's logic.

Every macro has a standard-cell keep-out of 2 um on its sides without pins and
of 6 um along its pin edge. The 6 um channel gives the 211 pins of a bank room
to escape on M3 to M5. The base routes every signal net on M2 to M7. The compact derivative, whose
engine bands are narrower, keeps the crossbar nets that cross the peak zones
of its channels on M5 to M7, following the zone view of channel density in
M.-S. Lin et al., "Channel density reduction by routing over the cells"
(IEEE Transactions on Computer-Aided Design, vol. 10, no. 8, 1991), section
III, Zone representation. Only a net taken out of a zone at the channel's
peak density lowers that density.

=========  =================================================  ===============
Edge       Pins                                               Layer
=========  =================================================  ===============
west       ``track_*`` (131)                                  M4
south      ``stub_*`` (67)                                    M5
east       ``cand_*`` (67)                                    M4
north      ``apb_*``, ``scan_*``, and ``clk``, ``rst_n``,     M5
           ``pclk``, ``presetn`` near the middle (123)
=========  =================================================  ===============

Signals use M1 to M7. M8 and M9 carry only the supply.

Power grid
----------

The supply runs on M1 and M2 rails along the cell rows, M5 and M6 straps, and
an M8 and M9 mesh. The M8 and M9 straps are 1.6 um wide and alternate VSS and
VDD with a pitch of 10.8 um for each net. M6 straps (0.288 um) have the same
pitch, and M5 straps (0.12 um) half of it, 5.4 um, which halves the run along
the 18 nm rails. Over each macro, VDD and VSS straps on M5 of 0.312 um cross
all of its M4 supply stripes at a pitch of 2.16 um. Straps over macros stay
on M5 and above, clear of the macro obstructions on M1 to M4. The vias from
M6 to M8 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, which
the deck's via spacing needs.

The bump plan (``scripts/bump_plan.py``, from the same settings as the grid)
puts 16 um pads on a 25 um grid centred on the outline. VDD takes the even
columns and rows and VSS the odd ones, so each rail has its own 50 um grid and
15 sites on this outline. Each pad feeds every M9 strap of its net under it at
three points along the strap, and those points are the sources of the
sign-off configuration (``make bump-plan`` writes them).

The static drop is computed at the typical corner with each rail fed at its
bump sites and the cells at the power of the final netlist. The SRAM macros
draw what their models give, with no power added. The drop must stay within
3% of the supply on each rail (21 mV at 0.70 V). This 3% is the block's share
of the chip budget, as :doc:`integration` explains.

.. _timing-plan:

Timing plan
-----------

Setup uncertainty is 27.3 ps (3% of the 1.10 GHz period) in both revisions,
and hold uncertainty is 8 ps. Sign-off applies 5% derates, early and late, to
cells and nets. The SRAM views are typical only, so the macros get 10%
instead, both on their delays (0.90 early, 1.10 late) and on their setup and
hold requirements, which grow by 10%. For
the margins below, a flop (``DFFHQNx1_ASAP7_75t_R`` at the slow corner) takes
about 100 ps from clock to output and 25 ps of setup. The SRAMs take 218 ps
from clock to output and 50 ps of setup. Clock derate on the part of the tree
that launch and capture do not share costs about 10 ps.

=============================================  ==========  ==========
Register-to-register path                      1.10 GHz    1.15 GHz
=============================================  ==========  ==========
period                                         909.1 ps    869.6 ps
setup uncertainty                              -27.3       -27.3
clock to output                                -100        -100
setup                                          -25         -25
clock derate                                   -10         -10
left for the derated data path                 746.8       707.3
=============================================  ==========  ==========

A path that starts at an SRAM output loses 240 ps (218 ps with 10% derate)
instead of 100 ps and leaves about 567 ps at 1.15 GHz. A path into an SRAM
input loses 55 ps of setup and leaves about 677 ps. Every SRAM input and output
is registered next to its pins, so both are short.

Port delays count from the mean clock arrival at the port registers, so the
insertion delay does not reduce them, but the port registers must sit close to
that mean. The table gives the delay outside the block and what is left inside
for a path from the pin to a flop (input) or from a flop to the pin (output,
including clock to output).

==================  ======  ==================  ==================
Interface           Share   1.10 GHz            1.15 GHz
                            outside / inside    outside / inside
==================  ======  ==================  ==================
track inputs        50%     454.5 / 402.3 ps    434.8 / 382.5 ps
``track_ready``     50%     454.5 / 427.3 ps    434.8 / 407.5 ps
stub inputs         40%     363.6 / 493.2 ps    347.8 / 469.5 ps
``stub_ready``      40%     363.6 / 518.2 ps    347.8 / 494.5 ps
candidate outputs   45%     409.1 / 472.7 ps    391.3 / 451.0 ps
``cand_ready``      45%     409.1 / 447.7 ps    391.3 / 426.0 ps
APB inputs          40%     4000 / 5675 ps      unchanged
APB outputs         40%     4000 / 5700 ps      unchanged
==================  ======  ==================  ==================

The APB figures use the ``pclk`` setup uncertainty of 300 ps. In ``shift`` mode
every port has 40% of the 10 ns period outside. Inputs have no minimum delay
outside, so the path from an input pin to its first flop must cover the 8 ps
hold uncertainty plus the offset of that register from the mean arrival. The
flow adds hold buffers there.

The ECO shortens the period by 909.1 - 869.6 = 39.5 ps and keeps the
uncertainty, so a path with 40 ps of setup slack at 1.10 GHz already meets
1.15 GHz. The flow therefore repairs the base against its 1.10 GHz constraints
with a 40 ps setup margin, and the base sign-off record counts the endpoints
within 40 ps of failing. Those are what the ECO must fix within its touch
limit.

Synthesis uses RVT and LVT only. SLVT enters through repair, and the base keeps
at most 22% SLVT cells. The ECO touches at most 3% of the instances, so even if
every touched instance became SLVT the share would stay within 22% + 3% = 25%,
the specification's cap.

.. _eco:

Because the block is one flat level with no hardened partition inside it,
sign-off times it flat in one session for each mode and corner. Flat timing
across a hierarchy of separately hardened levels does not apply, and the
project has no script for it.

The 1.15 GHz ECO
----------------

After netlist freeze ``clk`` rises to 1.15 GHz (period 0.8696 ns), the rate of
the next stepping of the track finder's link. First silicon ships at 1.10 GHz,
so both databases are delivered.

The ECO is a script on the routed base database, run in rounds. The following
stay frozen: the RTL, the function of the netlist, the macro placement, the
pins, the clock tree and the insertion cap. A round may size cells, swap Vt,
insert buffers and move cells, and all rounds together touch at most 3% of the
instances of the base. The SLVT cap of 25% still holds. Each round is proved
equivalent to the frozen netlist and signed off again with the ECO
configuration, which adds a table of the frozen items and the 0.8696 ns period
goal to the same locked limits. Its WNS, TNS and touched instances are recorded
in the run table. The base scripts are not changed, so the base database can
always be rebuilt. Any change to the RTL or the tests would be a patch applied
to a copy, and none is planned.

.. _compact:

Compact derivative
------------------

The compact derivative is the same frozen RTL and synthesized netlist, with
the same constraints, clocks, port budgets and 1.10 GHz targets, in at most
80% of the base's area. The correlator carries twelve instances, so the area
of one counts twelve times. It is a product of its own, with the cell name
``hirta_mtm_compact`` in every hand-off view and its own pin positions, and
it is not pin compatible with the base. No ECO revision is built on it.

The derivative's settings are an overlay on the flow's settings
(``flow/compact.tcl``, read when ``LAYOUT_OVERLAY`` names it). The base's
settings, bump sources and checks are unchanged, so its databases rebuild as
released.

Outline
~~~~~~~

The outline was searched for the netlist with two list sets, which came to
22,515 um2 after placement, at a utilization target of 59% (a core of
38,161 um2), and then frozen. With three list sets the cells, scan flops,
growth, taps and macros come to 25,363 um2 (16,212.1 + 2,434.0 + 1,491.7 +
169.4 + 5,056.1 um2, the same netlist as the base). The die limit holds the
core near 38,300 um2, so the target is now 66 +- 3%, and the frozen outline
gives 66.7%. The macro plan searches the placement grid (0.432 x 2.160 um) for the core nearest that area
within three bounds:

- a die of at most 40,038 um2, 80% of the base's 50,047.9 um2,
- an aspect of 1.5 +- 5%,
- no strip longer than the base's 48.8 um between the outermost pads of a
  rail and the die edge.

The pads stand on a 25 um grid centred on the outline, and each rail takes
every second column and row. The column count steps from 8 to 10 at a die
width of 245.32 um. Below that width the outer strip is about 60 um (59.4 um
at the 243.7 um that 59% at exactly 1.5:1 would give), and the drop in such a
strip grows with its length squared. The search therefore lands just above
the step:

==============================  ===========================  ===============================
Item                            Base                         Compact derivative
==============================  ===========================  ===============================
die                             272.592 x 183.600 um         245.376 x 162.000 um
die area                        50,047.9 um2                 39,750.9 um2 (79.4%)
core                            268.272 x 179.280 um         241.056 x 157.680 um
aspect                          1.485:1                      1.515:1
utilization                     47% required, 52.5% placed   66 +- 3% target, 66.7% placed
pad strips, west and east       48.8 um                      35.2 um
pad strips, south and north     54.3 um                      43.5 um
bump sites a rail               15                           15
M8 and M9 strap pitch a net     10.8 um                      8.64 um
==============================  ===========================  ===============================

The outline was fixed in the overlay once the search had found it and the
own drop check had run on the routed layout.

Floorplan
~~~~~~~~~

The macro plan is the base's, run on the new outline. The banks stand in one
row across the middle (y 64.8 to 98.4 um), the tables flush with the north
and south edges, and the engine logic in the bands between them. With 157.7
um of core height, the tables (42.0 um) and the bank row (33.6 um) with their
keep-outs leave bands of 17.3 um (north, y 99.5 to 116.8 um) and 18.5 um
(south, y 45.2 to 63.7 um), against 28.1 and 29.3 um in the base. The
channels along the bank pin edges keep the base's width. Pins keep their
edges and their order.

Every crossbar request and return wire crosses one of the bands, so the
routing stage applies the zone view of channel density (see
:ref:`the floorplan <floorplan>`) to each band, with its columns along x,
and to each bank pin channel, with its columns along y. A net enters a
channel where its terminals' box overlaps it, and spans the box along the
columns. Zones at 90% of a channel's peak density or more count as the
peak. The crossbar nets are the nets of the crossbar's request and return
registers, since flat synthesis leaves its gates no module name. Those that
cross a peak zone are kept to M5 to M7, and the routing stage writes the
zones of every channel to ``reports/4_route_zones.rpt``.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The power at the workload is about the base's over 80% of the area, so the
current density rises by a quarter. The own drop check at a toggle rate of
0.1 read 2.38% on VSS on the base, and 1.25 times that is 2.98%, against the
3% limit. On the routed derivative with the base's grid it read 2.29% on VDD
and 3.07% on VSS. Straps wider than 1.6 um cut the core's VSS rails off the
grid in the grid builder, so the M8 and M9 straps stand closer instead, 8.64
um apart for each net against 10.8 um, which gives them a quarter more metal.
The bump plan of the derivative (``make bump-plan-compact``) lays its feed
points on those straps.

Timing and clocks
~~~~~~~~~~~~~~~~~

The base's timing plan holds unchanged: the 40 ps setup repair margin, at most
22% SLVT, the same port budgets, and insertion and skew within 350 and 80 ps
over every clk sink, the 24 gated macro pins included. The router's setup
slack was compared with the sign-off command's on the base's 200 worst
endpoints (``make slack-compare``). The router reads 7.8 ps pessimistic on
average and at most 5.3 ps optimistic, on an SRAM read path, so the 40 ps
margin stands.
