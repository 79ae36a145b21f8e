Speed grade 1.25 GHz: round 0 and round 1
=========================================

The speed grade takes the routed base database to a ``clk`` period of 800 ps
by timing ECO. The frozen items are the RTL, the netlist function, macro
placement, pins and the clock tree. Allowed edits are sizing, threshold
swaps, buffer insertion and cell moves, on at most 3% of the instances. The
setup uncertainty stays at 27.3 ps, the port budgets follow the period, and
``pclk`` and the shift mode are unchanged.

Round 0
-------

``make eco1250-round0`` (``eco/timing.tcl``) timed the routed base of
commit ``4c9967c`` at 800 ps in both modes at the three corners, with its
extracted parasitics (run g1250-round0)::

    scene          setup ps     TNS ps    hold ps   hold TNS  failing
    slow              -37.7    -1305.0       26.5        0.0      141
    typ               125.9        0.0       16.9        0.0        0
    fast              181.9        0.0        8.6        0.0        0
    shift_slow        644.6        0.0       26.5        0.0        0
    shift_typ         723.7        0.0       16.9        0.0        0
    shift_fast        766.1        0.0        8.6        0.0        0

Only setup at the slow corner fails, on 141 endpoints, all in the ``clk``
group and all register to register. No port path fails, because every port
budget shrinks with the period and the port registers had margin at 909 ps.
The failing ends sit in three places:

====================================================  =====  ===========
Endpoints                                             Count  Worst (ps)
====================================================  =====  ===========
engines: ``prop_fields``, ``s1_dphi``, ``s1_deta``,   70     -37.7
``prop_score``, ``prop_track``
engines: ``p1``, ``job_count``, ``job_bank``,         42     -24.9
``job_index``, ``credits``, ``close_pending``
arbiter: ``claims``, ``cand_word``, ``winner_entry``  44     -22.9
track banks: ``read_address``                         12     -23.6
track ingest: ``ring_tail``, ``track_ready``          3      -13.6
====================================================  =====  ===========

The worst path runs from a list entry of engine 2 through 16 stages of
AOI/OAI logic, a rebuffered OR2x4 and two hold buffers into
``prop_fields[2]``. The hold buffers (72 ps) were put in for the short scan
path into the same flop, and they now sit on the critical path. The 141 worst
paths hold 1,342 distinct cells: 290 RVT, 793 LVT, 254 SLVT and 5 macros.
The logic misses by tens of picoseconds along long, shared cones. Before
any edit, the 1,342 cells bounded the touch from above at 1.2% of the 108,743
instances, under the 3% limit, so the least touch was tried first: threshold
swaps of the slowest stages of each cone, which move no cell. Sizing and
buffering were held back for the ends that the swaps could not reach.

Round 1: threshold swaps
------------------------

``eco/grade1250/round1_vt_swap.tcl``, run by ``eco/run_round.tcl`` on the base
database. Each pass takes the worst path of every endpoint under +4 ps at the
slow corner, orders its data-path stages by delay and swaps the slowest to
the next faster flavour (RVT to LVT, LVT to SLVT) until 15% of their delay
covers the deficit. Registers, clock gates and macros are not touched. After
the passes, any swap on the data path of a hold end under +3 ps at the fast
corner is undone. A swap keeps the cell's size, pins and place, so the round
moves no cell and routes no net again. The kit's LEF views of the three
flavours differ only in the threshold implant layers.

::

    vt swap pass 1: 187 endpoints under 4.0 ps, worst -37.7 ps
    vt swap pass 1: 206 cells swapped, 206 in all
    vt swap pass 2: 45 endpoints under 4.0 ps, worst -15.1 ps
    vt swap pass 2: 44 cells swapped, 250 in all
    vt swap pass 3: 20 endpoints under 4.0 ps, worst -4.7 ps
    vt swap pass 3: 16 cells swapped, 266 in all
    vt swap pass 4: 9 endpoints under 4.0 ps, worst -0.6 ps
    vt swap pass 4: 5 cells swapped, 271 in all
    vt swap pass 5: 3 endpoints under 4.0 ps, worst 1.9 ps
    vt swap pass 5: 3 cells swapped, 274 in all
    vt swap pass 6: 0 endpoints under 4.0 ps, worst 0.0 ps
    vt swap: 0 hold ends under 3.0 ps, 0 swaps undone
    round round1_vt_swap: 274 swapped, 0 resized, 0 added, 0 removed

The round swapped 104 RVT cells to LVT and 170 LVT cells to SLVT. Several
of them are ``xp`` drive strengths, which the flow keeps out of its own
repairs. A swap keeps the drive strength that synthesis chose, so the
layout tool's warning about them is expected. The round took 22 s, and
the extraction afterwards found the same wires. The round's timing
(``make eco1250-timing``, run g1250-round1)::

    scene          setup ps     TNS ps    hold ps   hold TNS  failing
    slow                4.1        0.0       26.5        0.0        0
    typ               125.9        0.0       16.9        0.0        0
    fast              181.9        0.0        8.6        0.0        0
    shift_slow        644.6        0.0       26.5        0.0        0
    shift_typ         723.7        0.0       16.9        0.0        0
    shift_fast        766.1        0.0        8.6        0.0        0

Worst setup paths at the slow corner, before and after:

===============================================  ==========  =========
Endpoint                                         Round 0     Round 1
===============================================  ==========  =========
``g_engine[2].u_engine.prop_fields[2]``          -37.7 ps    met
``g_engine[4].u_engine.s1_dphi[13]``             -35.6 ps    met
``g_engine[2].u_engine.p1[72]``                  -24.9 ps    met
``g_engine[6].u_engine.job_count[0]``            met         +4.06 ps
``u_match_arbiter.claims[8]``                    met         +4.12 ps
``g_bank[7].u_bank.read_address[6]``             met         +4.54 ps
===============================================  ==========  =========

The fast corner's worst hold end is unchanged, a scan input of engine 0 at
+8.58 ps. Since setup is met at every corner after round 1, no sizing or
buffering round was needed.

========  ==========  ========  =========  =====================  ===========  ==================  ==========
Round     Setup (ps)  TNS (ps)  Hold (ps)  Failing ends           Touched      SLVT share          clk skew, SS
========  ==========  ========  =========  =====================  ===========  ==================  ==========
0         -37.7       -1305.0   +8.6       141                    0            3.77%               53.6 ps
1         +4.1        0         +8.6       0                      274 (0.25%)  3.92%               53.6 ps
========  ==========  ========  =========  =====================  ===========  ==================  ==========

Own checks of round 1 (``make signoff-1250-own``, run g1250-own-1):

==================  ===========================================================
Check               Result
==================  ===========================================================
eco1250-touched     0.25% of the instances touched, macros, pins and register
                    names kept
eco1250-slvt        3.92% SLVT
eco1250-clock       insertion 200.9 to 254.5 ps and skew 53.6 ps at the slow
                    corner over all 28,077 clk sinks, equal to the base at
                    every corner
eco1250-equiv       the round 1 netlist proved equal to the frozen base
                    netlist
eco1250-ir          VDD 2.97%, VSS 2.66% against 3% (185 mW at the toggle
                    rate of 0.1)
==================  ===========================================================

Sign-off subset runs on the round 1 layout, before the whole run:

============  ===================================================================
Run           Result
============  ===================================================================
so1250-sub    ``frozen`` passed all seven items: ports, logic, clock tree,
              placement, pins, pin order and outline. Stopped after that, to
              leave memory to a whole run beside it.
so1250-slack  ``slack`` passed 36 of 36 items: setup +8.5 ps at the slow
              corner, hold +9.3 ps, with the period recorded in
              ``runs/signoff.csv``
so1250-pir    ``power`` 140.3 mW at the workload with the bench at 0.8 ns,
              ``ir`` 2.73% on both rails
so1250-rest   ``size``, ``structure``, ``placement``, ``design`` and ``bench``
              passed. ``routing`` lost one tile to the memory limit, since
              two whole runs were going beside it, and the run was stopped.
============  ===================================================================

The command reads 4.4 ps more setup slack than the flow's own timing
(+8.5 against +4.1 ps), as at 869.6 ps. The whole sign-off of the speed grade
is recorded in :doc:`2026-12-23_release_1_1`.

What was not exercised: the path of ``eco/run_round.tcl`` for a round that
resizes or adds cells (legalization with the unchanged cells locked,
incremental global and detailed routing, fill) has not run on this design,
because round 1 met the period with swaps alone.
