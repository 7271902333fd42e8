#!/usr/bin/env python3
"""scripts/check_scan.py on a clean chain file and on broken copies of it."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_scan.py")


def chain_lines(index, top_flops, block_flops, tail_flops=0):
    """One chain in the layout of the design: a top segment and its lockup,
    then a partition segment and its lockup, and a tail of top flops with its
    own lockup when asked for, with cells 1 um apart."""
    block = f"u_part{index // 8}"
    cells = []
    y = 10.0 * index
    for n in range(top_flops):
        cells.append(["flop", "clk", "-", 1.0 * n, y, f"top_{index}_{n}_reg"])
    cells.append(["lockup", "clk", "-", 1.0 * top_flops, y, f"scan_chain{index}_lockup"])
    for n in range(block_flops):
        cells.append(["flop", "clk", block, 200.0 + n, y, f"u_update/v_{index}_{n}_reg"])
    cells.append(["lockup", "clk", block, 200.0 + block_flops, y, f"scan_segment{index % 8}_lockup"])
    if tail_flops:
        for n in range(tail_flops):
            cells.append(["flop", "clk", "-", 400.0 + n, y + 150.0, f"tail_{index}_{n}_reg"])
        cells.append(["lockup", "clk", "-", 400.0 + tail_flops, y + 150.0, f"scan_chain{index}_tail_lockup"])

    lines = []
    inverted = 0
    for position, (kind, clock, level, x, y, name) in enumerate(cells):
        inverted ^= kind == "flop"
        lines.append(f"cell {position} {kind} {clock} {level} {x:.3f} {y:.3f} {inverted} {name}")
    flops = top_flops + block_flops + tail_flops
    lockups = 3 if tail_flops else 2
    header = f"chain {index} scan_in[{index}] scan_out[{index}] {flops} {lockups} {inverted}"
    return [header] + lines


def chain_file(block_flops=None, tails=None):
    block_flops = block_flops or {}
    tails = tails or {}
    lines = ["# Scan chains of csi_tracker, written by tests/scan/test_check_scan.py", "design csi_tracker"]
    for index in range(32):
        tail = tails.get(index, 0)
        lines += chain_lines(index, 10, block_flops.get(index, 40 - tail), tail)
    lines.append("unchained clk - u_bist_ctrl/u_sync_request.stage1[0]_reg")
    return lines


# A hardened block with a scan enable pin, as the top's netlist sees it
BLOCK_LIBERTY = """library (block) {
  cell ("csi_partition") {
    pin ("scan_en") { direction : input; }
    bus ("scan_out") { pin ("scan_out[1]") { direction : output; } pin ("scan_out[0]") { direction : output; } }
  }
}
"""


def netlist_lines(flop_names):
    """The top's scan enable tree: a port buffer, four branches of one buffer
    each and one of an inverter pair, with the flops of the chain file spread
    over the five, and a partition on the first branch. The tie cell, the
    gate and the spare inverter output are there for the broken copies."""
    lines = ["module csi_tracker (clk, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input scan_en;", " input test_mode;", " input [1:0] scan_in;",
             " output [1:0] scan_out;", " wire [1:0] block_out;",
             " BUFx4_ASAP7_75t_L input1 (.A(scan_en),", "    .Y(scan_en_buffered));"]
    for branch in range(4):
        lines.append(f" BUFx2_ASAP7_75t_R enable_branch{branch} (.A(scan_en_buffered), .Y(enable_{branch}));")
    lines += [" INVx2_ASAP7_75t_R enable_invert0 (.A(scan_en_buffered), .Y(enable_n));",
              " INVx2_ASAP7_75t_R enable_invert1 (.A(enable_n), .Y(enable_4));",
              " TIEHIx1_ASAP7_75t_R tie_high (.H(tied_high));",
              " AND2x2_ASAP7_75t_R enable_gate (.A(scan_en_buffered), .B(test_mode), .Y(gated_enable));",
              " csi_partition u_part0 (.scan_en(enable_0), .scan_out({block_out[1], block_out[0]}));"]
    for index, name in enumerate(flop_names):
        escaped = f"\\{name} " if re.search(r"[^\w]", name) else name
        lines += [f" SDFHx1_ASAP7_75t_L {escaped} (.CLK(clk),", f"    .QN(q_{index}),", "    .D(scan_in[0]),",
                  f"    .SE(enable_{index % 5}),", "    .SI(scan_in[1]));"]
    lines += [" assign scan_out = block_out;", "endmodule"]
    return lines


def own_flops(lines):
    """Names of the level's own scan flops in a chain file."""
    names = [line.split()[8] for line in lines if line.startswith("cell ") and " flop " in line
             and line.split()[4] == "-"]
    return names + [line.split()[3] for line in lines if line.startswith("unchained ") and line.split()[2] == "-"]


def edit_flop(lines, name, pin, net):
    """Copy of the netlist with one pin of one flop moved to another net."""
    edited = []
    inside = False
    for line in lines:
        if line.startswith(" SDFH"):
            inside = line.split()[1].lstrip("\\") == name
        if inside and line.strip().startswith(f".{pin}("):
            line = f"    .{pin}({net}),"
        edited.append(line)
    return edited


def run(lines, *options):
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as file:
        file.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([sys.executable, CHECK, file.name, "--count", "32", *options],
                                capture_output=True, text=True)
    finally:
        os.unlink(file.name)
    return result.returncode, result.stdout + result.stderr


def expect(name, lines, passes, message=None, options=()):
    code, output = run(lines, *options)
    if (code == 0) != passes or (message and message not in output):
        print(output)
        raise SystemExit(f"{name}: exit code {code}, expected {'pass' if passes else 'failure'}"
                         + (f" with '{message}'" if message else ""))
    print(f"{name}: {'passed' if code == 0 else 'failed'} as expected")


def main():
    clean = chain_file()
    expect("clean", clean, True)

    # One chain 10% long
    expect("unbalanced", chain_file({5: 45}), False, "from the mean")
    expect("spread", chain_file({5: 41}), False, "apart", ("--spread", "0"))

    # A top flop moved 40 um away from its neighbours
    long_hop = [line.replace(" 3.000 50.000 ", " 3.000 90.000 ") if " top_5_3_reg" in line else line
                for line in clean]
    expect("long hop", long_hop, False, "hop of 41.0 um")

    # The top lockup latch of chain 2 replaced by a flop
    no_lockup = []
    for line in clean:
        if line.endswith("scan_chain2_lockup"):
            line = line.replace(" lockup clk ", " flop clk ").replace("scan_chain2_lockup", "top_2_x_reg")
        if line.startswith("chain 2 "):
            line = "chain 2 scan_in[2] scan_out[2] 51 1 1"
        no_lockup.append(line)
    expect("missing lockup", no_lockup, False, "has no lockup latch")

    # The last lockup latch of chain 4 on the top's clock branch
    foreign = [line.replace(" lockup clk u_part0 ", " lockup clk - ") if line.endswith("scan_segment4_lockup")
               else line for line in clean]
    expect("lockup clock", foreign, False, "is not on the clock of")

    # A chain through the wrong partition
    first = clean.index("chain 1 scan_in[1] scan_out[1] 50 2 0")
    wrong_block = [line.replace(" u_part0 ", " u_part1 ") for line in clean[:first]] + clean[first:]
    expect("wrong partition", wrong_block, False, "not u_part0")

    # A synchronizer first stage on a chain and a flop left off
    sync = [line.replace("top_7_0_reg", "u_bist_ctrl/u_sync_request.stage1[1]_reg") for line in clean]
    expect("synchronizer", sync, False, "synchronizer flop")
    expect("unchained", clean + ["unchained clk - u_pmi/metric_reg"], False, "is on no chain")
    expect("tck off the chains", clean + ["unchained tck - u_tap/ir_shift_reg"], True)
    tck = [line.replace(" flop clk - 4.000 30.000 ", " flop tck - 4.000 30.000 ") for line in clean]
    expect("tck on a chain", tck, False, "held in scan")

    # A tail of top flops after the partition segment of chain 3, 150 um from
    # the partition's last cell
    tail = chain_file(tails={3: 6})
    expect("tail", tail, True)
    tail_hop = [line.replace(" 402.000 180.000 ", " 402.000 220.000 ") if " tail_3_2_reg" in line else line
                for line in tail]
    expect("long hop in a tail", tail_hop, False, "hop of 41.0 um")
    end = tail.index("chain 4 scan_in[4] scan_out[4] 50 2 0")
    open_tail = tail[:end - 1] + tail[end:]
    open_tail = [line.replace("chain 3 scan_in[3] scan_out[3] 50 3 0", "chain 3 scan_in[3] scan_out[3] 50 2 0")
                 for line in open_tail]
    expect("tail without its lockup", open_tail, False, "not on a lockup latch")

    # A line that is not understood
    expect("unparsed", clean + ["cell 0 flop clk"], False, "line not understood")
    expect("too few chains", clean[:2 + 53 * 31], False, "31 chains, 32 required")

    # Scan enable on a small netlist with the chain file's own flops
    with tempfile.TemporaryDirectory() as work:
        liberty = os.path.join(work, "block.lib")
        with open(liberty, "w") as file:
            file.write(BLOCK_LIBERTY)

        def netlist_case(name, lines, passes, message=None, chains=clean, block=True):
            path = os.path.join(work, "netlist.v")
            with open(path, "w") as file:
                file.write("\n".join(lines) + "\n")
            options = ("--netlist", path) + (("--liberty", liberty) if block else ())
            expect(name, chains, passes, message, options)

        flops = own_flops(clean)
        netlist = netlist_lines(flops)
        netlist_case("scan enable", netlist, True,
                     f"{len(flops)} SE pins of scan flops checked, {len(flops)} reach scan_en "
                     "through buffers only (2 to 3 cells deep)")
        netlist_case("scan enable, no view of the block", netlist, False, "no Liberty cell csi_partition",
                     block=False)
        netlist_case("scan enable, flop not in the chain file", netlist_lines(flops + ["spare_reg"]), False,
                     "the chain file lists")

        # One SE moved off the tree, to a tie cell, a gate, another port, a
        # constant, nothing, a net without driver, and the inverter's output
        victim = "top_5_3_reg"
        netlist_case("SE on a tie cell", edit_flop(netlist, victim, "SE", "tied_high"), False,
                     f"{victim} (SDFHx1_ASAP7_75t_L): SE tied by tie_high")
        netlist_case("SE on another net", edit_flop(netlist, victim, "SE", "gated_enable"), False,
                     "SE driven by enable_gate (AND2x2_ASAP7_75t_R) pin Y, which is not a buffer")
        netlist_case("SE on another port", edit_flop(netlist, victim, "SE", "test_mode"), False,
                     "SE driven from port test_mode, not scan_en")
        netlist_case("SE on a constant", edit_flop(netlist, victim, "SE", "1'b1"), False,
                     "SE tied to constant 1")
        netlist_case("SE unconnected", edit_flop(netlist, victim, "SE", ""), False, "SE unconnected")
        netlist_case("SE undriven", edit_flop(netlist, victim, "SE", "floating"), False,
                     "net floating has no driver")
        netlist_case("SE inverted", edit_flop(netlist, victim, "SE", "enable_n"), False,
                     "is scan_en inverted")

        # A second driver on a branch, the block's pin on the gate, and a line not understood
        doubled = netlist[:-1] + [" BUFx2_ASAP7_75t_R extra (.A(scan_en), .Y(enable_2));", "endmodule"]
        netlist_case("branch with two drivers", doubled, False, "net enable_2 has 2 drivers")
        gated_block = [line.replace(".scan_en(enable_0)", ".scan_en(gated_enable)") for line in netlist]
        netlist_case("block scan_en on a gate", gated_block, False,
                     "u_part0 (csi_partition): scan_en driven by enable_gate")
        netlist_case("netlist line not understood", netlist[:-1] + [" reg broken;", "endmodule"], False,
                     "instance not understood")


if __name__ == "__main__":
    main()
