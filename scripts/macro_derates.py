#!/usr/bin/env python3
"""Corner spread of the kit's registers, the basis of the macro derates."""

import argparse
import gzip
import os
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
THRESHOLDS = ("RVT", "LVT")
CELLS = ("DFFHQNx1", "DFFHQNx2", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4")
SUFFIX = {"RVT": "R", "LVT": "L"}

# Reading point: a clock and data slew of 40 ps and a load of 2.88 fF
SLEW_PS = 40.0
LOAD_FF = 2.88

# Setup and hold entries under 5 ps at TT give no meaningful ratio
CHECK_FLOOR_PS = 5.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty groups as nested lists of (name, arguments, body or value)

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text, source):
    stream = tokens(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return items
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if position >= len(stream):
                fail(f"{source}: file ends after {name}")
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                    if position >= len(stream):
                        fail(f"{source}: attribute {name} has no end")
                position += 1
                items.append((name, None, " ".join(value)))
            elif stream[position] == "(":
                position += 1
                arguments = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        arguments.append(stream[position].strip('"'))
                    position += 1
                    if position >= len(stream):
                        fail(f"{source}: arguments of {name} have no end")
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    items.append((name, arguments, None))
            else:
                fail(f"{source}: cannot read {name} {stream[position]}")
        return items

    return group()


def children(items, name):
    return [item for item in items if item[0] == name]


def attribute(items, name):
    for key, arguments, value in items:
        if key == name and arguments is None:
            return value.strip('"')
    return None


def numbers(arguments, source, what):
    try:
        return [float(value) for argument in arguments for value in argument.replace("\\", " ").split(",")
                if value.strip()]
    except ValueError:
        fail(f"{source}: unreadable numbers in {what}")


def table(body, source, what):
    index_1 = children(body, "index_1")
    index_2 = children(body, "index_2")
    values = children(body, "values")
    if not index_1 or not values:
        fail(f"{source}: {what} has no index_1 or values")
    first = numbers(index_1[0][1], source, what)
    second = numbers(index_2[0][1], source, what) if index_2 else [0.0]
    flat = numbers(values[0][1], source, what)
    if len(flat) != len(first) * len(second):
        fail(f"{source}: {what} has {len(flat)} values for a {len(first)}x{len(second)} table")
    rows = [flat[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return first, second, rows


def lookup(first, second, rows, x, y, source, what):
    if x not in first or (len(second) > 1 and y not in second):
        fail(f"{source}: {what} has no entry at {x}, {y}")
    column = second.index(y) if len(second) > 1 else 0
    return rows[first.index(x)][column]


def read_library(path):
    if not path.exists():
        fail(f"missing library {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    top = parse(text, path)
    libraries = children(top, "library")
    if not libraries:
        fail(f"{path}: no library group")
    body = libraries[0][2]
    unit = attribute(body, "time_unit")
    if unit != "1ps":
        fail(f"{path}: time unit is {unit}, not 1ps")
    return {arguments[0]: cell for name, arguments, cell in children(body, "cell")}


# Arcs of one register: clock to output, setup and hold at every data pin

def arcs(cell, source, name):
    found = {}
    for _, pin_arguments, pin in children(cell, "pin"):
        pin_name = pin_arguments[0]
        for _, _, timing in children(pin, "timing"):
            kind = attribute(timing, "timing_type")
            if attribute(timing, "related_pin") != "CLK":
                continue
            if kind == "rising_edge":
                groups = ("cell_rise", "cell_fall")
                label = "clock_to_output"
            elif kind in ("setup_rising", "hold_rising"):
                groups = ("rise_constraint", "fall_constraint")
                label = kind.split("_")[0]
            else:
                continue
            for group in groups:
                for _, _, body in children(timing, group):
                    what = f"{name} {pin_name} {kind} {group}"
                    condition = attribute(timing, "when") or ""
                    found[(label, pin_name, group, condition)] = table(body, source, what)
    for label in ("clock_to_output", "setup", "hold"):
        if not any(key[0] == label for key in found):
            fail(f"{source}: {name} has no {label} arc")
    return found


# Factors of the constraints, by corner: late and early delay, setup and hold check

def sdc_factors(path):
    path = Path(path)
    if not path.exists():
        fail(f"no constraints at {path}")
    block = re.search(r"^set macro_derates \{\n(.*?)^\}", path.read_text(), re.M | re.S)
    if not block:
        fail(f"{path}: no macro_derates table")
    factors = {}
    for corner, body in re.findall(r"^\s*(SS|TT|FF)\s*\{([^}]*)\}", block.group(1), re.M):
        words = body.split()
        if len(words) % 2:
            fail(f"{path}: unreadable factors at {corner}: {body}")
        try:
            factors[corner] = {name: float(value) for name, value in zip(words[::2], words[1::2])}
        except ValueError:
            fail(f"{path}: unreadable factors at {corner}: {body}")
    for corner in CORNERS:
        if set(factors.get(corner, {})) != set(FLOOR):
            fail(f"{path}: the factors at {corner} are not exactly {', '.join(FLOOR)}")
    return factors


# Ten percent for a typical-only view, and the 5% on-chip variation of the cells
FLOOR = {"late": 1.10, "early": 0.90, "setup": 1.10, "hold": 1.10}
VARIATION = 0.05


def derive(point, spread):
    median = {key: statistics.median(values) for key, values in point.items()}
    factors = {corner: dict(FLOOR) for corner in CORNERS}
    factors["SS"]["late"] = max(FLOOR["late"], max(spread["clock_to_output", "SS"]),
                                (1 + VARIATION) * max(point["clock_to_output", "SS"]))
    factors["FF"]["early"] = min(FLOOR["early"], min(spread["clock_to_output", "FF"]),
                                 (1 - VARIATION) * min(point["clock_to_output", "FF"]))
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            factors[corner][check] = max(FLOOR[check], FLOOR[check] * median[check, corner])
    return factors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--stamp", default="220123", help="date stamp of the SEQ Liberty files")
    parser.add_argument("--sdc", help="constraints whose macro factors must cover the derived ones")
    parser.add_argument("--out", required=True, help="folder for the table")
    options = parser.parse_args()

    # Every reading pairs one arc of one cell at one corner with the same arc at TT.
    # Where a pin has an arc without a condition, the conditional ones repeat it.
    labels = ("clock_to_output", "setup", "hold")
    point = {(label, corner): [] for label in labels for corner in ("SS", "FF")}
    spread = {(label, corner): [] for label in labels for corner in ("SS", "FF")}
    skipped = 0
    for threshold in THRESHOLDS:
        libraries = {}
        for corner in CORNERS:
            path = Path(options.lib_dir) / f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_{options.stamp}.lib"
            libraries[corner] = (path, read_library(path))
        for base in CELLS:
            name = f"{base}_ASAP7_75t_{SUFFIX[threshold]}"
            corner_arcs = {}
            for corner, (path, cells) in libraries.items():
                if name not in cells:
                    fail(f"{path}: no cell {name}")
                corner_arcs[corner] = arcs(cells[name], path, name)
            typical = corner_arcs["TT"]
            plain = {key[:3] for key in typical if key[3] == ""}
            for corner in ("SS", "FF"):
                other = corner_arcs[corner]
                if set(other) != set(typical):
                    fail(f"{name}: arcs at {corner} differ from those at TT")
                for key, (first, second, rows) in typical.items():
                    if key[3] and key[:3] in plain:
                        continue
                    label = key[0]
                    corner_first, corner_second, corner_rows = other[key]
                    if corner_first != first or corner_second != second:
                        fail(f"{name} {key[1]} {key[2]}: table indices at {corner} differ from TT")
                    where = f"{name} {key[1]} {key[2]}"
                    y = LOAD_FF if label == "clock_to_output" else SLEW_PS
                    at_typical = lookup(first, second, rows, SLEW_PS, y, f"TT {threshold}", where)
                    at_corner = lookup(first, second, corner_rows, SLEW_PS, y, f"{corner} {threshold}", where)
                    if label != "clock_to_output" and at_typical < CHECK_FLOOR_PS:
                        skipped += 1
                    else:
                        point[label, corner].append(at_corner / at_typical)
                    for row, corner_row in zip(rows, corner_rows):
                        for value, corner_value in zip(row, corner_row):
                            if label == "clock_to_output" or value >= CHECK_FLOOR_PS:
                                spread[label, corner].append(corner_value / value)

    for (label, corner), values in point.items():
        if not values:
            fail(f"no {label} reading at {corner}")

    lines = [
        "# Written by scripts/macro_derates.py from the kit's SEQ Liberty; do not edit",
        f"# Cells: {', '.join(CELLS)} in {' and '.join(THRESHOLDS)}",
        f"# Point: {SLEW_PS:g} ps slew at clock and data, {LOAD_FF:g} fF load; "
        f"setup and hold entries under {CHECK_FLOOR_PS:g} ps at TT left out ({skipped} arcs at the point)",
        f"{'arc':16} {'ratio':6} {'arcs':>5} {'min':>7} {'median':>7} {'max':>7} {'table min':>9} {'table max':>9}",
    ]
    for (label, corner), values in point.items():
        whole = spread[label, corner]
        lines.append(f"{label:16} {corner + '/TT':6} {len(values):5d} {min(values):7.3f} "
                     f"{statistics.median(values):7.3f} {max(values):7.3f} {min(whole):9.3f} {max(whole):9.3f}")

    derived = derive(point, spread)
    lines.append(f"{'factor':16} {'corner':6} {'late':>7} {'early':>7} {'setup':>7} {'hold':>7}")
    for corner in CORNERS:
        values = derived[corner]
        lines.append(f"{'derived':16} {corner:6} " + " ".join(f"{values[name]:7.3f}" for name in FLOOR))

    short = []
    if options.sdc:
        applied = sdc_factors(options.sdc)
        for corner in CORNERS:
            lines.append(f"{'constraints':16} {corner:6} " + " ".join(f"{applied[corner][name]:7.3f}" for name in FLOOR))
            for name in FLOOR:
                have, need = applied[corner][name], derived[corner][name]
                if (have > need + 5e-4) if name == "early" else (have < need - 5e-4):
                    short.append(f"{name} at {corner} is {have:g}, the kit asks for {need:.3f}")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "macro_derates.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if short:
        fail("the constraints cover less than the kit's spread: " + "; ".join(short))
    if options.sdc:
        print(f"PASS macro_derates: the macro factors of {options.sdc} cover the kit's spread")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL macro_derates: {error}")
        sys.exit(1)
    except (OSError, EOFError, IndexError) as error:
        print(f"FAIL macro_derates: {error}")
        sys.exit(1)
