"""Clock controller pulses in the netlist"""

import argparse
import os
import re

from netlist_sim import fail, prepare_netlist, simulate, write_file_list

SAMPLES = 8
CONTROLLERS = {"clk_smp": "\\u_occ_smp/u_mux", "clk_dec": "\\u_occ_dec/u_mux"}
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_clocks_tb.sv")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
args = parser.parse_args()

netlist = prepare_netlist(args.netlist, args.edit, args.out)

# Read the cell instances and their pin nets
print(f"Reading {netlist}")
with open(netlist) as source:
    text = source.read()
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
instances = {}
drivers = {}
for match in instance_re.finditer(text):
    cell, name, connections = match.groups()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(pin_re.findall(connections))
    instances[name] = (cell, pins)
    for pin in ("Y", "GCLK"):
        if pin in pins:
            drivers[pins[pin]] = name

# Sample the scan flip-flops that hang on each controller's output through buffers alone, since
# those behind clock gates may rightly see no capture pulse
roots = {}
for domain, controller in CONTROLLERS.items():
    if controller not in instances:
        fail(f"No {controller} in the netlist")
    roots[instances[controller][1]["Y"]] = domain
ungated = {domain: [] for domain in CONTROLLERS}
for name, (cell, pins) in instances.items():
    if not cell.startswith("SDFH"):
        continue
    net = pins.get("CLK")
    while net in drivers and net not in roots:
        driver_cell, driver_pins = instances[drivers[net]]
        if not driver_cell.startswith(("BUF", "HB")):
            break
        net = driver_pins.get("A")
    if net in roots:
        ungated[roots[net]].append(name)

# Probe evenly spaced samples, sorted by name
probes = os.path.join(args.out, "clock_probes.svh")
with open(probes, "w") as out:
    for domain, names in ungated.items():
        prefix = domain.split("_")[1]
        if len(names) < SAMPLES:
            fail(f"Only {len(names)} ungated scan flip-flops on {domain}")
        names.sort()
        chosen = [names[i * len(names) // SAMPLES] for i in range(SAMPLES)]
        print(f"  {domain}: {len(names)} ungated scan flip-flops, sampling {SAMPLES} from {chosen[0]} to {chosen[-1]}")
        out.write(f"localparam int {prefix.upper()}_SAMPLES = {SAMPLES};\n")
        out.write(f"wire [{SAMPLES - 1}:0] {prefix}_pins;\n")
        for index, name in enumerate(chosen):
            out.write(f"assign {prefix}_pins[{index}] = dut.{name} .CLK;\n")

file_list = write_file_list(args.out, [BENCH, netlist] + args.models, [args.out])

# Row formats, with the key of each row and whether its counts are right
def judge_function(match):
    return int(match[3]) > 0 and match[4] == match[3] and match[5] == "0"


def judge_shift(match):
    return match[3] == match[2] and match[4] == match[5] and match[6] == "0"


def judge_capture(match):
    wanted = int(match[2]) if int(match[2]) < 3 else 0
    return match[3] == str(wanted) and match[4] == "0" and match[5] == "0"


FORMATS = [
    (r"FUNC (\S+) (\S+) port edges (\d+) pin edges (\S+) unknown (\d+)", "FUNC {1} {2}", judge_function),
    (r"SHIFT (\S+) scan_clk pulses (\d+) pin edges (\S+) first edge from scan_clk (\d+) of (\d+) unknown (\d+)",
     "SHIFT {1}", judge_shift),
    (r"OCC (\S+) programmed (\d) pulses (\S+) idle domain edges (\S+) unknown (\d+)", "OCC {1} programmed {2}",
     judge_capture),
]
EXPECTED = {f"FUNC {stage} {domain}" for stage in ("power-up", "after-test") for domain in CONTROLLERS}
EXPECTED |= {f"SHIFT {domain}" for domain in CONTROLLERS}
EXPECTED |= {f"OCC {domain} programmed {pulses}" for domain in CONTROLLERS for pulses in range(4)}

# Run from each start state and judge every row
rows = []
failures = 0
starts = {"X": "", "ones": os.environ.get("GLS_START_ONES", ""), "zeros": os.environ.get("GLS_START_ZEROS", "")}
for start, options in starts.items():
    if start != "X" and not options:
        fail(f"No simulator option is set for the {start} start")
    print(f"Simulating from the {start} start")
    output = simulate("netlist_clocks_tb", file_list, options, os.path.join(args.out, f"start_{start}.log"),
                      f"+start={start}")
    seen = set()
    for line in output.splitlines():
        if not line.startswith(("FUNC ", "SHIFT ", "OCC ")):
            continue
        for pattern, key_format, judge in FORMATS:
            match = re.fullmatch(pattern, line)
            if match:
                break
        if not match:
            rows.append((start, f"unparsed: {line}", False))
            failures += 1
            continue
        good = judge(match)
        seen.add(key_format.format(None, *match.groups()))
        failures += not good
        rows.append((start, line, good))
    for key in sorted(EXPECTED - seen):
        rows.append((start, f"{key}: no result", False))
        failures += 1

print()
print(f"{'Start':<6} {'Result':<92} Verdict")
for start, line, good in rows:
    print(f"{start:<6} {line:<92} {'ok' if good else 'wrong'}")
print()
if failures:
    fail(f"{failures} of {len(rows)} rows wrong")
print(f"All {len(rows)} rows as expected")
print("PASS")
