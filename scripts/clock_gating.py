#!/usr/bin/env python3
"""Clock gates in front of every register of a gate-level netlist, against the specification's list of ungated registers."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIST_HEADING = "Ungated registers"

# Spare registers of the layout hang on the free clock tree with their inputs tied,
# so they are a class of their own beside the specification's list

# Cell kinds, by the ASAP7 master name without its threshold suffix
ASAP7 = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
ASAP7_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACROS = {
    "fakeram7_256x32": (("clk",), {"rd_out"}),
    "fakeram_256x64": (("clk",), {"rd_out"}),
    "fakeregfile_128x64": (("rclk", "wclk"), {"rdata_out"}),
}

# Netlist syntax
COMMENT = re.compile(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", re.S)
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
SELECT = r"(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
CONSTANT = r"(?:\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
EXPRESSION = rf"(?:\{{[^{{}}]*\}}|{NAME}{SELECT}|{CONSTANT}|)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
ASSIGN = re.compile(rf"^assign\s+({NAME}{SELECT})\s*=\s*({NAME}{SELECT}|{CONSTANT})\s*$", re.S)
INSTANCE = re.compile(rf"^([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\s*\.(\w+)\s*\(\s*({EXPRESSION})\s*\)\s*(,|$)", re.S)
CONSTANT_ONLY = re.compile(rf"^{CONSTANT}$")


class Stop(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, select = text[1:].partition(" ")
        return name + select.replace(" ", "")
    return text.replace(" ", "")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# Netlist reader
# Comments are blanked line for line so that a fault can name its line.
def read_netlist(path):
    if not path.exists():
        raise Stop(f"no netlist at {path}")
    text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), path.read_text())
    inputs = set()
    assigns = {}
    instances = []
    modules = []
    position = 0
    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            raise Stop(f"line {line_of(text, position)}: cannot read '{text[position:match.start()].strip()[:80]}'")
        position = match.end()
        first = match.end() - len(match.group().lstrip())
        statement = match.group()[:-1].strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue

        # An escaped name needs the blank that ends it
        statement += " "
        keyword = statement.split(None, 1)[0]

        if keyword == "module":
            modules.append(statement.split(None, 2)[1].split("(")[0])
            continue

        if keyword in ("input", "output", "inout", "wire"):
            declaration = DECLARATION.match(statement)
            names = [net_name(name) for name in declaration.group(4).split(",")] if declaration else []
            if not names or not all(names):
                raise Stop(f"line {line_of(text, first)}: cannot read '{statement.strip()[:80]}'")
            if keyword == "input":
                if declaration.group(2) is None:
                    inputs.update(names)
                else:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    inputs.update(f"{name}[{index}]" for name in names for index in range(min(high, low), max(high, low) + 1))
            continue

        if keyword == "assign":
            assign = ASSIGN.match(statement)
            if not assign:
                raise Stop(f"line {line_of(text, first)}: cannot read '{statement.strip()[:80]}'")
            assigns[net_name(assign.group(1))] = net_name(assign.group(2))
            continue

        instance = INSTANCE.match(statement)
        if not instance:
            raise Stop(f"line {line_of(text, first)}: cannot read '{statement.strip()[:80]}'")
        cell, name, connections = instance.groups()
        pins = {}
        end = 0
        for pin in PIN.finditer(connections):
            if pin.start() != end:
                break
            pins[pin.group(1)] = net_name(pin.group(2))
            end = pin.end()
        if end != len(connections) and connections.strip():
            raise Stop(f"line {line_of(text, first)}: cannot read the pins of '{statement.strip()[:80]}'")
        instances.append((cell, net_name(name), pins))

    if text[position:].strip() not in ("", "endmodule"):
        raise Stop(f"line {line_of(text, position)}: cannot read '{text[position:].strip()[:80]}'")
    if len(re.findall(r"\bendmodule\b", text)) != len(modules):
        raise Stop(f"{path} is cut short, without endmodule")
    if len(modules) != 1:
        raise Stop(f"{path} holds {len(modules)} modules, and the check reads one flat module")
    return modules[0], inputs, assigns, instances


@lru_cache(maxsize=None)
def cell_kind(cell):
    if cell in MACROS:
        return "macro"
    standard = ASAP7.match(cell)
    if not standard:
        return None
    base = standard.group(1)
    for kind, pattern in (("register", REGISTER), ("gate", CLOCK_GATE), ("buffer", BUFFER), ("inverter", INVERTER), ("tie", TIE)):
        if pattern.match(base):
            return kind
    return "logic"


# Allow list
# The first list-table below the heading, up to the next heading. Each
# literal in a row's first column is one instance-name pattern.
def read_allow_list(path):
    if not path.exists():
        raise Stop(f"no specification at {path}")
    lines = path.read_text().splitlines()
    underline = re.compile(r"^([=\-~^\"'`#*+.:_])\1{2,}\s*$")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == LIST_HEADING and underline.match(lines[index + 1]):
            start = index + 2
            break
    if start is None:
        raise Stop(f"{path} has no section '{LIST_HEADING}'")
    section = []
    for index in range(start, len(lines)):
        if index + 1 < len(lines) and lines[index].strip() and underline.match(lines[index + 1]) \
                and len(lines[index + 1].rstrip()) >= len(lines[index].rstrip()):
            break
        section.append((index + 1, lines[index]))

    table = [number for number, line in section if line.strip() == ".. list-table::"]
    if not table:
        raise Stop(f"the section '{LIST_HEADING}' of {path} holds no list-table")
    rows = []
    header_rows = 0
    cell = None
    for number, line in section:
        if number <= table[0]:
            continue
        options = re.match(r"^\s+:header-rows:\s*(\d+)", line)
        if options:
            header_rows = int(options.group(1))
            continue
        if re.match(r"^\s+:\w", line):
            continue
        row = re.match(r"^\s+\* - (.*)$", line)
        column = re.match(r"^\s+- (.*)$", line)
        if row:
            rows.append({"line": number, "cells": [row.group(1)]})
            cell = rows[-1]["cells"]
        elif column and cell is not None:
            cell.append(column.group(1))
        elif line.strip() and cell is not None and line[0].isspace():
            cell[-1] += " " + line.strip()
        elif line.strip() and rows:
            break

    entries = []
    for row in rows[header_rows:]:
        patterns = re.findall(r"``([^`]+)``", row["cells"][0])
        if not patterns:
            raise Stop(f"{path} line {row['line']}: the row's first column holds no ``pattern``")
        for pattern in patterns:
            entries.append({"pattern": pattern, "line": row["line"], "regex": glob_regex(pattern)})
    if not entries:
        raise Stop(f"the '{LIST_HEADING}' table of {path} has no rows")
    return entries


# Only * and ? are wildcards, because instance names carry bit indices in brackets
def glob_regex(pattern):
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + r"\Z")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spec", default=str(ROOT / "doc/specification.rst"))
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--examples", type=int, default=10, help="unlisted registers printed per clock")
    args = parser.parse_args()
    start = time.time()
    clocks = args.clocks.split(",")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    def finish(code):
        (folder / "report.txt").write_text("\n".join(lines) + "\n")
        sys.exit(code)

    try:
        entries = read_allow_list(Path(args.spec))
        module, inputs, assigns, instances = read_netlist(Path(args.netlist))
    except Stop as stop:
        say(f"FAIL clock_gating: {stop}")
        finish(1)
    say(f"clock_gating: netlist {args.netlist} ({module}, {len(instances)} instances), "
        f"{len(entries)} patterns of ungated registers from {args.spec}")

    # Drivers of every net
    unknown = Counter(cell for cell, _, _ in instances if cell_kind(cell) is None)
    if unknown:
        say(f"FAIL clock_gating: cells of unknown kind: {', '.join(f'{cell} ({count})' for cell, count in unknown.most_common())}")
        finish(1)
    drivers = defaultdict(list)
    for index, (cell, _, pins) in enumerate(instances):
        outputs = MACROS[cell][1] if cell in MACROS else ASAP7_OUTPUTS
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net].append(index)

    # Trace back to a port
    # A result is (root, gates from the root down, inversions, fault); one
    # walk fills the cache for every net it passes.
    cache = {}

    def step(net):
        if net in inputs:
            return None, None, 0, None
        if net in assigns:
            source = assigns[net]
            if CONSTANT_ONLY.match(source):
                return None, None, 0, f"the constant {source} (assigned to {net})"
            return source, None, 0, None
        found = drivers.get(net, [])
        if not found:
            return None, None, 0, f"the net {net}, which nothing drives"
        if len(found) > 1:
            return None, None, 0, f"the net {net}, which {len(found)} cells drive"
        cell, name, pins = instances[found[0]]
        kind = cell_kind(cell)
        if kind in ("buffer", "inverter"):
            source, gate = pins.get("A", ""), None
        elif kind == "gate":
            source, gate = pins.get("CLK", ""), name
        elif kind == "tie":
            return None, None, 0, f"a constant from {cell} {name}"
        else:
            return None, None, 0, f"{cell} {name}, which is neither a buffer, an inverter nor a clock gate"
        if not source or CONSTANT_ONLY.match(source) or source.startswith("{"):
            return None, None, 0, f"'{source or 'nothing'}' at the input of {cell} {name}"
        return source, gate, 1 if kind == "inverter" else 0, None

    def trace(net):
        walked = []
        seen = set()
        while net not in cache:
            if net in seen:
                result = (None, (), 0, f"a loop through the net {net}")
                break
            seen.add(net)
            source, gate, inversion, fault = step(net)
            walked.append((net, gate, inversion))
            if source is None:
                result = (net if fault is None else None, (), 0, fault)
                break
            net = source
        else:
            result = cache[net]
        root, gates, inversions, fault = result
        for walked_net, gate, inversion in reversed(walked):
            if gate:
                gates = gates + (gate,)
            inversions += inversion
            cache.setdefault(walked_net, (root, gates, inversions, fault))
        return cache.get(walked[0][0], result) if walked else result

    # Clock pins of registers, gates and macros
    faults = defaultdict(list)
    registers = {clock: [] for clock in clocks}
    macro_pins = {clock: [] for clock in clocks}
    gates = {clock: [] for clock in clocks}

    def clock_of(name, pin, net):
        if not net:
            faults["is not connected"].append(f"{name}/{pin}")
            return None, ()
        if CONSTANT_ONLY.match(net) or net.startswith("{"):
            faults[f"reaches the constant {net}" if CONSTANT_ONLY.match(net) else f"is tied to {net}"].append(f"{name}/{pin}")
            return None, ()
        root, path, inversions, fault = trace(net)
        if fault is None and root not in clocks:
            fault = f"the port {root}, which is not a clock"
        if fault is None and inversions % 2:
            fault = f"{root} through an odd number of inverters"
        if fault is not None:
            faults[f"reaches {fault}"].append(f"{name}/{pin}")
            return None, ()
        return root, path

    for cell, name, pins in instances:
        kind = cell_kind(cell)
        if kind == "register":
            clock, path = clock_of(name, "CLK", pins.get("CLK", ""))
            if clock:
                registers[clock].append((name, len(path)))
        elif kind == "gate":
            clock, path = clock_of(name, "CLK", pins.get("CLK", ""))
            if clock:
                gates[clock].append((name, len(path) + 1))
            test_enable = pins.get("SE", "")
            if not test_enable or CONSTANT_ONLY.match(test_enable) or test_enable.startswith("{"):
                faults[f"is '{test_enable or 'open'}', not scan_en"].append(f"{name}/SE")
            else:
                root, _, inversions, fault = trace(test_enable)
                if fault is not None or root != "scan_en" or inversions % 2:
                    faults[f"is not driven by scan_en ({fault or root})"].append(f"{name}/SE")
        elif kind == "macro":
            for pin in MACROS[cell][0]:
                clock, path = clock_of(name, pin, pins.get(pin, ""))
                if clock:
                    macro_pins[clock].append((f"{name}/{pin}", len(path)))

    # Ungated registers against the list
    matches = Counter()
    gated_matches = Counter()
    ungated_list = []
    unlisted = {clock: [] for clock in clocks}
    for clock in clocks:
        for name, depth in registers[clock]:
            entry = next((entry for entry in entries if entry["regex"].match(name)), None)
            if depth:
                if entry:
                    gated_matches[entry["pattern"]] += 1
                continue
            if entry:
                matches[entry["pattern"]] += 1
            else:
                unlisted[clock].append(name)
            ungated_list.append(f"{clock}\t{name}\t{entry['pattern'] if entry else 'unlisted'}")
    (folder / "ungated.txt").write_text("# clock\tregister\tpattern\n" + "\n".join(sorted(ungated_list)) + "\n")

    # Report
    say()
    say(f"{'clock':6s}  {'registers':>9s}  {'gated':>6s}  {'ungated listed':>14s}  {'ungated unlisted':>16s}  "
        f"{'gates':>5s}  {'depth':>5s}  {'gates by level':18s}  {'macro pins':>10s}  {'gated':>5s}")
    for clock in clocks:
        gated = sum(1 for _, depth in registers[clock] if depth)
        listed = len(registers[clock]) - gated - len(unlisted[clock])
        levels = Counter(level for _, level in gates[clock])
        depth = max(levels, default=0)
        by_level = " ".join(f"{level}:{levels[level]}" for level in range(1, depth + 1)) or "-"
        macros_gated = sum(1 for _, level in macro_pins[clock] if level)
        say(f"{clock:6s}  {len(registers[clock]):9d}  {gated:6d}  {listed:14d}  {len(unlisted[clock]):16d}  "
            f"{len(gates[clock]):5d}  {depth:5d}  {by_level:18s}  {len(macro_pins[clock]):10d}  {macros_gated:5d}")
    say()
    say(f"{'pattern':40s} {'ungated':>7s} {'gated':>6s}  line")
    for entry in entries:
        say(f"{entry['pattern']:40s} {matches[entry['pattern']]:7d} {gated_matches[entry['pattern']]:6d}  {entry['line']}")

    # The clock tree stage already stops on an ungated macro, so here it only warns
    warnings = 0
    for clock in clocks:
        free = sorted(pin for pin, level in macro_pins[clock] if not level)
        if free:
            say(f"WARN {clock}: {len(free)} macro clock pins behind no gate, the first {free[0]}")
            warnings += 1

    # A pattern that names no ungated register lets nothing through, so it only warns
    for entry in entries:
        if not matches[entry["pattern"]]:
            say(f"WARN pattern ``{entry['pattern']}`` (line {entry['line']}) names no ungated register")
            warnings += 1

    failures = 0
    for fault, pins in sorted(faults.items()):
        more = f" ({len(pins)} clock pins in all)" if len(pins) > 1 else ""
        say(f"FAIL trace: {pins[0]} {fault}{more}")
        failures += 1
    for clock in clocks:
        if unlisted[clock]:
            names = sorted(unlisted[clock])
            say(f"FAIL {clock}: {len(names)} ungated register{'s' if len(names) > 1 else ''} not in the list, for example")
            for name in names[:args.examples]:
                say(f"  {name}")
            failures += 1
    if sum(len(registers[clock]) for clock in clocks) == 0:
        say("FAIL clock_gating: the netlist holds no register")
        failures += 1

    elapsed = time.time() - start
    if failures:
        say(f"FAIL clock_gating: {failures} faults in {elapsed:.1f} s, every ungated register in {folder / 'ungated.txt'}")
        finish(1)
    say(f"PASS clock_gating: every register behind a gate or in the list, {warnings} warnings, {elapsed:.1f} s")
    finish(0)


if __name__ == "__main__":
    main()
