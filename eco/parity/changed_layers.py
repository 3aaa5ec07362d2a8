"""Layers that carry changed wires between two routed DEFs"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


# Name the cut layer of a via by the metals it joins
def cut_layer(via):
    match = re.match(r"(?i)via(\d)_?(\d)", via)
    if not match:
        fail(f"can't tell the cut layer of via {via}")
    return f"V{match.group(1)}"


# Read each net's wires, vias and patches as elements with their layers
def read_routes(path, section):
    print(f"Reading the {section} of {path}")
    routes = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        fail(f"no {section} section in {path}")
    for entry in match.group(1).split("\n    - ")[0:]:
        entry = entry.strip()
        if entry.startswith("- "):
            entry = entry[2:]
        if not entry:
            continue
        name = entry.split()[0]
        elements = []
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            part = re.sub(r"\+ SHAPE \w+", " ", part.replace(";", " "))
            part = re.split(r"\s\+\s", " " + part + " ")[0]
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            vias = []
            patch = ""
            index = 2 if len(tokens) > 1 and tokens[1].isdigit() else 1
            while index < len(tokens):
                token = tokens[index]
                if token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                    index += 2
                    continue
                if token in ("TAPER", "VIRTUAL"):
                    index += 1
                    continue
                if token == "RECT":
                    close = tokens.index(")", index)
                    patch = " ".join(tokens[index:close + 1])
                    index = close + 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    points.append(" ".join(tokens[index:close + 1]))
                    index = close + 1
                    continue
                vias.append(token)
                index += 1
            where = " ".join(points)
            if patch:
                elements.append((layer, f"patch {where} {patch}"))
            if len(points) >= 2:
                elements.append((layer, f"wire {where}"))
            for via in vias:
                elements.append((cut_layer(via), f"via {via} {where}"))
        routes[name] = elements
    return routes


changed = collections.defaultdict(set)
lines = []
for section in ("NETS", "SPECIALNETS"):
    start = read_routes(args.start, section)
    final = read_routes(args.final, section)
    for name in sorted(set(start) | set(final)):
        before = collections.Counter(start.get(name, []))
        after = collections.Counter(final.get(name, []))
        if before == after:
            continue
        removed = before - after
        added = after - before
        layers = sorted({layer for layer, _ in removed} | {layer for layer, _ in added})
        for layer in layers:
            changed[layer].add(name)
        state = "new" if name not in start else "gone" if name not in final else "changed"
        lines.append(f"{section.lower():11s} {name:40s} {state:8s} {len(removed):4d} removed {len(added):4d} added  "
                     f"layers {' '.join(layers) or '-'}")

order = lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0])
with open(args.out, "w") as out:
    out.write(f"# Wires, vias and patches that differ between {args.start} and {args.final}\n")
    out.write("# Written by eco/parity/changed_layers.py\n")
    for layer in sorted(changed, key=order):
        out.write(f"layer {layer:4s} {len(changed[layer]):4d} nets\n")
    out.writelines(line + "\n" for line in lines)
for layer in sorted(changed, key=order):
    print(f"layer {layer:4s} changed on {len(changed[layer])} nets")
print(f"{len(lines)} nets differ, listed in {args.out}")
