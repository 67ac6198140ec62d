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
