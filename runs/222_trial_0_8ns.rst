=========================================================
222: trial at 800 ps, synthesis and placement
=========================================================

Release 3.0 starts from the RTL of commit 118eb1f, with the abort interrupt
folded in. We synthesized it at 800 ps with RVT, LVT and SLVT offered
(``SYNTH_VT=RVT,LVT,SLVT``) and ran the layout stages through detailed
placement on release 2.1's floorplan, in the working build on 8 threads,
with the constraints of the 1.25 GHz grade (scan flip-flops, clock gates,
5% derates, 27 ps of setup uncertainty, ideal clocks). These figures are the
basis of the plan (specification, section Release 3.0 speed grade). The
layout did not go past placement before that section was written.

Synthesis
=========

Synthesis with and without SLVT, both at 800 ps::

  cells         RVT+LVT   RVT+LVT+SLVT
  total          46,211         44,550
  registers       9,352          9,352
  cell area     6,862 um2      6,687 um2
  SLVT              0%          10.1%
  LVT            20.8%          19.1%

Both estimates name the path from ``hresetn`` into its ``clk`` synchronizer
as the worst (-23 and -20 ps). That is the estimate's single required time
per pin (tools notes), not a real path: the constraints give it the 900 ps of
the AHB-Lite input plus one ``clk`` period. The worst register paths of the
estimate are -11 ps in a lane's multiplier with SLVT and -2 ps in the fit
without it. The SLVT netlist is smaller and was placed.

Placement
=========

Stage 8 with scan swapped in and the chains stitched::

  cells                   56795
  cell area              8094.1 um2
  utilization              52.7 %
  vt R                    38729      68.2 %
  vt L                    17264      30.4 %
  vt SL                     802       1.4 %
  setup wns               66.11 ps
  hold wns                -3.92 ps

The placement repairs have SLVT barred. They re-sized about 16,000 cells with
a change of threshold at global placement and 21,000 at detailed placement,
and the SLVT share fell from 10.1% to 1.4%. Setup at SS is met by 66.1 ps on
ideal clocks, against 72.7 ps for release 2.0 at 888.9 ps (run record 214).

Worst path by unit (``flow/report_units.tcl`` on ``placed.odb``, the flow's
constraints at SS, placement estimate)::

  path                          slack_ps  ends<0 ends<40  worst start -> end
  lanes                             66.1       0       0  g_lane[0].u_lane.partial_low[0][17] -> g_lane[0].u_lane.product[0][31]
  fft                               67.7       0       0  u_fft.cos_digits_e1[12] -> u_fft.product_rr_high_e2[16]
  accumulate                        69.5       0       0  u_accumulate.power_high[0] -> u_accumulate.power_high[8]
  solver                            75.2       0       0  u_accumulate.acc_data[6][31] -> u_solver.rt_shift[2]
  fit                               74.7       0       0  u_fit.sums_weight[0][1] -> u_fit.sums_wu[0][21]
  sequencer                         80.5       0       0  u_fit.path_delay[1] -> u_sequencer.result_lane_delay[46]
  capture                           87.8       0       0  u_capture.filling -> u_capture.old_slot
  bank_array                       167.4       0       0  g_lane[1].u_lane.rd_point[5] -> u_bank_array.bank_addr[14]
  passthrough_stages               351.2       0       0  u_passthrough.west_q[120] -> u_passthrough.middle_q[120]
  bank_read                        230.0       0       0  u_bank_array.u_bank2.u_ram/rd_out[18] -> u_bank_array.fft_rd_data[50]
  accumulate_read                  312.6       0       0  u_accumulate.u_acc11.u_ram/rdata_out[30] -> u_accumulate.acc_data[10][30]
  accumulate_write                 298.6       0       0  u_accumulate.acc_read[1] -> u_accumulate.u_acc11.u_ram/ren_in
  tap_inputs                       245.7       0       0  rx_tap_data[61] -> u_passthrough.west_q[127]
  monitor_outputs                  144.0       0       0  u_passthrough.east_q[129] -> rx_mon_data[63]
  ahb_inputs                       770.9       0       0  hwdata[7] -> u_regs.config_out_of_range
  ahb_outputs                      512.1       0       0  u_regs.data_addr[4] -> hrdata[1]

(Register names without the cell suffix that synthesis appends.)

The bank read in full::

  0.00 u_bank_array.u_bank2.u_ram/clk (fakeram7_256x32)
  348.80 v u_bank_array.u_bank2.u_ram/rd_out[18]
  450.33 v _080583_/Y (AO332x1_ASAP7_75t_R)
  508.76 v _080585_/Y (OR3x1_ASAP7_75t_R)
  508.89 v u_bank_array.fft_rd_data[50]/D (SDFHx1_ASAP7_75t_R)
  -27.00 clock uncertainty, -34.08 library setup: required 738.92, slack 230.03

Diagnosis
=========

Every unit keeps at least 66 ps at placement. Release 2.0 lost 33 ps of its
placed slack to the tree and 13 ps to hold repair and won 17 ps back in
routing and sign-off (run record 216), which puts this layout near +37 ps at
sign-off. No pipeline stage is needed, the SLVT share is far under its
limit, the macros stay, and utilization leaves room for the tree and hold
buffers. The plan takes these as its budget.
