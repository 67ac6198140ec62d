.. ====================================================================
.. 2026-12-25_power_breakdown.rst
.. Where the workload power of release 1.2 goes
.. ====================================================================

=====================================
Power Breakdown, 2026-12-25
=====================================

1 Source
========

The figures below come from the sign-off power group of the release
run of 1.2 (commit 3d54a69, runs/2026-12-24_release_1_2.rst): the
routed base, typical corner (1.20 V, 25 C), extracted parasitics and
the activity of the workload run of the sign-off bench (one frame,
3,030 records, 107,651 core clock cycles), which runs without cell
delays, so glitch power is left out. ``scripts/power_breakdown.py``
sums that run's per-instance table (``power/instances.tsv``, 300,625
instances) by unit and by cell class and checks that the sum equals
the group's ``power_mw``. It was read from the release run's output
folder; no new power run was made for this record. The script stops
with exit 1 on a table whose header it does not know and on a sum that
misses ``power_mw`` by more than 0.1%; both were seen on bad inputs.

The netlist keeps the names of flops, gates and macros, so those are
given to their unit. Combinational cells carry only the strip's name
(``g_strip[k].u_strip._N_``), so each strip's logic stands in the row
"strip k: other", with the strip's own pipes. Cells that repair added
at the top (``rebuffer``, ``fanout``, ``hold``, ``load_slew`` and port
buffers) stand in one row. Clock buffers are split by their names: the
trunk (``clk_pad``, ``clk_hub``, ``clk_trunk``, ``clk_branch``,
``clk_tap``, ``clk_macro``), the trees that the tree builder made below
each tap, which carry the free-running clock to flops, gates and macros,
and the trees below gates. Clock gate cells inside a unit stand in that
unit's "gate" column.

2 By unit
=========

============================================ ========= ========= ========= ========= ========= ========= =========
Unit                                         flop      gate      clock buf logic     repair    macro     total
============================================ ========= ========= ========= ========= ========= ========= =========
clock: buffers below taps (free clock)                           27.739                                  27.739
strip 0: labeler                             10.457                        0.000                         10.457
strip 1: labeler                             10.455                        0.000                         10.455
strip 2: labeler                             10.451                        0.000                         10.451
strip 1: resolver                            2.380     0.087               0.000               1.315     3.782
strip 0: resolver                            2.373     0.088               0.000               1.293     3.754
strip 2: resolver                            2.363     0.087               0.000               1.290     3.740
strip 0: peak split                          3.195     0.145               0.000                         3.341
strip 1: peak split                          3.186     0.144               0.000                         3.330
strip 2: peak split                          3.186     0.144               0.000                         3.330
strip 0: pixel list                          1.907     0.023               0.000               0.867     2.797
strip 2: pixel list                          1.904     0.023               0.000               0.868     2.795
strip 1: pixel list                          1.895     0.023               0.000               0.875     2.793
clock: buffers below gates and macro clocks                      2.212                                   2.212
strip 1: other                               0.666     0.005               1.359                         2.030
strip 0: other                               0.675     0.005               1.328                         2.008
strip 2: other                               0.663     0.005               1.311                         1.979
repair buffers (top)                                                                 1.426               1.426
clock: root and trunk                                            1.286                                   1.286
strip 2: threshold                           0.600                         0.000                         0.600
strip 1: threshold                           0.599                         0.000                         0.599
strip 0: threshold                           0.598                         0.000                         0.598
APB and configuration                        0.340     0.147               0.002                         0.488
record FIFO                                  0.227     0.038               0.046                         0.311
clock: APB clock tree                                            0.061                                   0.061
other: u_record_output                       0.043     0.005               0.004                         0.051
merger                                       0.018                         0.010                         0.028
other: u_record_count_pipe                   0.022                                                       0.022
other: u_core_reset_sync                     0.014                                                       0.014
other: u_record_output_reset                 0.007                                                       0.007
other: u_output_stage_reset                  0.007                                                       0.007
top level                                    0.000                         0.002                         0.002
============================================ ========= ========= ========= ========= ========= ========= =========

Resolver and pixel list include their macros (the accumulator pair and
label table, and the pixel list). The total is 102.494 mW, equal to the
group's ``power_mw``.

3 By cell class
===============

================ ======== ========== ========== ========== ==========
Class            Cells    Internal   Switching  Leakage    Total
================ ======== ========== ========== ========== ==========
flop             20971    57.336     0.882      0.014      58.232
clock buffer     5047     16.209     15.084     0.006      31.298
macro            12       6.502      0.004      0.001      6.507
logic            98391    1.494      2.557      0.011      4.063
repair buffer    22183    0.256      1.167      0.003      1.426
clock gate       357      0.944      0.024      0.000      0.968
filler           153664   0.000      0.000      0.000      0.000
================ ======== ========== ========== ========== ==========

The 20,971 flops include the 149 spare flops, which draw nothing. The
group's own figures are internal 82.741, switching 19.718, leakage
0.036, clock 32.266, sequential 58.232, combinational 5.488 and macro
6.507 mW. Flops (58.2 mW) and clock buffers (31.3 mW) make 87% of the
total; logic, repair buffers and gates make 6.5 mW.

4 Flops without a gate
======================

Of the 20,822 functional flops, 12,571 sit behind the 357 gates and
8,251 take the free-running clock (synthesized netlist of release 1.2).
In the power table, 8,209 flops draw more than 1.8 uW each, together
54.8 mW, 6.67 uW each on average (6.60 uW of it internal), which is
42.7 fJ a cycle at 156.25 MHz. The other 12,613 flops draw 3.5 mW
together. The first estimate of about 30 fJ a cycle at the clock pin,
and so about 39 mW for these flops, is confirmed in kind and low by a
third: the flop's internal power on a clock edge is more than its clock
pin's.

The labeler's previous-row register is the largest part of it, as the
RTL suggested. ``row_label`` (134 entries of 8 bits) and ``row_flag``
(134 bits) are 1,206 flops in each strip, 3,618 in all, loaded in every
cycle by the shift, and draw 25.0 mW (8.3 mW a strip). In the workload
activity each of their bits toggles in 4 to 7% of the cycles (entry 0
of strip 0: 4.3% and 4.5% for bits 1 and 0), since nearly every entry
holds the empty label 0xFF and the shift moves it onto an equal
neighbour. The claim is confirmed.

The rest of the free-running flops, by strip (each times three):

============================================= ====== =========
Register                                      Flops  mW, strip
============================================= ====== =========
``u_pixel_list.free_map``                     256    1.64
``u_peak_split`` slot labels                  160    1.07
``u_resolver.s1_event``, ``s2_event``         182    1.14
``u_labeler`` late relabel copies             136    0.96
``u_resolver.pend_acc``                       62     0.42
``u_labeler`` run registers                   87     0.50
``u_peak_split`` slot state flags             128    0.82
strip pipes ``stage``                         88     0.59
``u_threshold``                               89     0.60
============================================= ====== =========

5 Clock tree
============

The trees below the taps carry the free-running clock to those 8,209
flops and to the 357 gates and draw 27.7 mW, 1,335 leaf buffers of
them 18.3 mW. The trunk draws 1.3 mW, the gates 1.0 mW and the trees
below gates and at macro clocks 2.2 mW. The tree below the taps shrinks
with every flop that moves behind a gate, since its leaves then drive
the gates' clock pins instead of the flops'.

6 Causes and expected savings
=============================

Ranked by the saving expected at the typical corner on the workload.
A flop behind a gate that is closed draws about 0.1 uW against 6.7 uW
on the free clock, and each gate about 2.7 uW.

1. The previous-row register loads every cycle (25.0 mW in flops, and
   most of the 27.7 mW of the free trees). A gate for each group of
   four entries (36 flops), opened only when a shifted neighbour
   differs from an entry, when a late relabel is held, or when the
   write or the flag clear lands in the group: expected 18 to 20 mW in
   flops and 8 to 10 mW in the free trees, less the gates and their
   enable logic.
2. The pixel list's free map loads every cycle (4.9 mW). A gate for
   each 16-bit group, opened when the returned or the taken entry lies
   in it: expected 4.5 mW.
3. The resolver's event stages load every cycle (3.4 mW). A gate on
   each stage, opened when its next value differs: expected 3 mW, since
   an idle queue's head stands still.
4. The labeler's late relabel copies (2.9 mW) and run registers (1.5
   mW): gates opened by a pending relabel or an active pixel, and by an
   active pixel, for the run registers whose inputs come early:
   expected 3 mW.
5. The peak-and-split slot state flags (2.5 mW): one gate for all slots
   of a strip, opened by the broadcasts that can change them: expected
   2 mW. The slot labels (3.2 mW) take the assignment's select late and
   are left on the free clock.
6. Clock tree structure: fewer free leaves once these flops move behind
   gates; the trunk, taps and leaf sizing are left as they are, since
   the tree below the taps scales with its sinks.

Not taken: the threshold front end (1.8 mW), whose sample changes
every cycle; the pending accumulator (1.3 mW) and the strip pipes
(1.8 mW), whose loads follow the lane; the macros (6.5 mW), whose
enables are already high only on real accesses (in strip 0 of the
workload: the pixel list's on 19.9% of cycles, an accumulator's read
and write port on 3.5% each), and whose clocks stay free-running, since
the tree stage times each macro clock against its capture flops; and
operand isolation of wide compares, since combinational logic draws
4.1 mW in all.
