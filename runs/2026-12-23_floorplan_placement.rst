Floorplan and first placement
=============================

The outline was derived from the synthesized area of the synth-2 netlist,
so that cells, taps and macros fill 47% of the core after placement:

=================================  ==========
Item                               um2
=================================  ==========
standard cells from synthesis      14,580.7
scan twins (SDFH over DFFHQN)       2,050.4
placement growth, 8%                1,330.5
taps (estimate)                       204.7
16 macros                           5,056.1
total                              23,222.4
core at 47%                        49,409
=================================  ==========

At 1.5:1 on the 0.432 x 2.16 um grid this gives a core of 272.160 x
181.440 um inside a die of 276.480 x 185.760 um, against the plan's
210 x 140 um, because the design synthesizes to twice its planned size.
The placed utilization is 46.6% by ``scripts/check_floorplan.py`` and 47%
by the placer.

The eight banks sit in one row at y 75.6 to 109.2 um in back-to-back pairs
(R0 then MY), banks 0 to 3 west of the crossbar centre and 4 to 7 east. The
tables sit in back-to-back pairs flush with the north edge (engines 0 to 3)
and the south edge (engines 4 to 7). A first layout with the tables in the
corners had 2.7% more wire. Spreading each interface's single-bit controls
between the halves of its buses lifted the worst slack from +11 to +49 ps.

Placed timing at the slow corner, ideal clocks, with scan flops, clock
gates, 5% derates, 10% on the SRAMs and 27.3 ps of uncertainty:

====================================================  =========
Path                                                  Slack
====================================================  =========
``track_valid`` to ``u_track_ingest.track_ready``     +49.1 ps
``u_match_arbiter.emit_event`` to ``cand_word``       +57.1 ps
table read to ``g_engine[1].u_engine.p1``             +67.7 ps
bank read to ``u_xbar_return.ret_data``               +354 ps
====================================================  =========

Global route overflow was 0, with a peak layer use of about 24% on M4 and
M6. One fault was found and fixed: the constraints were read before the scan
swap, which replaces the flop instances, and lost the crossing exceptions
(-422 ps on pclk). The constraints are now read after the swap.

Not checked in this run: hold (repaired after the clock tree), and the
static IR drop, whose estimate by the flow's own analysis was 4.5% with
default activity and 4.6 mW per SRAM.
