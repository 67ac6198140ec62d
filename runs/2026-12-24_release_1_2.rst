.. ====================================================================
.. 2026-12-24_release_1_2.rst
.. Release 1.2 sign-off from a clean checkout
.. ====================================================================

=================================
Release 1.2, 2026-12-24
=================================

1 Release
=========

Release 1.2 was to be declared at commit 7996555, and is not declared.
It adds the metal revision
``bauru_cls_metal``, which refuses APB accesses at a byte offset and
reads 0x434C5302 in ``ID``, made on the base's routed database from 13
spare cells with wiring on Metal1 to Metal3 alone
(runs/2026-12-24_metal_revision.rst). The base and the late change
revision are built from the same files as in release 1.1.

2 Command
=========

The release run was made on a fresh clone of the commit, with
``build`` a link to an empty folder, as below::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    time make signoff THREADS=8

It ended with exit 2 after 117 minutes 38 s (662 minutes of processor
time), in the metal revision's sign-off. The clone stood outside the
project's parent folder, so the sign-off found no locked limits beside
it and printed the lock check as not applicable in all three runs. The
lock check was run apart on a clone of the same commit inside it and
passed for all three configurations.

``make signoff`` builds the base from synthesis to GDS, runs the whole
sign-off on it and the project's checks of the base, then the late
change revision with its sign-off and checks, as in release 1.1. It
then builds the metal revision on the base's routed database, runs its
whole sign-off, the comparison of its slack with the base's, the masks
check, the proof of its routed netlist against the patched RTL, the
scan shift and four-state runs of its netlist and its hand-off views,
each check with its bad case, and last the document and port table
checks.

3 Verdicts
==========

The base and the late change revision passed, with every check of the
project's own scripts passing and every bad case failing as it must:

.. code-block:: text

   SIGNOFF PASS bauru_cls: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bauru_cls_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL bauru_cls_metal (not signed off): 17 passed; failed: design, bench, coverage,
     mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record

The metal revision's failures share one cause:

.. code-block:: text

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 28 named files do not exist: build/bauru_cls_metal/src/rtl/cls_pkg.sv, ...
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/bauru_cls_metal/1_synth.v

``make signoff`` built the revision's layout and GDS (``metal-gds``)
but not its patched sources or the synthesis of the patched RTL, which
the function and logic groups read. The working build had made both by
hand before the rehearsal, so the rehearsal did not show it. Its
layout, timing, frozen, DRC and LVS groups passed in the same run, with
0 cells changed and 29 nets rerouted. Commit b732d7a makes the target
build both first.

The rest of the metal revision's part of the sequence was then run in
the release build on commit b732d7a, from ``make metal-sources
metal-synth`` on: its whole sign-off, the slack comparison, the masks
check, the proof against the patched RTL, the scan shift and four-state
runs, its hand-off views and the table checks. It took 71 minutes at
four threads, beside CI, and every step passed:

.. code-block:: text

   SIGNOFF PASS bauru_cls_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SLACK COMPARE PASS: 30 items within 0.020 ns of the base or better
   PASS no front end layer differs, back end layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
   SCAN SHIFT PASS: 32 chains, 20822 flops, simulation 3 s
   four-state: PASS on the netlist .../bauru_cls_metal/revision.v in 1 s
   PASS slow: 466 items within 0.02 ns

The proof of the routed netlist against the patched RTL ended with
exit 0, and the bad cases of the slack comparison and the masks check
failed as they must. This run judged the final layout, with the
spacing guards.

A release needs one end-to-end run of a commit that passes all three
revisions, and none has been made of b732d7a, so release 1.2 is not
declared. The item stands in ``signoff/pending`` as ``release-1.2``.

4 Figures
=========

The base and the late change repeated every figure of release 1.1, and
their routed DEFs equal release 1.1's byte for byte. The metal
revision's routed DEF equals that of the working build with the spacing
guards. The figures are listed below.

=================================== ====================== ======================
Figure                              Release 1.1            Release run of 1.2
=================================== ====================== ======================
Base: setup, recovery, hold slack   +0.112, +0.911,        +0.112, +0.911,
                                    +0.102 ns              +0.102 ns
Base: clock insertion, skew, slow   2.694 and 0.362 ns     2.694 and 0.362 ns
Base: workload power                102.5 mW               102.5 mW
Base: mutants, all and control      27 of 30, 18 of 20     27 of 30, 18 of 20
Base: hand-off view check           462 items within       462 items within
                                    0.02 ns                0.02 ns
Late change: setup, hold slack      +0.112, +0.100 ns      +0.112, +0.100 ns
Late change: disturbed cells        281 (0.19%)            281 (0.19%)
Metal: setup, hold slack            none                   +0.112, +0.102 ns
Metal: cells changed, nets rerouted none                   0, 29
=================================== ====================== ======================

5 CI
====

``.ci/run`` passed on a clean clone of commit b732d7a inside the
project's parent folder, with an empty home folder, in 35 minutes 46 s
(200 minutes of processor time), against the aim of 45. It ran its
function and layout sequences side by side, while the metal revision's
continuation ran in the release build on four more threads, so the
machine was oversubscribed. The lock check passed, and the metal
revision's masks check, frozen and slack groups and slack comparison
passed with their bad cases failing.

6 Not run
=========

The kit's extra DRC rules ran on the base's GDS only
(runs/2026-12-24_drc_extra_rules.rst), and the release configurations
leave them out. Density rules, scan capture patterns and glitch power
are not checked, as in release 1.1. The testbench runs take longer than
the 40 s that the sign-off bench asks for, and the check passes with a
note.
