.. ====================================================================
.. 2026-12-26_labeler_mend.rst
.. Labeler mend for release 1.4: tests, marks and layout trials
.. ====================================================================

==================================
Labeler Mend, 2026-12-26
==================================

1 Defects
=========

Two defects of every strip's labeler were mended in the RTL.

A frame accepted while a cut frame's closing pass still ran allocated
labels of bank 0 beside the pass, which still held live bank-0 labels
of the cut row or the row above it. The new frame's run start
overwrote the accumulator entry of such a label, so the cut frame's
cluster gave no record and its chain was never freed. The labeler now
refuses every ``pix_sof`` from the cut until the pass, and a deferred
second pass, has ended (Bauru-CLS Specification, section 2.6), and the
bank-reuse assertion checks that a fresh label is held nowhere in the
row register.

The resolver's one-cycle size feedback reached only a run that was
active in that cycle, so a line one pixel wide stored every pixel and
a tall, wide cluster stored a few pixels a row. Each label now keeps a
mark of that feedback, a run that folds a marked label stops storing,
and its own label is marked for later runs of the row that keep it
(section 2.7).

2 Tests before the mend
=======================

The further testbench ``tests/bench/tb_labeler_limits.sv`` was written
from the specification and run on the RTL of commit d36d3e8, before
the mend. Every case failed but the first accepted ``pix_sof`` after the
refusal window. Some of its lines::

   restart: strip 0 LIST_FREE reads 250, expected 256
   restart: record 4000f095816df182 (... charge 5855 pixels 6 peaks 2) never arrived
   window 1: strip 0 FRAMES reads 2, expected 1
   deferred: strip 0 LIST_FREE reads 253, expected 256
   cap line: strip 0 PIXELS_DROPPED reads 44, expected 0
   cap line: strip 0 LIST_MIN_FREE reads 0, expected 224
   cap block: strip 0 LIST_MIN_FREE reads 148, expected 208 to 224
   cap hot column: strip 0 PIXELS_DROPPED reads 531, expected 0

The RTL's own assertion ``free_of_used_entry`` in ``cls_pixel_list``
fired in the restart case. The two-leg case was added once the first
form of the marks (section 3) was seen to leave the second leg of a
bar storing every pixel (222 entries). With the mend every case passes
in Verilator and in the event simulator.

3 Layout of the marks
=====================

The first form kept two 255-bit mark arrays a strip, one for the
resolver's feedback and one for fold marks, and looked up all three
window labels in both, six 255-to-1 selections a strip. Each trial
below is the flow to the repaired stage at 8 threads, with release
1.3's commit 6d74bff rebuilt at 4 threads as the reference.

============================== ======= ======== ========= ========= =========
Build                          Cells   Overflow Route WNS ECO WNS   Sign-off
============================== ======= ======== ========= ========= =========
Release 1.3 (6d74bff)          127,095 184      -0.39     +0.04     n/a
One array, three lookups       133,605 2,944    -1.09     -0.26     -0.211
Two arrays, six lookups        137,946 1,407    -1.61     not run   not run
Window marks in registers      132,527 245      -0.67     +0.02     +0.018
Same, error term kept          132,284 498      -0.80     +0.08     see below
============================== ======= ======== ========= ========= =========

Cells are those of the synthesized netlist, overflow the global
route's in tracks, and the WNS figures the flow's own slow-corner
setup slack in ns after detailed routing and after the ECO stage. The
sign-off column is the setup slack of ``signoff run --only slack``.

In the congestion report of the second trial the mark bits appear 761
times in the net lists of its 621 congested gcells, most of which lie
in strip 2's column, half the height of the others. In the first trial
the failing paths were the resolver's accumulator read-modify-write
paths of strip 2, whose nets the detailed router took around the
congestion (one net of 272 fF behind a two-input NAND, 0.97 ns). The marks of the three window labels
now sit in registers that follow the row register's shift, relabel and
row 0 writes, and only the label entering the window at entry 2 is
looked up. Fed marks clear by bank at a row's first pixel, and fold
marks, needed within a row only, are one 85-bit vector.

4 Metal revision's error term
=============================

On the window-mark layout the metal revision's patch script stopped::

   Error: patch.tcl, 177 metal: no net carries the error term alone

Synthesis had merged the last OR of the APB error term into its
readers, so the refusal of a snapshot request during a core reset
(``_042_``) reached the response register and the write gates on nets
of its own. The script joins the byte-offset refusal to one error net,
so ``error`` in ``cls_apb_regs`` now carries ``keep``. The base was laid
out again with it (last row of the table).

On that base the patch went on and its routing stopped::

   [ERROR DRT-0073] No access point for u_apb_regs.g_revision\[1\].u_revision_bit.u_tie_high/L_HI

The revision's tie cells stand at the west edge among the APB inputs,
and ``net2``, the wire from an APB input buffer, ran on Metal2 over the
Metal1 pin of bit 1's tie-high cell. A revision tie has no other cell
to take its place, so ``open_pins.py`` now lists, for each tie pin that
held Metal2 shuts in, the nets over it, and the patch routes those nets
again with the changed ones, on Metal1 to Metal3 like them. Here that
is ``net2`` alone, and the revision changes 32 nets with 16 spare cells
(30 and 13 in release 1.3).

5 Error term's layers
=====================

On the base with the kept error term the metal revision routed, but
its frozen check failed on the upper layers::

   fail layer/Metal4: 1 changes: u_apb_regs.error (Via3_XY gone from 28.32 836.64)

The router had taken the error term up to Metal5, and the revision,
which routes its changed nets on Metal1 to Metal3 only, removed those
shapes. Every routing stage now sources ``tools/hooks/tap_layers.tcl``,
which holds that net to Metal2 and Metal3 in the base, and the
revision's frozen check passes (15 of 15 items).

6 Base figures
==============

``signoff run --only size,placement,routing,power,slack,electrical,constrained,exceptions --record``
on the routed database of the build with both changes, which the
release run repeats:

==================================== ============= ===============
Figure                               Release 1.3   This build
==================================== ============= ===============
Setup slack, func, slow              +0.092 ns     +0.125 ns
Hold slack, func, fast               +0.100 ns     +0.099 ns
Synthesized cells                    127,083       132,272
Placed cell area                     2.682 mm2     2.811 mm2
Wire                                 8.13 m        8.73 m
Workload power                       69.1 mW       69.3 mW
==================================== ============= ===============

The late change on this base gives +0.120 ns setup (5 ps below the
base) and +0.098 ns hold, and the metal revision the base's slacks.
