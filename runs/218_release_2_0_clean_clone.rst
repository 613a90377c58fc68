=================================================
218: release 2.0 from a clean clone, and its bars
=================================================

``make signoff`` in a clean clone of commit cee1e7f with an empty build
folder (a folder of the clone itself, no link), 8 threads for the flow, on a
machine shared with a CI run for part of the time. It started at 11:22:47
and ended at 12:36:14 UTC, 73.5 minutes, with every step passing::

  step gds: PASS in 97 s
  step views: PASS in 498 s
  step signoff-run: PASS in 1500 s
  step checks: PASS in 803 s
  step checks_fails: PASS in 789 s
  step views_fails: PASS in 2 s
  step handoff-sdc-check: PASS in 344 s
  step handoff-sdc-check_fails: PASS in 102 s
  step integration-sdc-check: PASS in 0 s
  step integration-sdc-check_fails: PASS in 1 s
  step pin-table-check: PASS in 1 s
  step clock_tree_slew: PASS in 270 s
  12 passed, 0 failed

The sign-off step::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable outside the project's own workspace. The routed
DEF and the hand-off LEF are byte for byte those of the working build of run
records 216 and 217, and every figure of sign-off equals run record 217's
(setup +45.8 ps, hold +9.0 ps, 57.665 mW, 8,247.6 um2). The checks repeat
run record 217's lines: skew spread 33.6 ps, idle power 42.95 mW, bank read
367.3 ps at ``u_bank2``, hand-off SDC 0.00 and 1.45 ps over 4,116 port
slacks, reset bounds 682.73 and 638.70 ps, and every clock-tree pin within
its limits in 16 clock, mode, corner and limit combinations. All 36
failing runs of ``checks_fails`` failed as they must.

The release bars
================

``signoff run signoff/gibbon_ske.toml --release --out build/signoff/release``
on the same build, from 12:36:14 to 12:56:44 UTC (20.5 minutes)::

  PASS  rebuilt      5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The report is marked as a release run, and nothing was left out or open.

Not run here: the working build's failing run of the crossing check before
its fix (run record 217); a second seed of the DRC deck's windows.
