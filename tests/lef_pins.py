#!/usr/bin/env python3
"""Hold one abstract LEF's pins and outline to another's.

Both files are read whole: the macro's size and every PIN section (direction, use, and the
shapes of each port, layer by layer). Each pin is one line of the report. The check fails on a
pin that is missing from either file, on any pin whose shapes or attributes differ, on a size
that differs, on a file that names no pin, and on a line inside a pin that it can't read.
"""

import argparse
import re
import subprocess
import sys


def read_lef(path, edit=None):
    text = open(path).read()
    if edit:
        text = subprocess.run(["sed", "-f", edit], input=text, capture_output=True, text=True, check=True).stdout
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE line")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        attributes = []
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if not line or line in ("PORT", "END"):
                continue
            if line.startswith(("DIRECTION ", "USE ", "SHAPE ")):
                attributes.append(line)
            elif line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                numbers = tuple(round(float(value), 4) for value in line.rstrip(" ;").split()[1:5])
                if layer is None or len(numbers) != 4:
                    sys.exit(f"{path}: pin {name}: unread line '{line}'")
                shapes.append((layer, numbers))
            else:
                sys.exit(f"{path}: pin {name}: unread line '{line}'")
        pins[name] = (tuple(sorted(attributes)), tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"{path}: no PIN section")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--lef", required=True, help="the abstract to hold to it")
    parser.add_argument("--edit", default="", help="a sed script applied to --lef first, for a failing case")
    args = parser.parse_args()

    reference_size, reference_pins = read_lef(args.reference)
    size, pins = read_lef(args.lef, args.edit or None)

    failed = 0
    line = f"size {size[0]:.3f} x {size[1]:.3f} um, reference {reference_size[0]:.3f} x {reference_size[1]:.3f} um"
    if size == reference_size:
        print(f"PASS {line}")
    else:
        print(f"FAIL {line}")
        failed += 1
    names = sorted(set(reference_pins) | set(pins))
    differing = 0
    for name in names:
        if name not in pins:
            print(f"FAIL pin {name}: missing")
        elif name not in reference_pins:
            print(f"FAIL pin {name}: not in the reference")
        elif pins[name] != reference_pins[name]:
            print(f"FAIL pin {name}: {pins[name]} against {reference_pins[name]}")
        else:
            continue
        differing += 1
    failed += differing
    print(f"lef_pins: {len(names) - differing} of {len(names)} pins equal "
          f"({len(pins)} in {args.lef}, {len(reference_pins)} in {args.reference})")
    print(f"lef_pins: {'PASS' if failed == 0 else 'FAIL'}, {failed} differences")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
