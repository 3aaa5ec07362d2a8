"""Netlist simulation helpers"""

import os
import shutil
import subprocess
import sys
import time

TIMEOUT_S = 300


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def prepare_netlist(netlist, edit, folder):
    """Copy the netlist into the build folder, edited if asked, and return its path."""
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(netlist):
        fail(f"No netlist at {netlist}")
    if not edit:
        return os.path.abspath(netlist)

    # Apply the edit to a copy, and refuse one that changes nothing
    edited = os.path.join(folder, "netlist_edited.v")
    print(f"Applying {edit} to a copy of {netlist}")
    with open(edited, "w") as out:
        subprocess.run(["sed", "-f", edit, netlist], stdout=out, check=True)
    if subprocess.run(["cmp", "-s", netlist, edited]).returncode == 0:
        fail(f"{edit} changed nothing in {netlist}")
    return os.path.abspath(edited)


def write_file_list(folder, files, include_dirs=()):
    path = os.path.join(folder, "files.f")
    with open(path, "w") as out:
        for directory in include_dirs:
            out.write(f"+incdir+{os.path.abspath(directory)}\n")
        for name in files:
            if not os.path.isfile(name):
                fail(f"Missing simulation input {name}")
            out.write(os.path.abspath(name) + "\n")
    return path


def simulate(top, file_list, start_options, log, plusargs=""):
    """Run the simulator command from GLS_SIM and return its output, or fail."""
    command = os.environ.get("GLS_SIM", "")
    if not command:
        fail("GLS_SIM is not set, so the simulator can't run")
    executable = command.split()[0]
    if shutil.which(executable) is None:
        fail(f"{executable} is not on PATH")
    environment = dict(os.environ, GLS_TOP=top, GLS_FILES=file_list, GLS_START=start_options,
                       GLS_PLUSARGS=plusargs)
    started = time.monotonic()
    try:
        result = subprocess.run(["bash", "-c", command], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as out:
            out.write(output)
        fail(f"The simulation ran out of time after {TIMEOUT_S} s, log in {log}")
    with open(log, "w") as out:
        out.write(result.stdout)
    print(f"  simulated in {time.monotonic() - started:.1f} s, log in {log}")
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"The simulator exited with {result.returncode}")
    return result.stdout
