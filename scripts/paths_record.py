#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as a reStructuredText table."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Rows of the table: label, mode, corner role, side, capture clock, count
SETS = [
    ("setup, func, clk", "func", "slow", "max", "clk", 5),
    ("setup, func, hclk", "func", "slow", "max", "hclk", 5),
    ("setup, shift", "shift", "slow", "max", None, 1),
    ("hold, func", "func", "fast", "min", None, 5),
    ("hold, shift", "shift", "fast", "min", None, 5),
]
REPORT_NAMES = {"max": "setup.rpt", "min": "hold.rpt"}

# Sign-off reports give 4 decimals of a ns and the re-timed ones 5, so a slack
# agrees within the rounding of both, and the parts of a path add up to its
# arrival within the rounding of a hundred lines
SLACK_TOLERANCE_NS = 0.00006
SUM_TOLERANCE_NS = 0.0005


def fail(message):
    print(f"FAIL paths_record: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


# Path reports
# Only the lines a record needs are read: the header of each path, its pin
# lines, the data arrival time and the slack. A path without any of them fails.
pin_line = re.compile(r"^[\s\d.\-]*?\s?([v^])\s+(\S+)\s+\((\S+)\)\s*$")
number_line = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*?)\s*$")


def read_paths(path):
    text = path.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        fail(f"no paths in {path}")
    paths = []
    for number, block in enumerate(blocks, 1):
        fields = {}
        for key, pattern in [
            ("start", r"^Startpoint: (\S+)"),
            ("end", r"^Endpoint: (\S+)"),
            ("group", r"^Path Group: (.+?)\s*$"),
            ("type", r"^Path Type: (max|min)\s*$"),
            ("arrival", r"^\s*(-?\d+\.\d+)\s+data arrival time\s*$"),
            ("slack", r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$"),
        ]:
            match = re.search(pattern, block, re.M)
            if not match:
                fail(f"path {number} of {path} has no {key} line")
            fields[key] = match.group(1)
        header = block[:block.index("Path Group:")]
        capture = re.search(r"^Endpoint: .*?(?:\n\s+\(.*?)?clocked by (\S+?)\)", header, re.M | re.S)
        fields["capture"] = capture.group(1) if capture else None
        data = block[:re.search(r"data arrival time", block).start()]
        pins = [match for match in (pin_line.match(line) for line in data.splitlines()) if match]
        if not pins:
            fail(f"path {number} of {path} has no pin lines")
        fields["end_pin"] = pins[-1].group(2)
        fields["lines"] = data.splitlines()
        fields["slack"] = float(fields["slack"])
        fields["arrival"] = float(fields["arrival"])
        paths.append(fields)
    return paths


def split_delay(path, source):
    """Cell and wire delay of a data path reported with its input pins."""
    offset = 0.0
    cell = 0.0
    wire = 0.0
    previous = None
    started = False
    for line in path["lines"]:
        numbers = number_line.match(line)
        if not numbers:
            continue
        increment = float(numbers.group(1))
        pin = pin_line.match(line)
        if not pin:
            if started:
                fail(f"unread line '{line.strip()}' in a path of {source}")
            offset += increment
            continue
        name, kind = pin.group(2), pin.group(3)
        instance = name if kind in ("in", "out") else name.rsplit("/", 1)[0]
        if not started:
            started = True
            # The port's own line carries the delay of its driving cell
            if kind == "in":
                cell += increment
            else:
                offset += increment
        elif instance == previous and kind not in ("in", "out"):
            cell += increment
        else:
            wire += increment
        previous = instance
    if abs(offset + cell + wire - path["arrival"]) > SUM_TOLERANCE_NS:
        fail(f"the parts of the path to {path['end_pin']} in {source} add up to "
             f"{offset + cell + wire:.5f} ns, not its arrival of {path['arrival']:.5f} ns")
    return cell, wire


# Re-time
# The sign-off reports leave out the input pins, so the delays of cells and
# nets cannot be told apart there. Each mode and corner is timed again from
# the run's own netlist, SPEF, Liberty list and effective SDC, and every slack
# that the reports also list must come out the same.
def libraries(script):
    match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", script.read_text(), re.M)
    if not match:
        fail(f"no Liberty list in {script}")
    files = re.findall(r'"([^"]+)"', match.group(1))
    if not files:
        fail(f"an empty Liberty list in {script}")
    for name in files:
        need(Path(name))
    return files


def retime_script(run, mode, corner, jobs, folder, top):
    timing = run / "timing" / mode / corner
    lines = ["namespace eval ::so {}"]
    lines += [f"read_liberty {{{name}}}" for name in libraries(need(timing / "sta.tcl"))]
    lines += [
        f"read_verilog {{{need(run / 'layout/final.v').resolve()}}}",
        f"link_design {top}",
        f"read_spef {{{need(run / 'parasitics' / f'{corner}.spef').resolve()}}}",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        f"read_sdc {{{need(timing / 'effective.sdc').resolve()}}}",
    ]
    for name, side, clock, count in jobs:
        target = f" -to [get_clocks {clock}]" if clock else ""
        lines.append(f"report_checks -path_delay {side}{target} -group_path_count {count} -endpoint_path_count 1 "
                     f"-fields {{input_pins}} -format full -digits 5 > {{{(folder / name).resolve()}}}")
    lines.append('puts "retime done"')
    script = folder / f"{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def run_retime(script, timeout):
    log = script.with_suffix(".log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{script.name} took more than {timeout} s"
    text = log.read_text()
    if result.returncode != 0 or "retime done" not in text:
        return f"{script.name} ended with exit {result.returncode}, see {log}"
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        return f"{script.name}: {errors[0]}"
    return None


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--out", required=True, help="folder for the re-timed reports and the table")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--top", default="gibbon_ske")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each re-timed session")
    args = parser.parse_args()

    run = Path(args.run)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    corners = {"slow": args.slow, "fast": args.fast}

    # Sign-off reports
    reported = {}
    for label, mode, role, side, clock, count in SETS:
        corner = corners[role]
        key = (mode, corner, side)
        if key not in reported:
            reported[key] = read_paths(need(run / "timing" / mode / corner / REPORT_NAMES[side]))

    # Re-time
    sessions = {}
    for index, (label, mode, role, side, clock, count) in enumerate(SETS):
        corner = corners[role]
        sessions.setdefault((mode, corner), []).append((f"set{index}.rpt", side, clock, count))
    scripts = [retime_script(run, mode, corner, jobs, folder, args.top) for (mode, corner), jobs in sessions.items()]
    with ThreadPoolExecutor(max_workers=len(scripts)) as pool:
        errors = [error for error in pool.map(lambda script: run_retime(script, args.timeout), scripts) if error]
    if errors:
        fail(errors[0])

    rows = []
    notes = []
    for index, (label, mode, role, side, clock, count) in enumerate(SETS):
        corner = corners[role]
        source = folder / f"set{index}.rpt"
        paths = read_paths(source)
        if clock:
            paths = [path for path in paths if path["capture"] == clock]
        paths.sort(key=lambda path: path["slack"])
        paths = paths[:count]
        if len(paths) < count:
            fail(f"{label}: only {len(paths)} paths in {source}")

        # Every path that the sign-off report lists too must have its slack
        listed = {(path["start"], path["end_pin"]): path for path in reported[(mode, corner, side)]}
        found = 0
        for path in paths:
            other = listed.get((path["start"], path["end_pin"]))
            if other is None:
                continue
            found += 1
            if abs(other["slack"] - path["slack"]) > SLACK_TOLERANCE_NS:
                fail(f"{label}: the path to {path['end_pin']} has {path['slack']:.5f} ns here "
                     f"and {other['slack']:.4f} ns in the sign-off report")
        if not found or (paths[0]["start"], paths[0]["end_pin"]) not in listed:
            fail(f"{label}: the worst re-timed path, to {paths[0]['end_pin']}, is not in the sign-off report")
        notes.append(f"{label} ({mode}, {corner}): {found} of {len(paths)} paths also in the sign-off report, "
                     f"same slack")

        # The slack shown is the sign-off report's where it lists the path
        for path in paths:
            cell, wire = split_delay(path, source)
            other = listed.get((path["start"], path["end_pin"]))
            slack = other["slack"] if other else path["slack"]
            rows.append([f"{label}, {corner}", literal(path["start"]), literal(path["end_pin"]),
                         f"{1000 * slack:.1f}", f"{1000 * cell:.1f}", f"{1000 * wire:.1f}", ""])

    header = ["check", "startpoint", "endpoint", "slack (ps)", "cells (ps)", "wires (ps)", "note"]
    table = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        table.append(f"   * - {row[0]}")
        table += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    text = "\n".join(table) + "\n"
    (folder / "paths.rst").write_text(text)
    print(text)
    print(f"Cell and wire delays are from the data paths re-timed in OpenSTA on {run}/layout/final.v with its "
          f"SPEF and effective SDC, since the sign-off reports have no input pins.")
    for line in notes:
        print(line)
    print(f"PASS paths_record: {len(rows)} paths, table in {folder / 'paths.rst'}")


if __name__ == "__main__":
    main()
