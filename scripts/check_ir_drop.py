#!/usr/bin/env python3
"""Static IR drop of partition and top added per rail, at 1.25 times the workload's power, from both sign-off reports.

Run as: scripts/check_ir_drop.py build/signoff/csi_partition/report.json build/signoff/csi_tracker/report.json
"""

import argparse
import json
import re
import sys

# The sign-off runs measure each level at the workload's power, and a static
# drop scales with the current, so the sum is scaled to 1.25 times that power.
POWER_FACTOR = 1.25
DROP_MOST_PCT = 3.0

# Items of the ir check, one per supply net: "0.41 % (at most 0.6), 2.6 mV at ..."
DROP_ITEM = re.compile(r"drop/(\S+)$")
DROP_TEXT = re.compile(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ")


class Judge:
    def __init__(self):
        self.passed = self.failed = 0

    def item(self, name, good, text):
        self.passed += bool(good)
        self.failed += not good
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")


def read_drops(judge, label, path, design):
    """{net: drop in percent of the supply} of one level's report, or None where it cannot be read."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        judge.item(f"{label}/report", False, f"{path} cannot be read ({error})")
        return None
    if report.get("name") != design or report.get("early"):
        judge.item(f"{label}/report", False, f"{path} is {'an early run of ' if report.get('early') else 'the report of '}{report.get('name')}, "
                   f"not a whole run of {design}")
        return None
    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        judge.item(f"{label}/report", False, f"{path} has no ir check (verdict {report.get('verdict')}; not run: {', '.join(report.get('not_run', [])) or 'none'})")
        return None

    drops = {}
    for item in check["items"]:
        net = DROP_ITEM.match(item.get("name", ""))
        if not net:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            judge.item(f"{label}/drop/{net[1]}", False, f"no drop was measured: {item.get('text', '')}")
            return None
        drops[net[1]] = float(value[1])
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not drops or not isinstance(figure, (int, float)):
        judge.item(f"{label}/report", False, f"{path} gives {len(drops)} drop items and ir_drop_pct {figure!r}")
        return None

    # The figure is the worst net, so it must agree with the items.
    judge.item(f"{label}/figure", abs(max(drops.values()) - figure) <= 1e-3 * max(1.0, figure),
               f"ir_drop_pct {figure:.4g} against the worst item {max(drops.values()):.4g}; "
               + ", ".join(f"{net} {value:.4g}%" for net, value in sorted(drops.items())))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("partition", help="report.json of the sign-off run of csi_partition")
    parser.add_argument("top", help="report.json of the sign-off run of csi_tracker")
    arguments = parser.parse_args()

    judge = Judge()
    partition = read_drops(judge, "partition", arguments.partition, "csi_partition")
    top = read_drops(judge, "top", arguments.top, "csi_tracker")
    if partition is not None and top is not None:
        rails = sorted(set(partition) | set(top))
        for rail in rails:
            if rail not in partition or rail not in top:
                judge.item(f"rail/{rail}", False, f"measured only at the {'top' if rail in top else 'partition'}")
                continue
            total = POWER_FACTOR * (partition[rail] + top[rail])
            judge.item(f"rail/{rail}", total <= DROP_MOST_PCT,
                       f"{POWER_FACTOR:g} x ({partition[rail]:.4g}% + {top[rail]:.4g}%) = {total:.4g}% (at most {DROP_MOST_PCT:g}%)")

    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed or not judge.passed else 0


if __name__ == "__main__":
    sys.exit(main())
