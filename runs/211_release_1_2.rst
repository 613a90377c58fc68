==========================================================
211: release 1.2 from a clean clone, and its release bars
==========================================================

``make signoff`` ran in a fresh clone of commit 860a7a7 with no ``build/``
folder, on 8 threads, from 01:12 to 02:58 UTC (106 minutes). It builds
release 1.1 from the RTL to GDS, its views, its whole sign-off and the
project's checks with their failing runs, then the ECO, its views, the ECO
configuration's whole sign-off with ``--record`` and the project's checks on
the ECO layout. The later commits up to the README's change only documents
and the tool notes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``gds`` (release 1.1, synthesis to GDS)
     - PASS
     - 124
   * - ``views``
     - PASS
     - 512
   * - ``signoff-run`` (``signoff/gibbon_ske.toml``)
     - PASS, SIGNOFF PASS
     - 1,224
   * - ``checks``
     - PASS
     - 671
   * - ``checks_fails``
     - PASS (each check fails on its bad input)
     - 634
   * - ``views_fails``
     - PASS
     - 1
   * - ``handoff-sdc-check``, ``handoff-sdc-check_fails``
     - PASS, PASS
     - 314, 102
   * - ``integration-sdc-check``, ``integration-sdc-check_fails``
     - PASS, PASS
     - 1, 0
   * - ``pin-table-check``
     - PASS
     - 0
   * - ``eco``
     - PASS
     - 332
   * - ``eco-views``
     - PASS
     - 482
   * - ``eco-signoff`` (``signoff/gibbon_ske_eco1.toml --record``)
     - PASS, SIGNOFF PASS
     - 1,203
   * - ``eco-checks``
     - PASS
     - 418
   * - ``eco-check-floorplan``
     - FAIL: utilization 55.1% against 50 to 55% (listed in ``signoff/pending``)
     - 12
   * - ``eco-handoff-sdc-check``, ``eco-pin-table-check``, ``eco-image``
     - PASS, PASS, PASS
     - 320, 1, 2

The run ended ``18 passed, 1 failed``. Release 1.1's sign-off gave::

  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  figures: synth_cells=44226 cell_area_um2=8358.2 power_mw=57.012
           setup_slack_ns=0.041817 hold_slack_ns=0.018676

``record`` (19 of 19 against ``runs/signoff.csv``) and ``rebuilt`` pass, so
the clean clone rebuilds run 207's layout to the digit. The ECO
configuration's sign-off gave::

  SIGNOFF PASS gibbon_ske_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
  figures: synth_cells=45324 cell_area_um2=8590.5 power_mw=57.114
           setup_slack_ns=0.027687 hold_slack_ns=0.008796 bench_band_error=4

Its recorded figures equal the committed ones, its final DEF, views and
layout picture are byte-identical to those of run record 210's working
build, and ``eco-checks`` gave scan shift through 8 chains (9,350 flops),
four-state, latency, clock gating, crossing paths and bank read (+291.3 ps
at ``u_bank6``).

``lock`` is not applicable in a clone outside the project's workspace,
since the locked copy it compares with is not there. In the working tree,
``signoff run --only lock`` passes for both configurations on the final
commit.

Release bars
============

``signoff run signoff/gibbon_ske_eco1.toml --release --out
build/signoff/release`` (``make release-run``) ran on the same build from
03:03 to 03:22 UTC (19 minutes)::

  PASS  rebuilt, size, structure, design, bench, grid, placement, parasitics,
        electrical, equiv, slack, corners, crossings, frozen, macros,
        coverage, lvs, exceptions, clocks, constrained, sdc, power, routing,
        ir, drc, rtl, mutants, gatesim, goals, record (20 of 20)
  N/A   lock, antenna, levels, faults
  SIGNOFF PASS gibbon_ske_eco1: 30 passed

``record`` compares the run's figures with ``runs/signoff.csv`` and finds
them equal. Nothing of the ECO configuration stands in ``signoff/pending``;
the one row there is the project's floorplan check.
