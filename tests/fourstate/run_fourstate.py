#!/usr/bin/env python3
"""Four-state simulation of csi_tracker in Icarus: no control output is X or Z after the resets.

Run from the repository root as: python3 tests/fourstate/run_fourstate.py [--omit-reset NAME]
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "checks" / "fourstate"

# Icarus cannot elaborate four constructs in the partition's update array and
# orthonormalizer and in the PMI search and its beam correlator. The partition
# and the PMI search are therefore read whole by Yosys' slang front end and
# written back as plain Verilog, so that LANES keeps its value. Their other
# units stay black boxes there and run from their source.
CONVERTED = {
    "csi_partition": ["csi_ingest", "csi_partition_ctrl", "csi_subspace_store", "csi_bist_engine", "csi_clock_gate"],
    "csi_pmi_search": ["csi_candidate_eval", "csi_report", "csi_sram_256x64", "csi_clock_gate"],
}
REPLACED = ["csi_partition", "csi_update_array", "csi_orthonormalizer", "csi_inv_sqrt", "csi_pmi_search", "csi_beam_correlator"]
MODELS = ["tb/models/csi_memory_map.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv"]
TIME_OUT_S = 1200


def run(command, log):
    """Runs a tool, keeps its output in log and returns it; a failure or time-out ends the check."""
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL {command[0]} ran past {TIME_OUT_S} s")
    except FileNotFoundError:
        sys.exit(f"FAIL {command[0]} is not installed")
    output = done.stdout + done.stderr
    log.write_text(output)
    if done.returncode:
        print(output[-3000:])
        sys.exit(f"FAIL {command[0]} exited with {done.returncode}; see {log.relative_to(ROOT)}")
    return output


def defining_files(files):
    """{module: file} of the RTL."""
    found = {}
    for name in files:
        for module in re.findall(r"^\s*module\s+(\w+)", (ROOT / name).read_text(), re.M):
            found[module] = name
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--omit-reset", choices=["rst_n", "aresetn", "trst_n"], help="hold this reset inactive, as a deliberately wrong run")
    arguments = parser.parse_args()
    WORK.mkdir(parents=True, exist_ok=True)

    rtl = json.loads((ROOT / "design.json").read_text())["files"]
    owners = defining_files(rtl)
    kept = sorted({module for children in CONVERTED.values() for module in children})
    missing = [module for module in REPLACED + kept if module not in owners]
    if missing:
        sys.exit(f"FAIL the RTL defines no {', '.join(missing)}")

    # Partition and PMI search through Yosys
    converted = WORK / "converted.v"
    script = WORK / "convert.ys"
    tops = " ".join(f"--top {module}" for module in CONVERTED)
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in kept)
    sources = " ".join(str(ROOT / name) for name in rtl + MODELS + [str(HERE / "ICGx1_ASAP7_75t_R.sv")])
    script.write_text(f"read_slang {tops} --keep-hierarchy --ignore-assertions {blackboxes} {sources}\n"
                      f"proc\nbwmuxmap\nopt_clean\nwrite_verilog -noattr -selected {converted}\n")
    run(["yosys", "-q", "-s", str(script)], WORK / "convert.log")

    # slang lists a black box's localparams as overrides, which Icarus refuses.
    # Those units have no parameters of their own, so the overrides are dropped.
    text = converted.read_text()
    text, dropped = re.subn(rf"\b({'|'.join(kept)})\s+#\((?:\s*\.\w+\([^()]*\),?)*\s*\)", r"\1", text)
    converted.write_text(text)
    for module in CONVERTED:
        if not re.search(rf"^module {module}\(", text, re.M):
            sys.exit(f"FAIL Yosys wrote no module {module}")
    print(f"note: {' and '.join(CONVERTED)} taken through the slang front end; localparam overrides dropped from black boxes: {dropped}")

    # Compile and run
    replaced_files = {owners[module] for module in REPLACED}
    sources = MODELS + [str(HERE / "ICGx1_ASAP7_75t_R.sv"), str(converted)]
    sources += [name for name in rtl if name not in replaced_files] + [str(HERE / "csi_fourstate_tb.sv")]
    image = WORK / "csi_fourstate_tb.vvp"
    compiled = run(["iverilog", "-g2012", "-o", str(image), "-s", "csi_fourstate_tb", *sources], WORK / "compile.log")
    if re.search(r"\berror\b", compiled, re.I):
        sys.exit("FAIL iverilog reported errors; see build/checks/fourstate/compile.log")

    plusargs = [f"+omit_reset={arguments.omit_reset}"] if arguments.omit_reset else []
    suffix = f"_{arguments.omit_reset}" if arguments.omit_reset else ""
    output = run(["vvp", "-n", str(image), *plusargs], WORK / f"run{suffix}.log")
    lines = [line for line in output.splitlines() if line.startswith(("FOURSTATE", "note:"))]
    print("\n".join(lines))

    passed = "FOURSTATE PASS" in lines and not any(line.startswith("FOURSTATE X ") for line in lines)
    summary = any(re.match(r"FOURSTATE \d+ clk cycles sampled", line) for line in lines)
    if not summary:
        print("FAIL the simulation ended without its summary")
    print(f"{int(passed and summary)} passed, {int(not (passed and summary))} failed")
    return 0 if passed and summary else 1


if __name__ == "__main__":
    sys.exit(main())
