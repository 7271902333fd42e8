#!/usr/bin/env python3
"""scripts/scan_shift_sim.py on a level's chain file and STIL file, and on copies with one chain misstated."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SIMULATION = os.path.join(ROOT, "scripts", "scan_shift_sim.py")


def run(args, chains, option="--chains"):
    # The chain file and the STIL file build different models, so each keeps its own
    work = os.path.join(args.work, option.strip("-"))
    command = [sys.executable, SIMULATION, "--level", args.level, option, chains, "--work", work]
    for netlist in args.netlist:
        command += ["--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def break_stil(source, target, chain, change):
    """Copy of the STIL file with the cell lines of one chain changed."""
    with open(source) as file:
        lines = file.read().split("\n")
    start = lines.index(f'    ScanChain "chain{chain}" {{')
    end = lines.index("    }", start)
    cells = [index for index in range(start, end)
             if lines[index].startswith("            ") and not lines[index].strip().startswith("//")]
    change(lines, cells)
    with open(target, "w") as file:
        file.write("\n".join(lines))


def swap_cells(lines, cells):
    first, second = cells[10], cells[20]
    name_first = re.search(r'"[^"]*"', lines[first]).group(0)
    name_second = re.search(r'"[^"]*"', lines[second]).group(0)
    lines[first] = lines[first].replace(name_first, name_second)
    lines[second] = lines[second].replace(name_second, name_first)


def flip_mark(lines, cells):
    line = lines[cells[30]]
    lines[cells[30]] = line.replace("! ", "", 1) if "! " in line else line.replace('"', '! "', 1)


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
    parser.add_argument("--stil", help="STIL file of the level, run as is and with one chain broken")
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

    # The STIL file as written, then with two cells of chain 0 swapped and
    # one inversion mark of chain 1 flipped
    if args.stil:
        code, output = run(args, args.stil, "--stil")
        print(output.splitlines()[-1])
        if code != 0:
            print(output)
            raise SystemExit("the STIL file as written should flush")
        for name, chain, change in (("cells swapped", 0, swap_cells), ("inversion mark flipped", 1, flip_mark)):
            target = os.path.join(args.work, f"bad_{chain}.stil")
            break_stil(args.stil, target, chain, change)
            code, output = run(args, target, "--stil")
            if code == 0 or not re.search(rf"^\s+{chain}\s.*first wrong cell", output, re.MULTILINE):
                print(output)
                raise SystemExit(f"a STIL file with {name} in chain {chain} should fail")
            print(f"STIL file with {name} in chain {chain}: failed as expected")


if __name__ == "__main__":
    main()
