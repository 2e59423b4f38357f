#!/usr/bin/env python3
"""Four-state reset check of mdu in Icarus Verilog, on the RTL or on a gate netlist."""

import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
MACRO_MODEL = os.path.join(PROJECT, "model", "fakeregfile_64x64.sv")
BENCH = os.path.join(PROJECT, "tb", "four_state_tb.sv")
TOP = "four_state_tb"
VERDICT = re.compile(r"^FOUR_STATE (PASS|FAIL \d+)$", re.M)

# broken RTL copy
BROKEN_OUTPUT = "mbist_done"
BROKEN_FILE = "rtl/mdu_mbist.sv"
BROKEN_OLD = "    if (!rst_n || start) begin\n      mbist_done <= 1'b0;\n"
BROKEN_NEW = "    if (start) begin\n      mbist_done <= 1'b0;\n"

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"four_state: {message}")
    sys.exit(1)


def rtl_files():
    with open(os.path.join(PROJECT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(PROJECT, name) for name in design["files"]]
    includes = [os.path.join(PROJECT, name) for name in design.get("inc", [])]
    return files, includes


def kit_libraries():
    libraries = sorted(glob.glob(os.path.join(CELL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    if not libraries:
        fail(f"no RVT cell models in {CELL_DIR}")
    return libraries + [os.path.join(CELL_DIR, "empty.v")]


def cell_models(netlist, libraries, work):
    """Check that every cell of the netlist has a model and write the ones the kit lacks."""
    with open(netlist) as handle:
        used = set(match.group(1) for match in CELL.finditer(handle.read()))
    text = "".join(open(path).read() for path in libraries)
    rvt = {match.group(1): match.group(0)
           for match in re.finditer(r"^module (\w+_ASAP7_75t_R)\b.*?^endmodule", text, re.M | re.S)}

    # The kit has Verilog for its RVT cells only. LVT and SLVT cells have the
    # same function, so their models are the RVT ones renamed.
    renamed = []
    missing = []
    for name in sorted(used):
        base, suffix = name.rsplit("_", 1)
        rvt_name = f"{base}_R"
        if suffix == "R" and name in rvt:
            continue
        if suffix in ("L", "SL") and rvt_name in rvt:
            renamed.append(rvt[rvt_name].replace(rvt_name, name, 1))
        else:
            missing.append(name)
    if missing:
        fail(f"no model for {' '.join(missing)}")

    path = os.path.join(work, "cells_renamed.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        handle.write("\n\n".join(renamed))
        handle.write("\n`endcelldefine\n")
    print(f"four_state: {len(used)} cell types, {len(renamed)} modelled by renamed RVT cells")
    return path


def break_rtl(files, work):
    """Copy the RTL file that resets BROKEN_OUTPUT with that reset removed."""
    source = os.path.join(PROJECT, BROKEN_FILE)
    text = open(source).read()
    count = text.count(BROKEN_OLD)
    if count != 1:
        fail(f"expected one reset of {BROKEN_OUTPUT} in {BROKEN_FILE}, found {count}")
    copy = os.path.join(work, os.path.basename(BROKEN_FILE))
    with open(copy, "w") as handle:
        handle.write(text.replace(BROKEN_OLD, BROKEN_NEW))
    print(f"four_state: {BROKEN_FILE} copied to {copy} without the reset of {BROKEN_OUTPUT}")
    return [copy if path == source else path for path in files]


def break_netlist(netlist, work):
    """Tie D of the flop behind BROKEN_OUTPUT to 1'bx, so the flop never leaves X."""
    text = open(netlist).read()
    drivers = {}
    for match in CELL.finditer(text):
        for pin, net in PIN.findall(match.group(3)):
            if pin in OUTPUT_PINS:
                drivers[net] = match

    net = BROKEN_OUTPUT
    while True:
        if net not in drivers:
            fail(f"no cell drives {net} in {netlist}")
        match = drivers[net]
        cell = match.group(1)
        pins = dict(PIN.findall(match.group(3)))
        if cell.startswith(("DFF", "SDF")):
            break
        if not cell.startswith(("INV", "BUF")) or "A" not in pins:
            fail(f"{BROKEN_OUTPUT} reaches {cell} {match.group(2)} before a flop")
        net = pins["A"]

    instance, count = re.subn(r"\.D\([^()]*\)", ".D(1'bx)", match.group(0))
    if count != 1:
        fail(f"no D pin on {match.group(2)}")
    copy = os.path.join(work, "broken_" + os.path.basename(netlist))
    with open(copy, "w") as handle:
        handle.write(text[:match.start()] + instance + text[match.end():])
    print(f"four_state: D of {match.group(2).strip()} ({BROKEN_OUTPUT}) tied to 1'bx in {copy}")
    return copy


def run(command, log_path, timeout):
    """Run a tool into its log and return its exit code, or None after a time-out."""
    # iverilog runs its preprocessor and compiler as child processes, so a
    # time-out ends the whole process group.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def simulate(sources, includes, libraries, work, timeout):
    """Compile and run the bench, and return its verdict."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in sources + libraries:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"four_state: {shutil.which('iverilog')}, {version[0] if version else 'no version'}")

    image = os.path.join(work, "four_state.vvp")
    compile_log = os.path.join(work, "iverilog.log")
    command = ["iverilog", "-g2012", "-s", TOP, "-o", image]
    command += [f"-I{path}" for path in includes]
    command += sources
    for path in libraries:
        command += ["-l", path]
    start = time.monotonic()
    code = run(command, compile_log, timeout)
    compile_seconds = time.monotonic() - start
    if code is None:
        fail(f"iverilog ran over {timeout} s, see {compile_log}")
    if code != 0:
        errors = [line for line in open(compile_log) if "error" in line.lower()]
        print("".join(errors[:20]), end="")
        fail(f"iverilog failed, see {compile_log}")

    run_log = os.path.join(work, "vvp.log")
    start = time.monotonic()
    code = run(["vvp", "-n", image], run_log, timeout)
    run_seconds = time.monotonic() - start
    if code is None:
        fail(f"vvp ran over {timeout} s, see {run_log}")

    output = open(run_log).read()
    print(output, end="")
    print(f"four_state: compile {compile_seconds:.1f} s, simulation {run_seconds:.1f} s")
    verdicts = VERDICT.findall(output)
    if len(verdicts) != 1:
        fail(f"expected one FOUR_STATE line in {run_log}, found {len(verdicts)}")
    if code != 0:
        fail(f"vvp exited with {code}")
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate netlist of mdu instead of the RTL")
    parser.add_argument("--work", help="work folder, by default under build/four_state")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    parser.add_argument("--broken", action="store_true",
                        help=f"break the reset of {BROKEN_OUTPUT} in a copy and expect the check to fail")
    args = parser.parse_args()

    name = "rtl"
    if args.netlist:
        name = os.path.splitext(os.path.basename(args.netlist))[0]
    if args.broken:
        name += "_broken"
    work = os.path.abspath(args.work or os.path.join(PROJECT, "build", "four_state", name))
    os.makedirs(work, exist_ok=True)

    libraries = kit_libraries()
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail(f"missing file {netlist}")
        includes = []
        if args.broken:
            netlist = break_netlist(netlist, work)
        sources = [BENCH, netlist, MACRO_MODEL, cell_models(netlist, libraries, work)]
    else:
        files, includes = rtl_files()
        if args.broken:
            files = break_rtl(files, work)
        sources = [BENCH] + files + [MACRO_MODEL]

    verdict = simulate(sources, includes, libraries, work, args.timeout)
    if not args.broken:
        sys.exit(0 if verdict == "PASS" else 1)
    if verdict == "PASS":
        fail("the broken copy passed")
    print("four_state: broken copy failed as expected")


if __name__ == "__main__":
    main()
