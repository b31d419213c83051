SRAM clock advance and pix_clk skew
===================================

The SRAMs need up to 1.16 ns of hold on their inputs at the slow corner, so
their clock pins must arrive before the registers that launch into them. The
skew limit of 0.6 ns counts the SRAM pins too, so the advance comes out of it.

Cause
-----

In ``spine-spacing`` each SRAM clock pin was moved from its leaf net up the
tree. The extracted layout gave a skew of 0.820 ns at the slow corner::

    clock: func slow pix_clk, 3547 sinks (16 macro pins), insertion 1.701 ns (limit 3.00) ok, skew 0.820 ns (limit 0.60) FAIL
    clock: func slow pix_clk, earliest sink u_line_buffer.g_buffer[0].u_sram.u_macro/B_CLK, latest u_height_store.g_bank[1].address[13]$_DFF_P_/CLK

Two things added up. Where the net two levels up was full, a pin went three
levels up and came 0.47 ns early. And the latest registers were the SRAM's own
address registers: the net that took the macro pin was driven by an
``sg13g2_buf_2``, which now drove the long wire to the macro (0.35 ns, slew
0.31 ns) and made every register behind it late.

After that was mended, the latest registers were those behind clock gates
(``u_line_buffer.g_buffer[3].g_slot[1].u_gate``), about 0.3 ns after the
median, and a skew bound of 0.08 ns made the tree builder keep its whole
reserve for routing and stop balancing (434 ps in the tree).

Fix
---

Each SRAM now has a clock buffer of its own beside the driver of the chosen
upper net, aimed at an advance of 0.25 ns, so the long wire loads no register's
branch. The tree is built with a bound of 0.15 ns and evened out by skew
before the SRAM buffers go in.

================  ============  ========  =============  ===============
Run               SRAM clock    Bound,    Skew slow, ns  Overflow,
                                  ns                     tracks
================  ============  ========  =============  ===============
spine-spacing     on leaf's     0.08      0.820          197
                  ancestor
sram-leaf-move    same, driver  0.08      0.583          36
                  sized up
adjust-metal2     same          0.08      0.493          11
spine-reach       same          0.08      0.608          4
sram-own-buffer   own buffer    0.08      0.691          4
tree-even         own buffer,   0.08      0.570          5
                  evened
tree-bound        own buffer,   0.15      0.583          1
                  evened
================  ============  ========  =============  ===============

The overflow column follows the global-route adjustments and the
half-density spine channel, which changed alongside (see ``runs.csv``). The
skew moves by 0.1 ns between placements as well, so ``tree-bound`` at
0.583 ns passes with little margin; the fast corner reads 0.26 ns. In
``tree-bound`` every SRAM is clocked ahead of its launching registers (0.08 to 0.40 ns at
the slow corner, 0.03 to 0.17 ns at the fast one), but some advances fall below
the preferred 0.2 ns. The clock-path slew is not limited by the
constraints, so it was not checked by the script.
