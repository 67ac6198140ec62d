.. ====================================================================
.. 2026-12-26_release_1_4.rst
.. Release 1.4 sign-off from a clean checkout
.. ====================================================================

=================================
Release 1.4, 2026-12-26
=================================

1 Release
=========

Release 1.4 is commit 25a5b7a. It mends two defects of every strip's
labeler (runs/2026-12-26_labeler_mend.rst): a frame accepted during a
cut frame's closing pass lost the cut frame's clusters and leaked
pixel-list entries, and a cluster one pixel wide, or wide and tall,
never stopped storing pixels. The specification states the refusal
window after a frame error (section 2.6) and the 32-pixel marks
(section 2.7). The base was laid out again from synthesis. Its outline,
pins, macro places, power grid, spare cell places, constraints and
locked limits are those of release 1.3. The late change is made again
by its script unchanged, and the metal revision by its scripts, which
now route again a held net over a revision tie's pin.

A first run, of the candidate commit 9870319, failed the late change's
record check alone, and the rest of its sequence ran as a continuation
(runs/2026-12-26_release_1_4_candidate.rst). Commit 0162a9d recorded
the missing figure. Commit 25a5b7a adds the labeler limits testbench's
deferred edge case, which sends ``pix_sof`` 269 and 270 cycles after a
full frame's last sample, the last refused cycle of a second closing
pass and the first accepted one, and a bad case for it in ``make
bench-bad``. The commits from 0162a9d to 25a5b7a change no RTL,
constraint or layout script, so the layouts are those of the candidate.

2 Command
=========

The release run was made on a fresh clone of commit 25a5b7a inside the
project's parent folder, so that the sign-off judged the lock, with
``build`` a link to an empty folder, as below::

    git clone REPOSITORY rel14c && cd rel14c
    ln -s EMPTY_FOLDER build
    make signoff THREADS=8

It started at 05:55:07 and ended with exit 0 at 08:54:52, after 180
minutes, with signoff 1.6d and nothing else running beside it. The
mutants group was the longest of each sign-off: 3,344 s for the base,
2,782 s for the late change and 2,430 s for the metal revision. The
sequence is that of the candidate run. A run of commit 7ebdcc8 had
been started at 05:37 and was stopped by hand after 18 minutes, in the
base's sign-off, so that the release run would include the deferred
edge case.

3 Verdicts
==========

All three revisions gave SIGNOFF PASS, with the power goal met, every
project check passing and every bad case failing as it must (13 bad
cases). The sign-off's last lines and the project checks' lines read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 32 chains, 21893 flops, simulation 4 s
   four-state: PASS on the netlist .../bauru_cls/1_synth.v in 1 s
   PASS utilization: 67.4% over the L of 5.075 mm2 (58.4% over its bounding box), target 62% less 5 to more 8
   PASS insertion clk slow: 2.712 ns at g_strip[1].u_strip.u_labeler.alloc_index[3]$_DFFE_PP0P_/CLK, limit 3.00 ns
   PASS skew clk slow: 0.463 ns ..., limit 0.60 ns
   [eqcheck] Verdict: EQUIVALENT (exit 0)      (make equivalence, routed netlist against the RTL)
   PASS slow: 462 items within 0.02 ns         (base views; typ and fast alike)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bauru_cls_eco: 31 passed; not applicable: rebuilt, levels, faults
   [eqcheck] Verdict: EQUIVALENT (exit 0)      (make eco-equivalence)
   PASS disturbed 223 of 160842 cells, 0.14% against 3.0%
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bauru_cls_metal: 31 passed; not applicable: rebuilt, levels, faults
   SLACK COMPARE PASS: 30 items within 0.020 ns of the base or better
   PASS no front end layer differs, back end layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
   [eqcheck] Verdict: EQUIVALENT (exit 0)      (make metal-equivalence)
   SCAN SHIFT PASS: 32 chains, 21893 flops, simulation 3 s
   four-state: PASS on the netlist .../bauru_cls_metal/revision.v in 1 s
   PASS slow: 466 items within 0.02 ns         (metal views; typ and fast alike)
   doc-tables-check: document tables match the layout
   port-loads-check: the port tables match both revisions

The mutant proofs and their bad cases passed, and ``make bench-bad``
failed both patched copies as it must, the deferred edge case's among
them. The mutant survivors are 2, 16, 19 and 31 of all and 96 and 105
of the control mutants in each revision (26 of 30 and 18 of 20), the
same faults as in release 1.3 and the candidate run. The bench group
noted 145 s of testbench runs against its 40 s note.

4 Figures
=========

The figures equal those of the candidate run
(runs/2026-12-26_release_1_4_candidate.rst, section 4), as the layouts
are the same. The main ones, from this run:

=================================== ======================
Figure                              Release 1.4
=================================== ======================
Base: workload power                69.3 mW (69.281)
Base: setup, recovery, hold slack   +0.125, +0.657,
                                    +0.099 ns
Base: clock insertion, skew, slow   2.712 and 0.463 ns
Base: clock insertion, skew, fast   1.123 and 0.163 ns
Base: synthesized cells             132,272
Base: cell area, wire               2.811 mm2, 8.73 m
Base: coverage, lines and branches  100%, 98.6%
Late change: setup, recovery, hold  +0.120, +0.626,
                                    +0.098 ns
Late change: workload power         69.3 mW (69.339)
Late change: disturbed cells        223 of 160,842 (0.14%)
=================================== ======================

After the run, in its build, ``make eco-timing`` gave the late change's
port setup slack at the slow corner as +0.417 ns (record outputs),
+0.409 ns (``rec_ready``) and +1.277 ns (lanes), with the record pins'
worst transition 0.289 ns at ``rec_data[52]``, and
``scripts/gated_flops.py`` on the synthesized netlist counted 19,417 of
21,893 flops behind 552 clock gates (88.7%).

5 CI and other runs
===================

``.ci/run`` passed on a clean clone of commit ffe9929 inside the
project's parent folder, with an empty home folder, rc 0, in 47 minutes
13 s (09:07:58 to 09:55:11). Commit ffe9929 differs from 25a5b7a only
in the implementation plan's crossing widths. For its first 17 minutes
three sign-off runs of the kit's extra DRC rules ran beside it, one on
each revision's GDS of the release run at four threads. The system ran
out of memory between 09:19 and 09:23: it ended the three sign-off
drivers and several of their rule-deck processes, whose remaining deck
processes were then stopped by hand. Those runs decided nothing. The bench group
of CI noted 129 s of testbench runs, and its mutants group passed in
1,458 s at six threads.

After CI, the extra rules ran on the metal revision's GDS of the
release run, ``signoff run signoff/bauru_cls_metal_drc_extra.toml
--only drc -j 4``, from 09:55:44 to 11:26:05, and passed with no
marker in 862 rules (``PASS  drc  3 of 3 items passed, 5415 s``; GDS
and database equal in every wire and cell). A run on the late change's
GDS at two threads started beside it and was stopped by hand at 10:25,
when free memory fell to 5 GB, and decided nothing.

6 Not run
=========

The kit's extra DRC rules on the base's and the late change's GDS of
release 1.4. Density rules,
scan capture patterns and glitch power are not checked, as in release
1.3. ``signoff run --release``, under which a further testbench does
not count, was not run. The recovery slack misses the review's aim of
1 ns in the base and the late change, and no fix was tried
(``signoff/pending``). The testbench runs take 145 s against the 40 s
that the sign-off bench asks for, and the check passes with a note.
