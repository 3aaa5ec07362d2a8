"""Recoded operands of the predictor's products in two netlists"""

import argparse
import collections
import os
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
PRODUCTS = 12
OPERAND = re.compile(r"u_predictor/(error_[ab]|v_[ab]_delay\[\d\])\[\d+\]")

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("netlist")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Read the cells of a flat netlist with their pin connections
def read_cells(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


# Count, for each product, the loads that each operand's bits have inside the product's cone. The
# recoded operand feeds only the digit encoders, so it has far fewer loads than the other one.
def recoded_operands(path):
    print(f"Reading {path}")
    cells = read_cells(path)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append(name)
    result = {}
    for product in range(PRODUCTS):
        registers = [name for name in cells if name.startswith(f"u_predictor/gradient[{product}][")]
        if not registers:
            fail(f"{path} has no register of u_predictor/gradient[{product}]")

        # Collect the cone back to registers
        cone = set()
        seen = set()
        stack = [cells[name][1]["D"] for name in registers]
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            cell = driver[net]
            if is_register(cells[cell][0]):
                continue
            cone.add(cell)
            stack.extend(net for pin, net in cells[cell][1].items() if pin not in OUTPUTS)

        # Count the operands' loads in it, through buffers and inverters
        counts = collections.Counter()
        for name, (master, pins) in cells.items():
            match = OPERAND.match(name)
            if not match or not is_register(master):
                continue
            frontier = [pins.get("QN") or pins.get("Q")]
            visited = set()
            while frontier:
                net = frontier.pop()
                if net in visited:
                    continue
                visited.add(net)
                for load in loads[net]:
                    if load not in cone:
                        continue
                    if re.match(r"(BUF|INV|HB)", cells[load][0]):
                        frontier.append(cells[load][1]["Y"])
                    else:
                        counts[match.group(1)] += 1
        if len(counts) != 2:
            fail(f"gradient[{product}] in {path} reads {len(counts)} operands, not 2: {dict(counts)}")
        (recoded, few), (other, many) = sorted(counts.items(), key=lambda item: item[1])
        if many < 2 * few:
            fail(f"gradient[{product}] in {path}: no operand stands out as recoded ({dict(counts)})")
        result[product] = (recoded, few, other, many, len(cone))
    return result


reference = recoded_operands(args.reference)
netlist = recoded_operands(args.netlist)
differ = 0
for product in range(PRODUCTS):
    left = reference[product]
    right = netlist[product]
    verdict = "same" if left[0] == right[0] else "DIFFERS"
    if left[0] != right[0]:
        differ += 1
    print(f"gradient[{product:2d}]  recodes {left[0]:12s} ({left[1]:3d} loads, cone {left[4]:4d})  "
          f"against {right[0]:12s} ({right[1]:3d} loads, cone {right[4]:4d})  {verdict}")
if differ:
    fail(f"{differ} of {PRODUCTS} products recode another operand")
print(f"PASS all {PRODUCTS} products recode the same operand")
