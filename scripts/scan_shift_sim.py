#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist against its chain file."""

import argparse
import glob
import hashlib
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name)
                 for name in ("csi_memory_map.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv")]

# Patterns flushed through each chain after it has filled
FLUSH = 200

# The clock gate has a statetable that read_liberty leaves out, so its model
# is written here: a latch open while CLK is low, on ENA or SE.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"""


def read_chains(path):
    """(scan_in bit, flops, inversion at scan_out) of every chain."""
    chains = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "chain":
                match = re.fullmatch(r"scan_in\[(\d+)\]", fields[2])
                if not match or fields[3] != f"scan_out[{match.group(1)}]":
                    raise SystemExit(f"{path}: chain {fields[1]} runs from {fields[2]} to {fields[3]}")
                chains.append((int(match.group(1)), int(fields[4]), int(fields[6])))
    if not chains:
        raise SystemExit(f"{path}: no chains")
    return chains


def cell_models(work, netlists):
    """Kit cells from their Liberty functions, and the clock gates by hand."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libs = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"no single {group} {vt} library in {kit}: {found}")
            libs += found
    models = os.path.join(work, "cells.v")
    if not os.path.exists(models):
        script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
        subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], check=True)

    masters = set()
    for netlist in netlists:
        with open(netlist) as file:
            masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", file.read(), re.MULTILINE))
    extra_models = os.path.join(work, "extra_cells.v")
    with open(extra_models, "w") as file:
        for name in sorted(masters):
            if name.startswith("ICG"):
                file.write(CLOCK_GATE.format(name=name))
            elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
                file.write(f"module {name};\nendmodule\n")
    return [models, extra_models]


def verilate(work, top, sources, defines, threads):
    """Verilator model of a testbench, rebuilt when a source changes."""
    digest = hashlib.sha256(" ".join(defines).encode())
    for source in sources:
        with open(source, "rb") as file:
            digest.update(file.read())
    stamp = os.path.join(work, "model.sha256")
    binary = os.path.abspath(os.path.join(work, "model", top))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", top,
               "-j", str(threads), "--Mdir", os.path.join(work, "model"), "-o", top,
               "-CFLAGS", "-O1", *defines, *sources]
    with open(os.path.join(work, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"verilator failed, see {log.name}")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    return binary


def build(work, level, netlists, chains, cycles, threads):
    """Scan shift testbench on the level's netlists."""
    sources = cell_models(work, netlists) + MEMORY_MODELS + netlists + [TESTBENCH]
    defines = [f"-DCHAINS={chains}", f"-DCYCLES={cycles}"]
    if level == "csi_tracker":
        defines.append("-DTRACKER")
    return verilate(work, "scan_shift_tb", sources, defines, threads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("csi_partition", "csi_tracker"))
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, and of each hardened block below it")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--work", required=True, help="directory for the model and results")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    width = 8 if args.level == "csi_partition" else 32
    if sorted(bit for bit, _, _ in chains) != list(range(width)):
        raise SystemExit(f"{args.chains}: chains on scan_in bits {sorted(b for b, _, _ in chains)}, "
                         f"expected 0 to {width - 1}")
    cycles = max(length for _, length, _ in chains) + FLUSH
    binary = build(args.work, args.level, args.netlist, width, cycles, args.threads)

    # Random pattern, one bit per chain and cycle
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.hex"))
    result_file = os.path.abspath(os.path.join(args.work, "result.hex"))
    with open(pattern_file, "w") as file:
        file.writelines(f"{word:0{width // 4}x}\n" for word in pattern)
    if os.path.exists(result_file):
        os.remove(result_file)
    run = subprocess.run([binary, f"+pattern={pattern_file}", f"+result={result_file}"],
                         capture_output=True, text=True, cwd=args.work)
    if run.returncode or not os.path.exists(result_file):
        print(run.stdout + run.stderr)
        raise SystemExit("simulation failed")
    with open(result_file) as file:
        result = [int(line, 16) for line in file if line.strip()]
    if len(result) != cycles:
        raise SystemExit(f"{len(result)} cycles recorded, {cycles} expected")

    # scan_out at cycle t is the bit driven L cycles before, inverted once per
    # inverting scan cell on the way
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'checked':>7} {'errors':>6}")
    for bit, length, inverted in sorted(chains):
        errors = 0
        first = None
        for cycle in range(length, cycles):
            expected = ((pattern[cycle - length] >> bit) & 1) ^ inverted
            if (result[cycle] >> bit) & 1 != expected:
                errors += 1
                first = cycle if first is None else first
        print(f"{bit:>5} {length:>6} {inverted:>8} {cycles - length:>7} {errors:>6}"
              + (f"  first at cycle {first}" if errors else ""))
        failures += errors > 0
    print(f"scan shift of {args.level}: {len(chains) - failures} of {len(chains)} chains flush correctly")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
