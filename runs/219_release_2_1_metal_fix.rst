==================================================
219: release 2.1, the metal fix, and its sign-off
==================================================

Release 2.1 adds ``IRQ[1]`` and ``CONTROL[2]`` (review row S30) on metal
alone, from the spare cells of release 2.0, by the plan of the ECO document
(section Release 2.1 metal fix). ``make metal-eco`` in the working build, on
release 2.0's routed database of run records 216 to 218 (its DEF unchanged,
``make gds`` rebuilt nothing), with the flow of commit cae629f. Every stage
together took under a minute.

The fix
=======

The plan step found every input of the gate list by its function on 8,192
random patterns, picked the spare cells by distance and simulated the
result against the netlist of the patched RTL before any wire was drawn::

  spare groups used: 4 5 11 12; cells used 11 of 456
  simulation against the patched netlist: 9519 ends compared over 8192 patterns, 0 differ
  nets changed 32: 31 routed again on M1 to M4, 1 trimmed (wire above M4 kept)

The registers are ``spare_4_flop0`` (``IRQ[1]``) and ``spare_4_flop1``
(``CONTROL[2]``), both on ``clknet_leaf_9_hclk``. The connect step made 44
pin connections and removed the wire of the 31 nets. The trim step cut the two
registers' old branches off ``clknet_leaf_79_clk``::

  clknet_leaf_79_clk: pins of spare_4_flop0 spare_4_flop1 cut; removed 2 via on V1, 2 wire on M2,
  2 via on V2, 2 wire on M3, 2 via on V3, 1 wire on M4; 87 of 98 pieces kept

A first version also removed the M4 piece under the branch's via to M5. The
router then reported a minimum-area fault on M4 at that via (0.0011 um2 of
landing against 0.002), which it could not mend on a held net, so the last
piece under a held via now stays. The 1.6 um stub it leaves is the only dead
end of the fix.

The routing session held 56,502 nets as fixed shapes and routed the 31 on M2
to M4 in 4 seconds, with no violation left: 642 um of wire (M2 11, M3 362, M4
268) and 639 vias (165 on V1, 197 on V2, 277 on V3). After the splice the
finish step found 0 router and 0 antenna violations on the whole layout. The
same make from an empty folder gave a byte-identical DEF and netlist.

Sign-off
========

``make metal-eco-signoff`` (``signoff run signoff/gibbon_ske_metal_eco.toml
--record``), with the views of ``make metal-eco-views`` committed in
``views/release_2_1/``. 21.5 minutes::

  PASS  rebuilt      5 of 5 items passed
  PASS  frozen       15 of 15 items passed
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 68 of the die's 336 windows; --seed draws others
        note: 121805 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        9 of 9 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gibbon_ske_metal_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check reads 0 changes on the base layers, placement, ports, pins,
pin order, outline and clock tree (besides the two registers), and on each of
V4, M5, V5, M6, V6, M7 and V7. The goals read 0 cells added, removed,
resized and moved, and 32 nets routed again against the plan's 32.
Equivalence matched the two spare registers to ``u_regs.abort_pending`` and
``u_regs.abort_enable`` of the resynthesized patched RTL. ``gatesim`` ran
the 12 runs of the patched bench, ``+test=abort`` among them, on the fixed
netlist.

Before and after
================

Release 2.0's figures are run record 217's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, ``func``
     - +45.8 ps
     - +45.8 ps
   * - setup at SS, ``shift``
     - +7.39 ns
     - +7.27 ns (``hrdata[1]``, a new path)
   * - hold at FF (SS)
     - +9.0 ps (+28.2 ps)
     - +9.0 ps (+28.2 ps)
   * - power at TT, clock network
     - 57.665 mW, 3.527 mW
     - 57.663 mW, 3.527 mW
   * - power with no run active (``idle_power``)
     - 42.95 mW
     - 42.94 mW
   * - clock skew, port skew, clock-pin slew at TT
     - 30.5, 12.0, 31.8 ps
     - 30.5, 12.0, 31.8 ps
   * - skew spread over all ``clk`` registers at SS (``clock_skew``)
     - 33.6 ps
     - 33.6 ps
   * - worst clock-tree pin at SS, TT, FF (``clock_tree_slew``)
     - 52.9, 36.2, 32.6 ps
     - 52.9, 36.2, 32.6 ps
   * - static drop
     - 0.18%
     - 0.18%
   * - coverage; mutants
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.4%; 86.7%, 75.0%

On ``hclk`` the port skew is 7.5 ps at SS, and at TT and FF the
farthest port register is ``spare_4_flop1``, 5.4 and 5.0 ps from the mean,
against a limit of 100 ps.

New paths
=========

``make metal-eco-timing``, on the fixed layout with its extraction, at SS
for setup and FF for hold, in each mode. The fix's first extraction read the
layout without the platform's layer values and with one corner, which gave
half the wire resistance of release 2.0's and moved these slacks by 2 to
4 ps. The finish step now extracts with both corners and the constraints
loaded, as release 2.0's final stage does, and the figures are from that::

  endpoint            setup func   setup shift   hold (both)
  hrdata[1]           +327.7 ps    +7227.7 ps    +102.2 ps
  hrdata[2]           +344.2 ps    +7244.2 ps    +102.2 ps
  hrdata[8]           +427.7 ps    +7327.7 ps     +94.1 ps
  irq                 +728.3 ps    +7628.3 ps     +85.5 ps
  spare_4_flop1/D     +813.5 ps    +7713.5 ps     +36.5 ps
  spare_4_flop0/D     +850.8 ps    +7750.8 ps     +17.6 ps

The plan's estimates from placement were within 18 ps of these (the largest
differences on ``hrdata[2]``, whose OA21 in group 11 is the farthest). The
closest is hold from ``hresetn`` into ``spare_4_flop0``, +17.6 ps against the
10 ps margin. Sign-off reads the shift-mode output setup on ``hrdata[1]``
as 7.27 ns, the worst of that mode.

Project checks
==============

On the fixed layout and the patched sources (``make metal-eco-checks`` and
the steps after it)::

  PASS scan_shift: 8 chains, 9350 flops, 9645 shift cycles
  PASS four_state: no control output unknown after 168 clk and 74 hclk edges
  PASS latency (12 bench runs of the patched bench on the RTL, +test=abort among them)
  PASS clock_gating: every register behind a gate or in the list
       (clk 9,145 registers, hclk 283: spare_4_flop0 and spare_4_flop1 on hclk)
  PASS crossing_paths: every path between clk and hclk is bounded in func,shift,flow
  PASS bank read: u_bank2 +367.3 ps
  PASS clock_skew: spread 33.6 ps against 44.4 ps
  PASS idle_power: idle 42.94 mW at TT
  PASS clock_slew: every clock-tree pin within its limits in 16 clock, mode, corner and limit combinations
  PASS spare cells        38 groups, 494 cells (...), 11 used, 445 free with inputs on their tie nets,
       outputs open, flops on clk, 64.3 um2 counted in the utilization
  spare cells used by group: 4 (ao21 ao22 flop0 flop1 nor2 oa21), 5 (nor2 oa21 xor2), 11 (oa21), 12 (oa21)
  (the other nine lines of the floorplan check pass as on release 2.0: utilization 53.9%,
   chains of 1295 and 1296 flops on clk and 281 on hclk)
  hand-off SDC check: All 4116 port slacks agree with the mode SDC within 1.0 ps (largest 0.00 ps),
       and the outputs with sign-off within 5.0 ps (largest 0.46 ps).
  pin table: doc/pin_table.rst equals the table of build/metal_eco/views/gibbon_ske.def

The floorplan check's failing run on the fixed layout puts input A1 of
``spare_4_oa21`` back on ``spare_4_low`` and fails on the spare line, as it
must. The SPEF behind ``clock_skew``, ``idle_power`` and ``clock_tree_slew``
is the finish step's second extraction (see New paths): on the first, half
the wire resistance gave a skew spread of 33.9 ps and a worst pin at TT of
33.9 ps, so those readings were taken again.

The per-pin tables of the routed clock trees of releases 2.0 and 2.1
(review row S32) are in ``runs/clock_tree/release_2_0_routed_func_*.tsv``
and ``release_2_1_routed_func_*.tsv``. The shift-mode tables are the same.

The picture ``runs/release_2_1_layout.png`` marks the spare groups in red
and the 11 used cells in yellow, in groups 4 and 5 at the south edge beside
the slave and in groups 11 and 12 above them.

Not checked here: the DRC deck's default draw missed 8 of the 15 windows
with new wire, which run record 220 covers with two more seeds.
