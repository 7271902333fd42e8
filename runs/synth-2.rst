synth-2: register arrays mapped word by word
============================================

Run signoff-p3 failed the partition's rtl check on 3,984 registers. The names
told the cause. The netlist had ``u_ortho.q_re[0][16]_reg`` to
``q_re[11][31]_reg``, twelve words of 32 bits, where the check's reading of
the RTL has ``q_re[0][0]`` to ``q_re[23][15]``, 24 words of 16 bits. Yosys's
memory passes in the coarse synthesis had merged the two lanes' write ports
of the orthonormalizer's arrays into one port twice as wide, and folded some
output registers into read ports (``u_ingest.slot_size``,
``u_inv_sqrt.seed_entry``). A name that exists on both sides but means
another bit then compares two different registers. The top's
``u_pmi.q_buffer`` showed the same.

``flow/synth.tcl`` now runs ``proc -norom``, ``memory_collect`` and
``memory_map`` before the coarse synthesis, so every register array becomes
flops word by word, named as in the RTL. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - ``q_re`` registers
   * - partition before
     - 68,978
     - 11,325.7
     - ``[0..11][0..31]``
   * - partition after
     - 68,672
     - 11,299.6
     - ``[0..23][0..15]``
   * - top before
     - 39,536
     - 6,880.4
     - ``q_buffer`` likewise widened
   * - top after
     - 39,369
     - 6,864.3
     - ``q_buffer[0..15][0..63]``

The slightly smaller partition gives a core of 181.2 x 138.2 um at the same
53% (the flow sizes the core from the synthesized area). The rtl check on
the new netlists is in the sign-off runs that follow.
