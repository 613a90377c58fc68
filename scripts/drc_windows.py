#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold the metal fix's new wire.

Sign-off's DRC report does not name the windows that its deck ran on, so we
read each window's extent from the clip it streamed (drc/window*.gds) and
set it on a grid of the die. The fix's wire is that of every net the plan
routes again, taken from the fixed layout's DEF, and the spare cells it uses.
A window of the fix that no run drew is listed, and the script then fails.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb


def die_and_wire(def_path, nets):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    points = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", entry.split("+ ROUTED", 1)[-1]):
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            points.append((x, y))
            last = (x, y)
    return die, points, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the fixed layout's DEF")
    parser.add_argument("--plan", required=True, help="the fix's plan (JSON)")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders of drc runs")
    parser.add_argument("--columns", type=int, default=28)
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    die, points, _ = die_and_wire(args.def_file, set(plan["reroute_nets"]))
    if not points:
        sys.exit("FAIL drc_windows: no wire of the fix found in the DEF")
    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows

    def window_of(x, y):
        return (min(int((x - die[0]) // width), args.columns - 1), min(int((y - die[1]) // height), args.rows - 1))

    needed = {window_of(x, y) for x, y in points}
    drawn = {}
    for run in args.runs:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            sys.exit(f"FAIL drc_windows: no window clips in {run}/drc")
        for clip in clips:
            # rails and straps run across the die, so the window is the
            # smallest extent of any layer in the clip
            layout = kdb.Layout()
            layout.read(str(clip))
            top = layout.top_cell()
            boxes = [kdb.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
                     for index in layout.layer_indexes()]
            boxes = [b for b in boxes if not b.empty()]
            if not boxes:
                sys.exit(f"FAIL drc_windows: {clip} holds no shapes")
            box = min(boxes, key=lambda b: b.width() * b.height())
            centre = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
            drawn.setdefault(window_of(*centre), []).append(f"{Path(run).name}/{clip.name}")
        print(f"{run}: {len(clips)} windows")
    missed = sorted(needed - set(drawn))
    for window in sorted(needed):
        where = ", ".join(drawn.get(window, [])) or "not drawn"
        print(f"window column {window[0]:2d} row {window[1]:2d}: {where}")
    if missed:
        print(f"FAIL drc_windows: {len(missed)} of {len(needed)} windows with the fix's wire were not drawn")
        sys.exit(1)
    print(f"PASS drc_windows: all {len(needed)} windows with the fix's wire were drawn")


if __name__ == "__main__":
    main()
