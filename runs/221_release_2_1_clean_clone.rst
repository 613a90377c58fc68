=========================================================
221: releases 2.0 and 2.1 from a clean clone, and the bars
=========================================================

``make signoff`` in a clean clone of commit 605f578 with an empty build
folder (a folder of the clone itself, no link), 8 threads for the flow, on a
machine shared part of the time with a CI run and a probe draw of mutants.
It started at 15:11:29 and ended at 17:13:23 UTC, 122 minutes, with every
step passing::

  step gds: PASS in 86 s
  step views: PASS in 456 s
  step signoff-run: PASS in 1291 s
  step checks: PASS in 736 s
  step checks_fails: PASS in 679 s
  step views_fails: PASS in 2 s
  step handoff-sdc-check: PASS in 300 s
  step handoff-sdc-check_fails: PASS in 100 s
  step integration-sdc-check: PASS in 0 s
  step integration-sdc-check_fails: PASS in 0 s
  step pin-table-check: PASS in 1 s
  step clock_tree_slew: PASS in 237 s
  step metal-eco: PASS in 51 s
  step metal-eco-timing: PASS in 9 s
  step metal-eco-views: PASS in 433 s
  step metal-eco-signoff: PASS in 1243 s
  step metal-eco-checks: PASS in 592 s
  step metal-eco-clock-tree-slew: PASS in 256 s
  step metal-eco-check-floorplan: PASS in 17 s
  step metal-eco-check-floorplan_fails: PASS in 23 s
  step metal-eco-handoff-sdc-check: PASS in 320 s
  step metal-eco-pin-table-check: PASS in 1 s
  step metal-eco-drc-draws: PASS in 477 s
  step metal-eco-drc-windows_fails: PASS in 4 s
  24 passed, 0 failed

The two sign-off steps::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS gibbon_ske: 29 passed; not applicable: lock, frozen, antenna, levels, faults

  PASS  frozen       15 of 15 items passed
  PASS  goals        9 of 9 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gibbon_ske_metal_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

``lock`` is not applicable outside the project's own workspace, where it
passes. Release 2.0's sign-off compared its figures with the record and
found all 20 within 2%. The ECO configuration's ``--record`` writes its
figures rather than comparing them, so its comparison is the release run
below.

Both routed DEFs are byte for byte those of the working build (release
2.0's of run records 216 to 218, release 2.1's of run record 219), and
every sign-off figure of both configurations equals the working build's
but the RTL simulation time. The metal fix's plan chose the same 11 spare
cells and its simulation again found 0 of 9,519 ends different. The checks
repeat run record 219's lines: skew spread 33.6 ps, idle power 42.94 mW,
bank read 367.3 ps at ``u_bank2``, hand-off SDC 0.00 and 0.46 ps over 4,116
port slacks, 11 spares used and 445 free, the pin table equal to release
2.0's. The DRC draws with seeds 32 and 40 and the window check passed
(``PASS drc_windows: all 15 windows with the fix's wire were drawn``), and
the window check on the whole sign-off's draw alone failed as it must
(``FAIL drc_windows: 8 of 15 windows with the fix's wire were not drawn``),
as did the floorplan check on a used spare's input put back on its tie net.

The release bars
================

``make metal-eco-release-run`` (``signoff run
signoff/gibbon_ske_metal_eco.toml --release``) on the same build, from
17:13:23 to 17:33:50 UTC (20.5 minutes)::

  PASS  rebuilt      5 of 5 items passed
  PASS  frozen       15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS gibbon_ske_metal_eco: 30 passed; not applicable: lock, antenna, levels, faults

Under ``--release`` the record check compares: the 20 figures of release
2.1 lie within 2% of those that run record 219 wrote to
``runs/signoff.csv``.

So one clean-clone ``make signoff`` builds release 2.0 and release 2.1,
gives SIGNOFF PASS on both configurations and passes every project check on
both layouts, and ``--release`` passes on release 2.1. Later commits change
documents only.
