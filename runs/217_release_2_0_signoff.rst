===================================
217: whole sign-off of release 2.0
===================================

``signoff run signoff/gibbon_ske.toml --record`` on the layout of run record
216 (commit a6b344e's flow) in the working build, with the views of
``make views`` committed in ``views/`` (commit 4a9e765). The run took 21
minutes and wrote the figures to ``runs/signoff.csv``::

  PASS  rebuilt      5 of 5 items passed
  PASS  structure    7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 68 of the die's 336 windows; --seed draws others
        note: 122047 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: frozen, antenna, levels, faults, record

A run of the same configuration on the layout before review rows L1 and L2
were fixed (33 macro chain buffers left with open inputs) gave SIGNOFF FAIL
on ``structure`` (``fail undriven: 33 undriven nets and pins``), ``rebuilt``
(the views were release 1.3's) and ``record`` (the figures were release
1.1's), with setup +36.5 ps and hold +8.6 ps.

Paths
=====

- Setup at SS, ``clk``: ``u_solver.g_imaginary`` to ``u_solver.g_sum[23]``,
  +45.8 ps, inside the solver's multiply-accumulate.
- Hold at FF: ``u_fft.sum_re_e2[5]`` to the scan input of
  ``u_bank_array.bank_enable[7]``, +9.0 ps, a shift path between two
  branches of the tree. Hold at SS is +28.2 ps.
- Shift mode at SS: ``rst_n`` to ``u_fit.state[1]``, +9.26 ns on the 10 ns
  shift period; the worst register path gives +7.39 ns.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3 (run 212)
     - release 1.1 (run 207)
   * - setup at SS, func; shift
     - +45.8 ps; +7.39 ns
     - +28.8 ps; +7.42 ns
     - +41.8 ps; +7.38 ns
   * - hold at FF; at SS
     - +9.0 ps; +28.2 ps
     - +9.0 ps
     - +18.7 ps
   * - clock skew (sign-off); port-register skew; clock-pin slew at TT
     - 30.5 ps; 12.0 ps; 31.8 ps
     - 90.6 ps; 14.6 ps; 42.9 ps
     - 31.5 ps; 18.5 ps; 40.4 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 391.9, 288.1, 229.8 ps
     - 
     - 350.4, 258.4, 207.6 ps
   * - mean ``hclk`` arrival at SS, TT, FF
     - 162.7, 115.6, 89.8 ps
     - 
     - 160.7, 114.6, 89.1 ps
   * - power at TT, sustained workload
     - 57.66 mW (macros 48.34, clock network 3.53, leakage 2.73)
     - 57.10 mW
     - 57.0 mW
   * - static drop
     - 0.18% (1.25 mV)
     - 0.18%
     - 0.18%
   * - cells: synthesized, placed (without taps); cell area; utilization
     - 45,324; 53,207; 8,247.6 um2; 53.9%
     - 45,324; 57,222; 8,514.4 um2; 54.85%
     - 44,226; 55,979; 8,358 um2; 54.3%
   * - wire length
     - 402,277 um
     - 
     - 413,888 um
   * - coverage; mutants (all, control)
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.4%; 86.7%, 75.0%
     - 99.6%, 98.3%; 86.7%, 70.0%

The mean ``clk`` arrival is 41.5 ps later than release 1.1's at SS: the
tree has shorter wires and more levels, and the macro branches come earlier
by design. Every figure that rests on the macros' typical-only views is an
estimate.

The project's checks on this layout
===================================

The remaining steps of ``make signoff`` ran on the same build afterwards
(``scripts/run_steps.sh views checks checks_fails views_fails
handoff-sdc-check handoff-sdc-check_fails integration-sdc-check
integration-sdc-check_fails pin-table-check clock_tree_slew``)::

  step checks: PASS in 716 s
  step checks_fails: FAIL in 593 s
  step views_fails: PASS in 2 s
  step handoff-sdc-check: PASS in 455 s
  step handoff-sdc-check_fails: PASS in 103 s
  step integration-sdc-check: PASS in 0 s
  step integration-sdc-check_fails: PASS in 0 s
  step pin-table-check: PASS in 1 s
  step clock_tree_slew: PASS

Lines of the checks::

  PASS scan_shift: 8 chains, 9350 flops, 9645 shift cycles
  PASS four_state: no control output unknown after 168 clk and 74 hclk edges
  PASS slvt_share  0.0% of 53207 logic cells are SLVT (limit 25%)
  latency: 12 runs passed (and the run at LANES = 1: 6656.00 cycles)
  PASS clock_skew: spread 33.6 ps against 44.4 ps
  PASS clock_gating: every register behind a gate or in the list, 0 warnings
  PASS crossing_paths: every path between clk and hclk is bounded in func,shift,flow
  bank read at SS: farthest u_bank2 367.3 ps, select 204.2 ps
  PASS idle_power: idle 42.95 mW at TT (5.45 mW from cells and Liberty, 37.5 mW of specified macro power)
  hand-off SDC check: All 4116 port slacks agree with the mode SDC within 1.0 ps (largest 0.00 ps),
    and the outputs with sign-off within 5.0 ps (largest 1.45 ps).
  integration SDC check: PASS insertion 403.41 ps, rst_n slack 682.73 ps, hresetn to clk slack 638.70 ps

The failing runs all failed as they must but one: the crossing check's bad
input replaced a line of the crossing constraints as it stood before the
fold, which no longer matched, so ``make`` stopped there and the failing
runs of the bank read and idle power checks did not run. The pattern now
names the line as it stands (commit cee1e7f), and the three remaining
failing runs then failed as they must. The clean-clone run of run record 218
repeats every step on the fixed commit.
