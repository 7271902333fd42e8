"""Builds a unit testbench with Verilator under build/top/unit and runs it."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BUILD = ROOT / "build" / "top" / "unit"


def build(top, sources):
    """Compiles the testbench top from the given files (relative to the repository); returns the binary."""
    directory = BUILD / top
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "-Mdir", str(directory / "obj"), "-o", top]
    command += [str(ROOT / source) for source in sources]
    result = subprocess.run(command, cwd=directory, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("verilator failed:\n" + result.stdout[-4000:] + result.stderr[-4000:])
    return directory / "obj" / top


def run(binary, arguments, seed=1):
    result = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + arguments,
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError("simulation failed:\n" + result.stdout[-4000:] + result.stderr[-4000:])
    return result.stdout
