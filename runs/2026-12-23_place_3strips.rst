.. ====================================================================
.. 2026-12-23_place_3strips.rst
.. Real netlist placed on the three-strip floorplan
.. ====================================================================

==================================================
Run record: placement on the three-strip floorplan
==================================================

1 Run
=====

The full RTL with ``STRIPS`` = 3 was synthesized with the borders of
the strips, the output stage, the configuration block, the skid buffers
and the three memory wrappers kept, then taken through floorplan, power
grid, scan swap and placement with ``make place``. Timing was read at
the slow corner (1.08 V, 125 C) with ideal clocks, scan flops in place,
5% derates and 0.2 ns of setup uncertainty, on wires estimated from the
placement. The synthesis and layout commands are in ``tools/``, and
excerpts of their logs are in ``tools/logs/``.

The first placement (section 3) ran on the RTL of commit 8b9a477, where
synthesis gave 135,678 cells and 19,895 registers, 2.950 mm2 with the
macros. The final placement (section 5) ran on the RTL as revised later
the same day in the labeler, resolver, pixel list and peak-and-split,
where synthesis gave 133,962 cells and 19,967 registers, 2.935 mm2. On
the first RTL the synthesis estimate missed the clock by 1.83 ns with
wires by fanout alone, on the centroid division of peak-and-split
(``u_centroid.remainder_y``). Placement showed that estimate to be
pessimistic.

2 Floorplan
===========

The outline follows from the synthesized cell area, with every flop
counted at the area of its scan twin, at 62% over the L. The floorplan
stage printed these sizes.

=============================== ==========================
Item                            Size
=============================== ==========================
Cell area (scan flops)          2.326 mm2
Macro area (12 macros)          0.899 mm2
L area at 62%                   5.202 mm2
Core                            3,287.52 x 1,829.52 um
North-east notch                1,095.84 x 733.32 um
Column (one strip)              1,095.84 um
Macro group                     856.59 x 530.91 um
Lane gap, west of each group    239.25 um
Output stage fence              703.7 x 710.6 um
Record output fence             146.4 x 147.4 um
APB fence                       137.8 x 143.6 um
=============================== ==========================

Strip k stands in column k (``STRIP_COLUMN`` = 0 1 2), with its macro
group on the south edge, flush with the east side of the column, and
its lane pins in the gap on the west side. ``clk`` and ``rst_n`` are in
the gap of column 1. The output stage (``u_merger``, ``u_record_fifo``
and ``u_config``) is fenced in the notch's inside corner and the record
output register by the east pins.

3 First placement
=================

The first placement ran with buffering for slew, capacitance and fanout
only. It missed setup by 1.51 ns, with 1,176 ns of total negative slack.
The worst endpoints, grouped by register, were these.

========================================================= ========== ==========
Endpoint group                                            Worst (ns) Endpoints
========================================================= ========== ==========
``u_resolver.closure_queue``                              -1.51      44
``u_resolver.join_pushed``                                -1.30      5
``u_resolver.pend_acc``                                   -1.18      19
``u_resolver.acc_last_data``                              -1.10      29
``u_pixel_list.free_index``                               -0.65      7
``u_labeler.row_label``                                   -0.64      287
``u_resolver.u_acc_ram1.rd_data`` (macro read)            -0.14      3
``u_pixel_list.u_pixel_ram.rd_data`` (macro read)         -0.14      3
========================================================= ========== ==========

The macro read paths failed because the capture flops stood far from
the macros. The accumulator's read data, for example, needed a buffer
for the wire's capacitance before it reached its flop::

    5.52  5.52 ^ u_acc_ram0.u_macro/A_DOUT[31] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.24  5.77 ^ max_cap4088/X (sg13g2_buf_2)
    0.15  5.92 v _37466_/Y (sg13g2_a22oi_1)
    0.08  6.00 ^ _37467_/Y (sg13g2_inv_1)
         -0.13   slack (VIOLATED)

The logic paths were short of repair, not of register stages: none of
them failed once setup repair ran.

4 Fixes
=======

Three changes were made to the layout stages.

1. Each memory wrapper keeps its border in synthesis, and the floorplan
   fences its cells in a band of two to four rows along the macro's pin
   edge, just outside the halo (5 um on the accumulator channel, 20 um
   elsewhere).
2. After the second global placement each read data flop is set at the
   foot of its own data pin and held there. The placer alone had kept
   the flops in their band but up to 340 um from their pins.
3. Placement ends with setup repair (margin 0.05 ns) after a
   timing-driven incremental placement. Repair rebuilds the load enable
   in front of each read data flop as new cells outside the band, so
   the gates between each data pin and its flop are then moved beside
   the flop and into its band before legalization. On the revised RTL
   repair put an inverter pair in front of some of these gates, and one
   accumulator read failed by 0.02 ns until the search was widened from
   three gates to five.

5 Results
=========

The table compares the first placement with the final one.

=============================== ============== ==============
Figure                          First          Final
=============================== ============== ==============
Worst setup slack               -1.51 ns       +0.08 ns
Total negative slack            -1,175.56 ns   0
Worst hold slack (ideal clock)  -0.45 ns       -0.35 ns
Label table read                +0.19 ns       +0.36 ns
Accumulator read (ram0, ram1)   -0.13, -0.14   +0.08, +0.16
Pixel list read                 -0.14 ns       +0.24 ns
Area with macros                3.336 mm2      3.282 mm2
Utilization over the L          63.3%          63.0%
=============================== ============== ==============

The tightest endpoints of the final placement are the accumulator read
data (+0.08 ns), the resolver's ``acc_last_data`` (+0.16 ns), the pixel
list's ``free_index`` (+0.24 ns) and the labeler's row labels (+0.25 ns,
from ``u_labeler.pend_old`` to ``u_labeler.row_label``). The centroid
division has +0.42 ns and the resolver's closure queue +1.33 ns. No
path needs a further register stage in the RTL at placement.

The distance from each read data flop's centre to its data pin is given
below.

============== ======= ========= =========
Macro          Flops   Median    Largest
============== ======= ========= =========
Accumulator    186     9.4 um    19.4 um
Label table    24      23.2 um   24.9 um
Pixel list     90      26.5 um   32.4 um
============== ======= ========= =========

The label table and pixel list keep a 20 um halo on their pin edge,
which leaves little of the 25 um of the Bauru-CLS Implementation,
section 6.2. The pixel list's
data pins are 12.7 um apart, narrower than a scan flop, so its flops
take two rows and the farthest stands 32.4 um from its pin.

The floorplan check passed on the final placement (63.0% over the L,
32 chains of 128 to 640 flops), and the early sign-off run gave
SIGNOFF PARTIAL with lock, sdc (23 items), constrained (19) and
exceptions (3) passing. Equivalence of the synthesized netlist to the
RTL was proved. The crossing check, run on this placement, passed all
9 listed crossings and found none unlisted.

6 Not checked
=============

Hold was read with ideal clocks only, and is repaired after the clock
tree. Only the slow corner was loaded, so hold at the fast corner is
unchecked. Routing congestion was judged only from the placer's
estimate (top 5% of bins at 0.94 horizontal and 1.07 vertical), and
the design was not routed.
