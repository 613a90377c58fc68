==========================================================
214: the folded RTL through the old flow, and its budget
==========================================================

Release 2.0 starts from the RTL of commit 163db9b, in which the ECO's
patches of releases 1.2 and 1.3 are folded in (the ``BAND`` floor). We ran it
through release 1.1's flow unchanged, in the working build on 8 threads,
first to placement and then to the routed layout, to read the cell counts,
the placed timing and what the old tree and hold repair would cost. The
figures of this record come from that build and are the basis of the plan's
budget (specification, section Release 2.0 layout).

Synthesis and placement
=======================

Synthesis reports the cell classes of the folded netlist::

  Note: [FLOW-040] 45345 cells, 9352 of them registers, area 13511.9; the clock of 889 ps is met with 2 ps to spare
  sequential         9352       2728.3
  clock_gate         1081        283.7
  combinational     25792       3347.7
  inverter           9044        403.2
  macro                21       6742.1

One inferred clock gate (``clockgate$_594``) drives nothing: synthesis split
an enable group over several gates and then merged the registers of one.
It would stop the tree builder with a division by zero, and it serves no
function, so the floorplan stage now removes any gate without loads, which
leaves 45,344 cells.

The placed design (stage 8) with scan swapped in and the chains stitched::

  cells                   55247
  cell area              7913.1 um2
  utilization              52.1 %
  setup wns               72.72 ps
  hold wns                -4.70 ps

Placed timing at SS, with scan flip-flops, clock gates, OCV and
uncertainty, is met by 72.7 ps (8% of the period) on ideal clocks, so the
RTL needs no change for timing. The simplification of the accumulator that
the ECO's shape allows was not taken, because placement shows no need.

The old flow to the routed layout
=================================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's flow on the folded RTL
   * - hold buffers (stage 10, 11 and the hold ECO)
     - 7,163 (4,623 ``BUFx2``, 2,540 ``BUFx4``)
   * - utilization after routing (the placer's figure)
     - 55.2%, over the band
   * - setup at SS, hold at FF (flow extraction)
     - +23.6 ps, +20.1 ps
   * - worst clock-tree pin on the tree stage's estimate, TT
     - 130.6 ps at ``clkbuf_2_3__f_clk/A``, 15 pins over 60 ps
   * - tree pins over 60 ps at SS on that estimate
     - 64 (9 buffer inputs, 7 gates, 47 register clock pins)

The hold repair took most of the growth. Following each hold buffer to the
pins it serves::

  2414 BUFx2 -> scan input (SI)      545 BUFx4 -> scan input (SI)
   490 BUFx2 -> register D            386 BUFx4 -> register D
   460 BUFx2 -> logic                 746 BUFx4 -> logic

and on the tree stage's database, before any repair, 4,092 ends had less
than 20 ps of hold at FF: 2,323 scan inputs (158 under zero), 1,527 macro
inputs (1,173 under zero, the worst -57 ps) and 242 data inputs. The
router's hold repair also buffered ends that met the margin, since it was
called without its option for ends under the margin alone (the hold ECO
stage already used it).

Diagnosis and what followed
===========================

- Hold buffers: the repair is given the RVT ``BUFx2`` alone and only ends
  under the margin, and the margin falls from 20 to 10 ps, since 2,165 of
  the scan inputs met hold by 0 to 20 ps. The macro inputs need the macro
  clocks earlier (run record 215).
- Clock tree: the top nets run far from one driver, so the tree gets a
  clock-path limit and a buffer distance (run record 215).

Not run here: sign-off. The cases, bench and mutants on the folded RTL were
run by ``signoff run --only lock,design,bench`` (band error 4, 5,632
cycles) and by the mutant draw recorded in the test plan.
