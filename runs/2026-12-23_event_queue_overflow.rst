.. ====================================================================
.. 2026-12-23_event_queue_overflow.rst
.. Resolver event queue overflow behind a full join queue
.. ====================================================================

==============================================
Run record: event queue overflow
==============================================

1 Fault
=======

A zigzag of single pixels stops the simulation on the resolver's
event-count assertion (Run record: relabel run, section 3). The fault
was reproduced with a case outside the repository: strip 1, rows 100
and 101, 15 single pixels at lane columns 10 to 38 of row 100 and 14 at
lane columns 11 to 37 of row 101, frame flags lossy and join drops.
Zigzags of 12 and 13 links pass, and 14 links stop here:

.. code-block:: text

   [90582000] %Error: cls_resolver.sv:134: Assertion failed in
       tb_bauru_cls.dut.g_strip[1].u_strip.u_resolver: 'assert' failed.

2 Cause
=======

The first lower pixel makes two folds, and its run event follows in the
next cycle, so two events wait in the event queue from then on. Every
further lower pixel gives a fold in its own cycle and a run event in
the next, which is one event every cycle with none to spare. The fold
joins nothing, because the folds of the run are empty after the run
event before it. The run event joins two chains (the pixel's own chain
to the folded label's, and that to the kept label's chain), and the
pixel list writes one join in the cycle without a store. The pixel
list's queue therefore grows by one join a link and is full at link 10,
after which joins wait in the resolver.

The resolver takes an event only while its join queue has room for two
joins of each event in flight and two of the new one. With 8 entries
and both stages busy, an event waits as soon as three joins wait in the
resolver, while stores stop only at four. Each wait costs the event
queue one entry for good, since the zigzag gives an event every cycle.
The trace of row 101 shows the queue filling (events waiting, joins
waiting in the resolver and in the pixel list, credit, store).

============ ====== ======== ========== ====== ============================
Lane column  Events Resolver Pixel list Credit Pixel
============ ====== ======== ========== ====== ============================
31           2      3        6          no     stored, event waits
32           3      2        7          yes
33           3      4        6          yes    dropped
34           3      3        6          no     event waits
35           4      2        6          yes    stored
36           4      3        7          yes
37           4      3        6          no     stored, fifth event, assertion
============ ====== ======== ========== ====== ============================

The labeler does issue the fold and the run event of a dropped pixel,
and it must, because the run carries the pixel's count, charge and box
and merges the upper label's chain. A dropped pixel only takes one of
the two joins away. Dropping pixels therefore lowers the join load but
not the event rate, and the credit kept holding events while the pixel
list caught up. With assertions off the lost event cuts the chain, as
the relabel record shows (``LIST_FREE`` 231).

3 Fix
=====

The resolver's join queue now holds 16 joins, and stores still stop at
four waiting joins (``JOIN_BUSY``), so the outcome of section 2.7 of the
specification is kept for every case that did not overflow. The credit
now holds an event only at eleven waiting joins with both stages busy,
and under the zigzag at most four wait (five in the densest frames of
section 4). Up to 23 joins can now be outstanding between the two
queues, so the join count of the pixel list and the closure stamps are
one bit wider (modulo 64). The table
loop, its forwarding of the last two writes and the order and content
of the events are unchanged, so the model check was not run again. The
same columns after the fix are listed below.

============ ====== ======== ========== ====== ============================
Lane column  Events Resolver Pixel list Credit Pixel
============ ====== ======== ========== ====== ============================
31           2      3        6          yes    stored
33           2      4        6          yes    dropped
35           2      4        6          yes    dropped
37           2      4        6          yes    dropped
============ ====== ======== ========== ====== ============================

4 Results
=========

The zigzags and the other cases below were run in Verilator before and
after the fix, each with a probe that counted the cycles in which the
credit held a waiting event. Every case is one lossy frame with join
drops allowed, and every run after the fix ends with ``LIST_FREE`` at
256 in all three strips.

================================================ ===================== =================================
Case                                             Before                After
================================================ ===================== =================================
Zigzag of 12 links                               1 pixel dropped       same, list at 256
Zigzag of 13 links                               2 pixels dropped      same, list at 256
Zigzag of 14 links                               assertion             3 dropped, one dropped record
Zigzags of 20 and 40 links                       assertion             6 and 15 dropped, oversize record
Zigzag across the lane, 67 links                 assertion             29 dropped, list at 256
Every length 1 to 66, lane columns 0, 1 and 4    assertion             drops as specified, 256
Zigzag in rows 766 and 767, next frame at once   assertion             3 dropped in each frame, 256
Rows of singles in alternate columns, 96 pairs   assertion             2,784 dropped a strip, 256
Random frames of 15, 30 and 50% active pixels    no assertion          same records and counters
Checkerboard frame, bands of 3, 4 and 6 rows     assertion             pass, list at 256
Rows of random runs of 1 to 3 pixels, two kinds  assertion             no assertion, list at 256
Credit holding a waiting event, 12 bench runs    not counted           0 cycles
Largest event queue fill, 12 bench runs          not counted           2
Largest resolver join queue fill, every run      not counted           5
================================================ ===================== =================================

The twelve testbench runs pass in Verilator and in the simulator, with
the same figures as before (``electrons_per_100_pixels`` 1.03,
``record_latency_cycles`` 305). ``scripts/run_bench.sh`` cannot build
either of them as it stands, because its file list has no model of the
clock gate cell ``sg13g2_slgcp_1``. The Verilator runs therefore used a
behavioural latch model kept outside the repository, and the simulator
runs the kit's cell model added to the file list. The sign-off groups
design and bench passed (16 of 16 bench items, the runs taking 52 s in
all against a 40 s note). From a random start state (seed 7) the twelve
runs pass in Verilator too. The placed design at 5_place, built
from the commit before the fix and from the fix, compares as follows.

======================================= ============ ============
Figure                                  Before       After
======================================= ============ ============
Synthesized cells                       124,512      126,539
Cell area (um2)                         2,850,266    2,884,484
Registers                               20,378       20,801
Worst setup slack, placed (ns)          0.34         0.34
Endpoints under 0.2 ns of setup slack   0            0
Worst event queue endpoint (ns)         0.38         0.41
Join queue and closure endpoints        over 0.50    over 0.52
Worst hold slack before repair (ns)     -0.31        -0.22
======================================= ============ ============

5 Not checked
=============

The bound of five waiting joins is measured, not proved. The random
frame with 30% of pixels active reports 246 oversize records that the
case required and that never arrived, with the same counts before and
after the fix, and the second frame of random runs reports 304 after
it. Both frames drop over 2,000 closures a strip at the full closure
queue (``CLOSURES_DROPPED`` 3,046 to 3,181 and 2,093 to 2,138), which
the specification allows and which the marks of these scratch cases do
not foresee. The misses were not followed record by record. The rule
for the dropped pixels in section 2.7 of the specification was compared
pixel by pixel for the 65 zigzags of the length sweep that lie in strip
1 only. The fix was not routed, and mutants, coverage, the simulator
from a random start and equivalence were not run on it.
