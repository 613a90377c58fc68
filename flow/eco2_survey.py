#!/usr/bin/env python3
"""Tables of the recovery ECO: power, area, flavours and slacks by cell class, before and after."""

import argparse
import csv
import json
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["logic", "setup repair", "hold buffer", "port buffer", "register", "clock tree", "taps", "macro"]
SLACK_BINS = [(-1e9, 0), (0, 25), (25, 55), (55, 100), (100, 200), (200, 400), (400, 1e9)]
CHANGEABLE = ["logic", "setup repair", "hold buffer"]


def fail(message):
    print(f"FAIL eco2_survey: {message}")
    sys.exit(1)


def read_tsv(path, key=None):
    if not Path(path).exists():
        fail(f"no table at {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    return {row[key].replace("\\", ""): row for row in rows} if key else rows


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def layout(cells_path, power_path, report_path):
    cells = read_tsv(cells_path)
    power = read_tsv(power_path, "instance") if power_path and Path(power_path).exists() else None
    figures = json.load(open(report_path))["figures"] if report_path and Path(report_path).exists() else None
    result = {"area": defaultdict(float), "count": defaultdict(int), "power": defaultdict(lambda: [0.0, 0.0, 0.0]),
              "vt": defaultdict(lambda: [0, 0.0]), "setup": defaultdict(int), "hold": defaultdict(int),
              "has_power": power is not None, "figures": figures}
    for row in cells:
        name, kind = row["name"].replace("\\", ""), row["class"]
        result["area"][kind] += float(row["area_um2"])
        result["count"][kind] += 1
        if power is not None:
            entry = power.get(name)
            if entry is None:
                fail(f"{name} has no power in {power_path}")
            values = result["power"][kind]
            values[0] += float(entry["internal_w"]) + float(entry["switching_w"])
            values[1] += float(entry["leakage_w"])
            values[2] += float(entry["total_w"])
        if row["vt"] and kind != "taps":
            result["vt"][row["vt"]][0] += 1
            if power is not None:
                result["vt"][row["vt"]][1] += float(power[name]["leakage_w"])
        if kind in CHANGEABLE:
            for low, high in SLACK_BINS:
                if low <= float(row["setup_ps"]) < high:
                    result["setup"][(low, high)] += 1
                if low <= float(row["hold_ps"]) < high:
                    result["hold"][(low, high)] += 1
    return result


def cell_areas(lefs):
    areas, name = {}, None
    for path in lefs:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                areas[name] = float(fields[1]) * float(fields[3])
    if not areas:
        fail("no cell sizes in the LEFs given")
    return areas


def expected_saving(changes_path, power_path):
    """Power that the changes should save at TT: a resized cell's power scales with its
    area (drive), a removed buffer's goes, and a swapped cell keeps its
    internal and switching power and leaks as much as the same cell in RVT
    does on average."""
    power = read_tsv(power_path, "instance")
    areas = cell_areas(ARGS.lef)
    leak = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        cell = row["cell"]
        flavour = "L" if cell.endswith("_L") else "R" if cell.endswith("_R") else ""
        if flavour and not cell.startswith(("TAP", "FILLER")):
            leak[flavour][0] += 1
            leak[flavour][1] += float(row["leakage_w"])
    ratio = (leak["R"][1] / leak["R"][0]) / (leak["L"][1] / leak["L"][0])
    saving = defaultdict(float)
    count = defaultdict(int)
    for line in open(changes_path):
        kind, name, old, *new = line.split()
        row = power[name.replace("\\", "")]
        total, leakage = float(row["total_w"]), float(row["leakage_w"])
        count[kind] += 1
        if kind == "removed":
            saving[kind] += total
        elif kind == "resized":
            saving[kind] += (total - leakage) * (1 - areas[new[0]] / areas[old]) + leakage * (1 - ratio)
        else:
            saving[kind] += leakage * (1 - ratio)
    rows = [[kind, f"{count[kind]:,}", f"{saving[kind] * 1e3:.4f}"] for kind in ("swapped", "resized", "removed")]
    rows.append(["total", f"{sum(count.values()):,}", f"{sum(saving.values()) * 1e3:.4f}"])
    return table(f"Expected power saving at TT, mW (regular Vt leaks {ratio:.3f} of low Vt)",
                 ["change", "cells", "saving"], rows)


def bin_name(low, high):
    if low < -1e8:
        return "under 0"
    if high > 1e8:
        return f"{low:g} and more"
    return f"{low:g} to {high:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after")
    parser.add_argument("--power-before")
    parser.add_argument("--power-after")
    parser.add_argument("--report-before")
    parser.add_argument("--report-after")
    parser.add_argument("--changes", help="the recovery step's list, for the power saving that it should bring")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the areas of the new cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    global ARGS
    ARGS = args

    layouts = [("release 1.2", layout(args.before, args.power_before, args.report_before))]
    if args.after:
        layouts.append(("release 1.3", layout(args.after, args.power_after, args.report_after)))
    names = [name for name, _ in layouts]
    text = []

    if all(item["has_power"] for _, item in layouts):
        rows = []
        for kind in CLASSES:
            rows.append([kind] + [f"{item['power'][kind][2] * 1e3:.3f}" for _, item in layouts])
        rows.append(["leakage, every class"] +
                    [f"{sum(v[1] for v in item['power'].values()) * 1e3:.4f}" for _, item in layouts])
        rows.append(["cells and macros' own views"] +
                    [f"{sum(v[2] for v in item['power'].values()) * 1e3:.3f}" for _, item in layouts])
        text.append(table("Power at TT on the sign-off workload, mW", ["class"] + names, rows))

    rows = []
    for kind in CLASSES:
        rows.append([kind] + [f"{item['count'][kind]:,}, {item['area'][kind]:.1f}" for _, item in layouts])
    cell_rows = [sum(a for k, a in item["area"].items() if k != "macro") for _, item in layouts]
    rows.append(["standard cells, taps included"] + [f"{value:.1f}" for value in cell_rows])
    if all(item["figures"] for _, item in layouts):
        rows.append(["utilization of the core"] +
                    [f"{(cells + item['figures']['macro_area_um2']) / item['figures']['core_area_um2'] * 100:.2f}%"
                     for cells, (_, item) in zip(cell_rows, layouts)])
    text.append(table("Cells and area by class (count, um2)", ["class"] + names, rows))

    rows = []
    for vt in ["RVT", "LVT", "SLVT"]:
        rows.append([vt] + [f"{item['vt'][vt][0]:,}" + (f", {item['vt'][vt][1] * 1e6:.2f} uW" if item["has_power"] else "")
                            for _, item in layouts])
    text.append(table("Standard cells by flavour (count, leakage at TT)", ["flavour"] + names, rows))

    rows = []
    for low, high in SLACK_BINS:
        rows.append([bin_name(low, high)] + [f"{item['setup'][(low, high)]:,}, {item['hold'][(low, high)]:,}"
                                             for _, item in layouts])
    text.append(table("Logic, setup repair and hold buffers by their worst slack in ps (setup at SS, hold at FF)",
                      ["slack"] + names, rows))

    if args.changes:
        text.append(expected_saving(args.changes, args.power_before))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
