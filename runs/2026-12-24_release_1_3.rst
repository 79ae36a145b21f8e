Release 1.3: one make signoff of the three revisions and the compact derivative
=========================  =============  =============  =============  ===============
Figure                     Base, 909 ps   ECO, 869.6 ps  Grade, 800 ps  Compact, 909 ps
=========================  =============  =============  =============  ===============
setup slack (sign-off)     +52.6 ps       +13.2 ps       +7.7 ps        +70.3 ps
hold slack (sign-off)      +9.8 ps        +9.8 ps        +9.8 ps        +10.2 ps
power at the workload      82.5 mW        86.1 mW        93.5 mW        83.7 mW
power goal                 95 mW          100 mW         108 mW         95 mW
die area                   50,048 um2     50,048 um2     50,048 um2     39,751 um2
static drop VDD / VSS      1.81% / 1.69%  1.89% / 1.77%  2.05% / 1.92%  1.61% / 1.64%
table enable gating slack  +270.3 ps      +230.9 ps      +161.3 ps      +177.0 ps
own checks                 8 of 8         6 of 6         6 of 6         10 of 10
drop at toggle 0.1 (own)   2.12% / 2.38%  2.21% / 2.49%  2.42% / 2.72%  2.96% / 2.20%
=========================  =============  =============  =============  ===============

The record check passed 20 of 20 figures in the base's and the derivative's
runs, and in those of the 1.15 GHz revision and the speed grade. The
mutant check caught 27 of 30 mutants over all modules (mutants 7 and 14 set aside by the command) and 19 of 20 in control logic, in
each run. ``make mutant-proofs`` proved its five cases as expected, and the
survivors' check passed its ten runs. The own checks of every revision
passed. The round timing repeated the figures of
``2026-12-24_eco_revisions_1_2`` (+12.0 ps at 800 ps after round 2), and the
views of the four revisions passed ``make views-check``, the derivative's in
both the signed-off and the renamed folder.

The derivative's own checks in this run: utilization 58.1% placed and 59.3%
final against 59 +- 3%, the outline within its limits (1.515:1, pad strips up
to 43.5 um), insertion 226.2 to 253.4 ps and skew 27.2 / 22.1 / 22.3 ps over
28,077 clk sinks, every SRAM gate enable met in six scenes, SLVT 5.00%, no
endpoint within 40 ps (+64.14 ps in the router's timing), the scan shift
through all 16 chains, the four-state reset run and the drop above.

Sign-off excerpt of the derivative (``build/signoff/compact.log``, with the
two drop items from the run's ``report.json``)::

    PASS  slack        36 of 36 items passed, 1644 s
    PASS  corners      11 of 11 items passed, 1644 s
    PASS  power        4 of 4 items passed, 1842 s
    PASS  ir           2 of 2 items passed, 2233 s
            drop/VDD 1.6084 % (at most 3), 11.3 mV at _109449_ (86.913, 68.31)
            drop/VSS 1.6396 % (at most 3), 11.5 mV at g_bank[1].u_bank.u_ram.u_read_gate.u_cell (62.613, 96.66)
    PASS  drc          3 of 3 items passed, 3243 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

The drc check ran the deck on 85 of the die's 425 windows, as the command
draws them, and does not judge 55,858 markers of 15 rules that stock blocks
break too.
