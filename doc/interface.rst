Ports and registers
===================

This chapter gives what you see at the pins of ``hirta_mtm``: the ports, the
stream handshakes, the APB registers, and the outcome wherever two requests
meet on one resource. The word formats are in the :ref:`stub-word`,
:ref:`track-word`, :ref:`table-entry` and :ref:`candidate-word` sections of
:doc:`plan`.

Ports
-----

Budgets are the share of the port clock's period allowed outside the block,
counted from the mean clock arrival at the port registers. The figures in ps
and what they leave inside the block are in :ref:`timing-plan`. Every input is
taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF.
Every data input goes straight into a flop, every valid, last and ready input
passes at most a few gates of handshake logic into flops, and every output
comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 8 7 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - main clock, 1.10 GHz (1.15 GHz after the ECO)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - none
     - reset of the ``clk`` domain, active low, synchronized inside
   * - ``pclk``
     - in
     - 1
     -
     - north
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - north
     - none
     - reset of the ``pclk`` domain, active low, synchronized inside
   * - ``track_data``
     - in
     - 128
     - ``clk``
     - west
     - 50%
     - two track words, word 0 in [63:0] and word 1 in [127:64]
   * - ``track_valid``
     - in
     - 1
     - ``clk``
     - west
     - 50%
     - a track beat is offered
   * - ``track_last``
     - in
     - 1
     - ``clk``
     - west
     - 50%
     - the beat is the last of its event
   * - ``track_ready``
     - out
     - 1
     - ``clk``
     - west
     - 50%
     - the block takes a beat at the next edge if ``track_valid`` is 1
   * - ``stub_data``
     - in
     - 64
     - ``clk``
     - south
     - 40%
     - one stub word
   * - ``stub_valid``
     - in
     - 1
     - ``clk``
     - south
     - 40%
     - a stub word is offered
   * - ``stub_last``
     - in
     - 1
     - ``clk``
     - south
     - 40%
     - the word is the last of its event
   * - ``stub_ready``
     - out
     - 1
     - ``clk``
     - south
     - 40%
     - the block takes a word at the next edge if ``stub_valid`` is 1
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - east
     - 45%
     - one candidate word
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - east
     - 45%
     - a candidate word is offered
   * - ``cand_last``
     - out
     - 1
     - ``clk``
     - east
     - 45%
     - the word is the last of its event
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - east
     - 45%
     - the sorter takes the word at the next edge
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - north
     - 40%
     - byte address, bits [1:0] ignored
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - north
     - 40%
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - north
     - 40%
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - 40%
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - 40%
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - 40%
     - read data, 0 for a write or an error
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - 40%
     - ends the access (registered, so every access has wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - 40%
     - error, valid while ``apb_pready`` is 1
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - 40% in shift
     - scan shift enable and test enable of every clock gate, 0 in func
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - static
     - test mode, bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - in
     - 16
     - see text
     - north
     - 40% in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - see text
     - north
     - 40% in shift
     - chain outputs, 0 in func before stitching

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 are clocked
by ``clk`` and chain 15 by ``pclk``.

Streams
-------

Handshake
~~~~~~~~~

A word moves at a rising edge of ``clk`` at which both valid and ready are 1.
The ready outputs come from flops and never depend on valid in the same cycle.
A sender may raise or drop its valid and change its data in any cycle, and only
the words that move count. The block keeps ``cand_valid``, ``cand_data`` and
``cand_last`` unchanged while ``cand_ready`` is 0, and drops ``cand_valid``
only after a transfer. Within an event ``cand_valid`` may be 0 between words
while later rounds are decided. The sorter may hold ``cand_ready`` at 1
without a word.

Events are framed as :ref:`event-framing` in :doc:`plan` describes. Each event
gives at least one candidate word, and the events leave in arrival order.

When ready is 1
~~~~~~~~~~~~~~~

Both ready outputs are 0 while the ports are closed (see :ref:`run-control`)
and while the ``clk`` domain is in reset. Each ready flop is computed from the
state after the transfer of its own cycle, including a transfer at that edge.

``track_ready`` is 1 only when every one of these holds:

- The next beat fits whatever banks its two tracks hit. Every bank write queue
  has room for two more tracks (depth 4, one write per bank a cycle) and every
  bank ring has two free rows (128 rows per bank).
- If the next beat begins an event, fewer than eight events are in the block.
  An event is in the block from its first track beat until it retires, which is
  when arbitration has finished with it and its last candidate word has entered
  the output queue.

``stub_ready`` is 1 only when every one of these holds:

- Every track of the current stub event's track event has been written into
  the banks. After each ``stub_last`` transfer ``stub_ready`` is 0 until the
  next event's tracks have been written, which may already be the case.
- The engine that takes the next stub has room. Stub k of an event goes to
  engine k mod ``MATCH_ENGINES``, and each engine queues four stubs.

Reset at the ports
~~~~~~~~~~~~~~~~~~

``track_ready``, ``stub_ready`` and ``cand_valid`` are 0 from the third
rising ``clk`` edge after ``rst_n`` falls (the fourth if it falls inside the
setup and hold window of an edge) and change only on clock edges. Words that
moved before that edge belong to events in flight and are discarded with them.
After ``rst_n`` rises, both ready outputs stay 0 until ``CONTROL.run`` has been
seen at 0 and then at 1 by the ``clk`` domain. ``cand_valid`` stays 0 until an
event accepted after the reset produces a word.

The minimum reset lengths, and what each reset does alone and with the other,
are in :ref:`clocks-resets` in :doc:`plan`.

APB
---

The APB slave has ready and error signals and no write strobes, so every write
is a whole 32-bit word. Its inputs are registered, so every access has at
least one wait state. Accesses to ``CONTROL``, ``ID`` and reads of ``STATUS``
are answered in the ``pclk`` domain. Table accesses and writes of ``STATUS``
also need the ``clk`` domain and cross through the handshake of
:ref:`cdc`. While ``clk`` runs at its functional rate and neither
domain is in reset, every access ends within 16 ``pclk`` cycles of its first
access-phase cycle. While the ``pclk`` domain is in reset, ``apb_pready`` is 0
from the third rising ``pclk`` edge after ``presetn`` falls.

An access ends with ``apb_pslverr`` at 1, read data 0 and no effect when its
address is not in the map, when it writes a read-only register, or when it
reads ``TABLE_ALL``. The other error cases are given per register.

Register map
~~~~~~~~~~~~

===============================  ===========  ========  ==========================================
Address                          Name         Access    Contents
===============================  ===========  ========  ==========================================
0x0000                           CONTROL      RW        run bit
0x0004                           STATUS       R, W1C    idle, reset and error flags
0x0008                           ID           R         identification and engine count
0x1000 + 0x400 e + 4 i           TABLE        RW        entry i (0 to 255) of the table of engine e
0x3000 + 4 i                     TABLE_ALL    W         entry i of every table at once
===============================  ===========  ========  ==========================================

Engine e ranges over 0 to ``MATCH_ENGINES`` - 1. The table window from 0x1000
to 0x2FFC has room for eight engines. An address in it for an engine at or
above ``MATCH_ENGINES`` is not in the map.

CONTROL
~~~~~~~

=======  =======  ======  =====  ====================================================
Bits     Field    Access  Reset  Description
=======  =======  ======  =====  ====================================================
[0]      run      RW      0      A rising edge, as seen by the ``clk`` domain, opens
                                 both ports. A falling edge stops them at an event
                                 boundary (see :ref:`run-control`).
[31:1]            R       0      reserved, writes ignored
=======  =======  ======  =====  ====================================================

A write takes effect at the rising ``pclk`` edge at which ``apb_pready``
rises, one edge before the access ends. ``presetn`` clears ``CONTROL``.
``rst_n`` does not.

STATUS
~~~~~~

==========  ===============  ======  ===================================================
Bits        Field            Access  Description
==========  ===============  ======  ===================================================
[0]         idle             R       The block is stopped and empty (see
                                     :ref:`run-control`). Reads 0 while the ``clk``
                                     domain is in reset.
[1]         clk_reset        W1C     Set when the ``pclk`` side sees the ``clk`` domain
                                     enter reset. Cleared by ``presetn``.
[2]         stub_overflow    W1C     A 17th or later stub of an event was dropped.
[3]         stub_format      W1C     A stub word with present at 0 was not the only
                                     word of its event.
[4]         track_overflow   W1C     A 41st or later track of an event was dropped.
[5]         track_format     W1C     A beat with both words absent was not the only
                                     beat of its event.
[7:6]                        R       reserved, 0
[8]         clk_in_reset     R       The ``clk`` domain is in reset.
[31:9]                       R       reserved, 0
==========  ===============  ======  ===================================================

Bits 2 to 5 live in the ``clk`` domain and are set there at the second rising
``clk`` edge after the stub word or track beat that causes them moves. They
are cleared by ``rst_n`` and by writing 1 to them, and ``presetn`` leaves them
alone. Bits 0, 2 to 5 and 8 reach ``pclk`` through synchronizers, and a read
shows them two or three ``pclk`` cycles late. A read that starts after a write
of ``STATUS`` has ended shows the bits it cleared at 0, unless the event has
happened again.

Every write of ``STATUS`` clears ``clk_reset`` at once if its bit 1 is 1, and
passes bits 2 to 5 through the handshake to clear the error bits written as 1.
Writes of 1 to bits 0 and 8 are ignored.

``clk_reset`` is set at the rising edge of the synchronized ``clk_in_reset``,
and also when the ``pclk`` domain leaves its reset while the ``clk`` domain is
still in reset. After both resets, it reads 1 if ``rst_n`` rose at least 40 ns
after ``presetn``, 0 if ``presetn`` rose at least 40 ns after ``rst_n``, and
either value in between. Clear it after power-up before you rely on it.

ID
~~

=========  ========  ======  =======  =======================================
Bits       Field     Access  Value    Description
=========  ========  ======  =======  =======================================
[31:16]    block     R       0x4D54   identifies the block
[15:8]     version   R       0x01     revision of this register map
[7:0]      engines   R       0x08     ``MATCH_ENGINES``
=========  ========  ======  =======  =======================================

The register reads 0x4D540108. A write ends with ``apb_pslverr``.

TABLE and TABLE_ALL
~~~~~~~~~~~~~~~~~~~

A ``TABLE`` word holds one 32-bit table entry with the fields of
:ref:`table-entry` in :doc:`plan`. A read returns the entry of engine e, and a
write changes it. A write of ``TABLE_ALL`` entry i writes entry i of every
table in the same cycle.

A table access ends with ``apb_pslverr``, read data 0 and no change when the
``clk`` domain is in reset or ``STATUS.idle`` is 0 in the ``clk`` domain. The
tables are not reset, and their contents after power-up are undefined, so you
must load all 256 entries before the first run. A table write that has ended
on APB is in effect for every event accepted after a later rising edge of
``CONTROL.run``.

.. _conflicts:

Conflicts
---------

The table gives the outcome wherever two requests meet on one resource. Where
the order is free, no candidate word depends on it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more engines request the same bank in one cycle.
     - The bank's rotating grant serves one of them. The others stay at the
       head of their port queues and compete again in the next cycle, ahead of
       their engines' newer requests. Which engine goes first is free. Each
       engine still receives its returns in request order.
   * - Several engines read the same row of one bank in one cycle.
     - They may share one grant or be served in turn. The order is free.
   * - A bank row is written and read in the same cycle.
     - This never happens. A row is written only while it is free and read only
       after every track of its event has been written, and it is freed only
       when its event retires after its last read. The testbench asserts it.
       A write and a read of different rows of one bank in one cycle both
       proceed.
   * - Two stubs propose to one track in one round.
     - The lower score wins, and an equal score goes to the lower stub index.
       The loser stays unmatched and proposes again in the next round, if one
       remains.
   * - Every list entry of an unmatched stub is claimed while rounds remain.
     - The engine refills the list from the stub's unclaimed tracks before the
       next round, if the stub had more in-window tracks than the list holds.
   * - Tracks of later events arrive while a stub event waits for its tracks.
     - The track port runs ahead by up to eight events in the block. The stub
       port waits for the tracks of its own event.
   * - ``cand_ready`` is 0 while the arbiter has words.
     - The words wait in the output queue (4 words) and the port register, and
       the arbiter pauses. The engines go on scoring the next two events into
       their other list sets, then the stub port stops, and the track port stops when
       the slots or the bank rings are full. No word is lost or reordered.
   * - ``CONTROL.run`` falls while the two ports are at different events.
     - Both ports finish the highest event begun on either port and close.
   * - ``CONTROL.run`` rises again before the ports have reached the stop.
     - Both ports open again at once, and the event count carries on.
   * - ``CONTROL.run`` changes while the ``clk`` domain is in reset.
     - The ``clk`` domain sees only the level after its reset, and the ports
       open only after it has seen 0 and then 1.
   * - A table access while ``STATUS.idle`` is 0, including a table write during
       traffic.
     - ``apb_pslverr``, read data 0, no change.
   * - A table access while the ``clk`` domain is in reset.
     - ``apb_pslverr``, read data 0, no change. An access that starts within
       four ``pclk`` cycles after ``rst_n`` falls or rises may instead be
       carried out as if the reset had not been there.
   * - ``rst_n`` falls while a table access is inside the handshake.
     - The access ends with ``apb_pslverr``. A write may or may not have
       reached the table, so write the entry again.
   * - A ``STATUS`` write while the ``clk`` domain is in reset.
     - ``clk_reset`` is cleared if bit 1 is 1, and the access ends with
       ``apb_pslverr``. The reset clears the error bits anyway. A write that
       starts within four ``pclk`` cycles before ``rst_n`` rises may instead be
       carried out as if the reset had not been there. After a write that
       starts within four ``pclk`` cycles after ``rst_n`` falls,
       ``clk_reset`` may read 1, because the reset sets it again.
   * - An error bit is set in the cycle in which a write clears it, or
       ``clk_in_reset`` rises in the cycle in which a write clears
       ``clk_reset``.
     - The bit is set.
   * - ``presetn`` falls during an APB access.
     - An access that ends before ``apb_pready`` is forced to 0 completes
       normally, and a write of ``CONTROL`` by it is then cleared by the
       reset. Any other access waits with ``apb_pready`` at 0 and is carried
       out after the reset, against the reset state of the registers. A table access that the reset abandoned
       inside the handshake may already have been carried out by the ``clk``
       side, and a write is then carried out a second time with the same data.
   * - ``rst_n`` falls while words are moving on the streams.
     - Words that moved before the ready outputs fell are discarded with their
       events. The neighbours restart at an event boundary once the ports open
       again.
