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

The new logic is small and reads only registers: a 32-bit adder, comparator
and register in the accumulator, a barrel shift of the peak and a 32-bit
comparator in the solver, a 4-bit register in the slave and one in the
sequencer, and the read multiplexer and ID bits of the slave.

Steps
=====

#. Synthesis of the patched copy with release 1.1's synthesis script, which
   gives the netlist that the ECO's equivalence check compares with.
#. Logic difference. Both netlists are simulated on 4,096 random patterns,
   with every register, macro output and input port at the same value in
   both by name. A register of the patched netlist is new when the routed
   netlist has none of its name, and changed when its D input, or the enable
   of a clock gate in front of it, has another signature. Output ports are
   compared the same way. For each new or changed end, the fan-in cone is
   copied from the patched netlist, and the copy stops at any net of the
   routed netlist with the same signature (nets that are almost always 0 or 1
   are never reused). The result is a plan of cells, nets and reconnections.
#. Placement. The plan's cells and registers are created in the routed
   database, the changed ends are reconnected, and cells of the old cones
   that drive nothing any more are removed. New registers become scan
   flip-flops on the clock net of the nearest register that shares their
   gates, or behind a new gate where none does. Each new cell starts at the
   centre of its connected pins; the filler cells around it are taken out,
   every cell of the start is locked, and the legalizer moves only the new
   cells into free sites.
#. Scan. Each new register joins the chain of its nearest scan neighbour of
   the same clock, so that the chain lengths of a clock stay within one of
   each other, and its SE pin hangs on the scan enable buffer of that
   neighbour.
#. Routing. The wires of every new and reconnected net are routed by the
   incremental global route and the detailed router. All other wires stay.
#. Timing. Setup and hold are checked at SS and FF on the extracted routes.
   Repair may size and buffer only new cells and nets; every cell of the
   start is marked do-not-touch.
#. Fill and views. The sites that the change freed or used are filled again,
   and the database, DEF, netlist and GDS are written.

Physical plan
=============

The new cells lie beside their loads: the peak register by the
accumulator's adders next to the first accumulator pair, the floor and
in-band logic by the solver's sum registers, the slave's field by its
configuration registers near the AHB-Lite pins, and the sequencer's copy by
its start logic. Utilization is 54%, so free sites lie within a few microns
of every load. The new registers hang on existing leaf clock nets, so they
add no level to the tree and about 1 ps of load to a leaf buffer. Their data
paths are at most one adder and one comparator long from a register, about a
third of the period.

Sign-off
========

``signoff/gibbon_ske_eco1.toml`` includes the locked limits, reads the
patched copy, takes the patched RTL's netlist as the synthesized netlist and
has a ``[frozen]`` table whose start is release 1.1's routed database. It
keeps ports, pins, pin order, outline, placement and clock tree. Its goals
are the bound of the specification on the band cases and the ECO's size.
