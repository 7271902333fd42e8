#!/usr/bin/env python3
"""Chain balance, hop length and lockup latches of a scan chain file."""

import argparse
import re
import sys

import check_scan_enable

# Flops that must stay off the chains, besides those on tck: the first stage of
# a csi_sync and the reset synchronizers
EXCLUDED = re.compile(r"u_sync[^/]*[./]stage1|_reset(_sync)?[./]stage")


class Cell:
    def __init__(self, fields):
        self.position = int(fields[0])
        self.kind = fields[1]
        self.clock = fields[2]
        self.level = fields[3]
        self.x = float(fields[4])
        self.y = float(fields[5])
        self.inverted = int(fields[6])
        self.name = fields[7]
        if self.kind not in ("flop", "lockup") or self.inverted not in (0, 1):
            raise ValueError

    def branch(self):
        return (self.level, self.clock)


class Chain:
    def __init__(self, fields):
        self.index = int(fields[0])
        self.scan_in = fields[1]
        self.scan_out = fields[2]
        self.flops = int(fields[3])
        self.lockups = int(fields[4])
        self.inverted = int(fields[5])
        self.cells = []


def read_chains(path):
    """Chains and unchained flops of the file; any line not understood is an error."""
    chains = []
    unchained = []
    design = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "design" and len(fields) == 2:
                    design = fields[1]
                elif fields[0] == "chain" and len(fields) == 7:
                    chains.append(Chain(fields[1:]))
                elif fields[0] == "cell" and len(fields) == 9 and chains:
                    chains[-1].cells.append(Cell(fields[1:]))
                elif fields[0] == "unchained" and len(fields) == 4:
                    unchained.append(fields[1:])
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if design is None:
        raise SystemExit(f"{path}: no design line")
    return design, chains, unchained


def hop(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file")
    parser.add_argument("--count", type=int, required=True, help="number of chains")
    parser.add_argument("--balance", type=float, default=2.0,
                        help="largest deviation of a chain from the mean length, in percent")
    parser.add_argument("--spread", type=int,
                        help="largest difference between the longest and shortest chain, in flops")
    parser.add_argument("--hop", type=float, default=30.0,
                        help="longest hop between scan cells of one level, in um")
    parser.add_argument("--segments", type=int, default=8,
                        help="chains per hardened block: chain k runs through u_part<k / segments>")
    parser.add_argument("--netlist",
                        help="netlist of the level, on which every scan flop's SE is traced to the scan enable port")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port of the level")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty view of a hardened block in the netlist, for its pin directions")
    args = parser.parse_args()

    design, chains, unchained = read_chains(args.chains)
    errors = []

    # Structure of each chain
    for index, chain in enumerate(chains):
        cells = chain.cells
        label = f"chain {chain.index} ({chain.scan_in})"
        if chain.index != index:
            errors.append(f"{label}: out of order")
        if [cell.position for cell in cells] != list(range(len(cells))):
            errors.append(f"{label}: cell positions are not 0 to {len(cells) - 1}")
        flops = sum(cell.kind == "flop" for cell in cells)
        if flops != chain.flops or len(cells) - flops != chain.lockups:
            errors.append(f"{label}: header gives {chain.flops} flops and {chain.lockups} lockups, "
                          f"the cells {flops} and {len(cells) - flops}")
        if not cells:
            errors.append(f"{label}: no cells")
            continue
        if cells[-1].kind != "lockup":
            errors.append(f"{label}: ends on {cells[-1].name}, not on a lockup latch")
        if cells[-1].inverted != chain.inverted:
            errors.append(f"{label}: inversion at scan_out differs from the last cell's")
        for cell in cells:
            if cell.clock == "unknown":
                errors.append(f"{label}: {cell.name} has a clock from no port")
            elif cell.clock == "tck":
                errors.append(f"{label}: {cell.name} is on tck, which is held in scan")
            if EXCLUDED.search(cell.name):
                errors.append(f"{label}: synchronizer flop {cell.name} is on the chain")

        blocks = {cell.level for cell in cells if cell.level != "-"}
        if len(blocks) > 1:
            errors.append(f"{label}: runs through {', '.join(sorted(blocks))}")
        elif blocks and blocks != {f"u_part{chain.index // args.segments}"}:
            errors.append(f"{label}: runs through {blocks.pop()}, "
                          f"not u_part{chain.index // args.segments}")

        # Hops and lockup latches
        for cell, after in zip(cells, cells[1:]):
            if cell.branch() != after.branch() and cell.kind != "lockup":
                errors.append(f"{label}: hop from {cell.name} ({cell.level} {cell.clock}) to "
                              f"{after.name} ({after.level} {after.clock}) has no lockup latch")
            if cell.level == after.level and hop(cell, after) > args.hop:
                errors.append(f"{label}: hop of {hop(cell, after):.1f} um from {cell.name} "
                              f"to {after.name}")
        for before, cell in zip(cells, cells[1:]):
            if cell.kind == "lockup" and before.branch() != cell.branch():
                errors.append(f"{label}: lockup latch {cell.name} is not on the clock of "
                              f"{before.name} that it follows")

    # Count and balance
    if len(chains) != args.count:
        errors.append(f"{len(chains)} chains, {args.count} required")
    lengths = [chain.flops for chain in chains]
    mean = sum(lengths) / len(lengths) if lengths else 0.0
    for chain in chains:
        if abs(chain.flops - mean) > args.balance / 100.0 * mean:
            errors.append(f"chain {chain.index}: {chain.flops} flops, "
                          f"{100.0 * (chain.flops - mean) / mean:+.2f}% from the mean of {mean:.1f}")
    if args.spread is not None and lengths and max(lengths) - min(lengths) > args.spread:
        errors.append(f"chains of {min(lengths)} to {max(lengths)} flops, "
                      f"more than {args.spread} apart")

    # Flops left off the chains
    for clock, level, name in unchained:
        if clock != "tck" and not EXCLUDED.search(name):
            errors.append(f"scan flop {level} {name} on {clock} is on no chain")

    # Scan enable of every scan flop, and the level's own scan flops against the file
    enable_summary = []
    if args.netlist:
        enable_errors, enable_summary, scan_flops = check_scan_enable.check(
            args.netlist, args.scan_enable, args.liberty)
        errors += enable_errors
        listed = sum(cell.level == "-" and cell.kind == "flop" for chain in chains for cell in chain.cells)
        listed += sum(level == "-" for _, level, _ in unchained)
        if scan_flops != listed:
            errors.append(f"{args.netlist} has {scan_flops} scan flops, the chain file lists {listed} "
                          f"of the level's own")

    # Summary
    hops = [hop(a, b) for chain in chains for a, b in zip(chain.cells, chain.cells[1:])
            if a.level == b.level]
    lockups = sum(chain.lockups for chain in chains)
    print(f"{design}: {len(chains)} chains of {min(lengths, default=0)} to "
          f"{max(lengths, default=0)} flops (mean {mean:.1f}, "
          f"largest deviation {max((abs(n - mean) for n in lengths), default=0) / max(mean, 1) * 100:.2f}%)")
    print(f"{design}: longest hop {max(hops, default=0):.1f} um, {lockups} lockup latches, "
          f"{len(unchained)} scan flops off the chains")
    print(f"{'chain':>5} {'scan_in':>12} {'flops':>6} {'lockups':>7} {'hop':>6}  inverted")
    for chain in chains:
        longest = max((hop(a, b) for a, b in zip(chain.cells, chain.cells[1:]) if a.level == b.level),
                      default=0.0)
        print(f"{chain.index:>5} {chain.scan_in:>12} {chain.flops:>6} {chain.lockups:>7} "
              f"{longest:>6.1f}  {chain.inverted}")
    for line in enable_summary:
        print(line)
    for error in errors:
        print(f"FAIL: {error}")
    print("scan check " + ("FAILED" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
