=====================================================================
226: run-control mend, new layouts of both parts and their sign-off
=====================================================================

Two faults in block acceptance made ``STATUS[31:16]`` count drops that the
interface document rules out, at both parts and both grades. We mended them
in the RTL (commit 6cf8f84), added a test for each to the corner bench, laid
out both parts again from the mended RTL with the flow unchanged, and ran
the whole sign-off of all four configurations with ``--record`` and the
project's checks on those layouts (working build, 8 threads). The four-lane
part is release 4.0 on its fixed outline; the two-lane part on release
3.0's outline is release 3.1.

The faults
==========

A start accepted right after an ``hresetn`` abort. The sequencer went to
IDLE on the synchronized ``hresetn`` at once, and its acceptance asked for
nothing more, so a start written right after the release armed capture
while the aborted run's solve, fit or frame pair was still running. The new
run's first frame pair then waited for the accumulator (about 15,000
cycles) or met the old stage 1 in the raw slots, and the next block pair
was dropped. The acceptance now also waits for ``fft_pending``,
``solver_active`` and ``fit_active`` to clear, and the launch no longer
tests the solve and fit flags, which cannot be set during capture (a new
assertion says so).

Marks after a run's last block pair. Capture stayed armed until the last
frame pair's stage-1 start, which comes up to ``P`` cycles after its block
pair is complete, and a lone mark or block pair in that time was counted as
a drop. The sequencer now flags the last frame pair (``capture_last``), and
the capture takes no block and counts no drop once that pair is complete,
until it is armed again (with an assertion).

``+test=abort_start`` and ``+test=last_pair`` of the corner bench drive both
cases at the ports (test plan, Corner bench). On the RTL of commit d5708b6
they failed at both parts and both periods::

  two lanes   abort_start  hresetn in a frame pair: 1 dropped pairs and RUN_CYCLES 11264, expected 0 and 11264
                           hresetn in the solve: 1 dropped pairs and RUN_CYCLES 17279, expected 0 and 11264
              last_pair    3 dropped pairs and RUN_CYCLES 11264, expected 0 and 11264
  four lanes  abort_start  1 dropped pairs and RUN_CYCLES 10240, expected 0 and 10240
                           1 dropped pairs and RUN_CYCLES 14204, expected 0 and 10240
              last_pair    2 dropped pairs and RUN_CYCLES 10240, expected 0 and 10240

At four lanes the mark 4,500 cycles after the last pair comes after that
frame pair's stage-1 start, so the old RTL counted two drops there and not
three. On the mended RTL both runs pass at two and four lanes at 0.8889 and
0.8 ns, and so does the whole corner bench (eight runs) at both parts. The
first version of ``abort_start`` expected the run after ``hresetn`` in the
solve to start when the old fit would have ended; no fit follows an aborted
solve, so at two lanes that run started one block pair earlier and its
results differed from the bench's. The bench was corrected (commit e3cae8d)
before the sign-off runs. The main testbench, the unit benches of capture
and control and the gate-transparency benches pass as before.

Layouts
=======

``make PART=lanes4 gds`` and ``make PART=lanes2 gds`` from empty build
folders, 8 threads each, about two minutes each. The flow's figures by
stage (ps; setup at SS, hold at FF, both corners in one session)::

                                        four lanes          two lanes
  stage                                 setup   hold FF     setup   hold FF
  8  detailed placement (ideal clocks)  +70.9    -9.7       +60.2   -10.4
  10 tree, before repair                +45.2   -58.5       +28.2   -63.5
  10 after repair                       +16.9   +14.0       +22.8   +14.0
  11 global routes                       +0.9    +4.5        +6.4    +4.7
  11 global routes, after repair        +16.2   +12.6       +11.4   +12.2
  12 routed, before the hold ECO        +17.1   +11.1       +19.5   +10.4
  13 final                              +17.1   +14.1       +19.5   +14.1
  run record 225 (four) and 223 (two)   +28.5   +14.1       +23.5   +14.1

The worst routed path at four lanes runs in the solver
(``u_solver.slot[2]`` to ``u_solver.gamma_saturate``), behind two clock
gates; sign-off reads it at +25.0 ps. Both global routes end without
overflow, and detailed routing with no router and no antenna violation.
The hold repairs leave 3,111 buffers at four lanes (3,503 on the first
pass) and 2,756 at two (2,683 in release 3.0), counting the cells that the
hold repair names and the HB cells in the final DEF. The layout pictures
are ``runs/release_4_0_layout.png`` and ``runs/release_3_1_layout.png``.

Both parts' hand-off views were built with ``make views`` and committed
(``views/`` and ``views/lanes4/``, with ``doc/pin_table.rst``, unchanged,
and ``doc/pin_table_lanes4.rst``). The model check put all 33 figures of
each part within tolerance. The ``clk`` insertion of the SS model is
379.03 ps at four lanes (419.51 ps on the first pass) and 376.88 ps at two
(363.78 ps in release 3.0).

Sign-off
========

``signoff run CONFIG --record`` on each configuration, one at a time, from
commit ca65e4b on (later commits changed documents only while they ran)::

  SIGNOFF OPEN gibbon_ske_lanes4_1250 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN gibbon_ske_lanes4 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN gibbon_ske_1250 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN gibbon_ske (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The runs took 25, 27, 26 and 23 minutes.

Every check but ``mutants`` passes in all four runs, ``rebuilt`` included,
which now holds the committed views of both parts. ``mutants`` over the
whole design catches 25 of 30 in every run, with the same five survivors as
before the mend, and stays on the pending list (test plan, Mutants). The
control draw catches 15 of 20 (75.0%, bar 70%).

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes, 1.25 GHz (1.125 GHz)
     - four lanes at 1.25 GHz, run record 225
     - two lanes, 1.25 GHz (1.125 GHz)
     - release 3.0 at 1.25 GHz, run record 223
   * - setup at SS, TT, FF in ``func``
     - +25.0, +228.6, +275.6 ps (+113.9, +277.5, +324.5 ps)
     - +32.7, +207.1, +261.5 ps
     - +27.3, +220.8, +268.9 ps (+116.2, +269.7, +317.8 ps)
     - +31.9, +223.4, +271.1 ps
   * - hold at FF, TT, SS
     - +12.6, +22.4, +31.2 ps
     - +12.7, +21.8, +28.1 ps
     - +12.7, +21.5, +29.4 ps
     - +13.1, +20.9, +27.8 ps
   * - shift setup at SS
     - +7.41 ns
     - +7.39 ns
     - +7.35 ns
     - +7.38 ns
   * - clock skew, port-register skew, clock-pin slew at TT
     - 29.8, 13.1, 42.2 ps
     - 35.5, 17.5, 39.5 ps
     - 31.3, 11.7, 32.8 ps
     - 34.2, 11.5, 35.6 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 365.4, 269.4, 215.6 ps
     - 418.7, 305.5, 242.3 ps
     - 378.5, 275.4, 217.8 ps
     - 350.6, 258.1, 206.1 ps
   * - power at TT, sustained workload
     - 61.23 mW (macros 49.97, clock network 4.31, leakage 2.75); 59.14 mW at 1.125 GHz
     - 61.53 mW; 59.41 mW at 1.125 GHz
     - 59.62 mW (macros 49.24, clock network 3.90, leakage 2.74); 57.69 mW at 1.125 GHz
     - 59.94 mW; 57.98 mW at 1.125 GHz
   * - static drop
     - 0.19% (0.18%)
     - 0.19%
     - 0.19% (0.18%)
     - 0.22%
   * - cells synthesized, placed; registers
     - 55,496; 66,125; 11,574
     - 55,329; 67,142; 11,571
     - 44,585; 53,997; 9,353
     - 44,529; 54,686
   * - cell area; utilization; die
     - 10,426.6 um2; 51.71%; 295.488 x 123.120 um
     - 10,521.1 um2; 51.99%; the same die
     - 8,292.2 um2; 54.07%; 271.512 x 113.130 um
     - 8,386.4 um2; 54.4%; the same die
   * - coverage (lines, branches); mutants (all, control)
     - 99.6%, 98.9%; 83.3%, 75.0%
     - 99.6%, 98.9%; 83.3%, 75.0%
     - 99.6%, 98.9%; 83.3%, 75.0%
     - 99.6%, 98.4%; 86.7%, 75.0%
   * - DRC
     - no violation on 78 of 390 windows; 148,491 markers in 14 stock rules not judged
     - 78 of 390; 146,775 markers
     - no violation on 68 of 336 windows; 122,246 markers
     - 68 of 336; 121,920 markers

Sign-off counts 55,496 and 44,585 synthesized cells, and synthesis 55,517
and 44,606. The mean ``clk`` arrival at four lanes fell by 53 ps with the
new tree, which leaves room under the plan's bar of 420 ps (review row
D2); setup at 1.25 GHz lost 7.7 ps on the solver path named above.

The project's checks
====================

On the same build, ``make -k PART=lanes4 checks`` and ``PART=lanes2`` with
``clock_tree_slew``, ``check_floorplan``, ``pin_order``,
``pin-table-check``, ``handoff-sdc-check``, ``checks_fails``,
``views_fails`` and ``handoff-sdc-check_fails``. ``paths_record`` ran once
the 1.125 GHz sign-off had written its reports (in the first ``make
checks`` at four lanes it failed for that reason, and passed when run
again)::

                     four lanes                               two lanes
  scan_shift         8 chains, 11,572 flops                   8 chains, 9,351 flops
  four_state         no control output unknown                the same
  slvt_share         1.2% of 66,125 (LVT 34.4%)               1.6% of 53,997 (LVT 30.0%)
  latency            13 runs at each period, one lane 6,656   the same
  clock_skew         35.2 ps against 40 ps                    35.3 ps
  clock_gating       every register behind a gate or listed   the same
  bank_read          u_bank3 +242.0 ps                        u_bank0 +284.4 ps
  crossing_paths     bounded in func, func1250, shift, flow   the same
  idle_power         43.21 mW, 43.52 mW at 1.25 GHz           42.96 mW, 43.25 mW
  clock_tree_slew    worst 57.1 / 43.6 / 37.2 ps at SS/TT/FF  53.2 / 34.3 / 31.2 ps
                     (17,564 clk and 391 hclk pins)           (13,609 and 407)
  check_floorplan    all 10, 48 groups, 576 spares free       all 10, 38 groups, 456 free
  pin order, table   release 3.0's order; pin_table_lanes4    release 3.0's order; pin_table
  paths_record       21 paths at each grade                   21 paths at each grade
  handoff-sdc-check  6,174 slacks, largest 0.00 and 4.73 ps   6,174, largest 0.00 and 2.25 ps
  gate_trace         every unit, gate as built and forced open, traces equal

``make PART=lanes2 integration-sdc-check`` passes at both grades with the
new insertion of 376.88 ps (``rst_n`` slack 619.71 ps and ``hresetn``
561.20 ps at 800 ps), and its failing runs fail for their reasons.
Every failing run failed for its reason: 49 lines "as it must" at four lanes
and 53 at two (with the integration SDC check's four), none "did not
fail". The make targets of both parts ended with exit 0.

The five mutant survivors were made again by hand on the mended RTL (the
fit's zero-weight test of ``mul_y`` stuck at 0, bank 2's write enable held
at 1, the ``exp_rx`` condition inverted, bit 27 of the solver's ``num``
inverted at the register's output, and the run exponents' reset value) and
run in all 20 runs of the main testbench and the corner bench at two and
four lanes, with every output port recorded at each edge. Every run passed
and every port trace equalled the design's. A fixed inversion of
``num[27]`` wherever it is read, which is a different fault from the one
the draw makes, is caught by five runs at both parts.

What was not run or not met
===========================

- ``mutants`` over the whole design, 25 of 30 at both parts and both
  grades, is listed in ``signoff/pending``. None of the five survivors
  changes an output at the ports (test plan, Mutants).
- ``make PART=lanes4 integration-sdc-check`` was not run: the notes' SDC
  lines carry the two-lane part's insertion, and the four-lane figure
  stands in their text.
- Sign-off's DRC deck ran on 78 of the four-lane die's 390 windows and on
  68 of 336 of the two-lane die's; markers in the stock rules were not
  judged.
- The macros' timing views are typical only, so every path that touches a
  macro, and the power and drop, are estimates.
- ``make signoff`` was not run as one target; its steps ran one by one as
  above on the same build. No clean-clone sign-off run was made.
- ``make PART=lanes2 equiv-release3`` on the mended RTL was stopped after
  about 15 minutes without a verdict. The mend changes the two-lane
  function, so the two-lane netlist is not expected to equal release 3.0's
  RTL any more, and the target stands for commits up to 6644e73.
- The tap inputs' unit slack (``flow/report_units.tcl``) was not measured
  on the new layouts.

CI
==

A clean clone of commit a791303 ran ``.ci/run`` with an empty ``HOME``: 17
of 17 steps passed in 17.3 minutes, the four sign-off runs on the sources
(with the new corner-bench runs in the mutant and coverage runs) ending
open on the pending list. A clean clone of commit d445a05, after the
documents' last changes, passed the same 17 steps in 13.1 minutes.
