=====================================================
210: the ECO's clock connection, made after placement
=====================================================

Run record 209's ECO layout missed the clock-pin slew limit (134.0 ps at TT
against 60) and one port register's skew (67.9 ps at SS against 44.4), and
its repair added 885 hold buffers. This record is the clock step that
replaced the ECO's first clock connection (``doc/eco.rst``, Clock
connection), judged on the global routes and then by the whole sign-off of
``signoff/gibbon_ske_eco1.toml`` in the working build, on the layout of
commit 8eda43c.

Cause
=====

The first connection picked each new register's leaf, and each new gate's
leaf, at the cells' starting places, before the global placer spread them.
The copied gates themselves were not the problem. On run 209's extraction
each drove at most six registers, and none of their clock pins was above
35.5 ps at TT. The pins over the limit were on leaves of the tree. Such a
leaf had taken up to five of the ECO's loads, gates or registers, some of
them tens of microns from its own registers, so its driver saw a long extra
run. All 60 clock pins over 60 ps at TT, the start's registers on those
leaves among them, were on these nets (worst ``u_accumulate.pair_high[2]`` at
134.0 ps). The gates also sat one gate delay below a leaf, so their
registers arrived 50 to 135 ps after the mean at SS. Hold misses into them
followed, with ``u_solver.pair_power_low[13]`` the port register that
crossed the port skew limit.

The 885 hold buffers had a second cause. The repair pads every end it
visits, not only those under its margin, unless the router's option for
that is given (the routed flow's hold stage has it). Run 209's layout,
rebuilt from commit 5c00b5e to count them (the same 2,503 cells, setup and
hold on the router's extraction), missed hold before the repair only at
inputs of the ECO's registers (-430 ps in all), yet the buffers went here,
counted as ``eco_timing.txt`` now counts them (one that feeds two classes
counts in each):

.. list-table::
   :header-rows: 1

   * - path class
     - run 209's layout
     - this layout
   * - start register to start register
     - 469
     - 0
   * - start register to start logic
     - 139
     - 0
   * - start logic to start register
     - 112
     - 0
   * - ECO logic to ECO register
     - 82
     - 8
   * - ECO register to ECO register
     - 46
     - 15
   * - start register to ECO register
     - 28
     - 3
   * - port to ECO register
     - 16
     - 12
   * - other classes
     - 10
     - 0
   * - hold buffers, each once
     - 885
     - 37

Fix
===

The clock step runs on the placed and legalized cells, before any net is
routed. Registers of gates with the same enable are pooled and cut into
groups of at most ten within 30 um, and each group gets one of its gates or a
copy. The 53 registers that synthesis hung on existing gates' clocks get
ten new leaf buffers the same way. Each driver taps the node, up to two
buffers above a leaf, whose arrival plus the driver's delay is nearest the
start registers' mean, and stands beside that node's nearest load. The
ECO's clock nets are routed as clock nets on M4 to M7. The hold repair now
takes the router's option for ends under the margin only.

Tries on the way, judged on the clock step's report and then on the global
routes:

- Taps within 15 um of the gate, at a leaf or the net above it, with the
  gate beside its group: eleven of the solver's gates found no free node and
  fell back on one leaf, whose registers moved by 49.5 ps on the placement
  estimate. The reach became 25 um, two buffer levels, and the driver moved
  to the node.
- One ECO driver per node: 16 drivers found none in reach. Two it is.
- Nodes of four loads or more only: many solver gates fell back to leaves
  and arrived 45 to 65 ps late. Nodes of one load are left out, since the
  tree sized their drivers for that load (a tap there moved a leaf's
  registers by 14 ps).
- Twelve registers a group: 55.5 ps at TT on ``eco_clockgate__381`` on the
  router's extraction, with its net routed as a signal on M2 and M3. Ten, and
  clock nets, gave 35.6 ps there.

On the global routes (``eco_route.txt``) the 420 clock pins on nets with an
ECO load reached 49.0 ps at TT at worst (``clockgate$_355/CLK``, a gate of
the start on a tapped node), none over 60 ps, before the detailed router
started.

Result
======

``signoff run signoff/gibbon_ske_eco1.toml --record``, the whole run on
commit 8eda43c's layout in the working build, took 24 minutes::

  PASS  rebuilt, lock, size, structure, design, bench, equiv, grid,
        placement, coverage, electrical, parasitics, slack, corners,
        crossings, frozen, lvs, clocks, constrained, exceptions, sdc, power,
        rtl, ir, drc, macros, routing, gatesim, mutants, goals
  N/A   antenna, levels, faults, record (18 figures written)
  SIGNOFF PASS gibbon_ske_eco1: 30 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 207)
     - run 209's layout
     - this layout
   * - clock-pin slew at TT, worst
     - 40.4 ps
     - 134.0 ps, 44 of 9,352 pins over
     - 42.9 ps (``u_regs.config_control``, a start register)
   * - port skew at SS, ``clk``; ``hclk``
     - 18.5 ps
     - 67.9 ps; 7.9 ps
     - 15.0 ps; 31.1 ps
   * - clock skew
     - 31.5 ps
     - 140.1 ps
     - 91.7 ps
   * - setup at SS; hold at FF
     - +41.8 ps; +18.7 ps
     - +24.1 ps; +17.7 ps
     - +27.7 ps; +8.8 ps
   * - repair cells (slew, setup, hold)
     -
     - 1,237 (28, 324, 885)
     - 401 (23, 341, 37)
   * - cells added
     -
     - 2,503
     - 1,665

Setup is held by the ECO's own adder, from ``power_high_carry[0]`` to
``power_high[16]``. Hold is held by a scan path between two of the ECO's
registers, ``pair_high[11]`` to ``pair_high[4]/SI``. The clock skew of 91.7
ps is the spread between the earliest and latest registers. The latest are
the ECO's groups whose tap sits on a leaf, up to 70 ps after the mean
(``eco_clockgate__597``), and no limit applies to it.

The project's clock-pin measurement (``scripts/clock_slew.py --pins`` with
sign-off's SPEF at TT and SS, tables by ``flow/eco_clock_record.py``) gives
each driver's loads, the box of its registers, its node, the worst slew and
the mean arrival of its registers against the mean of all registers at SS
(386.0 ps before, 383.9 ps after; these carry the 5% late derate). The
first connection's gates, on run 209's layout::

  driver               loads  box_um    tap                            slew_TT  slew_SS  arrival_SS-mean
  eco_clockgate__375       6  15x6      clknet_leaf_60__010185_           26.1     38.4     +82.1
  eco_clockgate__376       6  9x30      clknet_leaf_53__010185_           33.5     50.2     +87.0
  eco_clockgate__377       6  11x12     clknet_leaf_55__010185_           23.5     35.6     +88.2
  eco_clockgate__378       6  11x3      clknet_leaf_54__010185_           24.9     35.5     +98.0
  eco_clockgate__379       6  4x4       clknet_leaf_58__010185_           21.7     31.8     +82.6
  eco_clockgate__380       6  3x7       clknet_leaf_61__010185_           19.3     28.8    +134.7
  eco_clockgate__381       6  19x10     clknet_leaf_57__010185_           29.6     43.9     +86.8
  eco_clockgate__382       6  11x8      clknet_leaf_56__010185_           26.6     39.4     +92.0
  eco_clockgate__383       6  10x8      clknet_leaf_59__010185_           30.5     44.1    +102.0
  eco_clockgate__386       6  15x3      clknet_leaf_119__010187_          22.7     34.1     +86.8
  eco_clockgate__387       6  7x2       clknet_leaf_120__010187_          18.0     27.1     +88.9
  eco_clockgate__388       6  3x3       clknet_leaf_121__010187_          17.4     25.7     +90.6
  eco_clockgate__389       6  6x6       clknet_leaf_122__010187_          18.6     27.8     +93.8
  eco_clockgate__390       1  0x0       clknet_leaf_97__010187_           10.8     16.5     +83.2
  eco_clockgate__391       2  1x5       clknet_leaf_97__010187_           11.5     17.5     +84.6
  eco_clockgate__392       5  9x7       clknet_leaf_120__010187_          20.0     29.8     +87.9
  eco_clockgate__393       5  11x10     clknet_leaf_121__010187_          23.1     34.6     +98.0
  eco_clockgate__394       5  8x6       clknet_leaf_122__010187_          19.2     28.5     +96.8
  eco_clockgate__418       5  3x7       clknet_leaf_117__010187_          14.9     22.3     +54.4
  eco_clockgate__419       3  1x3       clknet_leaf_94__010187_           12.3     18.7     +62.7
  eco_clockgate__517       2  1x1       clknet_leaf_118__010187_           9.9     15.0     +52.0
  eco_clockgate__518       5  5x1       clknet_leaf_94__010187_           14.9     22.5     +64.4
  eco_clockgate__534       4  2x1       clknet_leaf_117__010187_          11.3     17.1     +50.9
  eco_clockgate__535       4  7x2       clknet_leaf_95__010187_           16.4     24.1     +59.3
  eco_clockgate__586       4  1x1       clknet_leaf_116__010187_          11.8     17.6     +50.6
  eco_clockgate__587       4  16x8      clknet_leaf_118__010187_          35.5     49.9     +76.0
  eco_clockgate__588       6  2x1       clknet_leaf_99__010187_           14.4     22.0     +80.0
  eco_clockgate__589       5  3x2       clknet_leaf_98__010187_           13.2     20.1     +69.0
  eco_clockgate__590       5  5x6       clknet_leaf_119__010187_          17.8     26.9     +75.9
  eco_clockgate__591       5  5x9       clknet_leaf_120__010187_          18.5     27.7     +78.3
  eco_clockgate__592       5  10x5      clknet_leaf_121__010187_          22.7     32.4     +86.4
  eco_clockgate__593       5  3x8       clknet_leaf_122__010187_          19.5     29.3     +87.1
  eco_clockgate__595       4  3x1       clknet_leaf_97__010187_           12.9     19.9     +81.3
  eco_clockgate__596       6  4x2       clknet_leaf_99__010187_           15.4     23.4     +81.0
  eco_clockgate__597       6  3x2       clknet_leaf_98__010187_           15.9     23.8     +71.9
  eco_clockgate__598       6  3x2       clknet_leaf_119__010187_          15.2     22.9     +75.0
  eco_clockgate__599       6  5x2       clknet_leaf_120__010187_          15.9     23.9     +78.5
  eco_clockgate__600       6  4x2       clknet_leaf_121__010187_          15.1     22.9     +77.1
  eco_clockgate__601       5  4x4       clknet_leaf_99__010187_           17.5     26.3     +83.4
  eco_clockgate__602       5  4x2       clknet_leaf_119__010187_          15.4     22.9     +77.0
  eco_clockgate__603       4  3x2       clknet_leaf_98__010187_           12.7     19.4     +68.9
  eco_clockgate__604       4  28x12     clknet_leaf_116__010187_          25.7     37.4     +59.9

The drivers of this layout::

  driver               loads  box_um    tap                            slew_TT  slew_SS  arrival_SS-mean
  eco_clockbuf_0          10  5x7       clknet_leaf_11__010185_           19.1     25.6      +5.8
  eco_clockbuf_1           8  5x4       clknet_leaf_53__010185_           17.7     24.0     +50.2
  eco_clockbuf_2           6  5x3       clknet_leaf_15__010185_           14.6     19.9      +1.1
  eco_clockbuf_3          10  15x5      clknet_leaf_0__010185_            18.5     26.2     -30.1
  eco_clockbuf_4           1  0x0       clknet_leaf_45__010185_           12.6     17.7      +1.3
  eco_clockbuf_5           4  5x1       clknet_0__010180_                  8.4     12.0     +19.9
  eco_clockbuf_6           4  3x2       _010228_                           8.8     13.3     +32.4
  eco_clockbuf_7           4  4x1       clknet_1_0__f__010184_             7.9     11.7      -8.4
  eco_clockbuf_8           3  2x2       clknet_leaf_97__010187_            8.3     12.2     +45.2
  eco_clockbuf_9           3  20x9      clknet_leaf_117__010187_          14.2     20.0     +44.3
  eco_clockgate__375      10  8x7       clknet_leaf_2__010185_            29.2     41.7      -1.2
  eco_clockgate__376       5  2x2       clknet_leaf_10__010185_           18.1     27.0     +22.6
  eco_clockgate__377       8  9x2       clknet_leaf_24__010185_           19.8     29.7     +25.9
  eco_clockgate__378       2  0x1       clknet_leaf_24__010185_           15.8     23.2     +23.2
  eco_clockgate__379       7  4x4       clknet_leaf_2__010185_            19.2     28.9      -7.8
  eco_clockgate__381       9  5x7       clknet_leaf_0__010185_            35.6     50.0      -2.5
  eco_clockgate__382       7  4x11      clknet_leaf_10__010185_           32.5     46.4     +32.7
  eco_clockgate__383       6  5x3       clknet_leaf_11__010185_           20.2     29.6     +21.9
  eco_clockgate__386       9  2x2       clknet_3_9__f__010187_            24.1     34.9     +15.6
  eco_clockgate__387       7  9x3       clknet_leaf_15__010187_           30.9     44.3     +13.9
  eco_clockgate__388       9  10x2      clknet_3_9__f__010187_            26.9     37.8     +17.0
  eco_clockgate__389       9  8x4       clknet_leaf_2__010187_            22.4     33.0     -10.5
  eco_clockgate__390       8  23x6      clknet_leaf_2__010187_            32.2     47.8      -2.4
  eco_clockgate__418       8  3x7       clknet_leaf_3__010187_            28.4     40.2      -8.8
  eco_clockgate__517       7  5x1       clknet_leaf_54__010187_           21.9     31.7     +15.1
  eco_clockgate__534       8  10x2      clknet_leaf_57__010187_           30.8     43.0     +17.9
  eco_clockgate__586       5  9x2       clknet_leaf_54__010187_           24.2     34.6     +16.2
  eco_clockgate__587       3  7x8       clknet_leaf_15__010187_           20.0     30.0      +7.9
  eco_clockgate__588       7  2x3       clknet_leaf_68__010187_           21.8     31.9      +3.8
  eco_clockgate__589       7  0x2       clknet_leaf_69__010187_           20.9     30.5     +11.1
  eco_clockgate__590       6  4x3       clknet_leaf_69__010187_           20.4     29.9     +10.8
  eco_clockgate__591       5  3x3       clknet_leaf_80__010187_           25.8     35.9      +9.4
  eco_clockgate__592       6  6x4       clknet_leaf_71__010187_           23.1     33.7      +0.2
  eco_clockgate__595       7  2x4       clknet_3_10__f__010187_           22.1     31.8     +14.8
  eco_clockgate__596       9  2x2       clknet_3_10__f__010187_           23.8     34.5     +16.4
  eco_clockgate__597       5  2x2       clknet_leaf_97__010187_           19.3     28.4     +69.8
  eco_clockgate__598       7  2x2       clknet_leaf_5__010187_            21.6     31.3     -20.4
  eco_clockgate__599       6  4x2       clknet_leaf_5__010187_            21.6     31.1     -20.5
  eco_clockgate__601      10  7x4       clknet_leaf_3__010187_            26.7     37.9     -10.0
  eco_clockgate__603       4  3x2       clknet_leaf_68__010187_           19.3     28.2      +2.1
  eco_clockgate__604       4  28x12     clknet_leaf_57__010187_           25.9     37.9     +14.9

The start's registers move too. On their own leaves, 1,392 of 9,089 moved
by more than 5 ps at SS against release 1.1 on run 209's layout, at most
28.2 ps, and 1,334 on this one, at most 19.3 ps
(``u_accumulate.sum_shift[1][3]``). A tap adds a clock pin and a short stub
to the start's net, and the tapped nets are routed again, so their wires,
and their neighbours' coupling, are not those of release 1.1. Hold and setup
on every path are in the whole run above.

Open
====

- Utilization is 55.1% against the floorplan band of 50 to 55%
  (``make eco-check-floorplan``, ``signoff/pending``). It fell from 55.3% as
  the hold buffers went (cell area 8,654.9 to 8,590.5 um2 in sign-off). The
  ECO's own logic and registers take 194 um2 of the 242 um2 that it adds,
  the repair of its adder chains 33 um2.
- Four of the 41 drivers' groups arrive 44 to 70 ps after the mean. None of
  them holds a port register.
