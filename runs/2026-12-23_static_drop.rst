Static drop: bump sites and grid
================================

signoff-2 read 3.53% of drop on VDD and 4.02% on VSS against 3%, with 2 mW
added for each SRAM. The locked limits then set that extra macro power to 0,
since the models' own clock-pin energy already counts it. With that setting
the sign-off command stops before either check::

    error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

The power and ir rows therefore stay open with a reason that starts with
'tool:' (signoff 1.6d still refuses it, run so-power). The fault was in
the limits, since the setting is optional and adds power to each macro, and
0 is no valid value. The limits now leave it out, and the command's power
and ir checks pass on both revisions (:doc:`2026-12-23_signoff_power_drop`),
so the rows are gone. Until then ``make ir-check`` stood in. It reads the final database at the typical corner with the
extracted parasitics, takes the STA power of the final netlist with a
toggle rate of 0.1 on the data inputs (163 mW, of which the macros draw
73.2 mW), feeds each rail at its bump sites from the bump plan, and judges
the worst node of each rail against 3% (``scripts/ir_judge.py``, seen to fail
on the cases in ``tests/cases/ir``). Its power is above the 123.7 mW that
the sign-off command's power step gave for the workload in so-power before
it stopped, so the stand-in is pessimistic.

Drop maps
---------

The maps of ir-1 showed the worst VSS node beside bank 0, where the VSS bump
sites were sparsest (15 VSS sites against 20 VDD on this outline), and the
worst VDD node at bank 2's M4 pins in the middle row, fed through 0.12 um M5
straps.

========  =====================================================  ===========  ===========
Run       Change                                                 VDD          VSS
========  =====================================================  ===========  ===========
ir-1      layout of signoff-2 (own check)                        3.76%        4.60%
ir-2      M5 straps at a pitch of 5.4 um                         3.27%        3.43%
ir-3      ir-2, placement density 0.52 in place of 0.62          no gain      no gain
ir-4      ir-2, M6 straps at 5.4 um too                          grid broken  grid broken
ir-5      equal sites (15 a rail), M5 at 5.4 um, 0.312 um        2.62%        2.35%
          macro straps
========  =====================================================  ===========  ===========

ir-3 spread the cells towards the empty corners, but the worst nodes stayed
at the macro pins and the bank edges, so the density went back to 0.62. ir-4
broke the connectivity of the grid, and was not kept. ir-5 is the grid of commit ``86029bd``, and the same figures
come from the layouts of ``85d3bff`` and ``4c9967c`` (run own-2). The ECO
database, which is the base written again, gives the same drop.

What was not run here: the sign-off command's own drop analysis, which the
power and drop record gives. Electromigration is not checked, because the kit
gives no current limits.
