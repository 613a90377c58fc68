#!/usr/bin/env python3
"""Slew at every input pin of the clock tree against the SDC's clock-path transition limit, at every mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "TT", "FF"]


def fail(message):
    print(f"FAIL clock_slew: {message}")
    sys.exit(1)


# Tcl commands of an SDC, with continuations joined and comments dropped
def commands(path):
    text = re.sub(r"\\\n", " ", path.read_text())
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def transition_limits(folder):
    """Clock-path limits by clock name ('*' for all clocks), and the count of other limits."""
    files = sorted(folder.glob("*.sdc"))
    if not files:
        fail(f"no SDC files in {folder}")
    limits = {}
    others = 0
    for path in files:
        for command in commands(path):
            if not re.match(r"set_max_transition\b", command):
                continue
            if "-clock_path" not in command:
                others += 1
                continue
            match = re.match(r"set_max_transition\s+(?:-\S+\s+)*([\d.]+)\s+(?:-\S+\s+)*(.*)$", command)
            if not match:
                fail(f"cannot read '{command}' in {path.name}")
            value, objects = float(match.group(1)), match.group(2)
            if re.fullmatch(r"\[all_clocks\]", objects.strip()):
                names = ["*"]
            else:
                clocks = re.fullmatch(r"\[get_clocks\s+\{?([\w\s]+?)\}?\]", objects.strip())
                if not clocks:
                    fail(f"cannot tell the clocks of '{command}' in {path.name}")
                names = clocks.group(1).split()
            for name in names:
                limits[name] = min(value, limits.get(name, value))
    return files, limits, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC, relative to the constraints folder")
    parser.add_argument("--def", dest="definition", default="build/flow/final.def")
    parser.add_argument("--spef", default="build/flow/final.spef", help="{corner} stands for SS, TT or FF")
    parser.add_argument("--estimate", action="store_true", help="placement estimate instead of SPEF, for a placed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one mode and corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, help="clock-path limit in ps for every clock, in place of the SDC's")
    parser.add_argument("--pins", action="store_true", help="also write each clock pin's slew and arrival")
    parser.add_argument("--corner", action="append", default=[], help="corners to time (default SS, TT, FF)")
    parser.add_argument("--over", type=float, metavar="PS",
                        help="report only: write every clock-tree pin above PS ps, with its net, to MODE_CORNER.over.tsv")
    args = parser.parse_args()
    modes = dict(entry.split("=", 1) for entry in args.mode) or \
        {"func": "gibbon_ske_func.sdc", "shift": "gibbon_ske_shift.sdc"}

    folder = Path(args.constraints)
    files, limits, others = transition_limits(folder)
    if args.limit is not None:
        limits = {"*": args.limit}
    print(f"clock_slew: read {len(files)} SDC files in {folder}/, "
          f"{len(limits)} clock-path limits, {others} other set_max_transition lines")

    # A report times every clock whatever the SDC sets, and judges nothing
    if args.over is not None:
        limits = {"*": args.over}
    elif not limits:
        print(f"PASS clock_slew: no clock-path slew limit is set (no set_max_transition -clock_path in {folder}/), "
              "so the clock-tree slew has no target of this kind")
        return
    if args.over is None:
        print("clock_slew: limits " + ", ".join(f"{name} {value:g} ps" for name, value in sorted(limits.items())))

    # The final layout must be there, with parasitics for every corner
    definition = Path(args.definition)
    if not definition.exists():
        fail(f"no final layout at {definition}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0
    start = time.time()
    for mode, sdc in modes.items():
        sdc_path = (folder / sdc).resolve()
        if not sdc_path.exists():
            fail(f"no SDC {sdc_path} for mode {mode}")
        for corner in args.corner or CORNERS:
            spef = Path(args.spef.format(corner=corner))
            if not args.estimate and not spef.exists():
                fail(f"no parasitics at {spef} for corner {corner}")
            clock_limits = " ".join(f"{name} {limits.get(name, limits.get('*'))}"
                                    for name in ("clk", "hclk") if name in limits or "*" in limits)
            environment = dict(os.environ, SLEW_DEF=str(definition.resolve()), SLEW_SDC=str(sdc_path),
                               SLEW_CORNER=corner, SLEW_LIMITS=clock_limits, SLEW_SPEF=str(spef.resolve()),
                               SLEW_ESTIMATE="1" if args.estimate else "0",
                               SLEW_PINS=str((out / f"{mode}_{corner}.pins").resolve()) if args.pins else "",
                               SLEW_OVER="" if args.over is None else f"{args.over:g}",
                               SLEW_TABLE=str((out / f"{mode}_{corner}.over.tsv").resolve()),
                               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads), str(ROOT / "scripts/clock_slew.tcl")]
            log = out / f"{mode}_{corner}.log"
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout,
                                        env=environment, cwd=ROOT)
            except subprocess.TimeoutExpired:
                fail(f"{mode} {corner}: no end within {args.timeout} s")
            log.write_text(result.stdout + result.stderr)
            lines = result.stdout.splitlines()
            if result.returncode != 0 or not any(line.startswith("SLEW done") for line in lines):
                fail(f"{mode} {corner}: the timer ended with exit {result.returncode}, see {log}")
            kinds = {}
            for line in lines:
                match = re.match(r"SLEW (kinds|over-kinds) (\S+) ?(.*)$", line)
                if match:
                    kinds[match.group(1), match.group(2)] = match.group(3) or "none"
            for line in lines:
                summary = re.match(r"SLEW clock (\S+) pins (\d+) worst ([\d.]+) at (\S*) limit (\S+) over (\d+) unreached (\d+)", line)
                if summary:
                    clock, pins, worst, pin, limit, over, unreached = summary.groups()
                    if ("kinds", clock) not in kinds:
                        fail(f"{mode} {corner}: no count of judged pins by kind for {clock}, see {log}")
                    if args.over is not None:
                        print(f"REPORT {mode:5s} {corner} {clock:4s} {pins} pins, worst {worst} ps at {pin}, "
                              f"{over} over {limit} ps ({kinds['over-kinds', clock]}), {unreached} without a slew")
                    else:
                        verdict = "FAIL" if int(over) else "PASS"
                        failures += int(over) > 0
                        print(f"{verdict} {mode:5s} {corner} {clock:4s} {pins} pins, worst {worst} ps at {pin} "
                              f"(limit {limit} ps), {over} over ({kinds['over-kinds', clock]}), {unreached} without a slew")
                    print(f"  judged: {kinds['kinds', clock]}")
                elif line.startswith("SLEW over "):
                    print(f"  {line[10:]}")
            if args.over is not None:
                table = out / f"{mode}_{corner}.over.tsv"
                if not table.exists():
                    fail(f"{mode} {corner}: the timer wrote no table at {table}, see {log}")
                print(f"  table: {table}")
    label = "placement estimate" if args.estimate else "extracted parasitics"
    if args.over is not None:
        print(f"clock_slew: report of the pins over {args.over:g} ps written in {out}/ ({label}, {time.time() - start:.0f} s)")
        return
    if failures:
        print(f"FAIL clock_slew: {failures} clock, mode and corner combinations over their limit ({label}, {time.time() - start:.0f} s)")
        sys.exit(1)
    print(f"PASS clock_slew: every clock-tree input pin within its limit in {len(modes)} modes at {len(args.corner or CORNERS)} corners ({label}, {time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
