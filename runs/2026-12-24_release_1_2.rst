Release 1.2: one make signoff of the three gated revisions
==========================================================

release-1.2 is one ``make signoff`` in a clean clone of commit ``87f173d``
with an empty ``build/``, started at 06:09 and ended at 08:12 with exit
status 0. It rebuilt synthesis, the base, the 1.15 GHz ECO database and
the speed grade's two rounds, then ran the three sign-off runs two at a time,
the base under ``--release``, with the mutant proofs and the survivors'
check, the own checks of every revision, the round timing and the views. The
clone lay inside the project folder's parent, so ``lock`` compared the locked
files, and ``record`` compared each run's figures with the rows that the
working runs had recorded in ``runs/signoff.csv``.

The rebuilt databases equal those of the working build byte for byte: the
base DEF (``a5c5c5ed...``), which is also the 1.15 GHz revision's, and the
speed grade's round 2 DEF (``dd7e90b9...``).

Verdicts, the last line of each run::

    SIGNOFF PASS hirta_mtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hirta_mtm_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hirta_mtm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

==============================  ==============  ==============  ==============
Figure                          Base, 909 ps    ECO, 869.6 ps   Grade, 800 ps
==============================  ==============  ==============  ==============
setup slack (sign-off)          +52.6 ps        +13.2 ps        +7.7 ps
hold slack (sign-off)           +9.8 ps         +9.8 ps         +9.8 ps
power at the workload           82.5 mW         86.1 mW         93.5 mW
power goal                      95 mW           100 mW          108 mW
static drop VDD (sign-off)      1.81%           1.89%           2.05%
table enable gating slack       +270.3 ps       +230.9 ps       +161.3 ps
own checks                      8 of 8          6 of 6          6 of 6
drop at toggle 0.1 (own)        2.12% / 2.38%   2.21% / 2.49%   2.42% / 2.72%
==============================  ==============  ==============  ==============

The base run was ``signoff run signoff/hirta_mtm.toml --release``, and the
record check passed 20 of 20 figures in each run. The mutant check caught 27
of 30 mutants over all modules (mutants 7 and 14 set aside by the command)
and 19 of 20 in control logic. ``make mutant-proofs`` proved its five cases
as expected, and the survivors' check passed its ten runs. The own checks
of every revision passed, the round timing repeated the figures of
``2026-12-24_eco_revisions_1_2`` (+12.0 ps at 800 ps after round 2), and the
views of the three revisions passed ``make views-check``.
