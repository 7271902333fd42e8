"""Memory BIST: one partition engine with injected faults, then all engines through the TAP."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import verilator_build

MODELS = ["tb/models/csi_memory_map.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/fakeram_256x64.sv"]
RTL = ["rtl/csi_sram_2p_128x64.sv", "rtl/csi_sram_256x64.sv", "rtl/csi_sync.sv", "rtl/csi_reset_sync.sv",
       "rtl/csi_bist_march.sv", "rtl/csi_bist_engine.sv", "rtl/csi_metric_bist.sv", "rtl/csi_bist_ctrl.sv",
       "rtl/csi_tap.sv"]
SUPPORT = ["tests/unit/bist_reference.sv", "tests/unit/bist_partition_harness.sv"]

# the faults of the bist case: two in memory 7, one each in memories 0 and 13
FAULTS = ["+memfault0=7,37,60,1", "+memfault1=7,200,3,0", "+memfault2=0,5,0,1", "+memfault3=13,255,63,0"]
# as seen from partition 2 (memories 6 to 8), with one fault in another partition
PARTITION_FAULTS = ["+memfault0=7,37,60,1", "+memfault1=7,200,3,0", "+memfault2=6,5,0,1", "+memfault3=0,5,0,1"]


def check(output, name):
    print(output)
    assert "FAIL" not in output
    assert f"PASS {name}" in output


def test_bist_engine():
    binary = verilator_build.build("csi_bist_engine_tb", MODELS + RTL + SUPPORT + ["tests/unit/csi_bist_engine_tb.sv"])
    check(verilator_build.run(binary, PARTITION_FAULTS), "csi_bist_engine")
    check(verilator_build.run(binary, []), "csi_bist_engine")


def test_tap():
    binary = verilator_build.build("csi_tap_tb", MODELS + RTL + SUPPORT + ["tests/unit/csi_tap_tb.sv"])
    check(verilator_build.run(binary, FAULTS), "csi_tap")
    check(verilator_build.run(binary, []), "csi_tap")


if __name__ == "__main__":
    test_bist_engine()
    test_tap()
    print("2 passed, 0 failed")
