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
tree would be collected into a separate macro tree, with no control over how early
it is clocked. The clock tree stage stops if a macro clock pin is not behind a clock
gate.

From release 2.0 the macro branches are built to come early on purpose. Each macro
gate stands beside its macro's clock pin and drives it through a ``BUFx12f``,
because the pin loads its driver with 25 fF. While the tree is built, four
``BUFx2`` cells sit between the gate and that buffer (about 108 ps at SS), so the
builder feeds the gate that much earlier, and the stage then takes the chain out.
The macros are then clocked ahead of the registers, which is what their 50 ps hold
at every input needs (specification, section Release 2.0 layout).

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
   * - slew at every tree pin
     - 75 ps at SS in both modes (``set_max_transition -clock_path``), and 60 ps at
       TT by the project's check
     - from release 2.0; release 1.1's top net reached 106 ps at TT
   * - distance between buffers
     - 40 um at most
     - splits the root nets, which ran 211 um from one ``BUFx8`` in release 1.1
   * - clock gates
     - the next size, up to ``ICGx5``, for a gate whose loads see more than 50 ps
       at SS on the placement estimate
     - about 600 of the 1,080 gates grow; the macro gates drive a ``BUFx12f``
   * - non-default rules
     - none
     - the tree is short and the clock nets route on M4 to M7 with no crowding

Clock gates
-----------

Besides the 33 macro gates, every register sits behind at least one clock gate,
except those that the specification lists (section Clock gating): a unit gate for
each of the capture, the FFT, the two lanes, the accumulator, the solver and the
fit, seven group gates in the sequencer and the AHB-Lite slave, and a gate that
synthesis infers for each register enable, nested behind the unit gate where there
is one. On the layout of run 207 that is 1,032 gates on ``clk`` (80 at the first
level, 952 behind a unit gate) and 7 on ``hclk``, and 8,057 of the 8,817 ``clk``
registers and 245 of the 273 ``hclk`` registers are gated. Of the 760 ungated
``clk`` registers, 396 are the pass-through and 354 the bank array's request and
read-select registers.

The placer leaves out nets of high fanout, so it put the FFT's unit gate 110 um
from its 1,011 loads. Before the tree is built, each gate with more than one load is
therefore moved to the centroid of its loads and legalized there, which leaves a mean
distance of 1.6 um (report ``9_clock_gates.txt``). The gate's branch of the tree
then starts where its registers are, and its enable, which comes from registers of
the same unit, stays short.

The tree builder builds through the gates and balances the gated branches against
the free ones within the same 30 ps bound. A gate reaches its registers after its
own delay and its subtree, so the gates are clocked about 200 ps before the latest
registers on ``clk`` and 100 ps on ``hclk``, and their enables have that much less
of the cycle. Sign-off times each gate's enable against its clock (the gate cell's
setup and hold checks) in both modes at every corner.

Results
-------

In release 2.0 (run records 215 to 217) the builder creates 1,201 buffers on
``clk`` and 42 on ``hclk``, and reports an insertion delay of 406 to 422 ps
at SS on the placement estimate with 15.7 ps of skew. On the routed layout
every tree pin is within 52.9 ps at SS and 36.2 ps at TT, the spread of the
``clk`` arrival over all registers at SS is 33.6 ps, and the macro clock pins
arrive 77 to 94 ps before the registers' mean at SS. Sign-off reads a clock
skew of 30.5 ps, a clock-pin slew of at most 31.8 ps at TT and port
registers within 12.0 ps of the mean, and mean arrivals of 391.9, 288.1 and
229.8 ps on ``clk`` at SS, TT and FF (162.7, 115.6 and 89.8 ps on ``hclk``).
The figures of release 1.1 follow.

The tree builder reports these figures at the slow corner on placement estimates
(run 207). The timer's figures after routing include the 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
   * - sinks (registers, clock gates and macro pins)
     - 8,850
     - 273
   * - buffers (release 1.0)
     - 1,009 (404)
     - 40 (9)
   * - insertion delay, builder (ps)
     - 365 to 384
     - 163 to 173
   * - skew, builder (ps)
     - 18.3
     - 9.7
   * - largest slew at a register (ps)
     - 61
     - 50

The gates add about 120 ps of insertion delay on ``clk`` against release 1.0 (236
to 252 ps), since most registers now sit behind two gates.

On the routed block of run 207, sign-off read a clock skew of 31.5 ps, a
clock-pin slew of at most 40.4 ps at the typical corner (limit 60 ps), and port
registers within 18.5 ps of the mean arrival (limit 30 ps). Release 1.0 (run 205)
read 19.7 ps, 43.7 ps and 8.9 ps. The port registers of the taps and the monitor
are the pass-through's, which stay ungated, so the gated branches pull the mean
away from them, and the port skew doubled while staying within its limit.

.. list-table::
   :header-rows: 1

   * - mean arrival at the registers, run 207
     - SS
     - TT
     - FF
   * - ``clk`` (ps)
     - 350.4
     - 258.4
     - 207.6
   * - ``hclk`` (ps)
     - 160.7
     - 114.6
     - 89.1

At SS the ``clk`` mean was 213.7 ps in release 1.0 (run 205), so the two levels of
gates add about 137 ps there.

The bank macros' clock pins are reached 377 to 388 ps after the ``clk`` pin at SS
(``make bank_read`` on run 207), 27 to 38 ps after the mean register, since each
macro gate adds its own delay on a branch of its own. The read path (349 ps of macro
clock to output at SS, with the derate below) loses that much of the access cycle,
and the bank-read access cycle keeps 294.3 ps of slack at its farthest bank
(``u_bank6``).

After the tree is built, the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the mean arrival of the built tree. Timing repair
then works at both corners at once: setup at SS and hold at FF, with the macro
Liberty (typical only) loaded at both. Up to release 1.1 hold was repaired to a
margin of 20 ps, because the macros ask for 50 ps of hold at every input (55 ps at
FF with the derate below) and extraction took about 10 ps of the margin that the
estimates showed. From release 2.0 the macro clocks come early, the repair offers
the RVT ``BUFx2`` alone, buffers only the ends under its margin and keeps a margin
of 10 ps at every stage (specification, section Release 2.0 layout): 2,094 hold
buffers against the 7,163 that the old settings took on the same RTL.

That loss lands mostly on the macro write pins, where the global routes overstate the
launch clock and the data wire. So after detailed routing the block is extracted and
hold at FF is read again, and only the ends still under 20 ps get a buffer. Every
other cell is locked while the new ones are legalized, and only the nets of new or
resized cells are routed again. On the layout of run 205 this took 53 buffers and
raised hold at FF from 10.7 to 17.5 ps, where a margin of 25 ps at global route had
cost 1,819 buffers for 15.2 ps. On the gated layout of run 207 it took 41 buffers
and 5 resized cells for 42 ends, and raised the flow's hold at FF from 17.4 to
20.1 ps (sign-off read 18.7 ps).

Macro derates
-------------

The three SRAM macros come with a typical Liberty view only, which the timer reads
at every corner. We scale their delays and checks to each corner by the spread that
the kit's own registers show from TT to SS and FF. ``make macro_derates`` reads the
clock-to-output, setup and hold tables of ``DFFHQNx1``, ``DFFHQNx2`` and ``SDFHx1``
to ``SDFHx4``, in RVT and LVT, at 40 ps of clock and data slew and 2.88 fF of load,
and compares the constraints with what it derives.

.. list-table::
   :header-rows: 1

   * - figure
     - SS/TT median
     - SS/TT range
     - FF/TT median
     - FF/TT range
   * - clock to output (24 arcs)
     - 1.43
     - 1.36 to 1.50 (1.35 to 1.59 over the table)
     - 0.74
     - 0.71 to 0.77 (0.67 to 0.79 over the table)
   * - setup (52 arcs)
     - 1.43
     - 1.14 to 1.71
     - 0.77
     - 0.62 to 1.00
   * - hold (18 arcs)
     - 1.43
     - 1.26 to 1.91
     - 0.98
     - 0.75 to 1.24

Setup and hold entries are a few ps, rounded in the tables, so single arcs scatter
widely, and over a whole table their ratios run from below zero to 3.7. We therefore
take the median for the checks and leave out entries under 5 ps at TT.

.. list-table::
   :header-rows: 1

   * - corner
     - late delay
     - early delay
     - setup check
     - hold check
   * - SS
     - 1.60
     - 0.90
     - 1.60
     - 1.60
   * - TT
     - 1.10
     - 0.90
     - 1.10
     - 1.10
   * - FF
     - 1.10
     - 0.67
     - 1.10
     - 1.10

At SS the late delay covers the largest clock-to-output ratio of the whole table
(1.585), and the largest at the reading point with the cells' own 5% on top (1.57).
The checks take the median with the 10% that a typical-only view gets (1.57), and
share the rounded 1.60. At FF the early delay covers the smallest ratio of the table
(0.673) and the smallest at the reading point less 5% (0.672). The other side of
each corner keeps the 10% that sign-off asks of a typical-only view, which is
pessimistic there, since a macro is slower than typical at SS and faster at FF. The
kit's hold at FF is close to its hold at TT (median 0.98), so the FF hold check also
keeps 10%.

Note that OpenSTA scales a setup check by the late ``-cell_check`` derate and a hold
check by the early one, so the hold factor is above 1. A derate on the cell delays
alone leaves the macros' 50 ps checks unscaled.

The constraints take the corner from the names of the Liberty files read. Where a
session holds several, as in timing repair, setup takes the slowest corner's factors
and hold the fastest corner's, so repair sees the 55 ps hold check of FF at the
macro pins. The 80 ps check at SS is seen at sign-off only. It grows with the
registers and wires around it, and kept 58 ps on the release 1.0 layout.

.. list-table::
   :header-rows: 1

   * - release 1.0 layout, functional mode
     - 10% on delays
     - derived factors
   * - setup at SS, worst (not at a macro)
     - 34.8 ps
     - 34.8 ps
   * - setup at SS, bank read from ``u_bank0``, the worst bank
     - 430.4 ps
     - 321.4 ps
   * - setup at SS, worst at a macro input
     - 382.3 ps
     - 352.3 ps
   * - hold at SS, worst at a macro input
     - 88.0 ps
     - 58.0 ps
   * - hold at TT, worst at a macro input
     - 44.4 ps
     - 39.4 ps
   * - hold at FF, worst at a macro input (``u_acc5`` write address)
     - 17.5 ps
     - 12.5 ps

Scan enable tree
----------------

``scan_en`` reaches nearly every register too, as the SE pin of the 9,088 scan
flops and the test enable of the 1,039 clock gates, but it is held in functional
operation and changes only while the chains shift at 100 MHz. The flow constraints
bound it by the shift period (see "Constraints", section "Test controls in the
flow"), so its tree only has to meet the electrical limits. The scan stitch
stage hangs the SE pins on ``BUFx4f`` buffers, 24 to a buffer, and the gate enables
6 to a buffer, with a second level of ``BUFx12f``. repair_design then sizes the
tree and may string some leaf buffers behind one another, and after that the nets
below the ``scan_en`` port are marked dont_touch. The later timing repairs gain
nothing on this tree, and when it was left to them they rebuilt it into chains up
to 16 buffers deep, with a third more buffers.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` tree
     - release 1.0, ``clk`` budget
     - shift bound, tree kept, before the gates
     - run 207, with 1,039 gate enables
   * - buffers and inverters
     - 421
     - 406
     - 607
   * - area (um2)
     - 43.0
     - 42.5
     - 57.1
   * - LVT cells
     - 143
     - 2
     - 0
   * - levels
     - 9
     - 7
     - 7
   * - latest arrival at an SE pin, SS (ps)
     - 792
     - 1,189
     - not read
   * - worst slew in the tree, SS (ps)
     - 183
     - 141
     - not read
   * - leakage at TT (uW)
     - 0.40
     - 0.10
     - 0.1

The area is about 0.5% of the standard-cell area before the gates and 0.7% with
them (``scripts/test_control_trees.tcl``). It is set by the load, about 9.3 pF
of SE pins alone before the gates, which has to be driven within the Liberty
slew limit of 320 ps, and not by timing. Since ``scan_en`` does not switch in
functional operation, the tree draws leakage only. ``test_mode`` drives just the
reset mux (``u_reset_mux``), behind one port buffer.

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
pin shapes of each net. On the first routed block (run 204) that power was 71.1 mW at
the typical corner (48.3 mW of it in the macros, the specification's 37.5 mW
included), and the worst drop was 1.45 mV, 0.21% of the supply. A static drop grows
in proportion to the current, so the bound of 0.37 W would give about 1.3%, within the
limit.

Clock gating took the standard cells' share of that power from 22.6 to 8.7 mW, and
more still while no run is active, where the project's own idle measurement (Project
checks, section Idle power) applies to both layouts:

.. list-table::
   :header-rows: 1

   * - power at TT (mW)
     - release 1.0 (run 205)
     - gated (run 207)
   * - sustained workload, sign-off
     - 70.9
     - 57.0
   * - of which clock tree, registers, logic, leakage
     - 4.6, 13.4, 4.6, 2.7
     - 2.9, 3.4, 2.5, 2.7
   * - idle, own measurement
     - 61.6
     - 42.4
   * - idle without the specification's 37.5 mW for the macros
     - 24.1
     - 4.9

The drop of run 207 is 1.25 mV, 0.18% of the supply.
