.. ====================================================================
.. 2026-12-23_bench_relabel.rst
.. Relabel run, coverage and mutants before the relabel change
.. ====================================================================

=====================================
Run record: relabel run
=====================================

1 Relabel run
=============

The labeler's replacement of an old root by its new root in the stored
row labels is to move one cycle later, with the window reading through
the pending replacement, and clock gates are to be added across the
strips. Neither may change what is seen at the ports. The bench had no
case aimed at the cycles around a replacement, so a twelfth run,
``relabel``, was added. Its content is listed in tests/cases/README.rst.
In short, it holds folds in consecutive cycles (two at one pixel, and
zigzags whose north-west fold reads the entry that the pixel before has
just replaced), every five-column row pair in which one run folds two
others, chains of three to eleven labels folded in one row, folds in
lane columns 130 to 133 whose entries the next row reads from lane
column 0 to 3, and a fold in the last columns of row 767 that the
closing pass sees beside row 0 of the next frame. The second frame
repeats the content with lane idles in about one cycle in two (frame
flag 8, new) and ends with a closing pass alone.

The run passes on the current RTL (main at 5d78145 with the bench
commits), in Verilator and in the simulator, from a zero start and from
a random start (seed 7). The results are listed below.

================================== ============ ============
Check                              Before       After
================================== ============ ============
Runs in ``design.json``            11           12
Verilator, all runs (run_bench.sh) 17.7 s       21.7 to 28.4 s
Verilator, ``relabel`` alone                    3.3 to 4.5 s
Simulator, ``relabel`` alone                    6.4 to 9.3 s
Sign-off RTL simulation            13.3 s       20.7 to 27.4 s
Lines covered                      100%         100%
Branches covered                   99.2%        99.2% (521/525)
Mutants caught                     27 of 30     27 of 30
Control mutants caught             19 of 20     19 of 20
================================== ============ ============

The spread of the times comes from the load of the machine, and the
highest figures stay under the 40 s that the bench allows.
``signoff run --only design,bench,coverage,mutants`` passed every group
(bench 16 of 16 items). The draw of mutants depends only on the RTL's
text, so it is the same draw as in runs/2026-12-23_bench_mutants.rst,
and the same four survive:

.. code-block:: text

   survivor 2 (all): rtl/cls_threshold.sv:156: '!parity' inverted, in the logic of g_strip[1].u_strip.u_threshold.px_parity
   survivor 15 (all): rtl/cls_pipe.sv:19: g_strip[0].u_list_free_pipe.stage is never reset
   survivor 23 (all): rtl/cls_labeler.sv:296: g_strip[0].u_strip.u_labeler.fresh stuck at 1 in '!fresh', in the logic of g_strip[0].u_strip.u_labeler.known_before
   survivor 98 (control): rtl/cls_peak_split.sv:294: g_strip[2].u_strip.u_peak_split.select_later[18] stuck at 1

The first two and the last are not visible at the ports, as found
before. Survivor 23 changes how many entries an oversize cluster
stores. That shows only in ``LIST_MIN_FREE``, which the model cannot
predict, because section 2.7 of the specification does not say whether
a pixel is still stored when the bound equals 32, nor how a folded label
that holds many pixels counts in the bound. The four uncovered branches
are lines 470, 551 and 667 of the labeler and the test-mode arm of the
reset synchronizer. The relabel run, the lane idles in one cycle of two
included, reaches none of the three labeler branches.

2 Second draw
=============

A second draw of mutants (``--seed 2``) caught 25 of 30 over all
modules, below the bar of 26, and 18 of 20 in control logic. Two of its
survivors were answered by new testbench checks. A strip that closed a
cluster must read ``LIST_MIN_FREE`` below 256, and the counter slots 11
to 15 of every strip and those of absent strips must give the error
response. The same draw then caught 26 of 30 and 19 of 20. These
survive.

================================================= =======================================
Mutant                                            Status
================================================= =======================================
merger ``out_valid`` in ``after_last``            open, the round robin order is not
                                                  checked
threshold pipe, ``stage[STAGES-1]`` bit 0         open, it moves only the cycle in which
                                                  a new threshold reaches the strip, and
                                                  every commit comes at least 400 cycles
                                                  before its frame
labeler ``side_a == NO_LABEL`` stuck at 1         open
labeler ``close_cut``, ``!pass_active`` at 0      open, beside the uncovered cut on the
                                                  last step of a closing pass
labeler ``fresh``, ``NO_LABEL`` bit 0 (strip 2)   open, it differs from the design for
                                                  one label value only
================================================= =======================================

3 Join queue overflow
=====================

While the chains were sized, a zigzag of 29 pixels (15 singles at every
other lane column of one row and 14 singles between them in the next
row, strip 1, lane column 10) stopped the simulation on the resolver's
event-count assertion (``cls_resolver.sv`` line 117). Run again with
assertions off, the strip drops one pixel, gives no record for the
cluster, and leaks 25 entries of the pixel list:

.. code-block:: text

   BENCH ERROR at 37353700 ns: strip 1 PIXELS_DROPPED reads 1, expected 0
   BENCH ERROR at 37553700 ns: strip 1 RECORDS reads 0, expected 9
   BENCH ERROR at 37853700 ns: strip 1 LIST_FREE reads 231, expected 256

Each link adds two joins in two cycles and the pixel list writes one,
so the join queue of section 2.7 fills at twelve links and a dropped
pixel is allowed there. The cluster must then give one record with the
dropped flag, and the list must return to 256 entries. Zigzags of 12 and
13 links do exactly that. From 14 links on, the event queue overflows
and the chain is lost, which section 2.7 forbids. The fault is open. The
bench does not hold this zigzag yet, because every run that contains it
fails on the current RTL, and the relabel run stops at 10 links so that
the model's records stay exact.

4 Not run
=========

The gate-level runs (``gatesim``) were not run. The merged RTL of the
relabel change and the clock gates has not been run yet.
