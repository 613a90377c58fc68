=============================
ECOs on the signed-off layout
=============================

Releases 1.2 and 1.3 change the routed layout of release 1.1 by scripted
ECOs. The RTL, constraints and scripts of each earlier release stay as they
are, so that ``make`` still builds every earlier database exactly, and each
ECO starts from the one before it.

Functional ECO 1: out-of-band pairs
===================================

Release 1.2 adds the ``BAND`` field (specification, "Out-of-band pairs") to
the routed layout of release 1.1 as a functional ECO. The RTL, the
constraints and the scripts that build release 1.1's database stay as they
are, and ``make`` still builds that database exactly. The ECO is a sequence of
scripted steps on it.

Patches
-------

``eco/`` holds the changes as patches against release 1.1's files, and make
applies them to a copy in ``build/eco/src`` (it stops when one does not apply
cleanly):

.. list-table::
   :header-rows: 1

   * - patch
     - against
     - change
   * - ``rtl.patch``
     - ``rtl/``
     - ``BAND`` in the slave, its copy in the sequencer, the peak register in
       the accumulator, the floor and the in-band flag in the solver, the ID
       revision 0x02
   * - ``tb.patch``
     - ``tb/``
     - the results test reads ``BAND`` from the case and prints the largest
       lane error of the band cases, a test of the field, the register map
   * - ``design.patch``
     - ``design.json``
     - the copy's file paths and the new testbench runs
   * - ``constraints.patch``
     - ``constraints/``
     - the slave's ``band`` register joins the held start data of the
       crossing bounds

Logic
-----

The new logic reads only registers, or the solver's held sums straight from
the macros a byte or two a cycle: the low and high halves of ``q0 + q1`` and
their totals in the accumulator, kept in two parts with the carry between
them held for one update, and in the solver the join of the totals over two
cycles, the shift by ``BAND``, the pair's power, the two halves of the
compare and the in-band flag; in the slave the staging and held ``BAND``
registers, the read multiplexer and the ID bits; in the sequencer the copy of
``BAND``. No new path is longer than a 17-bit adder.

Steps
-----

#. Synthesis of the patched copy with release 1.1's synthesis script, run in
   the copy so that it reads the patched RTL and constraints. Its netlist is
   the one that the ECO's equivalence check compares with.
#. Logic difference (``flow/eco_logic.py``). Both netlists are simulated on
   16,384 random patterns, with every register, macro output and input port
   at the same value in both by name. A register of the patched netlist is
   new when the routed netlist has none of its name, and changed when its D
   input, or the enable of a clock gate in front of it, has another
   signature, or when its input depends on a new register. Output ports are
   compared the same way. The fan-in cone of each new or changed end is
   copied cell by cell from the patched netlist down to registers, macros and
   ports, which are found in the routed design by name. A new register hangs
   on the gated clock of registers of the routed design where the gates'
   enables agree and are not rare on the patterns (or the RTL names the
   gate); otherwise its clock gate is copied too. The result is a plan of
   cells, nets and reconnections.
#. Cells (``flow/eco_cells.tcl``). The plan's cells and registers are
   created in the routed database, the changed ends are reconnected, and
   cells of the old cones that drive nothing any more are removed. New
   registers become scan flip-flops, and new gates take ICGx5. For the
   placement and the scan order each new register or gate is hung for now
   on the clock net of one of the nearest registers that share its gates.
   The new registers of a clock are cut into one run for each chain, so that
   the chains stay within one of each other, and each run goes into its
   chain after the chain's register nearest to it; their scan enables spread
   over the leaves of the scan enable tree. The fill gives way, every start
   cell is locked, the global placer spreads only the new cells around them,
   and the legalizer puts them into free sites.
#. Clocks (``flow/eco_clock.tcl``), on the placed cells and before any
   routing. The new registers and gates leave the nets that the cells step
   gave them, and get a clock as described under Clock connection below.
#. Routes (``flow/eco_route.tcl``). Every net that the two steps above
   changed loses its wires and is routed again by the incremental global
   router and the detailed router; all other wires stay. The step reports
   the clock-pin slew at TT and SS of every net with an ECO load on the
   global routes, before the detailed router starts.
#. Timing (``flow/eco_timing.tcl``). Setup at SS and hold at FF on the
   extracted routes, and up to three rounds of repair in which every start
   cell is dont_touch and locked, so that only the ECO's cells are sized and
   buffered. Hold buffers go only on ends under the margin. Their nets are
   routed again, and the report counts the hold buffers by path class.
#. Fill and views (``flow/eco_finish.tcl``). The rows are filled again, the
   placement, grid, router and antenna checks run, the step stops if a start
   cell moved, and the database, DEF, netlist and SPEF are written; the GDS
   is merged as for release 1.1.

Clock connection
----------------

The clock step needs the arrival of every clock pin of release 1.1 at SS.
``make`` takes it from the project's clock-pin measurement
(``scripts/clock_slew.py --pins``) on release 1.1's layout and extraction,
so the arrivals are those of the routed tree, not of an estimate. The
target of a new register is the mean arrival of the start's registers of
its clock (381.7 ps on ``clk`` and 176.0 ps on ``hclk`` in that
measurement, which carries the 5% late derate).

Registers of one new gate, and of all new gates with the same enable under
the same unit gate, are pooled, since such gates are copies of each other.
The pool is cut into groups by place, closest pair first, and each group
gets its own gate: one of the pool's gates, or a copy with the same enable
and test enable. A gate that is left without a group is removed. New
registers that synthesis hung on an existing gate's clock are grouped the
same way, by the unit gate above them, and each group gets a new leaf
buffer (BUFx6f in LVT, as the tree's leaves).

A group's size comes from the clock-pin slew limit (60 ps at TT), held at
SS with margin, since the tree's slews are 1.4 to 1.6 times larger there.
ICGx5 reaches 60 ps at SS with 18 fF of load (Liberty, 10 ps input slew),
against 38 ps at TT. Ten clock pins of the scan flip-flops take 4.7 fF,
which leaves 13 fF of wire. The ECO's clock nets come out at about
0.24 fF/um on the router's extraction, so a group's net may run about
55 um: 25 um from the tap and a group box of 30 um half perimeter. A group
therefore holds at most ten registers within that box. BUFx6f drives more
than ICGx5 and keeps the same bounds.

Each gate or buffer takes its clock from a node of the existing tree: the
leaf nets of registers under the same unit gate, and the nets one and two
buffers above them. Its registers will arrive at the node's arrival near
the group plus the driver's own delay, and the node is chosen whose sum is
nearest the target, with 0.5 ps added for each micron between the group and
the node's nearest load. A node must have a load within 25 um of the group,
at least two loads of its own (a net that feeds a single buffer was sized
for it alone), and fewer than two of the ECO's drivers. The driver then
stands beside that nearest load, so that the start's net gains a stub of a
few microns and its own net carries the run to the group. The first round
takes the cell's delay at a typical load (45 ps for the gate, 30 ps for the
buffer); the second round takes each driver's delay as timed on its placed
registers and chooses again. The new clock nets are clock nets, routed on
M4 to M7 like the start tree, without a non-default rule, as the tree was
built.

The step's report (``eco_clock.txt``) lists each driver's loads, box, node,
distance, delay, the predicted offset from the target and the estimated
slew at SS, and the start registers whose arrival moves by more than 5 ps
on the placement estimate. A tap moves the start registers below its node:
adding a gate's 2.2 fF clock pin and a short stub to a leaf moves that
leaf's registers by a few picoseconds, and the routed layout of run record
210 moved 1,345 of the 9,089 start registers by more than 5 ps and none by
more than 21 ps at SS.

Physical plan
-------------

The new cells lie beside their loads: the totals by the accumulator's
adders, the floor and in-band logic by the solver's registers, the slave's
field by its configuration registers and the sequencer's copy by its start
logic. Utilization was 54.3% before the ECO, so the global placer finds free
sites within a few microns of the loads once the fill gives way; packed by
the legalizer alone, one cone left more nets than tracks over a few square
microns. The new registers sit one gate or buffer below a node of the tree
that is at most two buffers above a leaf, so they arrive near the start
registers' mean.

Sign-off
--------

``signoff/gibbon_ske_eco1.toml`` includes the locked limits, reads the
patched copy, takes the patched RTL's netlist as the synthesized netlist and
has a ``[frozen]`` table whose start is release 1.1's routed database. It
keeps ports, pins, pin order, outline, placement and clock tree. Its goals
are the bound of the specification on the band cases and the ECO's size.
Its ``except`` list names the 84 removed cells and, on the clock tree, the
ECO's gates (``eco_clockgate__*``, copies included), its leaf buffers
(``eco_clockbuf_*``) and its registers, with the reason in the file.

Recovery ECO 2: power and area
==============================

Release 1.3 takes power and area back from release 1.2's routed layout
without a change of function and without moving a cell. Cells with slack
take a smaller cell of the same function in their own sites or the regular-Vt
twin of a low-Vt cell, and hold buffers that their paths no longer need are
removed. Clock tree, registers, port buffers, the scan enable tree and the
macros stay as they are, and no cell becomes SLVT.

What can be recovered
---------------------

The tables below are release 1.2's final layout: power at TT on the sign-off
workload from its sign-off run (run record 211), and each cell's worst setup
slack at SS and hold slack at FF on the flow's extraction (``make
eco2-plan``, which also writes them). The hold buffers are the repair's
``hold*`` cells and the setup repair its ``rebuffer*``, ``remap*`` and
``load_slew*`` cells. The clock tree is every cell that drives a clock net.

.. list-table:: Power at TT on the sign-off workload
   :header-rows: 1

   * - class
     - mW
   * - clock tree
     - 2.909
   * - registers
     - 3.385
   * - logic
     - 1.887
   * - setup repair
     - 0.354
   * - hold buffers
     - 0.257
   * - port buffers
     - 0.005
   * - macros, at full activity (sign-off's figure)
     - 48.317
   * - total (``power_mw``)
     - 57.114
   * - leakage of the standard cells
     - 0.022

.. list-table:: Cell area by class
   :header-rows: 1

   * - class
     - cells
     - um2
   * - logic
     - 35,409
     - 3,796.7
   * - registers
     - 9,352
     - 3,410.8
   * - hold buffers
     - 7,232
     - 602.5
   * - clock tree
     - 2,129
     - 475.2
   * - setup repair
     - 3,247
     - 288.7
   * - taps
     - 6,518
     - 190.1
   * - port buffers
     - 191
     - 16.7
   * - all standard cells
     - 64,078
     - 8,780.6

With the macros' 6,882.0 um2 in a core of 28,415.1 um2 that is a
utilization of 55.12%. The floorplan's band ends at 55%, so at least
35 um2 must go.

.. list-table:: Flavours of the standard cells (taps aside)
   :header-rows: 1

   * - flavour
     - cells
     - leakage at TT
   * - RVT
     - 45,903
     - 6.8 uW
   * - LVT
     - 11,657
     - 14.8 uW
   * - SLVT
     - 0
     -

A low-Vt cell leaks 8.6 times as much as a regular one on average, but all
standard cells together leak 22 uW at TT, against 2.7 mW in the macros'
own views. Swaps of flavour therefore save little in the power figure,
which sign-off reads at TT. At SS the leakage is about seven times higher.

.. list-table:: Logic, setup repair and hold buffers by their worst slack
   :header-rows: 1

   * - slack, ps
     - cells by setup at SS
     - cells by hold at FF
   * - 0 to 25
     - 73
     - 1,012
   * - 25 to 55
     - 1,421
     - 10,774
   * - 55 to 100
     - 10,353
     - 18,291
   * - 100 to 200
     - 13,288
     - 14,693
   * - 200 to 400
     - 10,100
     - 309
   * - 400 and more
     - 10,653
     - 809

Most cells have far more setup slack than they need. What can go is in the
buffers: 2,582 hold buffers are BUFx4 and 795 setup repair cells are
BUFx3 or larger, and a BUFx4 that becomes a BUFx2 gives back 0.029 um2.

Guard band
----------

A changed cell's paths must keep at least 55 ps of setup slack at SS and
25 ps of hold slack at FF on the flow's extraction. Release 1.2's worst
slacks in sign-off are +27.7 ps at SS and +8.8 ps at FF, and release 1.3 may
not fall below them. ECO 1's reroutes moved the clock arrival of start
registers whose nets were not changed by up to 28.2 ps at SS (run records
209 and 210), so a changed path needs that much above the worst: 27.7 + 28.2
gives 55 ps. At FF the same wires move the arrival by the ratio of the
corners' delays, 0.59 (mean clock arrival 209 ps at FF against 353 ps at SS,
both with their derates), which is 16.7 ps, and 8.8 + 16.7 rounds to 25 ps.
The flow's timer reads setup 22 ps lower than sign-off on release 1.2's
worst path and hold 1.3 ps higher, which the margins cover.

A path that is already under the guard band is not touched: its cells, the
cells on its nets and the drivers of its cells' side inputs keep their
cells. A smaller load on such a net would speed its driver, and a slower side
input widens the slew that the path's cell passes on. With this rule, the
worst slacks of release 1.2 cannot fall through a change.

The changes
-----------

``flow/eco2_recover.tcl`` works on ECO 1's final database with ECO 1's
extraction:

* The candidates are logic, setup repair and hold buffer cells off the clock
  network and not marked dont_touch, with at least 75 ps of setup slack
  (guard band, route allowance and 10 ps). Each takes the smallest
  regular-Vt cell of its family that fits its own sites (same pins, no
  wider, less area), or else its regular-Vt twin. The flow's excluded cells
  (``x1p``, ``xp``, SLVT) stay excluded.
* The candidates change in batches of 400 in order of setup slack. After
  each batch the timer is updated, and a change is taken back if its cell
  has less than the guard band plus the route allowance (10 ps in setup,
  3 ps in hold) or its net breaks a slew, capacitance or fanout limit. The
  allowance covers the new routes, which in trial runs of the step came out
  up to 3 ps lower in setup and 1 ps lower in hold than the old wires.
* Hold buffers are removed one at a time where the hold slack after them
  exceeds the guard band and allowance by twice their own delay at FF, and
  only where their output net is under 10 um long, because the merged net
  has no parasitics until it is routed. The loads and the driver must then
  still clear the guard band, or the buffer is put back where it stood.
* Last, the paths under the guard band are found again, and any change on
  their nets is taken back, until none is left.

``flow/eco2_route.tcl`` routes again the nets whose pins changed shape: the
nets of resized cells and the merged nets of removed buffers. A flavour
swap keeps the cell's pins, so its nets keep their wires. ``flow/eco2_timing.tcl``
extracts the new routes and judges every change again. One that breaks the
guard band or a limit is taken back (a removed buffer returns with its name,
cell, place and orientation) and its nets are routed again, for at most
three rounds, and the step fails if the start's worst slacks fell.
``flow/eco2_finish.tcl`` fills the freed sites, checks placement, grid,
router and antennas, lists every change against ECO 1's database and writes
the final views.

.. list-table::
   :header-rows: 1

   * - step
     - database
     - work
   * - ``eco2_recover``
     - ``1_eco2_recover.odb``
     - sizes, flavours and removed hold buffers, on the old wires
   * - ``eco2_route``
     - ``2_eco2_route.odb``
     - the nets whose pins changed, routed again
   * - ``eco2_timing``
     - ``3_eco2_timing.odb``
     - judged on the new extraction, taken back where needed
   * - ``eco2_finish``
     - ``final.odb``
     - fill, checks, change report, final views and timing

Each step is redone when the content of its inputs changes (``flow/eco2.mk``).

Goals
-----

The recovery step's list on release 1.2's database gives the expected
saving. A resized cell's power scales with its area, a removed buffer's power
goes, and a swapped cell keeps its internal and switching power but leaks as
a regular-Vt cell. The list holds 1,767 swaps, 1,938 smaller cells and 343
removed hold buffers. They should give back 76.6 um2 (1,189 BUFx4 hold
buffers to BUFx2 alone give 34.7 um2) and 0.027 mW, which brings
utilization to 54.85% and power to 57.087 mW.

``signoff/gibbon_ske_eco2.toml`` includes the locked limits and reads ECO 1's
patched copy and netlist, as the function does not change. Its goals:

* ``cells_moved`` and ``cells_added`` 0
* ``utilisation_pct`` between 50 and 55, the floorplan's band, which the
  project's floorplan check (``make eco2-check-floorplan``) also judges
* ``power_mw`` at most 57.09
* setup and hold slack at least release 1.2's +27.6 and +8.7 ps (its
  figures rounded down)
* ``bench_band_error`` within the specification's bound, as for ECO 1

Its ``[frozen]`` table starts from ECO 1's final DEF and keeps logic, ports,
pins, pin order, outline, placement and clock tree, so that only sizes and
buffers may differ. The exceptions are the hold buffers that the ECO's report
``eco2_final_changes.txt`` lists as removed; ``make eco2-except`` prints them
in the file's form. No cell of the clock tree changes.

Result
------

Run record 212 has the first build: 3,701 cells resized or swapped and 338
hold buffers removed, nothing moved or added, 76.2 um2 given back
(utilization 54.85%), worst setup +28.8 ps and hold +9.0 ps in sign-off.
Power came to 57.097 mW, 0.007 mW over the goal. The plan's estimate scaled
a resized cell's whole power with its area, while its switching power
belongs to the net that it drives, whose load stays. Two attempts with more
changes lost worst slack where the router moved the wires of untouched
neighbouring nets, so the goal stands open in ``signoff/pending``, and
release 1.3 is the first build.

The clock tree's own slew
-------------------------

One tree net of releases 1.1 and 1.2 is over 60 ps at TT, and more are at
SS (run record 212). Resizing the drivers in place would not mend them: the
worst net's driver has no free site beside it, and the gates that are over
only at SS would change the arrival of their registers, which is not a
recovery. The next full layout's tree should be built to a clock-path limit
at SS instead.
