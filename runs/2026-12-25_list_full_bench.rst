.. ====================================================================
.. 2026-12-25_list_full_bench.rst
.. Free-map survivor and the list-full testbench
.. ====================================================================

==================================================
Run record: free-map survivor and list-full bench
==================================================

1 Cause
=======

The bench and mutant checks of release 1.3 (commit bcfedcf, with the
free map of each pixel list in gated groups of 16) caught 25 of the 30
mutants of the draw, against at least 26 (85%). Survivors 2, 16, 19
and 30 were known or judged unobservable, and one was new:

.. code-block:: text

   survivor 6 (all): rtl/cls_pixel_list.sv:126: g_strip[0].u_strip.u_pixel_list.g_map_group[2].group_map[14] stuck at 0 (Yosys's $aldff, pin Q, bit 14 of 16)

Entry 46 of strip 0's list then always reads as taken, so the list
holds 255 pixels. The top-level cases fill the list only in lossy
frames (``backpressure`` and ``stress5x5``), where a record with the
dropped flag and an unpredicted ``PIXELS_DROPPED`` are accepted, so the
lost entry passed.

2 Fix
=====

The list-full testbench ``tb_list_full`` (Bauru-CLS Top-Level
Testbench, section 8) stores exactly 256 pixels in every strip's list
without a drop and checks every record and counter, with
``LIST_MIN_FREE`` 0 to show that the list was full. The sign-off runs
it as a further testbench of ``bauru_cls``. The RTL is unchanged.

It passes on the RTL in Verilator (0.3 s) and in the simulator (1.2 s),
also from a random start state in both (``scripts/run_bench.sh -b -r
5``). ``make bench-bad`` applies
``tests/cases/free_map_entry46_taken.patch`` to a copy of ``rtl/``,
which takes entry 46 in every strip, and the run fails:

.. code-block:: text

   BENCH ERROR at 41484.8 ns: unexpected record 2009c1a406fe0800 (flags 001 parity 0 strip 0 y 156 x 840 charge 28640 pixels 32 peaks 0)
   BENCH ERROR at 41484.8 ns: strip 0 bar 7 at lane column 108: record 000b71a406fe0801 (flags 000 parity 0 strip 0 y 183 x 840 charge 28640 pixels 32 peaks 1) never arrived
   BENCH ERROR at 42378.7 ns: strip 0 PIXELS_DROPPED reads 1, expected 0
   BENCH ERROR at 42978.7 ns: strip 0 LIST_MIN_FREE reads 1, expected 0
   BENCH FAIL

Strips 1 and 2 fail in the same way. With its assertions the patched
RTL also fails the pixel list's check that ``LIST_FREE`` matches the
map, from the first cycle after reset.

3 Result
========

The bench and mutant checks were run again on commit 6826f6c:

.. code-block:: sh

   signoff run signoff/bauru_cls.toml -j 4 --only bench,mutants --out OUT

Both groups passed, and the draw was the same. Mutant 6 is caught by
``tb_list_full``, whose run printed the four errors above, for strip 0
alone since the mutant sits in strip 0 only. The figures before and
after are listed below.

=============================== ================= =================
Figure                          bcfedcf           6826f6c
=============================== ================= =================
Mutants caught, all             25 of 30 (83.3%)  26 of 30 (86.7%)
Mutants caught, control         18 of 20 (90%)    18 of 20 (90%)
Bench runs together             108 s             109 s
Mutant check                    905 s             1,208 s
=============================== ================= =================

The bench check does not run the further testbench, so its time is
that of the 12 top-level runs. The list-full run takes under a second
for each mutant. The mutant check on bcfedcf was another run, whose
thread count was not recorded, so its time is not comparable.

4 Open
======

A further testbench does not count at a release. The mutant check
notes that the top-level testbench alone still catches 83.3% of the
draw, which is below the bar of 85%, so ``signoff run --release``
still fails the mutant check until that testbench or its cases catch
one more mutant.

Survivor 30 (``valid`` of scratch slot 4 never reset) cannot be seen
at the ports. Every slot is cleared when peak-and-split accepts a
closed cluster (``clear`` is ``accept``, ahead of every other update),
and nothing reads ``valid`` before that: insertion, assignment and the
member sums all follow an accept. After a core reset the unit is idle
until its next accept, so a slot that keeps 1 through the reset is
cleared before its value is used. No test was built for it, and no
proof was run.

The bench runs still take 109 s against the 40 s that the sign-off
bench asks for, as before this change.
