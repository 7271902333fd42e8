"""csi_axi_regs with a short AXI master: strobes, unmapped addresses, collisions and resets."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import verilator_build

SOURCES = ["rtl/csi_axi_regs.sv", "tests/unit/csi_axi_regs_tb.sv"]


def test_axi_regs():
    binary = verilator_build.build("csi_axi_regs_tb", SOURCES)
    output = verilator_build.run(binary, [])
    print(output)
    assert "FAIL" not in output
    assert " passed, 0 failed" in output


if __name__ == "__main__":
    test_axi_regs()
    print("1 passed, 0 failed")
