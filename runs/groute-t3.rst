groute-t3: overflow in the north band above u_part3
===================================================

The first top run of this session with the new scan, tie and SDC changes
(and the one clk register tree of run cts-t4) stopped in global routing
with 4 gcells over capacity, all on the horizontal layers over the ingest
slice of carrier 3::

    M2     709878   188714   26.58%   1 / 0 / 1
    M4    1238655   276532   22.33%   1 / 0 / 1
    M6     900613   121348   13.47%   2 / 0 / 2
    violation type: Horizontal congestion ... capacity:18 usage:21 overflow:3
        bbox = (681.7200, 172.7100) - (682.2900, 173.2800)

The band was 8 um high and held the slice, its port buffers and the 1,600
hold buffers that the late slice clock had called for. The north band is now
10 um, which makes the die 176.9 um high, and the slices' own clock nets
(run cts-t5) take most of those hold buffers away. The next run (groute-t4,
on the same partition views) had no overflow, with 427 hold buffers added
after global routing and func setup at +15.5 ps.
