SRAM clock gating: cause, change and the new base
=================================================

Cause
-----

The sign-off power check of release-1.1 read 123.7 mW for the base at the
workload, and 73.8 mW of it was the 16 SRAMs. Its per-instance table shows
every macro at the same internal power, whatever it did in the window. These
lines come from ``power/instances.tsv`` of the run old-power-base (``signoff
run signoff/hirta_mtm.toml --only power`` on the base of release 1.1, commit
``4e0ca3e``, rebuilt in a clean build; the run gave the same 123.7 mW)::

    instance                              cell                internal_w  switching_w  leakage_w  total_w
    g_bank[0].u_bank.u_ram.u_ram          fakeregfile_128x64  0.0059234   0.0001203    0.0001289  0.0061726
    g_bank[4].u_bank.u_ram.u_ram          fakeregfile_128x64  0.0059234   0.0000342    0.0001289  0.0060865
    g_engine[0].u_engine.u_table.u_ram    fakeram7_256x32     0.0029610   0.0000041    0.0001289  0.0030940
    g_engine[5].u_engine.u_table.u_ram    fakeram7_256x32     0.0029610   0.0000020    0.0001289  0.0030919

and the run ended::

    PASS  power        4 of 4 items passed, 761 s
            note: the power of fakeregfile_128x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=123.7

The 2.961 mW of a table is the 1.345 pJ that the macro's Liberty puts on each
edge of its clock pin, at both edges of every 909 ps cycle. A bank has two
clock pins and draws twice that. Every macro clock pin ran in every cycle,
whether or not its port was enabled, so the macros drew 4.6 mW each on
average, more than twice the 2 mW a macro that the drop limit assumes.

Change
------

Each of the 24 macro clock pins now has its own clock gate inside
``table_ram`` or ``bank_ram`` (commit ``9c11811``), with ``scan_en`` on the
test enable. The gate and the macro's enable pin take the same signal, with
no register between them. An assertion in each wrapper fails a run in which a
macro clock pin rises without its enable or ``scan_en``. Nothing else in the
RTL changed.

The layout places each gate on the nearest free site beside its macro's clock
pin (3.7 to 3.9 um from the pin, found by query of the pin's shapes), sizes it
to ``ICGx4_ASAP7_75t_SL`` for the pin's 25 fF, and fixes it there. The tree
takes the gates' clock pins off the clock and hangs each on a copy of the
nearest leaf buffer, one level above that leaf, so that the macro pin behind
the gate is balanced against the registers. Synthesis gave 96,496 cells,
against 97,346, and the frozen outline holds them at 46.9% expected
utilization.

New base
--------

The whole flow, from synthesis to GDS, took about 8 minutes. Figures from the
flow's timing with extracted parasitics (setup from the slow timing view and
``make setup-headroom``, hold from ``make eco-round0``) and from the own
checks, for the base of release 1.1 and the new base:

==================================  ===================  ===================
Figure                              Release 1.1 base     Release 1.2 base
==================================  ===================  ===================
setup WNS at 909 ps, slow corner    +71.3 ps             +50.4 ps
hold WNS, all corners               +8.6 ps              +10.4 ps
clk insertion, slow corner          200.9 to 254.5 ps    238.1 to 269.4 ps
clk skew, slow / typical / fast     53.6 / 40.7 / 37.3   31.3 / 26.2 / 24.0
latest SRAM clock pin, slow         (ungated)            263.6 ps
SLVT share                          3.77%                3.11%
router violations                   0                    0
==================================  ===================  ===================

The macro pins now sit among the register arrivals, and skew fell, because
the gate's delay brought the macro pins from the early end of the spread to
its middle. The gate checks (``make gate-checks``) of the 24 gates pass in
both modes at the three corners. The slowest setup check in the functional
mode is a bank write gate at +268.8 ps, and the table enables follow at
+270.3 ps. Hold is at least +79.1 ps.

Power at the workload
---------------------

The sign-off power check, split by ``scripts/power_split.py``:

==================  ===============  ===============
Part (mW)           Release 1.1      Release 1.2
==================  ===============  ===============
8 tables            24.75            3.26
8 banks             49.04            28.99
24 SRAM gates       n/a              0.17
clock network       12.30            12.31
registers           30.48            30.50
other logic         7.13             7.25
total               123.70           82.49
==================  ===============  ===============

A table now draws 0.41 mW, and a bank 3.62 mW, since a bank's read port is
enabled in almost every cycle of the workload. The base's goal of 95 mW is met.
