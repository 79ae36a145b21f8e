Release 1.4: three list sets, SRAM check derates and one new layout
===================================================================

Release 1.4 holds two changes and the layout run that carries them. The
engines keep three list sets instead of two, so that events decided in up
to four rounds keep one event every 20 cycles, and the constraints raise the
SRAM setup and hold requirements by 10%. Synthesis, the base layout, the
1.15 GHz revision, the 1.25 GHz speed grade and the compact derivative were
all built again from them and signed off again.

Throughput of events with later rounds
--------------------------------------

Fed back to back, events that need three or four arbitration rounds missed
the interval and latency goals. The unit bench ``arbitration_tb`` (40
four-round events, one match in each bank pair in each of rounds 1 to 4, no
refill) printed on two list sets::

    arbitration_tb: interval before each event: 20 28 20 28 20 28 ...
    arbitration_tb: mean interval 23.87 cycles after the first 8 events, goal 20
    arbitration_tb: largest latency 99 cycles in event 18, goal 36

and the testbench's workload run, on the redrawn workload, stopped at::

    stub_ready low after 8 stubs of workload event 23, a bubble inside the event

(22.84 cycles and a latency of 95 when the run was let go on past that
error). A round is a resolve and four cycles while the claims reach the
engines and their new proposals return, so four rounds take 20 cycles. An
engine started a stub of event n+2 only once the arbiter had freed the list
set of event n, which for such events came after the engines had finished
event n+1, and engine 0 waited eight cycles before every second event.

Each engine now holds three list sets, taken in turn by the events, so that
the arbitration of an event runs while the next two are scored. The proposal
logic selects the set under arbitration before it looks up the claims. A
first version that looked up the claims of every set's entries gave 108,899
cells; selecting first gave 107,741.

========================================  ==============  ===============
Run (Verilator, clk 909 ps)               two list sets   three list sets
========================================  ==============  ===============
``arbitration_tb``, interval / latency    23.87 / 99      20.00 / 30
workload, interval / latency              22.84 / 95      20.00 / 30
random phi, interval                      32.93           28.13
cells after synthesis                     96,512          107,741
flops after synthesis                     28,242          33,388
========================================  ==============  ===============

A four-round event keeps the arbiter busy for exactly 20 cycles (four rounds
of five cycles, the last of which clears the claims), so such events meet
the interval with no cycle to spare.

The workload
------------

The workload generator had kept only events whose 16 stubs all matched in
round 1. It now draws 40 distinct budget-section events (20 reads a bank and
an engine): 8 four-round events, 8 three-round events and 24 drawn around
each bank pair's boundary, shuffled, and it leaves out only events that need
a refill. Its summary line::

    workload   8 four-round, 8 three-round and 24 drawn events, by last round 1-4: 0/1/28/11, ...
    workload    1 segments,  2088 lines, 40 events, 640 matches (rounds 1-4: 331/176/98/35), 0 empty, 0 refills, ...

The generator raises when no three-round or four-round event lies from event
8 on, when an event needs a refill, or when it breaks the 20-reads rule. Each
was seen to fail on a patched copy of the generator.

SRAM setup and hold
-------------------

The constraints derated the typical-only SRAM views with ``-cell_delay``
alone, which leaves timing checks at their typical values. An experiment on
a small netlist with the macros' views read the check values at a macro
input:

===========================================  =========  =========
Derates on the macro lib cells               setup ps   hold ps
===========================================  =========  =========
``-cell_delay`` 0.90 early, 1.10 late        50.0       50.0
``-cell_check`` 1.10 late                    55.0       50.0
``-cell_check`` 1.10 early                   50.0       55.0
``-cell_check`` 0.90 early                   50.0       45.0
both modes' new lines                        55.0       55.0
===========================================  =========  =========

The timer applies the late factor to setup and the early one to hold, so
both modes now set 1.10 early and late. On the new base the router's final
report of hold into the macros reads +15.7 ps at its worst pin
(``g_engine[6].u_engine.u_table.u_ram/wd_in[0]``), +12.6 ps on the
derivative. The routing stage's hold repair took the larger requirement
without a change to its settings.

Floorplan and drop
------------------

The outlines stay frozen. The three list sets raise the placed netlist to
25,397 um2 in the base and 25,363 um2 in the derivative, so the macro plan
refused both old targets (expected 52.8% against 47 +- 3%, 66.7% against
59 +- 3%). The targets are now 52 +- 3% and 66 +- 3%.

The first base routed with no router violation and met timing in the
router's view, but the own drop check at a toggle rate of 0.1 failed on the
speed grade::

    ir: VSS worst drop 21.4 mV (3.05 % of 0.70 V) at _158173_ (25.5, 95.6) um, 295701 pins
    ir: FAIL, VDD 2.15 %, VSS 3.05 % against 3.0 %

The spot lies 22 um west of the first VSS bump column (x 47.4 um) beside the
west end of the bank row, among track ingest, crossbar and engine registers.

=====  ==========================================  ================  ================
Try    Base settings                               base VDD / VSS    1.25 GHz VDD / VSS
=====  ==========================================  ================  ================
1      as released (M8, M9 straps 10.8 um a net)   1.88% / 2.66%     2.15% / 3.05%
2      M8, M9 straps 8.64 um a net                 1.92% / 3.00%     not built
3      straps 10.8 um, global placement density    1.92% / 2.24%     2.19% / 2.54%
       at most 35% in x 2.16-45, y 60-120 um
=====  ==========================================  ================  ================

Closer straps did not help, since the current still crosses the same strip.
The density cap moves logic nearer the feed points. It is a partial
blockage for the global placement only, because taps and SRAM gates are
fixed inside it and the legalizer refuses fixed cells under a blockage. The
router's timing on the base moved from +60.4 to +52.1 ps setup and from +9.9
to +8.2 ps hold. The derivative sets no cap.

ECO revisions
-------------

Timed at 869.6 ps, the new base reads +12.7 ps in the router's timing with
no edit, above the 12 ps that the rounds keep, so the 1.15 GHz database is
the base written again and its ``frozen`` row stays open. At 800 ps the base
read -56.9 ps with 861 failing endpoints. Round 1 swapped 1,405 cells to a
faster threshold (+0.9 ps), round 2 another 425 (+12.0 ps). The own touch
count is 1.50%, with macros, pins and registers kept.

Sign-off
--------

The layouts were built once more in a clean clone of ``98d39be`` with an
empty ``build/``. Every database came out equal byte for byte to the working
build's (DEF SHA-256 prefixes: base and 1.15 GHz ``a53f724f``, speed grade
``d37c67f2``, derivative ``1cb4a950``, netlist ``80bdf251``). The base's and
the derivative's ``--record`` runs ran on the working build and wrote their
rows of ``runs/signoff.csv`` (commit ``ffce8da``). In the clean clone the
1.15 GHz revision and the speed grade then ran with ``--record``, and the
base and the derivative under ``--release``, two runs at a time. A third run
beside two others was stopped by the machine's memory limit once and run
again.

=========================  =============  =============  =============  ===============
Figure                     Base, 909 ps   ECO, 869.6 ps  Grade, 800 ps  Compact, 909 ps
=========================  =============  =============  =============  ===============
verdict                    PASS, release  OPEN, frozen   PASS           PASS, release
checks passed              29             28             29             29
setup slack (sign-off)     +55.2 ps       +15.8 ps       +16.2 ps       +70.6 ps
hold slack (sign-off)      +7.6 ps        +7.6 ps        +7.6 ps        +10.4 ps
power at the workload      85.8 mW        89.5 mW        97.2 mW        86.5 mW
power goal                 95 mW          100 mW         108 mW         95 mW
static drop VDD / VSS      1.58% / 1.46%  1.65% / 1.52%  1.80% / 1.65%  1.65% / 1.61%
drop at toggle 0.1 (own)   1.92% / 2.24%  2.01% / 2.34%  2.19% / 2.54%  2.31% / 2.12%
own checks                 8 of 8         6 of 6         6 of 6         10 of 10
=========================  =============  =============  =============  ===============

Release 1.3 read +52.6 / +13.2 / +7.7 / +70.3 ps of setup, +9.8 / +10.2 ps
of hold and 82.5 / 86.1 / 93.5 / 83.7 mW. The worst hold is now a scan input
into an engine's stub queue at the fast corner (``scan_in[4]`` to
``g_engine[0].u_engine.queue[3][90]``), the worst setup the table SRAM read
of engine 1 into its propagation register. The mutant check caught 26 of 30
mutants (2 set aside) and 19 of 20 in control logic in every run; survivors
10, 16 and 107 are proved equivalent by ``make mutant-proofs`` (5 of 5 as
expected), survivor 19 rests on the argument of
``tests/mutants/survivors.rst`` (``make mutant-survivors`` passed), and
survivor 14 is caught by the unit bench ``run_control_tb``. Coverage is
99.8% of lines and 98.7% of branches.

The own checks and the views ran on the working build, on the same
databases: 8 of 8 on the base, 6 of 6 on each ECO revision and 10 of 10 on
the derivative, and ``make views-check`` passed the views of all four, the
derivative's both signed and renamed. Excerpt of the base's release run
(``build/signoff/base.log`` in the clean clone)::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hirta_mtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked in this run: the four-state simulator on the unit benches (they
run in Verilator only), and the 1.15 GHz revision's ``frozen`` check, which
the command still refuses while the start equals the final layout.
