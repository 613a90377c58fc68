#!/usr/bin/env python3
"""Plan of the release 2.1 metal fix on release 2.0's routed database.

The gate list below is the one in the specification, section "Release 2.1
metal fix". Its inputs are named by their function of registers and ports, and
each is found in the routed netlist as a net with that function over random
patterns, so no internal net name is written here. Each gate takes the nearest
free spare cell of its kind, and each new register the nearest spare
flip-flop and the nearest hclk leaf net that runs in every cycle. The plan is
then simulated against the netlist of the patched RTL: every output and every
register input must agree on all patterns before any wire is drawn.
"""

import argparse
import glob
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Gate list: name of the new net, spare kind, and the input pins with the
# signal that each takes. A signal is a named function below or a new net.
GATES = [
    ("abort_hold_n", "ao21", {"A1": "irq_write", "A2": "hwdata1", "B": "abort_pending_n"}),
    ("abort_next_n", "oa21", {"A1": "busy_n", "A2": "main_out_of_reset", "B": "abort_hold_n"}),
    ("abort_pending_d", "nor2", {"A": "hresetn_n", "B": "abort_next_n"}),
    ("abort_enable_next_n", "ao22", {"A1": "config_write", "A2": "config_data2_n",
                                     "B1": "config_write_n", "B2": "abort_enable_n"}),
    ("abort_enable_d", "nor2", {"A": "hresetn_n", "B": "abort_enable_next_n"}),
    ("irq_hold_n", "oa21", {"A1": "abort_pending_n", "A2": "abort_enable_n", "B": "irq_pending_n"}),
    ("read_irq_n", "oa21", {"A1": "data_irq_n", "A2": "abort_pending_n", "B": "read_bit1_n"}),
    ("read_control_n", "oa21", {"A1": "data_control_n", "A2": "abort_enable_n", "B": "read_bit2_n"}),
    ("read_id_n", "xor2", {"A": "read_bit8_n", "B": "id_selected"}),
]

# New registers: RTL name, data input, and the net of QN
FLOPS = [
    ("u_regs.abort_pending", "abort_pending_d", "abort_pending_n"),
    ("u_regs.abort_enable", "abort_enable_d", "abort_enable_n"),
]

# Inputs found by function. R gives a register's value, P a port's.
FUNCTIONS = {
    "irq_write": lambda R, P: R("u_regs.data_phase") & R("u_regs.data_write") & R("u_regs.data_irq"),
    "hwdata1": lambda R, P: P("hwdata[1]"),
    "busy_n": lambda R, P: ~R("u_regs.busy"),
    # the synchronized clk reset flag is high while clk is out of reset
    "main_out_of_reset": lambda R, P: R("u_regs.u_clk_reset_sync.sync"),
    "hresetn_n": lambda R, P: ~P("hresetn"),
    "config_write": lambda R, P: config_write(R),
    "config_write_n": lambda R, P: ~config_write(R),
    "config_data2_n": lambda R, P: ~R("u_regs.config_data[2]"),
    "irq_pending_n": lambda R, P: ~R("u_regs.irq_pending"),
    "data_irq_n": lambda R, P: ~R("u_regs.data_irq"),
    "data_control_n": lambda R, P: ~R("u_regs.data_control"),
    "id_selected": lambda R, P: all_zero(R, "u_regs.data_addr", 10),
}


def config_write(R):
    locked = R("u_regs.busy") | ~R("u_regs.u_clk_reset_sync.sync")
    error = R("u_regs.config_end") & (R("u_regs.config_out_of_range") | (R("u_regs.config_locking") & locked))
    return R("u_regs.config_end") & ~error & R("u_regs.config_control")


def all_zero(R, name, width):
    value = MASK
    for bit in range(width):
        value &= ~R(f"{name}[{bit}]")
    return value


# Existing loads that move to a new net: (query, new net). Each query names a
# pin by its place in the output logic.
MOVES = [
    ("port_driver_input:hrdata[1]", "read_irq_n", "read_bit1_n"),
    ("port_driver_input:hrdata[2]", "read_control_n", "read_bit2_n"),
    ("port_driver_input:hrdata[8]", "read_id_n", "read_bit8_n"),
    ("irq_gate_pin:irq_pending_n", "irq_hold_n", None),
]

SPARE_KINDS = ["flop0", "flop1", "inv0", "inv1", "nand2", "nor2", "ao21", "oa21", "ao22", "xor2", "adder", "buffer"]
TOP_LAYER = 4


# Liberty

def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = parse_cell(group_body(text, match.end() - 1))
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
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = text[text.index("module"):]
        body = module[module.index(";") + 1:]
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(body):
            kind, _, high, low, names = match.groups()
            for name in (clean(n) for n in names.split(",")):
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        for match in INSTANCE.finditer(body):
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


def random_bits(kind, name):
    seed = hashlib.sha256(f"{kind}:{name}".encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < PATTERNS:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


class Simulation:
    """Signatures of every net of one netlist, from random register, macro
    and port values. A flip-flop's state is drawn by its register's name."""

    def __init__(self, netlist, cells, constants, register_of=None):
        self.netlist = netlist
        self.cells = cells
        self.register_of = register_of or {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {"1'b0": 0, "1'b1": MASK}
        for bit in netlist.inputs:
            self.values[bit] = constants.get(bit, random_bits("port", bit))
        self.compiled = {}

    def register(self, instance):
        return self.register_of.get(instance, register_name(instance))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell["kind"] == "state":
                # QN gives the register's value inverted
                state = random_bits("register", self.register(instance))
                self.values[current] = (~state & MASK) if pin.endswith("N") else state
                stack.pop()
                continue
            if cell["kind"] != "logic" or cell["outputs"].get(pin) is None:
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
            self.values[current] = function(*[self.values[pins[n]] if n in pins else 0 for n in names])
            stack.pop()
        return self.values[net]


# DEF and LEF

def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        places[clean(match.group(1))] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    layers = {}
    for entry in nets_text.split("\n    - ")[1:]:
        name = clean(entry.split(None, 1)[0])
        found = [int(n) for n in re.findall(r"(?:ROUTED|NEW) M(\d)", entry)]
        found += [int(n[1]) for n in re.findall(r"VIA(\d\d)", entry)]
        layers[name] = max(found) if found else 0
    return places, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="plan (JSON)")
    parser.add_argument("--tcl", required=True, help="the connections as Tcl lists for the layout stages")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    masters = start.masters() | patched.masters()
    cells = liberty_cells(args.liberty, masters)
    for master in masters - set(cells):
        if not master.startswith(("fakeram", "fakeregfile", "FILLER", "TAPCELL", "DECAP")):
            sys.exit(f"PLAN-ERROR: no Liberty for {master}")
        cells[master] = {"inputs": [], "outputs": {}, "kind": "macro"}
    sizes = cell_sizes(args.lef)
    places, net_layers = read_def(args.def_file)
    report = []

    def centre(instance):
        master, x, y = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    constants = {"scan_en": 0, "test_mode": 0}
    sim = Simulation(start, cells, constants)
    flops = {register_name(n): n for n, (m, _) in start.instances.items() if cells[m]["kind"] == "state"}

    def R(name):
        if name not in flops:
            sys.exit(f"PLAN-ERROR: register {name} is not in the routed netlist")
        return random_bits("register", name)

    def P(name):
        return sim.values[name]

    by_signature = defaultdict(list)
    for net in list(sim.driver) + start.inputs:
        by_signature[sim.value(net)].append(net)

    def net_places(net):
        result = [centre(i) for i, _ in sim.loads.get(net, []) if i in places]
        if net in sim.driver and sim.driver[net][0] in places:
            result.append(centre(sim.driver[net][0]))
        return result

    # Inputs by function
    signals = {}
    for name, function in FUNCTIONS.items():
        signature = function(R, P) & MASK
        candidates = [n for n in by_signature.get(signature, []) if net_layers.get(n, 0) <= TOP_LAYER]
        if not candidates:
            sys.exit(f"PLAN-ERROR: no net of the routed design carries {name} on M1 to M{TOP_LAYER}")
        signals[name] = {"nets": candidates}

    # Inputs by structure: the port drivers of the read bits and the gate before irq
    moves = []
    for query, new_net, signal in MOVES:
        kind, what = query.split(":")
        if kind == "port_driver_input":
            instance, pin = sim.driver[what]
            master, pins = start.instances[instance]
            if cells[master]["outputs"][pin].replace(" ", "") not in ("(!A)", "!A"):
                sys.exit(f"PLAN-ERROR: {what} is not driven by an inverter")
            old_net = pins["A"]
            signals[signal] = {"nets": [old_net]}
            moves.append({"instance": instance, "pin": "A", "old_net": old_net, "new_net": new_net})
        else:
            # irq's port buffer, then the gate that gives irq_pending AND irq_enable
            buffer, _ = sim.driver["irq"]
            gate, _ = sim.driver[start.instances[buffer][1]["A"]]
            gate_master, gate_pins = start.instances[gate]
            target = FUNCTIONS[what](R, P) & MASK
            pins = [p for p in cells[gate_master]["inputs"] if sim.value(gate_pins[p]) == target]
            expected = R("u_regs.irq_pending") & R("u_regs.irq_enable")
            if len(pins) != 1 or sim.value(start.instances[buffer][1]["A"]) != expected:
                sys.exit("PLAN-ERROR: the gate before irq is not irq_pending AND irq_enable")
            moves.append({"instance": gate, "pin": pins[0], "old_net": gate_pins[pins[0]], "new_net": new_net})

    # Spare groups
    spares = {}
    for instance, (master, _, _) in places.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", instance)
        if match and match.group(2) in SPARE_KINDS:
            spares[instance] = (int(match.group(1)), match.group(2))
    free = set(spares)

    def nearest_pin(net, point):
        best = None
        for place in net_places(net):
            distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, place)
        return best

    def source_points(signal_names, taken):
        points = []
        for name in signal_names:
            if name in signals:
                points.extend(net_places(signals[name]["nets"][0]))
            elif name in taken:
                points.append(centre(taken[name]))
        return points

    def choose(kinds, points):
        best = None
        for instance in sorted(free):
            if spares[instance][1] not in kinds:
                continue
            here = centre(instance)
            cost = sum(abs(here[0] - p[0]) + abs(here[1] - p[1]) for p in points)
            if best is None or cost < best[0]:
                best = (cost, instance)
        if best is None:
            sys.exit(f"PLAN-ERROR: no free spare of kind {kinds}")
        free.discard(best[1])
        return best[1]

    # Registers first, near the inputs of their next-state logic
    taken = {}
    cone_inputs = defaultdict(set)
    gate_by_output = {g[0]: g for g in GATES}

    def cone(net, seen):
        if net in gate_by_output and net not in seen:
            seen.add(net)
            for signal in gate_by_output[net][2].values():
                cone(signal, seen)
        elif net in FUNCTIONS:
            seen.add(net)
        return seen

    for register, data, qn in FLOPS:
        inputs = [s for s in cone(data, set()) if s in FUNCTIONS]
        instance = choose(("flop0", "flop1"), source_points(inputs, taken))
        taken[qn] = instance
        cone_inputs[register] = inputs
    for output, kind, pins in GATES:
        points = source_points(pins.values(), taken)
        for register, data, qn in FLOPS:
            if data == output:
                points.append(centre(taken[qn]))
        for move in moves:
            if move["new_net"] == output:
                points.append(centre(move["instance"]))
        taken[output] = choose((kind,), points)

    # Then every cell in turn moves to any free spare of its kind where that
    # shortens the estimated wire of the whole fix, until none does
    kind_of = {out: ("flop0", "flop1") if out in [f[2] for f in FLOPS] else (k,) for out, k, _ in GATES}
    kind_of.update({qn: ("flop0", "flop1") for _, _, qn in FLOPS})
    pins_of = {out: dict(pins) for out, _, pins in GATES}
    for register, data, qn in FLOPS:
        pins_of[qn] = {"D": data}

    def wire_estimate():
        total = 0.0
        for out, pins in pins_of.items():
            here = centre(taken[out])
            for signal in pins.values():
                if signal in signals:
                    total += min((nearest_pin(n, here) or (1e9,))[0] for n in signals[signal]["nets"])
                else:
                    there = centre(taken[signal])
                    total += abs(here[0] - there[0]) + abs(here[1] - there[1])
        for move in moves:
            here = centre(taken[move["new_net"]])
            there = centre(move["instance"])
            total += abs(here[0] - there[0]) + abs(here[1] - there[1])
        return total

    improved = True
    while improved:
        improved = False
        for out in sorted(taken):
            best = wire_estimate()
            for instance in sorted(free):
                if spares[instance][1] not in kind_of[out]:
                    continue
                old = taken[out]
                taken[out] = instance
                cost = wire_estimate()
                if cost < best - 1e-6:
                    free.add(old)
                    free.discard(instance)
                    best = cost
                    improved = True
                else:
                    taken[out] = old
    report.append(f"estimated wire of the fix {wire_estimate():.1f} um (sum of distances to each input and load)")

    # Each input signal's net: the candidate nearest the gate
    connections = []
    for output, kind, pins in GATES:
        instance = taken[output]
        here = centre(instance)
        for pin, signal in pins.items():
            if signal in signals:
                options = [(nearest_pin(n, here) or (1e9,))[0] for n in signals[signal]["nets"]]
                net = signals[signal]["nets"][options.index(min(options))]
            else:
                net = f"eco_{signal}"
            connections.append({"instance": instance, "pin": pin, "net": net})
        master = places[instance][0]
        output_pin = list(cells[master]["outputs"])[0]
        connections.append({"instance": instance, "pin": output_pin, "net": f"eco_{output}"})
    for move in moves:
        connections.append({"instance": move["instance"], "pin": move["pin"], "net": f"eco_{move['new_net']}"})

    # Clocks: the nearest hclk leaf net that reaches the port through buffers
    # alone (no clock gate, no inversion), with its wire on M1 to M4
    def free_hclk(net):
        hops = 0
        while net != "hclk":
            if net not in sim.driver or hops > 32:
                return False
            instance, _ = sim.driver[net]
            master, pins = start.instances[instance]
            function = (cells[master]["outputs"] and list(cells[master]["outputs"].values())[0] or "").replace(" ", "")
            if function not in ("A", "(A)"):
                return False
            net = pins["A"]
            hops += 1
        return True

    leaf_nets = set()
    for net, loads in sim.loads.items():
        if any(cells[start.instances[i][0]]["kind"] == "state" and p == "CLK" for i, p in loads) and free_hclk(net):
            leaf_nets.add(net)
    clocks = []
    for register, data, qn in FLOPS:
        instance = taken[qn]
        here = centre(instance)
        options = sorted((nearest_pin(n, here)[0], n) for n in leaf_nets if net_layers.get(n, 0) <= TOP_LAYER)
        if not options:
            sys.exit("PLAN-ERROR: no hclk leaf net on M1 to M4")
        distance, net = options[0]
        old_clock = start.instances[instance][1].get("CLK")
        connections.append({"instance": instance, "pin": "D", "net": f"eco_{data}"})
        connections.append({"instance": instance, "pin": "QN", "net": f"eco_{qn}"})
        connections.append({"instance": instance, "pin": "CLK", "net": net})
        clocks.append({"register": register, "instance": instance, "net": net, "old_net": old_clock,
                       "distance_um": round(distance, 2)})

    # The patched netlist against the routed one with the plan applied
    eco = Netlist.__new__(Netlist)
    eco.inputs, eco.outputs = start.inputs, start.outputs
    eco.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    changed_nets = set()
    for connection in connections:
        master, pins = eco.instances[connection["instance"]]
        old = pins.get(connection["pin"])
        if old is not None:
            changed_nets.add(old)
        pins[connection["pin"]] = connection["net"]
        changed_nets.add(connection["net"])
    register_of = {taken[qn]: register for register, _, qn in FLOPS}
    sim_eco = Simulation(eco, cells, constants, register_of)
    sim_patched = Simulation(patched, cells, constants)
    patched_flops = {register_name(n): n for n, (m, _) in patched.instances.items() if cells[m]["kind"] == "state"}
    eco_flops = {register_of.get(n, register_name(n)): n for n, (m, _) in eco.instances.items()
                 if cells[m]["kind"] == "state"}
    differences = []
    compared = 0
    for register, name in sorted(patched_flops.items()):
        if register not in eco_flops:
            differences.append(f"register {register} is missing")
            continue
        compared += 1
        d_patched = sim_patched.value(patched.instances[name][1]["D"])
        d_eco = sim_eco.value(eco.instances[eco_flops[register]][1]["D"])
        if d_patched != d_eco:
            differences.append(f"register {register}: next state differs")
    for bit in patched.outputs:
        if bit.startswith("scan_out"):
            continue
        compared += 1
        if sim_patched.value(bit) != sim_eco.value(bit):
            differences.append(f"output {bit} differs")

    # Nets whose wiring changes: every net that gains or loses a pin, and the
    # tie nets of the groups used. Those with wire above M4 keep it and lose
    # only their branches to the moved pins.
    changed_nets.discard(None)
    reroute = sorted(n for n in changed_nets if net_layers.get(n, 0) <= TOP_LAYER)
    trim = sorted(n for n in changed_nets if net_layers.get(n, 0) > TOP_LAYER)
    for net in trim:
        gains = [c for c in connections if c["net"] == net]
        if gains:
            sys.exit(f"PLAN-ERROR: {net} gains a pin but has wire above M{TOP_LAYER}")

    plan = {
        "spares": {out: taken[out] for out in taken},
        "connections": connections,
        "moves": moves,
        "clocks": clocks,
        "reroute_nets": reroute,
        "trim_nets": trim,
        "trim_pins": [{"net": c["old_net"], "instance": c["instance"], "pin": "CLK"} for c in clocks],
        "nets_changed": len(changed_nets),
        "compared": compared,
        "differences": differences,
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# Written by flow/metal_eco_plan.py\n")
        handle.write("set eco_connections {\n")
        for connection in connections:
            handle.write(f"  {{{{{connection['instance']}}} {connection['pin']} {{{connection['net']}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reroute_nets {" + " ".join("{" + n + "}" for n in reroute) + "}\n")
        handle.write("set eco_trim_nets {" + " ".join("{" + n + "}" for n in trim) + "}\n")

    # Report
    report.insert(0, "Release 2.1 metal fix: plan")
    report.insert(1, "")
    report.append(f"{'new net':24s} {'spare cell':18s} {'kind':7s} {'place (um)':16s} connections (pin net length_um)")
    for output, kind, pins in GATES + [(qn, "flop", {"D": data}) for _, data, qn in FLOPS]:
        instance = taken[output]
        here = centre(instance)
        parts = []
        for connection in connections:
            if connection["instance"] != instance:
                continue
            net = connection["net"]
            if net.startswith("eco_"):
                other = [taken[n[4:]] for n in [net] if n[4:] in taken and taken[n[4:]] != instance]
                other += [m["instance"] for m in moves if f"eco_{m['new_net']}" == net]
                other += [c["instance"] for c in connections if c["net"] == net and c["instance"] != instance]
                length = min((abs(centre(o)[0] - here[0]) + abs(centre(o)[1] - here[1]) for o in other), default=0.0)
            else:
                length = (nearest_pin(net, here) or (0.0,))[0]
            parts.append(f"{connection['pin']} {net} {length:.1f}")
        report.append(f"eco_{output:20s} {instance:18s} {kind:7s} ({here[0]:6.1f},{here[1]:5.1f})  " + ", ".join(parts))
    report.append("")
    for clock in clocks:
        report.append(f"{clock['register']} on {clock['instance']}: CLK from {clock['old_net']} to {clock['net']}, "
                      f"{clock['distance_um']} um to its nearest pin")
    report.append("")
    for move in moves:
        report.append(f"load {move['instance']}/{move['pin']} moves from {move['old_net']} to eco_{move['new_net']}")
    report.append("")
    report.append(f"nets changed {len(changed_nets)}: {len(reroute)} routed again on M1 to M{TOP_LAYER}, "
                  f"{len(trim)} trimmed (wire above M{TOP_LAYER} kept)")
    report.append("routed again: " + " ".join(reroute))
    report.append("trimmed: " + " ".join(trim))
    groups = sorted({spares[i][0] for i in taken.values()})
    report.append(f"spare groups used: {' '.join(str(g) for g in groups)}; cells used {len(taken)} of {len(spares)}")
    report.append(f"simulation against the patched netlist: {compared} ends compared over {PATTERNS} patterns, "
                  f"{len(differences)} differ")
    report.extend(differences)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if differences:
        sys.exit("PLAN-ERROR: the plan does not give the patched netlist's function")


if __name__ == "__main__":
    main()
