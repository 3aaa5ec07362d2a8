"""Pin edges and order of one abstract against another's"""

import argparse
import re
import subprocess
import sys


def read_pins(path, edit=""):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"Can't read {path}: {error}\nFAIL")
    if edit:
        edited = subprocess.run(["sed", "-f", edit], input=text, capture_output=True, text=True, check=True).stdout
        if edited == text:
            sys.exit(f"{edit} changed nothing in {path}\nFAIL")
        text = edited
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE line\nFAIL")
    width, height = float(size.group(1)), float(size.group(2))

    # Take each signal pin's first shape: its layer, its edge and its place along that edge
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"^\s*USE (POWER|GROUND)\s*;", body, re.M):
            continue
        shape = re.search(r"^\s*LAYER (\S+) ;\s*\n\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", body, re.M)
        if not shape:
            sys.exit(f"{path}: pin {name} has no shape that can be read\nFAIL")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        along = y if edge in ("west", "east") else x
        pins[name] = (edge, layer, along)
    if not pins:
        sys.exit(f"{path}: no signal pin\nFAIL")
    return (width, height), pins


def edge_order(pins, edge):
    return [name for name, _ in sorted(((name, pin[2]) for name, pin in pins.items() if pin[0] == edge),
                                       key=lambda item: item[1])]


def smallest_pitch(pins, edge):
    places = sorted(pin[2] for pin in pins.values() if pin[0] == edge)
    steps = [after - before for before, after in zip(places, places[1:])]
    return min(steps) if steps else 0.0


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--edit", default="")
args = parser.parse_args()

reference_size, reference = read_pins(args.reference)
size, pins = read_pins(args.lef, args.edit)
print(f"Abstract {args.lef}: {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} signal pins")
print(f"Reference {args.reference}: {reference_size[0]:.3f} x {reference_size[1]:.3f} um, {len(reference)} signal pins")
failed = 0

# Compare the pin sets, then each pin's edge and layer
missing = sorted(set(reference) - set(pins))
extra = sorted(set(pins) - set(reference))
if missing or extra:
    print(f"FAIL pins: missing {len(missing)} {missing[:4]}, not in the reference {len(extra)} {extra[:4]}")
    failed += 1
moved = [name for name in sorted(set(pins) & set(reference)) if pins[name][:2] != reference[name][:2]]
for name in moved[:8]:
    print(f"FAIL pin {name}: {pins[name][0]} edge on {pins[name][1]}, reference {reference[name][0]} edge on {reference[name][1]}")
if moved:
    failed += 1

# Compare the order along each edge, and report the closest pitch
print(f"{'Edge':<6} {'Pins':>5} {'Reference':>9} {'Pitch (um)':>10} {'Reference':>9}  Order")
for edge in ("west", "east", "south", "north"):
    order = edge_order(pins, edge)
    reference_order = edge_order(reference, edge)
    same = order == reference_order
    if not same:
        failed += 1
    first = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b), None)
    detail = "same" if same else f"differs at place {first}: {order[first] if first is not None else '-'}"
    print(f"{edge:<6} {len(order):>5} {len(reference_order):>9} {smallest_pitch(pins, edge):>10.3f} "
          f"{smallest_pitch(reference, edge):>9.3f}  {detail}{'' if same else '  FAIL'}")

print(f"pin_order: {'PASS' if failed == 0 else 'FAIL'}, {failed} differences")
sys.exit(1 if failed else 0)
