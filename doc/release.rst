===========
Release 1.0
===========

Release 1.0 is the signed-off layout of ``gibbon_ske`` at ``LANES`` = 2,
handed to chip integration. It is built from commit 3b5c214. The whole
sign-off of that layout is run record 205, ``make signoff`` in a clean clone
of the commit repeated it, and the release bars are run record 206. Every
figure below comes from those runs unless another source is named.

Contents
========

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, testbench, constraints, flow and sign-off configuration
     - the repository at commit 3b5c214
   * - LEF abstract, timing models at SS, TT and FF
     - ``views/``, committed, equal to a fresh ``make views``
   * - pin table
     - ``doc/pin_table.rst``, written from the release DEF
   * - routed database, DEF, GDS, netlist, SPEF for SS, TT and FF, SDC of
       ``func`` and ``shift``
     - ``build/views/`` after ``make views``, built and not committed
   * - integration notes, interface document, specification
     - ``doc/``

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run
   * - setup slack at SS, ``func`` and ``shift``
     - +34.8 ps, +7.38 ns
     - 205
   * - hold slack at FF
     - +17.5 ps
     - 205
   * - clock skew, port register skew, clock-pin slew at TT
     - 19.7 ps, 8.9 ps, 43.7 ps
     - 205
   * - mean ``clk`` arrival at the registers, SS, TT, FF
     - 213.7, 159.3, 129.5 ps
     - 205
   * - power at TT, of which macros
     - 70.9 mW, 48.3 mW
     - 205
   * - static drop
     - 0.26% (1.85 mV)
     - 205
   * - cells synthesized, placed, utilization
     - 47,785, 54,693, 53.3%
     - 205
   * - die
     - 271.512 x 113.130 um (30,716.2 um2)
     - 205
   * - DRC, router violations
     - 0, 0
     - 205
   * - coverage (lines, branches), mutants (all, control)
     - 99.6%, 98.4%; 90.0%, 80.0%
     - 205
   * - frame-pair interval, pass-through latency
     - 5,632 cycles, 3 cycles
     - 205 (sign-off bench)
   * - frame-pair interval at ``LANES`` = 1
     - 6,656 cycles
     - ``make bench_lanes1``
   * - models against the block, 30 figures
     - all within 5 ps or 1%
     - ``make views`` on the release layout

Both latencies are constant. ``make latency`` runs the bank array bench,
which reads every word of all eight banks, and the nine top-level runs with
the checkers bound: every monitor beat equals the tap beat three cycles
earlier, and every FFT and lane operand is the word read three cycles
earlier from whichever bank. Run record 206 gives the counts.

Rebuilding
==========

In a clean clone, with ``build/`` empty::

    make signoff
    make release

The first builds synthesis, the layout, the GDS and the views, runs the whole
sign-off and the project's checks with their failing runs, and takes about
30 minutes and 30 GB. The second runs the release bars on the same layout.
The flow runs at a fixed thread count, so the layout and the committed views
come out the same.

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
  rest on those views (integration notes, section Figures that rest on the
  macros).
- The timing models leave out the bounds of ``rst_n`` and ``hresetn`` into
  their synchronizers. The integration notes give the SDC lines that the
  chip adds for them.
- The bank and pass-through checkers run in the unit benches and in
  ``make latency``, since sign-off's testbench accepts no bind.
- Mutant survivors that no test can reach are listed in the test plan,
  section Mutants.
