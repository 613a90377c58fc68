=====================================================
212: recovery ECO 2, and the clock tree's own slew
=====================================================

Release 1.3 is release 1.2's routed layout after the recovery ECO of the
ECO document (section Recovery ECO 2), built by ``make eco2`` on commit
19dae67 in the working build and judged by the whole sign-off of
``signoff/gibbon_ske_eco2.toml`` with ``--record``. The plan and its goals
were written before that run. Power missed its goal by 0.007 mW, and two
further attempts at a larger recovery are described below. The clock-tree
slew of review row S27 is measured on all three layouts.

The recovery
============

The steps' reports (``build/eco2/flow/reports``)::

  start: setup 5.62 ps at SS, hold 10.10 ps at FF; guard band setup 55 ps, hold 25 ps
  nets on paths under the guard band: 13509
  candidates for a smaller or regular-Vt cell: 7371
  sizes and flavours changed: 4122, taken back on the way: 3062
  hold buffers removed: 343, put back after the timer saw a path under the guard band: 0
  changed: 1767 swapped to regular Vt, 1938 resized, 343 hold buffers removed; 3624 nets to route again
  round 1: setup 7.56 ps at SS, hold 10.95 ps at FF; 9 of 4048 changes with a path under the guard band
  round 2: setup 6.12 ps at SS, hold 10.53 ps at FF; 0 of 4039 changes with a path under the guard band
  cells added 0, removed 338, resized 3701, moved 0; router violations 0, antenna violations 0

The nine changes taken back after routing were four smaller cells and five
removed hold buffers whose nets broke the slew limit, or whose hold fell to
16.4 ps, once their wires were real. The 1,934 smaller cells are mostly
buffers: 1,189 BUFx4 became BUFx2 (1,135 of them hold buffers), 298 BUFx3
and 24 BUFx6f became BUFx2, and 199 inverters became INVx1. XOR2x1 and XNOR2x1 became
their x2 cells, which are smaller in this library.

.. figure:: eco2_layout.png

   Release 1.3: the 3,701 resized or swapped cells and the 338 removed hold
   buffers in red. The columns between the macros are the hold buffers of
   their inputs.

Sign-off
========

The whole run gives SIGNOFF FAIL with 29 checks passed and one failed, the
goal on power::

  PASS  frozen       8 of 8 items passed, 249 s
        note: placement: frozen.except allows 338 changes
  FAIL  goals        10 of 11 items passed, 0 s
        fail power_mw: 57.097 (at most 57.09)
  SIGNOFF FAIL gibbon_ske_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

``signoff/pending`` now lists that goal with its cause, so the same run
gives SIGNOFF OPEN (run record 213).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 210)
     - release 1.3, this run
   * - setup at SS, ``func``; ``shift``
     - +27.7 ps; +7.54 ns
     - +28.8 ps; +7.42 ns
   * - setup at TT and FF
     - +259.5, +312.4 ps
     - +244.2, +294.1 ps
   * - hold at FF, TT, SS
     - +8.8, +19.2, +36.7 ps
     - +9.0, +19.3, +36.3 ps
   * - clock skew, port skew, clock-pin slew at TT
     - 91.7, 31.1, 42.9 ps
     - 90.6, 31.2, 42.9 ps
   * - power at TT (``power_mw``)
     - 57.114 mW
     - 57.097 mW
   * - clock tree, registers, logic, macros
     - 2.909, 3.385, 2.503, 48.317 mW
     - 2.910, 3.384, 2.486, 48.317 mW
   * - leakage at TT, macros included
     - 2.7285 mW
     - 2.7273 mW
   * - idle power at TT (``make eco-idle-power``, ``eco2-idle-power``)
     - 42.42 mW (4.920 from cells)
     - 42.42 mW (4.918 from cells)
   * - cell area, utilization
     - 8,590.5 um2, 55.12%
     - 8,514.4 um2, 54.85%
   * - cells placed; added, removed, resized, moved
     - 57,560; 1,665, 84, 0, 0
     - 57,222; 0, 338, 3,701, 0
   * - nets routed again (sign-off's count)
     - 5,687
     - 6,460
   * - static drop
     - 0.18%
     - 0.18%
   * - DRC (68 of 336 windows), router
     - 0, 0 (123,986 unjudged markers)
     - 0, 0 (124,291 unjudged markers)

Sign-off counts 6,460 nets routed again, where the step routed 3,638: the
router also moved the wires of neighbouring nets, a point that matters for
the attempts below. ``make eco2-check-floorplan`` passes every setting,
utilization 54.9% among them. ``make eco2-checks`` passes: scan shift through
8 chains (9,350 flops), four-state reset, 12 latency runs, clock gating,
crossing paths in all three SDCs, and bank read (+291.5 ps at ``u_bank6``).
The hand-off SDC and pin table checks pass on ``build/eco2/views``, and the
pin table is unchanged.

Before and after
================

From ``make eco2-survey`` (power from each sign-off run's instance table,
slacks on the flow's extraction).

.. list-table:: Power at TT by class, mW
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - logic
     - 1.887
     - 1.881
   * - setup repair
     - 0.354
     - 0.351
   * - hold buffers
     - 0.257
     - 0.249
   * - registers
     - 3.385
     - 3.384
   * - clock tree
     - 2.909
     - 2.910

.. list-table:: Cells and area by class
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - logic
     - 35,409, 3,796.7 um2
     - 35,409, 3,786.7 um2
   * - setup repair
     - 3,247, 288.7 um2
     - 3,247, 280.3 um2
   * - hold buffers
     - 7,232, 602.5 um2
     - 6,894, 544.8 um2
   * - clock tree, registers, taps, port buffers
     - unchanged
     - unchanged
   * - all standard cells
     - 8,780.6 um2
     - 8,704.4 um2

.. list-table:: Flavours (taps aside) and their leakage at TT
   :header-rows: 1

   * - flavour
     - release 1.2
     - release 1.3
   * - RVT
     - 45,903, 6.76 uW
     - 47,419, 6.72 uW
   * - LVT
     - 11,657, 14.79 uW
     - 9,803, 13.72 uW
   * - SLVT
     - 0
     - 0

.. list-table:: Logic, setup repair and hold buffers by worst slack (cells by setup at SS, by hold at FF)
   :header-rows: 1

   * - slack, ps
     - release 1.2
     - release 1.3
   * - 0 to 25
     - 73, 1,012
     - 74, 1,029
   * - 25 to 55
     - 1,421, 10,774
     - 1,457, 11,236
   * - 55 to 100
     - 10,353, 18,291
     - 12,376, 16,931
   * - 100 to 200
     - 13,288, 14,693
     - 12,082, 15,105
   * - 200 to 400
     - 10,100, 309
     - 9,013, 440
   * - 400 and more
     - 10,653, 809
     - 10,548, 809

Cells moved towards the guard band, as they should: about 2,000 more cells
have 55 to 100 ps of setup slack than before.

Power
=====

The plan expected 0.027 mW and got 0.017 mW. Per instance, the resized
cells saved 0.0065 mW, the swapped cells 0.0036 mW, the removed buffers
their own 0.0028 mW, and the cells that drive them the rest, through smaller
input loads. The plan scaled a resized cell's whole power with its area, but
a cell's switching power belongs to the net it drives, whose load stays.
Scaled by internal power alone, the estimate gives exactly the 0.0065 mW
measured. The recovery can only reach the logic, the repair cells and the
hold buffers (2.5 mW of 57.1), so two attempts went for more changes:

* Attempt 2 changed one cell at a time on the updated timer, so that the
  cells of a path share its slack, with a ladder of sizes (a cell that cannot
  take the smallest takes the next), and also removed setup repair buffers.
  It changed 5,131 cells. After routing, hold fell from 10.10 to 9.05 ps on
  release 1.2's worst hold path (``pair_high[11]`` to ``pair_high[4]/SI``),
  which no change touched: the router had moved the wires of nets that were
  not on its list, the path's own data net and the clock net of its capture
  register among them (14.8 to 13.9 um and 20.2 to 19.6 um). The timing step
  stopped on it.
* Attempt 3 kept every cell within 10 um of the paths within 5 ps of the
  worst to a swap of flavour, which keeps its wires, gave the router ECO 1's
  extraction so that its timing sees the critical nets, and handed it the
  nets of the paths under the guard band and the clock nets as those that
  give way last, marked dont_touch too. Setup came out at +16.0 ps, but hold
  fell to 8.54 ps on the same path. The router still moved the wires of
  1,942 nets that were not on its list, 47 clock nets and 449 nets of paths
  under the guard band among them. Without the extraction, setup fell to -3.84 ps when the QN
  net of ``u_accumulate.power_high[0]`` (19.6 ps of slack before) was
  rewired from 53.2 to 56.7 um.

On the internal-power estimate, attempt 3's list would have saved about
0.014 mW in its own cells, no more than the first. So the goal cannot be met
with the cells that the recovery may change, and release 1.3 goes out from
the first attempt's layout (``flow/`` as of commit 19dae67), with the goal
listed in ``signoff/pending``.

Clock-tree slew (review row S27)
================================

The clock-slew check again judges every input pin of the clock tree: it
walks from ``clk`` and ``hclk`` through every cell that is not a register
or a macro, and the Liberty tells each pin's kind. The constraints set no
clock-path limit, so ``make clock_slew`` passes with that note on all three
layouts. Its failing run (a copy of the constraints with a 60 ps limit, on
the final layout at TT) fails with buffer inputs among the pins over::

  FAIL func  TT clk  10891 pins, worst 103.7 ps at clkbuf_2_0__f_clk/A (limit 60 ps), 4 over (buffer input 4), 0 without a slew
    judged: buffer input 1009, clock gate 1032, register clock pin 8817, macro clock pin 33
  clock_slew fails on the bad input, as it must

The clock nets carry buffers, clock gates, register and macro clock pins
only; no inverter, multiplexer or other logic sits on them.
``make clock_tree_slew``, ``eco-clock-tree-slew`` and ``eco2-clock-tree-slew``
list every pin over 60 ps in functional mode at TT and SS (shift mode gives
the same slews), with its net, the net's driver, fanout and routed length.
The full lists are in ``runs/clock_tree/``. At TT one net is over on every
release:

.. list-table:: Pins over 60 ps at TT (rise, ps)
   :header-rows: 1

   * - pin
     - release 1.1
     - release 1.2
     - release 1.3
   * - ``clkbuf_2_0__f_clk/A``
     - 103.7
     - 107.6
     - 106.4
   * - ``clkbuf_leaf_1_clk/A``
     - 95.6
     - 99.0
     - 97.9
   * - ``clkbuf_leaf_2_clk/A``
     - 90.3
     - 93.2
     - 92.2
   * - ``clkbuf_leaf_0_clk/A``
     - 83.0
     - 84.8
     - 84.2

All four are loads of ``clknet_1_0__f_clk``, the top of the ungated ``clk``
tree: a BUFx8 (``clkbuf_1_0__f_clk``) near the middle of the die drives four
buffers spread from x = 61 to 224 um over 211 um of wire. Its own output
slew is 58 ps, so the wire's resistance makes the rest. At SS more nets are
over:

.. list-table:: Pins over 60 ps at SS
   :header-rows: 1

   * - release
     - pins (buffer inputs, gates, register clock pins)
     - nets
     - drivers
     - worst
   * - 1.1
     - 450 (15, 4, 431)
     - 74
     - the BUFx8 above, one BUFx16f, 72 ICGx1
     - 120.8 ps
   * - 1.2
     - 516 (19, 21, 476)
     - 83
     - the BUFx8, two BUFx16f, 80 ICGx1
     - 124.8 ps
   * - 1.3
     - 509 (19, 21, 469)
     - 82
     - the BUFx8, two BUFx16f, 79 ICGx1
     - 123.4 ps

The second net is ``clknet_0__010198_``, the root of the FFT's gated
subtree, where a BUFx16f drives 15 sinks over 201 um (71.7 ps at SS, 58.7 at
TT). On release 1.2 ECO 1 added the leaf ``clknet_leaf_2__010185_`` (20
sinks, 88 um, 66.5 ps) and on ``hclk`` the gate ``clockgate$_3`` with
``eco_clockbuf_6`` behind it (69.4 ps). The others are ICGx1 gates that drive
five or six registers over 4 to 8 um: there the gate's own output slew is the
pin's, so the drive is the cause (60 to 69 ps at SS, under 45 ps at TT).

Resizing in place does not serve. The BUFx8 and the BUFx16f roots have no
free site beside them, and a BUFx24 would still leave the root net near 90 ps
at TT, since its wire is the cause. An ICGx2 fits beside 43 of the 80 gates
of release 1.2 and would bring them to about 35 ps at SS, but those pins
meet sign-off's limit at TT already, and the change would move the clock
arrival of about 250 registers, which a recovery ECO should not do. So the
fix belongs to the next full layout: a clock-path limit in the constraints
(``set_max_transition -clock_path``), which the project's check then judges
at every corner; a tree built to it at SS, with a buffer distance that
splits the root nets into halves of the die; and gates of at least ICGx2 for
five registers or more.

Not run or not judged
=====================

- The FF corner is not in the clock-tree tables.
- Attempts 2 and 3 had no sign-off run, because their layouts failed the
  flow's own check of the start's worst slacks; their power is an estimate.
- The ICGx2 and BUFx24 slews above are from a scratch session on the old
  parasitics, with the new output pins and any rerouting not modelled.
