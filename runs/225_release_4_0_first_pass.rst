=====================================================================
225: four-lane part, trial at 800 ps and the first full pass to GDS
=====================================================================

The four-lane part is the RTL at ``LANES`` = 4 (design files
``design_lanes4.json`` and ``design_lanes4_1250.json``, define
``SKE_LANES=4``). We synthesized it at 800 ps with RVT, LVT and SLVT
offered, placed it in a working configuration to size the outline, froze
the RTL, and took the frozen RTL on the fixed outline through scan, the
clock tree, routing with its repairs and GDS (``make PART=lanes4 gds``, 8
threads, working build). Both four-lane configurations were then signed off
on that one layout, and the project's checks ran on it. Release 3.0's
figures (run records 222 to 224) stand beside ours.

Trial
=====

Synthesis of the RTL before the four-lane schedule gave 55,419 cells
(11,573 registers, 8,412 um2, SLVT 10.6%). Placed on a trial outline of 441
rows with the placement repair's setup margin at release 3.0's 5% of the
period, the multipliers of every unit ended within 7 ps of each other, at
+55.9 ps (fit) to +63.2 ps (sequencer), under the plan's ask of +60 ps. At
8% the repair lifted every unit over +78 ps for 232 um2 of larger cells::

  trial                  cells    area (um2)  util   setup SS   SLVT  LVT
  margin 5%, 441 rows   67,666     9,970      49.5%   +55.9     1.5%  35.6%
  margin 8%, 441 rows   69,731    10,202      50.2%   +78.3     1.2%  38.2%
  RTL freeze, 440 rows  69,150    10,132      50.2%   +74.8     1.2%  39.3%
  release 3.0 trial     56,795     8,094      52.7%   +66.1     1.4%  30.4%

The frozen RTL (commit d5708b6) synthesized to 55,350 cells with 11,571
registers and placed at +74.8 ps with no overflow, which meets the ask. The
outline of 440 rows (core 285.120 x 118.800 um, die 295.488 x 123.120 um)
comes from that placement (specification, section Release 4.0 four-lane
part), and so does the margin of 8% that the part's flow keeps
(``flow/parts.mk``). The unit table of the trial stands in that section.

First full pass
===============

The flow's figures by stage (ps; setup at SS, hold at FF, both corners in
one session)::

  stage                                 setup     hold FF
  8  detailed placement (ideal clocks)  +74.8     -10.8
  10 tree, before repair                +47.0     -67.0
  10 after repair                       +28.2     +14.0
  11 global routes                      +19.5      +3.0
  11 global routes, after repair        +19.3     +11.1
  12 routed, before the hold ECO        +28.5     +11.6
  12 after the hold ECO                 +28.5     +14.1
  13 final (hold at SS +14.4)           +28.5     +14.1

The global routes end without overflow (the first routes had 53,439 tracks
short on 5,963 edges before the router's own passes), and detailed routing
with no router and no antenna violation. The hold repairs put in 3,503
buffers (2,683 in release 3.0). SLVT is 1.0% of the 67,142 logic cells at
the end, LVT 33.4% and RVT 65.6%, and every stage's share check passed.
Routed utilization is 51.99% (54.4% in release 3.0). The layout picture is
``runs/release_4_0_first_pass.png``.

The worst setup path by unit on the routed database, with propagated
clocks on the placement estimate of the wires (``flow/report_units.tcl``
with ``UNITS_ODB`` on ``final.odb`` and ``UNITS_PROPAGATED``), against the
frozen RTL's placement::

  unit                  routed   placed   worst routed path
  solver                 +28.2    +82.3   u_solver.mul_y[3] -> u_solver.part_low[16]
  fft                    +29.6    +91.9   u_fft.diff_re_e1[9] -> u_fft.product_rr_high_e2[20]
  lanes                  +31.3    +88.2   g_lane[1].u_lane.operand_right[2][6] -> partial_middle[2][18]
  fit                    +31.7    +74.8   u_fit.part_low[15] -> u_fit.product[28]
  sequencer              +42.4    +96.0   u_fit.path_delay[32] -> u_sequencer.result_lane_delay[24]
  accumulate             +50.2    +98.6   u_accumulate.sum[1][16] -> u_accumulate.pair_high[14]
  tap inputs             +86.3   +290.6   tx_tap_data[43] -> u_passthrough.west_q[43]
  capture               +106.3   +147.6   u_passthrough.west_q[64] -> u_capture.old_slot
  bank array requests   +131.3   +162.1   g_lane[1].u_lane.rd_point[6] -> u_bank_array.bank_addr[22]
  accumulator read en.  +217.1   +314.8   u_accumulate.acc_read[1] -> u_acc6.u_ram/ren_in
  bank read             +256.8   +207.1   u_bank3.u_ram/rd_out[14] -> u_bank_array.fft_rd_data[14]
  pass-through stages   +320.2   +365.2   u_passthrough.middle_q[97] -> east_q[97]
  accumulator read      +343.5   +301.0   u_acc0.u_ram/rdata_out[3] -> acc_data[0][3]
  monitor outputs        +49.1   +110.4   u_passthrough.east_q[52] -> tx_mon_data[52]

The long register paths lost 43 to 63 ps from placement to the routed
layout, against 35 to 50 ps in release 3.0 (review row T1), so the ask of
+60 ps at placement left about +28 ps. The tap inputs lost 204 ps: each of
the 130 tap inputs runs through 6 to 8 buffers in series (980 in all, the
input buffer and the hold repair's), since the ports' minimum delay of 0 ps
is counted from the reference register's clock arrival, and the mean
``clk`` arrival is 68 ps later than in release 3.0 (below). The bank read
gains because the macro clocks come ahead of the registers.

Sign-off
========

``signoff run signoff/gibbon_ske_lanes4_1250.toml`` and ``signoff run
signoff/gibbon_ske_lanes4.toml --record`` on the same layout::

  SIGNOFF FAIL gibbon_ske_lanes4_1250 (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL gibbon_ske_lanes4 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items by class:

- Function: ``mutants``, the draw over the whole design, 25 of 30 caught
  (83.3%, at least 85%) at both grades. The control draw meets its bar with
  15 of 20 (75.0%). No survivor changes an output at the ports (test
  plan, section Mutants), and the miss is on the pending list. Release 3.0's draw, on the two-lane RTL, caught 26 of 30.
- Records: ``record`` at 1.25 GHz, since ``runs/signoff.csv`` had no row for
  the configuration. The 1.125 GHz run wrote its row (``--record``), and
  a second run of the 1.25 GHz configuration with ``--record``, once the
  pending list held the mutant miss, wrote its row and gave the same
  figures::

    SIGNOFF OPEN gibbon_ske_lanes4_1250 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Timing, layout, power and decks: none.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz
     - 1.125 GHz
     - release 3.0 at 1.25 GHz (run record 223)
   * - setup at SS, TT, FF in ``func``
     - +32.7, +207.1, +261.5 ps
     - +121.6, +256.0, +310.4 ps
     - +31.9, +223.4, +271.1 ps
   * - hold at FF, TT, SS
     - +12.7, +21.8, +28.1 ps
     - the same
     - +13.1, +20.9, +27.8 ps
   * - shift setup at SS
     - +7.39 ns
     - +7.39 ns
     - +7.38 ns
   * - clock skew, port-register skew, clock-pin slew at TT
     - 35.5, 17.5, 39.5 ps
     - the same
     - 34.2, 11.5, 35.6 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 418.7, 305.5, 242.3 ps
     - the same
     - 350.6, 258.1, 206.1 ps
   * - power at TT, sustained workload
     - 61.53 mW (macros 49.96, clock network 4.62, leakage 2.75)
     - 59.41 mW (48.99, 4.17, 2.75)
     - 59.94 mW (49.25, 4.21, 2.74)
   * - static drop
     - 0.19%
     - 0.18%
     - 0.22%
   * - cells synthesized, placed; cell area; utilization
     - 55,329; 67,142; 10,521.1 um2; 51.99%
     - the same
     - 44,529; 54,686; 8,386.4 um2; 54.4%
   * - die
     - 295.488 x 123.120 um, 36,380.5 um2
     - the same
     - 271.512 x 113.130 um
   * - coverage; mutants (all, control)
     - 99.6%, 98.9%; 83.3%, 75.0%
     - the same
     - 99.6%, 98.4%; 86.7%, 75.0%
   * - DRC
     - no violation on the 78 windows drawn of 390, 146,775 markers in 17 stock rules left unjudged
     - the same
     - 68 of 336 windows, 121,920 markers
   * - frame pairs a second
     - 244,141 (5,120 cycles)
     - 219,727
     - 221,946 (5,632 cycles)

Sign-off counts 55,329 synthesized cells and synthesis 55,350, the figure
that the plan uses.

The project's checks
====================

On the same build (``make -k PART=lanes4 checks``, ``checks_fails``,
``check_floorplan``, ``pin_order`` and ``clock_tree_slew``). The first run of
``make checks`` failed three checks. ``paths_record`` ran before the
1.125 GHz sign-off had written its reports, and both ``idle_power`` runs
stopped because the idle testbench took one or two lanes only. That
testbench now takes four (commit 822d0cf), and the three passed when run
again::

  PASS scan_shift: 8 chains, 11569 flops, 11862 shift cycles
  PASS four_state: no control output unknown after 168 clk and 74 hclk edges
  PASS slvt_share  1.0% of 67142 logic cells are SLVT (limit 25%); RVT 44071 (65.6%), LVT 22418 (33.4%), SLVT 653
  latency: 13 runs passed (both periods, FIGURE lanes 4, frame_pair_cycles 5120.00)
  PASS +test=workload at one lane: FIGURE lanes 1, FIGURE frame_pair_cycles 6656.00
  PASS clock_skew: spread 38.7 ps against 40 ps (11,384 clk register pins, 1.25 GHz constraints at SS)
  PASS clock_gating: every register behind a gate or in the list
  PASS bank_read: farthest u_bank3 255.7 ps, at least 100 ps
  PASS crossing_paths: every path between clk and hclk is bounded in func,func1250,shift,flow
  PASS idle_power: idle 43.53 mW at TT (1.125 GHz)
  PASS idle_power: idle 43.88 mW at TT (1.25 GHz)
  PASS spare cells  48 groups, 624 cells, 0 used, 576 free
  check_floorplan: all 10 checks passed (utilization 50.2% placed, die 2.4000:1, keep-outs, pins, chains, layers)
  pin order: west 132, east 132, south 117 pins in the order of release 3.0's pin table
  PASS paths_record: 21 paths at each grade
  PASS clock_slew: every clock-tree pin within its limits in 24 clock, mode, corner and limit combinations
    (17,693 clk and 385 hclk pins; worst 58.7 ps at SS, 40.3 ps at TT, 33.9 ps at FF against 75 ps, and 60 ps at TT)

Every failing run of ``make -k PART=lanes4 checks_fails`` failed for its
reason (40 lines "fails on the bad input, as it must" and the like, none
"did not fail"), the new one included: the pin order check fails when two
tap pins are swapped (``west edge differs at place 3``).

The two-lane part
=================

``make PART=lanes2 gds`` on this commit and ``make gds`` in a clean clone of
commit 45bd890 (release 3.0), each with an empty build folder on 8 threads,
gave the same files byte for byte (SHA-256 of each)::

  synth/gibbon_ske.v   d9ba2532f4292323...
  flow/placed.def      76ebe011bd172b2f...
  flow/final.def       b8f5117e725ee76d...
  flow/final.v         028b21edc376aba5...
  flow/final.gds       3cd4d2615f9e9f58...

``make PART=lanes2 equiv-release3`` proved the two-lane synthesized netlist
equal to release 3.0's RTL (commit 118eb1f), EQUIVALENT in 28 s (verdict in
``tools/logs/``). The two-lane configurations' ``mutants`` on this RTL catch
25 of 30 over the whole design (release 3.0's RTL: 26), because the draw
takes one more line, the four-lane schedule's ``spectra_done`` condition in
the FFT, whose mutant changes no output at the ports (test plan, Mutants).

What was not run or not met
===========================

- ``mutants`` over the whole design, 25 of 30 at both parts and both
  grades, is listed in ``signoff/pending``. The five survivors change no
  output at the ports (test plan, Mutants).
- The outline's die-area goal is not yet among the locked limits, so
  sign-off judged no outline goal.
- The mean ``clk`` arrival at SS is 418.7 ps against the plan's bar of 420
  ps, and the skew 38.7 ps against the target of 40.0 ps (review row D2).
  Both pass, with little left for closure.
- ``make PART=lanes4 views`` on 8 threads built the four-lane views in the
  working build, every step passing, and its model check put each of 33
  figures within tolerance (``clk`` insertion at SS 419.51 ps in the model,
  419.60 ps in the block). The views are not committed, and sign-off has no
  ``[[rebuilt]]`` entry for them yet. The hand-off and integration SDC
  checks and the pin table check on the views were not run.
- Sign-off's DRC deck ran on 78 of the die's 390 windows, and 146,775 markers
  in 17 stock rules were not judged.
- The macros' timing views are typical only, so every path that touches a
  macro, and the power and drop, are estimates.
