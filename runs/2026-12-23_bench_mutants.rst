.. ====================================================================
.. 2026-12-23_bench_mutants.rst
.. Top-level bench and mutant runs at three strips
.. ====================================================================

=====================================
Run record: bench and mutants
=====================================

1 Bench
=======

The eleven runs of ``tb_bauru_cls`` on the three-strip cases first
passed 7 of 11. The four failures were design faults: a pixel refused at
the sustained rate whenever two joins waited in the resolver (workload,
random, config), and a closure whose 5-bit join stamp wrapped while it
waited, after which the closure queue stayed full and the pixel list
never emptied (stress5x5, ``LIST_FREE`` 0 on every strip). Both were
fixed in the strip RTL at commit 4450dd3.

The runs then gave these results (``scripts/run_bench.sh`` at commit
943946a, Verilator, zero start).

============= ====== ===============================================
Run           Result Figure
============= ====== ===============================================
workload      pass   electrons_per_100_pixels 1.03
latency       pass   record_latency_cycles 305
other nine    pass
all eleven           15.3 s in Verilator
============= ====== ===============================================

``signoff run signoff/bauru_cls.toml --only lock,design,bench`` passed
15 of 15 items, with 13.25 s of RTL simulation.

2 Mutants
=========

``signoff run --only mutants`` caught 25 of 30 mutants over all modules
(83%, against a bar of 85%) and 18 of 20 in control logic (90%, bar
70%). The run was made on a copy of the tree with the hold branch of
commit 943946a already in it. A new capacity frame (the FIFO's ``full``
stuck at 1) and tie-heavy plateaus (a scratch select bit) killed two
earlier survivors.

These survive.

====================================== =====================================
Mutant                                 Status
====================================== =====================================
frame parity at the pix_sof sample     wrong for one cycle, when no record
                                       can carry it; not visible at the ports
list-free pipe never reset             flushed by any reset of the specified
                                       length
peak-and-split ``cell_col[9]`` select  no case reaches it yet
peak-and-split ``select_later[18]``    no case reaches it yet
labeler row-label replacement enable   survives 1,000 staircase clusters of
                                       the second review's first case; open
====================================== =====================================

The replacement path survivors are the weightiest open item: either the
resolver's in-order event stream already gives roots without the
replacement, which would free about 9,600 cells a strip, or a case that
needs it has not been found. Neither has been shown.

3 Second pass
=============

Five cases were extended from the specification, and every case file
now carries a line that names its generator. ``comb`` gained, between
its row pairs, a bar across the whole lane and 40 columns into each
neighbour with single pixels below it, which read every stored
previous-row label at distances 2 to 133 and every current-row label
at distances 2 to 131. ``edges`` gained 32-pixel tracks along rows and
columns and a weak peak in each scratch slot from 1 to 30. ``merges``
gained hooks whose second run takes a north-east label that the row has
just moved. ``frame_errors`` runs 490 rows without ``pix_sof`` on lane
0, so that ``SAMPLES_DROPPED`` passes 65,535, and cuts a frame during
the closing pass of the one before. ``backpressure`` overruns the
closure queue and fills the pixel list in its lossy frame.

The results of the same checks on the new cases are listed below.

====================== ================= =================
Check                  First pass        Second pass
====================== ================= =================
Bench, Verilator       15.4 s            16.3 s
Lines covered          97.4%             100%
Branches covered       96.6%             99.2% (521/525)
Mutants caught         25 of 30          27 of 30
Control mutants caught 18 of 20          19 of 20
====================== ================= =================

The row-label replacement path was reached by the first pass too, at
even distances. Both of its surviving mutants sat at odd, long
distances, where a stale label would add a cluster or count charge
twice, and ``comb`` now catches both. ``select_later[18]`` stuck at 1
cannot be seen at the ports: the cell then marks itself latched on its
own turn, and that flag is not read after the turn. The first pass's
entry for it was wrong. The scratch column mutant, listed as
``cell_col[9]``, is slot 30 of the reversed scratch array, and the
32-pixel tracks catch it.

Three mutants survive. Frame parity at the pix_sof sample and the
list-free pipe's reset are not visible at the ports, as before. The
third drops the kept label from the labeler's size bound, which only
changes how many entries above 32 an oversize cluster stores, a number
that the specification leaves open (section 2.7). Two reachable
branches stay uncovered: a cut on the last step of a closing pass, and
the test-mode arm of the reset synchronizer. The figures come from runs
on a copy of the tree with the new cases; the simulator half of the
bench script was not run.

