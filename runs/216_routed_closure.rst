===========================================
216: release 2.0 from synthesis to routing
===========================================

The layout of release 2.0 built by ``make gds`` on the flow of commit
a6b344e (the flow of dbb4640 with hold at SS added to the final report), in
the working build on 8 threads, with every stage saved. Each stage's inputs
are stamped by content. The whole flow takes about two minutes:
synthesis 12 s, stages 1 to 8 about 20 s, the tree 5 s, repair after the
tree 12 s, global and detailed routing 20 s, the hold ECO 7 s, finishing
5 s and the GDS 10 s.

Stages
======

Setup at SS and hold at FF from the stage reports (the flow's constraints,
both corners in one session; estimates up to stage 11, the flow's
extraction from stage 12)::

  stage                          setup (ps)  hold (ps)
  8  detail placement (ideal)       +74.0      -4.8
  10 tree, before repair            +41.4     -63.2   (total -7,173 ps)
  10 after repair                   +28.2     +10.0
  11 global routes                  +30.0      +2.8
  11 after repair on them           +29.0      +8.6
  12 detailed routes, extracted     +38.9      +7.6
  12 after the hold ECO             +38.9     +10.1
  13 final, and hold at SS          +38.9     +10.1, SS +21.6

Both global routes end with no overflow, and detailed routing with no
router and no antenna violation. The hold ECO on the routed database found
18 ends under its 10 ps margin and added 23 buffers, resized none, moved
none and routed 46 nets again.

Cells
=====

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
   * - registers (9,350 scan flip-flops and the two of the reset synchronizer)
     - 9,352
     - 3,409.9
   * - logic
     - 27,114
     - 3,445.0
   * - inverters of synthesis, repair and port buffers, scan enable tree
     - 11,830
     - 638.2
   * - clock gates (448 ``ICGx1``, 599 ``ICGx2``, 33 ``ICGx5``)
     - 1,080
     - 292.2
   * - clock tree buffers (33 ``BUFx12f`` macro drivers among them)
     - 1,243
     - 245.4
   * - hold buffers (2,092 ``BUFx2``, 2 ``BUFx4``)
     - 2,094
     - 152.7
   * - spare cells
     - 494
     - 64.3
   * - well taps
     - 6,518
     - 190.1
   * - all standard cells
     - 59,725
     - 8,437.8

Utilization is 53.9% (the project's floorplan check, which passes with every
item), against 55.2% for the folded RTL on release 1.1's flow (run record
214). The hold buffers fell from 7,163 to 2,094.

Clock tree on the routed layout
===============================

``make clock_tree_slew`` and ``make clock_skew`` on the flow's extraction::

  PASS func  SS clk  13794 pins against 75 ps (SDC), worst 52.9 ps at u_solver.trace[12]$_DFFE_PP_/CLK, 0 over
  PASS func  TT clk  13794 pins against 60 ps (TT limit), worst 36.2 ps at clockgate$_382/CLK, 0 over
  PASS func  FF clk  13794 pins against 75 ps (SDC), worst 32.6 ps at clockgate$_382/CLK, 0 over
  PASS func  SS hclk 379 pins against 75 ps (SDC), worst 50.5 ps at clkbuf_0_hclk/A, 0 over
  clock_skew: min 411.1 ps, max 444.6 ps, mean 427.7 ps
  PASS clock_skew: spread 33.6 ps against 44.4 ps

The macro clock pins arrive 77.0 to 93.5 ps before the registers' mean at
SS. Shift mode reads the same tree (the slew check's shift lines equal the
functional ones).

Before this layout, two routed layouts of the same day showed faults that
the fixes above answer: one with the macro gates driving their macros
(ICGx5 at 84 to 86 ps at SS on the 25 fF pins, review row L1), and one in
which taking out the delay chains had left 33 buffers with open inputs,
which sign-off's ``structure`` check failed (review row L2).

.. figure:: release_2_0_layout.png

   Release 2.0, routed. Macros are green; each red square marks a group of
   spare cells.
