"""Status counters of the patched configuration unit"""

import argparse
import os
import re
import shutil
import subprocess
import time

from netlist_sim import fail, write_file_list

TIMEOUT_S = 300
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_counters_tb.sv")
SECTIONS = ["reset_values", "count_to_fffe", "stop_at_ffff", "clear_meets_event", "clear_without_event",
            "clear_neighbours", "read_only_writes", "cut_packets", "clear_after_resets"]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
args = parser.parse_args()

# Copy the unit into the build folder, edited if asked, and refuse an edit that changes nothing
os.makedirs(args.out, exist_ok=True)
if not os.path.isfile(args.rtl):
    fail(f"Missing RTL file {args.rtl}")
copy = os.path.join(args.out, os.path.basename(args.rtl))
if args.edit:
    with open(copy, "w") as out:
        subprocess.run(["sed", "-f", args.edit, args.rtl], stdout=out, check=True)
    if subprocess.run(["cmp", "-s", args.rtl, copy]).returncode == 0:
        fail(f"{args.edit} changed nothing in {args.rtl}")
    print(f"Applied {args.edit} to a copy of {args.rtl}")
else:
    shutil.copyfile(args.rtl, copy)
file_list = write_file_list(args.out, [copy, BENCH])

# Run the simulator command from RTL_SIM
command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")
log = os.path.join(args.out, "eco_counters.log")
environment = dict(os.environ, RTL_TOP="eco_counters_tb", RTL_FILES=file_list, RTL_PLUSARGS="")
print(f"Simulating {copy} from X with {BENCH}")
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
    if re.match(r"^\[\d+\] ERROR ", line):
        print(f"  {line}")

# Judge each section of checks
problems = []
print()
print(f"{'Section':<22} {'Checks':>7} {'Failed':>7}")
for name in SECTIONS:
    match = re.search(rf"^SECTION {name} checks (\d+) failed (\d+)$", output, re.M)
    if not match:
        print(f"{name:<22} {'never reported':>15}")
        problems.append(f"{name} was never reported")
        continue
    checks, failed = int(match[1]), int(match[2])
    print(f"{name:<22} {checks:>7} {failed:>7}  {'ok' if failed == 0 and checks > 0 else 'FAIL'}")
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
if not re.search(r"^ECO_COUNTERS PASS$", output, re.M):
    problems.append("The test did not end with ECO_COUNTERS PASS")

if problems:
    fail("\n".join(problems))
print("PASS")
