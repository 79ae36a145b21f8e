First whole sign-off
====================

signoff-1 is a whole ``signoff run signoff/hirta_mtm.toml`` on the route-1
layout (both modes, the slow, typical and fast corners, gate-level
simulation, coverage and mutants), with ``-D final`` pointing at a copy of
its DEF and GDS. It ended with 24 checks passed and five failed::

    SIGNOFF FAIL hirta_mtm (not signed off): 24 passed; failed: gatesim, structure, ir, drc, record

Passed, with their main figures: slack in both modes at all three corners
(setup +65.9 ps at SS, hold +7.3 ps at FF), clocks (latency 237 ps, skew
31 ps, clock slew 25 ps), electrical, sdc, constrained, exceptions,
crossings (91 crossings), equiv, rtl, lvs, routing (0 violations), placement
(utilization 47.8%), grid, macros, power (156.6 mW), bench, coverage (lines
99.8%, branches 98.7%), mutants (26 of 30 and 19 of 20), goals (interval
20.0, latency 30) and size (97,346 cells).

Failed:

- gatesim: every run except reset_both failed at 0.9 ns, from some random
  starts, on a candidate word that the output register held before the
  reset had reached it. The testbench judged words before reset had acted.
  It now judges them only afterwards, and a ``--only gatesim`` run on the
  next layout (signoff-2) passed 20 of 20.
- structure: 42 unread inputs, the reserved bits of the stub and track
  words and ``apb_paddr[1:0]``. They are listed under ``[[allow]]`` with that
  reason, and signoff-2 passed.
- ir: 5.07% on VDD and 6.29% on VSS, against 3%, with one feed point a bump.
- drc: M6.W.2 (220 markers) and V7.M7.EN.1 (52) at the grid's M5 to M8 via
  stacks, in the 107 of 532 windows that the deck ran on.
- record: no ``runs/signoff.csv`` yet. A run of placement, routing, slack
  and power with ``--record`` on the signoff-2 layout wrote it (setup
  +65.3 ps, hold +6.1 ps, power 156.5 mW).

signoff-2 ran power, ir, drc, structure and gatesim on a layout rebuilt with
the grid's M5 to M8 via arrays limited to seven rows, and with each bump
modelled as a 16 um pad fed at three points along every M9 strap of its net
under it:

==========  =========  =========
Rail        signoff-1  signoff-2
==========  =========  =========
VDD         5.07%      3.53%
VSS         6.29%      4.02%
==========  =========  =========

DRC passed on signoff-2 (3 of 3 items, in 107 of the die's 532 windows, as
the deck samples them), so the seven-row via arrays cleared both rules. The
drop is still over the limit. Of the 156.6 mW, the 16 macros draw
105.8 mW: the kit's fakeram Liberty puts 1.345 pJ on every clock edge of
each of the 24 macro clock pins, about 3 mW a pin at 1.10 GHz, and sign-off
adds the specification's 2 mW per SRAM on top. The worst VDD point lies at
bank 2's pins. The specification assumes 2 mW per SRAM in all, so the
figure is pessimistic by about 74 mW, but no run has been made with a macro
view that carries only the specification's power. The item stays open.

own-1 is ``make signoff-own`` on the layout of signoff-2. Every own check
passed:

====================================  =========================================
Check                                 Result
====================================  =========================================
scan shift, final netlist             16 chains, every bit right
four-state reset simulation           no unknown control output after reset
insertion and skew, 28,077 sinks      slow 223.3 to 257.8 ps, skew 34.5 ps;
                                      typical 30.8 ps; fast 29.3 ps
SLVT share                            3.68% of 115,021 logic cells
endpoints within 40 ps at SS          0 (clk worst slack +60.3 ps)
floorplan check, final DEF            7 of 7, utilization 47.8%
====================================  =========================================
