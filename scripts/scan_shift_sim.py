#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist against its chain file or STIL file."""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

import check_scan
import check_scan_enable
import write_stil

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MEMORY_MODELS = [os.path.join(ROOT, "tb", "models", name)
                 for name in ("csi_memory_map.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv")]

# Patterns flushed through each chain after it has filled
FLUSH = 200

# Vectors at the end of the run in which every scan flop of a STIL file is
# compared, so that a misplaced cell goes unseen with odds of 2^-32 at most
SNAPSHOTS = 32

# Inputs that the testbench ties, which the STIL file must hold the same in the shift
TESTBENCH_HELD = {
    "csi_partition": {"rst_n": "1", "scan_en": "1", "test_mode": "1"},
    "csi_tracker": {"rst_n": "1", "aresetn": "1", "tck": "0", "trst_n": "0", "scan_en": "1", "test_mode": "1"},
}
TESTBENCH_CLOCKS = {"csi_partition": ["clk"], "csi_tracker": ["clk", "aclk"]}

# Hardened blocks in the top's cell names
BLOCK_CELL = re.compile(r"^(u_part\d+)/(.+)$")

PROBE_GROUP = 1024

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


def read_stil(path, level):
    """Chains, cells and shift vector of a STIL file, checked against what the
    testbench can apply."""
    stil = write_stil.read_stil(path)
    chains = []
    for chain in stil["chains"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        if not match or chain["scan_out"] != f"scan_out[{match.group(1)}]":
            raise SystemExit(f"{path}: chain {chain['name']} runs from {chain['scan_in']} to {chain['scan_out']}")
        cells = list(zip(chain["cells"], chain["marks"]))
        chains.append((int(match.group(1)), chain["length"], chain["inversion"], cells))

    # The shift vector
    timing = stil["timing"]
    try:
        pulse = {actions["P"]: time for time, actions in timing["scan_clocks"]}
        force = [time for time, actions in timing["data_inputs"] if actions.get("0") == "D" and actions.get("1") == "U"]
        strobe = [time for time, actions in timing["all_outputs"]
                  if actions.get("L") == "L" and actions.get("H") == "H"]
        vector = {"PERIOD": timing["period"], "FORCE": force[0], "CLOCK_FALL": pulse["D"],
                  "STROBE": strobe[0], "CLOCK_RISE": pulse["U"]}
    except (KeyError, IndexError):
        raise SystemExit(f"{path}: no clock pulse, input force or output strobe in the shift timing")
    if vector["STROBE"] == vector["CLOCK_RISE"] or vector["FORCE"] == vector["CLOCK_RISE"]:
        raise SystemExit(f"{path}: strobe or force at the rising edge, which would race in the simulation")
    if not all(0 <= vector[name] < vector["PERIOD"] for name in vector if name != "PERIOD"):
        raise SystemExit(f"{path}: shift events outside the period")

    # Clocks and held inputs as the testbench has them
    if sorted(stil["groups"].get("scan_clocks", [])) != sorted(TESTBENCH_CLOCKS[level]):
        raise SystemExit(f"{path}: scan clocks {stil['groups'].get('scan_clocks')}, the testbench pulses "
                         f"{TESTBENCH_CLOCKS[level]}")
    for port, value in TESTBENCH_HELD[level].items():
        if stil["held"].get(port) != value:
            raise SystemExit(f"{path}: load_unload holds {port} at {stil['held'].get(port)}, "
                             f"the testbench at {value}")
    return chains, vector


def compare_chain_file(path, chains):
    """The chain file against the STIL chains: ports, lengths, inversions,
    cell order and marks."""
    _, file_chains, _ = check_scan.read_chains(path)
    errors = []
    if len(file_chains) != len(chains):
        errors.append(f"{len(file_chains)} chains in {path}, {len(chains)} in the STIL file")
    for chain, (bit, length, inverted, cells) in zip(file_chains, chains):
        flops, _ = write_stil.chain_cells(chain)
        if (chain.scan_in, chain.flops, chain.inverted, flops) != (f"scan_in[{bit}]", length, inverted, cells):
            errors.append(f"chain {chain.index} of {path} differs from the STIL chain on scan_in[{bit}]")
    return errors


def write_probes(work, level, chains):
    """Probe include of the testbench: the QN of every scan flop, in groups
    of PROBE_GROUP bits. The cells are sorted by name, so that a STIL file
    that only reorders them reuses the model."""
    names = sorted({name for _, _, _, cells in chains for name, _ in cells})
    lines = []
    for start in range(0, len(names), PROBE_GROUP):
        members = names[start:start + PROBE_GROUP]
        references = []
        for name in reversed(members):
            match = BLOCK_CELL.match(name) if level == "csi_tracker" else None
            path = f"{match.group(1)}.\\{match.group(2)} " if match else f"\\{name} "
            references.append(f"dut.{path}.QN")
        lines.append(f"    wire [{len(members) - 1}:0] probe_group{start // PROBE_GROUP} = {{")
        lines.append(",\n".join(f"        {reference}" for reference in references) + "};")
    lines.append("    task automatic write_probes(int file);")
    for group in range((len(names) + PROBE_GROUP - 1) // PROBE_GROUP):
        lines.append(f'        $fwrite(file, "%h\\n", probe_group{group});')
    lines.append("    endtask")
    path = os.path.join(work, "probes.svh")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return path, {name: index for index, name in enumerate(names)}


def check_probes(path, chains, index, pattern, cycles):
    """Every scan flop's output in the last SNAPSHOTS vectors against the bit
    that the STIL file puts there: the bit shifted in k + 1 vectors before, for
    the flop k from scan_in, inverted by the marks up to it and once more at QN."""
    groups = (len(index) + PROBE_GROUP - 1) // PROBE_GROUP
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    if len(lines) != SNAPSHOTS * groups:
        raise SystemExit(f"{path}: {len(lines)} probe lines, {SNAPSHOTS * groups} expected")
    # Bit strings indexed by probe number
    snapshots = []
    for snapshot in range(SNAPSHOTS):
        bits = ""
        for group in range(groups):
            size = min(PROBE_GROUP, len(index) - group * PROBE_GROUP)
            bits += format(int(lines[snapshot * groups + group], 16), f"0{size}b")[::-1]
        snapshots.append(bits)

    wrong = {}
    for bit, _, _, cells in chains:
        parity = 0
        for position, (name, mark) in enumerate(cells):
            parity ^= mark
            for snapshot, value in enumerate(snapshots):
                cycle = cycles - SNAPSHOTS + snapshot
                expected = ((pattern[cycle - 1 - position] >> bit) & 1) ^ parity ^ 1
                if value[index[name]] != str(expected):
                    wrong.setdefault(bit, []).append(name)
                    break
    return wrong


def cell_models(work, netlists):
    """Kit cells from their Liberty functions, and the clock gates by hand."""
    try:
        libs = check_scan_enable.kit_cell_libraries()
    except check_scan_enable.NetlistError as error:
        raise SystemExit(str(error))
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


def verilate(work, top, sources, defines, threads, includes=()):
    """Verilator model of a testbench, rebuilt when a source changes."""
    digest = hashlib.sha256(" ".join(defines).encode())
    for source in list(sources) + list(includes):
        with open(source, "rb") as file:
            digest.update(file.read())
    stamp = os.path.join(work, "model.sha256")
    binary = os.path.abspath(os.path.join(work, "model", top))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", top,
               "-j", str(threads), "--Mdir", os.path.join(work, "model"), "-o", top, f"-I{os.path.abspath(work)}",
               "-CFLAGS", "-O1", *defines, *sources]
    with open(os.path.join(work, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"verilator failed, see {log.name}")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    return binary


def build(work, level, netlists, chains, cycles, threads, vector=None, probes=None):
    """Scan shift testbench on the level's netlists."""
    sources = cell_models(work, netlists) + MEMORY_MODELS + netlists + [TESTBENCH]
    defines = [f"-DCHAINS={chains}", f"-DCYCLES={cycles}"]
    if level == "csi_tracker":
        defines.append("-DTRACKER")
    if vector:
        defines += [f"-D{name}={value:.3f}" for name, value in sorted(vector.items())]
    if probes:
        defines += ["-DPROBES", f"-DSNAPSHOTS={SNAPSHOTS}"]
    return verilate(work, "scan_shift_tb", sources, defines, threads, [probes] if probes else [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("csi_partition", "csi_tracker"))
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, and of each hardened block below it")
    parser.add_argument("--chains", help="chain file of the level; with --stil, compared with the STIL file")
    parser.add_argument("--stil", help="STIL file of the level, from which the chains, their cells and "
                        "the shift vector are taken")
    parser.add_argument("--work", required=True, help="directory for the model and results")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.chains and not args.stil:
        parser.error("--chains or --stil is required")
    os.makedirs(args.work, exist_ok=True)

    # Chains as (scan_in bit, flops, inversion at scan_out, cells with their marks)
    source = args.stil or args.chains
    vector = probes = None
    if args.stil:
        chains, vector = read_stil(args.stil, args.level)
        if args.chains:
            differences = compare_chain_file(args.chains, chains)
            if differences:
                raise SystemExit("\n".join(differences))
            print(f"{args.chains}: every chain, cell and inversion as in {args.stil}")
        probes, index = write_probes(args.work, args.level, chains)
    else:
        chains = [(bit, length, inverted, None) for bit, length, inverted in read_chains(args.chains)]
    width = 8 if args.level == "csi_partition" else 32
    if sorted(bit for bit, *_ in chains) != list(range(width)):
        raise SystemExit(f"{source}: chains on scan_in bits {sorted(bit for bit, *_ in chains)}, "
                         f"expected 0 to {width - 1}")
    cycles = max(length for _, length, *_ in chains) + FLUSH
    binary = build(args.work, args.level, args.netlist, width, cycles, args.threads, vector, probes)

    # Random pattern, one bit per chain and cycle
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.hex"))
    result_file = os.path.abspath(os.path.join(args.work, "result.hex"))
    with open(pattern_file, "w") as file:
        file.writelines(f"{word:0{width // 4}x}\n" for word in pattern)
    probe_file = os.path.abspath(os.path.join(args.work, "probes.hex"))
    for stale in (result_file, probe_file):
        if os.path.exists(stale):
            os.remove(stale)
    run = subprocess.run([binary, f"+pattern={pattern_file}", f"+result={result_file}", f"+probes={probe_file}"],
                         capture_output=True, text=True, cwd=args.work)
    if run.returncode or not os.path.exists(result_file):
        print(run.stdout + run.stderr)
        raise SystemExit("simulation failed")
    with open(result_file) as file:
        result = [int(line, 16) for line in file if line.strip()]
    if len(result) != cycles:
        raise SystemExit(f"{len(result)} cycles recorded, {cycles} expected")

    wrong = check_probes(probe_file, chains, index, pattern, cycles) if probes else {}

    # scan_out at cycle t is the bit driven L cycles before, inverted once per
    # inverting scan cell on the way
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'checked':>7} {'errors':>6}"
          + ("  cells wrong" if probes else ""))
    for bit, length, inverted, _ in sorted(chains):
        errors = 0
        first = None
        for cycle in range(length, cycles):
            expected = ((pattern[cycle - length] >> bit) & 1) ^ inverted
            if (result[cycle] >> bit) & 1 != expected:
                errors += 1
                first = cycle if first is None else first
        cells = wrong.get(bit, [])
        print(f"{bit:>5} {length:>6} {inverted:>8} {cycles - length:>7} {errors:>6}"
              + (f"  {len(cells):>11}" if probes else "")
              + (f"  first at cycle {first}" if errors else "")
              + (f"  first wrong cell {cells[0]}" if cells else ""))
        failures += errors > 0 or bool(cells)
    if probes:
        print(f"scan shift of {args.level}: {len(index)} scan flops of {source} compared in the last "
              f"{SNAPSHOTS} vectors, {sum(len(cells) for cells in wrong.values())} wrong")
    print(f"scan shift of {args.level}: {len(chains) - failures} of {len(chains)} chains flush correctly")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
