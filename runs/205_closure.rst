==============================================
205: closing sign-off after review rows S6 to S10
==============================================

Commit 3b5c214 brings the review rows S6 to S10 into the layout. The
test-mode reset bypass is now one instantiated cell pair (``u_reset_mux``)
placed beside the reset synchronizer, the checks that sat in ``rtl/`` are
bound from ``tb/``, and elaboration stops unless ``LANES`` is 1 or 2. The
synthesized logic is unchanged by the moves (equivalence of the netlists
before and after), and synthesis now gives 47,785 cells against 48,384.

The flow was run from synthesis to GDS (``make gds``, 8 threads, about
70 s), the views were written (``make views``, 136 s) and the whole sign-off
was run with ``signoff run signoff/gibbon_ske.toml --record --out
build/signoff/full``, which took 17 minutes and wrote ``runs/signoff.csv``.

First run: hold at the macro write pins
=======================================

The first whole run on the new netlist, before the hold stage below existed,
passed every check but ``record`` (the excepted endpoints fell from 2,472 to
1,724, since raw ``rst_n`` no longer reaches the registers in ``func``). Its
hold at FF was 10.7 ps, against 14.7 ps in run 204. The worst path was
``u_accumulate.acc_write_address[0][4]`` into ``waddr_in[4]`` of ``u_acc0``
to ``u_acc2``. It showed 22.6 ps at global route, above the 20 ps margin of
the repair there, and extraction took 9 ps off it. The reset mux did not cause
it: the same netlist through the flow without the mux placement gave 4.0 ps.

A margin of 25 ps at global route gave 15.2 ps for 1,819 more buffers, so
instead the routed block is now extracted (stage 12) and only the ends still
under 20 ps at FF get a buffer, with every other cell locked. That took 53
buffers and 2 resized cells, rerouted 110 nets, and left 0 router violations.

Verdict
=======

::

  PASS  rebuilt      5 of 5 items passed
  PASS  crossings    9 of 9 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

Lock, size, structure, design, bench, placement, coverage, equiv, grid,
parasitics, electrical, corners, lvs, constrained, exceptions, sdc, power,
macros, rtl and goals passed too. ``crossings`` passed without the
configuration's former ``func`` entry for raw ``rst_n``, and ``goals``
includes the locked outline (die area 30,716.2 um2, at most 30,716.2).

.. list-table::
   :header-rows: 1

   * - figure
     - run 204
     - this run
   * - setup slack, func at SS (ps)
     - 23.8
     - 34.8
   * - hold slack at FF (ps)
     - 14.7
     - 17.5
   * - setup slack, shift at SS (ns)
     - 7.39
     - 7.38
   * - clock skew, mean latency at SS (ps)
     - 19.3, 251.8
     - 19.7, 213.7
   * - clock-pin slew at TT, port register skew (ps)
     - 39.9, 8.3
     - 43.7, 8.9
   * - power at TT, of which macros (mW)
     - 71.1, 48.3
     - 70.9, 48.3
   * - static drop (mV, % of 0.7 V)
     - 1.45, 0.21%
     - 1.85, 0.26%
   * - synthesized and placed cells
     - 48,384, 54,213
     - 47,785, 54,693
   * - cell area (um2), utilization
     - 8,010, 53.1%
     - 8,061, 53.3%
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.6%, 98.4%
     - 99.6%, 98.4%
   * - mutants caught, all and control
     - 86.7%, 80.0%
     - 90.0%, 80.0%
   * - reset tree from the mux: repeaters, depth
     - 25 (in the merged cones), 7
     - 18, 4

One lane
========

``make bench_lanes1`` built the testbench on a copy of the RTL whose ``LANES``
default is 1, with the checkers bound, and its ``workload`` run printed::

  FIGURE passthrough_cycles 3
  FIGURE frame_pair_cycles 6656.00
  FIGURE lanes 1
  BENCH PASS

That is 4,608 + 2,048 cycles, against 5,632 at two lanes. Synthesis at one
lane gives about 42,100 cells. At 3 and at 4, synthesis, Verilator, the simulator
and Yosys's read_slang all stop with ``gibbon_ske: LANES must be 1 or 2``,
and ``lanes_guard_fails`` requires that message at 4.

Worst paths
===========

``make paths_record`` writes the table below from this run's folder. It
takes the paths from the sign-off reports and times each mode and corner
again in OpenSTA from the run's own netlist, SPEF and effective constraints,
because the reports do not split cell from wire delay. Every slack that the
reports list came out the same. Cells and wires add up the data path from
the launching clock pin or port, so the clock network is in neither. The
notes were added by hand.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 7 7 7 23

   * - check
     - startpoint
     - endpoint
     - slack (ps)
     - cells (ps)
     - wires (ps)
     - note
   * - setup, func, clk, SS
     - ``g_lane[0].u_lane.partial_low[3][11]$_DFF_P_``
     - ``g_lane[0].u_lane.product[3][30]$_DFF_P_/D``
     - 34.8
     - 770.3
     - 1.7
     - lane 0, multiplier 3: the three partial products summed into the product
   * - setup, func, clk, SS
     - ``g_lane[0].u_lane.partial_low[3][11]$_DFF_P_``
     - ``g_lane[0].u_lane.product[3][31]$_DFF_P_/D``
     - 38.9
     - 784.7
     - 1.8
     - the same sum, top bit
   * - setup, func, clk, SS
     - ``u_fft.sin_digits_e1[3]$_DFF_P_``
     - ``u_fft.product_ii_low_e2[14]$_DFF_P_/D``
     - 41.1
     - 773.3
     - 3.4
     - FFT butterfly: imaginary difference times the low Booth digits of the twiddle's sine
   * - setup, func, clk, SS
     - ``u_fft.diff_re_e1[8]$_DFF_P_``
     - ``u_fft.product_ri_low_e2[20]$_DFF_P_/D``
     - 43.5
     - 764.5
     - 8.3
     - FFT butterfly: real difference times the low Booth digits of the twiddle's sine
   * - setup, func, clk, SS
     - ``u_fft.sin_digits_e1[3]$_DFF_P_``
     - ``u_fft.product_ii_low_e2[15]$_DFF_P_/D``
     - 44.5
     - 772.3
     - 3.3
     - the first FFT product, next bit
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[4]$_SDFFE_PP0P_``
     - ``hrdata[30]``
     - 483.2
     - 550.0
     - 7.3
     - AHB-Lite read data, selected by the registered word address, to its port (900 ps output budget)
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[5]$_SDFFE_PP0P_``
     - ``hrdata[25]``
     - 484.6
     - 541.9
     - 14.0
     - AHB-Lite read data, selected by the registered word address, to its port (900 ps output budget)
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[4]$_SDFFE_PP0P_``
     - ``hrdata[19]``
     - 484.7
     - 548.8
     - 7.1
     - AHB-Lite read data, selected by the registered word address, to its port (900 ps output budget)
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[4]$_SDFFE_PP0P_``
     - ``hrdata[17]``
     - 484.9
     - 548.5
     - 7.0
     - AHB-Lite read data, selected by the registered word address, to its port (900 ps output budget)
   * - setup, func, hclk, SS
     - ``u_regs.data_addr[4]$_SDFFE_PP0P_``
     - ``hrdata[12]``
     - 485.2
     - 544.7
     - 10.6
     - AHB-Lite read data, selected by the registered word address, to its port (900 ps output budget)
   * - setup, shift, SS
     - ``u_regs.data_addr[4]$_SDFFE_PP0P_``
     - ``hrdata[30]``
     - 7383.2
     - 550.0
     - 7.3
     - the same read-data path at the 10 ns shift clock
   * - hold, func, FF
     - ``u_accumulate.acc_write_address[0][4]$_DFFE_PP_``
     - ``u_accumulate.u_acc5.u_ram/waddr_in[4]``
     - 17.5
     - 89.2
     - 6.9
     - accumulator write address into macro u_acc5 (50 ps macro hold); has one hold buffer of stage 12
   * - hold, func, FF
     - ``u_accumulate.phase_wdata[33]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[33]``
     - 17.6
     - 92.4
     - 3.6
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, func, FF
     - ``u_accumulate.phase_wdata[25]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[25]``
     - 17.7
     - 94.5
     - 1.2
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, func, FF
     - ``u_accumulate.phase_wdata[40]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[40]``
     - 17.9
     - 93.8
     - 1.8
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, func, FF
     - ``u_accumulate.phase_wdata[22]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[22]``
     - 17.9
     - 94.7
     - 1.0
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, shift, FF
     - ``u_accumulate.acc_write_address[0][4]$_DFFE_PP_``
     - ``u_accumulate.u_acc5.u_ram/waddr_in[4]``
     - 17.5
     - 89.2
     - 6.9
     - accumulator write address into macro u_acc5 (50 ps macro hold); has one hold buffer of stage 12
   * - hold, shift, FF
     - ``u_accumulate.phase_wdata[33]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[33]``
     - 17.6
     - 92.4
     - 3.6
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, shift, FF
     - ``u_accumulate.phase_wdata[25]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[25]``
     - 17.7
     - 94.5
     - 1.2
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, shift, FF
     - ``u_accumulate.phase_wdata[40]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[40]``
     - 17.9
     - 93.8
     - 1.8
     - phase word written into the phase macro (50 ps macro hold)
   * - hold, shift, FF
     - ``u_accumulate.phase_wdata[22]$_DFFE_PP_``
     - ``u_accumulate.u_phase.u_ram/wd_in[22]``
     - 17.9
     - 94.7
     - 1.0
     - phase word written into the phase macro (50 ps macro hold)

The ``clk`` setup paths are almost all cell delay, in the lanes' and the
FFT's multipliers. More margin there would come from SLVT on those cones
(0% used against a 25% limit, at a cost in leakage, which is 2.7 mW of the
70.9 mW at TT) or from another adder mapping in synthesis (more area). The
``hclk`` and shift paths have hundreds of picoseconds to spare. Hold binds
only at macro inputs, whose 50 ps hold requirement and typical-only views
set the margin. More hold there would cost a higher margin in stage 12,
about one buffer for each end under it (53 ends were under 20 ps), or a
timing view of the macros at FF.

The shift setup and the hold figures are the same in both modes, because
scan leaves the functional paths as they are and shift runs at 10 ns.

Scan chains
===========

Chains 0 and 3 hold 1,257 flip-flops, and chains 1, 2, 4, 5 and 6 hold 1,258,
all on ``clk``. Chain 7 holds the 273 flip-flops of ``hclk``. Each SDFH stage
inverts, so chains 0, 3 and 7 invert and the others do not. The flow's
stitching report gives the lengths, and ``make scan_shift`` flushes a
pattern through each chain of the final netlist.

What rests on estimates
=======================

The run's notes say what it left out. The macros' timing views are typical
only and derated by 10%, their power is the Liberty's plus the specification's
figure, and DRC and LVS see them as black boxes. LVS traced the metal and
vias to the cell pins, since ASAP7 has no LVS deck. 984 of 29,608 compare
points of the rtl check rest on 20,000 random cycles. The DRC deck ran on 68
of the die's 336 windows of 10 um. The drop is read with ideal supplies at
the 24 pin shapes of each rail on M9.

Repeat from a clean checkout
============================

``make signoff`` in a fresh clone of commit 3b5c214, with an empty build
folder, rebuilt synthesis, the layout, the GDS and the views and gave
``SIGNOFF PASS`` with 30 checks passed, ``record`` against
``runs/signoff.csv`` and ``rebuilt`` against ``views/`` among them, and the
same figures to the last digit. The project's checks (228 s), their failing
runs (273 s), the views' failing runs and the pin-table check passed in the
same call, which took 32.5 minutes in all.
