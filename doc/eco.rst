==================================
Functional ECO 1: out-of-band pairs
==================================

Release 1.2 adds the ``BAND`` field (specification, "Out-of-band pairs") to
the routed layout of release 1.1 as a functional ECO. The RTL, the
constraints and the scripts that build release 1.1's database stay as they
are, and ``make`` still builds that database exactly. The ECO is a sequence of
scripted steps on it.

Patches
=======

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
=====

The new logic reads only registers, or the solver's held sums straight from
the macros a byte or two a cycle: the low and high halves of ``q0 + q1`` and
their totals in the accumulator, kept in two parts with the carry between
them held for one update, and in the solver the join of the totals over two
cycles, the shift by ``BAND``, the pair's power, the two halves of the
compare and the in-band flag; in the slave the staging and held ``BAND``
registers, the read multiplexer and the ID bits; in the sequencer the copy of
``BAND``. No new path is longer than a 17-bit adder.

Steps
=====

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
================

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
=============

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
========

``signoff/gibbon_ske_eco1.toml`` includes the locked limits, reads the
patched copy, takes the patched RTL's netlist as the synthesized netlist and
has a ``[frozen]`` table whose start is release 1.1's routed database. It
keeps ports, pins, pin order, outline, placement and clock tree. Its goals
are the bound of the specification on the band cases and the ECO's size.
Its ``except`` list names the 84 removed cells and, on the clock tree, the
ECO's gates (``eco_clockgate__*``, copies included), its leaf buffers
(``eco_clockbuf_*``) and its registers, with the reason in the file.
