#!/usr/bin/env python3
"""Logic of a functional ECO: what the patched netlist adds to the routed one.

We compare the synthesized netlist of the patched RTL with the netlist of the
routed database by simulation. Every flip-flop, macro pin and input port
gets the same random values in both, by name, and every net gets a signature
(its values over all patterns). A flip-flop of the patched netlist is new
when the routed one has no register of its name, and changed when the
signature of its D input or the enables of its clock gates differ, or when
its input depends on a new register. The same holds for output ports. For
each new or changed end we copy its fan-in cone from the patched netlist
down to registers, macros and ports. A new register shares the gated clock
of registers of the routed design only where the gates' enables agree and
are not rare events on the patterns; otherwise its gate is copied too. The
result is a plan that the ECO's placement stage carries out, and the
equivalence check of the final netlist against the patched RTL's netlist
proves it.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# A gate enable that is almost always 0 on the patterns can match another one
# that differs from it on a few patterns only, so such gates are not shared.
MIN_DENSITY = 0.03


# Liberty

def liberty_cells(paths, wanted):
    """Output functions and pin directions of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "kind": "logic"}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body):
        cell["kind"] = "state"
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "clock_gate"
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        direction = direction.group(1) if direction else "input"
        if direction == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            cell["outputs"][pin] = function.group(1) if function else None
        else:
            cell["inputs"].append(pin)
    return cell


def compile_function(function, inputs):
    """A Liberty function as a Python function of the input values."""
    text = function.strip()
    if text in ("0", "1"):
        value = MASK if text == "1" else 0
        return [], lambda *args: value
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s+\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    names = [pin for pin in inputs if re.search(rf"\b{pin}\b", text)]
    code = compile(f"lambda {', '.join(names)}: ({text}) & MASK", "<liberty>", "eval")
    return names, eval(code, {"MASK": MASK})  # noqa: S307


# Netlists

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(name):
    """Register name without the synthesis suffix ($_DFF_P_ and the like)."""
    return name.split("$")[0]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = text[text.index("module"):]
        header_end = module.index(";")
        body = module[header_end + 1:]
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(body):
            kind, _, high, low, names = match.groups()
            for name in (clean(n) for n in names.split(",")):
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        statements = body
        for match in INSTANCE.finditer(statements):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire", "module", "endmodule", "assign"):
                continue
            connections = {}
            for pin_match in PIN.finditer(pins):
                pin, net = pin_match.groups()
                if net is not None:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = (master, connections)

    def masters(self):
        return {master for master, _ in self.instances.values()}


def net_of_port(bit):
    return bit


class Simulation:
    """Signatures of every net of one netlist."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        for bit in netlist.inputs:
            self.values[bit] = constants.get(bit, random_bits("port", bit))
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        self.compiled = {}

    def flop_state(self, instance):
        return random_bits("register", register_name(instance))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                if re.fullmatch(r"\d+'b[01]", current):
                    self.values[current] = MASK if current.endswith("1") else 0
                else:
                    self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell["kind"] == "state":
                # ASAP7 flip-flops store the complement (next_state "!D") and
                # give it on QN, so QN carries the register's value inverted
                state = self.flop_state(instance)
                self.values[current] = (~state & MASK) if pin.endswith("N") else state
                stack.pop()
                continue
            if cell["kind"] == "clock_gate" or cell["outputs"].get(pin) is None:
                self.values[current] = random_bits("output", f"{instance}/{pin}")
                stack.pop()
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
            names, function = self.compiled[key]
            missing = [pins[n] for n in names if n in pins and pins[n] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[n]] if n in pins else 0 for n in names]
            self.values[current] = function(*arguments)
            stack.pop()
        return self.values[net]


def random_bits(kind, name):
    seed = hashlib.sha256(f"{kind}:{name}".encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < PATTERNS:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


# Clock structure

def clock_key(simulation, instance, pin):
    """Clock gates' enable signatures (with the instance names of the RTL's own
    gates), the clock port and the inversion behind a clock pin."""
    netlist = simulation.netlist
    key = []
    inverted = 0
    net = netlist.instances[instance][1].get(pin)
    for _ in range(64):
        if net is None:
            return tuple(key + ["open"])
        if net in netlist.inputs:
            return tuple(key + [net, inverted])
        if net not in simulation.driver:
            return tuple(key + ["undriven"])
        driver, _ = simulation.driver[net]
        master, pins = netlist.instances[driver]
        cell = simulation.cells[master]
        if cell["kind"] == "clock_gate":
            # a gate of the RTL keeps its instance name in both netlists; one
            # that synthesis inferred is known by its enable alone
            rtl_gate = None if driver.startswith("clockgate") else driver
            key.append((simulation.value(pins["ENA"]), rtl_gate))
            net = pins.get("CLK")
        elif "A" in pins and cell["kind"] == "logic" and len(cell["outputs"]) == 1:
            function = list(cell["outputs"].values())[0].replace(" ", "")
            if function in ("!A", "(!A)", "!(A)"):
                inverted ^= 1
            elif function not in ("A", "(A)"):
                return tuple(key + [f"cell:{master}"])
            net = pins["A"]
        else:
            return tuple(key + [f"cell:{master}"])
    return tuple(key + ["deep"])


# Plan

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="plan (JSON)")
    parser.add_argument("--tcl", required=True, help="the same plan as Tcl lists for the placement stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patched = Netlist(args.patched)
    start = Netlist(args.start)
    cells = liberty_cells(args.liberty, patched.masters() | start.masters())
    unknown = sorted((patched.masters() | start.masters()) - set(cells))
    unknown = [m for m in unknown if not m.startswith(("fakeram", "fakeregfile", "FILLER", "TAPCELL", "DECAP"))]
    if unknown:
        sys.exit(f"ECO-ERROR: no Liberty for {', '.join(unknown)}")
    for master in (patched.masters() | start.masters()) - set(cells):
        cells[master] = {"inputs": [], "outputs": {}, "kind": "physical"}

    # Functional mode: scan and test controls held low
    constants = {"scan_en": 0, "test_mode": 0}
    sim_patched = Simulation(patched, cells, constants)
    sim_start = Simulation(start, cells, constants)

    start_keys = defaultdict(list)
    for other, (master, pins) in start.instances.items():
        if cells[master]["kind"] == "state" and "CLK" in pins:
            start_keys[clock_key(sim_start, other, "CLK")].append(other)

    flops_patched = {register_name(n): n for n, (m, _) in patched.instances.items() if cells[m]["kind"] == "state"}
    flops_start = {register_name(n): n for n, (m, _) in start.instances.items() if cells[m]["kind"] == "state"}

    # Nets of the patched netlist that depend on a new register. Their
    # function is new whatever their signature shows, so such a net is never
    # matched to a net of the routed design, and an end that depends on one
    # counts as changed. This also catches differences too rare for the
    # patterns, such as a read of one register address.
    new_registers = {n for b, n in flops_patched.items() if b not in flops_start}
    depends = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends:
                stack.pop()
                continue
            if current not in sim_patched.driver:
                depends[current] = False
                stack.pop()
                continue
            instance, _ = sim_patched.driver[current]
            master, pins = patched.instances[instance]
            kind = cells[master]["kind"]
            if kind == "state":
                depends[current] = instance in new_registers
                stack.pop()
                continue
            if kind != "logic":
                depends[current] = False
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if p not in cells[master]["outputs"]]
            missing = [n for n in inputs if n not in depends]
            if missing:
                stack.extend(missing)
                continue
            depends[current] = any(depends[n] for n in inputs)
            stack.pop()
        return depends[net]

    # New and changed ends
    changed = []
    new_flops = []
    for base, name in sorted(flops_patched.items()):
        master, pins = patched.instances[name]
        key_patched = clock_key(sim_patched, name, "CLK")
        if base not in flops_start:
            new_flops.append(name)
            continue
        start_name = flops_start[base]
        start_pins = start.instances[start_name][1]
        d_patched = sim_patched.value(pins["D"])
        d_start = sim_start.value(start_pins["D"])
        key_start = clock_key(sim_start, start_name, "CLK")
        data_changed = d_patched != d_start or depends_on_new(pins["D"])
        if data_changed or key_patched != key_start:
            changed.append((name, start_name, data_changed, key_patched != key_start))
    removed = sorted(set(flops_start) - set(flops_patched))
    outputs_changed = []
    for bit in patched.outputs:
        if bit.startswith("scan_out"):
            continue
        if sim_patched.value(bit) != sim_start.value(bit) or depends_on_new(bit):
            outputs_changed.append(bit)

    # Cones
    plan = {"cells": [], "nets": [], "rewire": [], "flops": [], "clocks": [], "tie": []}
    made = {}
    made_cells = {}
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        plan["nets"].append(name)
        return name

    def build(net):
        """Reference to a net that carries the patched net's function.

        The cone is copied cell by cell from the patched netlist down to
        registers, macros and ports, which are found in the routed design by
        name. Internal nets are never matched by signature here: two nets
        that agree on every pattern can still differ in a rare case (a read
        of one address, a start acceptance), which the equivalence check
        then finds.
        """
        if net in made:
            return made[net]
        if re.fullmatch(r"\d+'b[01]", net):
            reference = {"tie": int(net[-1])}
            made[net] = reference
            return reference
        if net in patched.inputs:
            reference = {"port": net}
            made[net] = reference
            return reference
        if net not in sim_patched.driver:
            sys.exit(f"ECO-ERROR: patched net {net} has no driver")
        instance, pin = sim_patched.driver[net]
        master, pins = patched.instances[instance]
        kind = cells[master]["kind"]
        if kind == "state":
            base = register_name(instance)
            if base not in flops_start:
                sys.exit(f"ECO-ERROR: {net} comes from {instance}, which is neither new nor in the routed design")
            reference = {"pin": [flops_start[base], pin]}
            made[net] = reference
            return reference
        if kind != "logic" or cells[master]["outputs"].get(pin) is None:
            # a macro output, found by instance and pin
            if instance not in start.instances:
                sys.exit(f"ECO-ERROR: {net} comes from {instance} ({master}), which the routed design lacks")
            reference = {"pin": [instance, pin]}
            made[net] = reference
            return reference
        function = cells[master]["outputs"][pin].strip()
        if function in ("0", "1"):
            reference = {"tie": int(function)}
            made[net] = reference
            return reference
        name = new_net(net)
        reference = {"new": name}
        made[net] = reference
        if instance in made_cells:
            # a further output of a cell already copied (a full adder's sum)
            made_cells[instance]["pins"][pin] = reference
            return reference
        entry = {"name": "eco_" + re.sub(r"[^\w.]", "_", instance), "master": master,
                 "pins": {pin: reference}}
        made_cells[instance] = entry
        plan["cells"].append(entry)
        for cell_pin, cell_net in pins.items():
            if cell_pin not in cells[master]["outputs"]:
                entry["pins"][cell_pin] = build(cell_net)
        return reference

    # New flops first, so that their outputs are known
    for number, name in enumerate(new_flops):
        master, pins = patched.instances[name]
        out_pin = [p for p in cells[master]["outputs"]][0]
        if pins.get(out_pin):
            made[pins[out_pin]] = {"new": f"eco_q_{number}"}
            plan["nets"].append(made[pins[out_pin]]["new"])
    for name in new_flops:
        master, pins = patched.instances[name]
        out_pin = [p for p in cells[master]["outputs"]][0]
        entry = {"name": name, "master": master,
                 "pins": {"D": build(pins["D"])},
                 "clock": clock_reference(sim_patched, start_keys, name, build, plan)}
        if pins.get(out_pin):
            entry["pins"][out_pin] = made[pins[out_pin]]
        plan["flops"].append(entry)

    for name, start_name, data_changed, clock_changed in changed:
        master, pins = patched.instances[name]
        if data_changed:
            plan["rewire"].append({"inst": start_name, "pin": "D", "net": build(pins["D"])})
        if clock_changed:
            plan["rewire"].append({"inst": start_name, "pin": "CLK",
                                   "net": clock_reference(sim_patched, start_keys, name, build, plan)})

    for bit in outputs_changed:
        plan["rewire"].append({"port": bit, "net": build(bit)})

    plan["summary"] = {
        "new_flops": [register_name(n) for n in new_flops],
        "changed_flops": [c[1] for c in changed],
        "removed_flops": removed,
        "changed_outputs": outputs_changed,
        "cells": len(plan["cells"]),
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, args.tcl)

    with open(args.report, "w") as handle:
        handle.write(f"patterns {PATTERNS}\n")
        handle.write(f"registers: {len(flops_start)} routed, {len(flops_patched)} patched\n")
        handle.write(f"new registers {len(new_flops)}\n")
        for name in new_flops:
            handle.write(f"  {register_name(name)}\n")
        handle.write(f"changed registers {len(changed)}\n")
        for name, start_name, data_changed, clock_changed in changed:
            what = " ".join(w for w, f in (("data", data_changed), ("clock", clock_changed)) if f)
            handle.write(f"  {start_name} ({what})\n")
        handle.write(f"registers of the routed design that the patch removes {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name}\n")
        handle.write(f"changed outputs {len(outputs_changed)}: {' '.join(outputs_changed)}\n")
        count = defaultdict(int)
        for cell in plan["cells"]:
            count[cell["master"]] += 1
        handle.write(f"cells to add {len(plan['cells'])} and flops {len(plan['flops'])}\n")
        for master in sorted(count):
            handle.write(f"  {master} {count[master]}\n")
    print(open(args.report).read())
    if removed:
        sys.exit("ECO-ERROR: the patch removes registers, which this ECO does not handle")


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_reference(reference):
    if reference is None:
        return "{}"
    kind, value = next(iter(reference.items()))
    if kind == "peers":
        return "{peers {" + " ".join(tcl_word(v) for v in value) + "}}"
    if kind == "pin":
        return "{pin {" + tcl_word(value[0]) + " " + value[1] + "}}"
    return "{" + kind + " " + tcl_word(value) + "}"


def write_tcl(plan, path):
    """Plan as Tcl lists; names as the netlists print them, brackets unescaped."""
    lines = ["# Written by flow/eco_logic.py"]
    lines.append("set eco_nets {" + " ".join(tcl_word(n) for n in plan["nets"]) + "}")
    lines.append("set eco_cells {")
    for cell in plan["cells"]:
        pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in cell["pins"].items())
        lines.append(f"  {{{tcl_word(cell['name'])} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for flop in plan["flops"]:
        pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in flop["pins"].items())
        lines.append(f"  {{{tcl_word(flop['name'])} {flop['master']} {{{pins}}} {tcl_reference(flop['clock'])}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for gate in plan["clocks"]:
        peers = " ".join(tcl_word(v) for v in gate["peers"])
        lines.append(f"  {{{tcl_word(gate['name'])} {gate['master']} {tcl_reference(gate['enable'])} "
                     f"{{{peers}}} {tcl_word(gate['net'])}}}")
    lines.append("}")
    lines.append("set eco_rewire {")
    for item in plan["rewire"]:
        if "port" in item:
            lines.append(f"  {{port {tcl_word(item['port'])} {{}} {tcl_reference(item['net'])}}}")
        else:
            lines.append(f"  {{inst {tcl_word(item['inst'])} {item['pin']} {tcl_reference(item['net'])}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def reliable(key):
    """A clock key whose gate enables are not rare events on the patterns, so
    that equal signatures mean equal enables."""
    if len(key) < 2 or not isinstance(key[-2], str) or key[-2] in ("open", "undriven", "deep"):
        return False
    for enable, rtl_gate in key[:-2]:
        if rtl_gate is not None:
            continue
        density = bin(enable).count("1") / PATTERNS
        if not MIN_DENSITY <= density <= 1 - MIN_DENSITY:
            return False
    return True


def clock_reference(sim_patched, start_keys, name, build, plan):
    """Registers of the routed design on the same gated clock, or a new clock gate."""
    key = clock_key(sim_patched, name, "CLK")
    if start_keys.get(key) and reliable(key):
        return {"peers": start_keys[key][:400]}

    # One clock gate more, on the clock of the gate's own input
    netlist = sim_patched.netlist
    clock_net = netlist.instances[name][1]["CLK"]
    instance, _ = sim_patched.driver[clock_net]
    master, pins = netlist.instances[instance]
    if sim_patched.cells[master]["kind"] != "clock_gate":
        sys.exit(f"ECO-ERROR: {name} is clocked through {instance} ({master}), which has no peer")
    gate = "eco_" + re.sub(r"[^\w.]", "_", instance)
    if not any(g["name"] == gate for g in plan["clocks"]):
        upper = clock_key(sim_patched, instance, "CLK")
        if not start_keys.get(upper) or not reliable(upper):
            sys.exit(f"ECO-ERROR: no register of the routed design shares the clock above {instance}")
        plan["clocks"].append({"name": gate, "master": master, "enable": build(pins["ENA"]),
                               "peers": start_keys[upper][:400], "net": f"{gate}_clock"})
    return {"gate": gate}


if __name__ == "__main__":
    main()
