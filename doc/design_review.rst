Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and who worked concrete cases through it. Each
finding below has a failing case, and the plan was changed where a fix is
given. A test named ``+test=NAME`` is a run of the top testbench with that
plusarg. Every high finding is covered by a test or a run. The last table
holds faults found later, while the latency budget and the register map of
the specification were derived.

Every ``+test`` run named in the tables passed in the bench check of the
sign-off run release-1 (14 of 14 items, both configurations) and in the
four-state simulator (``make bench-sim``, 10 of 10). Row 4 rests on the
synthesis run synth-2, row 9 on ``make setup-headroom`` in release-1 (0
endpoints within 40 ps of failing), and row 10 on the ECO configuration's
run in release-1, which times the crossing bound of 0.8696 ns at a period
of 869.6 ps. The runs are recorded in ``runs/``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Rows were freed only when an engine read them. Twenty-six events
       without stubs, each with five tracks per bank, fill the 128 rows of
       every ring, and ``track_ready`` stays low for good. A bank that no
       window covers fills up the same way.
     - high
     - An event retires when arbitration has finished with it, and every bank
       then frees that event's rows, read or not.
     - ``+test=limits`` (40 events without stubs, stubs on banks 0 to 3 only)
   * - 2
     - A beat brings two tracks, and a bank writes one a cycle. Forty tracks
       for bank 3 overrun a shallow write queue while rows are still free, and
       a track is lost.
     - high
     - ``track_ready`` also drops when the next beat might not fit the write
       queues, counting the lag of the ready register. The queues stay four
       deep.
     - ``+test=limits``
   * - 3
     - The latency assumed that an event's tracks were complete before its
       last stub. Fed back to back, the stubs of an event end after 16 cycles
       and its tracks after 20, so event 0 took 38 cycles and later events
       more.
     - high
     - ``stub_ready`` was held on the last stub until its ``track_last`` had
       been accepted. Row (b) replaced this with whole-event gating.
     - ``+test=workload``, ``+test=limits`` (stubs ahead of tracks)
   * - 4
     - With 6 or 7 engines one engine holds three stubs (30 pairs), which adds
       10 cycles of latency, beyond 36. With 9 or 10 engines the track link
       still holds the interval at 20.
     - high
     - ``MATCH_ENGINES`` is 8, or 9 or 10 only if 8 engines synthesize well
       under 50,000 cells. The interval goal stays at 20.
     - trial synthesis run, with its cell count and the chosen count, and
       ``+test=workload``
   * - 5
     - With a plain synchronous reset a port could accept a transfer at the
       edge at which the logic behind it was reset, and a reset of the ``clk``
       domain in mid-traffic shifted the pairing of stub and track events for
       good.
     - high
     - The port registers and the logic behind them take the synchronized
       reset at the same edge, so no port is open while that logic is in
       reset. A ``clk``-domain reset discards every event in flight, closes
       the ports until the run bit rises again and sets the sticky
       ``STATUS.clk_reset``. Row (c) covers how assertion is timed.
     - ``+test=reset_clk``, ``+test=reset_apb``, ``+test=reset_both``
   * - 6
     - A best-four list loses matches that the rule of the best free track
       makes. Stubs 0 to 3 claim tracks 0 to 3 in round 1, all four entries of
       stub 4 are then claimed, and yet track 4 is free.
     - medium
     - An unmatched stub whose four entries are all claimed refills its list,
       fetching again with the claimed tracks masked.
     - ``+test=refill``
   * - 7
     - Table writes were accepted with the run bit clear while events were
       still buffered, so the candidates depended on the sorter's timing.
     - medium
     - A table access needs ``STATUS.idle``, and ends with ``apb_pslverr``
       otherwise.
     - ``+test=run_stop``, ``+test=tables``
   * - 8
     - Events with random phi are rarely free of bank conflicts. The busiest
       bank typically serves about twice its even share of reads, and the rate
       falls to about 22 M events/s.
     - medium
     - The target stays defined on conflict-free events. A random-phi run
       reports its own interval, and the README states it. Reads of one row in
       one cycle may share a grant.
     - ``+test=random`` (``FIGURE random_interval_cycles``)
   * - 9
     - SLVT headroom kept back for the ECO could not be spent, because the ECO
       adds SLVT only through the instances it touches. A 30 ps margin leaves
       endpoints 9.5 ps short at 1.15 GHz.
     - medium
     - The flow repairs the base with a 40 ps setup margin, and the base keeps
       at most 22% SLVT.
     - base sign-off run, with the count of endpoints within 40 ps
   * - 10
     - 0.870 ns is 1.1494 GHz, and the locked bound of 0.909 ns on crossing
       paths was longer than the ECO period.
     - medium
     - The ECO period is 0.8696 ns, and the crossing bound is locked at
       0.8696 ns.
     - ECO sign-off run

Two requests were not taken. A limit of exactly 50,000 cells was asked for,
but synthesis settings alone move the count by half. The first synthesis gave
97,346 cells with eight engines, the fewest that meet the latency, and the
specification's planned size was corrected to 100,000 from it. Locked goals for insertion delay, skew, SLVT share
and ECO touches were also asked for. The sign-off clock figures count only
registers and miss the 24 macro clock pins, so the project's own scripts
measure insertion and skew. They also measure the SLVT share and the count
of instances that the ECO touches, against 25% and 3%.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - a
     - Clearing the run bit stopped each stream at its own next event
       boundary. With tracks one event ahead, the track port closed after
       event n+1 and the stub port after event n, so event n+1 never retired
       and the block never went idle.
     - high
     - Both ports finish the highest event begun on either port, then close.
     - ``+test=run_stop``
   * - b
     - A registered ``stub_ready`` could not hold back a last stub that it had
       not yet seen, so the last stub entered before its tracks were complete
       and the latency was 38 cycles.
     - high
     - Whole events are gated. ``stub_ready`` is low after each ``stub_last``
       until the next event's tracks are written, and its flop sees
       ``stub_valid`` and ``stub_last`` at the pins.
     - ``+test=workload`` (fails on a gap in ``stub_ready`` inside an event),
       ``+test=limits`` (stubs ahead of tracks)
   * - c
     - Asynchronous reset assertion changed the ready and valid outputs at any
       time in a cycle, while the neighbours that share ``clk`` were still
       running and sampling them.
     - high
     - Assertion is synchronized as well as release, and the two cycles this
       takes are counted in the minimum reset length.
     - ``+test=reset_clk``, ``+test=reset_both``
   * - d
     - With every engine fetching its lower bank first, two engines on one pair
       of banks run through the same bank in turn, and no 160-pair event was
       free of conflicts.
     - high
     - Odd engines fetch their upper bank first, ties are broken by track
       index so the order changes no result, and the workload uses the
       160-pair event.
     - ``+test=workload``

Found while deriving the budget and integrating
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - e
     - With fetches started on each stub's arrival, engines run one cycle apart
       because stubs arrive one a cycle. Two engines on one pair of banks then
       meet on a bank at every change of bank, whatever their fetch order, and
       with eight engines busy on eight banks no event is free of conflicts.
     - high
     - Every engine starts the fetches of an event together, ``GO_DELAY``
       cycles after the stub ingest deals stub 7 (or closes a shorter event).
       The budget closes at 31 cycles, and the workload measures 30.
     - ``+test=workload``
   * - f
     - With 9 or 10 engines, the tables of engines 8 and 9 would fall on the
       addresses of ``TABLE_ALL``.
     - low
     - None for 8 engines. A count above 8 must move ``TABLE_ALL`` out of the
       table window.
     - ``+test=tables``
   * - g
     - The engines are exactly saturated by the 160-pair event. With two list
       sets, an event that needs later rounds frees its set late, and the
       engines wait for it before they start the event two later. Fed back to
       back, four-round events gave an interval of 23.9 cycles and a latency
       that grew without bound.
     - medium
     - Each engine holds three list sets, so that an event's arbitration
       runs while the engines score the next two. The goals are defined on
       events without bank conflicts, in up to four rounds and with no
       refill. The workload holds four-round, three-round and drawn events,
       and a four-round event keeps the arbiter busy for exactly 20 cycles.
     - ``+test=workload``, ``arbitration_tb``
   * - h
     - Each bank writes one track a cycle. Tracks sent in phi order bring two
       tracks a beat into one bank, so the write queue fills and
       ``track_ready`` halves the track rate.
     - low
     - None. The track port stays correct under any order. The workload sends
       its tracks in bank order.
     - ``+test=limits`` (40 tracks in one bank)

Release 1.2: SRAM clock gating
------------------------------

The plan's change for release 1.2 gates each of the 24 macro clock pins with
its port's own enable. Its review gave four findings.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 11
     - The plan promised about 2 mW a macro. At the workload each bank read
       port is enabled 160 / (8 x 20) = 1.0 times a cycle, so its gate saves
       nothing. A bank stays near 3.9 mW (4.4 mW at 1.25 GHz), and only the
       tables fall, to about 0.3 mW. The 2 mW figure was a mean.
     - medium
     - The plan gives the power of each port after gating and says that the
       banks stay near 4 mW. The sign-off drop check, which takes each macro
       at its own workload power, stays the figure that counts. The goals of
       95, 100 and 108 mW rest on the recomputed 85, 89 and 96 mW.
     - power and drop of the sign-off command on every revision, with the
       power of each macro in the drop record
   * - 12
     - A gate that never closes (its enable or test enable tied to 1, or a
       mutant that does so) passes the testbench, equivalence (the netlist
       holds the same gate as the RTL), timing and, for up to three table
       gates, the power goal.
     - medium
     - An assertion in each wrapper checks that the macro clock pin rises only
       in a cycle in which its enable or ``scan_en`` is set. Equivalence is no
       longer taken to show the gating.
     - every testbench run, in Verilator and in the four-state simulator;
       ``make gate-open-selftest`` (a gate forced open fails the run). Of the
       mutants on a gate's enable, 18 (the table enable held at 1) is caught
       by ``+test=run_stop``, and 9 and 15 (a bank read enable held at 1) are
       proved equivalent by ``make mutant-proofs``. The sign-off mutant check
       simulates without assertions, and an enable held at 1 ahead of the
       wrapper passes the assertion, so only the power figure shows it.
   * - 13
     - Registering the table enable inside the wrapper while the gate takes
       the wrapper's port loses a lone access. The latch opens for edge n+1
       while the macro pin still shows 0, then closes for edge n+2. Every
       APB table write is lone, so the first table-load run fails. The table
       enable is logic, so its gating check runs from pipeline control with
       one gate delay less than the macro pin had.
     - medium
     - The gate and the macro's enable pin take the same signal, with no
       register between them. The table enable's gating check is timed in
       every revision. If it missed at 800 ps, the enable and address would
       be registered a stage earlier beside the macro, at the cost of one of
       the latency budget's two spare cycles.
     - ``+test=tables`` and every run that loads the tables over APB; the
       gate check (``make gate-checks``) of every revision
   * - 14
     - "The tree balances it like any other leaf" would put each macro pin one
       gate delay behind the registers beside it.
     - medium
     - The clock target is the macro pin, through its gate.
     - the own insertion and skew check over every clk sink, the 24 macro
       pins included (``make clock-report``)

Release 1.3: compact derivative
-------------------------------

The plan's section on the compact derivative was reviewed in one pass, given
the requirements and the whole plan, hunting faults against the budgets. Each
finding was checked against the scripts and figures as built, and the plan was
changed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 15
     - The derivative would include the base's sign-off sources, whose feed
       points come from the base outline. Nine VSS points at x = 252.56 um lie
       outside a 245 um die, and no other column matches the derivative's
       25 um grid. The own drop check reads the same settings. The sources
       cannot be regenerated in place, because the three released revisions
       and the bump plan check in CI use them.
     - high
     - The derivative has its own settings overlay (``flow/compact.tcl``:
       outline, utilization target, grid pitch) and its own generated bump
       sources (``make bump-plan-compact``) and floorplan check. The base's
       settings, sources and checks are unchanged, and the released databases
       rebuild byte for byte.
     - ``make bump-plan-compact-check`` beside ``make bump-plan-check`` in
       CI; the sign-off command's drop check and ``make compact-ir-check`` on
       the derivative; the base DEFs of a clean ``make signoff`` compared with
       release 1.2's (``runs/2026-12-24_release_1_3.rst``)
   * - 16
     - The own drop check has little room. It reads 2.38% on VSS on the base,
       and the area factor of 1.25 alone gives 2.98%. At a die width of
       245.0 um the outermost pads feed a 60 um edge strip against 48.8 um in
       the base, and the drop in such a strip grows with its length squared,
       about 1.9 times.
     - medium
     - The outline search keeps every pad strip within 48.8 um (35.2 and
       43.5 um as built), and the own drop check ran on the placed and on the
       routed derivative before the outline was fixed. The routed check read
       3.07% on VSS at the base's grid. Straps wider than 1.6 um cut the
       core's rails off the grid, so the M8 and M9 straps were brought closer
       instead (8.64 um for each net against 10.8 um).
     - ``make compact-ir-check`` and the sign-off command's ``ir`` check on
       the routed derivative (``runs/2026-12-24_compact_derivative.rst``). The
       check of the placed layout does not serve, as that record says.
   * - 17
     - The floorplan scripts and the CI floorplan check hold utilization to
       47 +- 3%, so a 59% derivative fails them, and the target sits in the
       settings that the base rebuilds from.
     - medium
     - The derivative is a product of its own, with its own utilization
       target and tolerance (66 +- 3% with three list sets) in its overlay and
       its own floorplan check, which adds the outline limits. The base keeps
       the specification's 47% starting utilization and its frozen outline,
       which now holds it at 52.5%. Its floorplan check holds that outline to
       the expected 52 +- 3%.
     - ``make compact-check-floorplan`` on the placed DEF and
       ``make compact-check-floorplan-final`` on the final one, both in
       ``make signoff``; the base's floorplan check unchanged in CI
   * - 18
     - With the same top module, the derivative's LEF, Liberty and GDS would
       all be ``hirta_mtm`` at another size and with other pin positions, and
       a top could pair one footprint's LEF with the other's GDS.
     - low
     - The derivative's views carry the cell name ``hirta_mtm_compact`` in
       every view. They are renamed from the signed-off views after sign-off.
     - ``make views-check`` on the derivative: one cell name across GDS,
       LEF, Liberty, netlist, SPEF and SDC, and each view equal to its
       signed-off view but for the name
   * - 19
     - The goal of 40,040 um2 is 1.7 um2 looser than 80% of the base's
       50,047.9 um2.
     - low
     - The goal is 40,038 um2.
     - the derivative's sign-off goals (``signoff/hirta_mtm_compact.toml``)

Faults found while the derivative was built:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 20
     - The final stage read its constraints before the parasitics, so the
       port budgets counted from a reference register picked on a tree
       without wires, 16 ps late at the slow corner. Every clk input path read
       15.6 ps short in its reports (+43.3 ps on the base against +50.4 ps).
     - low
     - The final stage reads the constraints of both modes again after the
       parasitics. The database, DEF, netlist and SPEF are written before,
       so they do not change.
     - ``runs/2026-12-24_router_signoff_correlation.rst``
   * - 21
     - The plan's floorplan section said that crossbar nets at the peak zones
       of the bank channels are moved up to M5 to M7. The base's routing
       stage never did so.
     - low
     - The base stays as released. The derivative's routing stage applies
       the zone view to its engine bands and bank pin channels.
     - ``build/compact/reports/4_route_zones.rpt`` of the derivative
   * - 22
     - The scan order step followed a chain through at most eight buffers
       and inverters. On the derivative, repair put nine between a
       high-fanout flop and the next SI pin, and the clock tree stage stopped.
     - low
     - The step follows up to 16.
     - the clock tree stage of the derivative, and the scan shift through
       all 16 chains on its final netlist

Release 1.4: arbitration rounds and SRAM checks
-----------------------------------------------

Faults found in the design, its constraints and its workload, and those
found while the new layout was built:

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 23
     - Events that need three or four rounds, fed back to back, gave an
       interval of 23.87 cycles and a latency that grew to 99, since an
       engine waited for the list set of the event two back (row g).
     - high
     - Each engine holds three list sets.
     - ``arbitration_tb``, ``+test=workload``
   * - 24
     - The workload kept only events decided in round 1, so the interval,
       latency and power goals were measured on them alone.
     - high
     - The workload is drawn from four-round, three-round and drawn events
       without a filter on rounds, and leaves out only refills.
     - ``+test=workload``, the generator's own check
   * - 25
     - The SRAM views were derated with ``-cell_delay`` alone, which leaves
       the setup and hold requirements at their typical values, against the
       55 ps of setup that the timing plan counts.
     - medium
     - Both modes also set ``-cell_check`` 1.10 early and late on the macros.
     - every sign-off slack check, and the router's SRAM hold report
   * - 26
     - With the larger netlist, the own drop check at a toggle rate of 0.1
       read 3.05% on VSS on the speed grade, 22 um west of the first VSS
       bump column.
     - medium
     - The base's global placement caps the density at 35% in that strip
       beside the bank row. Closer straps did not help.
     - ``make ir-check`` on every revision
   * - 27
     - A mutant of run control's port permission after ``run_sync`` falls
       survived the top testbench, whose stops all come with the slots full.
     - low
     - The unit bench ``run_control_tb`` checks the stop rule directly.
     - ``make unit``
