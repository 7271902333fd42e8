place-p1: first partition run through global placement
=======================================================

``make ci-place`` on the first full partition RTL (97,076 synthesized cells),
with the core sized by the flow at 0.53 utilization (197.6 x 150.7 um).

What it showed
--------------

The checks passed, but every one of the 11,287 scan flops failed setup, by
up to 1,127 ps at SS. The worst path ran from ``scan_en`` through a chain
of 36 BUFx16f in series, one per group of about 24 SE pins::

    352.8  352.8 v input external delay
     21.0  373.8 v scan_en (in)
     49.9  423.7 v load_slew916/Y (BUFx16f_ASAP7_75t_R)
     ...
     53.6 2210.7 v load_slew619/Y (BUFx16f_ASAP7_75t_R)
                 -1126.5   slack (VIOLATED)

The flow's SDC leaves ``scan_en`` free, so it is timed at 850 MHz from 30%
of the period. The SDC sets no fanout limit, so the slew repair inside
timing-driven placement strung buffers along the net instead of building a
tree.

With ``scan_en`` held at 0 the worst functional path was -338 ps, a 48-bit
sum in u_ortho (``multiplied`` to ``residual``) mapped as a ripple chain of
MAJx2 cells, which is Yosys's default carry map.

Fixes
-----

- The flow sets a fanout limit of 24 (``MAX_FANOUT``) after reading the SDC,
  so repair splits ``scan_en`` and the internal reset nets into trees.
- Synthesis maps carries with the Kogge-Stone choice.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Failing endpoints
     - Worst path
   * - place-p1
     - -1,127
     - 11,287
     - scan_en buffer chain
   * - place-p2
     - -314
     - 2,819
     - u_update accumulator (see place-p2)

Not checked: hold, which is repaired after the clock tree, and anything past
global placement.
