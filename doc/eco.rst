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
   registers become scan flip-flops. Each new register or gate takes the
   clock net of one of the sixty nearest registers that share its gates,
   the leaf that has taken the fewest new loads first. New gates take
   ICGx5, since they drive their registers without a buffer of the tree.
   The new registers of a clock are cut into one run for each chain, so that
   the chains stay within one of each other, and each run goes into its
   chain after the chain's register nearest to it; their scan enables spread
   over the leaves of the scan enable tree. The fill gives way, every start
   cell is locked, the global placer spreads only the new cells around them,
   and the legalizer puts them into free sites. The wires of the touched
   nets are routed again by the incremental global router and the detailed
   router; all other wires stay.
#. Timing (``flow/eco_timing.tcl``). Setup at SS and hold at FF on the
   extracted routes, and up to two rounds of repair in which every start
   cell is dont_touch and locked, so that only the ECO's cells are sized and
   buffered. Their nets are routed again.
#. Fill and views (``flow/eco_finish.tcl``). The rows are filled again, the
   placement, grid, router and antenna checks run, the step stops if a start
   cell moved, and the database, DEF, netlist and SPEF are written; the GDS
   is merged as for release 1.1.

Physical plan
=============

The new cells lie beside their loads: the totals by the accumulator's
adders, the floor and in-band logic by the solver's registers, the slave's
field by its configuration registers and the sequencer's copy by its start
logic. Utilization is 54%, so the global placer finds free sites within a
few microns of the loads once the fill gives way; packed by the legalizer
alone, one cone left more nets than tracks over a few square microns. The
new registers hang on existing leaf clock nets or on new gates there, so
they add one gate level at most to the tree, and each leaf takes few new
loads, so that the start's registers keep their arrival.

Sign-off
========

``signoff/gibbon_ske_eco1.toml`` includes the locked limits, reads the
patched copy, takes the patched RTL's netlist as the synthesized netlist and
has a ``[frozen]`` table whose start is release 1.1's routed database. It
keeps ports, pins, pin order, outline, placement and clock tree. Its goals
are the bound of the specification on the band cases and the ECO's size.
