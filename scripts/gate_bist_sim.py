#!/usr/bin/env python3
"""Memory BIST through the TAP on the gate-level netlists of the tracker and its partitions."""

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift_sim import MEMORY_MODELS, ROOT, cell_models, verilate

sys.path.insert(0, os.path.join(ROOT, "model"))

import csi_model  # noqa: E402
from gen_cases import BIST_FAULTS  # noqa: E402

TESTBENCH = os.path.join(ROOT, "tests", "gate", "bist_tap_tb.sv")
TAP_DRIVER = os.path.join(ROOT, "tb", "csi_tap_driver.sv")
CASE_DIR = os.path.join(ROOT, "tests", "cases", "bist")
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
MEMORIES = 14
CASE_SKIPS = (0, 1, 9)

# One fault run per BIST engine, so that each engine's fail output is the only
# one that can set FAIL. Both memory kinds and both stuck values are covered.
FAULT_RUNS = [
    ["0,5,0,1"],
    ["4,37,60,1"],
    ["8,200,3,0"],
    ["9,127,63,0"],
    ["13,255,31,1"],
]

# The stuck bits of the bench's bist case, each in a run of its own, and all
# of them in one run read with SKIP 0, 1 and 9 against the case's files
CASE_FAULTS = [f"{memory},{address},{bit},{value}"
               for memory in sorted(BIST_FAULTS) for address, bit, value in BIST_FAULTS[memory]]

# The run that the interface description's worked example must match, scan by scan
EXAMPLE_FAULT = "12,255,62,0"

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


def faults_by_memory(faults):
    found = {}
    for fault in faults:
        memory, address, bit, value = (int(field) for field in fault.split(","))
        found.setdefault(memory, []).append((address, bit, value))
    return found


def read_hex(path):
    """Words of a $readmemh file, comments left out."""
    with open(path) as file:
        return [int(line.split("//")[0], 16) for line in file if line.split("//")[0].strip()]


def read_case(case_dir):
    """BIST_STATUS bits 15:0 and the diagnosis words by SKIP from a case directory."""
    status = read_hex(os.path.join(case_dir, "status.hex"))
    words = {skip: read_hex(os.path.join(case_dir, f"diag_skip{skip}.hex")) for skip in CASE_SKIPS}
    if len(status) != 1 or any(len(lines) != MEMORIES for lines in words.values()):
        raise SystemExit(f"{case_dir}: expected one status and {MEMORIES} diagnoses per SKIP")
    return status[0], words


def literal_blocks(path):
    """Lines of each literal block of a reStructuredText file."""
    blocks = []
    indent = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if indent is not None:
                if not line.strip() or len(line) - len(line.lstrip()) > indent:
                    blocks[-1].append(line)
                    continue
                indent = None
            if line.rstrip().endswith("::") or line.lstrip().startswith(".. code-block::"):
                indent = len(line) - len(line.lstrip())
                blocks.append([])
    return blocks


def read_example(path):
    """Scans of the worked example as (idle, tck, tdi, tdo, times), from its literal block.

    A scan is a line ending in "IDLE + TCK tck" and optionally ", N times",
    followed by TDI and TDO lines of bits whose continuation lines hold bits
    alone. Spaces between bits are ignored, and a scan without a TDI line
    shifts in zeros. Exactly one literal block may hold scans.
    """
    heading = re.compile(r"^\s+\S.*?\s(\d+) \+ (\d+) tck(?:, (\d+) times)?\s*$")
    bits = re.compile(r"^\s+(TDI|TDO)\s+([01][01 ]*)$")
    more = re.compile(r"^\s+([01][01 ]*)$")
    found = []
    for block in literal_blocks(path):
        scans = []
        field = None
        for line in block:
            if match := heading.match(line):
                scans.append({"idle": int(match.group(1)), "tck": int(match.group(2)),
                              "times": int(match.group(3) or 1), "TDI": None, "TDO": ""})
                field = None
            elif scans and (match := bits.match(line)):
                field = match.group(1)
                scans[-1][field] = match.group(2).replace(" ", "")
            elif scans and field and (match := more.match(line)):
                scans[-1][field] += match.group(1).replace(" ", "")
            else:
                field = None
        if scans:
            found.append(scans)
    if len(found) != 1:
        return None
    return [(scan["idle"], scan["tck"], scan["TDI"] if scan["TDI"] is not None else "0" * len(scan["TDO"]),
             scan["TDO"], scan["times"]) for scan in found[0]]


def read_trace(output):
    """Traced scans of a run as (idle, tck, tdi, tdo, times), repeats of one scan counted."""
    scans = []
    for match in re.finditer(r"^TAP scan .*?: idle (\d+), (\d+) tck, tdi ([01x]*), tdo ([01x]*)$", output, re.MULTILINE):
        scan = (int(match.group(1)), int(match.group(2)), match.group(3), match.group(4))
        if scans and scans[-1][:4] == scan:
            scans[-1] = scan + (scans[-1][4] + 1,)
        else:
            scans.append(scan + (1,))
    return scans


def compare_example(output, example_doc):
    """Problems found comparing a run's traced scans with the worked example."""
    documented = read_example(example_doc)
    traced = read_trace(output)
    if not documented:
        return [f"no single literal block of scans in {example_doc}"]
    if not traced:
        return ["no traced TAP scans"]
    names = ("idle cycles", "tck cycles", "TDI", "TDO", "repeats")
    for index, (doc_scan, run_scan) in enumerate(zip(documented, traced)):
        for name, doc_value, run_value in zip(names, doc_scan, run_scan):
            if doc_value == run_value:
                continue
            if name in ("TDI", "TDO") and len(doc_value) == len(run_value):
                place = next(k for k, (a, b) in enumerate(zip(doc_value, run_value)) if a != b)
                return [f"worked example, scan {index + 1}: {name} bit {place} is {doc_value[place]} "
                        f"in the document, {run_value[place]} simulated"]
            return [f"worked example, scan {index + 1}: {name} {doc_value} in the document, {run_value} simulated"]
    if len(documented) != len(traced):
        return [f"worked example has {len(documented)} scans, the run {len(traced)}"]
    return []


def check(code, output, faults, diag_memory, case_dir=None, example_doc=None):
    """Problems with one run's output, checked apart from the testbench's own verdict.

    Every diagnosis word read is compared with the reference model's for the
    run's faults, and in a case run also with the case's files.
    """
    problems = []
    if code is None:
        problems.append("time-out")
    elif code != 0:
        problems.append(f"exit code {code}")
    for when in ("after trst_n", "by instruction"):
        if not re.search(rf"^IDCODE 0x1c5a0001 {when}$", output, re.MULTILINE):
            problems.append(f"no IDCODE 0x1c5a0001 {when}")

    by_memory = faults_by_memory(faults)
    expected_flags = sum(1 << memory for memory in by_memory)
    skips = CASE_SKIPS if case_dir else (0,)
    case_status, case_words = read_case(case_dir) if case_dir else (None, None)

    # status, one run per SKIP
    statuses = {int(match.group(2)): int(match.group(1), 16) for match in
                re.finditer(r"^BIST_STATUS 0x([0-9a-f]{8}) after \d+ polls, skip (\d+):", output, re.MULTILINE)}
    cycles = set()
    for skip in skips:
        if skip not in statuses:
            problems.append(f"no BIST_STATUS line with SKIP {skip}")
            continue
        value = statuses[skip]
        cycles.add(value >> 16)
        if value & 1 != 1:
            problems.append(f"DONE not set with SKIP {skip}")
        if (value >> 1) & 1 != (expected_flags != 0):
            problems.append(f"FAIL is {(value >> 1) & 1} with SKIP {skip}")
        if (value >> 2) & 0x3fff != expected_flags:
            problems.append(f"memory fail flags {(value >> 2) & 0x3fff:014b} with SKIP {skip}, expected {expected_flags:014b}")
        if case_dir and value & 0xffff != case_status:
            problems.append(f"BIST_STATUS bits 15:0 0x{value & 0xffff:04x} with SKIP {skip}, case file 0x{case_status:04x}")
    if not re.search(r"^BIST cycles \d+$", output, re.MULTILINE):
        problems.append("no BIST cycles line")
    if len(cycles) > 1:
        problems.append(f"BIST cycles differ between runs: {sorted(cycles)}")

    # diagnosis words
    words = {}
    for match in re.finditer(r"^BIST_DIAG word memory (\d+) skip (\d+): ([0-9a-fx]{38})$", output, re.MULTILINE):
        words[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    if case_dir:
        wanted = [(memory, skip) for skip in skips for memory in range(MEMORIES)
                  if skip != 9 or (case_status >> (2 + memory)) & 1]
    else:
        wanted = [(memory, 0) for memory in (sorted(by_memory) or [diag_memory])]
    for memory, skip in wanted:
        if not re.search(rf"^BIST_DIAG memory {memory}: valid 1,", output, re.MULTILINE):
            problems.append(f"no valid BIST_DIAG line of memory {memory}")
        if (memory, skip) not in words:
            problems.append(f"no diagnosis word of memory {memory} with SKIP {skip}")
            continue
        word = words[(memory, skip)]
        model = csi_model.bist_diagnosis(csi_model.MEMORY_DEPTHS[memory], by_memory.get(memory, []), skip)
        if word != f"{model:038x}":
            problems.append(f"diagnosis of memory {memory} with SKIP {skip} is {word}, the model gives {model:038x}")
        if case_dir and word != f"{case_words[skip][memory]:038x}":
            problems.append(f"diagnosis of memory {memory} with SKIP {skip} is {word}, "
                            f"diag_skip{skip}.hex gives {case_words[skip][memory]:038x}")

    if example_doc:
        problems += compare_example(output, example_doc)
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
                             "in place of the default runs")
    parser.add_argument("--case-dir", default=CASE_DIR, help="expected status and diagnoses of the case run")
    parser.add_argument("--example-doc", default=INTERFACE, help="document holding the worked example")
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
    # or by the case's files. Each run is (plusargs, faults, case directory, example document).
    def injected(faults):
        return [f"+memfault{k}={fault}" for k, fault in enumerate(faults)]

    runs = {"clean": ([f"+diag_memory={DIAG_MEMORY}"], [], None, None)}
    fault_runs = [args.fault] if args.fault else FAULT_RUNS
    for faults in fault_runs:
        name = "fault" + "_".join(fault.split(",")[0] for fault in faults)
        runs[name] = (injected(faults) + [f"+expect{k}={fault}" for k, fault in enumerate(faults)], faults, None, None)
    if not args.fault:
        for fault in CASE_FAULTS:
            example = args.example_doc if fault == EXAMPLE_FAULT else None
            runs["case_" + fault.replace(",", "_")] = (injected([fault]) + [f"+expect0={fault}"], [fault], None, example)
        case_dir = os.path.abspath(args.case_dir)
        runs["case_all"] = (injected(CASE_FAULTS) + [f"+case={case_dir}", "+limit_us=1000"], CASE_FAULTS, case_dir, None)

    failures = 0
    for name, (plusargs, expected, case_dir, example) in runs.items():
        code, output, seconds = simulate(binary, work, name, plusargs, args.timeout)
        problems = check(code, output, expected, DIAG_MEMORY, case_dir, example)
        cycles = re.search(r"^BIST cycles (\d+)$", output, re.MULTILINE)
        print(f"{name} run: {'FAIL' if problems else 'PASS'} in {seconds:.0f} s, "
              f"BIST cycles {cycles.group(1) if cycles else 'not seen'}, log {os.path.join(work, name + '.log')}")
        for line in output.splitlines():
            if line.startswith(("BIST_STATUS", "BIST_DIAG memory", "ERROR", "BIST through")):
                print(f"    {line}")
        if example:
            print(f"    worked example of {os.path.relpath(example, ROOT)}: "
                  f"{len(read_example(example) or [])} scans compared with the run's trace")
        for problem in problems:
            print(f"    problem: {problem}")
        failures += bool(problems)
    if args.fault:
        print("worked example not compared: --fault replaces the run that it documents")
    print(f"gate-level BIST through the TAP: {len(runs) - failures} of {len(runs)} runs pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
