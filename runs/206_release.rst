==================
206: release 1.0
==================

Release 1.0 is the layout of commit 3b5c214. In a clean clone of that commit
with an empty build folder, ``make signoff`` rebuilt synthesis, the layout,
the GDS and the views in 5 minutes, and the whole sign-off gave SIGNOFF PASS
with 30 checks passed, ``record`` and ``rebuilt`` among them, and the figures
of run 205 to the last digit. The project's checks, their failing runs, the
views' failing runs and the pin-table check passed in the same call
(7 steps, 32.5 minutes). ``make release`` then ran
``signoff run signoff/gibbon_ske.toml --release --out build/signoff/release``
on that layout, in 20 minutes. Its report marks the run as a release, with
nothing open and no check left out.

Verdict of the release run
==========================

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  bench        13 of 13 items passed
  PASS  crossings    9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed
  SIGNOFF PASS gibbon_ske: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
=======

The figures of the README table are those of run 205, and the release run
read the same layout: setup +34.8 ps at SS, hold +17.5 ps at FF, shift setup
+7.38 ns, clock skew 19.7 ps, port register skew 8.9 ps, clock-pin slew
43.7 ps at TT, 70.9 mW at TT (48.3 mW in macros), static drop 0.26%, 47,785
synthesized and 54,693 placed cells, utilization 53.3%, die 30,716.2 um2, no
DRC or router violation, coverage 99.6% and 98.4%, mutants 90.0% and 80.0%,
``frame_pair_cycles`` 5,632 (6,656 at ``LANES`` = 1) and a pass-through of 3
cycles.

Constant latencies
==================

``make latency`` in the same call built the testbench with the checkers
bound and ran the bank array bench and the nine top-level runs:

- The bank array bench read every word of the eight banks back in exactly
  the third cycle (8,191 FFT and 1,536 lane reads).
- Over the nine runs, 4,311,612 FFT reads and 252,928 lane reads found the
  word of three cycles earlier on their operand registers, whichever bank
  they hit, and 4,268,167 monitor beats equalled the tap beat of three
  cycles earlier. The longest run, ``frames_max``, alone judged 2,228,224
  FFT reads and 1,461,659 beats.

The sign-off bench measured a pass-through of exactly 3 cycles in every run
(``bench_min_passthrough_cycles`` and ``bench_max_passthrough_cycles`` both
3).

Timing models against the block
===============================

``make views`` wrote this table on the release layout. Every figure agrees
within 5 ps or 1%, whichever is larger.

  ======================================

  Each Liberty model is read in OpenSTA inside a wrapper, and the routed netlist
  with the same corner's SPEF is timed with the functional constraints, without
  the driving cell at the inputs. Both sides take the derates of the
  constraints, but for the insertion of clk, which the model carries without
  derates. Setup and hold are the data path and the register's constraint less
  the clock's arrival at the register, and the outputs drive 4 fF.

  ============================== ====== ========= ========= ==========  ========
  arc                            corner  model ps  block ps difference  verdict
  ============================== ====== ========= ========= ==========  ========
  tx_tap_data[0] setup           SS         22.85     22.94      -0.09  ok
  tx_tap_data[0] hold            SS         59.81     59.72       0.09  ok
  rx_tap_valid setup             SS         19.73     19.77      -0.04  ok
  rx_tap_valid hold              SS         60.66     60.57       0.09  ok
  clk to tx_mon_data[0], max     SS        463.19    463.34      -0.15  ok
  clk to tx_mon_data[0], min     SS        390.89    391.23      -0.34  ok
  hclk to hrdata[0], max         SS        606.26    605.90       0.36  ok
  hclk to hrdata[0], min         SS        267.44    267.60      -0.16  ok
  clk insertion, max             SS        219.99    220.38      -0.39  ok
  clk insertion, min             SS        185.55    185.51       0.04  ok
  tx_tap_data[0] setup           TT         -5.03     -5.01      -0.02  ok
  tx_tap_data[0] hold            TT         61.20     61.18       0.02  ok
  rx_tap_valid setup             TT         -4.90     -4.89      -0.01  ok
  rx_tap_valid hold              TT         60.56     60.53       0.03  ok
  clk to tx_mon_data[0], max     TT        327.11    327.30      -0.19  ok
  clk to tx_mon_data[0], min     TT        278.24    278.60      -0.36  ok
  hclk to hrdata[0], max         TT        406.54    406.34       0.20  ok
  hclk to hrdata[0], min         TT        180.89    181.02      -0.13  ok
  clk insertion, max             TT        167.71    168.28      -0.57  ok
  clk insertion, min             TT        137.62    137.60       0.02  ok
  tx_tap_data[0] setup           FF        -13.38    -13.38       0.00  ok
  tx_tap_data[0] hold            FF         60.95     60.93       0.02  ok
  rx_tap_valid setup             FF        -12.85    -12.85       0.00  ok
  rx_tap_valid hold              FF         60.27     60.28      -0.01  ok
  clk to tx_mon_data[0], max     FF        251.76    251.76       0.00  ok
  clk to tx_mon_data[0], min     FF        215.81    216.04      -0.23  ok
  hclk to hrdata[0], max         FF        296.87    296.47       0.40  ok
  hclk to hrdata[0], min         FF        132.94    133.00      -0.06  ok
  clk insertion, max             FF        138.97    139.48      -0.51  ok
  clk insertion, min             FF        109.44    109.39       0.05  ok
  ============================== ====== ========= ========= ==========  ========

  All 30 figures agree within 5.0 ps or 1.0%, whichever is larger.

The committed abstract and models in ``views/`` equal the ones built in the
clean clone (``rebuilt``, 5 of 5), and so does the pin table.
