#!/usr/bin/env python3
"""scripts/gate_bist_sim.py on the given netlists, then on runs, and optionally a netlist, that must fail."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SIMULATION = os.path.join(ROOT, "scripts", "gate_bist_sim.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from gate_bist_sim import CASE_DIR, CASE_FAULTS, DIAG_MEMORY, EXAMPLE_FAULT, INTERFACE, check, simulate  # noqa: E402

FAULT = "4,37,60,1"

# runs that see only u_part2's memories fail, so that its bist_fail alone sets FAIL
PART2_RUNS = ["fault8"] + ["case_" + fault.replace(",", "_") for fault in CASE_FAULTS if fault.split(",")[0] in ("6", "7", "8")]


def run_script(netlists, work, threads):
    command = [sys.executable, SIMULATION, "--work", work, "--threads", str(threads)]
    for netlist in netlists:
        command += ["--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def cut_bist_fail(source, target, partition):
    """Copy of the top netlist with u_partN's bist_fail output tied low at the top."""
    with open(source) as file:
        text = file.read()
    instance = re.search(rf"^\s*csi_partition\s+u_part{partition}\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not instance:
        raise SystemExit(f"{source}: no instance u_part{partition}")
    port = re.search(r"\.bist_fail\s*\(\s*(\\\S+ |\w+(?:\[\d+\])?)\s*\)", instance.group(0))
    if not port:
        raise SystemExit(f"{source}: u_part{partition} has no connected bist_fail")
    body = instance.group(0).replace(port.group(0), ".bist_fail()")
    text = text[:instance.start()] + body + text[instance.end():]
    top = re.search(r"^module\s+csi_tracker\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    end = top.end() - len("endmodule")
    text = text[:end] + f"  assign {port.group(1).rstrip()} = 1'b0;\n" + text[end:]
    with open(target, "w") as file:
        file.write(text)


def flip_case(target):
    """Copy of the bist case with bit 73 (the address) of memory 12's SKIP 0 diagnosis inverted."""
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(CASE_DIR):
        with open(os.path.join(CASE_DIR, name)) as file:
            lines = file.read().splitlines()
        if name == "diag_skip0.hex":
            index = 1 + 12
            lines[index] = f"{int(lines[index], 16) ^ (1 << 73):038x}"
        with open(os.path.join(target, name), "w") as file:
            file.write("\n".join(lines) + "\n")


def flip_example(target):
    """Copy of the interface description with the first TDO bit of the address in the example inverted."""
    with open(INTERFACE) as file:
        text = file.read()
    old = "           11111111 010 0\n"
    if text.count(old) != 1:
        raise SystemExit(f"{INTERFACE}: the example's address line is not there once")
    with open(target, "w") as file:
        file.write(text.replace(old, "           01111111 010 0\n"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the top first, then of the partition")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--broken-netlist", action="store_true",
                        help="also build and run a top netlist with u_part2's bist_fail tied low (a second full build)")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    failures = 0

    code, output = run_script(args.netlist, work, args.threads)
    print(output.splitlines()[-1] if output.strip() else "no output")
    if code != 0:
        print(output)
        raise SystemExit("the netlists as written should pass")

    # Runs of the same model that must fail
    binary = os.path.join(work, "model", "bist_tap_tb")
    cases = {
        "fault expected, none injected": ([f"+expect0={FAULT}"], [FAULT], None),
        "fault injected, none expected": ([f"+memfault0={FAULT}", f"+diag_memory={DIAG_MEMORY}"], [], None),
        "fault expected in the wrong memory": ([f"+memfault0={FAULT}", "+expect0=5,37,60,1"], ["5,37,60,1"], None),
        "testbench time-out": ([f"+diag_memory={DIAG_MEMORY}", "+limit_us=5"], [], None),
        "wall-clock time-out": ([f"+diag_memory={DIAG_MEMORY}"], [], 0.5),
    }
    for name, (plusargs, faults, timeout) in cases.items():
        code, output, _ = simulate(binary, work, "bad", plusargs, timeout or 600.0)
        problems = check(code, output, faults, DIAG_MEMORY)
        if code == 0 or not problems:
            print(output)
            print(f"{name}: passed, should fail")
            failures += 1
        else:
            print(f"{name}: failed as expected ({problems[0]})")

    # A wrong expected diagnosis, found by the testbench and by the script
    bad_case = os.path.join(work, "bad_case")
    flip_case(bad_case)
    plusargs = [f"+memfault{k}={fault}" for k, fault in enumerate(CASE_FAULTS)] + [f"+case={bad_case}", "+limit_us=1000"]
    code, output, _ = simulate(binary, work, "bad_case", plusargs, 1800.0)
    problems = check(code, output, CASE_FAULTS, DIAG_MEMORY, bad_case)
    testbench_saw = "ERROR" in output and "BIST_DIAG of memory 12 with SKIP 0" in output
    script_saw = any("diag_skip0.hex" in problem and "memory 12" in problem for problem in problems)
    if code == 0 or not testbench_saw or not script_saw:
        print(output)
        print(f"memory 12's address flipped in diag_skip0.hex: testbench {'failed' if testbench_saw else 'passed'}, "
              f"script {'failed' if script_saw else 'passed'}, both should fail")
        failures += 1
    else:
        print("memory 12's address flipped in diag_skip0.hex: failed as expected "
              f"({next(problem for problem in problems if 'diag_skip0.hex' in problem)})")

    # The worked example with one bit changed, and a document without it
    with open(os.path.join(work, "case_" + EXAMPLE_FAULT.replace(",", "_") + ".log")) as file:
        example_run = file.read()
    bad_doc = os.path.join(work, "bad_interface.rst")
    flip_example(bad_doc)
    for name, document in (("worked example with a TDO bit inverted", bad_doc),
                           ("document without a worked example", os.path.join(ROOT, "README.md"))):
        problems = check(0, example_run, [EXAMPLE_FAULT], DIAG_MEMORY, None, document)
        if not problems:
            print(f"{name}: passed, should fail")
            failures += 1
        else:
            print(f"{name}: failed as expected ({problems[0]})")
    if check(0, example_run, [EXAMPLE_FAULT], DIAG_MEMORY, None, INTERFACE):
        print("the example run against the interface description as written: failed, should pass")
        failures += 1

    # The clean run's output, read as if it were the fault run's
    with open(os.path.join(work, "clean.log")) as file:
        clean = file.read()
    problems = check(0, clean, [FAULT], DIAG_MEMORY)
    if not problems:
        print("clean output read as a fault run: passed, should fail")
        failures += 1
    else:
        print(f"clean output read as a fault run: failed as expected ({problems[0]})")

    if args.broken_netlist:
        broken_work = os.path.join(work, "broken")
        os.makedirs(broken_work, exist_ok=True)
        broken = os.path.join(broken_work, "top_bist_fail_cut.v")
        cut_bist_fail(args.netlist[0], broken, 2)
        code, output = run_script([broken] + args.netlist[1:], broken_work, args.threads)
        failed_runs = re.findall(r"^(\w+) run: FAIL", output, re.MULTILINE)
        if code == 0 or sorted(failed_runs) != sorted(PART2_RUNS) or "problem: FAIL is 0" not in output:
            print(output)
            print(f"top netlist with u_part2's bist_fail tied low: not failed in exactly the runs {', '.join(PART2_RUNS)}")
            failures += 1
        else:
            print(f"top netlist with u_part2's bist_fail tied low: runs {', '.join(PART2_RUNS)} failed as expected")

    print(f"gate BIST check on bad inputs: {failures} cases passed that should fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
