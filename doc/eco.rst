==================
Gibbon-SKE ECOs
==================

A change to a released layout is made as a script on its routed database, so
that ``make`` rebuilds the release and the change from committed files. The
released RTL, testbench and constraints stay as they are, and a change to any
of them is a patch in ``eco/`` that make applies to a copy. Each ECO has its
own sign-off configuration with the same limits, a frozen table that names
what must not change, and its own goals.

Release 3.0 is a new layout from RTL with release 2.1's function in it, so it
carries no ECO. The metal fix of release 2.1 below, with its patches, stages
and configuration, is built from commit 605f578 (release notes), and the make
targets and paths that this document names are those of that commit. Release
3.0 keeps the 38 spare groups for the next metal-only fix (specification,
section Release 3.0 speed grade).

Release 2.1 metal fix
=====================

This plan was written before the fix was signed off, while the layout
stages were being written and tried. It gives the logic, the spare cells
that carry it, the wiring and the timing that the run must reach, and what
each check of the project must then show. The spare cells, lengths and nets
are those that the plan step (``make metal-eco``, first step) chose, and the
timing is estimated from placement before any wire is drawn. The function
is in the interface document (sections Registers and Run control) and the
registers are described in the specification of commit 605f578, section
Release 2.1 metal fix.

Logic
-----

The fix needs two registers and nine gates. Every gate input is a net that
release 2.0 already has, or a new net of the fix. Names ending in ``_n`` are
active low. The ``DFFHQNx1`` spare gives only ``QN``, so both registers are
read inverted (``abort_pending_n``, ``abort_enable_n``), and the gates are
chosen so that no inverter is needed.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - new net
     - kind
     - function
   * - ``abort_hold_n``
     - AO21
     - (``irq_write`` AND ``hwdata[1]``) OR ``abort_pending_n``, which is 0
       when the flag is set and not being cleared
   * - ``abort_next_n``
     - OA21
     - (``busy_n`` OR ``main_out_of_reset``) AND ``abort_hold_n``, which is 0
       when the flag is set or held
   * - ``abort_pending_d``
     - NOR2
     - NOT (``hresetn_n`` OR ``abort_next_n``), the next state of
       ``IRQ[1]``
   * - ``abort_enable_next_n``
     - AO22
     - (``config_write`` AND ``config_data2_n``) OR (``config_write_n`` AND
       ``abort_enable_n``), the next ``CONTROL[2]`` inverted
   * - ``abort_enable_d``
     - NOR2
     - NOT (``hresetn_n`` OR ``abort_enable_next_n``)
   * - ``irq_hold_n``
     - OA21
     - (``abort_pending_n`` OR ``abort_enable_n``) AND ``irq_pending_n``. It
       takes the place of ``irq_pending_n`` on the NOR2 that drives ``irq``'s
       port buffer, which then gives ``irq_enable`` AND (``IRQ[0]`` OR
       (``IRQ[1]`` AND ``CONTROL[2]``))
   * - ``read_irq_n``
     - OA21
     - (``data_irq_n`` OR ``abort_pending_n``) AND the old inverted
       ``hrdata[1]``; feeds the port inverter of ``hrdata[1]``
   * - ``read_control_n``
     - OA21
     - (``data_control_n`` OR ``abort_enable_n``) AND the old inverted
       ``hrdata[2]``; feeds the port inverter of ``hrdata[2]``
   * - ``read_id_n``
     - XOR2
     - the old inverted ``hrdata[8]`` XOR ``id_selected``; feeds the port
       inverter of ``hrdata[8]``

The existing inputs are found in the routed netlist by their function, not
by name: ``irq_write`` is ``data_phase`` AND ``data_write`` AND
``data_irq``, ``config_write`` is the accepted ``CONTROL`` write,
``main_out_of_reset`` is the output of the ``STATUS[4]`` synchronizer (1
while ``clk`` is out of reset), ``id_selected`` is ``data_addr`` = 0, and the
rest are register outputs or ports. The XOR for the revision is exact because
bit 8 of the ID word was 0: whenever ``id_selected`` is 1, the old inverted
bit is 1 and the XOR gives 0, so ``hrdata[8]`` reads 1.

Spare cells
-----------

The registers take the nearest spare flip-flops to the inputs of their
next-state logic. Each gate then takes the free spare of its kind that gives
the least wire to its inputs and loads, and the choice is repeated, moving one
cell at a time, until no move shortens the total. Eleven cells in four
groups are used (lengths are Manhattan distances between cell centres, in
um, to the nearest pin of each net):

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - new net
     - spare cell
     - connections and lengths
   * - ``abort_pending_n``
     - ``spare_4_flop0``
     - D 1.5, QN to the group's gates 1.2, CLK 0.7
   * - ``abort_enable_n``
     - ``spare_4_flop1``
     - D 21.3, QN 0.8, CLK 1.2
   * - ``abort_hold_n``
     - ``spare_4_ao21``
     - ``irq_write`` 14.9, ``hwdata[1]`` 16.3
   * - ``abort_next_n``
     - ``spare_4_oa21``
     - ``busy_n`` 11.4, ``main_out_of_reset`` 9.9
   * - ``abort_pending_d``
     - ``spare_4_nor2``
     - ``hresetn_n`` 1.7
   * - ``abort_enable_next_n``
     - ``spare_4_ao22``
     - ``config_write`` 15.8, ``config_data2_n`` 18.4, ``config_write_n`` 16.3
   * - ``abort_enable_d``
     - ``spare_5_nor2``
     - ``hresetn_n`` 19.2, from the AO22 21.6
   * - ``irq_hold_n``
     - ``spare_5_oa21``
     - ``irq_pending_n`` 11.0, to the NOR2 before ``irq`` 11.7
   * - ``read_irq_n``
     - ``spare_12_oa21``
     - ``data_irq_n`` 45.6, old bit 33.1, to the port inverter 33.1
   * - ``read_control_n``
     - ``spare_11_oa21``
     - ``data_control_n`` 39.2, old bit 46.6, to the port inverter 48.2
   * - ``read_id_n``
     - ``spare_5_xor2``
     - old bit 4.4, ``id_selected`` 8.3, to the port inverter 4.8

The slave sits at the south edge between x = 220 and 245 um, so groups 4 and
5 (y = 13.5 um) are beside it. Each group has one OA21, and four are needed,
so two of the read gates come from groups 11 and 12, 23 um further north.
The estimated wire of the whole fix is 568 um. 445 spare cells stay free,
every group keeps at least six, and groups 4 and 5 keep their inverters,
NAND2, XOR2 or AO21, adder and buffer.

Clock
-----

Both registers join ``clknet_leaf_9_hclk``, the nearest ``hclk`` leaf with its
wire on M1 to M3. Its driver ``clkbuf_leaf_9_hclk`` (BUFx4) reaches the
``hclk`` port through buffers alone, with no clock gate, so the net runs in
every cycle, including every cycle with ``hresetn`` low. It has three sinks
before the fix and five after. In release 2.0 the leaf arrives at 154.7 ps at
SS and 88.8 ps at FF, 6 to 7 ps after ``irq_pending``'s leaf. The two
registers leave ``clknet_leaf_79_clk``, which keeps its wire above M4.

Nets and layers
---------------

Thirty-two nets change: eleven new nets; ``clknet_leaf_9_hclk``, which gains
two sinks; fifteen nets that gain a gate input, of which four also lose
their load (the three old read bits and ``irq_pending_n``); the tie nets of
groups 4, 5, 11 and 12, which lose the pins now in use; and
``clknet_leaf_79_clk``, which loses two sinks. Every one but the last has its
wire on M1 to M4 alone in release 2.0, so each is routed again as a whole on
M2 to M4, with the pins on M1 reached through V1.

``clknet_leaf_79_clk`` runs up to M7. Its wire is cut back from each moved pin
along pieces on M1 to M4 that lead nowhere else, and the cut stops at a
branch, at another pin or at a via to M5. The last M4 piece under such a via
stays, because the via's M4 landing alone is under the layer's minimum area.

The new wire may use M2 to M4 and vias V1 to V3 only. M5 to M7 and the vias
V4 to V7 must be unchanged, so that the fix needs only the masks from M1 to
M4. The router runs in a session of its own, from the DEF, in which every net
but the 31 is special and its wire is fixed shapes, so it can move no other
wire. Their new wire is then spliced into the layout. The goal
``nets_rerouted`` is at most 32.

Timing
------

Estimated on the connected layout before routing, with every wire estimated
from placement, each endpoint of a new path meets with margin. Setup is at SS
against the 2 ns ``hclk`` (10 ns in shift mode), hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - endpoint
     - setup func (ps)
     - setup shift (ps)
     - hold, both (ps)
   * - ``hrdata[1]``
     - 339.9
     - 7239.9
     - 104.0
   * - ``hrdata[2]``
     - 326.9
     - 7226.9
     - 114.8
   * - ``hrdata[8]``
     - 436.0
     - 7336.0
     - 95.6
   * - ``irq``
     - 725.8
     - 7625.8
     - 85.0
   * - ``spare_4_flop0/D``
     - 848.2
     - 7748.2
     - 13.8
   * - ``spare_4_flop1/D``
     - 822.6
     - 7722.6
     - 29.5

The outputs are timed against their 900 ps budget. The closest is hold into
``spare_4_flop0`` from ``hresetn``, 13.8 ps at FF: the path is the
``hresetn`` input buffers and one NOR2, against a capture leaf that is 6 ps
later than the slave's other registers. It stays above the flow's 10 ps hold
margin. If routing took it under that margin, the spare buffer of group 4
would go in series with ``hresetn_n``, which adds about 15 ps at FF. That
buffer's output is a 33rd changed net, so the goal ``nets_rerouted`` would
then have to rise to 33 with this reason.

What the checks must show
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - expected on the fixed layout
   * - sign-off frozen
     - base layers, placement, ports, pins, pin order and outline equal
       release 2.0; wires and vias of V4 to M7 equal; the clock tree differs
       only at ``spare_4_flop0`` and ``spare_4_flop1``
   * - sign-off goals
     - cells added, removed, resized and moved 0; nets rerouted at most 32
   * - sign-off bench, gatesim, coverage and mutants
     - the patched testbench passes with new runs for each order of the
       interface document that involves the abort, the ID revision and an
       access in the first cycle after each reset; the same runs pass on
       the fixed netlist; coverage at least 90% of lines and branches; both
       mutant bars met, a survivor in the new logic answered by a new case
   * - sign-off drc and lvs
     - no violation. The deck runs on 68 of the 336 windows of 10 um, drawn by
       a seed, so further runs with other seeds must draw every window that
       holds new wire (columns 22 to 25 of rows 0 to 3, counted from the
       south-west corner)
   * - clock gating
     - two more ungated ``hclk`` registers, both under the row
       ``spare_4_flop0``, ``spare_4_flop1``; two fewer spare registers on
       ``clk``
   * - scan shift
     - the eight chains unchanged (1,295 or 1,296 flip-flops on chains 0 to 6
       and 281 on chain 7); the new registers in no chain
   * - four-state
     - ``irq`` known after reset, like every control output
   * - latency, bank read
     - unchanged, since no ``clk`` path changes
   * - crossing paths
     - no new crossing: every input of the new logic is on ``hclk`` or is an
       AHB-Lite input
   * - clock-tree slew and skew
     - ``clknet_leaf_9_hclk`` with five sinks, ``clknet_leaf_79_clk`` with
       nine; every tree pin within its limits and the ``clk`` spread still
       under its target
   * - hand-off SDC and views
     - the ``irq`` arc of the timing models now starts from the two new
       registers as well; two more ``hclk`` sinks
   * - floorplan
     - 11 spare cells used in groups 4, 5, 11 and 12, 445 left
   * - idle power
     - within 0.1 mW of release 2.0's 42.95 mW
   * - pin table
     - equal to release 2.0's
