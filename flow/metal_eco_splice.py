#!/usr/bin/env python3
"""Put the new wire of the changed nets into the trimmed layout.

Every other line of the trimmed DEF stays as it is. A changed net must have
the same pins in both files, and wire on M1 to M4 only.
"""

import argparse
import json
import re
import sys


def net_entries(text):
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    entries = {}
    for match in re.finditer(r"\n    - (\S+) .*?;(?=\n)", nets, re.S):
        entries[match.group(1)] = match.group(0)
    return entries


def pins(entry):
    head = entry.split("+ ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trimmed", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.trimmed) as handle:
        trimmed = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    old = net_entries(trimmed)
    new = net_entries(routed)
    for name in plan["reroute_nets"]:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = name if name in old else escaped
        if key not in old or key not in new:
            sys.exit(f"SPLICE-ERROR: net {name} is missing from one of the files")
        if pins(old[key]) != pins(new[key]):
            sys.exit(f"SPLICE-ERROR: net {name} has other pins after routing")
        layers = {int(n) for n in re.findall(r"(?:ROUTED|NEW) M(\d)", new[key])}
        if "ROUTED" not in new[key] or max(layers) > 4:
            sys.exit(f"SPLICE-ERROR: net {name} is not routed on M1 to M4")
        trimmed = trimmed.replace(old[key], new[key], 1)
    with open(args.out, "w") as handle:
        handle.write(trimmed)


if __name__ == "__main__":
    main()
