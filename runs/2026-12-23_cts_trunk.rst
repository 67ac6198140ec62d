.. ====================================================================
.. 2026-12-23_cts_trunk.rst
.. Clock tree with a placed trunk against the stock tree
.. ====================================================================

=============================================
Run record: clock trunk and trees below taps
=============================================

1 Run
=====

The final placement of the three-strip floorplan
(2026-12-23_place_3strips) was taken through the clock tree stage with
``make cts``, first with the stock tree from the ``clk`` pin and then
with the placed trunk of the Bauru-CLS Implementation, section 3.4.
Each run ended with setup and hold repair at the slow corner. Figures
are from placement wires, before routing. The stock tree ran on the RTL
of commit 8b9a477 and the trunk on the revised RTL of the final
placement. Log excerpts are in ``tools/logs/``.

2 Stock tree
============

A tree built from the pin over all 19,788 sinks of ``clk`` was 34
levels deep, with 3,732 buffers. Its insertion delay spread from
3.91 ns to 5.42 ns, a skew of 1.52 ns, because the pin at the south
edge is far from the output stage and the tree balanced the far
branches by depth. With derates the spread read as follows::

    3.71   network latency g_strip[1].u_strip.u_pixel_list.u_pixel_ram.u_macro/A_CLK
    5.70   network latency u_config.snapshot_count[864]$_DFFE_PP_/CLK
    1.98   skew

Setup after repair missed by 0.04 ns (0.22 ns in all), and both
targets, 3.0 ns of insertion delay and 0.6 ns of skew, were missed.

3 Trunk
=======

The clock stage now builds a trunk of ``sg13g2_buf_16`` before the tree.
Each strip's sinks (``g_strip[k].*``) get one tap at their centre, and
the remaining sinks (output stage, configuration and counters, top
registers) one more. The trunk runs north from the ``clk`` pin in 400 um
steps to a hub at mid-height, and every strip branch from the hub to
its tap has the same number of buffers, so that the strip taps differ
by wire alone. The tree builder then works below the taps and on
``apb_clk`` only.

The taps were placed as follows.

========== ========= =====================
Tap        Sinks     Place (um)
========== ========= =====================
strip 0    5,579     458, 1,041
strip 1    5,579     1,200, 950
strip 2    5,579     2,453, 730
output     3,123     1,904, 1,447
========== ========= =====================

The trunk has three buffers from the pin to the hub at 1,328, 926 um.
With three buffers on every branch, the output stage's tree, which
serves the densest fence of the die, came out 0.3 to 0.4 ns slower than
a strip's (1.19 to 1.48 ns below its tap, against 0.76 to 1.08 ns), and
the skew over all sinks was 0.71 ns without derates::

    1.72   network latency g_strip[2].u_strip.u_resolver.u_label_ram.u_macro/B_CLK
    2.43   network latency u_config.count_high[367]$_DFFE_PN0P_/CLK
    0.71   skew

The output branch now has two buffers fewer (``CTS_BRANCH_LEAD``), so
that its tap is driven earlier.

4 Results
=========

The table compares the stock tree with the final trunk after repair.
Insertion delay and skew are over every register and macro clock pin
of ``clk`` at rising edges, with the derates taken off, and in
parentheses with them.

=============================== ==================== ====================
Figure                          Stock tree           Trunk and taps
=============================== ==================== ====================
Insertion delay                 3.91 to 5.42 ns      1.74 to 2.26 ns
                                                     (1.65 to 2.37 ns)
Skew                            1.52 ns              0.52 ns (0.72 ns)
Tree buffers                    3,732                3,044 below the taps
Worst setup slack               -0.04 ns             +0.18 ns
Total negative slack            -0.22 ns             0
Worst hold slack                +0.10 ns             +0.10 ns
Hold buffers                    878                  283
Area with macros                n/a                  3.345 mm2
=============================== ==================== ====================

The earliest sinks are the label tables' write clocks, and the latest
are the counters of ``u_config`` under the output tap. ``apb_clk`` has
0.45 ns. The macro read paths gained from the tree, since it reaches
the capture flops after the macro clock pins.

=================== ============ ============
Macro read          Placement    Clock tree
=================== ============ ============
Label table         +0.36 ns     +0.46 ns
Accumulator ram0    +0.08 ns     +0.18 ns
Accumulator ram1    +0.16 ns     +0.27 ns
Pixel list          +0.24 ns     +0.37 ns
=================== ============ ============

5 Open and not checked
======================

Skew meets 0.6 ns on the tree itself but not when the 5% derates are
counted as skew (0.72 ns). The output tap's tree keeps the largest
skew of the four (0.29 ns) and the largest slew at a register (118 ps).
The figures rest on placement wires at the slow corner alone. Hold at
the fast corner, clock slew after routing and the effect of routing on
the trunk were not measured.
