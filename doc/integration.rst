Integration notes
=================

``hirta_mtm`` is one hardened block, placed once per wedge in the correlator.
It sits between the track-finder link (west), the stub source (south) and the
sorter (east), and it is controlled over APB from the north. These notes cover
what you need to place it at the top, bring it up and run it.

Revisions
---------

Three databases are delivered. First silicon uses the base, the ECO revision
is for the next stepping of the track-finder link, and the speed grade is a
third revision of the same base at 1.25 GHz.

==========  ===================  ==========================  ==============================
Revision    ``clk``              Database                    Made by
==========  ===================  ==========================  ==============================
base        1.10 GHz (909 ps)    ``build/layout/5_final.*``  ``make final`` at the commit
                                                             of release 1.4
ECO         1.15 GHz (869.6 ps)  ``build/eco/6_eco.*``       ``make eco`` on the base at
                                                             the commit of release 1.4
1.25 GHz    1.25 GHz (800 ps)    ``build/eco1250/``          ``make eco1250`` on the base
                                 ``round2_vt_swap.*``        at the commit of release 1.4
==========  ===================  ==========================  ==============================

Round 0 of the ECO (``make eco-round0``) timed the base at 869.6 ps with its
extracted parasitics and found nothing to repair, so no round edits the base.
The ECO database is the base written again, and its database, DEF, netlist,
SPEF and GDS are byte for byte those of the base. Both revisions therefore have
the same placement, wiring, clock tree and pins, and differ only in the period
that their constraints and views carry.

The speed grade's two rounds swapped 1,825 data-path cells (1.50% of the
instances) to a faster threshold flavour. A swap keeps the cell's size,
pins and place, so the speed grade has the base's placement, wiring, clock
tree and pins too. Its netlist, DEF, SPEF and GDS differ from the base's only
in the masters of those cells.

===========================  =========  ========  ===============================
Database and period          Setup      Hold      Run
===========================  =========  ========  ===============================
base at 909 ps               +52.1 ps   +7.3 ps   ``make setup-headroom``, hold
                                                  from ``make eco-round0``
base at 869.6 ps             +12.7 ps   +7.3 ps   ``make eco-round0``
base at 800 ps               -56.9 ps   +7.3 ps   ``make eco1250-round0``
speed grade at 800 ps        +12.0 ps   +7.3 ps   ``make eco1250-timing``
===========================  =========  ========  ===============================

Setup is the worst slack of the functional mode at the slow corner, and hold the
worst over both modes at the slow and fast corners. Both runs use the extracted
parasitics, the 5% derates and the driving cell of the constraints. The
figures are those of run release-1.4, whose record
(``runs/2026-12-25_release_1_4.rst``) also gives the speed grade's rounds.

Clocks
------

``clk`` is the correlator clock that the block shares with the track-finder
link and the sorter. It runs at 1.10 GHz with the base database, at
1.15 GHz with the ECO database and at 1.25 GHz with the speed grade. ``pclk`` is the 100 MHz clock of the control
bus and has no phase relation to ``clk``. Both arrive on the north edge near
the middle.

The specification allows at most 350 ps of insertion delay and 80 ps of skew
for ``clk`` at every corner, the SRAM clock pins included. You must balance the
insertion delay against the track-finder link and the sorter, because every
``clk`` port budget counts from the mean clock arrival at the block's
registers. ``pclk`` needs no balancing.

The clock tree is frozen, so the three revisions have the same insertion
delay. The
table gives it from two sources for the rising edge of ``clk``. The Liberty
columns are the clock-tree arcs of the timing views at an input transition of
0 ps, which a top-level timer adds to the block's arcs. The other columns are
``make clock-report`` on the base layout of release-1.4. It walks all 33,223
sinks (17,347 flops on the tree, 15,852 flops behind 89 clock gates, and the
24 SRAM clock pins, each behind its own gate) and takes the mean of each
sink's early and late arrival.

=======  ====================  ======================  ======================
Corner   Liberty views,        ``make clock-report``,  ``make clock-report``,
         min / max             earliest / latest       skew
=======  ====================  ======================  ======================
slow     223.7 / 263.9 ps      244.5 / 273.1 ps        28.6 ps
typical  174.7 / 203.9 ps      188.8 / 208.3 ps        19.5 ps
fast     146.2 / 175.4 ps      156.0 / 177.8 ps        21.8 ps
=======  ====================  ======================  ======================

The two sources differ by 2 to 21 ps. The clock report reads the functional
constraints, whose ``BUFx2_ASAP7_75t_R`` driving cell on ``clk`` adds 14.6,
9.7 and 6.8 ps at the slow, typical and fast corners, and the views are
written without it. With the views' copy of the constraints
(``CLOCK_SDC=build/views/sdc/hirta_mtm_func_undriven.sdc``) the report lies
3.0 to 6.2 ps inside the Liberty range at each end. It takes the mean of the
early and late arrivals, where the Liberty arcs keep each with its own 5%
derate (``runs/2026-12-24_router_signoff_correlation.rst``, section Release
1.4 base). The earliest sink is a
flop of an engine at every corner, and so is the latest (``s3_fields[2]`` of
engine 0 at the slow corner, ``prop_track[1]`` of engine 6 at the other
two). The SRAM clock pins arrive between them (at most 258.2 ps at the slow
corner). The reports on the ECO database and on the speed grade's
(``make eco-clock``, ``make eco1250-clock``) gave the same figures.

The timing views of release-1.4 give these minimum periods. The views of the
base and the ECO revision are the same to 0.0002 ps, and ``pclk`` is the same
in all three.

=======  ======================  ======================  ========================
Corner   ``clk``, base and ECO   ``clk``, 1.25 GHz       ``pclk``
=======  ======================  ======================  ========================
slow     856.9 ps                788.0 ps                1,106.5 ps
typical  668.1 ps                641.5 ps                834.5 ps
fast     576.0 ps                567.5 ps                680.8 ps
=======  ======================  ======================  ========================

At the slow corner ``clk`` thus has 52.1 ps of margin at 909 ps, 12.7 ps at
869.6 ps and 12.0 ps for the speed grade at 800 ps, which are the worst setup
slacks that the sessions writing the slow views report.

In scan shift both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` at 1.
In functional use tie both to 0. Chains 0 to 14 shift on ``clk`` and chain 15
on ``pclk``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, may be driven asynchronously and are synchronized inside for
assertion and release. Each pin passes two flops of its own clock, so the
internal reset follows the pin at the second rising edge after it falls and
after it rises. In ``scan_mode`` the synchronizer is bypassed. Keep both clocks
running during a reset, and hold the resets low for at least these times:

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

The outline is 272.592 x 183.600 um in every revision. The block uses signal
layers M1 to M7, and its supply mesh on M8 and M9 covers the whole outline.
Route no top-level signal over it. The abstract blocks every layer from M1 to
M9 over the whole outline, so the top connects only at the pins. The
interfaces on each edge are given in :doc:`interface`.

The pin map below was read from the LEF views that ``make views`` wrote. All three revisions have the same
388 signal pins. Every pin shape is 0.24 um deep and 0.024 um wide, and the
positions run along the edge from the south-west corner.

=====  =====================================  =====  =====  ================  ==========
Edge   Pins                                   Count  Layer  Span (um)         Pitch (um)
=====  =====================================  =====  =====  ================  ==========
west   ``track_*``                            131    M4     y 7.8 to 175.8    1.30
south  ``stub_*``                             67     M5     x 8.7 to 263.8    3.17
east   ``cand_*``                             67     M4     y 8.4 to 175.2    2.54
north  ``apb_*``                              85     M5     x 7.6 to 131.7    1.20
north  ``clk``, ``pclk``, ``rst_n``,          4      M5     x 134.8 to 138.0  1.0 to 1.2
       ``presetn``
north  ``scan_*``                             34     M5     x 141.8 to 263.9  3.02
=====  =====================================  =====  =====  ================  ==========

The valid, last and ready pins of each stream sit at the middle of their edge
(``track_*`` at y 90.5 to 93.1 um, ``cand_*`` at y 89.3 to 94.3 um,
``stub_*`` at x 133.1 to 139.4 um). The north and south edges have no pins
over the two table pairs at x 69 to 95 um and 178 to 203 um.

Port budgets
------------

The constraints of each mode give every port a share of its clock's period
outside the block, counted from the mean clock arrival at the block's
registers. Minimum delays are 0 ps at every port. The table gives the maximum
input or output delay of the functional mode, as the SDC views of each
revision carry it.

=================================================================  ======  =====  =========  ========  ========
Ports                                                              Clock   Share  Base       ECO       1.25 GHz
=================================================================  ======  =====  =========  ========  ========
``track_data``, ``track_valid``, ``track_last``                    clk     50%    454.5 ps   434.8 ps  400.0 ps
``track_ready``                                                    clk     50%    454.5 ps   434.8 ps  400.0 ps
``stub_data``, ``stub_valid``, ``stub_last``                       clk     40%    363.6 ps   347.8 ps  320.0 ps
``stub_ready``                                                     clk     40%    363.6 ps   347.8 ps  320.0 ps
``cand_data``, ``cand_valid``, ``cand_last``                       clk     45%    409.1 ps   391.3 ps  360.0 ps
``cand_ready``                                                     clk     45%    409.1 ps   391.3 ps  360.0 ps
``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` 0 to 14   clk     40%    363.6 ps   347.8 ps  320.0 ps
APB inputs and outputs, ``scan_in[15]``, ``scan_out[15]``          pclk    40%    4000 ps    4000 ps   4000 ps
=================================================================  ======  =====  =========  ========  ========

``rst_n`` and ``presetn`` carry no port delay. Each is bounded by a maximum
delay of 869.6 ps from the pin, without clock latency, and has no hold check,
in all three revisions.
In the ``shift`` mode every port has 4000 ps (40% of 10 ns) outside, against
``clk`` or ``pclk`` as its chain requires. The SDC views name the register
whose clock pin stands for the mean arrival
(``g_engine[2].u_engine.g_set[0].g_list[1].entries[110]`` for ``clk`` and
``u_apb_cdc.req`` for ``pclk``), so they apply to the netlist
with its parasitics and not to the timing model.

Power and IR drop
-----------------

The block's static drop must stay within 3% of the supply on each rail, which
is the block's share of the chip budget. The drops of the levels add, so the
top must keep the drop from the package to the block's bump sites within the
chip's budget less the block's 3%. The supply pins of the block are 25 VDD
and 25 VSS straps on M9, 1.6 um wide, which run from south to north at a pitch
of 10.8 um for each net.

Feed each rail at the bump sites of the bump plan (``make bump-plan``). The
pads are 16 um squares on a grid of 25 um centred on the outline, with VDD on
the even columns and rows and VSS on the odd ones, so each rail has 15 sites
on its own 50 um grid.

====  ======================================  =========================
Rail  x of the pad centres (um)               y of the pad centres (um)
====  ======================================  =========================
VDD   23.796, 73.796, 123.796, 173.796,       29.3, 79.3, 129.3
      223.796
VSS   48.796, 98.796, 148.796, 198.796,       54.3, 104.3, 154.3
      248.796
====  ======================================  =========================

The sign-off command gave the figures below (its runs of release-1.4). Power is taken at the typical corner
(0.70 V, 25 C) over the workload window of the testbench, run at each
revision's own clock, and the drop of each rail is solved from the feed points
of the bump plan. The SRAM macros draw what their models give (the clock-pin
energy of each edge that reaches them), and nothing is added for them. Every
SRAM clock pin is gated with its port's enable, so a table draws about
0.4 mW at the workload and a bank about 3.6 mW, since its read port is busy
in almost every cycle.

========================  =============  ===============  ================
Power, typical corner     Base, 909 ps   ECO, 869.6 ps    1.25 GHz, 800 ps
========================  =============  ===============  ================
8 tables                  3.3 mW         3.4 mW           3.6 mW
8 banks                   28.7 mW        30.0 mW          32.5 mW
registers                 32.4 mW        33.9 mW          36.8 mW
other logic               7.2 mW         7.5 mW           8.2 mW
clock network and gates   14.2 mW        14.8 mW          16.1 mW
total                     85.8 mW        89.5 mW          97.2 mW
of which leakage          2.2 mW         2.2 mW           2.2 mW
========================  =============  ===============  ================

=========  ==================  ==================  ==================  ============
Rail       Base, 909 ps        ECO, 869.6 ps       1.25 GHz, 800 ps    Limit
=========  ==================  ==================  ==================  ============
VDD        11.1 mV (1.58%)     11.6 mV (1.65%)     12.6 mV (1.80%)     21 mV (3%)
VSS        10.2 mV (1.46%)     10.7 mV (1.52%)     11.6 mV (1.65%)     21 mV (3%)
=========  ==================  ==================  ==================  ============

The worst VDD point is at the read clock gate of bank 2 at (97.2, 107.7) um,
and the worst VSS point at a clock buffer at (81.6, 85.9) um, in all three
revisions. The power and the drop are estimates, because the SRAM power comes
from the kit's abstract models. For a budget that does not rest on one workload, ``make ir-check``
gives the drop with a toggle rate of 0.1 at every data input, which loads the
logic about twice as heavily: VDD 1.92% and VSS 2.24% for the base, 2.01% and
2.34% at 869.6 ps, and 2.19% and 2.54% for the speed grade at 800 ps.

Hand-off views
--------------

``make views`` writes the views of the three revisions from their routed databases,
and ``make views-check`` checks that each is complete, ends as its format
requires and carries the block's 388 ports. The databases must exist first
(``make final``, then ``make eco`` and ``make eco1250``). ``make signoff`` builds
them and the views in one run. The views land in ``build/views/base``,
``build/views/eco`` and ``build/views/1250``, each with its logs in ``logs/``.
In release-1.4, ``make views views-check`` passed for all three revisions
and the derivative.

=============================  ================================================================
View                           Written from
=============================  ================================================================
``hirta_mtm.gds``              a copy of the revision's GDS, in which the standard cells of the
                               kit are merged
``hirta_mtm.lef``              the database, as an abstract with the outline, the pins and
                               every used layer blocked over the whole outline
``hirta_mtm.v``                the database, with the scan chains stitched and the taps,
                               decaps and fill (30 masters without signal pins) left out
``hirta_mtm_<corner>.lib``     one session for each of slow, typical and fast, with only that
                               corner's cell libraries (and the SRAMs' typical ones), the
                               extracted parasitics and the functional constraints at the
                               revision's period, less their driving cells
``hirta_mtm_<corner>.spef``    a copy of the one extracted SPEF
``hirta_mtm_<mode>.sdc``       for ``func`` and ``shift``, the mode's constraints read at the
                               revision's period with all three corners loaded, with the
                               reference registers of the port budgets written out
=============================  ================================================================

The timing views leave out the driving cell because the model would count the
``clk`` port's driver into every arc, and the top brings its own. The SDC views
keep the ``BUFx2_ASAP7_75t_R`` driving cell of the constraints, without a
library name, so replace it with the top's driver. The sessions that wrote the
timing views report these worst slacks of the functional mode, without the
driving cell:

=======  ================  ================  ================  ===============
Corner   Setup, base       Setup, ECO        Setup, 1.25 GHz   Hold, all three
=======  ================  ================  ================  ===============
slow     +52.1 ps          +12.7 ps          +12.0 ps          +9.1 ps
typical  +184.0 ps         +164.3 ps         +129.5 ps         +4.6 ps
fast     +238.2 ps         +218.5 ps         +183.7 ps         +0.1 ps
=======  ================  ================  ================  ===============

The views of the base and the ECO revision are written from the same database and differ
only where the period enters. Between ``base`` and ``eco`` only the functional
SDC view and the minimum periods of the timing views (by at most 0.0002 ps)
differ, and every other view is the same file. The speed grade's LEF and
shift SDC view equal the others. Its netlist, GDS and SPEF differ only in
the masters of the 1,825 swapped cells, and its functional SDC and timing views
in the period and the swapped cells' delays.

Limits of the views
-------------------

Note these limits when you use the views:

* The cells ``fakeram7_256x32`` and ``fakeregfile_128x64`` in the GDS are empty
  black boxes, because the kit has no layout for its SRAMs. DRC and LVS at the
  top must treat them as such.
* The kit has typical timing only for the SRAMs, and the view of every corner
  uses it. To cover this, the constraints derate the macro delays by 10%
  (0.90 early, 1.10 late) and raise the macros' setup and hold requirements by
  the same 10%. Every timing figure that rests on an SRAM model, the arrival
  at the SRAM clock pins included, is an estimate.
* The timing model leaves out path exceptions given with ``-through`` or
  ``-to``, and the log of each timing view warns of it. This drops every
  crossing bound and hold exception of the constraints except those on
  ``rst_n`` and ``presetn``, which use ``-from`` only, so the model can be
  tighter than the block's own constraints. The two reset pins appear in the
  model as setup arcs to ``clk`` and ``pclk`` with no hold arc.
* The kit has one set of extraction rules, so the three SPEF views are the
  same file, in every revision. The corners differ only in their cell
  libraries.

Compact derivative
------------------

The compact derivative ``hirta_mtm_compact`` is the base's function, ports,
clocks and port budgets at 1.10 GHz in 79.4% of its area (see the
specification's section on it). It is not pin compatible with the base: the
outline is 245.376 x 162.000 um, the pins keep their edges and their order
but stand closer together, and the supply straps of M8 and M9 stand 8.64 um
apart for each net. Its database (``build/compact/5_final.*``) is made by
``make compact`` at the commit of release 1.4. Every view carries the cell
name ``hirta_mtm_compact``, so that no view of one footprint can be paired
with one of the other, and ``make views`` writes them to
``build/views/compact``. Each is the view that
sign-off judged under the module name ``hirta_mtm``, renamed, and the views
check of the derivative shows that they differ from those by the name alone.

.. image:: images/hirta_mtm_compact_routed.png
   :width: 480
   :alt: routed layout of hirta_mtm_compact

The picture shows the routed derivative, drawn by
``make compact-picture-routed`` from the final DEF (``1cb4a950...``) that
release-1.4 rebuilt byte for byte. The pin map below was read from
``hirta_mtm_compact.lef``. Every pin shape is
0.24 um deep and 0.024 um wide, and positions run along the edge from the
south-west corner.

=====  =====================================  =====  =====  ================  ==========
Edge   Pins                                   Count  Layer  Span (um)         Pitch (um)
=====  =====================================  =====  =====  ================  ==========
west   ``track_*``                            131    M4     y 7.7 to 154.3    1.13
south  ``stub_*``                             67     M5     x 8.6 to 236.8    3.46
east   ``cand_*``                             67     M4     y 8.3 to 153.8    2.20
north  ``apb_*``                              85     M5     x 7.6 to 118.2    1.32
north  ``clk``, ``pclk``, ``rst_n``,          4      M5     x 121.1 to 124.2  1.0 to 1.1
       ``presetn``
north  ``scan_*``                             34     M5     x 128.0 to 236.9  3.30
=====  =====================================  =====  =====  ================  ==========

The valid, last and ready pins of each stream sit at the middle of their edge
(``track_*`` at y 79.9 to 82.1 um, ``cand_*`` at y 78.8 to 83.2 um,
``stub_*`` at x 119.9 to 125.4 um). The north and south edges have no pins
over the two table pairs at x 66 to 83 um and 162 to 179 um.

The pads of the derivative stand on the same 25 um grid, centred on its
outline: columns at x 10.188 + 25 k um (k = 0 to 9) and rows at
y 18.5 + 25 k um (k = 0 to 5), VDD on even columns and rows and VSS on odd
ones, 15 sites a rail. ``signoff/hirta_mtm_compact_sources.toml`` lists the
feed points.

The sign-off command's power of the derivative at the workload, typical
corner, 909 ps, split by ``scripts/power_split.py`` (run release-1.4), is
about the base's. Its clock network has 1,547 cells against 1,261 and draws
0.7 mW more.

===================  ==============  ==============
Part                 Derivative      Base
===================  ==============  ==============
each table           0.41 mW         0.41 mW
each bank            3.56 to 3.62    3.59 mW (mean)
                     mW
SRAM clock gates     0.17 mW         0.17 mW
clock network        14.72 mW        14.00 mW
registers            32.30 mW        32.39 mW
other logic          7.33 mW         7.23 mW
total                86.5 mW         85.8 mW
===================  ==============  ==============

Its static drop is 1.65% on VDD and 1.61% on VSS by the sign-off command,
and 2.31% and 2.12% by the own check at a toggle rate of 0.1, against 3%.
