=============================================================
207: closing sign-off of release 1.1, clock gating throughout
=============================================================

Commit 677b0a5 brings review rows S11 to S18 into the layout. Every unit that
works only in its phase of the frame pair has a unit gate, the sequencer and
the AHB-Lite slave have group gates, synthesis infers a gate for every other
register enable, the macros are derated from the kit, the crossing exceptions
name only the held registers, and the flow bounds ``scan_en`` and
``test_mode`` by the shift period. The locked testbench, the tests in
``tests/cases`` and the simulation models are unchanged.

The flow was run from synthesis to GDS (``make gds``, 8 threads, 83 s), the
views were written (``make views``, 7 minutes) and the whole sign-off was run
with ``signoff run signoff/gibbon_ske.toml --record --out
build/signoff/full``, which took 20 minutes and wrote ``runs/signoff.csv``.

What the first whole run showed
===============================

The first whole run of the gated layout passed every check but ``record``, as
expected with the new figures. The project's clock-gating check then failed on
its final netlist with 214 ungated registers that the specification does not
list: the sequencer's held results. Narrowing the crossing exceptions (S14)
had made these registers the start of the bound into ``hclk``, and synthesis
keeps the hold multiplexer of a register that an exception names, so their
enable lost its gate. The results now load behind ``u_sequencer.u_result_gate``,
open only in ``COLLECT``, and the check passes. This run is the first whole
run after that change.

Verdict
=======

::

  PASS  rebuilt      5 of 5 items passed
  PASS  bench        13 of 13 items passed
  PASS  crossings    9 of 9 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

Lock, size, structure, design, placement, coverage, equiv, grid, macros,
parasitics, electrical, corners, lvs, constrained, exceptions, sdc, rtl, ir,
routing and goals passed too. ``slack`` includes the setup and hold checks of
every clock gate's enable in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 205 (release 1.0)
     - this run
   * - setup slack, func at SS (ps)
     - 34.8
     - 41.8
   * - hold slack at FF, at SS (ps)
     - 17.5, 46.2
     - 18.7, 39.2
   * - setup slack, shift at SS (ns)
     - 7.38
     - 7.38
   * - clock skew, mean ``clk`` arrival at SS (ps)
     - 19.7, 213.7
     - 31.5, 350.4
   * - mean ``clk`` arrival at TT and FF (ps)
     - not recorded
     - 258.4, 207.6
   * - mean ``hclk`` arrival at SS, TT and FF (ps)
     - not recorded
     - 160.7, 114.6, 89.1
   * - clock-pin slew at TT, port register skew (ps)
     - 43.7, 8.9
     - 40.4, 18.5
   * - power at TT, of which macros (mW)
     - 70.9, 48.3
     - 57.0, 48.3
   * - static drop (mV, % of 0.7 V)
     - 1.85, 0.26%
     - 1.25, 0.18%
   * - synthesized and placed cells
     - 47,785, 54,693
     - 44,226, 55,979
   * - registers, clock gates
     - 9,077 scan and 2 unscanned, 33
     - 9,088 scan and 2 unscanned, 1,039
   * - cell area (um2), utilization
     - 8,061, 53.3%
     - 8,358, 54.3%
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.6%, 98.4%
     - 99.6%, 98.3%
   * - mutants caught, all and control
     - 90.0%, 80.0%
     - 86.7%, 70.0%

The mean ``clk`` arrival grew by 137 ps at SS, because most registers now sit
behind two gates. The port budgets count from that mean, so the port slacks
hardly moved, and the port registers (the pass-through and the AHB-Lite data
phase, both ungated) moved 18.5 ps from the mean against a limit of 30 ps.
The control mutants are at the bar of 14 of 20. The survivors are answered in
the test plan, section Mutants: five cannot be seen at the ports, and one is
a unit gate enable stuck at 1, which changes only power and which the
gate-trace check catches.

Clock gating
============

``make clock_gating`` on the final netlist (``build/checks/clock_gating``)::

  clock   registers   gated  ungated listed  ungated unlisted  gates  depth  gates by level
  clk          8817    8057             760                 0   1032      2  1:80 2:952
  hclk          273     245              28                 0      7      1  1:7
  PASS clock_gating: every register behind a gate or in the list, 0 warnings

That is 91.4% of the ``clk`` registers and 89.7% of the ``hclk`` registers
behind at least one gate. The 760 ungated ``clk`` registers are the
pass-through (396), the bank array's request, valid and first select
registers (352), the four synchronizers (8), the second lane select stage
(2) and the sequencer's start acceptance (2). The 28 on ``hclk`` are the
slave's data-phase and handshake registers and its three synchronizers. Of
the 1,039 gates, 47 are instantiated in the RTL (seven unit gates, seven
group gates and the 33 macro gates) and 992 are inferred by synthesis, whose
test enables the scan stage moved from a tie cell to ``scan_en``. After the
move to the centroid of their loads, the gates sit a mean 1.6 um from it.

``make gate_trace`` compared every unit bench with its gate as designed and
forced open and found identical traces, with every gate closing in its run.
The closed share in the unit benches runs from under 1% (the sequencer's run
gate, which a run keeps open) to over 99% (the slave's configuration gate).

Power
=====

.. list-table::
   :header-rows: 1

   * - power at TT (mW)
     - run 205
     - this run
   * - sustained workload (sign-off ``power``)
     - 70.9
     - 57.0
   * - clock tree, registers, logic, leakage
     - 4.6, 13.4, 4.6, 2.7
     - 2.9, 3.4, 2.5, 2.7
   * - macros, with the specification's 37.5 mW
     - 48.3
     - 48.3
   * - idle, ``make idle_power``
     - 61.6
     - 42.4
   * - idle without the specification's macro figure
     - 24.1
     - 4.9

The idle figure is the project's own measurement (Project checks, section
Idle power): 20,000 ``clk`` cycles with the taps streaming one block pair
every 5,632 cycles, the AHB-Lite bus idle and no run started, simulated on
the final netlist from a random start and read at TT with the flow's SPEF.
The same method on the sustained workload of run 205's layout gave 71.6 mW,
1.0% above sign-off's 70.9 mW. For run 205 it was applied to that layout,
after the fact. At idle 2.7% of the pins toggle, against 20.7% on release
1.0, where the lanes' free-running multiplier pipeline alone made most of the
register activity.

Macro derates and the bank-read cycle
=====================================

``make macro_derates`` derives the macro factors from the kit's registers
and holds ``constraints/derates.sdc`` to them: 1.60 at SS on late delays and
on both checks, 0.67 at FF on early delays, 1.10 elsewhere. The macros'
setup and hold checks are now derated, so their 50 ps hold takes 55 ps at FF
and 80 ps at SS. ``make bank_read`` times the bank-read access cycle at SS
from each bank's macro clock pin, through the clock to output (348.8 ps with
the derate) and the output wire, to the operand registers:

::

  bank     slack  macro_clock  clock_to_output  output_to_operand
  u_bank0  306.4        385.6            348.8              146.6
  u_bank2  305.9        378.3            348.8              154.3
  u_bank6  294.3        388.2            348.8              157.5
  u_bank7  295.8        386.2            348.8              158.1
  select   220.6
  farthest u_bank6 294.3

The bank select path into the operand registers keeps 220.6 ps.

Worst paths
===========

``make paths_record`` wrote the table below from this run's folder and found
every slack that the sign-off reports list unchanged. The notes were added by
hand.

.. list-table::
   :header-rows: 1

   * - check
     - startpoint
     - endpoint
     - slack (ps)
     - cells (ps)
     - wires (ps)
     - note
   * - setup, func, clk, SS
     - ``u_fit.fit_d[0]$_DFFE_PP_``
     - ``u_fit.div_rem[11]$_DFFE_PP_/D``
     - 41.8
     - 779.2
     - 1.3
     - fit: one restoring-divider step of the slope division (subtract and select)
   * - setup, func, clk, SS
     - ``u_fit.fit_d[0]$_DFFE_PP_``
     - ``u_fit.div_rem[10]$_DFFE_PP_/D``
     - 43.7
     - 776.2
     - 1.3
     - the same divider step, next bit
   * - setup, func, clk, SS
     - ``u_solver.cordic_step[2]$_DFFE_PP_``
     - ``u_solver.cordic_x[7]$_DFF_P_/D``
     - 44.2
     - 773.2
     - 2.5
     - solver: one CORDIC step, shift by the step count and add
   * - setup, func, clk, SS
     - ``u_fft.sin_digits_e1[0]$_DFF_P_``
     - ``u_fft.product_ii_low_e2[18]$_DFF_P_/D``
     - 44.7
     - 779.5
     - 4.1
     - FFT butterfly: imaginary difference times the low Booth digits of the twiddle's sine
   * - setup, func, clk, SS
     - ``g_lane[0].u_lane.partial_middle[1][7]$_DFFE_PP_``
     - ``g_lane[0].u_lane.product[1][30]$_DFFE_PP_/D``
     - 48.8
     - 751.1
     - 1.6
     - lane 0, multiplier 1: the three partial products summed into the product
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[6]$_SDFFE_PP0P_``
     - ``hrdata[24]``
     - 478.6
     - 552.7
     - 9.9
     - AHB-Lite read data, selected by the registered word address, to its port (900 ps output budget)
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[6]$_SDFFE_PP0P_``
     - ``hrdata[17]``
     - 480.7
     - 550.7
     - 9.8
     - the same read-data path
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[6]$_SDFFE_PP0P_``
     - ``hrdata[25]``
     - 481.8
     - 549.5
     - 9.9
     - the same read-data path
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[6]$_SDFFE_PP0P_``
     - ``hrdata[30]``
     - 482.3
     - 548.3
     - 10.5
     - the same read-data path
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[6]$_SDFFE_PP0P_``
     - ``hrdata[22]``
     - 482.4
     - 549.3
     - 9.5
     - the same read-data path
   * - setup, shift, SS
     - ``u_regs.data_addr[6]$_SDFFE_PP0P_``
     - ``hrdata[24]``
     - 7378.6
     - 552.7
     - 9.9
     - the same read-data path at the 10 ns shift clock
   * - hold, func, FF
     - ``u_bank_array.bank_data[165]$_DFF_P_``
     - ``u_bank_array.u_bank5.u_ram/wd_in[5]``
     - 18.7
     - 86.0
     - 1.3
     - bank-side write data into macro u_bank5 (55 ps macro hold check at FF)
   * - hold, func, FF
     - ``u_fit.mac_bits_plus[19]$_DFFE_PP_``
     - ``u_fit.spf[14]$_DFFE_PP_/SI``
     - 18.8
     - 41.1
     - 0.2
     - scan chain link inside the fit, flop to flop
   * - hold, func, FF
     - ``u_bank_array.bank_addr[45]$_DFF_P_``
     - ``u_bank_array.u_bank5.u_ram/addr_in[5]``
     - 18.9
     - 87.3
     - 2.3
     - bank-side address into macro u_bank5 (55 ps macro hold check at FF)
   * - hold, func, FF
     - ``u_bank_array.lane_tx_data[31]$_DFFE_PP_``
     - ``g_lane[0].u_lane.tm[31]$_DFFE_PP_/D``
     - 19.0
     - 49.5
     - 0.2
     - operand word from the bank array into a lane operand register, each behind gates of its own unit
   * - hold, func, FF
     - ``u_bank_array.lane_tx_data[31]$_DFFE_PP_``
     - ``g_lane[0].u_lane.tk[31]$_DFFE_PP_/D``
     - 19.1
     - 49.5
     - 0.3
     - the same operand word into the other operand register
   * - hold, shift, FF
     - ``u_bank_array.bank_data[165]$_DFF_P_``
     - ``u_bank_array.u_bank5.u_ram/wd_in[5]``
     - 18.7
     - 86.0
     - 1.3
     - bank-side write data into macro u_bank5 (55 ps macro hold check at FF)
   * - hold, shift, FF
     - ``u_fit.mac_bits_plus[19]$_DFFE_PP_``
     - ``u_fit.spf[14]$_DFFE_PP_/SI``
     - 18.8
     - 41.1
     - 0.2
     - scan chain link inside the fit, flop to flop
   * - hold, shift, FF
     - ``u_bank_array.bank_addr[45]$_DFF_P_``
     - ``u_bank_array.u_bank5.u_ram/addr_in[5]``
     - 18.9
     - 87.3
     - 2.3
     - bank-side address into macro u_bank5 (55 ps macro hold check at FF)
   * - hold, shift, FF
     - ``u_bank_array.lane_tx_data[31]$_DFFE_PP_``
     - ``g_lane[0].u_lane.tm[31]$_DFFE_PP_/D``
     - 19.0
     - 49.5
     - 0.2
     - operand word from the bank array into a lane operand register, each behind gates of its own unit
   * - hold, shift, FF
     - ``u_bank_array.lane_tx_data[31]$_DFFE_PP_``
     - ``g_lane[0].u_lane.tk[31]$_DFFE_PP_/D``
     - 19.1
     - 49.5
     - 0.3
     - the same operand word into the other operand register

The ``clk`` setup paths are all cell delay, now in the fit's and the
solver's serial arithmetic as well as the FFT's and the lanes' multipliers,
all within 7 ps of each other. The ``hclk`` and shift paths have hundreds of
picoseconds to spare. Hold binds at the macro pins of the bank array, whose
55 ps check at FF comes from the derate, and at a few register-to-register
paths between gated branches of different units, all within 0.5 ps of each
other. More hold would cost a higher margin in the hold stage, about one
buffer for each end under it (42 ends were under 20 ps).

Scan chains and the scan enable
===============================

Chains 0, 1, 2, 4 and 5 hold 1,259 flip-flops and chains 3 and 6 hold 1,260,
all on ``clk``; chain 7 holds the 273 flip-flops of ``hclk``. ``make
scan_shift`` flushed a pattern through every chain of the final netlist (9,088
flops, 9,391 shift cycles), with every gate open through its test enable, and
``make four_state`` found no control output unknown after the resets. The
scan enable tree that the stitch stage builds drives 9,088 flop SE pins and
1,039 gate test enables through 607 buffers in 7 levels (57.1 um2, 0.68% of
the cell area), by ``scripts/test_control_trees.tcl``.

What rests on estimates and what was left out
=============================================

The run's notes say what it left out. The macros' timing views are typical
only and scaled by the derates above, their power is the Liberty's plus the
specification's figure, and DRC and LVS see them as black boxes. LVS traced
the metal and vias to the cell pins, since ASAP7 has no LVS deck. 889 of
29,641 compare points of the ``rtl`` check rest on 20,000 random cycles. The
DRC deck ran on 68 of the die's 336 windows of 10 um, which its seed draws,
and found no violation there. It also found 121,087 markers in 13 rules that
the kit's own stock blocks break too, which sign-off's rule for this kit does
not judge, so the deck's result covers about a fifth of the die and leaves
those rules unjudged. The drop is read with ideal supplies at the 24 pin
shapes of each rail on M9. No formal proof shows that a gate closes only when
its registers would hold; the gate-trace comparisons in the unit benches
stand for it.

Repeat from a clean checkout
============================

``make signoff`` in a fresh clone with an empty build folder gave SIGNOFF
PASS with 30 checks, ``record`` and ``rebuilt`` among them, and the figures
of this run to the last digit. Run record 208 gives that repeat, the one
project check that failed in it and its fix, and the release run.
