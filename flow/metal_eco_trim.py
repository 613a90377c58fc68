#!/usr/bin/env python3
"""Cut the wire of a moved pin from a net that keeps the rest of its wire.

The spare flip-flops of the metal fix leave clk leaf nets whose wire runs up
to M7, and only M1 to M4 may change. We walk from the moved pin's landing
along the wire, removing each piece on M1 to M4 (or via between them) that
leads nowhere else, and stop at a branch, at another pin or at a via to M5.
The net must stay in one piece.
"""

import argparse
import re
import sys
from collections import defaultdict

TOP_LAYER = 4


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


def parse_statement(text):
    """One routing statement: layer, points, and a via or patch at its end."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    points = []
    via = None
    rect = None
    index = 1
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(" and rect is None and tokens[index - 1] != "RECT":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif token == "RECT":
            values = re.findall(r"-?\d+", " ".join(tokens[index + 1:index + 7]))
            rect = tuple(int(v) for v in values[:4])
            index += 6
        elif token.startswith("VIA") or token.startswith("via"):
            via = token
        else:
            raise ValueError(f"unread routing word {token!r} in: {text}")
        index += 1
    return layer, points, via, rect


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="plan (JSON) with trim_pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    import json
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.def_file) as handle:
        text = handle.read()
    sizes = cell_sizes(args.lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        master = match.group(2)
        width, height = sizes.get(master, (0.0, 0.0))
        x, y = int(match.group(3)), int(match.group(4))
        places[match.group(1).replace("\\", "")] = (x, y, x + round(width * units), y + round(height * units))

    removed_pins = defaultdict(list)
    for item in plan["trim_pins"]:
        removed_pins[item["net"]].append(item["instance"])

    report = []
    for net_name, moved in sorted(removed_pins.items()):
        pattern = re.compile(r"\n    - " + re.escape(net_name) + r" .*?;\n", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"TRIM-ERROR: net {net_name} not found")
        entry = match.group(0)
        head, _, routing = entry.partition("+ ROUTED ")
        routing, _, tail = routing.rpartition(";")
        tail_words = ""
        if re.search(r"\+ (USE|SOURCE|WEIGHT)", routing):
            cut = re.search(r"\s\+ (USE|SOURCE|WEIGHT)", routing)
            routing, tail_words = routing[:cut.start()], routing[cut.start():]
        statements = [s.strip() for s in re.split(r"\bNEW\b", routing)]
        pins = re.findall(r"\( (\S+) (\w+) \)", head)
        for instance in moved:
            if any(p[0].replace("\\", "") == instance for p in pins):
                sys.exit(f"TRIM-ERROR: {instance} is still on {net_name}")
        keep_boxes = [places[p[0].replace("\\", "")] for p in pins if p[0].replace("\\", "") in places]
        moved_boxes = [places[i] for i in moved]

        elements = []
        for statement in statements:
            layer, points, via, rect = parse_statement(statement)
            number = layer_number(layer)
            nodes = []
            if rect is not None:
                nodes = [(number, points[0])]
                kind = "rect"
            elif via is not None and len(points) == 1:
                bottom, top = int(via[3]), int(via[4])
                nodes = [(bottom, points[0]), (top, points[0])]
                kind = "via"
                number = bottom
            else:
                kind = "wire"
                nodes = [(number, p) for p in points]
                if via is not None:
                    raise ValueError(f"a path that ends in a via is not read: {statement}")
            elements.append({"text": statement, "kind": kind, "layer": number, "nodes": nodes,
                             "points": points, "alive": True})

        def on_wire(element, node):
            if element["kind"] != "wire" or node[0] != element["layer"]:
                return False
            (x1, y1), (x2, y2) = element["points"][0], element["points"][-1]
            x, y = node[1]
            return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)

        all_nodes = {n for e in elements for n in e["nodes"]}
        touching = defaultdict(set)
        crossing = defaultdict(set)
        for index, element in enumerate(elements):
            for node in element["nodes"]:
                touching[node].add(index)
            if element["kind"] == "wire":
                for node in all_nodes:
                    if on_wire(element, node) and node not in element["nodes"]:
                        crossing[node].add(index)

        def inside(node, boxes):
            x, y = node[1]
            return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)

        def removable(element):
            if element["kind"] == "via":
                return element["layer"] < TOP_LAYER
            return element["layer"] <= TOP_LAYER

        def held(node):
            if node[0] > TOP_LAYER or inside(node, keep_boxes):
                return True
            return any(not removable(elements[i]) for i in touching[node] if elements[i]["alive"])

        work = [n for n in all_nodes if n[0] == 1 and inside(n, moved_boxes) and not inside(n, keep_boxes)]
        if not work:
            sys.exit(f"TRIM-ERROR: no landing of {moved} found on {net_name}")
        removed = defaultdict(int)
        while work:
            node = work.pop()
            if held(node):
                continue
            # a dead end: one piece ends here and nothing passes through
            live = [i for i in touching[node] if elements[i]["alive"] and elements[i]["kind"] != "rect"]
            if len(live) > 1 or any(elements[i]["alive"] for i in crossing[node]):
                continue
            # a wire with another piece joined in its middle stays
            if any(elements[i]["kind"] == "wire" and any(
                    any(elements[j]["alive"] and j != i for j in touching[n] | crossing[n])
                    for n in all_nodes if on_wire(elements[i], n) and n not in elements[i]["nodes"])
                   for i in live):
                continue
            # the last piece under a held via stays, or the via's landing
            # alone would be under the layer's minimum area
            if any(any(elements[j]["alive"] and not removable(elements[j]) for j in touching[n])
                   for i in live for n in elements[i]["nodes"] if n != node):
                continue
            for index in touching[node]:
                element = elements[index]
                if element["alive"]:
                    element["alive"] = False
                    removed[(element["kind"], element["layer"])] += 1
                    work.extend(n for n in element["nodes"] if n != node)

        # The wire that is left must be one piece
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        for index, element in enumerate(elements):
            if not element["alive"]:
                continue
            nodes = list(element["nodes"]) + [n for n in all_nodes if on_wire(element, n)]
            for node in nodes[1:]:
                parent[find(node)] = find(nodes[0])
        roots = {find(n) for e in elements if e["alive"] for n in e["nodes"]}
        if len(roots) != 1:
            sys.exit(f"TRIM-ERROR: {net_name} falls into {len(roots)} pieces")
        stubs = [n for n in all_nodes
                 if len([i for i in touching[n] if elements[i]["alive"] and elements[i]["kind"] != "rect"]) == 1
                 and not any(elements[i]["alive"] for i in crossing[n])
                 and not inside(n, keep_boxes)]

        alive = [e["text"] for e in elements if e["alive"]]
        routing_text = "+ ROUTED " + "\n      NEW ".join(alive) + " "
        new_entry = head + routing_text + tail_words + ";" + tail
        text = text.replace(entry, new_entry)
        summary = ", ".join(f"{count} {kind} on {'V' if kind == 'via' else 'M'}{layer}"
                            for (kind, layer), count in sorted(removed.items(), key=lambda item: item[0][1]))
        report.append(f"{net_name}: pins of {' '.join(moved)} cut; removed {summary or 'nothing'}; "
                      f"{len(alive)} of {len(elements)} pieces kept; wire ends outside a pin: {len(stubs)} ({' '.join(f'M{n[0]}' for n in sorted(stubs))})")

    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
