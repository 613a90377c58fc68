#!/usr/bin/env python3
"""Slew at every pin of the clock tree against the SDC's clock-path transition limit, at every mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMER_SCRIPT = Path(__file__).resolve().parent / "clock_slew.tcl"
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


class TimerError(Exception):
    pass


def time_tree(definition, sdc, corner, spef, limits, log, threads=4, timeout=900, estimate=False, pins=None,
              over=None, table=None):
    """One timer session of the clock tree. limits maps a clock, or '*' for every clock, to its
    list of limits in ps; only those clocks are walked. Returns the session's SLEW lines by clock."""
    environment = dict(os.environ, SLEW_DEF=str(Path(definition).resolve()), SLEW_SDC=str(Path(sdc).resolve()),
                       SLEW_CORNER=corner, SLEW_SPEF=str(Path(spef).resolve()),
                       SLEW_LIMITS=" ".join(f"{name} {{{' '.join(f'{value:g}' for value in values)}}}"
                                            for name, values in limits.items()),
                       SLEW_ESTIMATE="1" if estimate else "0",
                       SLEW_PINS=str(Path(pins).resolve()) if pins else "",
                       SLEW_OVER="" if over is None else f"{over:g}",
                       SLEW_TABLE=str(Path(table).resolve()) if table else "",
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), str(TIMER_SCRIPT)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise TimerError(f"no end within {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.startswith("SLEW done") for line in lines):
        raise TimerError(f"the timer ended with exit {result.returncode}, see {log}")

    clocks = {}
    for line in lines:
        summary = re.match(r"SLEW clock (\S+) pins (\d+) worst ([\d.]+) at (\S*) unreached (\d+)$", line)
        kinds = re.match(r"SLEW kinds (\S+) ?(.*)$", line)
        limit = re.match(r"SLEW limit (\S+) ([\d.]+) over (\d+) kinds ?(.*)$", line)
        top = re.match(r"SLEW over (\S+) ([\d.]+) (.*)$", line)
        report = re.match(r"SLEW report (\S+) (\d+) pins", line)
        if summary:
            name = summary.group(1)
            clocks[name] = {"pins": int(summary.group(2)), "worst": float(summary.group(3)), "at": summary.group(4),
                            "unreached": int(summary.group(5)), "kinds": None, "limits": {}, "tops": {}, "reported": None}
        elif kinds and kinds.group(1) in clocks:
            clocks[kinds.group(1)]["kinds"] = kinds.group(2) or "none"
        elif limit and limit.group(1) in clocks:
            clocks[limit.group(1)]["limits"][float(limit.group(2))] = (int(limit.group(3)), limit.group(4) or "none")
        elif top and top.group(1) in clocks:
            clocks[top.group(1)]["tops"].setdefault(float(top.group(2)), []).append(top.group(3))
        elif report and report.group(1) in clocks:
            clocks[report.group(1)]["reported"] = int(report.group(2))
    for name, clock in clocks.items():
        if clock["kinds"] is None:
            raise TimerError(f"no count of judged pins by kind for {name}, see {log}")
        for name_or_all in (name, "*"):
            if name_or_all in limits:
                missing = [value for value in limits[name_or_all] if value not in clock["limits"]]
                if missing:
                    raise TimerError(f"no verdict for {name} at {missing[0]:g} ps, see {log}")
                break
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--mode", action="append", default=[], help="NAME=SDC, relative to the constraints folder")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--spef", required=True, help="{corner} stands for SS, TT or FF")
    parser.add_argument("--estimate", action="store_true", help="placement estimate instead of SPEF, for a placed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one mode and corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, help="clock-path limit in ps for every clock, in place of the SDC's")
    parser.add_argument("--also", action="append", default=[], metavar="CORNER=PS",
                        help="also judge every clock at CORNER against PS ps, in every mode")
    parser.add_argument("--pins", action="store_true", help="also write each clock pin's slew, arrival and kind")
    parser.add_argument("--corner", action="append", default=[], help="corners to time (default SS, TT, FF)")
    parser.add_argument("--over", type=float, metavar="PS",
                        help="also write every clock-tree pin above PS ps, with its net, to MODE_CORNER.over.tsv")
    args = parser.parse_args()
    modes = dict(entry.split("=", 1) for entry in args.mode) or \
        {"func": "gibbon_ske_func.sdc", "func1250": "gibbon_ske_func1250.sdc", "shift": "gibbon_ske_shift.sdc"}
    corners = args.corner or CORNERS
    also = {}
    for entry in args.also:
        corner, _, value = entry.partition("=")
        if corner not in CORNERS or not re.fullmatch(r"[\d.]+", value):
            fail(f"--also takes CORNER=PS with a corner of {', '.join(CORNERS)}, not '{entry}'")
        also[corner] = float(value)

    folder = Path(args.constraints)
    files, limits, others = transition_limits(folder)
    source = "SDC"
    if args.limit is not None:
        limits = {"*": args.limit}
        source = "given"
    print(f"clock_slew: read {len(files)} SDC files in {folder}/, "
          f"{len(limits)} clock-path limits, {others} other set_max_transition lines")
    if not limits and not also and args.over is None:
        print(f"PASS clock_slew: no clock-path slew limit is set (no set_max_transition -clock_path in {folder}/), "
              "so the clock-tree slew has no target of this kind")
        return
    print("clock_slew: limits " + ", ".join([f"{name} {value:g} ps ({source})" for name, value in sorted(limits.items())]
                                            + [f"every clock {value:g} ps at {corner}" for corner, value in also.items()]))

    # The final layout must be there, with parasitics for every corner
    definition = Path(args.definition)
    if not definition.exists():
        fail(f"no final layout at {definition}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    judged = 0
    failures = 0
    start = time.time()
    for mode, sdc in modes.items():
        sdc_path = folder / sdc
        if not sdc_path.exists():
            fail(f"no SDC {sdc_path.resolve()} for mode {mode}")
        for corner in corners:
            spef = Path(args.spef.format(corner=corner))
            if not args.estimate and not spef.exists():
                fail(f"no parasitics at {spef} for corner {corner}")

            # A clock without a limit of its own is walked for the extra limit or the table alone
            extra = [also[corner]] if corner in also else []
            session = {}
            for name in set(limits) | ({"*"} if extra or args.over is not None else set()):
                base = limits.get(name, limits.get("*"))
                session[name] = sorted(set(([base] if base is not None else []) + extra))
            table = out / f"{mode}_{corner}.over.tsv"
            session_start = time.time()
            try:
                clocks = time_tree(definition, sdc_path, corner, spef, session, out / f"{mode}_{corner}.log",
                                   threads=args.threads, timeout=args.timeout, estimate=args.estimate,
                                   pins=out / f"{mode}_{corner}.pins" if args.pins else None,
                                   over=args.over, table=table if args.over is not None else None)
            except TimerError as error:
                fail(f"{mode} {corner}: {error}")

            for name, clock in sorted(clocks.items()):
                base = limits.get(name, limits.get("*"))
                for value, (over, kinds) in sorted(clock["limits"].items(), reverse=True):
                    label = source if value == base else f"{corner} limit"
                    verdict = "FAIL" if over else "PASS"
                    judged += 1
                    failures += over > 0
                    print(f"{verdict} {mode:5s} {corner} {name:4s} {clock['pins']} pins against {value:g} ps ({label}), "
                          f"worst {clock['worst']:.1f} ps at {clock['at']}, {over} over ({kinds}), "
                          f"{clock['unreached']} without a slew")
                    for entry in clock["tops"].get(value, []):
                        print(f"  {entry}")
                print(f"  {mode} {corner} {name} judged: {clock['kinds']}")
                if args.over is not None:
                    print(f"  {mode} {corner} {name}: {clock['reported']} pins over {args.over:g} ps in {table}")
            if args.over is not None and not table.exists():
                fail(f"{mode} {corner}: the timer wrote no table at {table}")
            print(f"  {mode} {corner} timed in {time.time() - session_start:.0f} s")

    label = "placement estimate" if args.estimate else "extracted parasitics"
    if failures:
        print(f"FAIL clock_slew: {failures} of {judged} clock, mode, corner and limit combinations have pins over "
              f"({label}, {time.time() - start:.0f} s)")
        sys.exit(1)
    if judged == 0:
        print(f"clock_slew: tables of the pins over {args.over:g} ps written in {out}/ ({label}, "
              f"{time.time() - start:.0f} s), nothing judged")
        return
    print(f"PASS clock_slew: every clock-tree pin within its limits in {judged} clock, mode, corner and limit "
          f"combinations ({label}, {time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
