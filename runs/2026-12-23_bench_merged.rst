.. ====================================================================
.. 2026-12-23_bench_merged.rst
.. Zigzag run, bench, coverage and mutants on the merged RTL
.. ====================================================================

=====================================
Run record: bench on the merged RTL
=====================================

1 Zigzags
=========

The resolver's join queue of 16 (Run record: event queue overflow) lets
a long single-pixel zigzag drop lower pixels without losing its chain,
and section 2.7 of the specification now gives the exact outcome. The
bench had no zigzag past 10 links, because the model could not predict
the drops. The model now applies the rule of section 2.7 to every
zigzag cluster in a frame without lane idles: lower pixel i is dropped
when i is at least 12 and (i - 12) mod 6 is below 3, the cluster gives
one record with the dropped flag at its box centre, and
``PIXELS_DROPPED`` counts the drops. A unit test holds the model to
every row of the specification's zigzag table.

The zigzags went into the comb run, the run of the full join queue. Its
comb frame is lossy and its own drops are not predicted, so the zigzags
stand in a new first frame that is not lossy, and the testbench compares
the counters before the comb frame starts (a checkpoint, frame flag 9).
The expected outcome of each zigzag is listed below. Every zigzag has
at least 20 empty rows before it, and the rows from one above it to one
below it hold no other pixel of its strip.

============ ====== ===== ====== ======================== ======= ============================
Strip, lane  Rows   Links Pixels Lower pixels dropped     Dropped Record
column
============ ====== ===== ====== ======================== ======= ============================
1, 10        20     10    21     none                     0       7 split records, 7 peaks
1, 10        60     12    25     12                       1       dropped, 25 pixels
1, 10        100    13    27     12, 13                   2       dropped, 27 pixels
1, 10        140    14    29     12 to 14                 3       dropped, 29 pixels
1, 10        180    20    41     12 to 14, 18 to 20       6       dropped, oversize, 41 pixels
1, 10        220    40    81     5 groups of 3            15      dropped, oversize, 63 pixels
1, 0 to 133  260    67    134    9 groups of 3, 66, 67    29      dropped, oversize,
                                                                  truncated, 63 pixels
0, 20        300    14    29     12 to 14                 3       dropped, 29 pixels
2, 31        300    20    41     12 to 14, 18 to 20       6       dropped, oversize, 41 pixels
0, 7         340    12    25     12                       1       dropped, 25 pixels
2, 6         340    60    121    8 groups of 3, 60        25      dropped, oversize, 63 pixels
1, 10        766    14    29     12 to 14                 3       dropped, 29 pixels
0, 40        766    20    41     12 to 14, 18 to 20       6       dropped, oversize, 41 pixels
============ ====== ===== ====== ======================== ======= ============================

The zigzag across strip 1 also reaches lane columns 128 to 133 of strip
0 and 0 to 5 of strip 2, where it forms six-pixel zigzags that split
as usual. At the checkpoint the strips read ``PIXELS_DROPPED`` 10, 59
and 31, ``CLUSTERS`` 4, 8 and 3, ``RECORDS`` 4, 14 and 3, and
``RECORDS_OUT`` 21, with ``LIST_FREE`` at 256 and no closure or record
dropped. The run passes with all of these on the merged RTL (main at
946d06b), in Verilator and the simulator, from a zero start and from a
random start (seed 7). The checks were seen to fail on a copy of the
case with one expected zigzag record lacking its dropped flag and one
checkpoint count off by one:

.. code-block:: text

   BENCH ERROR at 125808000 ns: unexpected record 22464254097b4740 (flags 001 parity 0 strip 1 y 1124 x 1192 charge 38836 pixels 29 peaks 0) (lane 1 in frame 0)
   BENCH ERROR at 678228700 ns: strip 1 PIXELS_DROPPED reads 59, expected 60

2 Run times
===========

``scripts/run_bench.sh -o build/bench`` passes every run in Verilator
and in the simulator. ``signoff run --only design,bench`` passes both
groups (bench 16 of 16 items) with the same figures as before
(``electrons_per_100_pixels`` 1.03, ``record_latency_cycles`` 305), but
notes that the runs took 62 s in all, against the 40 s that the bench
allows. The machine was shared (load about 6 on 15 cores), but each
run's CPU time equals its wall time. The time per run is listed below.

============= ====== ============= =================
Run           Frames Sign-off (s)  run_bench.sh (s)
============= ====== ============= =================
relabel       3.00   10.4          10.4
frame_errors  2.65   8.8           7.4
comb          2.00   6.7           5.8
resets        1.51   6.4           6.5
backpressure  1.40   5.3           4.2
random        1.14   4.1           4.4
latency       1.00   3.6           3.6
merges        1.00   3.6           3.2
stress5x5     1.00   3.5           3.0
workload      1.00   3.4           3.0
edges         1.00   3.3           2.9
config        1.01   3.3           3.4
all           17.6   62            58
============= ====== ============= =================

A frame of lane time costs about 3.3 s, against 1.3 to 1.7 s before the
clock gates were merged (Run record: relabel run). A profile of the
workload run puts about 45% of the time in Verilator's evaluation of
triggers and of the active region, which the gated clocks add. The new
comb frame adds about 3.3 s. The runs were not shortened, because the lane time of every run
carries content that coverage or a check needs: relabel's second frame
holds the replacements in idle cycles, frame_errors needs 490 rows
without ``pix_sof`` to carry ``SAMPLES_DROPPED`` past 65,535, and a
frame cannot be cut without a frame error. The 40 s are therefore
missed by about half.

3 Coverage and mutants
======================

``signoff run --only coverage,mutants`` passed both groups (coverage in
75 s, mutants in 927 s). The results are listed below.

================================== ================ ================
Check                              Relabel run      Merged RTL
================================== ================ ================
Lines covered                      100%             100% (1,315)
Branches covered                   99.2% (521/525)  99.2% (492/496)
Mutants caught                     27 of 30         26 of 30
Control mutants caught             19 of 20         18 of 20
================================== ================ ================

The four uncovered branches are the same as before: lines 504, 643 and
773 of the labeler and the test-mode arm of the reset synchronizer.
The merged RTL changed the text of the resolver and the labeler, so the
draw differs from the earlier one. These survive:

.. code-block:: text

   survivor 2 (all): rtl/cls_threshold.sv:156: '!parity' inverted, in the logic of g_strip[1].u_strip.u_threshold.px_parity
   survivor 16 (all): rtl/cls_pipe.sv:19: g_strip[0].u_list_free_pipe.stage is never reset
   survivor 19 (all): rtl/cls_ram_label.sv:22: g_strip[1].u_strip.u_resolver.u_label_ram.wr_data[0] stuck at 0 at pin B_DIN of g_strip[1].u_strip.u_resolver.u_label_ram.u_macro
   survivor 26 (all): rtl/cls_labeler.sv:329: g_strip[0].u_strip.u_labeler.fresh stuck at 1 in '!fresh', in the logic of g_strip[0].u_strip.u_labeler.known_before
   survivor 96 (control): rtl/cls_peak_split.sv:314: g_strip[2].u_strip.u_peak_split.select_later[18] stuck at 1
   survivor 105 (control): rtl/cls_labeler.sv:231: 'win_ne != NO_LABEL && win_ne != run_label' stuck at 1 in 'if (win_ne != NO_LABEL && win_ne != run_label) begin', in the logic of g_strip[1].u_strip.u_labeler.op_valid

None of them can be seen at the ports, as follows.

===================== ======================================================
Survivor              Reason
===================== ======================================================
2, frame parity       wrong for one cycle at the ``pix_sof`` sample, when no
                      record can carry it (as before)
16, list-free pipe    flushed by any reset of the specified length (as
                      before)
19, label table bit 0 bit 0 of the parent pointer. Every label that the
                      window reads is a root (section 4), so the parent
                      field is read only by the resolver's assertion, which
                      the mutant runs leave out
26, size bound        changes how many entries above 32 an oversize cluster
                      stores, which shows only in ``LIST_MIN_FREE``. Section
                      2.7 lets such a cluster store "a few more than 32",
                      so no value follows from the specification
96, scratch select    the cell marks itself latched on its own turn, and
                      the flag is not read after the turn (as before)
105, labeler op_valid a continuation pixel whose NE label is not new makes a
                      relabel of the empty label to itself. Entries that
                      hold the empty label never carry a flag, so no stored
                      label or flag changes
===================== ======================================================

4 Not run
=========

The gate-level runs (``gatesim``) were not run. The zigzag outcome
when rows r and r + 1 are rows 0 and 1 of a frame that follows at once
is not in the bench. Survivors 19 and 105 were judged from the RTL, not
proved.
