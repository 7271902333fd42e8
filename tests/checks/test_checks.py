#!/usr/bin/env python3
"""The target checks pass on good inputs and fail on each bad one, including a file or figure that is missing."""

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")


class Tally:
    def __init__(self):
        self.passed = self.failed = 0

    def expect(self, name, command, fails, line=None, code=None, environment=None):
        """Runs a check; it must exit non-zero (with the given code) when fails is set, else zero, and print a line holding the text if given."""
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env={**os.environ, **(environment or {})})
        output = done.stdout + done.stderr
        good = (done.returncode != 0) == fails
        if code is not None:
            good = good and done.returncode == code
        if line is not None:
            good = good and any(line in text for text in output.splitlines())
        self.passed += good
        self.failed += not good
        want = ("fails" + (f" with exit {code}" if code is not None else "")) if fails else "passes"
        print(f"{'pass' if good else 'FAIL'} {name}: {want}" + (f" on '{line}'" if line else "") + f" (exit {done.returncode})")
        if not good:
            print("\n".join("    " + text for text in output.splitlines()[-12:]))


def build_database(tally, maker, path, variant):
    done = subprocess.run(["openroad", "-python", "-exit", "-no_init", os.path.join(HERE, maker), path, variant],
                          capture_output=True, text=True)
    if done.returncode or not os.path.isfile(path):
        tally.failed += 1
        print(f"FAIL build {variant}: {done.stdout[-400:]}{done.stderr[-400:]}")
        return False
    return True


def garbage(folder):
    """A file named like a database that holds none."""
    path = os.path.join(folder, "garbage.odb")
    with open(path, "w") as file:
        file.write("not a database\n")
    return path


def cells(tally, folder):
    check = [sys.executable, os.path.join(SCRIPTS, "check_cells.py")]
    databases = {}
    for variant in ("good", "slvt", "hold", "delay_cells", "no_vt"):
        path = os.path.join(folder, f"cells_{variant}.odb")
        if build_database(tally, "make_cell_database.py", path, variant):
            databases[variant] = path
    cases = [("good", False, None), ("slvt", True, "FAIL partition/slvt:"), ("hold", True, "FAIL partition/hold_buffers:"),
             ("delay_cells", True, "FAIL partition/hold_buffers:"), ("no_vt", True, "FAIL partition/vt_known:")]
    for variant, fails, line in cases:
        if variant in databases:
            tally.expect(f"cells/{variant}", check + ["--partition", databases[variant]], fails, line)
    tally.expect("cells/missing", check + ["--partition", os.path.join(folder, "none.odb")], True, "FAIL partition/database:")
    tally.expect("cells/garbage", check + ["--partition", garbage(folder)], True)
    if "good" in databases:
        tally.expect("cells/wrong_level", check + ["--top", databases["good"]], True, "FAIL top/database:")


def channels(tally, folder):
    check = [sys.executable, os.path.join(SCRIPTS, "check_channels.py")]
    cases = [("good", False, None), ("wide", True, "FAIL channel/u_part2-u_part3:"), ("bare_centre", True, "FAIL channel/u_part1-u_part2:"),
             ("three", True, "FAIL partitions/count:"), ("overlap", True, "FAIL channel/u_part0-u_part1:")]
    for variant, fails, line in cases:
        path = os.path.join(folder, f"top_{variant}.odb")
        if build_database(tally, "make_top_database.py", path, variant):
            tally.expect(f"channels/{variant}", check + [path], fails, line)
    tally.expect("channels/missing", check + [os.path.join(folder, "none.odb")], True, "FAIL database:")
    tally.expect("channels/garbage", check + [garbage(folder)], True)


def ir_report(name, drops, figure=True, early=False, error=None):
    """A report.json as the sign-off command writes it, with only what the IR check reads."""
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 1), {value * 7:.3g} mV at u_x (1, 2)"}
             for net, value in drops.items()]
    if error:
        items.append({"name": f"drop/{error}", "status": "error", "text": "analyze_power_grid gave no voltages"})
    report = {"version": "1", "name": name, "verdict": "FAIL", "figures": {}, "not_run": [],
              "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    if figure and drops:
        report["figures"]["ir_drop_pct"] = max(drops.values())
    if early:
        report["early"] = True
    return report


def ir_drop(tally, folder):
    check = [sys.executable, os.path.join(SCRIPTS, "check_ir_drop.py")]
    good_partition = ir_report("csi_partition", {"VDD": 0.55, "VSS": 0.41})
    good_top = ir_report("csi_tracker", {"VDD": 1.62, "VSS": 1.35})
    wrong_figure = ir_report("csi_partition", {"VDD": 0.55, "VSS": 0.41})
    wrong_figure["figures"]["ir_drop_pct"] = 0.30
    no_ir = ir_report("csi_tracker", {})
    del no_ir["checks"]["ir"]
    cases = [
        ("good", good_partition, good_top, False, "pass rail/VDD:"),
        ("over", good_partition, ir_report("csi_tracker", {"VDD": 1.90, "VSS": 1.35}), True, "FAIL rail/VDD:"),
        ("no_figure", ir_report("csi_partition", {"VDD": 0.55, "VSS": 0.41}, figure=False), good_top, True, "FAIL partition/report:"),
        ("wrong_figure", wrong_figure, good_top, True, "FAIL partition/figure:"),
        ("no_ir_check", good_partition, no_ir, True, "FAIL top/report:"),
        ("net_not_measured", good_partition, ir_report("csi_tracker", {"VDD": 1.62}, error="VSS"), True, "FAIL top/drop/VSS:"),
        ("rail_missing", ir_report("csi_partition", {"VDD": 0.55}), good_top, True, "FAIL rail/VSS:"),
        ("early", ir_report("csi_partition", {"VDD": 0.55, "VSS": 0.41}, early=True), good_top, True, "FAIL partition/report:"),
        ("swapped", good_top, good_partition, True, "FAIL partition/report:"),
    ]
    for name, partition, top, fails, line in cases:
        paths = []
        for level, report in (("partition", partition), ("top", top)):
            paths.append(os.path.join(folder, f"ir_{name}_{level}.json"))
            with open(paths[-1], "w") as file:
                json.dump(report, file)
        tally.expect(f"ir_drop/{name}", check + paths, fails, line)
    tally.expect("ir_drop/missing", check + [os.path.join(folder, "none.json"), paths[1]], True, "FAIL partition/report:")
    with open(os.path.join(folder, "broken.json"), "w") as file:
        file.write('{"name": "csi_partition", "checks": {')
    tally.expect("ir_drop/unreadable", check + [os.path.join(folder, "broken.json"), paths[1]], True, "FAIL partition/report:")


def flat_timing(tally, folder):
    # Only inputs that stop the script early are tried here; a whole run needs both levels' final netlists and parasitics.
    command = ["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "flat_timing.tcl")]
    netlist = os.path.join(folder, "empty.v")
    with open(netlist, "w") as file:
        file.write("module csi_partition ();\nendmodule\n")
    missing = {"MODE": "func", "FLAT_CORNER": "SS", "FLAT_PARTITION_NETLIST": os.path.join(folder, "none.v"), "FLAT_OUT": folder}
    tally.expect("flat_timing/no_netlist", command, True, "none.v does not exist", code=1, environment=missing)
    no_spef = {"MODE": "func", "FLAT_CORNER": "SS", "FLAT_PARTITION_NETLIST": netlist, "FLAT_TOP_NETLIST": netlist,
               "FLAT_PARTITION_PARASITICS": folder, "FLAT_TOP_PARASITICS": folder, "FLAT_OUT": folder}
    tally.expect("flat_timing/no_parasitics", command, True, "SS.spef does not exist", code=1, environment=no_spef)
    tally.expect("flat_timing/bad_mode", command, True, "MODE is 'scan'", code=1, environment={"MODE": "scan", "FLAT_OUT": folder})
    # Both corners in one session are refused (scripts/flat_timing.tcl gives why)
    tally.expect("flat_timing/bad_corner", command, True, "FLAT_CORNER is 'SS FF'", code=1,
                 environment={"MODE": "func", "FLAT_CORNER": "SS FF", "FLAT_OUT": folder})


def fourstate(tally):
    command = [sys.executable, os.path.join(ROOT, "tests", "fourstate", "run_fourstate.py")]
    tally.expect("fourstate/all_resets", command, False, "FOURSTATE PASS")
    # trst_n is left out of this list: with tms held high the TAP reaches
    # Test-Logic-Reset on its first tck edges anyway, so tdo is known before
    # the last reset ends even without it.
    for reset in ("rst_n", "aresetn"):
        tally.expect(f"fourstate/without_{reset}", command + ["--omit-reset", reset], True, "FOURSTATE X ")


def main():
    tally = Tally()
    with tempfile.TemporaryDirectory() as folder:
        cells(tally, folder)
        channels(tally, folder)
        ir_drop(tally, folder)
        flat_timing(tally, folder)
    fourstate(tally)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
