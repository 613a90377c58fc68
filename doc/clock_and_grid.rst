=======================================
Gibbon-SKE clock trees and power grid
=======================================

The block has two clock trees and one power grid. ``clk`` clocks about 8,800
registers and the 21 SRAM macros, and ``hclk`` about 270 registers of the AHB-Lite
slave in the south-east corner. The grid is a mesh from the cell rails on M1 and M2
up to the supply pins on M8 and M9.

Clock trees
===========

Plan
----

``clk`` enters on M7 at the middle of the south edge below the datapath
(x = 99.6 um), where most of its registers sit, and its tree is rooted at that pin.
``hclk`` enters on the south edge of the east strip (x = 210.1 um) and gets a small
tree of its own. The two clocks are asynchronous, so their trees are not balanced
against each other.

Every macro clock pin is driven by its own integrated clock gate
(``ICGx1_ASAP7_75t_R`` in ``ske_clock_gate``), one for each single-port macro and one
for each port of the 1R1W macros, 33 in all. The tree builder therefore meets each
macro only as the single load of a gated branch, and it balances that branch against
the registers of the same tree. Note that a macro clock pin driven straight from the
tree would be collected into a separate macro tree, and the macros would then be
clocked well before the registers that talk to them. The clock tree stage stops if a
macro clock pin is not behind a clock gate.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - clock wire estimate
     - M5 (19 ohm/um)
     - the tree is routed on M4 to M7, and the platform's default clock value
       (51 ohm/um) overstates the insertion delay by about half
   * - buffers
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` in LVT, ``BUFx16f``
       at the root
     - LVT keeps the insertion delay short, and SLVT is kept for data paths
   * - skew bound
     - 30 ps
     - keeps the builder from spending skew on data paths, so the registers at the
       ports stay near the mean arrival that the port budgets count from
   * - slew at register pins
     - 60 ps at SS
     - the clock pin slew limit is 60 ps at the typical corner, so SS leaves margin
   * - non-default rules
     - none
     - the tree is short and the clock nets route on M4 to M7 with no crowding

Results
-------

The tree builder reports these figures at the slow corner on placement estimates.
The timer's figures after routing include the 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
   * - sinks (registers and clock gates)
     - 8,839
     - 273
   * - buffers
     - 404
     - 9
   * - levels
     - 6
     - 2
   * - insertion delay, builder (ps)
     - 236 to 252
     - 100 to 102
   * - skew, builder (ps)
     - 16
     - 1.3
   * - largest slew at a register (ps)
     - 60
     - 30
   * - register latency after routing at SS, derated (ps)
     - 201 (earliest macro pin) to 261
     - 82 to 101

On the routed block, sign-off read a clock skew of 18 ps, a clock pin slew of at most
41 ps at the typical corner (limit 60 ps), and port registers within 7.3 ps of the
mean arrival.

The clock gates sit about 100 ps ahead of the last registers, since the gate adds
that much before the macro pin. The macros are clocked 40 to 60 ps before the latest
registers, which gives the read path (about 240 ps of macro clock to output) a little
more of the access cycle and costs the capture of the address at the macro the same.

After the tree is built, the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the mean arrival of the built tree. Timing repair
then works at both corners at once: setup at SS and hold at FF, with the macro
Liberty (typical only) loaded at both. Hold is repaired to a margin of 20 ps, because
the macros ask for 50 ps of hold at every input and extraction takes about 10 ps of
the margin that the estimates show.

That loss lands mostly on the macro write pins, where the global routes overstate the
launch clock and the data wire. So after detailed routing the block is extracted and
hold at FF is read again, and only the ends still under 20 ps get a buffer. Every
other cell is locked while the new ones are legalized, and only the nets of new or
resized cells are routed again. On the layout of run 205 this took 53 buffers and
raised hold at FF from 10.7 to 17.5 ps, where a margin of 25 ps at global route had
cost 1,819 buffers for 15.2 ps.

Power grid
==========

Straps
------

The grid is one mesh over the whole core, with a second grid over the macros that
picks up their M4 supply bars.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - connects to
   * - M1, M2
     - horizontal
     - 0.018
     - every row (0.27)
     - the cells
   * - M5
     - vertical
     - 0.12
     - 1.35
     - M2, through stacked V2 to V4
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - M5
   * - M7
     - vertical
     - 0.544
     - 5.4
     - M6, vias at a cut pitch of 78 nm
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - M7, cut pitch 78 nm; block supply pins
   * - M9
     - vertical
     - 1.6
     - 10.8
     - M8, cut pitch 114 nm; block supply pins
   * - M5 over each macro
     - vertical
     - 0.12
     - 2.16
     - the macro's M4 bars and the M6 mesh

The cut pitches above M6 are wider than the via generator's default because the
default via arrays break the V6 and V8 spacing rules of the DRC deck.

Drop estimate
-------------

The specification limits the static drop to 3% of the supply on each rail (21 mV at
the nominal 0.7 V), with 1.5 mW for each single-port macro and 2.0 mW for each 1R1W
macro at full activity. The macros then draw

   9 x 1.5 mW + 12 x 2.0 mW = 37.5 mW,

which comes on top of their Liberty power and of the standard cells. We sized the grid
for a bound of 0.37 W, with every register clocked at 1.125 GHz and its data toggling
at 20%, plus the macros at their Liberty power and the figures above. That is 0.53 A
at 0.7 V, or about 19 mA for each 1,000 um2 of core.

Most of the drop lies between the M5 straps and the cells, in the M2 rails and the
stacked vias from M2 to M5, and it falls with the square of the M5 pitch until the
vias dominate. At the bound, the grid stage's own analysis gave 12% of the supply at
an M5 pitch of 5.4 um, 3.7% at 2.7 um and 2.0% at 1.35 um, so we use 1.35 um. The
upper layers take little, since their straps are wide and the supply enters over the
whole length of the M8 and M9 straps, which hold the block pins.

A macro's current enters over its M4 bars, which the macro grid picks up with four M5
pairs per macro and joins to the M6 mesh at every crossing. A 1R1W macro draws about
3 mA at full activity, spread over some 50 such crossings, so the macro grid adds
little to the drop of the core mesh.

Sign-off measures the drop at the power of the sustained workload, fed over the 24 M9
pin shapes of each net. On the first routed block that power was 70.9 mW at the
typical corner (48.3 mW of it in the macros, the specification's 37.5 mW included),
and the worst drop was 1.7 mV, 0.24% of the supply. A static drop grows in proportion
to the current, so the bound of 0.37 W would give about 1.3%, within the limit.
