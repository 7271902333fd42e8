#!/usr/bin/env python3
"""IEEE 1450 STIL of a level's scan chains and shift protocol, from its chain file."""

import argparse
import os
import re
import sys

from check_scan import read_chains

# Shift timing in ns. The shift mode constraints run clk and aclk at 10 ns with
# a 50% waveform and their rising edges together, and give every port 3 ns
# (30% of the period) after the rising edge. With the rising edge at 8 ns,
# inputs forced at 0 ns change 2 ns after the previous rising edge, and the
# strobe at 7 ns comes 2 ns after outputs are valid and 1 ns before the next
# rising edge. The falling edge follows half a period after the rising one,
# at 3 ns of the next vector.
PERIOD = 10
FORCE = 0
CLOCK_FALL = 3
STROBE = 7
CLOCK_RISE = 8

# Inputs that the test holds, besides the scan clocks, scan data and scan_en.
# In test mode rst_n and aresetn reach the logic directly, so they are held
# released. trst_n holds the TAP, which is not scanned, in Test-Logic-Reset
# while tck is held low.
HELD = {"test_mode": 1, "rst_n": 1, "aresetn": 1, "trst_n": 0, "tck": 0}
SCAN_ENABLE = "scan_en"

TIMING = "shift_timing"

# Names in the cell lists: a hardened block's cells follow its instance name
BLOCK_DIVIDER = "/"

TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|\'([^\']*)\'|\{\*(.*?)\*\}|//\s*lockup latch (\S+) on (\S+)[^\n]*'
                   r'|//[^\n]*|/\*.*?\*/|([{};=!])|([^\s{};="\'!/]+(?:/[^\s{};="\'!/]+)*)|(\S)', re.DOTALL)


def read_ports(path):
    """Ports of the netlist's module in declaration order, buses split into
    bits from the lowest index: [(name, "In" or "Out")]."""
    with open(path) as file:
        text = file.read()
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)
    for direction, msb, lsb, names in declaration.findall(text):
        if direction == "inout":
            raise SystemExit(f"{path}: inout port {names.strip()} has no place in the shift protocol")
        kind = "In" if direction == "input" else "Out"
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise SystemExit(f"{path}: port declaration not understood: {name}")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", kind) for bit in range(low, high + 1)]
            else:
                ports.append((name, kind))
    if not ports:
        raise SystemExit(f"{path}: no ports")
    return ports


def check_chains(path, chains):
    """The chain file's own consistency, on which the STIL relies."""
    errors = []
    for index, chain in enumerate(chains):
        label = f"{path}: chain {chain.index}"
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain.scan_in)
        if chain.index != index or not match or chain.scan_out != f"scan_out[{match.group(1)}]":
            errors.append(f"{label} runs from {chain.scan_in} to {chain.scan_out}")
        cells = chain.cells
        flops = sum(cell.kind == "flop" for cell in cells)
        if [cell.position for cell in cells] != list(range(len(cells))):
            errors.append(f"{label}: cell positions are not 0 to {len(cells) - 1}")
        if flops == 0 or flops != chain.flops or len(cells) - flops != chain.lockups:
            errors.append(f"{label}: header gives {chain.flops} flops and {chain.lockups} lockups, "
                          f"the cells {flops} and {len(cells) - flops}")
        if cells and cells[-1].inverted != chain.inverted:
            errors.append(f"{label}: inversion at scan_out differs from the last cell's")
    names = [cell_name(cell) for chain in chains for cell in chain.cells]
    if len(set(names)) != len(names):
        errors.append(f"{path}: a cell is listed twice")
    if errors:
        raise SystemExit("\n".join(errors))


def cell_name(cell):
    return cell.name if cell.level == "-" else f"{cell.level}{BLOCK_DIVIDER}{cell.name}"


def chain_cells(chain):
    """Flops of a chain with their inversion marks, and its lockup latches
    with the number of flops ahead of each. A flop holds the value at its
    input, which has the polarity of the cell before it."""
    flops = []
    lockups = []
    before = 0
    previous = 0
    for cell in chain.cells:
        if cell.kind == "lockup":
            lockups.append((len(flops), cell_name(cell), cell.clock))
        else:
            flops.append((cell_name(cell), int(before != previous)))
            previous = before
        before = cell.inverted
    return flops, lockups


def quote(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def group(names):
    return "'" + " + ".join(quote(name) for name in names) + "'"


def repeat(count, value):
    return value if count == 1 else f"\\r{count} {value}"


def write_stil(chain_path, netlist_path, output):
    design, chains, _ = read_chains(chain_path)
    if not chains:
        raise SystemExit(f"{chain_path}: no chains")
    check_chains(chain_path, chains)
    with open(chain_path) as file:
        origin = file.readline().lstrip("#").strip()

    # Roles of the ports
    ports = read_ports(netlist_path)
    directions = dict(ports)
    inputs = [name for name, kind in ports if kind == "In"]
    outputs = [name for name, kind in ports if kind == "Out"]
    scan_inputs = [chain.scan_in for chain in chains]
    scan_outputs = [chain.scan_out for chain in chains]
    clocks = [name for name in inputs if name in {cell.clock for chain in chains for cell in chain.cells}]
    missing = [name for name in scan_inputs + [SCAN_ENABLE, "test_mode"] if directions.get(name) != "In"]
    missing += [name for name in scan_outputs if directions.get(name) != "Out"]
    missing += sorted({cell.clock for chain in chains for cell in chain.cells} - set(clocks))
    if missing:
        raise SystemExit(f"{netlist_path}: no such input or output port for {', '.join(missing)}")
    special = set(clocks) | set(scan_inputs) | {SCAN_ENABLE} | set(HELD)
    held = [name for name in inputs if name not in special]
    fixed = [name for name in inputs if name in HELD]
    other_outputs = [name for name in outputs if name not in scan_outputs]

    lines = [
        "STIL 1.0;",
        f"// Generated by scripts/write_stil.py from {chain_path}; write it again rather than edit it.",
        f"// Chain file: {origin}",
        "",
        "Header {",
        f'    Title "{design} scan chains and shift protocol";',
        f"    Source {quote(chain_path)};",
        "    Ann {* Cell names of a hardened block follow its instance name and a slash. A ! before a cell",
        "           marks data inverted from the cell before it, or from the scan input for the first cell.",
        "           Lockup latches are listed as comments where they sit and add no shift cycle. *}",
        "}",
        "",
        "Signals {",
    ]
    for name, kind in ports:
        attribute = " { ScanIn; }" if name in scan_inputs else " { ScanOut; }" if name in scan_outputs else ";"
        lines.append(f"    {quote(name)} {kind}{attribute}")
    lines += ["}", "", "SignalGroups {"]
    groups = [("all_inputs", inputs), ("all_outputs", outputs), ("scan_clocks", clocks),
              ("scan_inputs", scan_inputs), ("scan_outputs", scan_outputs), ("held_inputs", held),
              ("other_outputs", other_outputs), ("data_inputs", [name for name in inputs if name not in clocks])]
    for name, members in groups:
        if members:
            lines.append(f"    {quote(name)} = {group(members)};")
    lines += ["}", ""]

    # Timing of the shift
    lines += [
        "Timing {",
        f"    WaveformTable {quote(TIMING)} {{",
        f"        Period '{PERIOD}ns';",
        "        Waveforms {",
        f"            \"scan_clocks\" {{ 0P {{ '{CLOCK_FALL}ns' D; '{CLOCK_RISE}ns' D/U; }} }}",
        f"            \"data_inputs\" {{ 01 {{ '{FORCE}ns' D/U; }} }}",
        f"            \"all_outputs\" {{ LHX {{ '0ns' X; '{STROBE}ns' L/H/X; }} }}",
        "        }",
        "    }",
        "}",
        "",
    ]

    # Chains, from scan input to scan output
    lines.append("ScanStructures {")
    for chain in chains:
        chain_clocks = [name for name in clocks if name in {cell.clock for cell in chain.cells}]
        lines += [
            f"    ScanChain \"chain{chain.index}\" {{",
            f"        // {chain.flops} flops, {chain.lockups} lockup latches",
            f"        ScanLength {chain.flops};",
            f"        ScanIn {quote(chain.scan_in)};",
            f"        ScanOut {quote(chain.scan_out)};",
            f"        ScanInversion {chain.inverted};",
            f"        ScanMasterClock {' '.join(quote(name) for name in chain_clocks)};",
            "        ScanCells",
        ]
        flops, lockups = chain_cells(chain)
        cell_lines = []
        for position, (name, mark) in enumerate(flops):
            cell_lines += [f"            // lockup latch {lockup} on {clock}"
                           for before, lockup, clock in lockups if before == position]
            cell_lines.append(f"            {'! ' if mark else ''}{quote(name)}")
        cell_lines[-1] += ";"
        cell_lines += [f"            // lockup latch {lockup} on {clock}"
                       for before, lockup, clock in lockups if before == len(flops)]
        lines += cell_lines
        lines.append("    }")
    lines += ["}", ""]

    # Test setup and shift
    setup = [f"{quote(name)} = {HELD[name]};" for name in fixed]
    lines += [
        "Procedures {",
        '    "load_unload" {',
        f"        W {quote(TIMING)};",
        "        C { " + " ".join(setup
                             + ([f"\"held_inputs\" = {repeat(len(held), '0')};"] if held else [])
                             + [f"\"all_outputs\" = {repeat(len(outputs), 'X')};"]) + " }",
        f"        V {{ {quote(SCAN_ENABLE)} = 1; \"scan_clocks\" = {repeat(len(clocks), '0')}; }}",
        f"        Shift {{ V {{ \"scan_clocks\" = {repeat(len(clocks), 'P')}; "
        f"\"scan_inputs\" = {repeat(len(scan_inputs), '#')}; "
        f"\"scan_outputs\" = {repeat(len(scan_outputs), '#')}; }} }}",
        "    }",
        "}",
        "",
        "MacroDefs {",
        '    "test_setup" {',
        f"        W {quote(TIMING)};",
        "        V { " + " ".join(setup
                             + [f"{quote(SCAN_ENABLE)} = 0;", f"\"scan_clocks\" = {repeat(len(clocks), '0')};",
                                f"\"scan_inputs\" = {repeat(len(scan_inputs), '0')};"]
                             + ([f"\"held_inputs\" = {repeat(len(held), '0')};"] if held else [])
                             + [f"\"all_outputs\" = {repeat(len(outputs), 'X')};"]) + " }",
        "    }",
        "}",
    ]

    temporary = output + ".partial"
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, output)
    return design, chains


# Reading back, for the shift simulation and the tests

def tokens(text):
    for match in TOKEN.finditer(text):
        string, time, annotation, lockup, lockup_clock, symbol, word, other = match.groups()
        if string is not None:
            yield ("name", re.sub(r"\\(.)", r"\1", string))
        elif time is not None:
            yield ("time", time)
        elif annotation is not None:
            yield ("annotation", annotation)
        elif lockup is not None:
            yield ("lockup", (lockup.strip('"'), lockup_clock))
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("name", word)
        elif other is not None:
            raise ValueError(f"character {other!r} not understood")


def parse_blocks(items, path):
    """Statements and blocks: a statement is a list of tokens, a block a pair
    of its head (a list of tokens) and its body."""
    body = []
    statement = []
    for kind, value in items:
        if (kind, value) == ("symbol", "{"):
            body.append((statement, parse_blocks(items, path)))
            statement = []
        elif (kind, value) == ("symbol", "}"):
            if statement:
                raise SystemExit(f"{path}: statement without ; before }}: {statement}")
            return body
        elif (kind, value) == ("symbol", ";"):
            if statement:
                body.append(statement)
            statement = []
        elif kind == "annotation":
            body.append(statement + [(kind, value)])
            statement = []
        elif kind == "lockup" and not statement:
            body.append([(kind, value)])
        else:
            statement.append((kind, value))
    if statement:
        raise SystemExit(f"{path}: statement without ; at the end")
    return body


def blocks(body, keyword):
    return [(head, inner) for head, inner in (item for item in body if isinstance(item, tuple))
            if head and head[0][1] == keyword]


def one_block(body, keyword, path, name=None):
    found = [(head, inner) for head, inner in blocks(body, keyword)
             if name is None or (len(head) > 1 and head[1][1] == name)]
    if len(found) != 1:
        raise SystemExit(f"{path}: {len(found)} {keyword} blocks" + (f" named {name}" if name else ""))
    return found[0]


def statements(body, keyword):
    return [item for item in body if isinstance(item, list) and item and item[0][1] == keyword]


def assignments(body, groups):
    """Signal values of the assignments in a C or V block, groups expanded."""
    values = {}
    for statement in body:
        if not isinstance(statement, list) or len(statement) < 3 or statement[1] != ("symbol", "="):
            raise ValueError(f"not an assignment: {statement}")
        target = statement[0][1]
        data = ""
        words = [value for _, value in statement[2:]]
        while words:
            word = words.pop(0)
            if word.startswith("\\r"):
                data += words.pop(0) * int(word[2:])
            else:
                data += word
        members = groups.get(target, [target])
        if len(data) != len(members):
            raise ValueError(f"{len(data)} values for {target} of {len(members)} signals")
        values.update(zip(members, data))
    return values


def read_stil(path):
    """Chains, timing and the held inputs of a STIL file as write_stil writes it."""
    with open(path) as file:
        text = file.read()
    try:
        tree = parse_blocks(iter(list(tokens(text))), path)
    except ValueError as error:
        raise SystemExit(f"{path}: {error}")
    if not tree or tree[0] != [("name", "STIL"), ("name", "1.0")]:
        raise SystemExit(f"{path}: does not begin with STIL 1.0")

    try:
        _, signal_body = one_block(tree, "Signals", path)
        signals = {}
        for head, *_ in (item if isinstance(item, tuple) else (item,) for item in signal_body):
            signals[head[0][1]] = head[1][1]
        _, group_body = one_block(tree, "SignalGroups", path)
        groups = {}
        for statement in group_body:
            names = re.findall(r'"((?:[^"\\]|\\.)*)"', statement[2][1])
            groups[statement[0][1]] = [re.sub(r"\\(.)", r"\1", name) for name in names]
    except (IndexError, TypeError):
        raise SystemExit(f"{path}: Signals or SignalGroups not understood")

    # Chains
    chains = []
    _, scan_body = one_block(tree, "ScanStructures", path)
    for head, body in blocks(scan_body, "ScanChain"):
        chain = {"name": head[1][1], "cells": [], "marks": [], "lockups": []}
        for statement in body:
            keyword = statement[0][1]
            rest = statement[1:]
            if keyword == "ScanLength":
                chain["length"] = int(rest[0][1])
            elif keyword == "ScanIn":
                chain["scan_in"] = rest[0][1]
            elif keyword == "ScanOut":
                chain["scan_out"] = rest[0][1]
            elif keyword == "ScanInversion":
                chain["inversion"] = int(rest[0][1])
            elif keyword == "ScanMasterClock":
                chain["clocks"] = [value for _, value in rest]
            elif keyword == "ScanCells":
                mark = 0
                for kind, value in rest:
                    if (kind, value) == ("symbol", "!"):
                        mark = 1
                    elif kind == "name":
                        chain["cells"].append(value)
                        chain["marks"].append(mark)
                        mark = 0
                    elif kind == "lockup":
                        chain["lockups"].append((len(chain["cells"]), *value))
            elif statement[0][0] == "lockup":
                chain["lockups"].append((len(chain["cells"]), *statement[0][1]))
            else:
                raise SystemExit(f"{path}: chain {chain['name']}: {keyword} not understood")
        for key in ("length", "scan_in", "scan_out", "inversion"):
            if key not in chain:
                raise SystemExit(f"{path}: chain {chain['name']} has no {key}")
        if chain["length"] != len(chain["cells"]):
            raise SystemExit(f"{path}: chain {chain['name']} has ScanLength {chain['length']} "
                             f"and {len(chain['cells'])} cells")
        chains.append(chain)
    if not chains:
        raise SystemExit(f"{path}: no chains")

    # Shift timing of the load_unload procedure
    _, procedures = one_block(tree, "Procedures", path)
    _, load_unload = one_block(procedures, "load_unload", path)
    table = statements(load_unload, "W")
    if len(table) != 1:
        raise SystemExit(f"{path}: load_unload names no single WaveformTable")
    _, timing = one_block(tree, "Timing", path)
    _, waveform_table = one_block(timing, "WaveformTable", path, table[0][1][1])
    timing = {"period": None}
    try:
        timing["period"] = nanoseconds(statements(waveform_table, "Period")[0][1][1])
        _, waveforms = one_block(waveform_table, "Waveforms", path)
        for head, body in (item for item in waveforms if isinstance(item, tuple)):
            target = head[0][1]
            for inner_head, events in body:
                characters = inner_head[0][1]
                for event in events:
                    actions = event[1][1].split("/")
                    if len(actions) == 1:
                        actions *= len(characters)
                    if len(actions) != len(characters):
                        raise ValueError
                    timing.setdefault(target, []).append((nanoseconds(event[0][1]), dict(zip(characters, actions))))
    except (IndexError, TypeError, ValueError):
        raise SystemExit(f"{path}: WaveformTable {table[0][1][1]} not understood")

    # Held inputs in the shift
    held = {}
    try:
        for head, body in (item for item in load_unload if isinstance(item, tuple)):
            if head[0][1] in ("C", "V"):
                held.update(assignments(body, groups))
    except ValueError as error:
        raise SystemExit(f"{path}: load_unload: {error}")
    return {"signals": signals, "groups": groups, "chains": chains, "timing": timing, "held": held}


def nanoseconds(value):
    match = re.fullmatch(r"\s*([\d.]+)\s*ns\s*", value)
    if not match:
        raise ValueError(f"time {value} not in ns")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level, for its ports")
    parser.add_argument("--output", required=True, help="STIL file to write")
    args = parser.parse_args()
    design, chains = write_stil(args.chains, args.netlist, args.output)
    flops = sum(chain.flops for chain in chains)
    lockups = sum(chain.lockups for chain in chains)
    print(f"{design}: {len(chains)} chains, {flops} flops and {lockups} lockup latches written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
