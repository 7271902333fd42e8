eco-p1: partition hold ECO on the routed database
=================================================

``make build/csi_partition/eco.odb NUM_THREADS=14`` on the routed database
of run route-p6, with the ECO stage of commit 9f4960e: the SDC is read after
the extracted parasitics, slew, capacitance and hold are repaired on them to
a hold margin of 8 ps, and every signal net is then routed again from new
global routes.

Sign-off had failed hold on two scan input paths by 6.0 ps (run signoff-3)
where the flow read +0.1 ps. The port budgets count from the register at
the mean clock arrival, and the flow had picked that register with the SDC
read before any parasitics, so it timed the input against another leaf.
Read after the SPEF, the flow found the sign-off figure exactly:

.. code-block:: text

   eco: 24 hold endpoints within 8 ps before repair
           0 |  ... |  -5.995 |  -8.801 | u_ortho/residual_re[2][1]_reg/SI
       final |  ... |   8.051 |   0.000 | u_store/u_bank1.u_macro/wd_in[20]
   [INFO RSZ-0032] Inserted 24 hold buffers.

The first attempt cleared the wires of the 48 changed nets only. The
detailed router then routed every net again on top of the old wires and
stood at 1,343,728 violations at 60% of its first pass, so it was stopped.
The stage now clears every signal wire and routes from the new global
routes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair
     - no slew or capacitance repair needed; 24 hold buffers
   * - detailed route
     - 0 violations after 39 minutes on 14 threads (17,970, 2,137, 1,202,
       5, 0), peak 33.0 GB; the whole stage took 46 minutes
   * - after the ECO, extracted, flow SDC
     - hold +7.2 ps at SS and FF, 0 endpoints failing; func setup +39.7 ps
       (+37.8 before)
   * - final
     - 77,422 cells (11,465 um2), 52.8% utilization, the same outline
   * - views
     - flop latency after the ``clk`` pin at SS 222.3 to 274.1 ps late
       (median 256.9) and 189.9 to 238.9 ps early; at FF 138.5 to 176.0
       late

The sign-off figures are in run signoff-4.
