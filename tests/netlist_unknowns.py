"""Unknown outputs of the netlist after reset"""

import argparse
import os
import re

from netlist_sim import fail, prepare_netlist, simulate, write_file_list

OUTPUTS = ["vb_ready", "pc_valid", "eqw_valid", "scan_out", "eqw_addr", "pc_ctx", "pc_data"]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_unknowns_tb.sv")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
args = parser.parse_args()

netlist = prepare_netlist(args.netlist, args.edit, args.out)
file_list = write_file_list(args.out, [BENCH, netlist] + args.models)

print(f"Simulating {netlist} from X")
output = simulate("netlist_unknowns_tb", file_list, "", os.path.join(args.out, "unknowns.log"))

# Read the traffic and the per-output counts
problems = []
traffic = re.search(r"^TRAFFIC sector words (\d+) bit transfers (\d+) of (\d+) eqw writes (\d+) pc words (\d+)$",
                    output, re.M)
if not traffic:
    fail("The simulation printed no traffic line")
print(traffic[0])
if traffic[2] != traffic[3]:
    problems.append(f"only {traffic[2]} of {traffic[3]} bit transfers were taken")
if int(traffic[4]) == 0:
    problems.append("no eqw write, so eqw_addr was not checked")
if int(traffic[5]) == 0:
    problems.append("pc_valid never rose, so pc_ctx and pc_data were not checked")

print()
print(f"{'Output':<10} {'From (ns)':>10} {'Samples':>8} {'Unknown':>8} {'First (ns)':>11}")
unknown_outputs = []
for name in OUTPUTS:
    match = re.search(rf"^OUTPUT {name} from (\S+) ns checked (\d+) unknown (\d+) first (\S+) ns$", output, re.M)
    if not match:
        print(f"{name:<10} {'never checked':>10}")
        problems.append(f"{name} was never checked")
        continue
    print(f"{name:<10} {match[1]:>10} {match[2]:>8} {match[3]:>8} {match[4] if match[3] != '0' else '':>11}")
    if int(match[2]) == 0:
        problems.append(f"{name} got no sample")
    if int(match[3]) > 0:
        unknown_outputs.append(f"{name} (from {match[4]} ns)")
print()

if unknown_outputs:
    problems.append("unknown outputs: " + ", ".join(unknown_outputs))
else:
    print("Unknown outputs: none")
if problems:
    fail("\n".join(problems))
print("PASS")
