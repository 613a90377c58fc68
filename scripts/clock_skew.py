#!/usr/bin/env python3
"""Spread of the clk arrival over every register clock pin of the final layout."""

import argparse
import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_slew import TimerError, time_tree  # noqa: E402

ENDS = 3


def fail(message):
    print(f"FAIL clock_skew: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", default="constraints/gibbon_ske_func.sdc")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--spef", required=True, help="{corner} stands for the corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--target", type=float, required=True, help="largest spread in ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.spef = args.spef.format(corner=args.corner)
    start = time.time()

    for path, what in ((args.definition, "layout"), (args.spef, "parasitics"), (args.sdc, "SDC")):
        if not Path(path).exists():
            fail(f"no {what} at {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # One timer session, walking the clock alone and judging no slew
    mode = Path(args.sdc).stem
    pins = out / f"{mode}_{args.corner}.pins"
    try:
        clocks = time_tree(args.definition, args.sdc, args.corner, args.spef, {args.clock: []},
                           out / f"{mode}_{args.corner}.log", threads=args.threads, timeout=args.timeout, pins=pins)
    except TimerError as error:
        fail(f"{args.corner}: {error}")
    if args.clock not in clocks:
        fail(f"the timer found no clock {args.clock} in {args.sdc}")
    dump = Path(f"{pins}.{args.clock}")
    if not dump.exists():
        fail(f"the timer wrote no pin list at {dump}")

    # Register clock pins with their late rising arrival
    registers = []
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        fields = line.split(None, 4)
        if len(fields) != 5:
            fail(f"{dump} line {number}: cannot read '{line[:80]}'")
        name, _, arrival, net, kind = fields
        if kind != "register clock pin":
            continue
        try:
            value = float(arrival)
        except ValueError:
            fail(f"{dump} line {number}: arrival '{arrival}' is not a number")
        if not math.isfinite(value) or abs(value) > 1e6:
            fail(f"{name} has no arrival ({arrival})")
        registers.append((value, name.replace("\\", ""), net))
    if not registers:
        fail(f"no register clock pin on {args.clock} in {dump}")
    registers.sort()

    with open(out / "arrivals.tsv", "w") as table:
        table.write("arrival_ps\tpin\tnet\n")
        for value, name, net in registers:
            table.write(f"{value:.2f}\t{name}\t{net}\n")

    # Verdict
    earliest, latest = registers[0][0], registers[-1][0]
    mean = sum(value for value, _, _ in registers) / len(registers)
    spread = latest - earliest
    spares = sum(1 for _, name, _ in registers if name.startswith("spare_"))
    print(f"clock_skew: {len(registers)} register clock pins on {args.clock} ({spares} of them spare), "
          f"{Path(args.sdc).name} at {args.corner}, late arrival with derates")
    print(f"clock_skew: min {earliest:.1f} ps, max {latest:.1f} ps, mean {mean:.1f} ps")
    for label, group in (("earliest", registers[:ENDS]), ("latest", registers[:-ENDS - 1:-1])):
        for value, name, net in group:
            print(f"  {label:8s} {value:7.1f} ps  {name}  ({net})")
    verdict = "PASS" if spread <= args.target else "FAIL"
    print(f"{verdict} clock_skew: spread {spread:.1f} ps against {args.target:g} ps "
          f"({time.time() - start:.0f} s, every pin in {out / 'arrivals.tsv'})")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
