Power and static drop from the sign-off command
===============================================

With the corrected limits the sign-off command adds no power to the SRAMs,
and its power and ir checks run on both revisions. Each configuration runs
the workload at its own clock: the base at 0.909 ns and the 1.15 GHz
revision at 0.8696 ns (``+period_ns`` of the bench). Power is taken at the
typical corner over the workload window of the run (``workload_start_ns`` to
``workload_end_ns``), and the drop of each rail is solved from the 63 feed
points of the bump plan on M9.

The figures below come from the subset runs so-pir-base and so-pir-eco
(``--only power,ir --record``) on the routed layouts of commit ``4c9967c``,
whose DEF the clean build of release 1.0.1 repeats byte for byte, and
from ``make ir-check`` on the same layouts in that build.

Power at the workload
---------------------

==========================  ===============  ===============
Part (mW)                   Base, 909 ps     ECO, 869.6 ps
==========================  ===============  ===============
internal                    105.8            110.6
switching                   15.7             16.4
leakage                     2.2              2.2
total (``power_mw``)        123.7            129.3
of it: SRAM macros          73.8             77.1
of it: clock network        12.3             12.9
of it: registers            30.5             31.9
of it: other logic          7.1              7.5
workload window             788.8 ns         754.7 ns
energy in the window        97.6 nJ          97.5 nJ
==========================  ===============  ===============

The energy of the workload is the same in both revisions, since the layout
and the activity are the same, and power scales with the clock. The 16 SRAMs
draw 4.6 mW each at 909 ps, all of it from the 1.345 pJ that their Liberty
puts on every clock edge, which is above the 2 mW a macro that the drop
limit assumes. The SRAM views are typical-only abstract views, so the macro
figures are estimates.

Drop per rail
-------------

========  ====================================  ====================================
Rail      Base, 909 ps                          ECO, 869.6 ps
========  ====================================  ====================================
VDD       2.40% (16.8 mV) at bank 2's SRAM,     2.51% (17.6 mV), same place
          (105.1, 92.5) um
VSS       2.40% (16.8 mV) at (70.5, 13.0) um,   2.51% (17.6 mV), same place
          south edge beside table pair 0
========  ====================================  ====================================

Both rails meet 3%.

Beside the own check
--------------------

``make ir-check`` on the same layouts gives VDD 2.62% and VSS 2.35% for the
base, and 2.74% and 2.45% for the ECO revision. The two analyses differ in
three inputs:

- Activity. The own check sets a toggle rate of 0.1 on every data input and
  lets the timer propagate it, which gives 163 mW (171 mW at 869.6 ps). The
  macros and the clock draw what they draw at the workload (73.2 and 12.5 mW),
  but the registers draw 46.5 mW against 30.5 and the other logic 31.3 mW
  against 7.1, so the logic carries about twice the workload's current.
- Feed points. The own check feeds each rail at its 15 bump sites as 16 um
  squares. The command feeds it at the 63 points of the bump plan on the M9
  straps under those pads, each a 1.6 um square, so the current crowds into
  less metal next to each bump.
- Resistances. The command sets its own sheet resistance on every layer and
  via (M1 1.268 to M9 0.401 ohm a square, V1 17.2 to V8 6.3 ohm a cut). The
  own check keeps the values that the kit's platform gives and sets only M8
  and M9, to the extraction rules' 8.4 and 8.9 mohm.

``scripts/ir_maps.py`` compares the two maps pin by pin (``ir/NET.voltage.csv``
of the command against the own check's file of the same name). On the base,
the mean drop over all 276,088 pins is 6.47 mV and 6.51 mV on VDD, and
6.64 mV and 6.27 mV on VSS, with correlations of 0.886 and 0.816. The heavier
logic and the wider feed of the own check nearly cancel on average. The worst
drop by tile of 34.1 x 36.7 um (top row first) shows where they part::

    VDD, sign-off command                      VDD, make ir-check
      7.4  12.7  14.3  13.4  12.3  13.5  10.7   7.9     7.4  14.5  18.3  14.6  14.3  14.9  11.0   8.2
      7.2  10.7  12.9  12.0  11.2   9.2   9.9  10.0     6.7  15.3  17.1  12.9  11.6   9.9  10.7  11.9
      7.8  14.3  15.5  16.8  12.4   8.7  12.2  10.3     6.6  14.1  16.9  12.2  11.1   9.5  11.8  11.8
      5.0   7.5   9.9   9.4   7.9   6.4   6.5   6.9     6.4   9.1   9.6   9.0   7.9   8.1   7.5   8.7
      2.9   5.5   9.0   8.6   6.1   5.9   5.2   4.7     3.9   7.8   8.7   8.1   6.6   5.6   6.1   6.4

The command's worst VDD node is the pin of bank 2's SRAM in the middle row,
at a supply pin of a macro, which carries the macro's whole current, and it is sharper there
because of the small feed squares. The own check's worst VDD node is a leaf
clock buffer at the top of the engine columns, where its heavier logic
current adds up. On VSS both put the worst node at the same place on the
south edge beside table pair 0 (16.8 and 16.4 mV).

``make ir-check`` is kept, because it measures what the command does not:
the drop at a toggle rate that does not depend on one workload run, which
loads the logic about twice as heavily as the workload does. It stays under
3% on both revisions. It is not a sign-off figure, and the README's power and
drop rows come from the command.

What was not checked: electromigration, since the kit gives no current
limits, and dynamic drop.
