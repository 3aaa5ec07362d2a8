"""Reopening of the clk_smp reset, tae_reset_ctrl alone in the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import threading
import time

from netlist_sim import fail, write_file_list

TIMEOUT_S = 120
TOP = "reset_reopen_tb"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{TOP}.sv")

# Each round: the assertion after power-up, then those that follow their last release by a gap
ROUNDS = ["after_power_up"] + [f"gap_{gap}" for gap in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20, 30)]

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

# The unit and its synchronizers, without the rest of the block
UNIT = ("tae_sync.sv", "tae_reset_sync.sv", "tae_reset_ctrl.sv")
unit = [path for path in rtl_files if os.path.basename(path) in UNIT]
if len(unit) != len(UNIT):
    fail(f"The RTL files lack one of {', '.join(UNIT)}")
file_list = write_file_list(args.out, args.models + unit + [BENCH])

# Run the simulator command from RTL_SIM, echoing the rounds as they finish
command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")
log = os.path.join(args.out, f"{TOP}.log")
environment = dict(os.environ, RTL_TOP=TOP, RTL_FILES=file_list, RTL_PLUSARGS="")
print(f"Simulating tae_reset_ctrl from X with {BENCH}")
started = time.monotonic()
process = subprocess.Popen(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
expired = threading.Event()


def stop():
    expired.set()
    os.killpg(process.pid, 9)


timer = threading.Timer(TIMEOUT_S, stop)
timer.start()
lines = []
for line in process.stdout:
    lines.append(line.rstrip("\n"))
    if line.startswith(("Assertion ", "Power-up ", "  closing rose")):
        print(f"  {line.strip()}", flush=True)
returncode = process.wait()
timer.cancel()
output = "\n".join(lines)
with open(log, "w") as out:
    out.write(output + "\n")
if expired.is_set():
    fail(f"The simulation ran out of time after {TIMEOUT_S} s, log in {log}")
print(f"  simulated in {time.monotonic() - started:.1f} s, log in {log}")
if returncode != 0:
    print("\n".join(lines[-15:]))
    fail(f"The simulator exited with {returncode}")

# Judge each assertion, counted in clk_smp edges after its fall: smp_reset rises once, not before
# clk_dec's answer to this assertion can have crossed (earliest), and not before the rise of closed
# that answers it has (answer); closing never rises before clk_smp has seen closed low; and
# smp_reset falls on the third clk_smp edge after the release
problems = []
print()
print(f"{'Round':<16} {'Rise':>5} {'Earliest':>8} {'Answer':>7} {'Early closing':>13} {'Rises':>5} "
      f"{'Release fall':>12}")
passed = 0
for name in ROUNDS:
    match = re.search(rf"^ROUND {name} rise (-?\d+) earliest (-?\d+) answer (-?\d+) closing_early (\d+) "
                      rf"rises (\d+) release_fall (-?\d+) expected (\d+)$", output, re.M)
    if not match:
        print(f"{name:<16} never reported  FAIL")
        problems.append(f"{name} was never reported")
        continue
    rise, first, answer, early, rises, release_fall, expected = (int(group) for group in match.groups())
    faults = []
    if rise < 0:
        faults.append("smp_reset never rose")
    elif rise < first:
        faults.append(f"smp_reset rose {rise} edges after the fall, before the earliest answer at {first}")
    if answer < 0:
        faults.append("closed gave no answer to this assertion")
    elif rise >= 0 and rise < answer:
        faults.append(f"smp_reset rose {rise} edges after the fall, before closed's answer crossed at {answer}")
    if early:
        faults.append(f"closing rose {early} times before closed was seen low")
    if rises != 1:
        faults.append(f"smp_reset rose {rises} times")
    if release_fall != expected:
        faults.append(f"smp_reset fell {release_fall} edges after the release, expected {expected}")
    print(f"{name:<16} {rise:>5} {first:>8} {answer:>7} {early:>13} {rises:>5} {release_fall:>12}  "
          f"{'ok' if not faults else 'FAIL'}")
    if faults:
        problems.append(f"{name}: {'; '.join(faults)}")
    else:
        passed += 1
print()

# The clocks must never share an edge, which would make the synchronizers race
edges = re.search(r"^EDGES clk_smp (\d+) clk_dec (\d+) coincident (\d+)$", output, re.M)
if not edges:
    fail("The simulation printed no edge summary")
print(f"{edges[1]} clk_smp and {edges[2]} clk_dec edges, {edges[3]} at the same time")
if edges[3] != "0":
    problems.append(f"{edges[3]} clk_smp and clk_dec edges fell at the same time")

print(f"{passed} of {len(ROUNDS)} assertions passed")
if problems:
    fail("\n".join(problems))
print("PASS")
