groute-t1: top through the tree, global route stopped with overflow
===================================================================

``make build/csi_tracker/groute.odb NUM_THREADS=6`` on the top placed at the
first plan's outline (824.3 x 160.9 um die, 4 um channels, 60 um centre, 3
and 15 um bands), stitched in the flow for the first time, with the partition
views written after the partition's tree (ABSTRACT_SOURCE = cts).

The tree builder gave the partitions' clk pins 354 to 377 ps and the top's
flops 667 to 872 ps, since it reads the partitions' insertion delay (311 ps
at SS) from their views. Most units sat within 85 ps of the partition flops;
the ingest slices were the late ones (up to 872 ps).

The first tree stage read every ``SI`` pin at 850 MHz in func (the SDFHx1
views check SI setup whatever SE is), so setup repair chased shift hops it
could not fix and left the top at -693 ps. With the scan data exception of
``constraints/csi_tracker_common.sdc`` the same stage ended at -45.9 ps on
three ``s_axi_rdata`` flops, fed from ``u_part3``'s status pins 700 um away,
and hold at -27.3 ps on 12 endpoints after legalizing 5,553 hold buffers.

Global routing overflowed and had not cleared after 26 of its 50 extra
iterations (about 40 minutes), so it was stopped. A second run with three
congestion iterations gave the overflow map::

    Layer   Resource   Demand   Usage   Overflow
    M2        440203   208111   47.3%      18922
    M3        767878   196599   25.6%       8136
    M4        772335   326728   42.3%       6964
    M6        563808   165557   29.4%       1276
    M7        559760     1924    0.3%          3

Of the overflowed gcells, 16,000 lay over the partitions, where the router
gave both directions zero capacity, 2,100 in the south band and 240 in the
north band. About 400 nets made all of the overflow over the partitions:
clock leaf nets, long-wire and hold buffers, and the ingest slices' nets, each
joining the north band to the south band straight across a partition. The
4 um channels between partitions could not carry them, and the PMI search,
at three times its planned cell count, spilled from the 60 um centre into the
south band along 380 um.

Fix for the next run: channels of 12 um (the specification's most), a centre
of 80 um, and bands of 8 and 24 um, which give a die of 860.5 x 174.7 um. The
clk pin, which ``place_pin`` had centred on the die edge, now lies inside it.
Why the global router sees no M7 capacity over the partitions is not
explained yet: their abstracts block M1 to M6 only.
