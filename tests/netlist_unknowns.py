"""Unknown outputs of the netlist or RTL after reset"""

import argparse
import os
import re
import shutil
import subprocess
import time

from netlist_sim import fail, prepare_netlist, simulate, write_file_list

TIMEOUT_S = 300
TOP = "netlist_unknowns_tb"
OUTPUTS = ["vb_ready", "pc_valid", "eqw_valid", "scan_out", "eqw_addr", "pc_ctx", "pc_data"]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{TOP}.sv")

parser = argparse.ArgumentParser()
design = parser.add_mutually_exclusive_group(required=True)
design.add_argument("--netlist")
design.add_argument("--rtl", nargs="+")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
parser.add_argument("--smp-period", type=float, default=0.941176, help="clk_smp period in ns")
parser.add_argument("--dec-fall-edge", type=int, default=0,
                    help="clk_smp edge after which rst_dec_n falls, 0 to assert it from time 0")
args = parser.parse_args()
plusargs = f"+smp_period={args.smp_period:.6f} +dec_fall_edge={args.dec_fall_edge}"
start = "both resets at time 0" if not args.dec_fall_edge else f"rst_dec_n after clk_smp edge {args.dec_fall_edge}"
log = os.path.join(args.out, "unknowns.log")


def copy_rtl():
    """Copy the RTL into the build folder, edited if asked, and refuse an edit that changes nothing"""
    rtl_dir = os.path.join(args.out, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    copies = []
    changed = []
    for name in args.rtl:
        if not os.path.isfile(name):
            fail(f"Missing RTL file {name}")
        copy = os.path.join(rtl_dir, os.path.basename(name))
        if args.edit:
            with open(copy, "w") as out:
                subprocess.run(["sed", "-f", args.edit, name], stdout=out, check=True)
            if subprocess.run(["cmp", "-s", name, copy]).returncode != 0:
                changed.append(os.path.basename(name))
        else:
            shutil.copyfile(name, copy)
        copies.append(copy)
    if args.edit:
        if not changed:
            fail(f"{args.edit} changed no RTL file")
        print(f"Applied {args.edit} to a copy of {', '.join(changed)}")
    return copies


def simulate_rtl(file_list):
    """Run the simulator command from RTL_SIM and return its output and exit status, or fail"""
    command = os.environ.get("RTL_SIM", "")
    if not command:
        fail("RTL_SIM is not set, so the simulator can't run")
    if shutil.which(command.split()[0]) is None:
        fail(f"{command.split()[0]} is not on PATH")
    environment = dict(os.environ, RTL_TOP=TOP, RTL_FILES=file_list, RTL_PLUSARGS=plusargs)
    started = time.monotonic()
    try:
        result = subprocess.run(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"The simulation ran out of time after {TIMEOUT_S} s")
    with open(log, "w") as out:
        out.write(result.stdout)
    print(f"  simulated in {time.monotonic() - started:.1f} s, log in {log}")
    return result.stdout, result.returncode


# Simulate from X with rst_smp_n asserted at time 0
os.makedirs(args.out, exist_ok=True)
problems = []
if args.netlist:
    netlist = prepare_netlist(args.netlist, args.edit, args.out)
    file_list = write_file_list(args.out, [BENCH, netlist] + args.models)
    print(f"Simulating {netlist} from X at clk_smp {args.smp_period:.6f} ns, {start}")
    output = simulate(TOP, file_list, "", log, plusargs)
else:
    file_list = write_file_list(args.out, args.models + copy_rtl() + [BENCH])
    print(f"Simulating the RTL from X at clk_smp {args.smp_period:.6f} ns, {start}")
    output, status = simulate_rtl(file_list)

    # Read the outputs even when an assertion of the RTL stopped the run with an error, since unknown
    # state trips them at the end
    if status != 0:
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        print("\n".join(errors[:3]))
        problems.append(f"the simulator exited with {status} after {len(errors)} errors")

# Check that the bench ran as asked
bench = re.search(r"^Outputs from the X start, clk_smp (\S+) ns, rst_dec_n from clk_smp edge (\d+)$", output, re.M)
if not bench:
    fail("The simulation printed no start line")
if abs(float(bench[1]) - args.smp_period) > 1e-6 or int(bench[2]) != args.dec_fall_edge:
    fail(f"The bench ran clk_smp at {bench[1]} ns with rst_dec_n from edge {bench[2]}, not as asked")

# Read the traffic and the per-output counts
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
