#!/usr/bin/env python3
"""Compares two Liberty views of one block arc by arc and gives the largest difference per arc type in ps.

Run as: scripts/compare_views.py REFERENCE.lib VIEW.lib [--max-difference PS] [--max-uncompared N] [--report-only TYPE]
Exit 0 within the limits, 1 over a limit, 2 for a file that does not parse or an arc type that one file lacks.
"""

import argparse
import re
import sys
from collections import defaultdict

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0, "1us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}

TABLE_CLASSES = {
    "cell_rise": "delay", "cell_fall": "delay",
    "rise_transition": "transition", "fall_transition": "transition",
    "rise_constraint": "constraint", "fall_constraint": "constraint",
}

# Indices are written with five decimals, so equal means equal to well below that.
INDEX_TOLERANCE = 1e-4


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s"(){}:;,]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        yield token, line
        if token == "\n":
            line += 1


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokenize(text))
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LibertyError(f"{self.path}:{line}: {message}")

    def peek(self, skip_newlines=True):
        while skip_newlines and self.position < len(self.tokens) and self.tokens[self.position][0] == "\n":
            self.position += 1
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        if token is None:
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def parse(self):
        statements = Group("file", [], 0)
        self.statements(statements, top=True)
        return statements

    def statements(self, group, top=False):
        while True:
            token = self.peek()
            if token is None:
                if not top:
                    self.fail(f"group {group.kind} at line {group.line} is not closed")
                return
            if token == "}":
                if top:
                    self.fail("'}' closes no group")
                self.take()
                return
            if token == ";":
                self.take()
                continue
            self.statement(group)

    def statement(self, group):
        line = self.tokens[self.position][1]
        name = self.take()
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            self.fail(f"'{name}' is not an attribute or group name")
        token = self.take()
        if token == ":":
            words = []
            while self.peek(skip_newlines=False) not in (";", "\n", "}", None):
                words.append(unquote(self.take(skip_newlines=False)))
            if not words:
                self.fail(f"attribute {name} has no value")
            if self.peek(skip_newlines=False) == ";":
                self.take(skip_newlines=False)
            group.attributes[name] = " ".join(words)
        elif token == "(":
            args = []
            while True:
                token = self.take()
                if token == ")":
                    break
                if token in "{};:" and len(token) == 1:
                    self.fail(f"'{token}' inside the arguments of {name}")
                if token != ",":
                    args.append(unquote(token))
            if self.peek() == "{":
                self.take()
                child = Group(name, args, line)
                self.statements(child)
                group.groups.append(child)
            else:
                group.complex[name].append(args)
        else:
            self.fail(f"'{token}' after {name}, where ':' or '(' belongs")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def numbers(texts, where):
    values = []
    for text in texts:
        for item in text.split(","):
            item = item.strip()
            if not item:
                continue
            try:
                values.append(float(item))
            except ValueError:
                raise LibertyError(f"{where}: '{item}' is not a number")
    return values


class Table:
    def __init__(self, indices, values, shape):
        self.indices = indices
        self.values = values
        self.shape = shape


class View:
    """The arcs of one Liberty file: {(cell, pin, related pin, timing type, condition, sense): {table: Table}}."""

    def __init__(self, path, ignore_conditions=False):
        self.path = path
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}")
        root = Parser(text, path).parse()
        libraries = root.children("library")
        if len(libraries) != 1 or len(root.groups) != 1:
            raise LibertyError(f"{path}: {len(libraries)} library groups and {len(root.groups) - len(libraries)} others at the top, not one library")
        library = libraries[0]
        self.name = library.args[0] if library.args else ""
        unit = library.attributes.get("time_unit", "1ns").lower().replace(" ", "")
        if unit not in TIME_UNITS:
            raise LibertyError(f"{path}: time_unit '{unit}' is not one this script knows")
        self.time_scale = TIME_UNITS[unit]
        self.capacitance_scale = 1.0
        for args in library.complex.get("capacitive_load_unit", []):
            if len(args) != 2 or args[1].lower() not in CAPACITANCE_UNITS:
                raise LibertyError(f"{path}: capacitive_load_unit {args} is not one this script knows")
            self.capacitance_scale = float(args[0]) * CAPACITANCE_UNITS[args[1].lower()]
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = template
        self.arcs = {}
        cells = library.children("cell")
        if not cells:
            raise LibertyError(f"{path}: no cell group")
        for cell in cells:
            for pin_group in self.pins(cell):
                for pin in pin_group.args:
                    for timing in pin_group.children("timing"):
                        self.add(cell.args[0], pin, timing, ignore_conditions)
        if not self.arcs:
            raise LibertyError(f"{path}: no timing group in any pin")

    def pins(self, group):
        for child in group.groups:
            if child.kind in ("pin", "bus", "bundle"):
                yield child
            if child.kind in ("bus", "bundle"):
                yield from self.pins(child)

    def add(self, cell, pin, timing, ignore_conditions):
        timing_type = timing.attributes.get("timing_type", "combinational")
        condition = "" if ignore_conditions else timing.attributes.get("when", "")
        sense = timing.attributes.get("timing_sense", "")
        tables = {}
        for table in timing.groups:
            if "values" not in table.complex:
                continue
            tables[table.kind] = self.table(table, f"{self.path}:{table.line}")
        for related in timing.attributes.get("related_pin", "").split() or [""]:
            key = (cell, pin, related, timing_type, condition, sense)
            if key in self.arcs:
                raise LibertyError(f"{self.path}:{timing.line}: a second timing group for pin {pin}, related pin "
                                   f"'{related}', {timing_type}" + (f" when {condition}" if condition else ""))
            self.arcs[key] = tables

    def table(self, group, where):
        template = self.templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise LibertyError(f"{where}: template {group.args[0]} is not defined")
        indices = []
        for number in (1, 2, 3):
            name = f"index_{number}"
            given = group.complex.get(name) or (template.complex.get(name) if template else None)
            if not given:
                break
            variable = template.attributes.get(f"variable_{number}", "") if template else ""
            scale = self.capacitance_scale if "capacitance" in variable else self.time_scale if "transition" in variable else 1.0
            indices.append((variable, [value * scale for value in numbers(given[0], where)]))
        values = [value * self.time_scale for value in numbers([text for row in group.complex["values"] for text in row], where)]
        shape = [len(index) for _, index in indices] or [1]
        size = 1
        for length in shape:
            size *= length
        if len(values) != size:
            raise LibertyError(f"{where}: {group.kind} has {len(values)} values for indices of {shape}")
        return Table(indices, values, shape)


def point(table, flat_index):
    """The index values of one entry, as 'variable=value' words."""
    words = []
    for variable, index in reversed(table.indices):
        words.append(f"{variable or 'index'}={index[flat_index % len(index)]:g}")
        flat_index //= len(index)
    return " ".join(reversed(words)) or "scalar"


def describe(key):
    cell, pin, related, timing_type, condition, sense = key
    text = f"{pin}" + (f" from {related}" if related else "") + f" {timing_type}"
    return text + (f" when {condition}" if condition else "") + (f" ({sense})" if sense else "")


def pair_senses(report):
    """Pairs arcs on either side that differ only in timing_sense, where each is the only one of its kind."""
    def grouped(keys):
        groups = defaultdict(list)
        for key in keys:
            groups[key[:5]].append(key)
        return groups
    first, second = grouped(report["only_reference"]), grouped(report["only_view"])
    pairs = []
    for stem in sorted(set(first) & set(second)):
        if len(first[stem]) == 1 and len(second[stem]) == 1:
            pairs.append((first[stem][0], second[stem][0]))
            report["only_reference"].remove(first[stem][0])
            report["only_view"].remove(second[stem][0])
    return pairs


def compare(reference, view):
    report = {"worst": {}, "compared": defaultdict(set), "tables": [], "only_reference": [], "only_view": [],
              "tables_one_side": [], "unequal_indices": [], "senses": []}
    report["only_reference"] = sorted(set(reference.arcs) - set(view.arcs))
    report["only_view"] = sorted(set(view.arcs) - set(reference.arcs))
    pairs = [(key, key) for key in sorted(set(reference.arcs) & set(view.arcs))]
    for key, other in pair_senses(report):
        report["senses"].append((key, key[5], other[5]))
        pairs.append((key, other))
    for key, other in pairs:
        first, second = reference.arcs[key], view.arcs[other]
        for name in sorted(set(first) | set(second)):
            if name not in first or name not in second:
                report["tables_one_side"].append((key, name, "reference" if name in first else "view"))
                continue
            a, b = first[name], second[name]
            same = a.shape == b.shape and all(
                abs(x - y) <= INDEX_TOLERANCE * max(1.0, abs(x))
                for (_, one), (_, other) in zip(a.indices, b.indices) for x, y in zip(one, other))
            if not same:
                report["unequal_indices"].append((key, name, a, b))
                continue
            group = (key[3], TABLE_CLASSES.get(name, name))
            report["compared"][group].add(key)
            position, x, y = max(((position, x, y) for position, (x, y) in enumerate(zip(a.values, b.values))),
                                 key=lambda entry: abs(entry[2] - entry[1]))
            found = (y - x, key, name, point(a, position), x, y)
            report["tables"].append(found)
            worst = report["worst"].get(group)
            if worst is None or abs(found[0]) > abs(worst[0]):
                report["worst"][group] = found
    return report


def index_text(table):
    return "; ".join(f"{variable or 'index'} {','.join(f'{value:g}' for value in index)}" for variable, index in table.indices) or "scalar"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="Liberty file taken as right, such as the flat view")
    parser.add_argument("view", help="Liberty file judged against it, such as the hierarchical view")
    parser.add_argument("--max-difference", type=float, help="largest allowed difference in ps, for every arc type")
    parser.add_argument("--max-uncompared", type=int,
                        help="most arcs and tables allowed in one file only or with unequal indices")
    parser.add_argument("--report-only", action="append", default=[], metavar="TYPE",
                        help="arc type whose differences are listed but held to no limit (repeatable)")
    parser.add_argument("--ignore-conditions", action="store_true",
                        help="match arcs whatever their when condition")
    parser.add_argument("--list", type=int, default=20,
                        help="tables listed by difference, and arcs for each kind of mismatch (default 20)")
    arguments = parser.parse_args()

    try:
        reference = View(arguments.reference, arguments.ignore_conditions)
        view = View(arguments.view, arguments.ignore_conditions)
    except LibertyError as error:
        print(f"ERROR {error}")
        return 2

    print(f"reference {arguments.reference}: library {reference.name}, {len(reference.arcs)} arcs")
    print(f"view      {arguments.view}: library {view.name}, {len(view.arcs)} arcs")
    types = {key[3] for key in reference.arcs}
    for name in arguments.report_only:
        if name not in types:
            print(f"ERROR --report-only names {name}, which no arc of {arguments.reference} has")
            return 2
    other_types = {key[3] for key in view.arcs}
    if types != other_types:
        for name in sorted(types - other_types):
            print(f"ERROR no {name} arc in {arguments.view}")
        for name in sorted(other_types - types):
            print(f"ERROR no {name} arc in {arguments.reference}")
        return 2

    report = compare(reference, view)
    print()
    print(f"{'arc type':<24} {'table':<11} {'arcs':>6} {'largest difference (view - reference), ps':>42}  where")
    largest = 0.0
    for group in sorted(report["worst"]):
        difference, key, name, where, x, y = report["worst"][group]
        judged = group[0] not in arguments.report_only
        if judged:
            largest = max(largest, abs(difference))
        print(f"{group[0]:<24} {group[1]:<11} {len(report['compared'][group]):>6} {difference:>42.2f}  "
              f"{describe(key)}, {name} at {where} ({x:.2f} against {y:.2f})" + ("" if judged else ", not judged"))

    listed = arguments.list
    print()
    print(f"largest differences of single tables:")
    for difference, key, name, where, x, y in sorted(report["tables"], key=lambda found: -abs(found[0]))[:listed]:
        print(f"    {difference:9.2f}  {describe(key)}, {name} at {where} ({x:.2f} against {y:.2f})")
    sections = [
        ("arcs only in the reference", [describe(key) for key in report["only_reference"]]),
        ("arcs only in the view", [describe(key) for key in report["only_view"]]),
        ("tables in one file only", [f"{describe(key)}, {name} only in the {side}"
                                     for key, name, side in report["tables_one_side"]]),
        ("tables with unequal indices, not compared",
         [f"{describe(key)}, {name}: reference {index_text(a)} against view {index_text(b)}"
          for key, name, a, b in report["unequal_indices"]]),
        ("arcs compared whose timing_sense differs", [f"{describe(key)}: {a or 'none'} against {b or 'none'}"
                                                      for key, a, b in report["senses"]]),
    ]
    print()
    for title, lines in sections:
        print(f"{title}: {len(lines)}")
        for line in lines[:listed]:
            print(f"    {line}")
        if len(lines) > listed:
            print(f"    ... and {len(lines) - listed} more")

    uncompared = sum(len(lines) for _, lines in sections[:4])
    failed = False
    if arguments.max_difference is not None and largest > arguments.max_difference:
        print(f"FAIL largest difference {largest:.2f} ps is over {arguments.max_difference:g} ps")
        failed = True
    if arguments.max_uncompared is not None and uncompared > arguments.max_uncompared:
        print(f"FAIL {uncompared} arcs and tables not compared, more than {arguments.max_uncompared}")
        failed = True
    if not failed:
        print(f"views compared: largest difference {largest:.2f} ps, {uncompared} arcs and tables not compared"
              + (f", {', '.join(arguments.report_only)} not judged" if arguments.report_only else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
