=====================================================
213: releases 1.1 to 1.3 from a clean clone
=====================================================

``make signoff`` ran in a fresh clone of commit 0748931 with no ``build/``
folder, on 8 threads, from 05:41 to 08:11 UTC (150 minutes). It builds
release 1.1 from the RTL to GDS, its views, its whole sign-off and the
project's checks with their failing runs, then ECO 1 and the recovery ECO 2,
and for each their views, their configuration's whole sign-off with
``--record``, the project's checks on their layout and the clock-tree slew
tables. Later commits change only documents.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``gds`` (release 1.1, synthesis to GDS)
     - PASS
     - 122
   * - ``views``
     - PASS
     - 441
   * - ``signoff-run`` (``signoff/gibbon_ske.toml``)
     - PASS, SIGNOFF PASS
     - 1,340
   * - ``checks``
     - PASS
     - 693
   * - ``checks_fails``
     - PASS (each check fails on its bad input)
     - 629
   * - ``views_fails``
     - PASS
     - 2
   * - ``handoff-sdc-check``
     - PASS
     - 306
   * - ``handoff-sdc-check_fails``
     - PASS
     - 105
   * - ``integration-sdc-check``
     - PASS
     - 0
   * - ``integration-sdc-check_fails``
     - PASS
     - 0
   * - ``pin-table-check``
     - PASS
     - 1
   * - ``clock_tree_slew``
     - PASS (report)
     - 100
   * - ``eco`` (ECO 1 on release 1.1)
     - PASS
     - 303
   * - ``eco-views``
     - PASS
     - 441
   * - ``eco-signoff`` (``signoff/gibbon_ske_eco1.toml --record``)
     - PASS, SIGNOFF PASS
     - 1,101
   * - ``eco-checks``
     - PASS
     - 421
   * - ``eco-check-floorplan``
     - FAIL: release 1.2 at 55.1% against 50 to 55% (listed in ``signoff/pending``)
     - 13
   * - ``eco-handoff-sdc-check``
     - PASS
     - 308
   * - ``eco-pin-table-check``
     - PASS
     - 1
   * - ``eco-image``
     - PASS
     - 2
   * - ``eco-clock-tree-slew``
     - PASS (report)
     - 107
   * - ``eco2`` (ECO 2 on release 1.2)
     - PASS
     - 148
   * - ``eco2-views``
     - PASS
     - 452
   * - ``eco2-signoff`` (``signoff/gibbon_ske_eco2.toml --record``)
     - PASS, SIGNOFF OPEN (the power goal, listed)
     - 1,086
   * - ``eco2-checks``
     - PASS
     - 400
   * - ``eco2-check-floorplan``
     - PASS, utilization 54.9%
     - 12
   * - ``eco2-handoff-sdc-check``
     - PASS
     - 318
   * - ``eco2-pin-table-check``
     - PASS
     - 2
   * - ``eco2-image``
     - PASS
     - 1
   * - ``eco2-clock-tree-slew``
     - PASS (report)
     - 94
   * - ``eco2-survey``
     - PASS
     - 20

The run ended ``30 passed, 1 failed``. The failed step is release 1.2's
floorplan check, which ``signoff/pending`` lists; release 1.3's passes.

The three whole sign-offs give::

  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS gibbon_ske_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
  SIGNOFF OPEN gibbon_ske_eco2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

``lock`` has nothing to compare in a clone outside the workspace; in the
working tree ``signoff lock`` passes. Release 1.1's ``record`` passes 19 of
19 figures against ``runs/signoff.csv``, and ``rebuilt`` passes on all three
(views in ``views/release_1_1/``, ``views/release_1_2/`` and ``views/``). The
layouts are the working build's: the final DEF of release 1.1, of ECO 1 and
of ECO 2, and release 1.3's committed abstract and models, are byte for byte
those of run records 210 and 212, and the figures equal theirs (release 1.3:
setup +28.8 ps, hold +9.0 ps, 57.097 mW, 8,514.4 um2 of cells, 54.85%).
Release 1.3's only open item is its goal::

  FAIL  goals        10 of 11 items passed
        fail power_mw: 57.097 (at most 57.09)

Release bars
============

``make release-run`` (``signoff run signoff/gibbon_ske_eco2.toml --release
--out build/signoff/release``) ran on the same build from 08:16 to 08:35
UTC. Every check passes as in the whole run, and ``record`` passes 20 of 20
figures against ``runs/signoff.csv``, but the release bars accept nothing
open, so the listed power goal fails them::

  FAIL  goals        10 of 11 items passed, 0 s
        fail power_mw: 57.097 (at most 57.09) [open: 57.097 mW at TT against the plan's 57.09 ...]
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL gibbon_ske_eco2 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults

Release 1.3 therefore goes out as the best routed database of the recovery,
with the power goal open (run record 212).

Not run
=======

- ``--release`` on releases 1.1 and 1.2 (run records 208 and 211 hold
  theirs).
- CI ran on commit a71656e, whose build files equal 0748931's: 12 of 12
  steps in 15 minutes, in a clean clone with an empty ``HOME``.
