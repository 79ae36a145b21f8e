Runs
====

Each row is a run that decided something. Setup figures are at the slow
corner in the functional mode, hold figures the worst over both modes and the
slow and fast corners, from the flow's own timing unless the row says
sign-off. Area is the design area that the tool reports (synthesis: standard cells only; layout: cells and macros, without fill).

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 8 8 10 8 10 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis
     - -12 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,581
     - :doc:`2026-12-23_synthesis_engine_count`
   * - synth-2
     - synthesis
     - +16 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,009
     - :doc:`2026-12-23_synthesis_engine_count`
   * - place-1
     - placement
     - +49.1
     - 0
     - not repaired
     - 0
     - n/a
     - 22,117
     - :doc:`2026-12-23_floorplan_placement`
   * - bench-1
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23_workload_interval`
   * - route-1
     - GDS
     - +59.9
     - 0
     - +7.5
     - 0
     - 0 (router)
     - 22,990
     - :doc:`2026-12-23_first_pass_route`
   * - signoff-1
     - whole sign-off
     - +65.9 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 272 (deck)
     - 22,809
     - :doc:`2026-12-23_first_signoff`
   * - signoff-2
     - sign-off subset
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - n/a
     - :doc:`2026-12-23_first_signoff`
   * - own-1
     - own checks
     - +60.3
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23_first_signoff`
   * - hold-1
     - GDS (route-1)
     - +59.9
     - 0
     - +7.5
     - 0
     - 0 (router)
     - 22,990
     - :doc:`2026-12-23_hold_classes`
   * - hold-2
     - GDS
     - not recorded
     - 0
     - not recorded
     - 0
     - 0 (router)
     - n/a
     - :doc:`2026-12-23_hold_classes`
   * - hold-3
     - GDS
     - +67.1
     - 0
     - +8.58
     - 0
     - 0 (router)
     - 22,480
     - :doc:`2026-12-23_hold_classes`
   * - ir-1 to ir-5
     - own drop check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23_static_drop`
   * - signoff-3
     - whole sign-off
     - +65.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0 (deck)
     - n/a
     - :doc:`2026-12-23_whole_signoff`
   * - signoff-4
     - whole sign-off
     - +71.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (deck)
     - 22,299
     - :doc:`2026-12-23_whole_signoff`
   * - eco-0
     - ECO round 0, 869.6 ps
     - +31.9
     - 0
     - +8.6
     - n/a
     - n/a
     - 22,480
     - :doc:`2026-12-23_eco_round0`
   * - eco-signoff-1
     - whole sign-off, ECO
     - +43.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (deck)
     - 22,299
     - :doc:`2026-12-23_whole_signoff`
   * - release-1
     - make signoff, both revisions
     - +71.5 / +43.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (deck)
     - 22,299
     - :doc:`2026-12-23_whole_signoff`
   * - so-pir-base, so-pir-eco
     - sign-off power and ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23_signoff_power_drop`
   * - release-1.0.1
     - make signoff, both revisions
     - +71.5 / +43.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (deck)
     - 22,299
     - :doc:`2026-12-23_release_1_0_1`
   * - g1250-round0
     - ECO round 0, 800 ps
     - -37.7
     - -1305.0
     - +8.6
     - n/a
     - n/a
     - 22,480
     - :doc:`2026-12-23_grade1250_rounds`
   * - g1250-round1
     - ECO round 1, 800 ps, 274 swaps
     - +4.1
     - 0
     - +8.6
     - n/a
     - n/a
     - 22,480
     - :doc:`2026-12-23_grade1250_rounds`
   * - so1250-slack, so1250-pir
     - sign-off slack, power and ir, 800 ps
     - +8.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23_grade1250_rounds`
   * - release-1.1
     - make signoff, three revisions
     - +71.5 / +43.2 / +8.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (deck)
     - 22,299
     - :doc:`2026-12-23_release_1_1`
   * - route-1.2
     - GDS, SRAM clocks gated
     - +50.4
     - 0
     - +10.4
     - 0
     - 0
     - 22,496
     - :doc:`2026-12-24_sram_clock_gating`
   * - old-power-base, old-power-eco, old-power-1250
     - sign-off power, release 1.1 databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-24_sram_clock_gating`, :doc:`2026-12-24_power_drop_1_2`
   * - eco-round0-1.2, g1250-round0-1.2
     - ECO round 0 at 869.6 and 800 ps
     - +11.0 / -58.6
     - 0 / -10595.5
     - +10.4
     - n/a
     - n/a
     - 22,496
     - :doc:`2026-12-24_eco_revisions_1_2`
   * - g1250-round1-1.2
     - ECO round 1, 800 ps, 1,273 swaps
     - +4.0
     - 0
     - +10.4
     - n/a
     - n/a
     - 22,496
     - :doc:`2026-12-24_eco_revisions_1_2`
   * - so-work-base, so-work-eco, so-work-1250
     - make signoff with --record; the speed grade's run stopped after one
       path missed
     - +52.6 / +13.2 / -0.6 (sign-off)
     - 0 / 0 / -0.6
     - +9.8 (sign-off)
     - 0
     - 0 (deck)
     - 22,496
     - :doc:`2026-12-24_eco_revisions_1_2`, :doc:`2026-12-24_power_drop_1_2`
   * - g1250-round2-1.2
     - ECO round 2, 800 ps, 462 more swaps
     - +12.0
     - 0
     - +10.4
     - n/a
     - n/a
     - 22,496
     - :doc:`2026-12-24_eco_revisions_1_2`
   * - so-work-1250-r2
     - sign-off with --record, speed grade after round 2
     - +7.7 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 (deck)
     - 22,496
     - :doc:`2026-12-24_eco_revisions_1_2`, :doc:`2026-12-24_power_drop_1_2`
   * - release-1.2
     - make signoff, three revisions
     - +52.6 / +13.2 / +7.7 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 (deck)
     - 22,496
     - :doc:`2026-12-24_release_1_2`
   * - correlation-1.2
     - router against sign-off timing on the released base
     - +50.4 router / +52.6 sign-off
     - 0
     - n/a
     - n/a
     - n/a
     - 22,496
     - :doc:`2026-12-24_router_signoff_correlation`
   * - compact-1
     - routed, derivative on the base's grid
     - +54.2 (global route)
     - 0
     - +10.8
     - 0
     - 0 (router)
     - 22,553
     - :doc:`2026-12-24_compact_derivative`
   * - compact-2
     - routed, derivative, M8 and M9 at 8.64 um
     - +64.1
     - 0
     - +10.4
     - 0
     - 0 (router)
     - 22,553
     - :doc:`2026-12-24_compact_derivative`
   * - release-1.3
     - make signoff, three revisions and the compact derivative
     - +52.6 / +13.2 / +7.7 / +70.3 (sign-off)
     - 0
     - +9.8 / +10.2 (sign-off)
     - 0
     - 0 (deck)
     - 22,496 / 22,553
     - :doc:`2026-12-24_release_1_3`
   * - release-1.4
     - three list sets and SRAM check derates: layouts in a clean clone, sign-off of three revisions and the compact derivative
     - +55.2 / +15.8 / +16.2 / +70.6 (sign-off)
     - 0
     - +7.6 / +10.4 (sign-off)
     - 0
     - 0 (deck)
     - 25,267 / 25,334
     - :doc:`2026-12-25_release_1_4`
   * - eco-runner-1
     - ECO test round on a scratch copy of the base at 869.6 ps, 44 cells resized and 8 added
     - +22.5
     - 0
     - +10.5
     - n/a
     - 0 (router)
     - not measured
     - :doc:`2026-12-25_eco_runner_check`
