place-p4 and cts-p1: partition on the reworked orthonormalizer, through the clock tree
======================================================================================

The orthonormalizer's rework brought the partition to 68,631 synthesized
cells (u_ortho 34,698, u_update 25,564) and 9,628 um2, so the flow sized the
core at 181.2 x 138.0 um (die 183.4 x 140.1 um). ``make place-partition``
then ``make cts-partition``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS / TNS at SS, flow SDC (ps)
     - Setup WNS at SS, func (ps)
     - Hold WNS (ps)
     - SLVT
   * - gplace
     - 67,400
     - 10,400
     - 48.7%
     - about -170
     - -
     - -
     - 2%
   * - place
     - 67,508
     - 10,439
     - 48.8%
     - -4.6 / -58.5
     - +22.3
     - +4.1 (ideal clock)
     - 2.6%
   * - cts
     - 71,916
     - 11,032
     - 51.2%
     - -0.8 / -2.0
     - +0.9
     - +9.3 (SS and FF)
     - 2.8%

The flow SDC leaves ``scan_en`` free, and the last failing endpoints at
placement are SE pins reached from it. With ``scan_en`` and ``test_mode``
held low, as the func constraints do, the worst path after the tree is
u_ortho's lane sum (``lane_carry_im`` to ``lane_total_im``, +0.9 ps), then
the update array's R store (``low_re`` to ``stored_re``, +1.9 ps).

The tree is built on the flops alone: the three memories' clock pins are
taken off the net, and each is then joined to the register leaf net whose
buffer is nearest (for example ``u_store/u_bank1.u_macro/clk`` on
``clknet_leaf_608_clk_regs``). The tree builder still treats the 85 clock
gates as a separate group, and the gates are clocked about 170 ps before
their flops (330 ps insertion at the flops), which costs the gating checks
but fails none. The insertion delay is above the 200 to 250 ps that the top's
clock plan assumes.

Hold repair after the tree inserted 1,491 buffers (+0.9% of area) with a
10 ps margin::

    RSZ-0046 Found 718 endpoints with hold violations.
    final | 0 resized | 1491 buffers | +0.9% | WNS 10.003

Not checked: routability and drop. The clock slew and skew figures that
sign-off reads come after routing.
