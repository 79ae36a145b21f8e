Release 1.1: one make signoff of three revisions
================================================

release-1.1 is one ``make signoff`` in a clean clone with an empty
``build/``, started at 21:16 on commit ``e4dbd6a`` and brought to ``5746610``
before the sign-off runs read ``runs/signoff.csv``, the only file that commit
changes. It ended at 00:25 with exit status 0. It rebuilt synthesis, the
base, the 1.15 GHz ECO database and the speed grade's round 1, then ran the
three sign-off runs two at a time, the base under ``--release``, with the
mutant proofs, the own checks of every revision, the round timing and the
views. The clone lay inside the project folder's parent, so ``lock``
compared the locked files.

Verdicts, the last line of each run::

    SIGNOFF PASS hirta_mtm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hirta_mtm_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hirta_mtm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base run was ``signoff run signoff/hirta_mtm.toml --release``, and its
record check passed 20 of 20 figures.

==============================  ==============  ==============  ==============
Figure                          Base, 909 ps    ECO, 869.6 ps   Grade, 800 ps
==============================  ==============  ==============  ==============
setup slack (sign-off)          +71.5 ps        +43.2 ps        +8.5 ps
hold slack (sign-off)           +9.3 ps         +9.3 ps         +9.3 ps
power at the workload           123.7 mW        129.3 mW        140.3 mW
static drop (sign-off)          2.40%           2.51%           2.73%
own checks                      7 of 7          5 of 5          5 of 5
drop at toggle 0.1 (own)        2.62% / 2.35%   2.74% / 2.45%   2.97% / 2.66%
==============================  ==============  ==============  ==============

The mutant survivors' check passed its ten runs, and the views of the three
revisions passed ``make views-check``. The speed grade's round 1 rebuilt to
the same 274 swaps as in :doc:`2026-12-23_grade1250_rounds`.

The speed grade's structural figures in ``runs/signoff.csv`` were copied
from the 1.15 GHz revision's rows, and this run's record check compared
them with the speed grade's own figures and passed.
