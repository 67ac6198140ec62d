.. ====================================================================
.. 2026-12-23_closure.rst
.. Closure of the base revision after the RTL changes
.. ====================================================================

========================================
Closure of the Base Revision, 2026-12-23
========================================

1 Starting point
================

Sign-off run 3 (commit 9758cfd) ended SIGNOFF OPEN on one item, setup
at the slow corner, and the project's clock report found 0.90 ns of
clock skew at the slow corner. A whole run of the same layout with
sign-off 1.6d (commit 5d78145) gave the same figures. The design had no
clock gate. Four RTL changes followed, each with its reason, and the
flow was closed class by class on the merged RTL.

================================= ==================================================
Change                            Reason
================================= ==================================================
Late relabel in the labeler       setup miss of the row-label registers, 106 ends
                                  (runs/2026-12-23_route_signoff.rst)
Clock gates, 357 in all           the requirements ask for clock gating, and no gate
                                  was instantiated
Shorter back-end paths            event queue, peak-and-split operand select,
                                  ``acc_last_data`` and free indices among the ends
                                  that missed in run 3
Resolver join queue of 16         a 14-link zigzag of single pixels overran the event
                                  queue and lost pixel-list entries
                                  (runs/2026-12-23_event_queue_overflow.rst)
================================= ==================================================

The late relabel was reviewed as a change of the architecture (Bauru-CLS
Design Review, section 4), with no fault found. The clock tree was
designed again for the gates and for skew (runs/2026-12-23_clock_tree.rst).

2 Setup at the slow corner
==========================

With all RTL changes and the new tree merged (commit 2d27b58), the
routed design missed setup by 0.24 ns on nine ends in the flow's own
timing with the scaled SPEF. The worst ends were accumulator write data
(``u_acc_ram1.u_macro/B_DIN[16]``), ``acc_last_data`` and the pixel
list's free index. The path report showed the cause.

::

    rd_data[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.280 pF  slew 1.447  1.308 ns
    rebuffer24049/X (sg13g2_buf_1)             0.240 pF  slew 1.513  1.219 ns
    ...
    u_acc_ram1.u_macro/B_DIN[16]   slack -0.239 (VIOLATED)

Drive-1 cells drive the long way out of the accumulator channel, around
the macros, to the merge logic and back. The routed repair extracts
with the nominal rules, and its log shows that it stopped at +0.091 ns
there, while the slow corner reads 1.12 times the capacitance. Sizing
those two cells by hand gave +1.19 ns on that path with the same
wires. The ECO stage now ends with up to two repair rounds on the scaled
SPEF of each corner, each routed again, until the slack reaches a
margin of 0.1 ns.

3 Slew on test_mode
===================

A sign-off slack and electrical run on the layout of the first corner
round passed setup (+0.059 ns) and hold (+0.098 ns), but failed slew on
eight clock gates' test enables.

::

    FAIL  electrical   17 of 19 items passed, 334 s
      fail slew/func/slow_1p08V_125C: 8 pins over; worst
      g_strip[2].u_strip.u_resolver.u_acc_ram1.u_clock_gate_read.u_cell/SCE
      3.259 ns (at most 2.507)

``test_mode`` now reaches every gate, and the flow holds it at 0, so no
repair touches its tree of drive-1 buffers from synthesis. Freeing it
for ``repair_design`` at placement cleared nothing useful and cost 1 ns
of reset recovery at global routing (-1.01 ns on row-label registers),
because the reset bypass multiplexer then joins the reset tree. That
trial was rejected. The placement stage now takes the 61 buffers and
inverters of the ``test_mode`` tree to drive 8.

4 Results
=========

The figures of each step are listed below, from the flow's own timing
with the scaled SPEF unless the row names sign-off.

====================================== ========== ========== ========== ===========
Layout                                 WNS (ns)   TNS (ns)   Hold (ns)  Router DRC
====================================== ========== ========== ========== ===========
Run 3 layout, sign-off                 -0.245     -9.08      +0.103     0
Labeler change alone, sign-off         -0.040     -0.06      +0.099     0
All changes merged (2d27b58)           -0.24      -0.83      +0.09      0
One corner round                       +0.03      0.00       +0.10      0
Same layout, sign-off                  +0.059     0.00       +0.098     0
Join queue of 16, one corner round     -0.12      -0.12      +0.10      0
Two corner rounds                      +0.04      0.00       +0.10      0
test_mode freed for repair             -1.01      -75.0      +0.10      not routed
test_mode tree at drive 8              +0.10      0.00       +0.10      0
====================================== ========== ========== ========== ===========

The last row is the layout of sign-off run 4, whose figures are in
section 5. Its clock report gives insertion delay of 2.96 ns at most
and skew of 0.43 ns at the slow corner, and 1.27 ns and 0.18 ns at the
fast corner. The floorplan check reads 63.6% over the L after
placement, and the scan shift passes through 32 chains of 20,801
flops.

5 Sign-off run 4
================

Sign-off run 4 (``signoff run signoff/bauru_cls.toml -j 10 --record``,
commit 6966070) passed 28 groups and stopped on the drop analysis::

    ERROR ir           1 of 2 items passed, 1269 s
            error drop/VDD: power.sources: ['TopMetal1', 123.48, 1837.5]
            lies on no wire of VDD

The committed feed points had been written for the larger outline, and
14 VDD points stood above the new north edge. They were written again
from the grid (commit afc52e0), and CI now compares the committed file
with the grid as built. The drop analysis then passed alone
(``--only ir``): 1.76 mV (0.147%) on VDD and 1.74 mV (0.145%) on VSS.
The testbench's zigzag cases were merged after run 4, and the design,
bench, coverage, mutants and gatesim groups passed on them with the
same layout. Sign-off run 5 on the final commit repeats the whole
sign-off once. Its main figures are listed below.

Run 5 (``signoff run signoff/bauru_cls.toml -j 12 --record``, tree of
commit 5739a27) ended as below::

    PASS  slack        36 of 36 items passed, 283 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1306 s
    SIGNOFF PASS bauru_cls: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

=============================== ============== ==============
Figure                          Run 3          Run 5
=============================== ============== ==============
Setup, func, slow               -0.245 ns      +0.091 ns
Hold, func, fast                +0.103 ns      +0.098 ns
Setup, shift, slow              +3.16 ns       +2.92 ns
Clock skew (sign-off)           0.69 ns        0.34 ns
Synthesized cells               133,950        120,699
Placed cells                    157,382        147,980
Power on the workload           189.6 mW       102.1 mW
Static drop, VDD                0.745%         0.147%
Router violations, DRC, LVS     0, 0, pass     0, 0, pass
Lines / branches covered        100 / 99.2%    100 / 99.2%
Mutants caught                  90.0%          86.7%
=============================== ============== ==============

The record check was not compared, since the run wrote
runs/signoff.csv anew. A clean clone of the repository with an empty
home folder rebuilt the routed DEF of this layout byte for byte
(``make eco THREADS=8``).

6 Not checked
=============

The kit's density rules were not run, because the block is not filled.
Its rule tables were run once on the GDS of run 4 with the kit's own
script, outside sign-off, and its maximal deck did not finish
(section 7). Scan capture cycles and test
patterns were not run, and the power figure leaves out glitch power.
The testbench runs take 62 to 89 s together against the 40 s that the
sign-off bench asks for (run 4's note), because the gated clocks slow
Verilator, and that is left open.

7 The kit's extra DRC rules
===========================

Sign-off runs the kit's main rules, with the macros as black boxes, and
leaves out the extra rules at this size. The kit's own script was run
once on the GDS of run 4, which run 5 judged too, with every rule table
and the maximal deck, density aside::

    run_drc.py --path=bauru_cls.gds --topcell=bauru_cls --mp=3 --no_density

Its 37 rule tables ended with markers in one table only, all inside the
kit's single-port SRAM.

::

    bauru_cls_bauru_cls_offgrid.lyrdb   512 items
      512 <category>metal1_pin_Offgrid</category>
      512 <cell>RM_IHPSG13_1P_256x32_c2_bm_bist</cell>

The same script on the kit's GDS of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
alone (``--table=offgrid``) gives the same 512 markers, so they belong
to the macro's own Metal1 pin shapes, which the block cannot change.
No marker lies in the block's cells or wiring.

The maximal deck (``sg13g2_maximal.drc``), which the script runs after
the tables in one process, had not finished after 144 minutes at the
end of the session and gave no result, so it is not checked. The run
record of the first whole sign-off gives 93 minutes for the extra rules
of the larger layout of that time, with no marker.
