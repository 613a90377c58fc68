#!/usr/bin/env python3
"""Scan shift flush of every chain of a gate-level netlist, in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
OWN_MODELS = [
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeregfile_128x64.sv",
]
CHAINS = 8
CLK_CHAINS = 7


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].rstrip()
    return name


# Netlist reader
# Only what the clock trace and the cell list need: ports, assigns and the
# scalar pins of the cells. Bus connections (macros) are kept as text.
instance_pattern = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", re.S)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if text.count("module ") < 1 or "endmodule" not in text:
        fail(f"{path} holds no module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    outputs = set()
    wires = set()
    assigns = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [plain_name(name) for name in declaration.group(4).split(",")]
            bits = []
            for name in names:
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        bits.append(f"{name}[{index}]")
                else:
                    bits.append(name)
            if keyword == "input":
                inputs.update(bits)
            elif keyword == "output":
                outputs.update(bits)
            else:
                wires.update(names)
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                fail(f"cannot read the statement '{statement[:80]}'")
            assigns[plain_name(match.group(1))] = plain_name(match.group(2))
            continue
        match = instance_pattern.match(statement)
        if not match:
            fail(f"cannot read the statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        pins = {pin: plain_name(net) for pin, net in pin_pattern.findall(connections + " ")}
        instances.append((cell, plain_name(name), pins))
    return inputs, outputs, assigns, instances, wires


# Cell models from Liberty
# Yosys writes a functional model of every cell that has a function. The
# integrated clock gate has none (its state table is skipped), so it comes
# from the project's own model, as do the macros.
def liberty_files(flavours):
    files = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib.gz"))
        files.append(LIBERTY_DIR / f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    for path in files:
        if not path.exists():
            fail(f"no Liberty file {path}")
    return files


def write_cell_models(flavours, folder):
    script = folder / "cells.ys"
    models = folder / "cells.v"
    lines = [f"read_liberty -ignore_miss_func -overwrite {path}" for path in liberty_files(flavours)]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not models.exists():
        fail(f"yosys could not write cell models: {result.stderr.strip()[-300:]}")
    return models


def module_ports(paths):
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)\n]", module.group(2)):
                for name in names.replace(",", " ").split():
                    if name not in ("logic", "wire", "reg"):
                        directions[name] = direction
            ports[module.group(1)] = directions
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for build and run together")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no netlist at {netlist}")
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: netlist {netlist}")

    inputs, outputs, assigns, instances, wires = read_netlist(netlist)

    # Verilator refuses an instance named like a net, which the scan enable
    # tree's buffers are, so they are renamed in a copy.
    clashes = {name for _, name, _ in instances if name in wires}
    if clashes:
        text = netlist.read_text()
        text = re.sub(r"^(\s*\w+\s+)(\w+)(\s+\()",
                      lambda match: match.group(1) + match.group(2) + ("_cell" if match.group(2) in clashes else "") + match.group(3),
                      text, flags=re.M)
        netlist = folder / "netlist.v"
        netlist.write_text(text)
        print(f"scan_shift: {len(clashes)} instances named like nets, renamed in {netlist}")
    for chain in range(CHAINS):
        if f"scan_in[{chain}]" not in inputs or f"scan_out[{chain}]" not in outputs:
            fail(f"the netlist has no scan_in[{chain}] or scan_out[{chain}] port")
    cells = sorted({cell for cell, _, _ in instances})
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            flavours.add({"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)])
    models = write_cell_models(flavours, folder)
    own_models = [ROOT / path for path in OWN_MODELS]
    for path in own_models:
        if not path.exists():
            fail(f"no model {path}")
    # Clock gates of other drives (the ECO's ICGx5) behave as ICGx1
    gate_model = (ROOT / OWN_MODELS[0]).read_text()
    for cell in sorted(cells):
        if re.fullmatch(r"ICGx\w+_ASAP7_75t_(R|L|SL)", cell) and cell != "ICGx1_ASAP7_75t_R":
            path = folder / f"{cell}.sv"
            path.write_text(gate_model.replace("module ICGx1_ASAP7_75t_R", f"module {cell}"))
            own_models.append(path)
    ports = module_ports([models] + own_models)

    # Cells without a model must be physical only (taps, fill), with no pins
    physical = set()
    for cell, name, pins in instances:
        if cell in ports:
            continue
        if pins:
            fail(f"no model for {cell} ({name})")
        physical.add(cell)
    stubs = folder / "physical_cells.v"
    stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical)))

    # Clock of every scan flop, traced back through buffers, inverters and clock gates
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if ports.get(cell, {}).get(pin) == "output":
                drivers[net] = (cell, pins)

    def clock_root(net):
        for _ in range(128):
            if net in inputs:
                return net
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                return None
            cell, pins = drivers[net]
            if re.match(r"(BUF|INV|HB|CKINV)", cell):
                net = pins.get("A")
            elif cell.startswith("ICG"):
                net = pins.get("CLK")
            else:
                return None
        return None

    counts = {}
    for cell, name, pins in instances:
        if cell.startswith("SDF"):
            root = clock_root(pins.get("CLK", ""))
            if root not in ("clk", "hclk"):
                fail(f"scan flop {name} is clocked from {root or 'no port'}, not from clk or hclk")
            counts[root] = counts.get(root, 0) + 1
    clk_flops = counts.get("clk", 0)
    hclk_flops = counts.get("hclk", 0)
    print(f"scan_shift: {clk_flops} scan flops on clk, {hclk_flops} on hclk, "
          f"{len(instances)} instances, models of {len(ports)} cells")

    # Build and run
    max_length = max(clk_flops, hclk_flops) + 64
    cycles = max_length + 512
    bench = ROOT / "tests/scan/scan_shift_tb.sv"
    build = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.threads), "--top-module", "scan_shift_tb", "--Mdir", str(build),
               "-MAKEFLAGS", "OPT_FAST=-O1", str(models), str(stubs)] + \
        [str(path) for path in own_models] + [str(netlist), str(bench)]
    budget = args.timeout
    try:
        with open(folder / "build.log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=budget, check=True)
    except subprocess.TimeoutExpired:
        fail(f"the build took more than {budget} s")
    except subprocess.CalledProcessError:
        fail(f"the build failed, see {folder / 'build.log'}")
    built = time.time()
    remaining = max(60, budget - int(built - start))
    run_command = [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7",
                   f"+max_length={max_length}", f"+cycles={cycles}"]
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took more than {remaining} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "shift cycles done" not in result.stdout:
        fail(f"the simulation ended with exit {result.returncode}, see {folder / 'run.log'}")

    # Lengths and polarity
    lengths = {}
    failures = 0
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d) length (\d+)\s+(inverted|true)$", line)
        broken = re.match(r"chain (\d) broken: (.*)$", line)
        if match:
            chain, length, polarity = int(match.group(1)), int(match.group(2)), match.group(3)
            lengths[chain] = length
            clock = "clk" if chain < CLK_CHAINS else "hclk"
            print(f"chain {chain}  {clock:4s} {length:5d} flops, pattern intact ({polarity})")
        elif broken:
            lengths[int(broken.group(1))] = None
            print(f"FAIL chain {broken.group(1)} does not pass the pattern ({broken.group(2)})")
            failures += 1
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"the bench reported chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    if failures == 0:
        clk_total = sum(lengths[chain] for chain in range(CLK_CHAINS))
        if clk_total != clk_flops:
            print(f"FAIL chains 0 to 6 hold {clk_total} flops, the netlist has {clk_flops} on clk")
            failures += 1
        if lengths[7] != hclk_flops:
            print(f"FAIL chain 7 holds {lengths[7]} flops, the netlist has {hclk_flops} on hclk")
            failures += 1
    elapsed = time.time() - start
    if failures:
        print(f"FAIL scan_shift: {failures} faults after {elapsed:.0f} s (build {built - start:.0f} s)")
        sys.exit(1)
    print(f"PASS scan_shift: 8 chains, {clk_flops + hclk_flops} flops, {cycles} shift cycles, "
          f"{elapsed:.0f} s (build {built - start:.0f} s)")


if __name__ == "__main__":
    main()
