ECO revisions on the gated base
===============================

The 1.15 GHz revision and the 1.25 GHz speed grade were rebuilt by their own
scripts (``eco/eco.tcl``, ``eco/run_round.tcl`` with the rounds in
``eco/grade1250/``), with the routed base of release 1.2 as their frozen
start. The rules are those of release 1.1: at most 3% of the instances
touched, at most 25% SLVT, and the clock tree and insertion cap frozen.

Round 0
-------

``make eco-round0`` and ``make eco1250-round0`` time the new base at each
period in both modes at the three corners, with its extracted parasitics
(runs eco-round0-1.2 and g1250-round0-1.2)::

    869.6 ps       setup ps     TNS ps    hold ps   hold TNS  failing
    slow               11.0        0.0       28.9        0.0        0
    typ               143.6        0.0       18.2        0.0        0
    fast              209.0        0.0       10.4        0.0        0

    800 ps         setup ps     TNS ps    hold ps   hold TNS  failing
    slow              -58.6   -10595.5       28.9        0.0      921
    typ               108.8        0.0       18.2        0.0        0
    fast              174.2        0.0       10.4        0.0        0

The shift mode passes at every corner in both (+638.1 ps setup, +10.4 ps
hold). At 869.6 ps no endpoint fails, so the 1.15 GHz revision again needs no
round. ``eco/eco.tcl`` finds no round file and writes the base again, and the
revision's ``frozen`` row stays open for the same reason as in release 1.1:
the sign-off command refuses a start database that equals the final one.

At 800 ps the new base misses more than the base of release 1.1 did (-58.6
against -37.7 ps, 921 against 141 endpoints). The base's own setup slack at
909 ps is 50.4 ps from the flow against 71.3 ps before, and the sign-off
command reads +52.6 against +71.5 ps: the new netlist placed differently, and
the flow repairs only to its 40 ps margin at 909 ps. The failing ends are in
the same places as before, with no port path among them:

=====================================================  =====  ===========
Endpoints                                              Count  Worst (ps)
=====================================================  =====  ===========
engines: ``prop_fields``, ``s1_dphi``, ``s1_deta``,    383    -50.5
``prop_score``, ``prop_track``, other proposal state
engines: list ``entries`` and list gate enables        132    -21.5
engines: ``p1``, ``job_*``, ``credits``,               185    -58.6
``close_pending``, ``tag_held``
arbiter: ``claims``, ``cand_word``, ``winner_entry``   177    -36.5
track banks: ``read_address``                          21     -48.5
track ingest: ``beat_data``, ``ring_tail``,            23     -29.1
``track_ready``
=====================================================  =====  ===========

The SRAM clock gates are not among them. The table enables' gating checks
have +161.3 ps at 800 ps.

Round 1 of the speed grade
--------------------------

The threshold swap round of release 1.1 (``round1_vt_swap.tcl``) ran
unchanged on the new base. It took 8 passes:

====  =====================  ===========  ==============
Pass  Endpoints under +4 ps  Worst (ps)   Cells swapped
====  =====================  ===========  ==============
1     1159                   -58.6        919
2     349                    -38.3        212
3     105                    -12.2        80
4     49                     -9.9         33
5     28                     -9.3         15
6     16                     -5.4         9
7     11                     -1.7         7
8     3                      +0.5         1
====  =====================  ===========  ==============

After pass 8 no endpoint was under +4 ps, no hold end was under +3 ps, and no
swap was undone. The round swapped 1,273 cells (670 RVT to LVT, 600 LVT to
SLVT, 3 RVT to SLVT in two steps), 1.16% of the 109,472 instances, with
nothing resized, added, removed or moved. The SLVT share rose from 3.11% to
3.66%. Since the swaps sufficed, the runner's resize and add path did not run
in this release either.

After the round (``make eco1250-timing``, extracted parasitics)::

    800 ps         setup ps     TNS ps    hold ps   hold TNS  failing
    slow                4.0        0.0       28.9        0.0        0
    typ               122.3        0.0       18.2        0.0        0
    fast              181.6        0.0       10.4        0.0        0

Round 2 of the speed grade
--------------------------

The working sign-off run of round 1 (``signoff run
signoff/hirta_mtm_1250.toml --record``) failed ``slack`` on one endpoint::

    FAIL  slack        35 of 36 items passed, 965 s
            fail setup/func/SS: -0.000555 ns (at least 0), g_engine[7].u_engine.u_table.u_ram/rd_out[0] to g_engine[7].u_engine.p1[70]$_DFFE_PP_/D; 1 of 57449 endpoints miss, by 0.000555 ns in all

The router's own timing of the same path reads +7.0 ps. The clock side and
the table SRAM's 239.8 ps clock to output agree in both. The data arrival
differs by 8.4 ps along the 15 stages of logic after the SRAM, which is the
difference between the router's extraction and the sign-off command's. In
release 1.1 the router read 4.4 ps less than sign-off at the worst endpoint,
so the two disagree by several picoseconds either way, and round 1's target
of +4 ps is too thin for that. The run was stopped there, and its figures
were not recorded.

Round 2 (``round2_vt_swap.tcl``) runs the swaps of round 1 again on its
database with a target of +12 ps. It took 9 passes and swapped 462 cells, and
no swap was undone for hold. The two rounds together touch 1,721 instances
(1.57%), since 14 cells were swapped in both, and the SLVT share is 3.88%.
After round 2 (``make eco1250-timing``)::

    800 ps         setup ps     TNS ps    hold ps   hold TNS  failing
    slow               12.0        0.0       28.9        0.0        0
    typ               123.9        0.0       18.2        0.0        0
    fast              181.5        0.0       10.4        0.0        0

The own checks of both revisions pass. The clock trees equal the base's to
0.0 ps at every corner, and each round's netlist was proved equal to the base
netlist.
