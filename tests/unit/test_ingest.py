"""csi_ingest: normal, short, long, disabled and invalid slots, backpressure, BIST and reset mid-slot."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import verilator_build

SOURCES = ["tb/models/csi_memory_map.sv", "tb/models/fakeregfile_128x64.sv", "rtl/csi_sram_2p_128x64.sv",
           "rtl/csi_ingest.sv", "tests/unit/csi_ingest_tb.sv"]


def check(output):
    print(output)
    assert "FAIL" not in output
    assert "PASS csi_ingest" in output


def test_ingest():
    binary = verilator_build.build("csi_ingest_tb", SOURCES)
    # one register stage of the top on each side, and one more to use up the margin
    for stages in (1, 2):
        check(verilator_build.run(binary, [f"+stages={stages}"]))


if __name__ == "__main__":
    test_ingest()
    print("1 passed, 0 failed")
