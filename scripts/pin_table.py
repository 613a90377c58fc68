#!/usr/bin/env python3
"""Pin table of the block for its neighbors, from the release DEF."""

import argparse
import difflib
import re
import sys
import textwrap
from pathlib import Path

COMMAND = "make pin-table"
HEADER = f".. Generated from the release DEF by scripts/pin_table.py ({COMMAND}). Do not edit."

EDGE_ORDER = ["west", "east", "south", "north"]
EDGE_TITLES = {
    "west": "West edge",
    "east": "East edge",
    "south": "South edge",
    "north": "North edge",
}
EDGE_TEXT = {
    "west": "The tap inputs enter on the west edge, listed from north to south. "
            "The position is the height of the pin's centre above the die's lower edge.",
    "east": "The monitor outputs leave on the east edge, listed from north to south, "
            "each at the height of its tap bit.",
    "south": "The clocks, resets, AHB-Lite, interrupt and scan pins lie on the south edge, "
             "listed from west to east. The position is the distance of the pin's centre "
             "from the die's west edge.",
    "north": "Pins on the north edge, listed from west to east.",
}


class DefError(Exception):
    pass


def read_pins(def_path):
    """Die size in um and the signal pins: name, direction, layer, rectangle in um."""
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(def_path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise DefError(f"line {number}: die area is not a rectangle")
                    die = [int(value) for point in points for value in point]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = {"name": words[1], "line": number, "direction": None, "use": "SIGNAL",
                           "shapes": [], "place": None}
                pins.append(current)
            if current is None:
                raise DefError(f"line {number}: pin data before the first pin")
            for key, value in re.findall(r"\+\s+(DIRECTION|USE)\s+(\S+)", line):
                current[key.lower()] = value
            shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if shape:
                current["shapes"].append((shape.group(1), *(int(value) for value in shape.groups()[1:])))
            place = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if place:
                current["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            raise DefError("no END PINS")
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA ahead of the pins")

    signals = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1:
            raise DefError(f"line {pin['line']}: pin {pin['name']} is not placed with one shape")
        x, y, orient = pin["place"]
        if orient != "N":
            raise DefError(f"line {pin['line']}: pin {pin['name']} has orientation {orient}, only N is read")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        signals.append({
            "name": pin["name"],
            "direction": (pin["direction"] or "").lower(),
            "layer": layer,
            "rect": [(x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units],
        })
    return [value / units for value in die], signals


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    die_x0, die_y0, die_x1, die_y1 = die
    touched = [edge for edge, hit in (("west", x0 == die_x0), ("east", x1 == die_x1),
                                      ("south", y0 == die_y0), ("north", y1 == die_y1)) if hit]
    if len(touched) != 1:
        return None
    return touched[0]


def bit_key(name):
    """Bus name, then bit number, for a stable order of equal positions."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def wrap(text):
    return textwrap.wrap(text, width=88)


def table(rows):
    headings = ["pin", "direction", "layer", "position (um)", "width (um)", "depth (um)"]
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def pin_table(die, pins):
    by_edge = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        edge = edge_of(pin["rect"], die)
        if edge is None:
            raise DefError(f"pin {pin['name']} does not lie on exactly one edge of the die")
        by_edge[edge].append(pin)

    width, height = die[2] - die[0], die[3] - die[1]
    out = [HEADER, "", "=========", "Pin table", "=========", ""]
    out += wrap(f"The block's die is {width:.3f} um wide and {height:.3f} um high, with its origin "
                f"at the lower left corner. Every signal pin is a single rectangle on the die's "
                f"edge, and the {len(pins)} pins below are read from the DEF of the release. VDD "
                f"and VSS are the straps on M8 and M9 given in the LEF abstract. A pin's width "
                f"runs along the edge and its depth into the die.")
    for edge in EDGE_ORDER:
        edge_pins = by_edge[edge]
        if not edge_pins:
            continue
        upright = edge in ("west", "east")
        if upright:
            edge_pins.sort(key=lambda pin: (-(pin["rect"][1] + pin["rect"][3]), bit_key(pin["name"])))
        else:
            edge_pins.sort(key=lambda pin: (pin["rect"][0] + pin["rect"][2], bit_key(pin["name"])))
        rows = []
        for pin in edge_pins:
            x0, y0, x1, y1 = pin["rect"]
            along = (y0 + y1) / 2 if upright else (x0 + x1) / 2
            span = y1 - y0 if upright else x1 - x0
            depth = x1 - x0 if upright else y1 - y0
            rows.append([f"``{pin['name']}``", pin["direction"], pin["layer"],
                         f"{along:.3f}", f"{span:.3f}", f"{depth:.3f}"])
        title = f"{EDGE_TITLES[edge]} ({len(edge_pins)} pins)"
        out += ["", title, "=" * len(title), ""] + wrap(EDGE_TEXT[edge]) + [""] + table(rows)
    return "\n".join(out) + "\n"


def edge_sequences(text):
    """Each edge's pins in table order, with direction and layer."""
    sequences = {}
    edge = None
    for line in text.splitlines():
        title = re.fullmatch(r"(West|East|South|North) edge \(\d+ pins\)", line)
        if title:
            edge = title.group(1).lower()
            sequences[edge] = []
            continue
        row = re.match(r"``(\S+)``\s+(\S+)\s+(\S+)\s", line)
        if row and edge:
            sequences[edge].append(row.groups())
    return sequences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="table to write")
    action.add_argument("--check", help="committed table that must equal a fresh one")
    action.add_argument("--order", help="committed table whose edges, order, directions and layers "
                                        "a fresh one must keep, at any positions")
    args = parser.parse_args()

    try:
        text = pin_table(*read_pins(args.def_path))
    except (OSError, DefError) as error:
        print(f"FAIL pin table: {error}")
        return 1

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(f"pin table: {text.count('``') // 2} pins into {args.out}")
        return 0

    if args.order:
        reference_path = Path(args.order)
        if not reference_path.is_file():
            print(f"FAIL {args.order} is missing")
            return 1
        reference = edge_sequences(reference_path.read_text())
        fresh = edge_sequences(text)
        if not reference:
            print(f"FAIL {args.order} holds no edge table")
            return 1
        faults = 0
        for edge in EDGE_ORDER:
            old, new = reference.get(edge, []), fresh.get(edge, [])
            if old == new:
                print(f"pin order: {edge} edge, {len(new)} pins in the order of {args.order}")
                continue
            faults += 1
            first = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            seen = new[first] if first < len(new) else ("none",)
            wanted = old[first] if first < len(old) else ("none",)
            print(f"FAIL pin order: {edge} edge differs at place {first + 1}: {' '.join(seen)} "
                  f"where {args.order} has {' '.join(wanted)} ({len(new)} pins against {len(old)})")
        return 1 if faults else 0

    committed_path = Path(args.check)
    if not committed_path.is_file():
        print(f"FAIL {args.check} is missing: run {COMMAND}")
        return 1
    committed = committed_path.read_text()
    if committed != text:
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                    args.check, f"fresh from {args.def_path}", lineterm="", n=1)
        print("\n".join(list(diff)[:40]))
        print(f"FAIL {args.check} differs from the table of {args.def_path}: run {COMMAND}")
        return 1
    print(f"pin table: {args.check} equals the table of {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
