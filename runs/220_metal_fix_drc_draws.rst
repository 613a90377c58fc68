==============================================
220: DRC draws over the metal fix of release 2.1
==============================================

Sign-off's DRC check runs the flow's deck on 68 of the die's 336 windows,
and its report says only that (``the deck ran on 68 of the die's 336
windows; --seed draws others``). It names no window. A metal-only fix
changes wire in a small corner of the die, so the default draw may never
look at it (review rows S31 and M2).

The windows of a run are read back from the clips that it streams
(``drc/window*.gds``): each clip keeps the rails and straps that cross the
die, so ``scripts/drc_windows.py`` takes the smallest extent of any layer in
a clip as its window and sets it on the die's grid of 28 by 12 windows
(9.70 by 9.43 um). The fix's wire is every net that the plan routes again,
read from the fixed layout's DEF. It lies in 15 windows, columns 22 to 25 of
rows 0 to 3 counted from the south-west corner.

Three ``--only drc`` runs of ``signoff/gibbon_ske_metal_eco.toml`` on the
fixed layout of commit cae629f, each in its own folder, 2026-12-26::

  build/signoff/meco_drc_default (seed 0)
  PASS  drc          3 of 3 items passed, 246 s
        note: 121805 markers lie in 14 rules that stock blocks break too, and are not judged
  build/signoff/metal_eco_drc_32 (seed 32)
  PASS  drc          3 of 3 items passed
        note: 123658 markers lie in 14 rules that stock blocks break too, and are not judged
  build/signoff/metal_eco_drc_40 (seed 40)
  PASS  drc          3 of 3 items passed
        note: 119982 markers lie in 15 rules that stock blocks break too, and are not judged

No run finds a judged violation. The seeds 32 and 40 were chosen because a
reading of the draw predicted that they fill the gaps of seed 0, and the
clips confirm it::

  $ scripts/drc_windows.py --runs meco_drc_default metal_eco_drc_32 metal_eco_drc_40 ...
  window column 22 row  0: meco_drc_default/window62.gds
  window column 22 row  1: metal_eco_drc_40/window65.gds
  window column 22 row  2: metal_eco_drc_32/window66.gds
  window column 22 row  3: meco_drc_default/window59.gds
  window column 23 row  0: meco_drc_default/window40.gds
  window column 23 row  1: metal_eco_drc_32/window33.gds, metal_eco_drc_40/window26.gds
  window column 23 row  2: meco_drc_default/window27.gds, metal_eco_drc_40/window25.gds
  window column 23 row  3: meco_drc_default/window26.gds, metal_eco_drc_40/window23.gds
  window column 24 row  0: meco_drc_default/window38.gds
  window column 24 row  1: metal_eco_drc_40/window19.gds
  window column 24 row  2: metal_eco_drc_32/window30.gds, metal_eco_drc_40/window22.gds
  window column 24 row  3: metal_eco_drc_32/window47.gds
  window column 25 row  0: metal_eco_drc_32/window53.gds
  window column 25 row  1: metal_eco_drc_32/window32.gds
  window column 25 row  3: meco_drc_default/window50.gds, metal_eco_drc_32/window50.gds
  PASS drc_windows: all 15 windows with the fix's wire were drawn

The default draw alone fails the script, as it must::

  FAIL drc_windows: 8 of 15 windows with the fix's wire were not drawn

So every window that holds new wire of release 2.1 has been through the
deck once at least, with no judged violation. The unjudged markers (about
120,000 in the rules that stock ASAP7 blocks break too) are not looked at,
as in every earlier release. What stays open: sign-off's report does not
name its windows, so this reading rests on the clips that it leaves behind.
The three draws together took 140 of the 336 windows. The other 196 hold no
wire of the fix, and their base layers and M5 to M7 are release 2.0's
(sign-off's frozen check), whose own draw was the only DRC they had.
