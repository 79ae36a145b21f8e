Release 1.0.1: one make signoff of both revisions
=================================================

release-1.0.1 is one ``make signoff`` in a clean clone of commit ``64d5d6a``
with an empty ``build/``, started at 19:16 and ended at 20:53. It rebuilt
synthesis, the layout of the base, the ECO database and both GDS, then ran
the two sign-off runs side by side with the mutant proofs, the own checks of
both revisions, round 0 and the ECO timing, and the views. The synthesized
netlist and the routed DEF are byte for byte those of the working build of
commit ``4c9967c``. No run was repeated.

Verdicts
--------

::

    SIGNOFF PASS hirta_mtm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hirta_mtm_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults

The base revision passes every check. The ECO revision's only open item is
``frozen``, whose row in ``tb/pending`` has a reason that starts with
'tool:': round 0 met 869.6 ps with no edit, so the ECO database equals its
start, and the command refuses that start. ``lock`` had nothing to judge in
the clone, which lay outside the project folder and so had no locked files
beside it. ``signoff lock`` in the project folder at the same commit passed
(11 locked files, 0 missing or changed).

Figures
-------

==================================  ====================  ====================
Figure                              Base, 909 ps          ECO, 869.6 ps
==================================  ====================  ====================
setup slack (sign-off)              +71.5 ps              +43.2 ps
hold slack (sign-off)               +9.3 ps               +9.3 ps
power at the workload               123.7 mW              129.3 mW
static drop, VDD / VSS              2.40% / 2.40%         2.51% / 2.51%
own checks                          7 of 7 passed         5 of 5 passed
drop at toggle 0.1 (own)            2.62% / 2.35%         2.74% / 2.45%
clk skew SS / TT / FF (own)         53.6 / 40.7 / 37.3    53.6 / 40.7 / 37.3
SLVT share (own)                    3.77%                 3.77%
instances touched (own)             n/a                   0.00%
==================================  ====================  ====================

Power and drop equal those of the subset runs so-pir-base and so-pir-eco,
which :doc:`2026-12-23_signoff_power_drop` explains. The mutant proofs gave
the five expected results, and ``make mutant-survivors`` passed all ten
runs, with 3,370,272 backlog pointer samples and none out of range. The
views of both revisions passed ``make views-check``.

The longest checks of the base run, in seconds from its start: ``rtl`` 2,639,
``routing`` 3,787, ``gatesim`` 4,159, ``drc`` 5,348 and ``mutants`` 5,421.

What was not run: ``signoff run --release``. The base sign-off of the next
whole run is made with it.
