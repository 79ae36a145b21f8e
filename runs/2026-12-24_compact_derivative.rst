Compact derivative, first layouts
=================================

The compact derivative (see the specification's section on it) was laid out
in ``build/compact`` from the synthesized netlist of the frozen RTL, with the
overlay ``flow/compact.tcl``. Every stage runs in one to two minutes at this
size, so each floorplan was judged through routing.

Floorplans tried
----------------

=====  ===========================================  =================================================
Try    Settings                                     Result
=====  ===========================================  =================================================
1      outline found by the search, base grid       setup +45.0 ps placed, +54.2 ps on global routes,
       (M8 and M9 straps 1.6 um, 10.8 um a net)     overflow 0, 0 router violations; own drop 2.29%
                                                    VDD, 3.07% VSS (miss)
2      M8 and M9 straps 2.4 um                      stopped, 2.0 um is the rules' widest
3      straps 2.0 um, then 1.8 um                   floorplan stopped: the core's VSS rails cut off
                                                    from the grid (PSM-0069)
4      straps 1.6 um, 8.64 um a net                 setup +64.1 ps, hold +10.4 ps final, overflow
                                                    0, 0 router violations; own drop 2.96% VDD,
                                                    2.20% VSS
=====  ===========================================  =================================================

The first search kept the die area nearest the target first and found a die
of 249.696 x 159.840 um (1.56:1), whose engine bands would have been 16.8 um
tall. It now takes the aspect nearest 1.5 among the cores within half a
percent of the target area, which gives 245.376 x 162.000 um (1.515:1,
39,750.9 um2). That is just above the die width of 245.32 um at which the
pads' column count steps from 8 to 10. The pad strips are 35.2 um (west,
east) and 43.5 um (south, north), within the base's 48.8 um.

Congestion and paths at global route
------------------------------------

Placed at 58%, the first try's global route ended with no overflow. Its
layer use peaked at 27.1% on M6 and 25.8% on M4, against 23.8% and 22.9% in
the base. The tightest gcells stood at the pin edges of the bank pairs
(tightest (103.7, 66.1) um, 121% of what the detailed router fills, 1.6% of
the die above 100%; the base had 119% and 1.2%). The placed picture
(``doc/images/hirta_mtm_compact_placed.png``) shows the cells filling the
bands and strips, with only the corners near the tables thin. The worst
paths at placement were the base's (SRAM read data into the engines' ``p1``
registers and the arbiter's claims), at +45.0 ps against +51.0 ps on the
base.

The zone view of the routing stage found the peak zones of both engine bands
in the east strip (arbitration, x about 217 um) and in the south band near
the stub pins, not on the crossbar's path. Of about 870 crossbar nets in the
bands, 40 cross a peak zone of a band or a bank pin channel and are kept to
M5 to M7 in try 4 (``reports/4_route_zones.rpt``)::

    north_band  x 2.16 to 243.22 um: 19618 nets ( 352 crossbar), peak 635, 0 crossbar nets in peak zones
    south_band  x 2.16 to 243.22 um: 22054 nets ( 518 crossbar), peak 845, 20 crossbar nets in peak zones
    40 crossbar nets cross a peak zone

The crossbar counts only the nets of its registers, since flat synthesis
leaves its gates no module name. Nets between its gates are not counted, so
the view can miss crossbar wires that cross a peak.

Drop
----

The own drop check (``make compact-ir-check``, toggle rate 0.1) on the
routed first try read 3.07% on VSS, at (38.9, 73.4) um in the pin channel
west of bank 0, halfway between two VSS pads 50 um apart. That is the area
factor of 1.25 on the base's 2.38%. Wider M8 and M9 straps, the planned
remedy, could not be built (tries 2 and 3), so the straps of each net were
brought from 10.8 to 8.64 um apart, a quarter more metal. The drop moved to
VDD at the same place, 2.96%, and VSS fell to 2.20%. That passes, with 0.04
percentage points to spare.

The same check on the placed layout does not serve. It reads 57.8% on VDD
and 99.6% on VSS, at the SRAM clock gates, which stand on row pieces inside
the pin channel keep-outs that have no supply until the routed stage. The
base's placed layout reads 51.1% and 88.7% in the same way.

Checks of the derivative
------------------------

``make signoff-compact-own`` on try 4 passed 10 of 10: the floorplan check on
the placed and final DEF (58.0% at placement, outline within its limits),
the command's ``--early`` run on the placed DEF, the scan shift through all
16 chains of the final netlist, the four-state reset run, insertion 226.2 to
253.4 ps and skew 27.2 / 22.1 / 22.3 ps over every clk sink at the slow,
typical and fast corners, every SRAM gate enable met in six scenes, SLVT
5.00%, no endpoint within 40 ps of failing (+64.14 ps), and the drop above.

The derivative's floorplan check was seen to fail on the base's placed DEF
(utilization 46.0% outside 59 +- 3%, die area 50,047.9 um2 over 40,038 um2,
pad strips of 54.3 um, not the frozen outline), and its bump plan check on a
copy of its sources with one feed point moved by 0.5 um.

Sign-off timing against the router
----------------------------------

The sign-off command's run on try 4 (``--release``, working build) read
setup +70.3 ps and hold +10.2 ps over both modes and three corners, power
83.7 mW at the workload and a drop of 1.61% on VDD and 1.64% on VSS.
``make slack-compare`` on the derivative::

    difference router - sign-off: mean -9.34 ps, standard deviation 6.34 ps
    router most optimistic:  +3.59 ps at g_engine[3].u_engine.p1[72]$_DFFE_PP_/D (router 104.08, sign-off 100.49)
    router most pessimistic: -29.06 ps at g_engine[4].u_engine.credits[2]$_DFF_P_/D (router 75.53, sign-off 104.59)
    worst slack: router 64.14 ps, sign-off 70.28 ps

As on the base, the router is pessimistic on register paths and at most a few
picoseconds optimistic on SRAM read paths, within the 40 ps repair margin.

Record of the derivative
------------------------

``make signoff-compact-tool SIGNOFF_FLAGS=--record`` on the working build of
try 4 (commit ``62e6781``) ended ``SIGNOFF PASS hirta_mtm_compact: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
and wrote the derivative's 18 rows of ``runs/signoff.csv``: setup
+70.279 ps, hold +10.215 ps, power 83.684 mW, die 39,750.9 um2, cell area
17,338.7 um2, wire length 879,950 um. A run under ``--release`` compares its
figures with these rows. The rows of the three other revisions did not change.
