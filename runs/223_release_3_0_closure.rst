======================================================================
223: release 3.0, the layout at 800 ps and its sign-off at both grades
======================================================================

The layout of release 3.0 was built from the RTL of commit 118eb1f with the
flow of commit 2a2bc50 at 800 ps, on 8 threads in the working build, and
signed off on both grades' configurations with ``--record``. The flow runs
from synthesis to GDS in about 96 s of stage time. Five layouts decided
something on the way, each from the one before with one change. Setup at SS
and hold at FF are the flow's final figures (both corners in one session,
the flow's extraction) unless a sign-off figure is named::

  layout  change                                       setup    hold FF   sign-off
  a       first routed layout at 800 ps                +24.7    +14.1     1.25 GHz: +30.0 / +9.2
  b       spare grid fixed (38 groups, not 25)          +9.4    +14.1
  c       hold before setup on the global routes       +11.0    +14.1
  d       setup repair on failing paths alone          +26.0    +14.1
  e       inputs repaired for hold 6 ps early          +25.5    +13.6     1.25 GHz: hold +12.5
  f       60 ps slew limit on the outputs              +23.5    +14.1     below

Layout a placed 25 spare groups instead of 38 (review row T5), because the
grid's pitch came out at 22.9 um with 44,549 synthesized cells and more of
its points fell inside the macro keep-outs. The grid's pitch now shrinks in
steps of 0.1 um until it holds the groups wanted, and the floorplan check
fails on fewer than 38.

Layout b lost 13 ps on the global routes that no path needed: before the
repair there the worst slack was +22.9 ps with no end failing, and the
repair's last pass sized every cell for slack and area together (1,987
cells, 504 of them down and 1,392 to another threshold), which left +11.9 ps.
Moving the hold repair first (c) did not change that. With the setup repair
on failing paths alone (the router's option in ``tools/tools.mk``), the
global routes kept +21.9 ps and the routed layout +26.0 ps (d).

Layout a read +14.1 ps of hold at FF in the flow and +9.2 ps at sign-off, on
``scan_in[4]`` to ``u_solver.power_floor[17]/SI`` (review row T3). Sign-off
times each corner in a session of its own and counts the input budgets from
that corner's mean arrival. Register paths kept at least 12.8 ps. The flow's
constraints therefore repair the inputs as if they arrived 6 ps earlier (e),
and sign-off read +12.5 ps.

On layout e the model check of ``make views`` failed: ``hclk`` to
``hrdata[0]`` at SS read 349.49 ps in the model and 356.39 ps in the block.
The port was driven by an ``INVx1`` with 132 ps of slew at SS, which the
model's table missed by 7 ps. A 60 ps slew limit on the outputs in the flow's
constraints lets repair size the port drivers (f), and every arc of the
model check is then within its tolerance.

Layout f
========

The flow's stage figures (ps)::

  stage                               setup     hold FF
  8  detailed placement (ideal)       +63.7     -10.4
  10 tree, before repair              +44.2     -65.6
  10 after repair                     +30.0     +14.0
  11 global routes, after repair      +21.5      +2.7
  12 routed, after the hold ECO       +23.5     +14.1
  13 final (hold at SS +15.7)         +23.5     +14.1

Both global routes end without overflow, and detailed routing with no
router and no antenna violation. The hold repairs put in 2,683 buffers
(2,094 in release 2.1). SLVT cells are 1.4% of the 54,686 placed cells
(754), LVT 28.2% and RVT 70.4%, and every stage's share check passed.

Sign-off
========

``signoff run signoff/gibbon_ske_1250.toml --record`` and ``signoff run
signoff/gibbon_ske.toml --record`` on the same layout::

  SIGNOFF PASS gibbon_ske_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz
     - 1.125 GHz
     - release 2.1 (run record 219)
   * - setup at SS, TT, FF in ``func``
     - +31.9, +223.4, +271.1 ps
     - +120.8, +274.7, +322.9 ps
     - +45.8 ps at SS
   * - hold at FF, TT, SS
     - +13.1, +20.9, +27.8 ps
     - the same
     - +9.0 ps at FF, +28.2 ps at SS
   * - shift setup at SS
     - +7.38 ns
     - +7.38 ns
     - +7.27 ns
   * - clock skew, port-register skew, clock-pin slew at TT
     - 34.2, 11.5, 35.6 ps
     - the same
     - 30.5, 12.0, 31.8 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 350.6, 258.1, 206.1 ps
     - the same
     - 391.9, 288.1, 229.8 ps
   * - power at TT, sustained workload
     - 59.94 mW (macros 49.25, clock network 4.21, leakage 2.74)
     - 57.98 mW (48.35, 3.80, 2.74)
     - 57.66 mW
   * - static drop
     - 0.22%
     - 0.20%
     - 0.18%
   * - cells synthesized, placed; cell area; utilization
     - 44,529; 54,686; 8,386.4 um2; 54.4%
     - the same
     - 45,324; 53,207; 8,247.6 um2; 53.9%
   * - coverage; mutants (all, control)
     - 99.6%, 98.4%; 86.7%, 75.0%
     - the same
     - 99.6%, 98.4%; 86.7%, 75.0%
   * - DRC
     - no violation on the 68 windows drawn, 121,920 markers in the stock rules
     - the same
     -
   * - power with no run active (``make idle_power``, ``idle_power_1250``)
     - 43.25 mW
     - 42.96 mW
     - 42.94 mW
   * - bank read margin at SS (``make bank_read``)
     - +275.0 ps (``u_bank0``)
     -
     - +367.3 ps (``u_bank2``)
   * - hold buffers; SLVT, LVT, RVT
     - 2,683; 1.4%, 28.2%, 70.4%
     - the same
     - 2,094; 0%, LVT and RVT
   * - frame pairs a second
     - 221,946
     - 199,751
     - 199,751

The worst setup paths at SS at 1.25 GHz, by the unit that ends them, from
sign-off's own table (ps; placed slack of the trial in run record 222)::

  unit         sign-off   trial placed   worst path
  fft             +31.9          +67.7   u_fft.sin_digits_e1[15] -> u_fft.product_ii_high_e2[14]
  solver          +32.6          +75.2   u_solver.product_op[2] -> u_solver.mac[45]
  lanes           +38.6          +66.1   g_lane[1].u_lane.operand_right[0][11] -> partial_high[0][16]
  sequencer       +39.7          +80.5   u_fit.path_delay[0] -> u_sequencer.result_lane_delay[11]
  fit             +41.5          +74.7   u_fit.state[0] -> u_fit.mac_high[30]
  accumulate      +63.8          +69.5   u_accumulate.sum[1][16] -> u_accumulate.pair_high[15]
  bank_array     +127.6         +167.4   g_lane[0].u_lane.rd_point[7] -> u_bank_array.bank_addr[3]
  passthrough    +136.3         +245.7   rx_tap_data[1] -> u_passthrough.west_q[67]

The worst hold path at FF is ``u_fft.reading`` to
``u_bank_array.bank_addr[11]/SI``, a shift path, at +13.1 ps.

The project's checks
====================

On the same build (``scripts/run_steps.sh`` with the checks and their
failing runs; every step passed)::

  PASS scan_shift: 8 chains, 9350 flops, 9643 shift cycles
  PASS slvt_share  1.4% of 54686 logic cells are SLVT (limit 25%); RVT 38508 (70.4%), LVT 15424 (28.2%), SLVT 754
  latency: 13 runs passed (both periods)
  PASS clock_skew: spread 35.9 ps against 40 ps
  PASS crossing_paths: every path between clk and hclk is bounded in func,func1250,shift,flow
  PASS bank_read: farthest u_bank0 275.0 ps, at least 100 ps
  PASS idle_power: idle 42.96 mW at TT (1.125 GHz)
  PASS idle_power: idle 43.25 mW at TT (1.25 GHz)
  clock_tree_slew: worst 55.9 ps at SS, 42.8 ps at TT, 38.2 ps at FF over 14,670 clk and 387 hclk pins, every mode
  PASS spare cells 38 groups, 494 cells, 0 used, 456 free
  integration SDC check: PASS insertion 363.78 ps, rst_n slack 702.66 ps (888.9 ps), 613.76 ps (800 ps)
  pin table: doc/pin_table.rst equals the table of build/views/gibbon_ske.def

The hand-off SDC check of both grades ran in the clean clone's run (run
record 224), since it needs both whole sign-off runs.
