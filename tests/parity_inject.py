"""Parity error injection of release 1.6, configuration and history units"""

import argparse
import os
import re
import shutil
import subprocess
import time

from netlist_sim import fail, write_file_list

TIMEOUT_S = 300
TOP = "parity_inject_tb"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{TOP}.sv")
RTL = ("tae_sram_256x64.sv", "tae_history.sv", "tae_config.sv")
MODELS = ("fakeram_256x64.sv",)
SECTIONS = ["reset_value", "set_and_clear", "back_to_back", "read_back", "cut_packet", "link_clear", "reset",
            "clear_and_count"]

parser = argparse.ArgumentParser()
parser.add_argument("--src", required=True, help="patched source tree with rtl/ and tb/models/")
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
args = parser.parse_args()

# Copy the units into the build folder, edited if asked, and refuse an edit that changes nothing
rtl_dir = os.path.join(args.out, "rtl")
os.makedirs(rtl_dir, exist_ok=True)
files = []
changed = []
for name in MODELS:
    model = os.path.join(args.src, "tb", "models", name)
    if not os.path.isfile(model):
        fail(f"Missing model {model}")
    files.append(model)
for name in RTL:
    source = os.path.join(args.src, "rtl", name)
    if not os.path.isfile(source):
        fail(f"Missing RTL file {source}")
    copy = os.path.join(rtl_dir, name)
    if args.edit:
        with open(copy, "w") as out:
            subprocess.run(["sed", "-f", args.edit, source], stdout=out, check=True)
        if subprocess.run(["cmp", "-s", source, copy]).returncode != 0:
            changed.append(name)
    else:
        shutil.copyfile(source, copy)
    files.append(copy)
if args.edit:
    if not changed:
        fail(f"{args.edit} changed none of {', '.join(RTL)}")
    print(f"Applied {args.edit} to a copy of {', '.join(changed)}")
file_list = write_file_list(args.out, files + [BENCH])

# Run the simulator command from RTL_SIM
command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")
log = os.path.join(args.out, "parity_inject.log")
environment = dict(os.environ, RTL_TOP=TOP, RTL_FILES=file_list, RTL_PLUSARGS="")
print(f"Simulating {', '.join(RTL)} from X with {BENCH}")
started = time.monotonic()
try:
    result = subprocess.run(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"The simulation ran out of time after {TIMEOUT_S} s")
with open(log, "w") as out:
    out.write(result.stdout)
print(f"  simulated in {time.monotonic() - started:.1f} s, log in {log}")
output = result.stdout
for line in output.splitlines():
    if re.match(r"^\[\d+\] (ERROR |.* stored with bit 50 inverted|PARITY_ERRORS )", line):
        print(f"  {line}")

# Judge each section of checks
problems = []
print()
print(f"{'Section':<18} {'Checks':>7} {'Failed':>7}")
for name in SECTIONS:
    match = re.search(rf"^SECTION {name} checks (\d+) failed (\d+)$", output, re.M)
    if not match:
        print(f"{name:<18} {'never reported':>15}")
        problems.append(f"{name} was never reported")
        continue
    checks, failed = int(match[1]), int(match[2])
    print(f"{name:<18} {checks:>7} {failed:>7}  {'PASS' if failed == 0 and checks > 0 else 'FAIL'}")
    if checks == 0:
        problems.append(f"{name} made no check")
    elif failed:
        problems.append(f"{name}: {failed} of {checks} checks failed")
print()

summary = re.search(r"^(\d+) cycles, (\d+) errors$", output, re.M)
if summary:
    print(f"{summary[1]} clk cycles, {summary[2]} errors")
if result.returncode != 0:
    problems.append(f"The simulator exited with {result.returncode}")
if not re.search(r"^PARITY_INJECT PASS$", output, re.M):
    problems.append("The test did not end with PARITY_INJECT PASS")

if problems:
    fail("\n".join(problems))
print("PASS")
