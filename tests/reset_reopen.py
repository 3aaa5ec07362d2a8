"""Reopening of the clk_smp reset, tae_reset_ctrl alone"""

import argparse
import math
import os
import re
import shutil
import signal
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from fractions import Fraction

from netlist_sim import fail, write_file_list

TIMEOUT_S = 60
WORKERS = 4
TOP = "reset_reopen_tb"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{TOP}.sv")

# clk_smp of each grade, 941.176 and 888.889 ps, against the clk_dec of all releases. The exact
# frequencies keep the edges of the two clocks from drifting into each other over a run.
GRADES = (("1.0 and 1.1", 1 / 1.0625), ("1.2", 1 / 1.125))
FIXED_GRADES = (("1.4", 1 / 1.0625), ("1.125 GHz grade", 1 / 1.125))
DEC_PERIOD = 1.25
SMP_FIRST = 0.3

# Places of the reset changes in the clk_smp cycle after their edge, in percent
DRIVE_PERCENTS = "5,33,95"

# Round lists for the bench. A negative lead lets rst_dec_n fall after rst_smp_n, and heldN lets it
# fall N cycles before the release of the assertion before, where held alone is 8.
ROUNDS = {
    "gaps": "1,2,3,4,5,6,7,8,9,10,11,12,13,14,16,20,30",
    "dec_gaps": "6,7,8,9,12,30",
    "leads": "held,8,2,0,-1,-3",
}

# Releases 1.0 to 1.3 share one controller. In 1.4 a quick reassertion with rst_dec_n waits for the
# fresh answer as well, so its rounds with rst_dec_n start at a gap of one cycle. There rst_dec_n also
# falls 20 cycles before the release, to be asserted through the next fall, and 44 cycles before it,
# to be released within two cycles of rst_smp_n at both periods.
RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")
FIXED_ROUNDS = dict(ROUNDS, dec_gaps="1,2,3,4,5,6,7,8,9,10,12,20,30", leads="held,held20,held44,8,2,0,-1,-3")

FIELDS = ("place", "rise", "last_rise", "earliest", "answer", "closing_early", "rises", "drops", "low",
          "release_fall", "handshake", "window", "dec_window", "order", "cleared", "dec_asserted")
SHOWN_PER_KIND = 1

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
parser.add_argument("--rounds", default="", help="file of round lists that replace the defaults")
parser.add_argument("--release", default="1.3", choices=RELEASES, help="release whose bounds apply")
args = parser.parse_args()
fixed = args.release == "1.4"
if fixed:
    GRADES = FIXED_GRADES
print(f"Bounds of release {args.release}" + ("" if fixed else ", the controller of releases 1.0 to 1.3"))

# Read a round file, each line a list's name and its values separated by commas
rounds = dict(FIXED_ROUNDS if fixed else ROUNDS)
if args.rounds:
    if not os.path.isfile(args.rounds):
        fail(f"Missing round file {args.rounds}")
    with open(args.rounds) as source:
        for line in source:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in ROUNDS or len(words) > 2 or not re.fullmatch(r"[a-z0-9,-]*", "".join(words[1:])):
                fail(f"{args.rounds}: can't read '{line.strip()}'")
            rounds[words[0]] = words[1] if len(words) == 2 else ""
    print(f"Rounds from {args.rounds}: " + "; ".join(f"{name} {values or 'none'}" for name, values in rounds.items()))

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
file_list = os.path.abspath(write_file_list(args.out, args.models + unit + [BENCH]))

command = os.environ.get("RTL_SIM", "")
if not command:
    fail("RTL_SIM is not set, so the simulator can't run")
if shutil.which(command.split()[0]) is None:
    fail(f"{command.split()[0]} is not on PATH")


def figures(smp_period):
    """Latest clk_smp edge after a fall on which the clk_smp registers are reset, one edge after smp_reset
    rises, as doc/spec.rst derives it. Up to release 1.3, rst_dec_n asserted or falling after clk_smp
    edge j of the fall can make it earlier. In 1.4 the reset waits for the fresh answer with rst_dec_n
    too."""
    crossing = math.ceil(3 * DEC_PERIOD / smp_period)
    single = crossing + 4

    def reopened(gap):
        return max(single, 2 * crossing + 8 - gap)

    if fixed:
        return {"single": single, "reopened": reopened, "dec": lambda gap, after: reopened(gap)}
    return {"single": single, "reopened": reopened,
            "dec": lambda gap, after: min(reopened(gap), after + crossing + 6)}


def bound(name, figure, dec_asserted=1):
    """Bound of one round. A round whose rst_dec_n was released before its fall takes the bound of
    rst_smp_n alone."""
    gap = re.search(r"gap_(\d+)$", name)
    after = re.match(r"dec_after_(\d+)_", name)
    if name.startswith("dec_") and dec_asserted:
        return figure["dec"](int(gap[1]), int(after[1]) if after else 0)
    return figure["reopened"](int(gap[1])) if gap else figure["single"]


def phase_offsets(smp_period):
    """First clk_dec edges for every order of the two clocks' edges. clk_smp edges take a fixed set of
    places in the clk_dec cycle, and each offset lies midway between two of them."""
    smp = Fraction(smp_period).limit_denominator(100)
    dec = Fraction(DEC_PERIOD).limit_denominator(100)
    step = Fraction(math.gcd(smp.numerator * dec.denominator, dec.numerator * smp.denominator),
                    smp.denominator * dec.denominator)
    return [SMP_FIRST + float((index + Fraction(1, 2)) * step) for index in range(int(dec / step))]


def expected_rounds():
    """Times each round name is reported in one simulation"""
    places = DRIVE_PERCENTS.split(",")
    counts = {"after_power_up": 1, "settled": len(places) - 1}
    for gap in filter(None, rounds["gaps"].split(",")):
        counts[f"gap_{gap}"] = len(places)
    for lead in filter(None, rounds["leads"].split(",")):
        for gap in filter(None, rounds["dec_gaps"].split(",")):
            counts["settled"] += len(places)
            if lead == "held":
                counts[f"dec_held_gap_{gap}"] = len(places)
            elif lead.startswith("held"):
                counts[f"dec_held_{lead[4:]}_gap_{gap}"] = len(places)
            elif lead.startswith("-"):
                counts[f"dec_after_{lead[1:]}_gap_{gap}"] = len(places)
            else:
                counts[f"dec_lead_{lead}_gap_{gap}"] = len(places)
    return counts


def simulate(job):
    """Run one clock phase and return its output, or the reason that there is none"""
    smp_period, dec_first = job
    folder = os.path.join(args.out, f"{smp_period:.6f}", f"{dec_first:.4f}")
    os.makedirs(folder, exist_ok=True)
    plusargs = [f"+smp_period={smp_period:.9f}", f"+dec_first={dec_first:.6f}", f"+drive_percents={DRIVE_PERCENTS}"]
    plusargs += [f"+{name}={values}" for name, values in rounds.items()]
    environment = dict(os.environ, RTL_TOP=TOP, RTL_FILES=file_list, RTL_PLUSARGS=" ".join(plusargs))
    process = subprocess.Popen(["bash", "-c", command], env=environment, cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, f"ran out of time after {TIMEOUT_S} s"
    with open(os.path.join(folder, f"{TOP}.log"), "w") as out:
        out.write(output)
    if process.returncode != 0:
        return None, f"the simulator exited with {process.returncode}, log in {folder}"
    return output, ""


def judge(name, values, figure):
    """Faults of one assertion, counted in clk_smp edges after its fall unless named otherwise"""
    rise, last_rise = values["rise"], values["last_rise"]
    if rise < 0:
        return ["smp_reset never rose"]

    # Every assertion
    faults = []
    limit = bound(name, figure, values["dec_asserted"])
    if last_rise + 1 > limit:
        faults.append(f"the clk_smp registers are reset on clk_smp edge {last_rise + 1} after the fall, "
                      f"above the bound of {limit}")
    if values["rises"] != 1:
        faults.append(f"smp_reset rose {values['rises']} times, first on edge {rise} and last on edge {last_rise}")
    if values["drops"]:
        faults.append(f"smp_reset fell {values['drops']} times before the release and was low for "
                      f"{values['low']} clk_smp cycles")
    if values["release_fall"] != 3:
        faults.append(f"smp_reset fell on clk_smp edge {values['release_fall']} after the release, expected 3")

    # rst_smp_n alone waits for clk_dec's answer to this fall, and in 1.4 so does every round
    if fixed or not name.startswith("dec_"):
        if rise < values["earliest"]:
            faults.append(f"smp_reset rose on clk_smp edge {rise} after the fall, before the earliest answer "
                          f"on edge {values['earliest']}")
        if values["answer"] < 0:
            faults.append("closed gave no answer to this fall")
        elif rise < values["answer"]:
            faults.append(f"smp_reset rose on clk_smp edge {rise} after the fall, before closed's answer "
                          f"crossed on edge {values['answer']}")

    # closing rises at once when rst_dec_n is seen, so only rst_smp_n alone holds it back
    if not name.startswith("dec_") and values["closing_early"]:
        faults.append(f"closing rose {values['closing_early']} times before closed was seen low")

    # East ports and queue pointers
    window = min(values["window"], values["dec_window"])
    if values["handshake"] > 0 and values["handshake"] > window:
        faults.append(f"a vb or pc handshake can complete on clk_dec edge {values['handshake']} after the fall, "
                      f"after the window that ends on edge {window}")
    if values["handshake"] > 0 and values["order"] <= 0:
        faults.append(f"the east ports close {-values['order']} ps after the clk_smp registers are reset")
    if values["cleared"] < 0:
        faults.append("a queue pointer was not cleared before the release")
    return faults


def read_output(output, figure, where):
    """Judge one simulation's assertions into the summary, and return its faults, the count of failed
    and of all assertions, and the latest rise"""
    faults_here = []
    failed_here = 0
    seen = {}
    latest = (-1, "")
    pattern = r"^ROUND (\w+) " + " ".join(rf"{field} (-?\d+)" for field in FIELDS) + "$"
    for match in re.finditer(pattern, output, re.M):
        name = match[1]
        values = dict(zip(FIELDS, (int(group) for group in match.groups()[1:])))
        seen[name] = seen.get(name, 0) + 1
        faults = judge(name, values, figure)
        failed_here += bool(faults)
        faults_here += [(name, f"{name}, {where}, changes at {values['place']}%: {fault}") for fault in faults]
        if values["last_rise"] > latest[0]:
            latest = (values["last_rise"], name)
        row = summary.setdefault((figure["period"], name), {field: [] for field in FIELDS + ("failed", "bound")})
        for field in FIELDS:
            row[field].append(values[field])
        row["failed"].append(bool(faults))
        row["bound"].append(bound(name, figure, values["dec_asserted"]))
    for name, count in expected_rounds().items():
        if seen.get(name, 0) != count:
            faults_here.append(("run", f"{where}: {name} reported {seen.get(name, 0)} times, expected {count}"))
    return faults_here, failed_here, sum(seen.values()), latest


# Simulate every clock phase of each grade
print(f"Simulating tae_reset_ctrl from X with {BENCH}")
started = time.monotonic()
summary = {}
problems = {}
assertions = 0
failed = 0
for grade, smp_period in GRADES:
    figure = dict(figures(smp_period), period=smp_period)
    offsets = phase_offsets(smp_period)
    print(f"clk_smp {smp_period:.6f} ns ({grade}) against clk_dec {DEC_PERIOD} ns: {len(offsets)} phases, "
          f"resets changed at {DRIVE_PERCENTS} percent of a clk_smp cycle")
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        for dec_first, (output, reason) in zip(offsets, pool.map(simulate, [(smp_period, offset)
                                                                            for offset in offsets])):
            where = f"clk_smp {smp_period:.6f} ns, clk_dec from {dec_first:.4f} ns"
            if output is None:
                problems.setdefault((smp_period, "run", reason), []).append(f"{where}: {reason}")
                print(f"  clk_dec from {dec_first:.4f} ns: {reason}  FAIL", flush=True)
                continue
            faults, failed_here, count, latest = read_output(output, figure, where)

            # Check the edge summary
            edges = re.search(r"^EDGES clk_smp \d+ clk_dec \d+ coincident (\d+) closest (\d+) unknown (\d+)$",
                              output, re.M)
            if not edges:
                faults.append(("run", f"{where}: no edge summary"))
            else:
                if edges[1] != "0":
                    faults.append(("run", f"{where}: {edges[1]} clk_smp and clk_dec edges fell at the same time"))
                if edges[3] != "0":
                    faults.append(("run", f"{where}: {edges[3]} samples of a control output were unknown"))
            for name, line in faults:
                kind = re.sub(r"-?\d+", "N", line.split(": ", 1)[-1])
                problems.setdefault((smp_period, name, kind), []).append(line)
            assertions += count
            failed += failed_here
            print(f"  clk_dec from {dec_first:.4f} ns: {count} assertions, latest reset on edge {latest[0] + 1} "
                  f"({latest[1]}), clocks at least {edges[2] if edges else '?'} ps apart, "
                  f"{'ok' if not faults else f'{len(faults)} faults  FAIL'}", flush=True)
print(f"  simulated in {time.monotonic() - started:.1f} s, logs under {args.out}")


# Summary per grade and round over all phases and places. The clk_smp registers are reset one edge
# after smp_reset rises, counted in clk_smp edges after the fall. The handshake and its window count
# clk_dec edges, the order is in ps before the clk_smp registers are reset, and the clear in ns
# after the fall.
def span(values):
    return f"{min(values)}..{max(values)}" if min(values) != max(values) else str(values[0])


for grade, smp_period in GRADES:
    print()
    print(f"clk_smp {smp_period:.6f} ns ({grade})")
    print(f"{'Round':<20} {'Bound':>5} {'Reset':>7} {'Last':>7} {'Low':>3} {'Handshake':>9} {'Window':>6} "
          f"{'Order':>6} {'Clear':>6} {'Runs':>5}")
    for (period, name), row in summary.items():
        if period != smp_period:
            continue
        orders = [order for order, handshake in zip(row["order"], row["handshake"]) if handshake > 0]
        failures = sum(row["failed"])
        print(f"{name:<20} {span(row['bound']):>5} {span([rise + 1 for rise in row['rise']]):>7} "
              f"{span([rise + 1 for rise in row['last_rise']]):>7} {max(row['low']):>3} {max(row['handshake']):>9} "
              f"{min(row['window']):>6} {min(orders) if orders else '-':>6} {max(row['cleared']) / 1000:>6.2f} "
              f"{len(row['rise']):>5}  {'ok' if not failures else f'{failures} FAIL'}")
print()

# Print the first fault of each kind
print(f"{assertions - failed} of {assertions} assertions passed")
if problems:
    for lines in problems.values():
        for line in lines[:SHOWN_PER_KIND]:
            print(line)
        if len(lines) > SHOWN_PER_KIND:
            print(f"  and {len(lines) - SHOWN_PER_KIND} more like it")
    fail(f"{sum(len(lines) for lines in problems.values())} faults")
print("PASS")
