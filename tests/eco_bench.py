"""Release 1.1 testbench on a copy of the patched sources"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import time

from netlist_sim import fail, write_file_list

TIMEOUT_S = 300

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--src", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
parser.add_argument("--plusargs", default="+test=config +seed=10")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
bench = design.get("bench") or {}
if not bench.get("files") or not design.get("files") or not design.get("clocks"):
    fail(f"{args.design} names no RTL, bench or clock")

# Copy the patched tree, and edit its RTL if asked
source = os.path.normpath(args.src)
copy = os.path.join(args.out, "src")
if not os.path.isdir(source):
    fail(f"No patched sources in {source}; run make eco_sources")
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(source, copy)
if args.edit:
    changed = []
    for name in sorted(glob.glob(os.path.join(copy, "rtl", "*.sv"))):
        edited = name + ".edited"
        with open(edited, "w") as out:
            subprocess.run(["sed", "-f", args.edit, name], stdout=out, check=True)
        if subprocess.run(["cmp", "-s", name, edited]).returncode != 0:
            changed.append(os.path.basename(name))
        os.replace(edited, name)
    if not changed:
        fail(f"{args.edit} changed no RTL file")
    print(f"Applied {args.edit} to a copy of {', '.join(changed)}")


# Take each listed file from the copy
def in_copy(name):
    relative = os.path.relpath(os.path.normpath(name), source)
    if relative.startswith(".."):
        fail(f"{name} in {args.design} lies outside {source}")
    return os.path.join(copy, relative)


models = sorted(glob.glob(os.path.join(copy, "tb", "models", "*.v")))
models += [os.path.join(copy, "tb", "models", f"{macro}.sv") for macro in design.get("macros") or []]
files = models + [in_copy(name) for name in design["files"] + bench["files"]]
file_list = write_file_list(args.out, files)

# Run the simulator command from RTL_SIM, with the first clock's period as the sign-off adds it
command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")
plusargs = f"{args.plusargs} +period_ns={design['clocks'][0]['period_ns']}"
log = os.path.join(args.out, "bench.log")
environment = dict(os.environ, RTL_TOP=bench["top"], RTL_FILES=file_list, RTL_PLUSARGS=plusargs)
print(f"Simulating {bench['top']} {plusargs}")
started = time.monotonic()
try:
    result = subprocess.run(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"The simulation ran out of time after {TIMEOUT_S} s")
with open(log, "w") as out:
    out.write(result.stdout)
print(f"  simulated in {time.monotonic() - started:.1f} s, log in {log}")

# Show the first errors, and judge the run by its last BENCH line
output = result.stdout
errors = [line for line in output.splitlines() if re.match(r"^\[[0-9.]+ ns\] ERROR ", line)]
for line in errors[:8]:
    print(f"  {line}")
if len(errors) > 8:
    print(f"  ... {len(errors) - 8} more errors")
verdicts = re.findall(r"^BENCH (PASS|FAIL)$", output, re.M)
cycles = re.search(r"^FIGURE cycles (\d+)$", output, re.M)
if cycles:
    print(f"  {cycles[1]} clk_smp cycles")
if result.returncode != 0:
    fail(f"The simulator exited with {result.returncode}")
if not verdicts:
    fail("The run printed no BENCH line")
if verdicts[-1] != "PASS" or "FAIL" in verdicts or errors:
    fail(f"The run ended with BENCH {verdicts[-1]} and {len(errors)} errors")
print("PASS")
