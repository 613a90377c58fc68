===========
Release 1.1
===========

Release 1.1 is the signed-off layout of ``gibbon_ske`` at ``LANES`` = 2,
handed to chip integration. It is built from commit 677b0a5. The whole
sign-off of that layout is run record 207, ``make signoff`` in a clean clone
repeated it, and the release bars are run record 208. Every figure below
comes from those runs unless another source is named. Release 1.0 is commit
3b5c214 (runs 205 and 206), and it still builds from that commit.

Changes from release 1.0
========================

- Clock gating throughout (review row S11). Six units have a unit gate that
  is open only on their triggers, while they are busy and until their pulses
  are back at rest, the sequencer and the AHB-Lite slave have group gates,
  and synthesis turns every other register enable into a gate. 8,057 of the
  8,817 ``clk`` registers and 245 of the 273 ``hclk`` registers are gated,
  and the specification lists the rest with their reasons. The ports see
  exactly what they saw: the locked testbench passes unchanged on the RTL and
  on the gate netlist. Power at TT on the sustained workload fell from 70.9
  to 57.0 mW, and with no run active from 61.6 to 42.4 mW.
- The macros are derated from the kit's own corner spread on their delays
  and on their setup and hold checks (S12). The integration notes say what
  rests on that.
- ``make views`` writes a plain SDC per mode and corner with the port budgets' reference
  resolved, and a SPEF extracted as sign-off extracts (S13). The models give
  the die area (S18).
- The crossing exceptions name only the held registers (S14), and the flow
  bounds ``scan_en`` and ``test_mode`` by the shift period (S15).
- The README, the run records and these notes say what the DRC deck ran on
  (S16), and every figure names its run (S17).

Contents
========

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, testbench, constraints, flow and sign-off configuration
     - the repository at commit 677b0a5
   * - LEF abstract, timing models at SS, TT and FF
     - ``views/``, committed, equal to a fresh ``make views``
   * - pin table
     - ``doc/pin_table.rst``, written from the release DEF
   * - routed database, DEF, GDS, netlist, SPEF for SS, TT and FF, plain SDC
       of ``func`` and ``shift`` at each corner
     - ``build/views/`` after ``make views``, built and not committed
   * - integration notes, interface document, specification
     - ``doc/``

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run
   * - setup slack at SS, ``func`` and ``shift``
     - +41.8 ps, +7.38 ns
     - 207
   * - hold slack at FF
     - +18.7 ps
     - 207
   * - clock skew, port register skew, clock-pin slew at TT
     - 31.5 ps, 18.5 ps, 40.4 ps
     - 207
   * - mean ``clk`` arrival at the registers, SS, TT, FF
     - 350.4, 258.4, 207.6 ps
     - 207
   * - registers behind a clock gate, ``clk`` and ``hclk``
     - 8,057 of 8,817, 245 of 273
     - 207 (``make clock_gating``)
   * - power at TT, sustained workload, of which macros
     - 57.0 mW, 48.3 mW
     - 207
   * - power at TT with no run active
     - 42.4 mW, 4.9 mW without the specification's macro figure
     - 207 (``make idle_power``)
   * - static drop
     - 0.18% (1.25 mV)
     - 207
   * - cells synthesized, placed, utilization
     - 44,226, 55,979, 54.3%
     - 207
   * - die
     - 271.512 x 113.130 um (30,716.2 um2)
     - 207
   * - DRC deck, router violations
     - none on 68 of the die's 336 windows, 121,087 markers in 13 rules left
       unjudged; 0
     - 207
   * - bank-read access cycle at SS, farthest bank
     - +294.3 ps, ``u_bank6``
     - 207 (``make bank_read``)
   * - coverage (lines, branches), mutants (all, control)
     - 99.6%, 98.3%; 86.7%, 70.0%
     - 207
   * - frame-pair interval, pass-through latency
     - 5,632 cycles, 3 cycles
     - 207 (sign-off bench)
   * - frame-pair interval at ``LANES`` = 1
     - 6,656 cycles
     - ``make bench_lanes1``
   * - models against the block, 33 figures
     - all within 5 ps or 1%, area equal to the die
     - ``make views`` on the release layout

Both latencies are constant. ``make latency`` runs the bank array bench,
which reads every word of all eight banks, and the nine top-level runs with
the checkers bound: every monitor beat equals the tap beat three cycles
earlier, and every FFT and lane operand is the word read three cycles
earlier from whichever bank.

Rebuilding
==========

In a clean clone, with ``build/`` empty::

    make signoff
    make release

The first builds synthesis, the layout, the GDS and the views, runs the whole
sign-off and the project's checks with their failing runs, and takes about
an hour and 30 GB. The second
runs the release bars on the same layout. The flow runs at a fixed thread
count, so the layout and the committed views come out the same.

Open items
==========

- ``LANES`` = 4 is refused at elaboration, because the last lane read of a
  mirror phase would meet the next frame pair's first spectra write at the
  bank array. It needs the mirror phase to start one cycle earlier.
- The specified weighting leaves out-of-band pairs of a band-limited
  transmit tap with small non-zero weights, which moved the model's estimate
  by up to 58/256 sample in a trial with 80% of the band filled.
- The macros have typical-only timing and power views and no layout. Paths
  at their pins, their power, the static drop, and DRC and LVS around them
  rest on those views and on the derates (integration notes, section Figures
  that rest on the macros).
- The timing models leave out the bounds of ``rst_n`` and ``hresetn`` into
  their synchronizers. The integration notes give the SDC lines that the
  chip adds for them, and ``make integration-sdc-check`` times them on the
  models.
- No formal proof shows that a clock gate closes only when its registers
  would hold. The unit benches compare each gated unit with the same unit
  with its gate forced open.
- The bank and pass-through checkers run in the unit benches and in
  ``make latency``, since sign-off's testbench accepts no bind.
- Mutant survivors that no test can reach are listed in the test plan,
  section Mutants. The control mutants are at the bar of 14 of 20.
