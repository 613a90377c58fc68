#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, and core utilization from a DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms/asap7/lef"
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MACRO_LEFS = ["fakeram7_256x32.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def cannot_run(message):
    print(f"FAIL cell_share: {message}")
    sys.exit(1)


def slvt_share(netlist, limit):
    if not netlist.exists():
        cannot_run(f"no netlist at {netlist}")
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = set()
    for cell in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", netlist.read_text(), re.M):
        if cell in ("module", "assign"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            others.add(cell)
            continue
        if PHYSICAL.match(cell):
            physical += 1
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        cannot_run(f"no standard cells in {netlist}")

    # Taps and fill are left out of the count, which keeps the share on the logic cells
    share = 100.0 * counts["SL"] / total
    with_physical = 100.0 * counts["SL"] / (total + physical)
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt_share  {share:.1f}% of {total} logic cells are SLVT (limit {limit:g}%); "
          f"RVT {counts['R']} ({100.0 * counts['R'] / total:.1f}%), LVT {counts['L']} ({100.0 * counts['L'] / total:.1f}%), "
          f"SLVT {counts['SL']}, "
          f"{with_physical:.1f}% with {physical} taps counted; other masters: {', '.join(sorted(others)) or 'none'}")
    return verdict == "PASS"


def lef_sizes():
    sizes = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = LEF_DIR / name
        if not path.exists():
            cannot_run(f"no LEF {path}")
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def utilization(definition, low, high):
    if not definition.exists():
        cannot_run(f"no DEF at {definition}")
    text = definition.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        cannot_run(f"{definition} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    sizes = lef_sizes()

    # Core: the box around the rows
    site_width, site_height = 0.054, 0.270
    boxes = []
    for x, y, columns, step in re.findall(r"^ROW \S+ asap7sc7p5t (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(columns) * int(step) / scale, y + site_height))
    if not boxes:
        cannot_run(f"{definition} has no rows")
    core_width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    core_height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    core_area = core_width * core_height

    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        cannot_run(f"read {len(components)} components, the DEF declares {section.group(1)}")
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    for name, master in components:
        if master not in sizes:
            cannot_run(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        area = width * height
        if master.startswith("fake"):
            macro_area += area
        elif master.startswith("TAPCELL"):
            tap_area += area
        elif not PHYSICAL.match(master):
            cell_area += area
    used = 100.0 * (cell_area + tap_area + macro_area) / core_area
    verdict = "PASS" if low <= used <= high else "FAIL"
    print(f"{verdict} utilization {used:.1f}% of the {core_width:.3f} x {core_height:.3f} um core (band {low:g} to {high:g}%); "
          f"cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--band", default="50,55", help="utilization band in percent, low,high")
    args = parser.parse_args()
    low, high = (float(value) for value in args.band.split(","))
    print(f"cell_share: netlist {args.netlist}, DEF {args.definition}")
    results = [slvt_share(Path(args.netlist), args.slvt_limit), utilization(Path(args.definition), low, high)]
    if not all(results):
        print(f"cell_share: {results.count(False)} of 2 targets missed")
        sys.exit(1)
    print("cell_share: both targets met")


if __name__ == "__main__":
    main()
