Hold buffers by class
=====================

route-1 needed 6,953 hold buffers (4,285 after the clock tree and 2,668 on
the global routes), about 6% of the instances. Each endpoint under the
10 ps hold margin before repair is now sorted into a class with its own
cause (``flow/hold_classes.tcl``, reports ``3_cts_hold_classes_before.rpt``
and ``4_route_hold_classes_before.rpt``). The counts are the endpoints at the
fast corner or in shift mode, whichever is worse, before repair.

hold-1 is the flow of route-1, hold-2 the flow of commit ``1d8e4b3``, and
hold-3 the flow of commit ``85d3bff``, each a ``make final`` on 8 threads.

==========================  ==========  ==========  ==========
Class at the clock tree     hold-1      hold-2      hold-3
==========================  ==========  ==========  ==========
scan_shift                  2,753       180         11
sram_input                  477         215         83
port                        129         130         164
total                       3,359       525         258
hold buffers, tree + route  6,953       1,668       1,047
==========================  ==========  ==========  ==========

Shift paths
-----------

The chains were stitched by location after the first placement, before the
tree existed, so neighbouring links often sat on different leaf buffers. On
average the capture flop was clocked 27 ps after the launch flop, and the
shift path (QN straight to SI) is shorter than that. hold-2 reordered each
chain by clock arrival within a window of 8 ps after the tree was built,
keeping its first and last flop. hold-3 orders each chain by a depth-first
walk of the clock tree, later branch first, so that consecutive links hang
on the same leaf or on leaves whose arrivals fall towards the end of the
chain. Shift endpoints fell to 11, whose worst slack before repair was
+3.6 ps (report line below). The scan-shift simulation reads the reordered
chains (``scan_chains_ordered.txt``) and shifts every bit right.

::

    class                  endpoints   worst ps mean skew ps  worst endpoint (scene)
    port                        164      -30.1        154.8  u_stub_ingest.word_data[16]$_DFF_P_/D (fast)
    scan_shift                   11        3.6         22.8  g_engine[0].u_engine.g_set[1].g_list[0].entries[14]$_DFF_P_/SI (fast)
    sram_input                   83       -1.2          5.4  g_engine[0].u_engine.u_table.u_ram/wd_in[0] (fast)

SRAM inputs
-----------

The macros need 50 ps of hold on every input at every corner, and their
clock pins were fed from leaf buffers that came 23 ps after the launching
flops. hold-2 feeds each SRAM clock buffer one level above its leaf, which
moves the macro clock earlier. Two levels up removed the class entirely but
raised the skew over all clk sinks to 120 ps, over the 80 ps limit, and was
not kept. The 83 endpoints left come from the 50 ps macro hold itself.

Ports
-----

The input budgets count a minimum input delay of 0 from the mean clock
arrival at the port registers, and those registers are clocked about 34 ps
after that mean at the fast corner, so every port path needs delay. This
class follows from the budget given to the neighbours and is repaired, not
removed. It grew from 129 to 164 because the reordered chains moved some
port flops to later leaves.

After global routing, hold-3 had 67 endpoints under the margin before repair
(58 port, 5 between free branches and 4 shift), and repair added 537 buffers
there (510 after the tree). The final timing of hold-3 was setup +67.1 ps and hold +8.58 ps, with
0 router violations and a wire length 1.7% above hold-2.

Lock-up latches were not tried, since the tree order left 11 shift
endpoints, none of them under 0 before repair.
