#!/usr/bin/env python3
"""Clock pins of the ECO's gates and buffers, from the project's clock-pin measurement."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"FAIL eco_clock_record: {message}")
    sys.exit(1)


def read_pins(folder, corner):
    pins = {}
    for clock in ("clk", "hclk"):
        path = Path(folder) / f"func_{corner}.pins.{clock}"
        if not path.exists():
            fail(f"no clock-pin table {path}")
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 4:
                fail(f"cannot read '{line}' in {path}")
            name, slew, arrival, net = fields
            pins[name.replace("\\", "")] = (float(slew), float(arrival), net.replace("\\", ""), clock)
    return pins


def read_places(definition, names):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    with open(definition) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in names:
                        places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="folder with func_TT.pins.* and func_SS.pins.*")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--baseline", help="the same tables of release 1.1, for the start registers' moves")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    typical = read_pins(args.pins, "TT")
    slow = read_pins(args.pins, "SS")
    registers = {name: value for name, value in slow.items()
                 if name.endswith("/CLK") and not name.startswith(("eco_clockgate", "eco_clockbuf"))
                 and "clockgate" not in name and "u_icg" not in name}
    mean = {clock: statistics.mean(value[1] for value in registers.values() if value[3] == clock)
            for clock in ("clk", "hclk")}

    drivers = defaultdict(list)
    taps = {}
    for name, (slew, arrival, net, clock) in slow.items():
        if re.fullmatch(r"eco_clock(gate__\d+(_\d+)?|buf_\d+)_clock", net) and name.endswith("/CLK"):
            drivers[net].append(name)
        if re.match(r"eco_clock(gate__\d+(_\d+)?/CLK|buf_\d+/A)$", name):
            taps[name.split("/")[0]] = net
    if not drivers:
        fail("no net of an ECO gate or buffer in the tables")
    places = read_places(args.definition, {pin.rsplit("/", 1)[0] for pins in drivers.values() for pin in pins})

    lines = ["driver               loads  box_um    tap                            slew_TT  slew_SS  arrival_SS-mean"]
    worst_typical = 0.0
    for net in sorted(drivers, key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item)]):
        pins = drivers[net]
        driver = net[:-len("_clock")]
        xs = [places[pin.rsplit("/", 1)[0]][0] for pin in pins if pin.rsplit("/", 1)[0] in places]
        ys = [places[pin.rsplit("/", 1)[0]][1] for pin in pins if pin.rsplit("/", 1)[0] in places]
        box = f"{max(xs) - min(xs):.0f}x{max(ys) - min(ys):.0f}" if xs else "-"
        slew_typical = max(typical[pin][0] for pin in pins)
        slew_slow = max(slow[pin][0] for pin in pins)
        clock = slow[pins[0]][3]
        offset = statistics.mean(slow[pin][1] for pin in pins) - mean[clock]
        worst_typical = max(worst_typical, slew_typical)
        lines.append(f"{driver:20s} {len(pins):5d}  {box:9s} {taps.get(driver, '-'):30s} {slew_typical:7.1f}  "
                     f"{slew_slow:7.1f}  {offset:+8.1f}")

    over = sorted(((value[0], name) for name, value in typical.items()
                   if name.endswith("/CLK") and value[0] > 60.0), reverse=True)
    lines.append("")
    lines.append(f"clock pins over 60 ps at TT: {len(over)}"
                 + (f", worst {over[0][0]:.1f} ps at {over[0][1]}" if over else "")
                 + f"; worst on the ECO's gates and buffers {worst_typical:.1f} ps")
    lines.append(f"mean register arrival at SS: clk {mean['clk']:.1f} ps, hclk {mean['hclk']:.1f} ps")

    if args.baseline:
        before = read_pins(args.baseline, "SS")
        moves = sorted(((abs(registers[name][1] - before[name][1]), name) for name in registers
                        if name in before and registers[name][2] == before[name][2]), reverse=True)
        lines.append(f"start registers on their own leaves whose arrival at SS moved by more than 5 ps: "
                     f"{sum(1 for move, name in moves if move > 5.0)} of {len(moves)}, the largest "
                     f"{moves[0][0]:.1f} ps at {moves[0][1]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))


if __name__ == "__main__":
    main()
