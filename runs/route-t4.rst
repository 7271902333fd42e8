route-t4: top on the frozen RTL, with its clocks balanced
=========================================================

``make -o build/csi_partition/groute.odb gds-top NUM_THREADS=8`` on the views
of run route-p6, which carry the partition's routed clock tree with its
coupling capacitance. The changes since run route-t3:

- the RTL of commit d38dccd (a constant where ``csi_cmac_lane`` had a
  register);
- design repair keeps a 30% slew margin at the top;
- M8 and M9 straps at a 5 um pitch and M7 at 5.4 um per rail (run ir-t1);
- the clock balancing stage between the tree and global routing
  (doc/floorplan.rst).

The ``-o`` keeps make from repeating the partition's global routing, whose
script changed after run route-p6 only in the name of its input database.

The balancing first ran inside the global routing stage. Twice the repair
that followed it stopped with ``EST-0104 inconsistent parasitics state``,
after the balancing had edited the netlist between incremental global
routes, and once more after a fresh global route at its end. A run of the
same sequence on the signoff-2 tree did not stop, so the cause was not
found. The balancing now writes a database of its own, and global routing
starts on it in a new session, where the repair ran through.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - scan
     - 32 chains of 1,730 to 1,733 flops (0.09%), longest hop 27.5 um, 77
       lockup latches
   * - tree
     - 19 minutes, 3,577 hold buffers; func setup -212.6 ps on 4 endpoints
       (SI pins of ``aclk`` flops fed from ``clk`` lockup latches, with
       ``aclk`` still early), hold +10.0 ps
   * - clock balance
     - 456 leaf buffers split off branch nets; partition pins 435 to 444 ps,
       then 2 BUFx12 later for the top's median ``clk`` group at 736 ps;
       ``aclk`` root chain of 12 BUFx4 (31.3 ps each); 239 buffers in
       chains; ``clk`` leaf groups 712 to 786 ps and ``aclk`` 713 to 749 ps
       against the partitions' flops at 727 ps
   * - global route
     - no overflow; repair added 190 buffers on 161 nets for slew, and
       1,301 hold buffers; func setup +19.5 ps, hold +9.5 ps
   * - detailed route
     - 0 violations after 48 minutes (10,516, 1,119, 519, 15, 2, 2, 0), peak
       21.4 GB, 449,031 um of wire. A CI dry run shared the machine at low
       priority for the first 30 minutes.
   * - final
     - 48,270 cells (7,057 um2), 74.7% with the partitions, die 858.0 x
       176.9 um; with the extracted parasitics read through SPEF, under the
       flow SDC, func setup +21.1 ps and hold -4.4 ps on 3 endpoints

The sign-off figures of this layout are in run signoff-3.
