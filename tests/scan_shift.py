"""Scan shift through every chain of the netlist"""

import argparse
import os
import random
import re

from netlist_sim import fail, prepare_netlist, simulate, write_file_list

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
CONTROLLERS = {"u_occ_smp/u_mux": "clk_smp", "u_occ_dec/u_mux": "clk_dec"}
EXTRA_CYCLES = 64
RUNS = [("X", "held"), ("ones", "held"), ("X", "running"), ("ones", "running")]
GATED_LABELS = ["functional", "capture", "after-shift", "after-capture", "after-test"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", default="")
parser.add_argument("--report", default="", help="stitch report to hold the traced chains to")
parser.add_argument("--spares-used", default="", help="list of the spare cells that a change connected")
args = parser.parse_args()

netlist = prepare_netlist(args.netlist, args.edit, args.out)

# Collect the output pins of every model
outputs = {}
for model in args.models:
    with open(model) as source:
        text = source.read()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        names = re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
                           r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)", match[2])
        outputs[match[1]] = {name.strip() for group in names for name in group.split(",")}

# Read the cell instances and their pin nets
print(f"Reading {netlist}")
with open(netlist) as source:
    text = source.read()
widths = {}
for _, high, low, port in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", text, re.M):
    widths[port] = abs(int(high) - int(low)) + 1
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]*)\s*\)")
cells = {}
pins = {}
drivers = {}
unmodelled = set()
for match in instance_re.finditer(text):
    cell, name, connections = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    name = name.strip().lstrip("\\")
    cells[name] = cell
    pins[name] = {pin: net.strip() for pin, net in pin_re.findall(connections)}
    if cell not in outputs:
        unmodelled.add(cell)
        continue
    for pin, net in pins[name].items():
        if pin in outputs[cell] and net:
            drivers[net] = (name, pin)
if unmodelled:
    fail(f"No model for {len(unmodelled)} cells: {', '.join(sorted(unmodelled)[:5])}")

# Read the list of used spares, each line an instance, its cell and a description
used = set()
if args.spares_used:
    if not os.path.isfile(args.spares_used):
        fail(f"No list of used spares at {args.spares_used}")
    with open(args.spares_used) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{args.spares_used} line {number}"
            if len(fields) < 3:
                fail(f"{where} wants an instance, its cell and a description: {line.strip()}")
            name, master = fields[:2]
            if not name.startswith("spare_"):
                fail(f"{where} names {name}, which is not a spare cell")
            if name in used:
                fail(f"{where} lists {name} a second time")
            if name not in cells:
                fail(f"{where} names {name}, which is not in {netlist}")
            if master not in (cells[name], cells[name].split("_ASAP7_")[0]):
                fail(f"{where} gives {name} as {master}, but the netlist has {cells[name]}")
            used.add(name)

# Free spare cells, named spare_*, are on no chain and stay out of the tracing. The used ones are
# ordinary cells, so a used spare flip-flop must be on a chain like any other.
spares = sorted(name for name in cells if name.startswith("spare_"))
spare_flops = [name for name in spares if cells[name].startswith(("SDF", "DFF")) and name not in used]
used_flops = sorted(name for name in used if cells[name].startswith(("SDF", "DFF")))
scan_flops = sorted(name for name, cell in cells.items()
                    if cell.startswith("SDFH") and (not name.startswith("spare_") or name in used))
chain_count = widths.get("scan_in", 0)
if chain_count == 0 or widths.get("scan_out") != chain_count:
    fail(f"scan_in has {chain_count} bits and scan_out {widths.get('scan_out', 0)}, so the chains can't be matched")
print(f"  {len(cells)} cells, {len(scan_flops)} scan flip-flops, {chain_count} scan ports")
if args.spares_used:
    print(f"  {len(spares)} spare cells: {len(used)} used ({len(used_flops)} flip-flops) as {args.spares_used} lists, "
          f"{len(spares) - len(used)} free ({len(spare_flops)} flip-flops) left out of the chains")
else:
    print(f"  {len(spares)} spare cells, {len(spare_flops)} of them flip-flops, left out of the chains")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def trace_back(net):
    """Follow a net back through buffers and inverters to its source."""
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell = cells[name]
        if not (is_buffer(cell) or is_inverter(cell)):
            return name, pin, inversions
        inversions += is_inverter(cell)
        net = pins[name].get("A", "")
    return None, net, inversions


domain_of_net = {}


def clock_domain(net):
    """Follow a clock net back through buffers and clock gates to a controller."""
    path = []
    domain = None
    while net and net not in domain_of_net:
        path.append(net)
        if net not in drivers or len(path) > 100:
            break
        name, pin = drivers[net]
        if name in CONTROLLERS:
            domain = CONTROLLERS[name]
            break
        cell = cells[name]
        if is_buffer(cell) or is_inverter(cell):
            net = pins[name].get("A", "")
        elif cell.startswith("ICG"):
            net = pins[name].get("CLK", "")
        else:
            break
    else:
        domain = domain_of_net.get(net)
    for visited in path:
        domain_of_net[visited] = domain
    return domain


# Source of every scan input: a scan_in port or the QN of a scan flip-flop
problems = []
successors = {}
for flop in scan_flops:
    source, pin, inversions = trace_back(pins[flop].get("SI", ""))
    if source is None and re.fullmatch(r"scan_in\[\d+\]", pin):
        key = pin
    elif source in cells and cells[source].startswith("SDFH") and pin == "QN":
        key = source
    else:
        where = f"{cells[source]} {source} pin {pin}" if source else f"net {pin or '(none)'}"
        problems.append(f"SI of {flop} comes from {where}, not from scan_in or a scan flip-flop")
        continue
    successors.setdefault(key, []).append((flop, inversions))
for spare in spare_flops:
    for flop, _ in successors.get(spare, []):
        problems.append(f"spare flip-flop {spare} drives the scan input of {flop}")

# Tail of every scan_out port: an AND with scan_en on the QN of a scan flip-flop
tails = {}
for index in range(chain_count):
    port = f"scan_out[{index}]"
    gate, pin, out_inversions = trace_back(port)
    if gate is None or not cells[gate].startswith("AND2"):
        problems.append(f"{port} is not driven through an AND gate")
        continue
    legs = {}
    for leg in ("A", "B"):
        legs[leg] = trace_back(pins[gate].get(leg, ""))
    enable = [leg for leg, (source, net, inversions) in legs.items()
              if source is None and net == "scan_en" and inversions % 2 == 0]
    if len(enable) != 1:
        problems.append(f"{port}: {gate} is not gated by scan_en")
        continue
    source, pin, inversions = legs["B" if enable[0] == "A" else "A"]
    if source is None or not cells[source].startswith("SDFH") or pin != "QN":
        problems.append(f"{port}: {gate} takes no scan flip-flop output")
        continue
    tails[source] = (index, gate, inversions + out_inversions)

# Walk each chain from scan_in to scan_out
chains = []
owner = {}
for index in range(chain_count):
    chain = {"index": index, "flops": [], "inverters": 0, "complete": False, "trace": "", "runs": {}}
    chains.append(chain)
    at = f"scan_in[{index}]"
    while True:
        following = successors.get(at, [])
        if at in tails:
            if tails[at][0] != index:
                chain["trace"] = f"reaches scan_out[{tails[at][0]}] at {at}"
            elif following:
                chain["trace"] = f"forks at {at} into scan_out[{index}] and {following[0][0]}"
            else:
                chain["inverters"] += tails[at][2]
                chain["complete"] = True
            break
        if len(following) != 1:
            chain["trace"] = (f"stops at {at}" if not following else
                              f"forks at {at} into {', '.join(flop for flop, _ in following)}")
            break
        flop, inversions = following[0]
        if flop in owner:
            chain["trace"] = f"{flop} is also on chain {owner[flop]}"
            break
        owner[flop] = index
        chain["flops"].append(flop)
        chain["inverters"] += inversions
        at = flop
    chain["parity"] = (len(chain["flops"]) + chain["inverters"]) % 2
    domains = {clock_domain(pins[flop].get("CLK", "")) or "unknown" for flop in chain["flops"]}
    chain["domain"] = "/".join(sorted(domains)) if domains else "none"
    if not chain["trace"] and (len(domains) != 1 or "unknown" in domains):
        chain["trace"] = f"clock domains {chain['domain']}"
unchained = [flop for flop in scan_flops if flop not in owner and flop not in used]
if unchained:
    problems.append(f"{len(unchained)} scan flip-flops are on no chain: {', '.join(unchained[:4])}"
                    + (" ..." if len(unchained) > 4 else ""))
used_chained = [flop for flop in used_flops if flop in owner]
used_unchained = [flop for flop in used_flops if flop not in owner]
for flop in used_flops:
    if not cells[flop].startswith("SDFH"):
        problems.append(f"used spare flip-flop {flop} is a {cells[flop]}, which has no scan input")
if used_unchained:
    problems.append(f"{len(used_unchained)} used spare flip-flops are not chained: {', '.join(used_unchained[:4])}"
                    + (" ..." if len(used_unchained) > 4 else ""))

# Hold the chains to the stitch report
reported = {}
if args.report:
    if not os.path.isfile(args.report):
        fail(f"No scan chain report at {args.report}")
    with open(args.report) as source:
        for line in source:
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+)\s+(\S+)\s+(\d+) flip-flops\s+(\S+) \.\.\. (\S+)", line.strip())
            if not match:
                fail(f"Unreadable line in {args.report}: {line.strip()}")
            reported[int(match[1])] = (match[2], int(match[3]), match[4], match[5])
    if sorted(reported) != list(range(chain_count)):
        problems.append(f"{args.report} lists chains {sorted(reported)}, not 0 to {chain_count - 1}")
    for chain in chains:
        if chain["index"] not in reported or chain["trace"]:
            continue
        domain, count, first, last = reported[chain["index"]]
        found = (chain["domain"], len(chain["flops"]), chain["flops"][0], chain["flops"][-1])
        differences = [f"{what} {mine} against {theirs}" for what, mine, theirs
                       in zip(("domain", "length", "first", "last"), found, (domain, count, first, last))
                       if mine != theirs]
        if differences:
            chain["trace"] = "report: " + ", ".join(differences)

# Show the traced chains
print(f"Tracing {chain_count} chains" + (f", held to {args.report}" if args.report else ", no report given"))
for chain in chains:
    verdict = chain["trace"] or ("matches the report" if args.report else "traced")
    flops = chain["flops"]
    ends = f"{flops[0]} ... {flops[-1]}" if flops else "no flip-flops"
    print(f"  chain {chain['index']:<2} {chain['domain']:<8} {len(flops):4d} flip-flops "
          f"{chain['inverters']:3d} inverters  {'inverted' if chain['parity'] else 'true':<8}  {ends}  {verdict}")
for problem in problems:
    print(f"  {problem}")
traced = [chain for chain in chains if chain["complete"] and chain["flops"]]
if not traced:
    fail("No chain could be traced, so nothing was simulated")
longest = max(len(chain["flops"]) for chain in traced)
cycles = longest + EXTRA_CYCLES

file_list = write_file_list(args.out, [BENCH, netlist] + args.models)

# Shift a fresh stream in every run, from X and from ones, with the fast clocks held and running
starts = {"X": "", "ones": os.environ.get("GLS_START_ONES", "")}
for run_index, (start, fast_clocks) in enumerate(RUNS):
    run = f"{start}/{fast_clocks}"
    if start != "X" and not starts[start]:
        fail(f"No simulator option is set for the {start} start")
    generator = random.Random(run_index + 1)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    stimulus = os.path.join(args.out, f"stimulus_{start}_{fast_clocks}.hex")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(chain_count))
            out.write(f"{word:0{(chain_count + 3) // 4}x}\n")

    print(f"Shifting {cycles} cycles from the {start} start, fast clocks {fast_clocks}")
    output = simulate("scan_shift_tb", file_list, starts[start],
                      os.path.join(args.out, f"shift_{start}_{fast_clocks}.log"),
                      f"+stimulus={os.path.abspath(stimulus)} +cycles={cycles} +fast_clocks={fast_clocks}")

    # Read the samples
    samples = {}
    gated = {}
    unparsed = []
    finished = False
    for line in output.splitlines():
        if line.startswith("Scan shift done at"):
            finished = True
        elif line.startswith(("SHIFT ", "GATED ")):
            match = re.fullmatch(rf"(SHIFT (\d+)|GATED ([\w-]+)) ([01xzXZ]{{{chain_count}}})", line.strip())
            if not match:
                unparsed.append(line)
            elif match[2] is not None:
                samples[int(match[2])] = match[4].lower()
            else:
                gated[match[3]] = match[4].lower()
    missing = [cycle for cycle in range(cycles + 1) if cycle not in samples]
    missing_gated = [label for label in GATED_LABELS if label not in gated]
    if unparsed or missing or missing_gated or not finished:
        print("\n".join(output.splitlines()[-10:]))
        fail(f"The {run} run gave {len(unparsed)} unreadable lines, {len(missing)} missing shift samples, "
             f"{len(missing_gated)} missing gated samples{'' if finished else ' and no end line'}")

    # Compare each chain with its stream, delayed by its length and inverted by its parity
    held_ones = 0
    bad_chains = 0
    for chain in traced:
        index = chain["index"]
        column = chain_count - 1 - index
        length = len(chain["flops"])
        chain["checked"] = cycles + 1 - length
        wrong = unknown = 0
        first_bad = None
        for cycle in range(length, cycles + 1):
            value = samples[cycle][column]
            if value == str(streams[index][cycle - length] ^ chain["parity"]):
                continue
            if value in "01":
                wrong += 1
            else:
                unknown += 1
            if first_bad is None:
                first_bad = cycle
        not_low = [label for label in GATED_LABELS if gated[label][column] != "0"]
        held_ones += samples[cycles][column] == "1"
        parts = []
        if wrong:
            parts.append(f"{wrong} wrong")
        if unknown:
            parts.append(f"{unknown} X")
        if not_low:
            parts.append("not low")
        chain["runs"][run] = " ".join(parts) or "ok"
        if parts:
            bad_chains += 1
            detail = f"{wrong} wrong and {unknown} unknown of {chain['checked']} from cycle {first_bad}"
            if not_low:
                detail += f", not low with scan_en low at {', '.join(not_low)}"
            print(f"  chain {index:<2} {detail}")
    print(f"  {len(traced) - bad_chains} of {len(traced)} chains shifted correctly, scan_out low with scan_en low "
          f"in {len(GATED_LABELS)} samples ({held_ones} chains held a 1 behind the gate after shifting)")

# Result of each chain
runs = [f"{start}/{fast_clocks}" for start, fast_clocks in RUNS]
width = max([len(run) for run in runs] + [len(result) for chain in chains for result in chain["runs"].values()])
print()
print(f"{'Chain':<8} {'Domain':<8} {'Length':>6} {'Parity':<8} {'Checked':>7}  "
      + " ".join(f"{run:<{width}}" for run in runs) + " Result")
failed = 0
for chain in chains:
    results = [chain["runs"].get(run, "not run") for run in runs]
    good = not chain["trace"] and all(result == "ok" for result in results)
    failed += not good
    line = (f"chain {chain['index']:<2} {chain['domain']:<8} {len(chain['flops']):>6} "
            f"{'inverted' if chain['parity'] else 'true':<8} {chain.get('checked', 0):>7}  "
            + " ".join(f"{result:<{width}}" for result in results) + f" {'ok' if good else 'FAIL'}")
    if chain["trace"]:
        line += f" ({chain['trace']})"
    print(line)
print()
if args.spares_used:
    places = ", ".join(f"{flop} on chain {owner[flop]}" for flop in used_chained)
    print(f"Spares: {len(spares)} cells, {len(used)} used and {len(spares) - len(used)} free, "
          f"{len(used_chained)} of {len(used_flops)} used flip-flops chained" + (f" ({places})" if places else ""))
print(f"{chain_count} chains, {sum(len(chain['flops']) for chain in chains)} of {len(scan_flops)} scan flip-flops "
      f"traced, {len(RUNS)} runs of {cycles} cycles: {chain_count - failed} chains passed, {failed} failed")
if problems:
    fail(f"{failed} of {chain_count} chains failed, and {len(problems)} tracing problems are listed above")
if failed:
    fail(f"{failed} of {chain_count} chains failed")
print("PASS")
