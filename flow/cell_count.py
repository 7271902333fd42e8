#!/usr/bin/env python3
"""Cell counts per level and per unit from synthesized netlists (build/LEVEL/synth.v)."""
import collections
import glob
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


def cell_areas():
    areas = {}
    for lef in glob.glob(os.path.join(KIT_LEF, "*.lef")):
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def read_netlist(path):
    """Module name -> list of (cell type, instance name)."""
    modules = {}
    current = None
    text = open(path).read()
    instance = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for block in re.split(r"^\s*endmodule", text, flags=re.M):
        header = re.search(r"^\s*module\s+(\\\S+|\w+)", block, re.M)
        if not header:
            continue
        current = header.group(1).lstrip("\\")
        body = block[header.end():]
        body = body[body.index(";") + 1:]
        cells = []
        for match in instance.finditer(body):
            kind, name = match.group(1).lstrip("\\"), match.group(2).lstrip("\\")
            if kind in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            cells.append((kind, name))
        modules[current] = cells
    return modules


def leaf_cells(modules, module):
    counts = collections.Counter()
    for kind, _ in modules.get(module, []):
        if kind in modules:
            counts.update(leaf_cells(modules, kind))
        else:
            counts[kind] += 1
    return counts


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "-"


def main(paths):
    areas = cell_areas()
    for path in paths:
        level = os.path.basename(os.path.dirname(path))
        modules = read_netlist(path)
        top = level if level in modules else next(iter(modules))
        units = collections.OrderedDict()
        direct = collections.Counter()
        for kind, name in modules[top]:
            if kind in modules:
                units[name] = leaf_cells(modules, kind)
            else:
                direct[kind] += 1
        if direct:
            units["(top)"] = direct
        total = collections.Counter()
        for counts in units.values():
            total.update(counts)

        def summary(counts):
            cells = sum(n for c, n in counts.items() if vt_of(c) != "-")
            macros = sum(n for c, n in counts.items() if vt_of(c) == "-")
            area = sum(n * areas.get(c, 0.0) for c, n in counts.items() if vt_of(c) != "-")
            flops = sum(n for c, n in counts.items() if re.match(r"(DFF|SDF|ASYNC)", c))
            vts = collections.Counter()
            for c, n in counts.items():
                vts[vt_of(c)] += n
            share = {vt: 100.0 * vts[vt] / max(cells, 1) for vt in ("L", "R", "SL")}
            return cells, flops, area, macros, share

        print(f"{level} ({path})")
        print(f"  {'unit':<22} {'cells':>7} {'flops':>6} {'area um2':>9} {'other':>5}   LVT    RVT   SLVT")
        for name, counts in list(units.items()) + [("total", total)]:
            cells, flops, area, macros, share = summary(counts)
            print(f"  {name:<22} {cells:>7} {flops:>6} {area:>9.1f} {macros:>5}  "
                  f"{share['L']:4.0f}%  {share['R']:4.0f}%  {share['SL']:4.0f}%")
        print()


if __name__ == "__main__":
    main(sys.argv[1:])
