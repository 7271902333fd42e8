route-t1: top's first detailed route, stopped
=============================================

The top at the wider outline (860.5 x 174.7 um die), placed against the
partition views of run route-p2, through the tree and global routing with
``make build/csi_tracker/groute.odb NUM_THREADS=8``, then detailed routing on
6 threads.

The first attempt at detailed routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_part0/bist_diag_out (csi_partition).
    [ERROR DRT-0073] No access point for u_part2/bist_diag_out (csi_partition).

The partition's ``clk`` pin reached 0.096 um below the partition, and so did
its abstract's obstruction on M1 to M6, which covered the exit of the pins
beside it. With the pin moved inside (partition ECO stage, then the
partition's floorplan) pin access passed.

Global routing against the final partition views overflowed again at first,
on eleven ``u_axi_regs`` nets and three clock leaf nets that crossed
``u_part0`` and ``u_part1``, and cleared in its extra iterations (4.5
minutes, no overflow). The router still gives no capacity on M7 over the
partitions (0.1% of M7 in use), so every net between the bands goes through
the west column, the channels or the centre.

Detailed routing left 11,687 violations after its first pass (14 minutes,
17.6 GB), most on M2 (3,222 end-of-line keep-out, 2,703 recheck, 717 shorts),
and was at 5,781 half way through the first repair iteration when it was
stopped, since the partition's second pass changes the views that the top is
built against. At the partition's rate (route-p2) the whole route would take
about an hour.

At global route the top read func setup -93.8 ps on 21 endpoints
(``s_axi_rdata``, fed from the partitions' status pins up to 700 um away, and
``u_pmi/u_eval.e3_metric``, whose launching flops had picked up hold buffers)
and hold -98.7 ps under the flow SDC. These were not repaired before
detailed routing.
