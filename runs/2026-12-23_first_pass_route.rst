First pass: clock tree, routing and GDS
=======================================

The synth-2 netlist (97,362 cells, 28,242 flops, 49 clock gates) was taken
from placement to a GDS with ``make final`` on 8 threads.

=========================  =========  ====  ===========  ========  ====  =======  ==========
Stage                      WNS (ps)   TNS   Hold (ps)    Overflow  DRC   Cells    Area (um2)
=========================  =========  ====  ===========  ========  ====  =======  ==========
2_place (ideal clocks)     +54.9      0     unrepaired   0         n/a   107,266  22,117
3_cts before repair        +11.2      0     -24.2        n/a       n/a   n/a      n/a
3_cts                      +59.8      0     +8.7         n/a       n/a   112,441  22,769
4_route, global routes     +46.3      0     -9.2         0         n/a   n/a      n/a
4_route                    +59.0      0     +10.2        0         0     115,016  22,990
5_final (extracted)        +59.9      0     +7.5         n/a       0     115,016  22,990
=========================  =========  ====  ===========  ========  ====  =======  ==========

Hold repair added 4,285 buffers after the tree and 2,668 on the global
routes. Global routing started with 11,279 overflowing tracks and cleared
them in eight rounds. The detailed route ended with 0 router violations.

The clock tree was first built with RVT buffers and gave 327 to 358 ps of
insertion, over the specification's 350 ps, and with LVT 300 to 324 ps.
With SLVT clock buffers (about 1,350 cells) ``scripts/clock_report.tcl``
measured over all 28,077 sinks of clk (15,881 flops on the free tree,
12,172 behind the 49 clock gates and the 24 SRAM clock pins), with the
extracted parasitics:

=========  ==================  ========
Corner     Insertion (ps)      Skew
=========  ==================  ========
slow       223.7 to 255.9      32.2 ps
typical    170.4 to 198.7      28.3 ps
fast       141.7 to 168.4      26.7 ps
=========  ==================  ========

Other figures of this layout: SLVT share 4.19% of 115,016 logic cells
(``scripts/slvt_share.py``), 0 endpoints within 40 ps of failing at the slow
corner (1 within 60 ps, 15 within 80 ps), SRAM input hold +10.3 ps over the
macros' 50 ps. The flow's own static IR estimate, with default activity and
197 mW, read 3.35% on VDD and 3.64% on VSS, over the 3% limit. It is not the
sign-off figure, which uses the workload's activity and 2 mW per SRAM.

Sign-off subsets on this layout (``--only`` runs) found, in order:

- shift hold of ``presetn`` into the pclk reset synchronizer, -28.9 ps on
  two endpoints, and 68 ports without a buffer: fixed by port buffers and by
  timing the shift mode in the repair;
- 15 pins on the ``scan_en`` wires to the clock gates' SE pins with a slew
  of 0.371 ns: fixed by repairing the ``scan_en`` network;
- DRC M6.W.2 (229) and V7.M7.EN.1 (52) at the power grid's direct M5 to M8
  via stacks, not in the routing. Open: the grid needs M7 straps so that
  each via stack joins neighbouring layers only.
