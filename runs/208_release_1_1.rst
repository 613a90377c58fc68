=======================================
208: release 1.1 from a clean checkout
=======================================

Release 1.1 is the layout of commit 677b0a5. ``make signoff`` ran in a clean
clone of commit 7e5a071, whose flow inputs equal 677b0a5's (the commits in
between change documents and one comment of the scan constraints), with an
empty build folder. It rebuilt synthesis, the layout and the GDS (128 s) and
the views (439 s), and the whole sign-off gave SIGNOFF PASS with 30 checks
passed, ``record`` (19 of 19 against ``runs/signoff.csv``) and ``rebuilt``
(5 of 5 against ``views/``) among them, with the figures of run 207 to the
last digit. The project's checks (777 s), their failing runs (666 s), the
views' failing runs, the hand-off SDC check's failing runs, the check of the
chip-level reset lines and its failing runs, and the pin-table check passed
in the same call, which took 59 minutes.

One step failed: ``handoff-sdc-check``. It found 1,949 of 3,930 port slacks
more than 1 ps away from the reference, such as the setup of
``tx_tap_frame`` in ``func`` at SS (203.03 ps from the hand-off file, 209.25
ps from the mode's own SDC). The hand-off file of each mode then served all
three corners with one reference register for each budget, the one nearest
the mean arrival at the three corners together. Release 1.0's single-level
tree left such a register within a fraction of a picosecond of the mean at
every corner, but the gated branches spread the arrivals, and no single
register is that close at all three. Commit 65ad262 writes one file for each
mode and corner. Its sessions also read the sequential Liberty without the
condition ``(ENA) + (!ENA * SE)`` on the clock gates' clock arc, because
OpenSTA drops that arc once case analysis holds ``SE`` at 1, so that in
``shift`` no clock passed any gate and the gated registers went untimed in
the check's sessions (they are timed in sign-off). In the same clone, after
pulling 65ad262, ``make release`` rebuilt the views and ran the release
bars, and ``make handoff-sdc-check handoff-sdc-check_fails`` passed:
all 4,068 port slacks of the six hand-off files agree with the mode's own
SDC within 1 ps (largest 0.00 ps), and the outputs with sign-off's reports
within 5 ps (largest 1.62 ps), and each of the four bad inputs fails.

Verdict of the release run
==========================

``make release`` ran ``signoff run signoff/gibbon_ske.toml --release --out
build/signoff/release`` on that layout in 19 minutes, after the views step (466 s). Its report marks the run as
a release, with nothing open and no check left out.

::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      5 of 5 items passed
  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed
  PASS  bench        13 of 13 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    9 of 9 items passed
  PASS  coverage     3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        42 of 42 items passed
  PASS  lvs          7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  power        4 of 4 items passed
  PASS  rtl          7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed
  SIGNOFF PASS gibbon_ske: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
=======

The figures of the release run equal those of run 207 (record 19 of 19). The
views rebuilt from commit 65ad262 gave the committed LEF and models again
(``rebuilt`` 5 of 5), and the model check passed with 33 figures within 5 ps
or 1% and the area equal to the die.
