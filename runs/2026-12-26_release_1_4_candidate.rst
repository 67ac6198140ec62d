.. ====================================================================
.. 2026-12-26_release_1_4_candidate.rst
.. Release 1.4 candidate: sign-off run from a clean checkout
.. ====================================================================

=====================================
Release 1.4 Candidate, 2026-12-26
=====================================

1 Candidate
===========

The release 1.4 candidate mends two defects of every strip's labeler:
a frame accepted during a cut frame's closing pass lost the cut frame's
clusters and leaked pixel-list entries, and a cluster one pixel wide,
or wide and tall, never stopped storing pixels
(runs/2026-12-26_labeler_mend.rst). The specification states the
refusal window after a frame error (section 2.6) and the 32-pixel
marks (section 2.7). The base was laid out again from synthesis. Its
outline, pins, macro places, power grid, spare cell places, constraints
and locked limits are those of release 1.3. The late change is made
again by its script unchanged, and the metal revision by its scripts,
which now route again a held net over a revision tie's pin. The APB
error term is kept as one net and held to Metal2 and Metal3, so that
the metal revision can join its refusal to it.

The candidate is commit 0162a9d. It differs from commit 9870319, whose
run is recorded here, only in ``runs/signoff.csv`` (section 3).

2 Command
=========

The run was made on a fresh clone of commit 9870319 inside the
project's parent folder, so that the sign-off judged the lock, with
``build`` a link to an empty folder, as below::

    git clone REPOSITORY rel14 && cd rel14
    ln -s EMPTY_FOLDER build
    make signoff THREADS=8

It started at 01:23:09. The sequence is that of release 1.3 without the
proof of the RTL against release 1.2's and its bad case, since the
function changed. ``.ci/run`` ran beside it from 01:27 to 02:22 at the
lowest scheduling priority (section 5).

3 Verdicts
==========

The base's sign-off and every project check of the base passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2906 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 32 chains, 21893 flops, simulation 5 s
   four-state: PASS on the netlist .../bauru_cls/1_synth.v in 0 s
   PASS utilization: 67.4% over the L of 5.075 mm2 (58.4% over its bounding box), target 62% less 5 to more 8
   PASS insertion clk slow: 2.712 ns at g_strip[1].u_strip.u_labeler.alloc_index[3]$_DFFE_PP0P_/CLK, limit 3.00 ns
   PASS skew clk slow: 0.463 ns ..., limit 0.60 ns

The mutant proofs and their bad cases, the floorplan, scan and
four-state bad cases, the list-full testbench's bad case, the proof of
the routed netlist against the RTL and the base's views passed. The
survivors are 2, 16, 19 and 31 of all and 96 and 105 of the control
mutants (26 of 30 and 18 of 20), the same faults as in release 1.3.

The late change's sign-off then stopped the sequence at 03:22:54 with
exit 2::

   FAIL  record       17 of 18 items passed, 0 s
           fail eco_disturbed_pct: 0.1385, recorded as 0.12578 (within 0.00252)
   SIGNOFF FAIL bauru_cls_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check of the late change passed, its goals included. The
record run made before the release run had renewed the late change's
figures without the goals group, which computes the disturbed-cell
share. Commit 0162a9d records it, from ``signoff run --only
placement,frozen,goals --record`` on the working build, whose routed
DEFs equal this run's. In the run's build, on 0162a9d, ``signoff run
signoff/bauru_cls_eco.toml --only bench,placement,frozen,goals,record``
then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       7 of 7 items passed, 0 s
   SIGNOFF PARTIAL bauru_cls_eco (not signed off): 5 passed; not run: ...

The record check compares only the figures that the groups of a run
measure, seven here, so it does not stand in for the record check of
a whole run.

The rest of the sequence, from the late change's proof against the
base to the document and port table checks, ran as a continuation in
the same build at eight threads, from 03:40:

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0)      (make eco-equivalence)
   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)  (eco-equivalence-bad, as it must)
   PASS disturbed 223 of 160842 cells, 0.14% against 3.0%
   eco-disturbed-bad: failed as expected
   PASS slow: 462 items within 0.02 ns         (late change views; typ and fast alike)

The metal revision was then built again (patch, routing and splice of
32 changed nets from 16 spare cells, its sources and synthesis), and
its whole sign-off and checks gave:

.. code-block:: text

   SIGNOFF PASS bauru_cls_metal: 31 passed; not applicable: rebuilt, levels, faults
   SLACK COMPARE PASS: 30 items within 0.020 ns of the base or better
   PASS no front end layer differs, back end layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
   metal-masks-wire: passed with Metal2 changed
   [eqcheck] Verdict: EQUIVALENT (exit 0)      (make metal-equivalence)
   SCAN SHIFT PASS: 32 chains, 21893 flops, simulation 4 s
   four-state: PASS on the netlist .../bauru_cls_metal/revision.v in 0 s

The bad cases of the slack comparison and the masks check failed as
they must. The metal revision's views matched in 466 items at each
corner, the document and port table checks passed with their bad cases
failing, and the continuation ended with exit 0 at 04:41:46. The
metal revision's routed DEF equals the working build's byte for byte,
as do the base's and the late change's.

No single run of ``make signoff`` of 0162a9d was made, so this run
declared no release. Release 1.4 was declared on a whole run of the
later commit 25a5b7a (runs/2026-12-26_release_1_4.rst).

4 Figures
=========

The figures of release 1.3 come from its release run
(runs/2026-12-25_release_1_3.rst), those of the candidate from the run
of section 2 and its continuation. The clock figures come from its
``make clock-report``, without derates.

=================================== ====================== ======================
Figure                              Release 1.3            Release 1.4 candidate
=================================== ====================== ======================
Base: workload power                69.1 mW                69.3 mW
Base: clock network power           27.2 mW                26.8 mW
Base: setup, recovery, hold slack   +0.092, +1.005,        +0.125, +0.657,
                                    +0.100 ns              +0.099 ns
Base: clock insertion, skew, slow   2.590 and 0.395 ns     2.712 and 0.463 ns
Base: clock insertion, skew, fast   1.129 and 0.194 ns     1.123 and 0.163 ns
Base: synthesized cells             127,083                132,272
Base: placed cells, cell area       154,846,               160,830,
                                    2.682 mm2              2.811 mm2
Base: wire                          8.13 m                 8.73 m
Base: flops behind gates            18,397 (540 gates)     19,417 (552 gates)
Base: static drop                   0.101% VDD, 0.079% VSS 0.112% VDD, 0.090% VSS
Base: coverage, lines and branches  100%, 98.8%            100%, 98.6%
Base: mutants, all and control      26 of 30, 18 of 20     26 of 30, 18 of 20
Late change: setup, hold slack      +0.064, +0.098 ns      +0.120, +0.098 ns
Late change: recovery slack         +0.975 ns              +0.626 ns
Late change: disturbed cells        195 (0.13%)            223 (0.14%)
Late change: workload power         69.2 mW                69.3 mW
Metal: cells changed, nets rerouted 0, 30                  0, 32
Metal: spare cells used             13                     16
=================================== ====================== ======================

The late change's slacks, recovery and power come from this run's late
change sign-off, whose only failing check was the record. The flops
behind gates come from
``scripts/gated_flops.py`` on the working build's synthesized netlist,
which equals this run's.

5 CI and other runs
===================

``.ci/run`` passed on a clean clone of commit 9870319 inside the
project's parent folder, with an empty home folder, rc 0, in 55 minutes
16 s (01:27:16 to 02:22:32). It ran at the lowest scheduling priority
beside this run, so that time is not its time alone, and no run of CI
alone was made. The commits after 9870319 change only
``runs/signoff.csv``, the documents, the README, the run records and
``signoff/pending``.

``make eco-timing`` on the working build gave the late change's port
setup slack at the slow corner as +0.417 ns (record outputs), +0.409 ns
(``rec_ready``) and +1.277 ns (lanes).

6 Not run
=========

A whole ``make signoff`` of 0162a9d. The kit's extra DRC rules on any
GDS of the candidate. Density rules, scan capture patterns and glitch
power are not checked, as in release 1.3. The testbench runs take
about 105 to 130 s against the 40 s that the sign-off bench asks for,
and the check passes with a note. ``signoff run --release``, under
which a further testbench does not count, was not run. The recovery
slack misses the review's aim of 1 ns in the base and the late change,
and no fix was tried (``signoff/pending``).
