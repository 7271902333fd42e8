#!/usr/bin/env python3
"""Memory BIST through the TAP on the gate-level netlists of the tracker and its partitions."""

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift_sim import MEMORY_MODELS, ROOT, cell_models, verilate

TESTBENCH = os.path.join(ROOT, "tests", "gate", "bist_tap_tb.sv")
TAP_DRIVER = os.path.join(ROOT, "tb", "csi_tap_driver.sv")
MEMORIES = 14

# One fault run per BIST engine, so that each engine's fail output is the only
# one that can set FAIL. Both memory kinds and both stuck values are covered.
FAULT_RUNS = [
    ["0,5,0,1"],
    ["4,37,60,1"],
    ["8,200,3,0"],
    ["9,127,63,0"],
    ["13,255,31,1"],
]

# Memory read in the clean run
DIAG_MEMORY = 7


def parse_fault(text):
    fields = text.split(",")
    if len(fields) != 4 or not all(field.isdigit() for field in fields):
        raise argparse.ArgumentTypeError(f"{text} is not MEM,ADDR,BIT,VALUE")
    memory = int(fields[0])
    if memory >= MEMORIES:
        raise argparse.ArgumentTypeError(f"{text}: no memory {memory}")
    return text


def simulate(binary, work, name, plusargs, timeout):
    """One run of the testbench, its output kept in NAME.log."""
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+1", *plusargs]
    start = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, cwd=work, timeout=timeout)
        code, output = run.returncode, run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        code = None
        output = (expired.stdout or b"").decode(errors="replace") + (expired.stderr or b"").decode(errors="replace")
    seconds = time.monotonic() - start
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return code, output, seconds


def check(code, output, faults, diag_memory):
    """Problems with one run's output, checked apart from the testbench's own verdict."""
    problems = []
    if code is None:
        problems.append("time-out")
    elif code != 0:
        problems.append(f"exit code {code}")
    for when in ("after trst_n", "by instruction"):
        if not re.search(rf"^IDCODE 0x1c5a0001 {when}$", output, re.MULTILINE):
            problems.append(f"no IDCODE 0x1c5a0001 {when}")

    status = re.search(r"^BIST_STATUS 0x([0-9a-f]{8}) after (\d+) polls", output, re.MULTILINE)
    expected_flags = sum(1 << int(fault.split(",")[0]) for fault in faults)
    if not status:
        problems.append("no BIST_STATUS line")
    else:
        value = int(status.group(1), 16)
        if value & 1 != 1:
            problems.append("DONE not set")
        if (value >> 1) & 1 != (expected_flags != 0):
            problems.append(f"FAIL is {(value >> 1) & 1}")
        if (value >> 2) & 0x3fff != expected_flags:
            problems.append(f"memory fail flags {(value >> 2) & 0x3fff:014b}, expected {expected_flags:014b}")
    if not re.search(r"^BIST cycles \d+$", output, re.MULTILINE):
        problems.append("no BIST cycles line")

    diag_memories = sorted({int(fault.split(",")[0]) for fault in faults}) or [diag_memory]
    for memory in diag_memories:
        if not re.search(rf"^BIST_DIAG memory {memory}: valid 1, fail {int(bool(faults))},", output, re.MULTILINE):
            problems.append(f"no valid BIST_DIAG line of memory {memory}")
    for fault in faults:
        memory, address, bit, _ = (int(field) for field in fault.split(","))
        line = re.search(rf"^BIST_DIAG memory {memory}: .* bits 0x([0-9a-f]{{16}}), address (\d+),", output, re.MULTILINE)
        if line and (int(line.group(1), 16) != 1 << bit or int(line.group(2)) != address):
            problems.append(f"BIST_DIAG of memory {memory} does not show address {address} bit {bit}")

    if not re.search(r"^BIST through the TAP: PASS", output, re.MULTILINE):
        problems.append("no PASS line from the testbench")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the top, and of each hardened block below it")
    parser.add_argument("--work", required=True, help="directory for the model and results")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--fault", action="append", type=parse_fault,
                        help="stuck bit MEM,ADDR,BIT,VALUE, one per memory, for a single fault run "
                             "in place of the default one per engine")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds allowed for each run")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            raise SystemExit(f"no netlist {netlist}")

    start = time.monotonic()
    sources = cell_models(work, args.netlist) + MEMORY_MODELS + args.netlist + [TAP_DRIVER, TESTBENCH]
    binary = verilate(work, "bist_tap_tb", sources, [], args.threads)
    print(f"model: {binary}, {time.monotonic() - start:.0f} s to build or find")

    # Every fault is injected into the models and expected by the testbench
    runs = {"clean": ([f"+diag_memory={DIAG_MEMORY}"], [])}
    for faults in [args.fault] if args.fault else FAULT_RUNS:
        name = "fault" + "_".join(fault.split(",")[0] for fault in faults)
        runs[name] = ([f"+memfault{k}={fault}" for k, fault in enumerate(faults)]
                      + [f"+expect{k}={fault}" for k, fault in enumerate(faults)], faults)
    failures = 0
    for name, (plusargs, expected) in runs.items():
        code, output, seconds = simulate(binary, work, name, plusargs, args.timeout)
        problems = check(code, output, expected, DIAG_MEMORY)
        cycles = re.search(r"^BIST cycles (\d+)$", output, re.MULTILINE)
        print(f"{name} run: {'FAIL' if problems else 'PASS'} in {seconds:.0f} s, "
              f"BIST cycles {cycles.group(1) if cycles else 'not seen'}, log {os.path.join(work, name + '.log')}")
        for line in output.splitlines():
            if line.startswith(("BIST_STATUS", "BIST_DIAG", "ERROR", "BIST through")):
                print(f"    {line}")
        for problem in problems:
            print(f"    problem: {problem}")
        failures += bool(problems)
    print(f"gate-level BIST through the TAP: {len(runs) - failures} of {len(runs)} runs pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
