====
Runs
====

Every run of the layout flow that we kept, with its figures at the last stage it
reached. Up to placement, setup and hold are at the slow corner (SS, 0.63 V, 100 C) with the flow
constraints, derates and uncertainty, on estimated placement wires. Before the clock
tree the clocks are ideal, so the hold figure there only shows input ports and
back-to-back registers. Overflow is that of the global-route estimate after global
placement, in tracks. A placed design has no DRC count yet. From the clock tree on,
setup is at SS and hold at FF, on extracted wires for routed runs and as sign-off read
them for sign-off runs; their DRC column gives router and deck violations.
Utilization counts cells, taps and macros over the core.

The RTL column names a snapshot of ``rtl/``. Snapshots s01 to s03 are working copies
taken while the control, solver and fit units were being finished on top of commit
7feac27, and s04 is commit 8895b72, the first complete RTL. The record of each run
that decided something is named after it.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - 001_baseline
     - 2026-12-25
     - s01
     - detailed placement
     - -11.7
     - -22.4
     - -3.4
     - 0
     - n/a
     - 7,912
     - 53.4%
   * - 002_setup_repair
     - 2026-12-25
     - s01
     - detailed placement
     - -9.0
     - -9.0
     - -3.4
     - 0
     - n/a
     - 7,932
     - 53.5%
   * - 003
     - 2026-12-25
     - s02
     - detailed placement
     - 30.9
     - 0
     - -3.4
     - 0
     - n/a
     - 7,956
     - 53.5%
   * - 004_repair_margin
     - 2026-12-25
     - s02
     - detailed placement
     - 57.6
     - 0
     - -3.4
     - 0
     - n/a
     - 7,972
     - 53.6%
   * - 005
     - 2026-12-25
     - s03
     - detailed placement
     - 48.0
     - 0
     - -3.4
     - 0
     - n/a
     - 7,934
     - 53.5%
   * - 006_passthrough_regions
     - 2026-12-25
     - s03
     - detailed placement
     - 33.6
     - 0
     - -0.5
     - 0
     - n/a
     - 7,983
     - 53.6%
   * - 006, seed 2
     - 2026-12-25
     - s03
     - detailed placement
     - 35.1
     - 0
     - 0.1
     - 0
     - n/a
     - 7,960
     - 53.6%
   * - 006, seed 3
     - 2026-12-25
     - s03
     - detailed placement
     - 53.8
     - 0
     - -3.4
     - 1
     - n/a
     - 7,953
     - 53.5%
   * - 006, west and east only, seed 1
     - 2026-12-25
     - s03
     - detailed placement
     - 36.2
     - 0
     - -3.4
     - 0
     - n/a
     - 7,947
     - 53.5%
   * - 006, west and east only, seed 2
     - 2026-12-25
     - s03
     - detailed placement
     - 34.4
     - 0
     - -3.4
     - 0
     - n/a
     - 7,950
     - 53.5%
   * - 006, west and east only, seed 3
     - 2026-12-25
     - s03
     - detailed placement
     - 49.0
     - 0
     - -3.3
     - 0
     - n/a
     - 7,957
     - 53.5%
   * - 005, seed 2
     - 2026-12-25
     - s03
     - detailed placement
     - 52.0
     - 0
     - -3.4
     - 0
     - n/a
     - 7,927
     - 53.4%
   * - 005, seed 3
     - 2026-12-25
     - s03
     - detailed placement
     - 50.9
     - 0
     - -3.4
     - 0
     - n/a
     - 7,949
     - 53.5%
   * - 007_full_rtl
     - 2026-12-25
     - s04 (8895b72)
     - detailed placement
     - 46.8
     - 0
     - -3.4
     - 0
     - n/a
     - 7,927
     - 53.4%
   * - 201_route_pin_access
     - 2026-12-25
     - s03
     - detailed route
     - -18.7
     - -36.1
     - 3.4
     - 0
     - 1,353, then 0
     - 7,980
     - 54.5%
   * - 202_first_signoff, first run
     - 2026-12-25
     - s04 (8895b72)
     - sign-off
     - 32.0
     - 0
     - 5.0
     - 0
     - 0
     - 8,030
     - 54.5%
   * - 202_first_signoff, port buffers
     - 2026-12-25
     - s04 (8895b72)
     - sign-off
     - 30.2
     - 0
     - 6.3
     - 0
     - 0
     - 8,055
     - 54.6%
   * - 203_review_rows
     - 2026-12-25
     - 9d63b4b
     - routed, review rows R13 and R14
     - 432.7 (bank read)
     - 0
     - 13.1
     - 0
     - 0
     - 8,010
     - 53.1%
   * - 204_signoff_pass
     - 2026-12-25
     - 9d63b4b
     - sign-off, SIGNOFF PASS
     - 23.8
     - 0
     - 14.7
     - 0
     - 0
     - 8,010
     - 53.1%
   * - 205_closure
     - 2026-12-25
     - 3b5c214
     - sign-off, SIGNOFF PASS
     - 34.8
     - 0
     - 17.5
     - 0
     - 0
     - 8,061
     - 53.3%
   * - 206_release
     - 2026-12-25
     - 3b5c214
     - release sign-off
     - 34.8
     - 0
     - 17.5
     - 0
     - 0
     - 8,061
     - 53.3%
   * - 207_release_1_1
     - 2026-12-25
     - 677b0a5
     - sign-off, SIGNOFF PASS
     - 41.8
     - 0
     - 18.7
     - 0
     - 0
     - 8,358
     - 54.3%
   * - 208_release_1_1
     - 2026-12-25
     - 677b0a5
     - release sign-off
     - 41.8
     - 0
     - 18.7
     - 0
     - 0
     - 8,358
     - 54.3%
   * - 209_eco_1
     - 2026-12-25
     - ECO 1 on 0b75885
     - sign-off of the ECO layout, SIGNOFF OPEN
     - 24.1
     - 0
     - 17.7
     - 0
     - 0
     - 8,655
     - 55.3%
   * - 210_eco_clock
     - 2026-12-26
     - ECO 1 on 8eda43c
     - sign-off of the ECO layout with its clock step, SIGNOFF PASS
     - 27.7
     - 0
     - 8.8
     - 0
     - 0
     - 8,591
     - 55.1%
   * - 211_release_1_2
     - 2026-12-26
     - ECO 1 on 860a7a7, clean clone
     - ``make signoff`` and ``--release`` on the ECO configuration, SIGNOFF PASS
     - 27.7
     - 0
     - 8.8
     - 0
     - 0
     - 8,591
     - 55.1%
   * - 212_eco_2
     - 2026-12-26
     - ECO 2 on 19dae67
     - sign-off of the recovery ECO's layout, SIGNOFF FAIL on the power goal alone (listed since)
     - 28.8
     - 0
     - 9.0
     - 0
     - 0
     - 8,514
     - 54.9%
   * - 213_release_1_3
     - 2026-12-26
     - ECO 2 on 0748931, clean clone
     - ``make signoff`` on all three releases (30 of 31 steps, release 1.2's floorplan check listed; SIGNOFF PASS, PASS, OPEN), ``--release`` on the recovery ECO's configuration FAIL on the listed power goal
     - 28.8
     - 0
     - 9.0
     - 0
     - 0
     - 8,514
     - 54.9%
   * - 214_trial_placement
     - 2026-12-26
     - 163db9b (band floor folded in)
     - release 1.1's flow: detailed placement, then the routed layout (hold buffers 7,163)
     - 23.6
     - 0
     - 20.1
     - 0
     - 0
     -
     - 55.2% (placer's figure)
   * - 215_clock_plan
     - 2026-12-26
     - 163db9b
     - clock tree stage alone, trials of the clock plan; the tree kept: every pin within 75 ps at SS and 60 ps at TT on the estimate
     - 41.4
     - 0
     - -63.2
     - 0
     -
     -
     - 53.4% (placer's figure)
   * - 216_routed_closure
     - 2026-12-26
     - 163db9b, flow of a6b344e
     - GDS, flow's extraction
     - 38.9
     - 0
     - 10.1
     - 0
     - 0
     - 8,438
     - 53.9%
   * - 217_release_2_0_signoff
     - 2026-12-26
     - 163db9b, flow of a6b344e
     - sign-off with ``--record``, SIGNOFF PASS (29 checks)
     - 45.8
     - 0
     - 9.0
     - 0
     - 0
     - 8,248
     - 53.9%
   * - 218_release_2_0_clean_clone
     - 2026-12-26
     - 163db9b, clean clone of cee1e7f
     - ``make signoff`` (12 of 12 steps, SIGNOFF PASS, 73.5 minutes) and ``--release`` (SIGNOFF PASS, 20.5 minutes)
     - 45.8
     - 0
     - 9.0
     - 0
     - 0
     - 8,248
     - 53.9%
   * - 219_release_2_1_metal_fix
     - 2026-12-26
     - 163db9b with ``eco/rtl.patch``, flow of cae629f
     - metal fix on release 2.0's routed layout (11 spare cells, 32 nets on M1 to M4), sign-off with ``--record``, SIGNOFF PASS (30 checks)
     - 45.8
     - 0
     - 9.0
     - 0
     - 0
     - 8,248
     - 53.9%
   * - 220_metal_fix_drc_draws
     - 2026-12-26
     - as 219
     - ``--only drc`` with seeds 0, 32 and 40 on the fixed layout; every window with new wire drawn
     -
     -
     -
     -
     - 0
     -
     -
   * - 221_release_2_1_clean_clone
     - 2026-12-26
     - 163db9b with ``eco/rtl.patch``, clean clone of 605f578
     - ``make signoff`` (24 of 24 steps, SIGNOFF PASS on releases 2.0 and 2.1, 122 minutes) and ``--release`` on release 2.1 (SIGNOFF PASS, 20.5 minutes)
     - 45.8
     - 0
     - 9.0
     - 0
     - 0
     - 8,248
     - 53.9%
   * - 222_trial_0_8ns
     - 2026-12-26
     - 118eb1f (abort interrupt folded in), 800 ps
     - trial: synthesis with SLVT offered, detailed placement (ideal clocks)
     - 66.1
     - 0
     - -3.9
     - 0
     - n/a
     - 8,094
     - 52.7%
   * - 223_release_3_0_closure
     - 2026-12-26
     - 118eb1f, flow of 2a2bc50, 800 ps
     - GDS, sign-off at both grades with ``--record``, SIGNOFF PASS (29 checks each)
     - 31.9
     - 0
     - 13.1
     - 0
     - 0
     - 8,386
     - 54.4%
   * - 224_release_3_0_clean_clone
     - 2026-12-26
     - 118eb1f, clean clone of 45bd890
     - ``make signoff`` (13 of 13 steps, SIGNOFF PASS at both grades, 96.4 minutes) and ``--release`` at 1.25 GHz (SIGNOFF PASS, 19.1 minutes)
     - 31.9
     - 0
     - 13.1
     - 0
     - 0
     - 8,386
     - 54.4%
   * - 225_release_4_0_first_pass
     - 2026-12-26
     - 118eb1f at ``LANES`` = 4, four-lane schedule not yet in
     - trial: detailed placement on 441 rows, repair margin 5% (ideal clocks)
     - 55.9
     - 0
     - not kept
     - 0
     - n/a
     - 9,970
     - 49.5%
   * - 225_release_4_0_first_pass
     - 2026-12-26
     - 118eb1f at ``LANES`` = 4, four-lane schedule not yet in
     - trial: detailed placement on 441 rows, repair margin 8% (ideal clocks)
     - 78.3
     - 0
     - not kept
     - 0
     - n/a
     - 10,202
     - 50.2%
   * - 225_release_4_0_first_pass
     - 2026-12-26
     - d5708b6 (RTL freeze), ``LANES`` = 4
     - detailed placement on the fixed outline of 440 rows, margin 8% (ideal clocks)
     - 74.8
     - 0
     - -10.8
     - 0
     - n/a
     - 10,132
     - 50.2%
   * - 225_release_4_0_first_pass
     - 2026-12-27
     - d5708b6, ``LANES`` = 4, flow of 0900916
     - GDS, sign-off at both grades (SIGNOFF FAIL, 27 checks passed, ``mutants`` failed)
     - 32.7
     - 0
     - 12.7
     - 0
     - 0
     - 10,521
     - 52.0%
   * - 226_run_control_mend
     - 2026-12-27
     - 6cf8f84 (run-control mend), ``LANES`` = 4
     - GDS, sign-off at both grades (SIGNOFF OPEN, 28 checks passed, ``mutants`` on the pending list)
     - 25.0
     - 0
     - 12.6
     - 0
     - 0
     - 10,427
     - 51.7%
   * - 226_run_control_mend
     - 2026-12-27
     - 6cf8f84 (run-control mend), ``LANES`` = 2
     - GDS, sign-off at both grades (SIGNOFF OPEN, 28 checks passed, ``mutants`` on the pending list)
     - 27.3
     - 0
     - 12.7
     - 0
     - 0
     - 8,292
     - 54.1%
