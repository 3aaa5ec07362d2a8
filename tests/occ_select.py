"""Shift multiplexer of the clock controller, tae_occ alone in the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import threading
import time

from netlist_sim import fail, write_file_list

TIMEOUT_S = 120
TOP = "occ_select_tb"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{TOP}.sv")

# Each round: name, then the capture edges and shift-select fast rises that the RTL must give
ROUNDS = ["legal_two", "legal_one", "legal_none", "legal_reserved", "early_two_at_3", "early_two_at_4",
          "early_two_at_5", "early_two_at_6", "early_two_at_7", "early_two_at_8", "early_one_at_6",
          "early_one_at_7"]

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

# The unit and its cell models, without the rest of the block
unit = [path for path in rtl_files if os.path.basename(path) in ("tae_sync.sv", "tae_occ.sv")]
if len(unit) != 2:
    fail("The RTL files lack tae_sync.sv or tae_occ.sv")
file_list = write_file_list(args.out, args.models + unit + [BENCH])

# Run the simulator command from RTL_SIM, echoing the rounds as they finish
command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")
log = os.path.join(args.out, f"{TOP}.log")
environment = dict(os.environ, RTL_TOP=TOP, RTL_FILES=file_list, RTL_PLUSARGS="")
print(f"Simulating tae_occ from X with {BENCH}")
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
    if line.startswith(("ROUND ", "FUNC ")):
        print(f"  {line.split(' shift_fast')[0].rstrip()}", flush=True)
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

# Judge each round: the capture pulses on their edges, and under the shift select no rise from
# the fast clock, every scan_clk pulse, and clk_out equal to scan_clk after every change
problems = []
print()
print(f"{'Round':<16} {'Pulses':>6} {'Raise':>5} {'Capture':>8} {'Expected':>8} {'Fast in shift':>13} "
      f"{'Scan':>7} {'Mismatch':>10} {'Gate in shift':>13}")
passed = 0
gate_total = 0
for name in ROUNDS:
    match = re.search(rf"^ROUND {name} pulses (\d) raise (\d+) capture (\S+) expected (\S+) shift_fast (\d+) "
                      rf"scan (\d+) of (\d+) mux_mismatch (\d+) of (\d+) stray (\d+) gate_in_shift (\d+)$",
                      output, re.M)
    if not match:
        print(f"{name:<16} never reported  FAIL")
        problems.append(f"{name} was never reported")
        continue
    count, raise_edge, capture, expected = match[1], match[2], match[3], match[4]
    shift_fast, scans, scans_issued, mismatches, checks, stray, gate = (int(group) for group in match.groups()[4:])
    gate_total += gate
    good = (capture == expected and shift_fast == 0 and scans == scans_issued and scans_issued > 0
            and mismatches == 0 and checks > 0 and stray == 0)
    print(f"{name:<16} {count:>6} {raise_edge:>5} {capture:>8} {expected:>8} {shift_fast:>13} "
          f"{f'{scans}/{scans_issued}':>7} {f'{mismatches}/{checks}':>10} {gate:>13}  {'ok' if good else 'FAIL'}")
    if good:
        passed += 1
    else:
        problems.append(f"{name}: capture edges {capture} (expected {expected}), {shift_fast} fast rises under "
                        f"the shift select, {scans} of {scans_issued} scan pulses, {mismatches} of {checks} "
                        f"checks with clk_out off the selected clock, {stray} stray rises")
print()

# Functional mode, the whole run's multiplexer checks, and that the early rounds reach the fault
func = re.search(r"^FUNC rises (\d+) expected (\d+)$", output, re.M)
mux = re.search(r"^MUX checks (\d+) shift (\d+) mismatch (\d+) gated (\d+) mismatch (\d+) "
                r"select_mismatch (\d+) unknown (\d+)$", output, re.M)
stray = re.search(r"^RISES stray (\d+)$", output, re.M)
if not func or not mux or not stray:
    fail("The simulation printed no functional, multiplexer or rise summary")
print(f"functional mode: clk_out rose on {func[1]} of {func[2]} fast edges")
print(f"multiplexer: {mux[1]} checks, under the shift select {mux[3]} of {mux[2]} off scan_clk, "
      f"otherwise {mux[5]} of {mux[4]} off the gated clock; {mux[6]} select mismatches, {mux[7]} unknown")
print(f"gate pulses under the shift select, which the multiplexer must block: {gate_total}")
print(f"stray rises of clk_out: {stray[1]}")
if func[1] != func[2]:
    problems.append(f"functional mode: clk_out rose on {func[1]} of {func[2]} fast edges")
if mux[3] != "0" or mux[5] != "0" or mux[6] != "0" or mux[7] != "0" or int(mux[2]) == 0:
    problems.append("clk_out left the multiplexer's choice, or was unknown")
if stray[1] != "0":
    problems.append(f"{stray[1]} rises of clk_out came from neither clock")
if gate_total == 0:
    problems.append("no round opened the gate under the shift select, so the test reaches no fault")

print(f"{passed} of {len(ROUNDS)} capture rounds passed")
if problems:
    fail("\n".join(problems))
print("PASS")
