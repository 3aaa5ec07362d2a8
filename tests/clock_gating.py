"""Adapt branch clock gate in the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import time

from netlist_sim import fail, write_file_list

TIMEOUT_S = 300
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_gating_tb.sv")
SPANS = ["idle_after_sweep", "sector_1", "idle_between_sectors", "restart", "sector_2"]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
args = parser.parse_args()

# Copy the RTL into the build folder, edited if asked, and refuse an edit that changes nothing
rtl_dir = os.path.join(args.out, "rtl")
os.makedirs(rtl_dir, exist_ok=True)
rtl_files = []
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
    rtl_files.append(copy)
if args.edit:
    if not changed:
        fail(f"{args.edit} changed no RTL file")
    print(f"Applied {args.edit} to a copy of {', '.join(changed)}")
file_list = write_file_list(args.out, args.models + rtl_files + [BENCH])

# Run the simulator command from RTL_SIM
command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")
log = os.path.join(args.out, "clock_gating.log")
environment = dict(os.environ, RTL_TOP="clock_gating_tb", RTL_FILES=file_list, RTL_PLUSARGS="")
print(f"Simulating the RTL from X with {BENCH}")
started = time.monotonic()
try:
    result = subprocess.run(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"The simulation ran out of time after {TIMEOUT_S} s")
with open(log, "w") as out:
    out.write(result.stdout)
print(f"  simulated in {time.monotonic() - started:.1f} s, log in {log}")
if result.returncode != 0:
    print("\n".join(result.stdout.splitlines()[-15:]))
    fail(f"The simulator exited with {result.returncode}")
output = result.stdout
for line in output.splitlines():
    if line.startswith(("Resets released", "Sector ")):
        print(f"  {line}")

# Judge each span of clk_smp edges
problems = []
print()
print(f"{'Span':<22} {'Edges':>13} {'Passed':>7} {'Expected':>9}")
for name in SPANS:
    match = re.search(rf"^SPAN {name} edges (\d+) to (\d+) passed (\d+) of (\d+) expected (\d+)$", output, re.M)
    if not match:
        print(f"{name:<22} {'never reported':>13}")
        problems.append(f"{name} was never reported")
        continue
    first, last, passed, edges, expected = (int(group) for group in match.groups())
    verdict = "ok" if passed == expected else "FAIL"
    print(f"{name:<22} {f'{first}-{last}':>13} {passed:>7} {expected:>9}  {verdict}")
    if edges < 1:
        problems.append(f"{name} holds no edge")
    elif passed != expected:
        problems.append(f"{name}: {passed} of {edges} edges passed, expected {expected}")
print()

# The pipeline must still write eqw on time, and the clock must stay known and on clk_smp's edges
eqw = re.search(r"^EQW writes expected (\d+) missing (\d+) extra (\d+)$", output, re.M)
clock = re.search(r"^CLOCK rises (\d+) stray (\d+) unknown (\d+)$", output, re.M)
if not eqw or not clock:
    fail("The simulation printed no eqw or clock summary")
print(f"eqw writes: {eqw[1]} expected, {eqw[2]} missing, {eqw[3]} extra")
print(f"adapt clock: {clock[1]} rises, {clock[2]} off a clk_smp edge, {clock[3]} unknown samples")
if int(eqw[1]) == 0 or eqw[2] != "0" or eqw[3] != "0":
    problems.append("eqw writes differ from the positions' cycles")
if clock[2] != "0" or clock[3] != "0":
    problems.append("the adapt clock rose off a clk_smp edge or was unknown")

if problems:
    fail("\n".join(problems))
print("PASS")
