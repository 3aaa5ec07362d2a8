"""Give spare cells the names of the registers that they hold, in a copy of a netlist"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--names", required=True, help="lines of a spare cell and the RTL register it holds")
parser.add_argument("--reference", required=True, help="netlist whose register names are taken")
parser.add_argument("--netlist", required=True, help="netlist renamed in place")
args = parser.parse_args()


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


with open(args.reference) as handle:
    reference = handle.read()
with open(args.netlist) as handle:
    netlist = handle.read()

# Find each register's full name in the reference, with the suffix that synthesis gave it
renamed = 0
with open(args.names) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            fail(f"{args.names}: want a spare cell and a register, not: {line.strip()}")
        spare, register = fields
        found = sorted(set(re.findall(r"\\" + re.escape(register) + r"\$\w+(?= )", reference)))
        if len(found) != 1:
            fail(f"{len(found)} registers named {register} in {args.reference}")
        pattern = re.compile(r"^(\s+\w+\s+)" + re.escape(spare) + r"(\s+\()", re.M)
        netlist, count = pattern.subn(lambda match: match.group(1) + found[0] + " " + match.group(2), netlist)
        if count != 1:
            fail(f"{count} cells named {spare} in {args.netlist}")
        print(f"{spare} takes the name {found[0][1:]} for the proof")
        renamed += 1
if renamed == 0:
    fail(f"{args.names} names no cell")
with open(args.netlist, "w") as handle:
    handle.write(netlist)
