Integration notes
=================

``hirta_mtm`` is one hardened block, placed once per wedge in the correlator.
It sits between the track-finder link (west), the stub source (south) and the
sorter (east), and it is controlled over APB from the north. These notes cover
what you need to place it at the top, bring it up and run it.

Clocks
------

``clk`` is the correlator clock that the block shares with the track-finder
link and the sorter. It runs at 1.10 GHz with the base database and at
1.15 GHz with the ECO database. ``pclk`` is the 100 MHz clock of the control
bus and has no phase relation to ``clk``. Both arrive on the north edge near
the middle.

The insertion delay of ``clk`` inside the block is at most 350 ps at every
corner, with at most 80 ps of skew, including the SRAM clock pins. The
measured insertion delay of each corner is recorded with the sign-off run of
each database. You must balance it against the track-finder link and the
sorter, because every ``clk`` port budget counts from the mean clock arrival at
the block's port registers. ``pclk`` needs no balancing.

In scan shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` at 1.
In functional use tie both to 0. Chains 0 to 14 shift on ``clk`` and chain 15
on ``pclk``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, may be driven asynchronously and are synchronized inside for
assertion and release. Keep both clocks running during a reset, and hold the
resets low for at least these times:

============  ===============================
Reset         Minimum low time
============  ===============================
``rst_n``     40 ns and 16 ``clk`` cycles
``presetn``   4 ``pclk`` cycles
============  ===============================

The reasons for these lengths, and what each reset does alone, are in
:ref:`clocks-resets`. At power-up assert both, then release them in either
order. The ready and valid outputs change only on ``clk`` edges, also when
``rst_n`` falls, so the neighbours need no reset ordering of their own.

Bring-up
--------

After power-up, program the block in this order:

#. Read ``ID`` at 0x0008 and check that it reads 0x4D540108.
#. Write 0x0000003E to ``STATUS`` at 0x0004 to clear ``clk_reset`` and the
   error bits, and check that ``STATUS.idle`` reads 1.
#. Write all 256 entries of ``TABLE_ALL`` (0x3000 to 0x33FC). To load engines
   with different tables, write ``TABLE`` at 0x1000 + 0x400 e + 4 i instead.
   Read back through ``TABLE`` if you want to check the load.
#. Let the track-finder link and the stub source start at an event boundary.
   Both ready outputs stay 0 until the next step, so the streams may be
   offered early.
#. Write 1 to ``CONTROL`` at 0x0000. The ports open, and the n-th stub event
   pairs with the n-th track event from here on.

Every access may take wait states. An access that ends with ``apb_pslverr``
had no effect (see :ref:`conflicts`).

Stopping and restarting
~~~~~~~~~~~~~~~~~~~~~~~

#. Write 0 to ``CONTROL``.
#. Keep both streams and the sorter running. The block still takes the rest
   of the highest event begun on either stream, on both streams, and then
   closes its ports.
#. Poll ``STATUS`` until ``idle`` reads 1. The tables may now be written.
#. Restart the streams at an event boundary and write 1 to ``CONTROL``.

After a reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` alone, ``STATUS.clk_reset`` reads 1, every event in flight is
lost, the ports are closed and the tables are kept. ``CONTROL.run`` may still
be 1, and ``STATUS.idle`` then reads 0. Write 0 to ``CONTROL``, wait for
``idle``, clear ``STATUS``, restart both streams at an event boundary and
write 1 to ``CONTROL``.

After ``presetn`` alone, the run bit is 0 and the block stops as after step 1
of the stop sequence. Let the streams finish the open events, wait for
``idle`` and start again with step 4 of that sequence.

Floorplan and pins
------------------

The block uses signal layers M1 to M7, and its supply mesh on M8 and M9 covers
the whole outline. Route no top-level signal over it. Pins are on M4 on the
west and east edges and on M5 on the north and south edges, with the
interfaces on the edges given in :doc:`interface`. The outline and the pin
positions are in the LEF of each database and are the same in both.

Power
-----

The block's static IR drop is at most 3% of the supply on each rail, counted
from its M9 bump sites, with 2 mW for each SRAM macro and the cells at the
power of the workload run. The drops of the levels add, so the top must keep
the drop from the package to those sites within the chip's budget less the
block's 3%. Feed VDD and VSS at the block's M9 sites, each net on its own
50 um grid, offset by half a pitch, as :doc:`plan` describes under the power
grid. The supply pins of the block are on M9.

Hand-off views
--------------

The Makefile at the top of the repository builds every view from a clean
checkout, for each of the two databases: the base at 1.10 GHz and the ECO at
1.15 GHz. The ECO database comes with the scripts of its rounds.

============  ==========================================================
View          Contents
============  ==========================================================
GDS           the merged layout of the block
LEF           the abstract: outline, pins and obstructions
Liberty       the block's timing model, one per corner (slow at 0.63 V and
              100 C, typical and fast)
netlist       the final Verilog netlist, with the scan chains stitched
SPEF          parasitics per corner (slow with maximum RC, fast with
              minimum RC, typical)
SDC           constraints for the ``func`` and ``shift`` modes
============  ==========================================================

The kit ships only abstracts and typical timing for its SRAM macros. Their
cells in the GDS hold no layout, and every timing and power figure that
depends on them is an estimate.
