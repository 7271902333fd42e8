#!/usr/bin/env python3
"""The floorplan check passes on a good partition database and fails on each planted fault."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")
GOOD_SETTINGS = "export UTILIZATION ?= 0.53\nMAX_ROUTING_LAYER_csi_partition := M6\nMIN_ROUTING_LAYER := M2\n"

# variant, settings, the item that must fail (None: all must pass)
CASES = [
    ("good", GOOD_SETTINGS, None),
    ("good", GOOD_SETTINGS.replace("M6", "M7"), "layers/setting"),
    ("good", GOOD_SETTINGS.replace("0.53", "0.60"), "utilization/setting"),
    ("sparse", GOOD_SETTINGS, "utilization/placed"),
    ("facing", GOOD_SETTINGS, "memories/u_bank1.u_macro/facing"),
    ("pins", GOOD_SETTINGS, "pins/sides"),
    ("keep_out", GOOD_SETTINGS, "memories/u_bank0.u_macro/keep_out"),
    ("plain_flops", GOOD_SETTINGS, "scan/flops"),
]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        databases = {}
        for variant in dict.fromkeys(case[0] for case in CASES):
            databases[variant] = os.path.join(folder, f"{variant}.odb")
            built = subprocess.run(["openroad", "-python", "-exit", "-no_init", os.path.join(HERE, "make_database.py"), databases[variant], variant],
                                   capture_output=True, text=True)
            if built.returncode or not os.path.isfile(databases[variant]):
                print(f"FAIL build {variant}: {built.stdout[-500:]}{built.stderr[-500:]}")
                failed += 1
        for number, (variant, settings, failing) in enumerate(CASES):
            if variant not in databases or not os.path.isfile(databases[variant]):
                continue
            settings_file = os.path.join(folder, f"settings{number}.mk")
            with open(settings_file, "w") as file:
                file.write(settings)
            done = subprocess.run([sys.executable, CHECK, "--level", "partition", "--settings", settings_file, databases[variant]],
                                  capture_output=True, text=True)
            lines = done.stdout.splitlines()
            if failing is None:
                good = done.returncode == 0 and any(line.endswith(" 0 failed") for line in lines)
                want = "passes"
            else:
                good = done.returncode != 0 and any(line.startswith(f"FAIL {failing}:") for line in lines)
                want = f"fails on {failing}"
            print(f"{'pass' if good else 'FAIL'} {variant} with settings {number}: {want}")
            if not good:
                print("\n".join("    " + line for line in lines[-15:]))
            passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
