Test round through the ECO runner's placing path
================================================

The ECO round runner has two paths. A round that only swaps threshold
flavours keeps every cell's size and place and routes nothing again, and the
speed grade's two rounds took it. A round that resizes or adds cells sets
``round_places_cells``, and the runner then opens an incremental global
route, legalizes with every unchanged cell locked, destroys the wires of each
net on a changed cell and routes those nets again. No delivered round has
needed that path, so it had never run on this design.

``make eco-runner-check`` now runs a test round (``tests/cases/eco/round_resize_buffer.tcl``)
through it on a scratch copy of the release 1.4 base at 869.6 ps, and judges
the result. The round upsizes the slowest combinational stage of the worst
setup path of each path group (20 paths a group) to the next drive of its
family and flavour, keeping to the cells that the flow's repair may use, and
puts a ``BUFx2_ASAP7_75t_R`` ahead of the data pin of the four registers with
the least hold slack in each group. Its database is never delivered.

Result
------

::

    test round: 44 cells upsized, 8 buffers added
    round round_test: 0 swapped, 44 resized, 8 added, 0 removed
    round round_test: 151 nets routed again
    router_markers: PASS, no marker
    eco_touched: 52 of 121564 base instances touched, 0.04 % (limit 3.0 %, 3646 instances)
    eco_touched: PASS, 0.04 % touched (limit 3.0 %), macros, pins and registers kept
    equiv: eco-runner equals build/layout/5_final.v

Legalization moved only the 22 resized cells that no longer fitted in place
and the new buffers (6.15 um2 of movable area). The router reported 11
markers in its first pass and none after its last. The router's own timing
of the scratch database, against the base at the same period:

===========  ===============  ===============
Scene        Base, 869.6 ps   Test round
===========  ===============  ===============
slow setup   +12.7 ps         +22.5 ps
fast hold    +7.3 ps          +10.5 ps
===========  ===============  ===============

The whole check took 3 min 44 s at eight threads, the equivalence proof
included.

What it shows and what it does not
----------------------------------

The placing path runs, keeps the ECO rules and leaves the router clean on a
round of 52 edits, so an integration ECO of that kind (hold buffers at the
ports, sizing on a top-level path) can use it. The test round was not run
through the sign-off command, so its DRC, LVS and extracted timing at sign-off
are not known. Among the upsized cells are 20 output port buffers
(``BUFx4_ASAP7_75t_R`` to ``BUFx5_ASAP7_75t_R``), which a delivered round
would leave to the top's budgets. The 1.15 GHz revision keeps its database
without a round, since the base meets the ECO rounds' 12 ps target in the
router's timing at 869.6 ps.

The marker check (``scripts/router_markers.py``) fails on a report with
markers, on a report that is not empty and holds no marker line, and on a
missing report, as ``make eco-checks-selftest`` shows in CI.
