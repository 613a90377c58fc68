===================================================
215: the clock plan, judged on the tree's database
===================================================

The clock plan of the specification (section Release 2.0 layout) was built
up on the placed database of run record 214, one change at a time, by
running the clock tree stage alone on 3 or 4 threads and judging its
database with the project's slew check on the placement estimate
(``scripts/clock_slew.py --estimate``) and with the spread of the late
``clk`` arrival over every register at SS. The hold ends under 20 ps at FF
were read on each tree before repair. The final tree is that of commit
dbb4640.

Trials
======

.. list-table::
   :header-rows: 1

   * - tree
     - worst tree pin, TT
     - pins over 60 ps, SS
     - spread at SS
     - macro inputs under 20 ps of hold
   * - release 1.1's settings
     - 130.6 ps
     - 64
     - 71 ps (timer's skew)
     - 1,527
   * - buffers at most 60 um apart
     - 67.4 ps
     - 39
     - 63.4 ps
     -
   * - 40 um, and the router's long-wire repair after the tree
     - 53.0 ps
     - 54
     - 100.4 ps
     -
   * - buffers at most 40 um apart
     - 53.0 ps
     - 54 (register pins under ICGx1)
     - 38.1 ps
     - 1,527
   * - macro gates off the tree, hung by arrival afterwards
     - 62.6 ps (macro gate inputs)
     -
     - 55 ps routed
     - 399
   * - the same, on ungated nets only, with a buffer where none was near
     -
     -
     -
     - 1,211 (17 macros late by 30 to 89 ps)
   * - 40 um, gates sized, macro chains of four, ``BUFx12f`` drivers
     - 55.1 ps
     - 1 (``hclk``'s root input, 60.1 ps)
     - 39.9 ps
     - 337

The first macro trial was wrong as well as short: it let a macro gate take
its clock from a net behind another unit's gate, which would stop the macro
whenever that unit is idle. We caught it on the tap table, before any
routing. Restricted to ungated nets, the nets near the accumulator macros
all lie behind the unit's gate, and the tap by arrival left several macros
late. A step that moved the inputs of gates and leaf buffers to nets of
their own domain by arrival moved 786 inputs and changed the spread on the
estimate from 50.7 to 49.8 ps, while the timer of the slew check saw it
worse, so it was dropped too. The chain method lets the builder do the
balancing: each macro gate drives its macro's ``BUFx12f`` through four
``BUFx2`` cells (105.6 to 109.7 ps at SS) while the tree is built, and the
chain is then taken out with the buffers the builder had put on it.

The tree that was kept
======================

The tree stage reports (``clk``; of its 1,201 buffers the 132 of the macro
chains are taken out again)::

  [INFO CTS-0018]     Created 1201 clock buffers.
  [INFO CTS-0901]  Latency 406.1 - 421.8 ps, skew 15.7 ps, largest slew at a register 60.7 ps, wire 22247 um
  macro clock chains removed: 33 with 132 buffers, delay 105.6 to 109.7 ps at SS
  clock gates resized by round: 598 0
  gates 1080, mean distance from the loads' centroid 0.4 um, largest 10.2 um

The project's slew check on the tree's database (placement estimate), in
functional mode (``build/cts_judge``)::

  PASS func  SS clk  13794 pins against 75 ps (SDC), worst 58.2 ps at clkbuf_leaf_19__010460_/A, 0 over
  PASS func  TT clk  13794 pins against 60 ps (TT limit), worst 55.1 ps at clkbuf_leaf_19__010460_/A, 0 over
  PASS func  FF clk  13794 pins against 75 ps (SDC), worst 55.4 ps at clkbuf_leaf_19__010460_/A, 0 over
  PASS func  SS hclk 379 pins against 75 ps (SDC), worst 60.1 ps at clkbuf_0_hclk/A, 0 over

The register spread at SS on the same estimate is 39.9 ps (441.8 to
481.7 ps over 9,147 register clock pins, spares included). The tables of
tree pins over 60 ps, before (the folded RTL on release 1.1's settings) and
after, with each pin's net, driver, fanout and driver slew, are
``runs/clock_tree/release_2_0_trial_cts_func_SS.tsv`` and ``..._TT.tsv``
against ``release_2_0_cts_func_SS.tsv`` and ``..._TT.tsv``: 64 and 15
pins before, 1 and 0 after.

The routed layout's figures are in run record 216.
