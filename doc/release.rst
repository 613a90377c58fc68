========
Releases
========

Release 4.0, not signed off
===========================

Release 4.0 is the four-lane part: the RTL at ``LANES`` = 4, with a frame
pair every 5,120 cycles, on an outline of its own (die 295.488 x 123.120
um) that keeps release 3.0's pins, pin order and macros (specification,
section Release 4.0 four-lane part). It is laid out from the RTL with the
run-control mend (commit 6cf8f84) and judged by
``signoff/gibbon_ske_lanes4_1250.toml`` and ``signoff/gibbon_ske_lanes4.toml``
(run record 226). Both give SIGNOFF OPEN: 28 checks pass, and the mutant
draw over the whole design catches 25 of 30 where 26 are needed, which
stands on the pending list. The register map, revision 0x03 and every
latency are release 3.0's, and ``ID`` reports 4 lanes. The hand-off views
are in ``views/lanes4/`` with the pin table ``doc/pin_table_lanes4.rst``.

Release 3.1, not signed off
===========================

Release 3.1 is the two-lane part laid out from the same RTL on release
3.0's outline, with release 3.0's pins and pin table and new views in
``views/``. Both configurations, ``signoff/gibbon_ske_1250.toml`` and
``signoff/gibbon_ske.toml``, give SIGNOFF OPEN for the same mutant miss
(run record 226).

Changes from release 3.0, in both parts
---------------------------------------

For software: two cases of block acceptance now behave as the interface
document says (Capture and block acceptance, Run control).

- A start written right after an ``hresetn`` abort is accepted only once
  the aborted run's frame pair, solve or fit has finished. Release 3.0
  accepted it at once, and the new run then dropped a block pair and
  reported it in ``STATUS[31:16]``, with a longer ``RUN_CYCLES``.
- Capture takes no block once the run's last block pair is complete. In
  release 3.0 a frame mark or block pair that came while that pair waited
  for its stage 1 was counted as a drop.

The results of a run were right in release 3.0 in both cases. Nothing else
changes for software.

For chip integration: new cells, clock tree and timing models in both
parts, with the same ports, pins and pin order. The ``clk`` insertion of
the SS model is 376.88 ps at two lanes (363.78 ps in release 3.0) and
379.03 ps at four, which the chip's reset bounds take (integration notes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0, 1.25 GHz (1.125 GHz)
     - release 3.1, 1.25 GHz (1.125 GHz)
     - release 3.0, 1.25 GHz
   * - setup slack at SS, ``func`` and ``shift``
     - +25.0 ps (+113.9 ps), +7.41 ns
     - +27.3 ps (+116.2 ps), +7.35 ns
     - +31.9 ps, +7.38 ns
   * - hold slack at FF (SS)
     - +12.6 ps (+31.2 ps)
     - +12.7 ps (+29.4 ps)
     - +13.1 ps (+27.8 ps)
   * - clock skew, port skew, clock-pin slew at TT
     - 29.8 ps, 13.1 ps, 42.2 ps
     - 31.3 ps, 11.7 ps, 32.8 ps
     - 34.2 ps, 11.5 ps, 35.6 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 365.4, 269.4, 215.6 ps
     - 378.5, 275.4, 217.8 ps
     - 350.6, 258.1, 206.1 ps
   * - power at TT, sustained workload
     - 61.23 mW (59.14 mW)
     - 59.62 mW (57.69 mW)
     - 59.94 mW
   * - leakage; static drop
     - 2.75 mW; 0.19%
     - 2.74 mW; 0.19%
     - 2.74 mW; 0.22%
   * - cells synthesized, placed; utilization
     - 55,496; 66,125; 51.71%
     - 44,585; 53,997; 54.07%
     - 44,529; 54,686; 54.4%
   * - frame pairs a second
     - 244,141 (219,727)
     - 221,946 (199,751)
     - 221,946

Release 3.0
===========

Release 3.0 is a new layout of ``gibbon_ske`` from the RTL that serves two
speed grades: 1.25 GHz (``clk`` at 800 ps, 160 GBd divided by 128) and
1.125 GHz (888.9 ps). The layout is built at 800 ps and signed off on
``signoff/gibbon_ske_1250.toml`` and, on the same layout with its own
constraints, on ``signoff/gibbon_ske.toml`` (specification, section Release
3.0 speed grade). Release 2.1's abort interrupt is in the RTL as ordinary
slave registers. Its RTL freeze is commit 118eb1f.

Both whole sign-off runs give SIGNOFF PASS with 29 checks (run record 223,
working build), and every project check passes on the layout.
``make signoff`` in a clean clone of
commit 45bd890 rebuilt the layout byte for byte and passed every step with the
same figures in 96.4 minutes, both configurations giving SIGNOFF PASS, and
``signoff run signoff/gibbon_ske_1250.toml --release`` on that build passed
(run record 224). Release 3.0's commit is 45bd890, and its RTL has the two
faults in block acceptance that release 3.1 mends.

Releases 2.0 and 2.1 are built and signed off from commit 605f578
(``make signoff`` and ``make metal-eco-release`` in a clean clone); run record
221 is their clean-clone run, and their sections below are unchanged. The
make targets, patches, views and configurations that they name are those of
that commit.

Changes from release 2.1
------------------------

For software: nothing but the time of a run. The register map, the orders
of the interface document and revision 0x03 are release 2.1's, in both
grades. A frame pair still takes 5,632 ``clk`` cycles, so a run takes 0.9
of its time at 1.25 GHz (4.5 us a frame pair, 221,946 frame pairs a second
against 199,751).

For chip integration:

- One block for both grades: ports, pins, pin order, outline and macro
  places are release 2.1's, and the pin table is unchanged. The cells, the
  clock tree and the timing models are new.
- The 1.25 GHz grade's port budgets keep the neighbours' share of the cycle:
  360 ps for the tap inputs and 319.5 ps for the monitor outputs (45.0% and
  39.94%). The AHB-Lite and ``irq`` budgets and the fabric clock are
  unchanged.
- The ``clk`` insertion in the SS model is 363.78 ps (403.41 ps in release
  2.0 and 2.1), which the chip's reset bounds take (integration notes,
  section Crossing bounds at the top). The mean ``clk`` arrival at the
  registers is 350.6, 258.1 and 206.1 ps at SS, TT and FF.
- Hand-off SDC files for both grades' functional mode and the shared shift
  mode at each corner; one set of LEF and timing models serves both grades.
- Power at TT on the sustained workload is 59.94 mW at 1.25 GHz and
  57.98 mW at 1.125 GHz (57.66 mW in release 2.1), and with no run active
  43.25 and 42.96 mW. Leakage is 2.74 mW, with 1.4% of the cells SLVT.
  Static drop 0.22%.
- Hold at FF is +13.1 ps at sign-off, so the block keeps 3 to 7 ps after the
  4 to 6 ps that flat chip timing can take from a block's inner hold.
- The two abort registers are ordinary gated, resettable and scanned slave
  registers: chain 7 holds 283 flip-flops (281 in release 2.1) and the spare
  registers are all free again. 38 spare groups remain for metal-only fixes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0, 1.25 GHz
     - release 3.0, 1.125 GHz
     - release 2.1
   * - setup slack at SS, ``func`` and ``shift``
     - +31.9 ps, +7.38 ns
     - +120.8 ps, +7.38 ns
     - +45.8 ps, +7.27 ns
   * - hold slack at FF (SS)
     - +13.1 ps (+27.8 ps)
     - +13.1 ps (+27.8 ps)
     - +9.0 ps (+28.2 ps)
   * - clock skew, port skew, clock-pin slew at TT
     - 34.2 ps, 11.5 ps, 35.6 ps
     - the same
     - 30.5 ps, 12.0 ps, 31.8 ps
   * - clock skew over all ``clk`` registers at SS (target 40.0 ps)
     - 35.9 ps
     - the same
     - 33.6 ps (target 44.4 ps)
   * - worst clock-tree pin at SS, TT, FF
     - 55.9, 42.8, 38.2 ps
     - the same
     - 52.9, 36.2, 32.6 ps
   * - hold buffers
     - 2,683
     - the same
     - 2,094
   * - SLVT, LVT, RVT
     - 1.4%, 28.2%, 70.4%
     - the same
     - 0%
   * - cells synthesized, placed; utilization
     - 44,529; 54,686; 54.4%
     - the same
     - 45,324; 53,207; 53.9%
   * - power at TT, sustained workload; with no run active
     - 59.94 mW; 43.25 mW
     - 57.98 mW; 42.96 mW
     - 57.66 mW; 42.94 mW
   * - static drop
     - 0.22%
     - 0.20%
     - 0.18%
   * - bank read margin at SS (farthest bank)
     - +275.0 ps (``u_bank0``)
     - 
     - +367.3 ps (``u_bank2``)
   * - coverage; mutants (all, control)
     - 99.6%, 98.4%; 86.7%, 75.0%
     - the same
     - 99.6%, 98.4%; 86.7%, 75.0%
   * - frame pairs a second
     - 221,946
     - 199,751
     - 199,751

Release 2.1
===========

Release 2.1 adds an interrupt for a run that the main reset aborts: ``IRQ[1]``
(abort pending), ``CONTROL[2]`` (its enable) and revision 0x03 (interface
document, sections Registers and Run control; review row S30). The block's
base layers were drawn, so the change is made as a metal-only fix on
release 2.0's routed database, from 11 of its spare cells (ECO document,
section Release 2.1 metal fix). No cell is added, removed, resized or moved,
and only M1 to M4 and the vias V1 to V3 change.

``make metal-eco`` rebuilds release 2.0's layout and applies the fix as
scripted stages, and ``signoff/gibbon_ske_metal_eco.toml`` signs it off
against the same limits, with the frozen table and goals of the plan. The
whole sign-off gives SIGNOFF PASS with 30 checks (run record 219), and the
project's checks pass on the fixed layout. Further DRC draws cover every
window with new wire (run record 220). ``make signoff`` in a clean clone of
commit 605f578 built both releases, gave SIGNOFF PASS on both configurations
and passed all 24 steps in 122 minutes, and ``signoff run
signoff/gibbon_ske_metal_eco.toml --release`` on that build passed (run
record 221). Release 2.1's commit is 605f578, and later commits change
documents only.

Changes from release 2.0
------------------------

For software:

- ``IRQ[1]`` is set at the ``hclk`` edge at which busy clears because
  ``rst_n`` was asserted during a run, and cleared by writing 1 to it. A set
  wins over a clear in the same cycle, and ``hresetn`` clears it.
- ``CONTROL[2]`` enables it: ``irq`` = ``CONTROL[1]`` AND (``IRQ[0]`` OR
  (``IRQ[1]`` AND ``CONTROL[2]``)).
- ``ID[15:8]`` reads 0x03.
- Software written for revision 0x02 sees the same ``irq`` and results,
  provided that it writes 0 to ``CONTROL[31:2]`` and tests ``IRQ[0]`` alone.

For chip integration:

- Ports, pins, pin order, outline, cells and placement are release 2.0's,
  and the pin table is unchanged. New timing models and abstract in
  ``views/release_2_1/``. The ``irq`` arc now also starts at the two new
  registers: its clock-to-output at SS is 293.3 ps (289.1 ps in release
  2.0), and ``hrdata[1]``, ``[2]`` and ``[8]`` pass one more gate.
- Two more ``hclk`` sinks: ``spare_4_flop0`` and ``spare_4_flop1`` moved from
  a ``clk`` leaf to the free ``hclk`` leaf ``clknet_leaf_9_hclk``. They have
  no reset pin and are cleared through their data input on an ``hclk`` edge
  while ``hresetn`` is low, which the minimum ``hresetn`` length covers.
- Both registers are ungated and on no scan chain; the chains keep their
  lengths. Their faults are covered by the functional tests only.
- Timing, power and skew are release 2.0's within rounding (table below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - setup slack at SS, ``func`` and ``shift``
     - +45.8 ps, +7.27 ns
     - +45.8 ps, +7.39 ns
   * - hold slack at FF (SS)
     - +9.0 ps (+28.2 ps)
     - +9.0 ps (+28.2 ps)
   * - worst new path: setup at SS, hold at FF
     - +327.7 ps (``hrdata[1]``), +17.6 ps (``spare_4_flop0``)
     -
   * - clock skew, port skew, clock-pin slew at TT
     - 30.5 ps, 12.0 ps, 31.8 ps
     - 30.5 ps, 12.0 ps, 31.8 ps
   * - power at TT, sustained workload
     - 57.66 mW (clock network 3.53 mW)
     - 57.66 mW (3.53 mW)
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 32
     -
   * - spare cells used, left
     - 11 in groups 4, 5, 11 and 12; 445
     - 0; 456
   * - coverage, mutants
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.4%; 86.7%, 75.0%

Release 2.0
===========

Release 2.0 is a new layout of ``gibbon_ske`` from the RTL, on the outline,
macros, pins and pin order of the earlier releases and at ``LANES`` = 2. The
``BAND`` floor (specification, section Out-of-band pairs), which releases
1.2 and 1.3 carried as ECOs on release 1.1's routed database, is part of the
RTL, testbench and constraints, with the function of release 1.2. The layout
follows the plan of the specification (section Release 2.0 layout): a clock
tree built to a clock-path slew limit at SS, macro clocks ahead of the
registers, a skew target and spare cells. Its RTL freeze is commit 163db9b.

The whole sign-off of the layout gives SIGNOFF PASS with 29 checks (run
record 217, commit a6b344e's flow in the working build), and every project
check passes on it. ``make signoff`` in a clean clone of commit cee1e7f
passed every step with the same figures in 73.5 minutes, and ``signoff run
--release`` on that build passed (run record 218).

Releases 1.1 to 1.3 are built and signed off from commit dd8cdcf
(``make signoff`` and ``make release`` in a clean clone); run record 213 is
their last clean-clone run, and their sections below are unchanged. The
make targets, ECO document and configurations that they name are those of
that commit.

Changes from release 1.3
------------------------

For software: none. The registers are release 1.2's: ``FRAMES[19:16]`` is
``BAND``, and ``ID[15:8]`` reads 0x02.

For chip integration:

- Ports, pins, pin order, outline and macro places are unchanged, and the
  pin table equals release 1.3's. The cells and the clock tree are new.
- New timing models and LEF abstract in ``views/``. The ``clk`` insertion
  in the SS model is 403.41 ps (350.45 ps in release 1.1), so the chip's
  reset bounds take the new value (integration notes, section Crossing
  bounds at the top). The mean ``clk`` arrival at the registers is 391.9,
  288.1 and 229.8 ps at SS, TT and FF.
- Every clock-tree pin is within 75 ps at SS, TT and FF in both modes and
  within 60 ps at TT, clock skew is 30.5 ps (sign-off) and the spread over
  all ``clk`` registers 33.6 ps at SS. The macro clock pins are clocked 77
  to 94 ps before the registers' mean at SS, on purpose.
- Power at TT on the sustained workload is 57.66 mW (57.10 mW in release
  1.3), 48.34 mW of it in the macros and 3.53 mW in the clock network, and
  42.95 mW with no run active. Static drop 0.18%.
- 38 groups of spare cells (two ``DFFHQNx1``, two ``INVx2``, ``NAND2x1``,
  ``NOR2x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1``, ``FAx1`` and
  ``BUFx2`` each, with a ``TIELOx1``) for metal-only fixes; see the
  integration notes, section Spare cells.
- Scan chains hold 1,295 or 1,296 flip-flops on ``clk`` and 281 on
  ``hclk``; the 76 spare registers are on no chain.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3
     - release 1.1
   * - setup slack at SS, ``func`` and ``shift``
     - +45.8 ps, +7.39 ns
     - +28.8 ps, +7.42 ns
     - +41.8 ps, +7.38 ns
   * - hold slack at FF
     - +9.0 ps
     - +9.0 ps
     - +18.7 ps
   * - clock skew, clock-pin slew at TT, worst tree pin at TT
     - 30.5 ps, 31.8 ps, 36.2 ps
     - 90.6 ps, 42.9 ps, 106.4 ps
     - 31.5 ps, 40.4 ps, 103.7 ps
   * - power at TT, sustained workload; with no run active
     - 57.66 mW; 42.95 mW
     - 57.097 mW; 42.42 mW
     - 57.0 mW; 42.4 mW
   * - cells placed (without taps), cell area, utilization
     - 53,207, 8,247.6 um2, 53.9%
     - 57,222, 8,514.4 um2, 54.85%
     - 55,979, 8,358 um2, 54.3%
   * - static drop
     - 0.18%
     - 0.18%
     - 0.18%
   * - DRC deck, router violations
     - none on 68 of 336 windows, 122,047 markers unjudged; 0
     - none on 68 of 336 windows, 124,291 markers unjudged; 0
     - none on 68 of 336 windows, 121,087 markers unjudged; 0
   * - bank-read access cycle at SS, farthest bank
     - +367.3 ps, ``u_bank2``
     - +291.5 ps, ``u_bank6``
     - +294.3 ps, ``u_bank6``
   * - coverage, mutants (all, control)
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.3%; 86.7%, 70.0%

Release 1.3's figures are run record 212's, release 1.1's run record 207's.

Open items
----------

- Both mutant bars are met exactly; the survivors are answered in the test
  plan.
- Hold at FF is +9.0 ps on a scan shift path, with the flow's 10 ps hold
  margin.
- Release 1.1's other items below stand (``LANES`` = 4, crossing bounds
  outside the models, checkers outside sign-off's bench, macros with
  typical-only views).

Release 1.3
===========

Release 1.3 is release 1.2's routed layout after the recovery ECO of the ECO
document (section Recovery ECO 2): cells with slack take a smaller or
regular-Vt cell in their own sites, and hold buffers that their paths no
longer need are removed. Function, pins, outline, placement and clock tree
are release 1.2's, and ``make`` still builds releases 1.1 and 1.2 exactly.
The recovery's scripts are those of commit 19dae67, and its figures come
from run record 212, the whole sign-off of ``signoff/gibbon_ske_eco2.toml``
in the working build, unless another source is named; ``make signoff`` in a
clean clone repeats them (run record 213).

Every sign-off check and every project check passes on release 1.3 but one
goal: power is 57.097 mW at TT against the plan's 57.09 mW. That goal is
listed in ``signoff/pending``, so sign-off gives SIGNOFF OPEN and the
release bars fail on it. Release 1.3 is therefore not signed off in full.
The recovery gave back 76.2 um2 and 0.017 mW, which brings utilization from
55.12% to 54.85%, inside the floorplan's band. Two attempts at a larger
recovery lost worst slack where the router moved untouched wires (run
record 212), so release 1.3 is the first build.

Changes from release 1.2
------------------------

For software: none. The function is release 1.2's, and ``ID[15:8]`` still
reads 0x02.

For chip integration:

- Ports, pins, pin order, outline and macro places are unchanged, and no
  cell has moved. 3,701 cells have another size or flavour in their own
  sites and 338 hold buffers are gone; no cell was added.
- The clock tree is release 1.2's. Clock skew is 90.6 ps, port register
  skew at SS 14.6 ps on ``clk`` and 31.2 ps on ``hclk``, clock-pin slew
  42.9 ps at TT.
- New hand-off views in ``views/``: the timing models change with the new
  cells (worst setup +28.8 ps at SS, hold +9.0 ps at FF), the LEF abstract
  and the pin table do not.
- Power at TT on the sustained workload is 57.10 mW (57.11 in release 1.2),
  and 42.42 mW with no run active, as before.
- One clock-tree net is over 60 ps at TT on every release, as it was
  (review row S27, open items).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
     - release 1.1
   * - setup slack at SS, ``func`` and ``shift``
     - +28.8 ps, +7.42 ns
     - +27.7 ps, +7.54 ns
     - +41.8 ps, +7.38 ns
   * - hold slack at FF
     - +9.0 ps
     - +8.8 ps
     - +18.7 ps
   * - clock skew, clock-pin slew at TT
     - 90.6 ps, 42.9 ps
     - 91.7 ps, 42.9 ps
     - 31.5 ps, 40.4 ps
   * - power at TT, sustained workload; with no run active
     - 57.097 mW; 42.42 mW
     - 57.114 mW; 42.42 mW
     - 57.0 mW; 42.4 mW
   * - cells placed, cell area, utilization
     - 57,222, 8,514.4 um2, 54.85%
     - 57,560, 8,590.5 um2, 55.12%
     - 55,979, 8,358 um2, 54.3%
   * - ECO changes: added, removed, resized, moved; nets routed again
     - 0, 338, 3,701, 0; 6,460
     - 1,665, 84, 0, 0; 5,687
     -
   * - static drop
     - 0.18%
     - 0.18%
     - 0.18%
   * - DRC deck, router violations
     - none on 68 of 336 windows, 124,291 markers unjudged; 0
     - none on 68 of 336 windows, 123,986 markers unjudged; 0
     - none on 68 of 336 windows, 121,087 markers unjudged; 0
   * - bank-read access cycle at SS, farthest bank
     - +291.5 ps, ``u_bank6``
     - +291.3 ps, ``u_bank6``
     - +294.3 ps, ``u_bank6``
   * - coverage, mutants (all, control)
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.3%; 86.7%, 70.0%

Release 1.2's figures are run record 210's, release 1.1's run record 207's.

Open items
----------

- Power misses the recovery's goal by 0.007 mW (``signoff/pending``): the
  plan counted a resized cell's switching power as recoverable.
- The top net of the ungated ``clk`` tree is over 60 ps at TT at its four
  loads (106.4 ps worst), and ICGx1 gates reach 69 ps at SS. The next full
  layout needs a clock-path limit in its constraints and a tree built to it
  at SS (run record 212).
- Release 1.2's items below stand, apart from its utilization.

Release 1.2
===========

Release 1.2 is release 1.1's layout with the ``BAND`` floor of the
specification (section Out-of-band pairs) added as a functional ECO. The
RTL, constraints and scripts of release 1.1 are unchanged (release 1.1 is
commit 4903f47) and ``make`` still builds its routed database; the ECO's
patches in ``eco/`` and its scripted steps (``doc/eco.rst``) turn that
database into release 1.2's. Release 1.2 is built from commit 8eda43c, and
its figures come from run record 210, the whole sign-off of
``signoff/gibbon_ske_eco1.toml`` with ``--record`` in the working build,
unless another source is named.

The sign-off command passes on release 1.2: that run gives SIGNOFF PASS with
30 checks, ``make signoff`` in a clean clone of commit 860a7a7 repeated both
whole sign-offs with SIGNOFF PASS and the same figures, and ``signoff run
--release`` on the ECO configuration passed on that build (run record 211).
The project's floorplan check fails on it, with the utilization at 55.1%
over its band of 50 to 55% (listed in ``signoff/pending``), so that
``make signoff`` ended with 18 steps passed and 1 failed. Release 1.2 is
therefore not signed off in full; release 1.3 brings the utilization into the
band.
The first ECO layout (run record 209) missed the clock-pin slew and port
skew limits and one mutant; the clock step of run record 210 and case
``band_strong`` closed them.

Changes from release 1.1
------------------------

For software:

- ``FRAMES[19:16]`` is ``BAND`` (reset 0), written with ``F`` under the same
  rules. With ``BAND = n > 0`` a bin pair whose transmit power lies more than
  ``3n`` dB under the mean of the run gets no weight in the fit. Write
  ``BAND = 4`` for a pulse-shaped transmit tap: on the model's lines at 50 to
  90% of the band (F = 8, SNR 20 dB) the largest lane error falls from up to
  1,253/256 to at most 11/256 sample, and the specification derives a bound
  of 13/256 for F >= 8 and fills from 50%. ``BAND = 0`` gives release 1.1's
  results exactly, for software that writes 0 outside ``F``.
- ``ID[15:8]`` reads 0x02.

For chip integration:

- Ports, pins, pin order, outline, macro places and every cell of release
  1.1 are where they were; 1,665 cells are added and the 84 cells of the
  replaced cones removed, all within the outline (run record 210).
- The clock tree keeps release 1.1's buffers and gates. The ECO's registers
  hang on 31 new clock gates and 10 new leaf buffers, each tapped on a node
  of the tree by its arrival. Their clock arrives within 70 ps of the
  registers' mean at SS, the port registers within 15 ps, and the clock
  skew over all registers is 91.7 ps (31.5 ps in release 1.1).
- New hand-off views, now kept in ``views/release_1_2/`` (release 1.1's are
  in ``views/release_1_1/``). The pin table does not change.
- The crossing bounds of the start words name ``u_regs.band`` beside
  ``u_regs.frames`` and ``u_regs.run_tag`` (integration notes).
- Timing, power and clock figures below.

Unused constants: ``FFT_LATENCY`` and ``READ_LATENCY`` in ``ske_pkg`` are
read by nothing; the RTL is frozen, and they go with the next RTL release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - setup slack at SS, ``func`` and ``shift``
     - +27.7 ps, +7.54 ns
     - +41.8 ps, +7.38 ns
   * - hold slack at FF
     - +8.8 ps
     - +18.7 ps
   * - clock-pin slew at TT, port register skew at SS
     - 42.9 ps, 15.0 ps (``hclk`` 31.1 ps against 100)
     - 40.4 ps, 18.5 ps
   * - mean ``clk`` arrival at the registers, SS, TT, FF
     - 353.1, 260.3, 209.3 ps
     - 350.4, 258.4, 207.6 ps
   * - power at TT, sustained workload
     - 57.1 mW
     - 57.0 mW
   * - static drop
     - 0.18% (1.25 mV)
     - 0.18% (1.25 mV)
   * - cells synthesized, placed, utilization
     - 45,324, 57,560, 55.1%
     - 44,226, 55,979, 54.3%
   * - ECO: cells added, removed, resized, moved; nets routed again
     - 1,665, 84, 0, 0; 5,687
     -
   * - DRC deck, router violations
     - none on 68 of 336 windows, 123,986 markers in 13 rules unjudged; 0
     - none on 68 of 336 windows, 121,087 markers unjudged; 0
   * - bank-read access cycle at SS, farthest bank
     - +291.3 ps, ``u_bank6`` (``make eco-checks``)
     - +294.3 ps, ``u_bank6``
   * - coverage (lines, branches), mutants (all, control)
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.3%; 86.7%, 70.0%
   * - lane error on the band cases (``FIGURE band_error``)
     - 4/256 sample, bound 13/256
     - up to 1,253/256 on the model's lines with ``BAND = 0``

Release 1.1
===========

Release 1.1 is the signed-off layout of ``gibbon_ske`` at ``LANES`` = 2,
handed to chip integration. It is built from commit 677b0a5. The whole
sign-off of that layout is run record 207 (on 677b0a5); ``make signoff`` in a
clean clone of 7e5a071, whose flow inputs equal 677b0a5's, repeated it with
SIGNOFF PASS and the same figures, and one project step failed there
(hand-off SDC, fixed in 65ad262); the release bars are run record 208 (on
65ad262). A later clean clone of 4903f47 ran ``make signoff`` with all 11
steps passing in 93 minutes. Every figure below
comes from those runs unless another source is named. Release 1.0 is commit
3b5c214 (runs 205 and 206), and it still builds from that commit.

Changes from release 1.0
------------------------

- Clock gating throughout (review row S11). Six units have a unit gate that
  is open only on their triggers, while they are busy and until their pulses
  are back at rest, the sequencer and the AHB-Lite slave have group gates,
  and synthesis turns every other register enable into a gate. 8,057 of the
  8,817 ``clk`` registers and 245 of the 273 ``hclk`` registers are gated,
  and the specification lists the rest with their reasons. The ports see
  exactly what they saw: the locked testbench passes unchanged on the RTL and
  on the gate netlist. Power at TT on the sustained workload fell from 70.9
  to 57.0 mW, and with no run active from 61.6 to 42.4 mW.
- The macros are derated from the kit's own corner spread on their delays
  and on their setup and hold checks (S12). The integration notes say what
  rests on that.
- ``make views`` writes a plain SDC per mode and corner with the port budgets' reference
  resolved, and a SPEF extracted as sign-off extracts (S13). The models give
  the die area (S18).
- The crossing exceptions name only the held registers (S14), and the flow
  bounds ``scan_en`` and ``test_mode`` by the shift period (S15).
- The README, the run records and these notes say what the DRC deck ran on
  (S16), and every figure names its run (S17).

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, testbench, constraints, flow and sign-off configuration
     - the repository at commit 677b0a5
   * - LEF abstract, timing models at SS, TT and FF
     - ``views/``, committed, equal to a fresh ``make views``
   * - pin table
     - ``doc/pin_table.rst``, written from the release DEF
   * - routed database, DEF, GDS, netlist, SPEF for SS, TT and FF, plain SDC
       of ``func`` and ``shift`` at each corner
     - ``build/views/`` after ``make views``, built and not committed
   * - integration notes, interface document, specification
     - ``doc/``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run
   * - setup slack at SS, ``func`` and ``shift``
     - +41.8 ps, +7.38 ns
     - 207
   * - hold slack at FF
     - +18.7 ps
     - 207
   * - clock skew, port register skew, clock-pin slew at TT
     - 31.5 ps, 18.5 ps, 40.4 ps
     - 207
   * - mean ``clk`` arrival at the registers, SS, TT, FF
     - 350.4, 258.4, 207.6 ps
     - 207
   * - registers behind a clock gate, ``clk`` and ``hclk``
     - 8,057 of 8,817, 245 of 273
     - 207 (``make clock_gating``)
   * - power at TT, sustained workload, of which macros
     - 57.0 mW, 48.3 mW
     - 207
   * - power at TT with no run active
     - 42.4 mW, 4.9 mW without the specification's macro figure
     - 207 (``make idle_power``)
   * - static drop
     - 0.18% (1.25 mV)
     - 207
   * - cells synthesized, placed, utilization
     - 44,226, 55,979, 54.3%
     - 207
   * - die
     - 271.512 x 113.130 um (30,716.2 um2)
     - 207
   * - DRC deck, router violations
     - none on 68 of the die's 336 windows, 121,087 markers in 13 rules left
       unjudged; 0
     - 207
   * - bank-read access cycle at SS, farthest bank
     - +294.3 ps, ``u_bank6``
     - 207 (``make bank_read``)
   * - coverage (lines, branches), mutants (all, control)
     - 99.6%, 98.3%; 86.7%, 70.0%
     - 207
   * - frame-pair interval, pass-through latency
     - 5,632 cycles, 3 cycles
     - 207 (sign-off bench)
   * - frame-pair interval at ``LANES`` = 1
     - 6,656 cycles
     - ``make bench_lanes1``
   * - models against the block, 33 figures
     - all within 5 ps or 1%, area equal to the die
     - ``make views`` on the release layout

Both latencies are constant. ``make latency`` runs the bank array bench,
which reads every word of all eight banks, and the nine top-level runs with
the checkers bound: every monitor beat equals the tap beat three cycles
earlier, and every FFT and lane operand is the word read three cycles
earlier from whichever bank.

Rebuilding
----------

In a clean clone, with ``build/`` empty::

    make signoff
    make release

The first builds synthesis, the layout, the GDS and the views, runs the whole
sign-off and the project's checks with their failing runs, and took 93
minutes and about 30 GB in a clean clone of 4903f47. The second
runs the release bars on the same layout. The flow runs at a fixed thread
count, so the layout and the committed views come out the same.

Open items
----------

- ``LANES`` = 4 is refused at elaboration, because the last lane read of a
  mirror phase would meet the next frame pair's first spectra write at the
  bank array. It needs the mirror phase to start one cycle earlier.
- The specified weighting leaves out-of-band pairs of a band-limited
  transmit tap with small non-zero weights, which moved the model's estimate
  by up to 58/256 sample in a trial with 80% of the band filled.
- The macros have typical-only timing and power views and no layout. Paths
  at their pins, their power, the static drop, and DRC and LVS around them
  rest on those views and on the derates (integration notes, section Figures
  that rest on the macros).
- The timing models leave out the bounds of ``rst_n`` and ``hresetn`` into
  their synchronizers. The integration notes give the SDC lines that the
  chip adds for them, and ``make integration-sdc-check`` times them on the
  models.
- No formal proof shows that a clock gate closes only when its registers
  would hold. The unit benches compare each gated unit with the same unit
  with its gate forced open.
- The bank and pass-through checkers run in the unit benches and in
  ``make latency``, since sign-off's testbench accepts no bind.
- Mutant survivors that no test can reach are listed in the test plan,
  section Mutants. The control mutants are at the bar of 14 of 20.
