route-p1: first detailed route of the partition, stopped
========================================================

``make route-partition NUM_THREADS=6`` on groute-p1's database (RTL of
place-p4, 0 overflow at global route). The router's first pass left 23,771
violations, and the first repair iteration had brought them to 6,475 at 80%
of the die after 26 minutes, at 26 GB::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 23771 violations.
        Completing 60% with 12284 violations.
        Completing 80% with 6475 violations.

The run was stopped there to free the machine for the top's placement on
the final RTL, so there is no routed database, DRC count or routed timing
from it. The count was still falling by about half an iteration's share per
step, so the run was converging, but slowly.

Global routing had put 46% of M2's capacity to use against 3 to 4% of M5 and
M6 (groute-p1). The next run should raise the global-route adjustment on M2
and lower it on M5 and M6, so that long nets leave M2 before the detailed
router has to move them.
