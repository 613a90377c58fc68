======================================================
224: release 3.0, ``make signoff`` in a clean clone
======================================================

A clean clone of commit 45bd890 with an empty build folder ran
``make signoff`` on 8 threads (``NUM_THREADS``) and 4 for the tools
(``TOOL_THREADS``), and then ``make release-run`` on the same build. The
working build's layout (run record 223) was rebuilt exactly: ``final.def``,
``final.v`` and the SS model are byte for byte the same.

::

  step gds: PASS in 77 s
  step views: PASS in 510 s
  step signoff-run-1250: PASS in 1098 s
  step signoff-run: PASS in 1118 s
  step checks: PASS in 1230 s
  step checks_fails: PASS in 809 s
  step views_fails: PASS in 2 s
  step handoff-sdc-check: PASS in 489 s
  step handoff-sdc-check_fails: PASS in 98 s
  step integration-sdc-check: PASS in 0 s
  step integration-sdc-check_fails: PASS in 0 s
  step pin-table-check: PASS in 1 s
  step clock_tree_slew: PASS in 352 s
  13 passed, 0 failed

96.4 minutes in all. Both whole sign-off runs compare their figures with the
committed record (``record`` 20 of 20 each), and ``lock`` is N/A outside the
workspace::

  SIGNOFF PASS gibbon_ske_1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make release-run`` (``signoff run signoff/gibbon_ske_1250.toml
--release``) on that build, in 19.1 minutes::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS gibbon_ske_1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures equal run record 223's to the digits shown there. Lines of the
project's checks that run record 223 did not have::

  PASS paths_record: 21 paths, table in build/checks/paths_record/paths.rst
  PASS paths_record: 21 paths, table in build/checks/paths_record_1250/paths.rst
  hand-off SDC check: All 6174 port slacks agree with the mode SDC within 1.0 ps (largest 0.00 ps),
    and the outputs with sign-off within 5.0 ps (largest 2.68 ps).

The hand-off SDC check covers ``func``, ``func1250`` and ``shift`` at SS, TT
and FF, the outputs of ``func1250`` against the 1.25 GHz sign-off run and
the others against the 1.125 GHz run. Every failing run of ``checks_fails``
failed for its own reason.

Later commits change documents only.
