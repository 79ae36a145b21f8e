Power and static drop with the SRAM clocks gated
================================================

The sign-off command's power and ir checks were run on the three revisions
of release 1.1 and of release 1.2, each at its own clock, with the workload
run of its configuration. Power is taken at the typical corner over the
workload window, and the drop of each rail is solved from the 63 feed points
of the bump plan. ``scripts/power_split.py`` splits each run's
``power/instances.tsv``.

The release 1.1 figures come from the runs old-power-base, old-power-eco and
old-power-1250 (``--only power`` on the three databases of release 1.1,
rebuilt from ``4e0ca3e``, which gave release-1.1's 123.7, 129.3 and
140.3 mW again) and, for the drop, from release-1.1. The release 1.2 figures
come from the working sign-off runs so-work-base and so-work-eco of the
gated base (``make signoff SIGNOFF_RECORD=--record``) and so-work-1250-r2,
the speed grade's run after its round 2. The clean run release-1.2 gave the
same power and drop in every revision.

The macros against the drop limit's assumption
----------------------------------------------

The drop limit assumes 2 mW a macro. Per macro at the workload:

==================  ==============  ==============  ==============
Revision            Table, before   Table, after    Limit assumes
==================  ==============  ==============  ==============
base, 909 ps        3.09 mW         0.41 mW         2 mW
ECO, 869.6 ps       3.23 mW         0.42 mW         2 mW
grade, 800 ps       3.50 mW         0.45 mW         2 mW
==================  ==============  ==============  ==============

==================  ==============  ==============  ==============
Revision            Bank, before    Bank, after     Limit assumes
==================  ==============  ==============  ==============
base, 909 ps        6.13 mW         3.62 mW         2 mW
ECO, 869.6 ps       6.41 mW         3.78 mW         2 mW
grade, 800 ps       6.95 mW         4.10 mW         2 mW
==================  ==============  ==============  ==============

The eight banks of the base lie between 3.58 and 3.66 mW. The tables are now
far below the assumption. The banks stay above it, because each read port is
enabled about once a cycle at the workload, as the specification expects, and
the drop check takes each macro at its own power.

Power by part
-------------

==================  ===============  ===============  ===============
Part (mW)           Base, 909 ps     ECO, 869.6 ps    Grade, 800 ps
==================  ===============  ===============  ===============
8 tables            24.75 / 3.26     25.83 / 3.36     27.99 / 3.56
8 banks             49.04 / 28.99    51.24 / 30.25    55.62 / 32.80
24 SRAM gates       n/a / 0.17       n/a / 0.18       n/a / 0.20
clock network       12.30 / 12.31    12.86 / 12.87    13.98 / 13.99
registers           30.48 / 30.50    31.86 / 31.89    34.64 / 34.67
other logic         7.13 / 7.25      7.45 / 7.58      8.10 / 8.26
total               123.70 / 82.49   129.25 / 86.13   140.33 / 93.48
goal                95               100              108
==================  ===============  ===============  ===============

Each cell gives release 1.1, then release 1.2. Every revision meets its goal.
The gates themselves draw under 0.2 mW. The rest of the block draws what it
drew before, within 0.2 mW, since the layout changed only around the gates.

Drop per rail
-------------

=========  ==========================  ==========================  ==========================
Rail       Base, 909 ps                ECO, 869.6 ps               Grade, 800 ps
=========  ==========================  ==========================  ==========================
VDD        2.40% / 1.81% (12.7 mV)     2.51% / 1.89% (13.2 mV)     2.73% / 2.05% (14.4 mV)
VSS        2.40% / 1.69% (11.8 mV)     2.51% / 1.77% (12.4 mV)     2.73% / 1.92% (13.4 mV)
=========  ==========================  ==========================  ==========================

Each cell gives release 1.1, then release 1.2, against the 3% limit. The
worst VDD point of release 1.2 is at a clock buffer at (151.3, 107.7) um and
the worst VSS point at another clock buffer at (97.0, 88.0) um. The own drop
check at a toggle rate of 0.1 (``make ir-check``) gives VDD 2.12% and VSS
2.38% for the base, 2.21% and 2.49% at 869.6 ps, and 2.42% and 2.72% for the
speed grade.
