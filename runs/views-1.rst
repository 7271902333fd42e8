views-1: the partition's view and the scan hops after its segments
===================================================================

Run signoff-4 left the top at -2.8 ps of setup at SS in func and bist, on
the hop from ``u_part0/scan_out[7]`` into ``u_axi_regs/write_data[7]_reg/SI``.
This run read the arc in the partition's Liberty view against the same path
in the partition's own timing, found the cause, and timed all 32 hops after
the partition segments with the old view and the new one. The top's
database, netlist and parasitics are those of run signoff-4 in every case, and
only the partition's SS view changes. The sessions were interactive OpenROAD
reads of the sign-off run's layout and SPEF with the mode's SDC, one mode and
one view each, and are not kept as scripts.

The arc itself is true. The partition's own timing at SS, in shift and with
the sign-off SPEF, gives the lockup latch's path to the port as::

   5000.0   clock clk (fall edge)
   5035.2 v clk (in)
   5320.6 v scan_segment7_lockup/CLK (DLLx1_ASAP7_75t_L)
   5389.0 v scan_segment7_lockup/Q (DLLx1_ASAP7_75t_L)
   5502.5 v wire8247/Y (BUFx6f_ASAP7_75t_L), after two more wire buffers
   5543.3 v scan_out7_gate/Y (AND2x2_ASAP7_75t_L)
   5586.4 v scan_out7_port_buffer/Y (BUFx4_ASAP7_75t_L)
   5587.8   data arrival time at scan_out[7]

That is 552.6 ps after the 35.2 ps of the SDC's input driver. The view's
``falling_edge`` arc from ``clk`` to ``scan_out[7]`` gives 491 to 517 ps at
light load, and the top adds its own clock latency to the pin. Neither of the two known sources of view pessimism is at work
here: flow/abstract.tcl already writes each corner in a session of its own
and reads the SDC with ``set_driving_cell`` turned off.

The error is the arc's missing condition. Every segment ends in
``scan_outN_gate``, an AND with ``test_mode``, so in func and bist the
partition's ``scan_out`` pins are constant 0 and the partition has no path
through them at all (``report_checks -to scan_out[7]`` finds none in func).
The written model has no logic function, so the top could not know that and
timed the latch's half-cycle path into the next scan cell. Flat timing had
no such path, which is why it found every aclk endpoint at +175 ps or more.

The fix is in the view. After ``write_timing_model``, flow/abstract.tcl holds
``test_mode`` at 0, lists the outputs that become constant (the eight
``scan_out`` pins), and adds ``when : "test_mode";`` with its ``sdf_cond`` to
their other arcs. The top's case analysis then disables those arcs in func
and bist, as in the partition itself, and leaves them as they were in shift
and capture. The session reports ``view: 8 outputs held by test_mode = 0, 8
arcs conditioned on it`` at each corner.

All 32 hops after a partition segment, worst setup slack at SS in ps, old
view and new view. "Untimed" means the mode has no path through the pin.
With the old view the other 31 were untimed in func only because their next
cell is a clk scan flop, whose SI paths are false within clk in func, or a
top ``scan_out`` gate; the same untrue arc stood behind each of them.

.. list-table::
   :header-rows: 1

   * - Partition pin
     - Next scan cell or port
     - Func, old
     - Func, new
     - Shift, old
     - Shift, new
   * - ``u_part0/scan_out[0]``
     - ``g_carrier[0].u_ingest_slice/m_data[50]_reg/SI``
     - untimed
     - untimed
     - +4,120.1
     - +4,120.1
   * - ``u_part0/scan_out[1]``
     - ``scan_out[1]``
     - untimed
     - untimed
     - +1,293.1
     - +1,293.1
   * - ``u_part0/scan_out[2]``
     - ``scan_out[2]``
     - untimed
     - untimed
     - +1,219.6
     - +1,219.6
   * - ``u_part0/scan_out[3]``
     - ``scan_out[3]``
     - untimed
     - untimed
     - +1,296.0
     - +1,296.0
   * - ``u_part0/scan_out[4]``
     - ``scan_out[4]``
     - untimed
     - untimed
     - +1,215.7
     - +1,215.7
   * - ``u_part0/scan_out[5]``
     - ``scan_out[5]``
     - untimed
     - untimed
     - +1,209.4
     - +1,209.4
   * - ``u_part0/scan_out[6]``
     - ``scan_out[6]``
     - untimed
     - untimed
     - +1,231.0
     - +1,231.0
   * - ``u_part0/scan_out[7]``
     - ``u_axi_regs/write_data[7]_reg/SI``
     - -2.8
     - untimed
     - +4,179.8
     - +4,179.8
   * - ``u_part1/scan_out[0]``
     - ``scan_out[8]``
     - untimed
     - untimed
     - +1,068.2
     - +1,068.2
   * - ``u_part1/scan_out[1]``
     - ``scan_out[9]``
     - untimed
     - untimed
     - +1,043.0
     - +1,043.0
   * - ``u_part1/scan_out[2]``
     - ``scan_out[10]``
     - untimed
     - untimed
     - +993.8
     - +993.8
   * - ``u_part1/scan_out[3]``
     - ``scan_out[11]``
     - untimed
     - untimed
     - +1,074.5
     - +1,074.5
   * - ``u_part1/scan_out[4]``
     - ``scan_out[12]``
     - untimed
     - untimed
     - +975.4
     - +975.4
   * - ``u_part1/scan_out[5]``
     - ``g_carrier[1].u_ingest_slice/m_data[58]_reg/SI``
     - untimed
     - untimed
     - +4,108.4
     - +4,108.4
   * - ``u_part1/scan_out[6]``
     - ``scan_out[14]``
     - untimed
     - untimed
     - +978.3
     - +978.3
   * - ``u_part1/scan_out[7]``
     - ``scan_out[15]``
     - untimed
     - untimed
     - +961.7
     - +961.7
   * - ``u_part2/scan_out[0]``
     - ``g_carrier[2].u_result_slice/m_data[42]_reg/SI``
     - untimed
     - untimed
     - +4,252.7
     - +4,252.7
   * - ``u_part2/scan_out[1]``
     - ``g_carrier[2].u_ingest_slice/m_data[31]_reg/SI``
     - untimed
     - untimed
     - +4,200.0
     - +4,200.0
   * - ``u_part2/scan_out[2]``
     - ``scan_out[18]``
     - untimed
     - untimed
     - +682.0
     - +682.0
   * - ``u_part2/scan_out[3]``
     - ``scan_out[19]``
     - untimed
     - untimed
     - +731.4
     - +731.4
   * - ``u_part2/scan_out[4]``
     - ``scan_out[20]``
     - untimed
     - untimed
     - +699.2
     - +699.2
   * - ``u_part2/scan_out[5]``
     - ``scan_out[21]``
     - untimed
     - untimed
     - +696.0
     - +696.0
   * - ``u_part2/scan_out[6]``
     - ``scan_out[22]``
     - untimed
     - untimed
     - +770.7
     - +770.7
   * - ``u_part2/scan_out[7]``
     - ``scan_out[23]``
     - untimed
     - untimed
     - +711.2
     - +711.2
   * - ``u_part3/scan_out[0]``
     - ``g_carrier[3].u_ingest_slice/g_skid.skid_data[14]_reg/SI``
     - untimed
     - untimed
     - +4,193.2
     - +4,193.2
   * - ``u_part3/scan_out[1]``
     - ``scan_out[25]``
     - untimed
     - untimed
     - +607.3
     - +607.3
   * - ``u_part3/scan_out[2]``
     - ``scan_out[26]``
     - untimed
     - untimed
     - +530.7
     - +530.7
   * - ``u_part3/scan_out[3]``
     - ``scan_out[27]``
     - untimed
     - untimed
     - +543.8
     - +543.8
   * - ``u_part3/scan_out[4]``
     - ``scan_out[28]``
     - untimed
     - untimed
     - +558.9
     - +558.9
   * - ``u_part3/scan_out[5]``
     - ``scan_out[29]``
     - untimed
     - untimed
     - +478.4
     - +478.4
   * - ``u_part3/scan_out[6]``
     - ``scan_out[30]``
     - untimed
     - untimed
     - +552.3
     - +552.3
   * - ``u_part3/scan_out[7]``
     - ``scan_out[31]``
     - untimed
     - untimed
     - +499.7
     - +499.7

Shift is unchanged to the tenth of a picosecond, as it must be, since
``test_mode`` is 1 there. Hold was not judged in this run: the condition
removes paths and cannot worsen it.

Besides the condition, each input pin of the view now carries the kit's
``max_transition`` of 320 ps. Without it the top's repair and the sign-off
electrical check saw no slew limit at partition inputs, where the routed
top of run signoff-4 reaches up to 0.74 ns (``u_part3/cfg_perf_clear``); see
run route-t6.
