#!/usr/bin/env python3
"""Lists the RTL and testbench files in dependency order and keeps the design descriptions in step with them."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"design.json": "csi_tracker", "designs/csi_partition.json": "csi_partition"}
BENCH_TOP = "csi_tracker_tb"


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\\n])*\"", " ", text, flags=re.S)


def scan(paths):
    """{path: (defined names, used words)} for each file."""
    found = {}
    for path in paths:
        code = code_of(path.read_text(errors="replace"))
        defined = set(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+)?(\w+)", code, re.M))
        found[path] = (defined, set(re.findall(r"\b[A-Za-z_]\w*\b", code)) - defined)
    return found


def ordered(files, roots=None):
    """Files with every dependency ahead of its user. With roots, only the files that those names reach."""
    owner = {name: path for path, (defined, _) in files.items() for name in defined}
    needs = {path: sorted({owner[word] for word in used if word in owner} - {path}) for path, (_, used) in files.items()}
    if roots is not None:
        reached, waiting = set(), [owner[name] for name in roots if name in owner]
        while waiting:
            path = waiting.pop()
            if path not in reached:
                reached.add(path)
                waiting += needs[path]
    else:
        reached = set(files)
    result, visiting = [], set()

    def visit(path):
        if path in result:
            return
        if path in visiting:
            sys.exit(f"rtl_files: a dependency loop runs through {path.relative_to(ROOT)}")
        visiting.add(path)
        for other in needs[path]:
            visit(other)
        visiting.discard(path)
        result.append(path)

    for path in sorted(reached):
        visit(path)
    return [str(path.relative_to(ROOT)) for path in result if path in reached]


def lists():
    """{design file: (RTL files, bench files)} as they should stand."""
    rtl = scan(sorted((ROOT / "rtl").glob("*.sv")))
    bench = scan(sorted(path for path in (ROOT / "tb").glob("*.sv")))
    top_files = ordered(rtl, ["csi_tracker"])
    partition_files = ordered(rtl, ["csi_partition"])
    bench_files = ordered(rtl | bench, [BENCH_TOP])
    bench_files = [name for name in bench_files if name.startswith("tb/")]
    return {
        "design.json": (top_files, bench_files),
        "designs/csi_partition.json": (partition_files, [name for name in top_files if name not in partition_files] + bench_files),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="update the files lists of the design descriptions")
    parser.add_argument("--check", action="store_true", help="fail where a design description is out of step")
    parser.add_argument("--top", choices=sorted(DESIGNS.values()), help="print the RTL of one level")
    arguments = parser.parse_args()

    wanted = lists()
    if arguments.top:
        name = next(file for file, top in DESIGNS.items() if top == arguments.top)
        print("\n".join(wanted[name][0]))
        return 0
    stale = []
    for name, (files, bench_files) in wanted.items():
        path = ROOT / name
        design = json.loads(path.read_text())
        if not files:
            stale.append(f"{name}: no RTL reaches {DESIGNS[name]}")
            continue
        if design["files"] != files or design["bench"]["files"] != bench_files:
            stale.append(f"{name}: files or bench files differ from the RTL's order")
            if arguments.write:
                design["files"], design["bench"]["files"] = files, bench_files
                path.write_text(json.dumps(design, indent=2) + "\n")
    for line in stale:
        print(("updated " if arguments.write else "") + line)
    return 1 if stale and arguments.check else 0


if __name__ == "__main__":
    sys.exit(main())
