#!/usr/bin/env python3
"""Power at TT of the final netlist, from the activity of a gate-level run over a window."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MACRO_MASTERS = ["fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x64"]
OWN_MODELS = [
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeregfile_128x64.sv",
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

# The idle bench opens its window at a fixed time, and the workload is counted
# over the whole run, as sign-off counts it
RUNS = {
    "idle": {"top": "ske_idle_tb", "files": ["tb/ske_idle_tb.sv"]},
    "workload": {"top": "gibbon_ske_tb", "files": None, "plusargs": ["+test=workload"]},
}


def fail(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


# Cell models from the TT Liberty. The clock gate has no function there, so it
# comes from the project's own model, as do the macros.
def write_cell_models(netlist_text, folder):
    flavours = sorted({{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match]
                       for match in re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s", netlist_text, re.M)})
    files = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib.gz"))
        files.append(LIBERTY_DIR / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    for path in files:
        if not path.exists():
            fail(f"no Liberty file {path}")
    script = folder / "cells.ys"
    models = folder / "cells.v"
    lines = [f"read_liberty -ignore_miss_func -overwrite {path}" for path in files]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not models.exists():
        fail(f"yosys could not write cell models: {result.stderr.strip()[-300:]}")
    return models


# Clock gates of other drives (the ECO's ICGx5) behave as the ICGx1 model does
def write_gate_drives(netlist_text, modelled, icg_model, folder):
    text = icg_model.read_text()
    copies = []
    for cell in sorted(set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", netlist_text, re.M)) - modelled):
        path = folder / f"{cell}.sv"
        path.write_text(text.replace("module ICGx1_ASAP7_75t_R ", f"module {cell} "))
        copies.append(path)
    return copies


# Cells that no model covers must be physical only (taps), with no pins
def write_physical_stubs(netlist_text, modelled, folder):
    physical = set()
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", netlist_text, re.M):
        if cell in modelled or cell == "module":
            continue
        if pins.strip():
            fail(f"no model for {cell} ({name})")
        physical.add(cell)
    stubs = folder / "physical_cells.v"
    stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical)))
    return stubs


def saif_window(path):
    """Duration of a SAIF file in ns, and whether it holds any instance."""
    head = ""
    with open(path) as saif:
        for _ in range(40):
            head += saif.readline()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION\s+([\d.]+)\)", head)
    if not scale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)] * int(scale.group(1))
    return float(duration.group(1)) * unit_ns


# OpenSTA's SAIF reader takes instance names as the netlist spells them, without
# the backslashes with which the simulator escapes brackets, dots and dollars, so
# the instance lines of a copy are unescaped. Pin names keep theirs.
def plain_saif(source, target):
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if line.startswith("(INSTANCE ") and "\\" in line:
                line = re.sub(r"\\(.)", r"\1", line)
            write.write(line)


# OpenSTA treats an output with a rising_edge arc as a register output and
# takes no activity from the file for it, so the macros' read data would count
# as idle. The copies make that arc combinational. Its delay and slew tables
# stay, and timing is not judged here.
def macro_liberty(folder):
    copies = []
    for master in MACRO_MASTERS:
        source = LIBERTY_DIR / f"{master}.lib"
        if not source.exists():
            fail(f"no Liberty file {source}")
        text, changed = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational;",
                                source.read_text())
        if changed != 1:
            fail(f"{source.name} has {changed} rising_edge arcs, one expected")
        copy = folder / source.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def parse_report(text):
    figures = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s", text, re.M)
        if not match:
            fail(f"the power report has no {group} line")
        internal, switching, leakage, total = (float(value) * 1e3 for value in match.groups())
        figures[group.lower()] = {"internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage,
                                  "total_mw": total}
    return figures


def simulate(template, args, run, folder, filelist, saif, scope, from_ps, plusargs):
    saif.unlink(missing_ok=True)
    fields = {"filelist": filelist, "top": run["top"], "design": "gibbon_ske", "seed": args.seed,
              "threads": args.threads, "saif": saif, "scope": scope, "from_ps": from_ps}
    command = shlex.split(template.format(**fields)) + plusargs
    (folder / "sim.cmd").write_text(shlex.join(command) + "\n")
    print(f"idle_power: {shlex.join(command)}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=ROOT)
    except FileNotFoundError:
        fail(f"no simulator '{command[0]}'")
    except subprocess.TimeoutExpired:
        fail(f"the simulation took more than {args.timeout} s")
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("IDLE window", "FIGURE", "ERROR")):
            print(f"  {line}")
    if result.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the simulation did not pass (exit {result.returncode}), see {folder / 'sim.log'}")
    if not saif.exists() or saif.stat().st_size == 0:
        fail(f"the simulation wrote no activity file {saif}")
    return time.time()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", choices=sorted(RUNS), default="idle")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default="constraints/gibbon_ske_func.sdc")
    parser.add_argument("--period-ns", type=float, default=0.8889, help="clk period of the speed grade")
    parser.add_argument("--sources", default=str(ROOT), help="folder of the bench, models and design file (an ECO's patched copy)")
    parser.add_argument("--design", default="design.json", help="design file in that folder, for the workload's bench")
    parser.add_argument("--limits", required=True, help="sign-off limits of the part, for the macro power")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=20000, help="clk cycles of the idle window")
    parser.add_argument("--from-ns", type=float, default=2000.0, help="start of the idle window")
    parser.add_argument("--gaps", choices=["hold", "random"], default="hold", help="tap data between block pairs")
    parser.add_argument("--read-scope", help="scope given to OpenSTA, if not the bench's own")
    parser.add_argument("--reuse", action="store_true", help="report again from the activity file of an earlier run")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins with activity")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of simulation and report")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    run = RUNS[args.run]
    netlist = Path(args.netlist).resolve()
    limits = Path(args.limits)
    for path in (netlist, Path(args.spef), Path(args.sdc), limits):
        if not path.exists():
            fail(f"no {path}")
    template = os.environ.get("GATE_POWER_SIM", "").strip()
    if "{filelist}" not in template or "{saif}" not in template:
        fail("GATE_POWER_SIM is not set to a command with {filelist} and {saif}")
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    print(f"idle_power: {args.run} run of {args.netlist}")

    # Models and file list
    netlist_text = netlist.read_text()
    models = write_cell_models(netlist_text, folder)
    sources_root = Path(args.sources).resolve()
    own_models = [sources_root / path for path in OWN_MODELS]
    modelled = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    for path in own_models:
        if not path.exists():
            fail(f"no model {path}")
        modelled.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    own_models += write_gate_drives(netlist_text, modelled, own_models[0], folder)
    modelled.update(re.findall(r"^module\s+(\w+)", "".join(path.read_text() for path in own_models), re.M))
    stubs = write_physical_stubs(netlist_text, modelled, folder)
    if run["files"] is None:
        bench = json.loads((sources_root / args.design).read_text())["bench"]["files"]
    else:
        bench = run["files"]
    sources = [models, stubs] + own_models + [netlist] + [sources_root / name for name in bench]
    filelist = folder / "sources.f"
    filelist.write_text("".join(f"{path}\n" for path in sources))

    # Window
    if args.run == "idle":
        from_ps = int(round(args.from_ns * 1000))
        plusargs = [f"+from_ns={args.from_ns}", f"+cycles={args.cycles}", f"+gaps={args.gaps}", f"+seed={args.seed}",
                    f"+period_ns={args.period_ns}"]
        expected_ns = args.cycles * args.period_ns
    else:
        from_ps = 0
        plusargs = run["plusargs"] + [f"+period_ns={args.period_ns}"]
        expected_ns = None

    # Gate-level run
    saif = folder / "activity.saif"
    scope = f"{run['top']}.dut"
    if args.reuse:
        if not saif.exists():
            fail(f"no activity file {saif} to reuse")
        simulated = time.time()
    else:
        simulated = simulate(template, args, run, folder, filelist, saif, scope, from_ps, plusargs)
        print(f"idle_power: simulation {simulated - start:.0f} s")
    window_ns = saif_window(saif)
    if expected_ns is not None and abs(window_ns - expected_ns) > 0.01 * expected_ns:
        fail(f"the activity covers {window_ns:.1f} ns, not the window of {expected_ns:.1f} ns")
    print(f"idle_power: activity over {window_ns:.1f} ns ({window_ns / args.period_ns:.0f} clk cycles)")
    plain = folder / "activity_plain.saif"
    plain_saif(saif, plain)

    # Power report
    read_scope = args.read_scope or scope.replace(".", "/")
    environment = dict(os.environ, FLOW_HOME=str(FLOW_HOME), POWER_NETLIST=str(netlist),
                       POWER_SPEF=str(Path(args.spef).resolve()), POWER_SDC=str(Path(args.sdc).resolve()),
                       POWER_SAIF=str(plain), POWER_SCOPE=read_scope,
                       POWER_MACRO_LIBERTY=" ".join(str(path) for path in macro_liberty(folder)))
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               str(ROOT / "scripts/idle_power.tcl")]
    try:
        report = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=environment,
                                cwd=folder)
    except subprocess.TimeoutExpired:
        fail(f"the power report took more than {args.timeout} s")
    log = folder / "power.log"
    log.write_text(report.stdout + report.stderr)
    if report.returncode != 0 or "POWER done" not in report.stdout:
        fail(f"the power report failed (exit {report.returncode}), see {log}")
    text = report.stdout
    figures = parse_report(text)

    # Pins with activity
    counted = re.search(r"^POWER pins (\d+) saif (\d+) clock (\d+) toggling (\d+)$", text, re.M)
    if not counted:
        fail(f"the power report has no pin count, see {log}")
    pins, from_file, from_clock, toggling = (int(value) for value in counted.groups())
    if pins == 0:
        fail(f"the power report counts no pins, see {log}")
    annotated_pct = 100.0 * (from_file + from_clock) / pins
    toggling_pct = 100.0 * toggling / pins

    # Macro power of the specification, added to each instance as sign-off adds it
    macro_mw = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    counts = {master: int(count) for master, count in re.findall(r"^POWER macro (\w+) (\d+)$", text, re.M)}
    if not counts:
        fail(f"the power report lists no macros, see {log}")
    extra_mw = 0.0
    for master, count in sorted(counts.items()):
        if master not in macro_mw:
            fail(f"the limits give no macro power for {master}")
        extra_mw += count * macro_mw[master]

    total = figures["total"]["total_mw"]
    result_figures = {
        "run": args.run,
        "window_ns": window_ns,
        "power_mw": total + extra_mw,
        "cells_and_liberty_mw": total,
        "internal_mw": figures["total"]["internal_mw"],
        "switching_mw": figures["total"]["switching_mw"],
        "leakage_mw": figures["total"]["leakage_mw"],
        "clock_mw": figures["clock"]["total_mw"],
        "sequential_mw": figures["sequential"]["total_mw"],
        "combinational_mw": figures["combinational"]["total_mw"],
        "macro_mw": figures["macro"]["total_mw"] + extra_mw,
        "macro_liberty_mw": figures["macro"]["total_mw"],
        "macro_specified_mw": extra_mw,
        "pins": pins,
        "pins_from_file": from_file,
        "pins_from_clock": from_clock,
        "annotated_pct": annotated_pct,
        "toggling_pct": toggling_pct,
        "energy_nj": (total + extra_mw) * window_ns * 1e-3,
    }
    (folder / "figures.json").write_text(json.dumps(result_figures, indent=2) + "\n")

    print(f"{'group':14s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)")
    for group in GROUPS:
        entry = figures[group.lower()]
        print(f"{group:14s} {entry['internal_mw']:9.3f} {entry['switching_mw']:9.3f} {entry['leakage_mw']:9.3f} "
              f"{entry['total_mw']:9.3f}")
    listed = ", ".join(f"{count} x {macro_mw[master]} mW" for master, count in sorted(counts.items()))
    print(f"macro power of the specification: {listed} = {extra_mw:.3f} mW")
    print(f"pins with activity: {from_file + from_clock} of {pins} ({annotated_pct:.2f}%; {from_file} from the "
          f"activity file, {from_clock} on the ungated clock tree), toggling in the window: {toggling} "
          f"({toggling_pct:.2f}%)")
    elapsed = time.time() - start
    if annotated_pct < args.min_annotated:
        fail(f"only {annotated_pct:.2f}% of the pins have activity from {plain.name} at scope {read_scope} "
             f"(at least {args.min_annotated:g}% needed)")
    print(f"PASS idle_power: {args.run} {total + extra_mw:.2f} mW at TT ({total:.2f} mW from cells and Liberty, "
          f"{extra_mw:.1f} mW of specified macro power), {elapsed:.0f} s (simulation {simulated - start:.0f} s)")


if __name__ == "__main__":
    main()
