signoff-2: make signoff on the layouts of runs route-p5 and route-t3
====================================================================

``make signoff`` on the routed partition of run route-p5 and the routed top
of run route-t3. It ran the partition's sign-off run beside the top's and the
scan simulations, and the kernel killed the top's run for want of memory
892 s in. The top's run was then started again on its own (``signoff run
signoff/csi_tracker.toml -j 10``), and the flat timing after it, which the
first attempt's restart had left without its inputs. ``make signoff`` now
runs the top's run on its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
   * - partition (24 minutes)
     - OPEN
     - rtl, pending: 32 of 12,482 registers
   * - top (48 minutes, 39 of them DRC)
     - FAIL
     - slack, electrical, clocks, ir, record; levels open

Partition, at SS: setup +36.6 ps in func and bist, +1,409.5 ps in shift and
capture; hold +20.1 ps at SS and +1.4 ps at FF; clock skew 63.6 ps with
271 ps latency, clock slew 29.9 ps; IR drop 0.53%; power 40.1 mW; 76,771
cells at 52.6%; DRC 0, LVS clean.

Top::

    FAIL  slack        setup/func/SS -0.069388 ns, u_part3/sts_subband_cycles[7] to u_axi_regs/s_axi_rdata[7]_reg/D; 5 of 8329 endpoints
                       hold/func/FF -0.014167 ns, u_axi_regs/cfg_rank[0]_reg/QN to u_part0/cfg_rank[0]; 11 of 15877 endpoints
    FAIL  electrical   slew/func/SS 35 pins over; worst u_axi_regs/_2199_/B 0.4847 ns (at most 0.32)
    FAIL  clocks       slew/func/TT 88.423 ps (at most 60), u_axi_regs/s_axi_rdata[10]_reg/CLK; 1 of 7800 pins over
    FAIL  ir           drop/VDD 2.3413 % (at most 1.8), 16.4 mV at u_part0 (111.132, 94.587)
                       drop/VSS 1.829 % (at most 1.8), 12.8 mV at u_part3 (765.18, 94.203)

Against run signoff-t1 the top now passes equiv (the partitions' scan_in
pins held at 0 with scan_en), rtl (arrays named as in the RTL), constrained
(SI exceptions within one clock), crossings, and port-register skew (the
north band's own clk nets). Its setup miss fell from -167.3 to -69.4 ps,
hold from -137.1 to -14.2 ps on far fewer endpoints, slew from 0.81 to
0.48 ns, and IR drop from 7.43% to 2.34%.

Cause of what is left, as far as read:

- ``aclk`` reaches the AXI registers 109 to 250 ps after its port, while
  ``clk`` reaches the partitions' registers after about 600 ps. The tree
  builder balances each clock alone, and nothing adds ``clk``'s latency to
  ``aclk``. The status path from ``u_part3`` to the read data registers
  then has a late launch and an early capture, over a 700 um net whose
  slew breaks the limit. The configuration registers, clocked early, miss
  hold into the partitions, whose pins ask for 99 ps of hold after their own
  tree.
- The IR drop now lies in the middle of the partitions, where the current
  comes down M7 straps of 0.544 um at a 10.8 um pitch into their M6 pins.

Flat timing (``make flat-timing``), func: every driver annotated but the
5,564 with no load; setup -218.2 ps at SS, hold -29.7 ps at SS and -72.7 ps
at FF, all on the same ``aclk``-to-``clk`` paths, with the partitions' own
latency seen; clk skew 210.4 ps at SS and 181.8 ps at FF. Bist reads the same. Shift and capture meet setup (+453.1 ps) and miss hold
by 3.6 ps at SS and 72.7 ps at FF, on the same paths. The four modes took 24
minutes.

The scan shift on the final netlists (8 of 8 and 32 of 32 chains), the BIST
through the TAP (six runs), the four-state run, the cell mix, the channels
and the final floorplan checks passed. ``make check-ir`` fails on VDD,
1.25 x (0.53% + 2.34%) = 3.59% against 3%, and passes VSS at 2.94%.

The record check fails because this pass moved the top's main figures (cell
area, excepted endpoints, slack, wire length) by more than 2% from
``runs/signoff.csv``; the file is to be renewed by the next whole top run with
``--record``. The partition's figures stayed within their 2%.
