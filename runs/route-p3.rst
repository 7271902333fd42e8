route-p3: partition's second pass, signed off but for rtl
=========================================================

``make build/csi_partition/final.gds NUM_THREADS=8`` from the floorplan, on
the RTL of commit 8987617, with the fixes that run signoff-p1 called for:
the ``clk`` pin inside the die, a BUFx4 at every scan port, a BUFx4 of its own
for each memory clock pin, and the tree legalized before repair. Then
``signoff run signoff/csi_partition.toml -j 6 --record`` (29 minutes 28 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-p1 (route-p2)
     - signoff-p3 (route-p3)
   * - Setup slack, SS, func and bist
     - +36.2 ps
     - +37.4 ps
   * - Setup slack, SS, shift and capture
     - +1,432 ps
     - +1,408 ps
   * - Hold slack, SS / FF
     - -1.1 / +0.5 ps
     - +8.9 / +1.4 ps
   * - Clock skew, latency at SS
     - 81 ps, 272 ps
     - 60 ps, 267 ps
   * - Worst clock pin slew, TT
     - 69.5 ps
     - 27.1 ps
   * - Ports without a buffer
     - 10
     - 0
   * - Cells, utilization
     - 76,881, 52.5%
     - 76,590, 52.4%
   * - Router violations, DRC beyond stock
     - 0, 0
     - 0, 0
   * - Static IR drop, power
     - 0.53%, 40.1 mW
     - 0.53%, 40.2 mW
   * - Verdict
     - FAIL: rtl, slack, clocks, electrical, record
     - FAIL: rtl

The tree stage inserted 5,800 hold buffers, and func setup was +30.2 ps and
hold +9.6 ps after it; global routing read func -9.9 ps on six endpoints with
no overflow (M2 59.4%, M5 7.5%, M6 8.8%). Detailed routing took 65 minutes
(17,588 violations after the first pass, then 2,131, 1,140, 18 and 0) with a
peak of 29.3 GB.

A first sign-off run of this pass (signoff-p2, stopped after 26 checks)
failed structure and equiv on eight loops and fighting drivers through
``scan_out``: the scan stage had named each gate's output net after its port
before moving the port onto the new buffer, and ``write_verilog`` merged the
two. The ECO stage now renames such a net; the abstract stayed the same byte
for byte, so the top was not rebuilt for it.

What stays open is the rtl check::

    FAIL  rtl          4 of 6 items passed
            fail registers: 3984 of 10956 registers' next states differ from the RTL: u_ortho.accumulator_im[1][0], ...
            fail macros: 1 of 296 macro inputs differ from the RTL: u_ingest.u_ingest_ram.u_macro/ren_in

equiv proves the final netlist equal to the synthesized one, and the bench
passes on both netlists from four starts each (gatesim), so the difference is
between the check's reading of the RTL and ours. In the check's reading the
orthonormalizer's ``accumulator_re`` and ``accumulator_im`` arrays, written
by a variable row index from each lane, become memories, and 2,030 of the
final netlist's registers (``accumulator_re[5]``, ``accumulator_re[7]``,
``lane_total_*[1]`` and more) find no register to match. The count of
differing registers moved from 1,754 to 3,984 between two runs of the same
RTL. Writing those arrays with a decoded enable per row, as commit 8987617
did for the PMI search's i2 words, is the next step; it is an RTL change, so
the freeze waits for it.
