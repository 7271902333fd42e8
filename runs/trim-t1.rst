trim-t1: Vt swaps on the routed top
===================================

The top's ECO repairs setup and hold on the routes that it finds, then
clears every wire and routes the level again. Its final parasitics are
therefore not the ones it repaired against, and nothing after it mends a
path that the new routes make slower. The first check was whether the flow's
extraction and the sign-off command's disagree. On the routed top of run
route-t6 before its ECO, both gave the same worst func path at SS to the
tenth of a picosecond, and the same slew at the two worst pins::

   flow     -71.2 ps  u_axi_regs/hysteresis[20]_reg -> u_pmi/chosen[1]_reg/D
   signoff  -71.2 ps  same path, 12 of 8318 endpoints missing
   slew     u_pmi/_37806_/A1 336.4 ps, g_carrier[3].u_result_slice/_480_/A1 333.3 ps in both

The misses to expect are therefore those of the ECO's new routes. The kit's
L, R and SL flavours of a cell differ only in the implant layer of their
LEF obstruction (all 212 common cells compared), so a swap between them
keeps every pin and wire. The new stage ``flow/trim.tcl`` runs after the
top's ECO. It takes each slew driver over 95% of the limit to a faster
flavour of itself, then swaps every cell on each func path within
``TRIM_SETUP_MARGIN`` to its next faster flavour, a round at a time. It
stops with an error if any cell changed its footprint, and undoes every
swap if hold gets worse than it was.

``repair_timing -setup -sequence vt_swap`` was tried first and stopped the
session with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``
under ``dbInst::swapMaster``. ``replace_cell`` from the stage's own loop
does not.

On the same routed database, in a scratch build, with a 10 ps margin:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - func setup, SS
     - -71.2 ps, 19 endpoints within the margin
     - +14.5 ps, 0 failing
   * - cells swapped
     - -
     - 139 (125 in the first round, 13 in the second, none in the third),
       plus one slew driver (``g_carrier[3].u_result_slice/_264_`` to
       ``INVx1`` in LVT, 333.3 to 275.5 ps)
   * - hold, SS and FF
     - -39.6 ps
     - -39.6 ps (the ECO's hold repair comes before this stage)
   * - time
     - -
     - about 6 minutes on 3 threads

One slew pin stayed: the driver of ``u_pmi/_37806_/A1`` was not among the
drivers that the stage could swap. The ECO's design repair ahead of the
stage buffered that net in run route-t6. The stage runs with a 2 ps margin
in the flow. The top's ECO also repairs setup to 15 ps now, against 5 ps
before and in the partition, since its routes change after the repair.

The stage then gained the hold step. Run again on the same database with
it, the setup swaps came out as above, and the hold swaps (92 cells in the
first round, 4 in the second) took the failing hold endpoints from 81 to
66, worst -39.6 to -39.0 ps, with setup held at +14.5 ps. Misses of that
size need the ECO's buffers; the step is for the few picoseconds that new
routes can take. A first version read each path's points after swapping
cells of the paths before it and stopped the session in
``sta::Path::prevArc``, so the stage now takes every path's cells before it
swaps any.
