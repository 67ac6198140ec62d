.. ====================================================================
.. 2026-12-27_release_1_6.rst
.. Release 1.6: clock insertion delay back under its aim
.. ====================================================================

=================================
Release 1.6, 2026-12-27
=================================

1 Cause
=======

Below the limits of 3.0 ns of insertion delay and 0.6 ns of skew, the
clock tree has two aims, set with release 1.1: at most 2.8 ns of
insertion delay at the slow corner and at most 0.5 ns of skew at every
corner. Every release from 1.1 to 1.4 met both. Release 1.5's layout
took the slow corner's insertion delay to 2.846 ns (``make
clock-report`` in its release run), with 0.433 ns of skew.

Release 1.5's run record put the cause in the clock tree stage, where
strip 1's tap 4 came out latest on placement wires and the other taps
were padded up to it. On the routed base that tap is not the latest.
Each sink's latency was read without derates on the routed base's
slow SPEF and traced up to its tap:

======== ====== =========== =========== =========== =============
Tap      Sinks  Earliest    Mean        Latest      Over 2.8 ns
======== ====== =========== =========== =========== =============
0        2,764  2.413 ns    2.521 ns    2.603 ns    0
1        2,765  2.476 ns    2.568 ns    2.846 ns    37
2        2,715  2.503 ns    2.570 ns    2.659 ns    0
3        2,694  2.516 ns    2.566 ns    2.638 ns    0
4        2,759  2.416 ns    2.549 ns    2.733 ns    0
5        2,725  2.432 ns    2.524 ns    2.687 ns    0
6        2,728  2.437 ns    2.575 ns    2.748 ns    0
7        2,657  2.498 ns    2.564 ns    2.652 ns    0
======== ====== =========== =========== =========== =============

The taps' means lie within 54 ps of each other. All 37 sinks over
2.8 ns belong to tap 1 (strip 1's labeler run registers, its pixel
list's join pointer, threshold and lane registers, and one flop of
strip 0's first accumulator), and all of them hang below one cell of
the tree, ``clkbuf_5_1_0_clk_tap_132476``, an sg13g2_buf_2 with two
sg13g2_buf_8 loads. Its output slew was 0.255 ns, and the stage
through it and the next buffer took 0.57 ns, against about 0.25 ns for
the other stages on the same way:

.. code-block:: text

   clkbuf_leaf_29_clk_tap_132476  sg13g2_buf_4  loads 7  arr 2.845 slew 0.071
   clkbuf_6_1__f_clk_tap_132476   sg13g2_buf_8  loads 7  arr 2.647 slew 0.099
   clkbuf_5_1_0_clk_tap_132476    sg13g2_buf_2  loads 2  arr 2.394 slew 0.255
   clkbuf_leaf_5_clk_tap_132476   sg13g2_buf_8  loads 8  arr 2.079 slew 0.112

2 Changes
=========

No RTL, constraint, locked limit or stage before the routed ECO
changed, so the synthesized, placed, clock tree and routed databases
are release 1.5's.

- ``flow/eco.tcl``: the last round of the routed ECO, after sizing the
  slow drivers and before the touched nets are routed again, reads the
  latest clock sink at the slow corner without derates. While it is
  later than the insertion aim less ``ECO_CLOCK_HAND`` (2.76 ns), the
  tree cell with the slowest output on that sink's way up to its tap
  takes the smallest larger size of ``CTS_BUF_LIST`` that brings the
  sink there, or the largest. The flow's own trunk, tap, pad and macro
  cells and the fixed roots of the gated trees keep their size.
- ``flow/config.mk``: a section ``Clock aims`` holds the two aims and
  the 40 ps kept in hand. Only the routed ECO's key reads it.
- ``scripts/clock_aim.py`` and ``make clock-aim``: each clock's latest
  sink and skew in the clock report of each corner against the aims,
  after ``make clock-report`` in ``make signoff`` and in CI, under the
  key ``clock-aim``. On release 1.5's reports it fails with one figure
  over its aim (``FAIL insertion clk slow: 2.846 ns, aim 2.80 ns``).
  ``make clock-aim-bad`` must see it fail on report copies with clk's
  slow insertion delay and apb_clk's fast skew 1 ns higher (on those
  two figures alone), on a row cut short and on a missing report.

3 Trial
=======

The trial ran the routed ECO stage alone on release 1.5's routed
database, at eight threads, in 4 minutes 11 s. The new step sized one
cell:

.. code-block:: text

   eco: 210 slow drivers sized up
   eco: clock cell clkbuf_5_1_0_clk_tap_132476 sg13g2_buf_2 to sg13g2_buf_4, output slew 0.255 ns,
        g_strip[1].u_strip.u_labeler.run_tail[3]$_DFFE_PP_/CLK from 2.846 to 2.752 ns
   eco: latest clock sink g_strip[1].u_strip.u_labeler.run_tail[3]$_DFFE_PP_/CLK at 2.752 ns, target 2.760 ns

Before the change, each size of the same cell was timed on release
1.5's routed base with its SPEF kept. With sg13g2_buf_8 the latest
sink was tap 6's at 2.748 ns, but the flow's worst hold slack fell
from +0.100 to +0.080 ns, at strip 1's pixel memory data inputs. With
sg13g2_buf_4 the branch reached 2.752 ns and the flow's setup and hold
stayed at +0.073 and +0.100 ns, so the step takes the smallest size
that reaches the target.

The trial's clock report, the clock aim check and the sign-off's slack,
electrical, power and drop groups gave:

======================================= ================== ==================
Figure                                  Release 1.5        Trial
======================================= ================== ==================
Insertion delay, skew, slow             2.846, 0.433 ns    2.752, 0.339 ns
Insertion delay, skew, fast             1.174, 0.162 ns    1.174, 0.162 ns
Tap 1's latest sink                     2.846 ns           2.752 ns
Sign-off setup, recovery, hold          +0.124, +2.470,    +0.127, +2.470,
                                        +0.098 ns          +0.098 ns
Workload power                          70.98 mW           70.98 mW
Static drop, VDD and VSS                1.31, 1.39 mV      1.31, 1.39 mV
``make clock-aim``                      fails              passes
======================================= ================== ==================

The other seven taps' earliest, mean and latest sinks are unchanged
to the picosecond, and the latest sinks are now tap 1's at 2.752 ns
and tap 6's at 2.748 ns. The late
change and the metal revision, made again on the trial by their
scripts without a change, gave the clock reports below, run by hand
with the same script on each revision's routed database (the late
change's extracted and scaled to each corner as the base's is, the
metal revision's on its own SPEF):

======================================= ================== ==================
Revision                                Slow               Fast
======================================= ================== ==================
Late change: insertion delay, skew      2.752, 0.339 ns    1.176, 0.165 ns
Metal revision: insertion delay, skew   2.752, 0.339 ns    1.174, 0.162 ns
======================================= ================== ==================

4 Release run
=============

Release 1.6 is commit 44ba7ba, which holds the changes of section 2.
The release run was made on a fresh clone of it inside the project's
parent folder, so that the sign-off judged the lock, with ``build`` a
link to an empty folder, as below::

    git clone REPOSITORY rel16 && cd rel16
    ln -s EMPTY_FOLDER build
    make signoff THREADS=8

It started at 03:04:39 and ended with exit 0 at 06:39:11, after
215 minutes, with signoff 1.6d. Beside it ran, at four threads or
fewer and for a few minutes each in its first hour, the clock reports
of the trial's late change and metal revision (section 3), the
picture of the trial's base (``make doc-picture``) and ``make
eco-timing`` on the trial's build. The base's routed DEFs of the run
(5_place.def, 6_cts.def, 8_route.def and 9_eco.def) equal the trial's
byte for byte, so the picture and the late change's port budgets of
the trial are the release's. The mutants group was the longest of each
sign-off: 3,352 s for the base, 3,087 s for the late change and
3,347 s for the metal revision.

All three revisions gave SIGNOFF PASS, each with its record check
passing against ``runs/signoff.csv``, which was not renewed. Every
project check passed, every bad case failed as it must (15 bad cases,
``make clock-aim-bad`` among them), and the three proofs are
EQUIVALENT. The sign-off's last lines and the clock aim check read:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bauru_cls_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bauru_cls_metal: 31 passed; not applicable: rebuilt, levels, faults

   clk         21786     21765      21     2.413     2.554     2.752     0.339
   PASS insertion clk slow: 2.752 ns, aim 2.80 ns
   PASS skew clk slow: 0.339 ns, aim 0.50 ns
   CLOCK AIM PASS: 8 figures within their aims

The testbench runs took 151 s together in Verilator in the base's
sign-off, against 130 s in release 1.5's run, which ran alone for all
but its first nine minutes.

5 Figures
=========

============================================ ======================== ======================
Figure                                       Release 1.5              Release 1.6
============================================ ======================== ======================
Base: setup, recovery, hold slack            +0.124, +2.470, +0.098   +0.127, +2.470, +0.098
                                             ns                       ns
Base: workload power                         70.98 mW                 70.98 mW
Base: static drop, VDD and VSS               1.31 and 1.39 mV         1.31 and 1.39 mV
Base: clock insertion, skew, slow            2.846 and 0.433 ns       2.752 and 0.339 ns
Base: clock insertion, skew, fast            1.174 and 0.162 ns       1.174 and 0.162 ns
Base: synthesized, placed cells              132,272, 162,059         132,272, 162,059
Base: cell area, wire                        2.827 mm2, 8.79 m        2.827 mm2, 8.79 m
Late change: setup, recovery, hold           +0.118, +2.466, +0.099   +0.118, +2.466, +0.099
                                             ns                       ns
Late change: workload power                  71.04 mW                 71.05 mW
Late change: disturbed cells                 225 of 162,071 (0.14%)   225 of 162,071 (0.14%)
Late change: port budgets (make eco-timing)  +0.446, +0.531,          +0.446, +0.531,
                                             +1.428 ns                +1.428 ns
Late change: worst record transition         0.272 ns                 0.272 ns
Metal revision: setup, recovery, hold        +0.124, +2.470, +0.098   +0.127, +2.470, +0.098
                                             ns                       ns
Metal revision: nets routed again            33                       33
============================================ ======================== ======================

The late change's setup slack lies 9 ps below the base's, within the
20 ps that the late change is held to. The metal revision's 30 slack
items lie within 20 ps of the base's or better (``make
metal-slack-check``), and it changes 0 cells and the masks Metal1,
Via1, Metal2, Via2 and Metal3. The synthesized netlist is release
1.5's, so its 19,417 of 21,893 flops behind 552 clock gates (88.7%) are
unchanged.

On release 1.5's release-run clock reports ``make clock-aim`` fails, as
it must:

.. code-block:: text

   FAIL insertion clk slow: 2.846 ns, aim 2.80 ns
   PASS skew clk slow: 0.433 ns, aim 0.50 ns
   CLOCK AIM FAIL: 1 of 8 figures over their aims

6 Not run
=========

The kit's extra DRC rules on any of the three GDS of this release;
density rules, scan capture patterns, glitch power and ``signoff run
--release``, as in release 1.5. The clock reports of the late change
and the metal revision are not part of ``make signoff``; they were
run by hand on the trial (section 3).

7 CI
====

``.ci/run`` passed on a clean clone of commit 44ba7ba inside the
project's parent folder, with ``build`` a link to an empty folder, an
empty home folder and nothing else running, rc 0, in 51 minutes 58 s
(06:39:31 to 07:31:29). Its three recovery checks passed (+2.4702,
+2.4659 and +2.4702 ns), ``make clock-aim`` passed with 8 figures within
their aims and ``make clock-aim-bad`` failed as it must, and the metal
slack comparison held 30 items within 20 ps. The mutants group took
1,326 s and the base's routing group passed at 1,094 s. The 52 minutes
miss the 30-minute aim for CI, as release 1.5's 46 minutes did, and
the miss stays listed in ``signoff/pending`` as ``ci-time``; its cause
was not looked into for this release. The commits after 44ba7ba change
only documents, the picture, run records and the text of the
``ci-time`` row, which CI does not read, and CI was not run on them.
