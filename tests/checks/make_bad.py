#!/usr/bin/env python3
"""Bad inputs for the project's checks, each a changed copy of a good one."""

import re
import shutil
import sys
from pathlib import Path


def stop(message):
    sys.exit(f"make_bad: {message}")


def read(path):
    path = Path(path)
    if not path.exists():
        stop(f"no file at {path}")
    return path.read_text()


def write(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


# The scan flop in the middle of the netlist gets its SI tied low
def broken_chain(netlist, copy):
    text = read(netlist)
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
    if not flops:
        stop(f"no scan flop in {netlist}")
    flop = flops[len(flops) // 2]
    end = text.index(";", flop.end())
    statement = text[flop.end():end]
    pin = re.search(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", statement)
    if not pin:
        stop(f"{flop.group(1)} has no SI connection")
    statement = statement[:pin.start()] + ".SI(1'b0)" + statement[pin.end():]
    write(copy, text[:flop.end()] + statement + text[end:])
    print(f"make_bad: SI of {flop.group(1).strip()} tied low (was {pin.group(1).strip()}) in {copy}")


# Every RVT logic cell becomes its SLVT twin
def all_slvt(netlist, copy):
    text, count = re.subn(r"^(\s*(?!TAPCELL)\w+_ASAP7_75t_)R(\s)", r"\1SL\2", read(netlist), flags=re.M)
    if count == 0:
        stop(f"no RVT cell in {netlist}")
    write(copy, text)
    print(f"make_bad: {count} RVT cells renamed to SLVT in {copy}")


# The macros are taken out of the DEF, which drops the utilization far below the band
def without_macros(definition, copy):
    text = read(definition)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"no COMPONENTS in {definition}")
    kept = []
    removed = 0
    for component in re.findall(r"^\s*-.*?;\n", section.group(2), re.M | re.S):
        if re.match(r"\s*-\s+\S+\s+fake", component):
            removed += 1
        else:
            kept.append(component)
    if removed == 0:
        stop(f"no macro in {definition}")
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    write(copy, text[:section.start()] + body + text[section.start(2) + len(section.group(2)):])
    print(f"make_bad: {removed} macros taken out of {copy}")


# Every clock gate becomes a buffer from its clock input to its output
def without_gates(netlist, copy):
    text = read(netlist)

    def bypass(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
        if "CLK" not in pins or "GCLK" not in pins:
            stop(f"clock gate {match.group(2).strip()} has no CLK or GCLK connection")
        return f"{match.group(1)}BUFx2_ASAP7_75t_R {match.group(2)}(.A({pins['CLK']}), .Y({pins['GCLK']}));"

    text, count = re.subn(r"^(\s*)ICG\w+\s+(\\\S+\s+|[A-Za-z_][\w$]*\s*)\(([^;]*)\)\s*;", bypass, text, flags=re.M)
    if count == 0:
        stop(f"no clock gate in {netlist}")
    write(copy, text)
    print(f"make_bad: {count} clock gates replaced by buffers in {copy}")


# The register in the middle of the netlist gets its clock pin tied low
def tied_clock(netlist, copy):
    text = read(netlist)
    registers = list(re.finditer(r"^\s*(?:DFF|SDF)\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    if not registers:
        stop(f"no register in {netlist}")
    register = registers[len(registers) // 2]
    end = text.index(";", register.end())
    statement = text[register.end():end]
    pin = re.search(r"\.CLK\((\\\S+\s|[^()\s]+)\s*\)", statement)
    if not pin:
        stop(f"{register.group(1)} has no CLK connection")
    statement = statement[:pin.start()] + ".CLK(1'b0)" + statement[pin.end():]
    write(copy, text[:register.end()] + statement + text[end:])
    print(f"make_bad: CLK of {register.group(1).strip()} tied low (was {pin.group(1).strip()}) in {copy}")


# The clock gate in the middle of the netlist gets its test enable tied low
def tied_test_enable(netlist, copy):
    text = read(netlist)
    gates = list(re.finditer(r"^\s*ICG\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    if not gates:
        stop(f"no clock gate in {netlist}")
    gate = gates[len(gates) // 2]
    end = text.index(";", gate.end())
    statement = text[gate.end():end]
    pin = re.search(r"\.SE\((\\\S+\s|[^()\s]+)\s*\)", statement)
    if not pin:
        stop(f"{gate.group(1)} has no SE connection")
    statement = statement[:pin.start()] + ".SE(1'b0)" + statement[pin.end():]
    write(copy, text[:gate.end()] + statement + text[end:])
    print(f"make_bad: SE of {gate.group(1).strip()} tied low (was {pin.group(1).strip()}) in {copy}")


# The leaf buffer of the ungated clk tree with the most registers becomes a BUFx2,
# so that its registers are clocked late; their names go to a list without DEF escapes
def weak_leaf(definition, copy, listing):
    text = read(definition)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        stop(f"no COMPONENTS or NETS in {definition}")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
    leaves = []
    for net in re.finditer(r"^\s*-\s+(clknet_leaf_\d+_clk)(\s.*?)(?=\s\+\s|;)", nets.group(1), re.M | re.S):
        pins = re.findall(r"\(\s*(\S+)\s+([A-Za-z]\w*)\s*\)", net.group(2))
        drivers = [name for name, pin in pins if pin == "Y" and masters.get(name, "").startswith("BUF")]
        registers = [name for name, pin in pins if pin == "CLK" and re.match(r"(DFF|SDF)", masters.get(name, ""))]
        if len(drivers) == 1 and registers:
            leaves.append((len(registers), net.group(1), drivers[0], registers))
    if not leaves:
        stop(f"no leaf buffer of the clk tree that drives registers in {definition}")
    count, net, driver, registers = max(leaves, key=lambda leaf: (leaf[0], leaf[1]))
    start = components.start(1)
    placed = re.compile(rf"^(\s*-\s+{re.escape(driver)}\s+)(\S+)", re.M).search(text, start, components.end(1))
    text = text[:placed.start(2)] + "BUFx2_ASAP7_75t_R" + text[placed.end(2):]
    write(copy, text)
    write(listing, "".join(name.replace("\\", "") + "\n" for name in registers))
    print(f"make_bad: {driver} ({placed.group(2)}) became BUFx2_ASAP7_75t_R in {copy}; "
          f"it drives {count} registers on {net}, listed in {listing}")


# A copy of a source folder with exactly one line changed
def changed_line(folder, copy, file_name, pattern, replacement):
    folder, copy = Path(folder), Path(copy)
    if not (folder / file_name).exists():
        stop(f"no {file_name} in {folder}")
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(folder, copy)
    lines = (folder / file_name).read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if re.search(pattern, line)]
    if len(hits) != 1:
        stop(f"'{pattern}' matches {len(hits)} lines of {file_name}, not one")
    old = lines[hits[0]]
    lines[hits[0]] = re.sub(pattern, replacement, old)
    (copy / file_name).write_text("".join(lines))
    print(f"make_bad: {file_name}:{hits[0] + 1} '{old.strip()}' became '{lines[hits[0]].strip()}' in {copy}")


# A copy of a source folder with text added at the end of one file
def added_text(folder, copy, file_name, text):
    folder, copy = Path(folder), Path(copy)
    if not (folder / file_name).exists():
        stop(f"no {file_name} in {folder}")
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(folder, copy)
    with open(copy / file_name, "a") as file:
        file.write(text + "\n")
    print(f"make_bad: '{text}' added to {file_name} in {copy}")


# A copy of a Liberty file with the first table value of one cell made unreadable
def garbled_table(library, copy, cell):
    text = read(library)
    start = text.find(f"cell ({cell})")
    if start < 0:
        stop(f"no cell {cell} in {library}")
    value = re.compile(r'values \(\s*\\?\s*"\s*(-?[0-9.]+)').search(text, start)
    if not value:
        stop(f"no table in {cell} of {library}")
    write(copy, text[:value.start(1)] + "1.2.3" + text[value.end(1):])
    print(f"make_bad: {value.group(1)} became 1.2.3 in the first table of {cell} in {copy}")


def swapped_pins(definition, copy, first, second):
    text = read(definition)
    places = {}
    for name in (first, second):
        pin = re.compile(r"^    - " + re.escape(name) + r" .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
        match = pin.search(text)
        if not match:
            stop(f"no placed pin {name} in {definition}")
        places[name] = match
    a, b = places[first], places[second]
    if a.start() > b.start():
        a, b = b, a
    swapped = (text[:a.start(1)] + b.group(1) + " " + b.group(2) + text[a.end(2):b.start(1)]
               + a.group(1) + " " + a.group(2) + text[b.end(2):])
    write(copy, swapped)
    print(f"make_bad: {first} and {second} swapped places in {copy}")


commands = {"chain": (broken_chain, 2), "slvt": (all_slvt, 2), "macros": (without_macros, 2), "ungate": (without_gates, 2),
            "clock_tie": (tied_clock, 2), "test_enable_tie": (tied_test_enable, 2), "line": (changed_line, 5),
            "append": (added_text, 4), "garble": (garbled_table, 3), "weak_leaf": (weak_leaf, 3),
            "swap_pins": (swapped_pins, 4)}
if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 != commands[sys.argv[1]][1]:
    stop("usage: make_bad.py chain|slvt|ungate|clock_tie|test_enable_tie NETLIST COPY, macros DEF COPY, "
         "line FOLDER COPY FILE PATTERN REPLACEMENT, append FOLDER COPY FILE TEXT, garble LIBERTY COPY CELL, "
         "weak_leaf DEF COPY LIST, swap_pins DEF COPY PIN PIN")
commands[sys.argv[1]][0](*sys.argv[2:])
