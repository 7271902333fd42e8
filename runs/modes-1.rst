modes-1: placed timing of both levels in every mode
===================================================

``flow/mode_timing.tcl`` timed place-p4 (partition) and place-t1 (top) with
each mode's sign-off constraints, one OpenROAD session a mode, at SS for
setup and over SS and FF for hold, with placement parasitics and ideal
clocks. A first version read the four SDCs one after another in a single
session; the later files added to the earlier ones, and the top then showed
-2,514 ps in shift, which came from the func crossing bounds still applying
at the 10 ns period. One session a mode removed it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - partition
     - func
     - +24.2
     - 0
     - +4.2
   * - partition
     - bist
     - +24.2
     - 0
     - +4.2
   * - partition
     - shift
     - +2,824.0
     - 0
     - +4.2
   * - partition
     - capture
     - +2,825.8
     - 0
     - +4.2
   * - top
     - func
     - +54.6
     - 0
     - +13.1
   * - top
     - bist
     - +54.6
     - 0
     - +13.1
   * - top
     - shift
     - +6,010.2
     - 0
     - -6.4 (TNS -16.9)
   * - top
     - capture
     - +6,010.2
     - 0
     - -6.4 (TNS -16.9)

Both levels meet setup in every mode once placed. Hold before the clock
tree is not meaningful, and the top's shift and capture hold misses are left
for the tree's hold repair. The top's figures count paths into the
partitions only up to the partition's pins, as its Liberty view gives them.
