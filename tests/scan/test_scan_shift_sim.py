#!/usr/bin/env python3
"""scripts/scan_shift_sim.py on a level's chain file and on copies with one chain misstated."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SIMULATION = os.path.join(ROOT, "scripts", "scan_shift_sim.py")


def run(args, chains):
    command = [sys.executable, SIMULATION, "--level", args.level, "--chains", chains, "--work", args.work]
    for netlist in args.netlist:
        command += ["--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def misstate(source, target, change):
    """Copy of the chain file with chain 0's header changed."""
    with open(source) as file:
        lines = file.readlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["chain", "0"]:
            lines[index] = " ".join(change(fields)) + "\n"
            break
    with open(target, "w") as file:
        file.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    code, output = run(args, args.chains)
    print(output.splitlines()[-1])
    if code != 0:
        print(output)
        raise SystemExit("the chain file as written should flush")

    # One flop more than the netlist has, then the wrong inversion
    cases = {
        "length": lambda f: f[:4] + [str(int(f[4]) + 1), f[5], str(1 - int(f[6]))],
        "inversion": lambda f: f[:6] + [str(1 - int(f[6]))],
    }
    for name, change in cases.items():
        target = os.path.join(args.work, f"chains_bad_{name}.txt")
        misstate(args.chains, target, change)
        code, output = run(args, target)
        if code == 0 or not re.search(r"^\s+0\s.*first at cycle", output, re.MULTILINE):
            print(output)
            raise SystemExit(f"a chain file with the wrong {name} of chain 0 should fail")
        print(f"wrong {name} of chain 0: failed as expected")


if __name__ == "__main__":
    main()
