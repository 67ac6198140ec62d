.. ====================================================================
.. 2026-12-24_release_1_2.rst
.. Release 1.2 sign-off from a clean checkout
.. ====================================================================

=================================
Release 1.2, 2026-12-24
=================================

1 Release
=========

Release 1.2 is commit 3d54a69. It adds the metal revision
``bauru_cls_metal``, which refuses APB accesses at a byte offset and
reads 0x434C5302 in ``ID``, made on the base's routed database from 13
spare cells with wiring on Metal1 to Metal3 alone
(runs/2026-12-24_metal_revision.rst). The base and the late change
revision are built from the same files as in release 1.1.

A first release run, of commit 7996555, failed the metal revision
(section 4). Commit b732d7a fixed ``make signoff``; the commits after
it change only the README, the run records and ``signoff/pending``.

2 Command
=========

The release run was made on a fresh clone of the commit inside the
project's parent folder, so that the sign-off found the locked limits
beside it and judged the lock, with ``build`` a link to an empty
folder, as below::

    git clone REPOSITORY rel12b && cd rel12b
    ln -s EMPTY_FOLDER build
    time make signoff THREADS=8

It ended with exit 0 after 137 minutes 45 s (798 minutes of processor
time), with signoff 1.6d. For its first 25 minutes the DRC of the
metal revision with the kit's extra rules ran beside it on four
threads; it was stopped when free memory fell to 2 GB, decided
nothing, and was started again once the release run had ended.

``make signoff`` builds the base from synthesis to GDS, runs the whole
sign-off on it and the project's checks of the base, then the late
change revision with its sign-off and checks, as in release 1.1. It
then makes the metal revision's patched sources and synthesis, builds
its layout on the base's routed database, runs its whole sign-off, the
comparison of its slack with the base's, the masks check, the proof of
its routed netlist against the patched RTL, the scan shift and
four-state runs of its netlist and its hand-off views, each check with
its bad case, and last the document and port table checks.

3 Verdicts
==========

All three revisions gave SIGNOFF PASS, with every check of the
project's own scripts passing and every bad case failing as it must.
The sign-off's last lines and the project checks' lines read:

.. code-block:: text

   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bauru_cls_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bauru_cls_metal: 31 passed; not applicable: rebuilt, levels, faults
   SLACK COMPARE PASS: 30 items within 0.020 ns of the base or better
   PASS no front end layer differs, back end layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
   SCAN SHIFT PASS: 32 chains, 20822 flops, simulation 3 s
   four-state: PASS on the netlist .../bauru_cls_metal/revision.v in 1 s
   PASS slow: 466 items within 0.02 ns

The lock check passed in all three runs. The record check compared
each run's figures with runs/signoff.csv and passed. The proofs of the
base's routed netlist against the RTL, of the late change against the
base and of the metal revision's routed netlist against the patched
RTL ended with exit 0. The mutant survivors are those of release 1.1
in all three runs (2, 16 and 19 of all, 96 and 105 of the control
mutants).

The routed DEFs of all three revisions equal those of the first
release run of 1.2 byte for byte, and the base's and late change's
equal release 1.1's. The GDS files differ from the first run's in
their bytes only; the DEFs they are streamed from are equal.

4 First release run
===================

The first release run, of commit 7996555, ended with exit 2 after 117
minutes 38 s. Its clone stood outside the project's parent folder, so
the lock printed as not applicable there; ``--only lock`` on a clone
of the same commit inside it passed for all three configurations.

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
hand before the rehearsal, so the rehearsal did not show it. Commit
b732d7a makes the target build both first. The metal part of the
sequence was then run in the same build on b732d7a and passed (SIGNOFF
PASS, 30 passed, 71 minutes at four threads), which showed the fix but
was not one end-to-end run.

5 Figures
=========

The base and the late change repeated every figure of release 1.1. The
figures are listed below; those of release 1.2 come from the release
run of section 2.

=================================== ====================== ======================
Figure                              Release 1.1            Release 1.2
=================================== ====================== ======================
Base: setup, recovery, hold slack   +0.112, +0.911,        +0.112, +0.911,
                                    +0.102 ns              +0.102 ns
Base: clock insertion, skew, slow   2.694 and 0.362 ns     2.694 and 0.362 ns
Base: workload power                102.5 mW               102.5 mW
Base: static drop                   0.172% VDD, 0.132% VSS 0.172% VDD, 0.132% VSS
Base: mutants, all and control      27 of 30, 18 of 20     27 of 30, 18 of 20
Base: hand-off view check           462 items within       462 items within
                                    0.02 ns                0.02 ns
Late change: setup, hold slack      +0.112, +0.100 ns      +0.112, +0.100 ns
Late change: disturbed cells        281 (0.19%)            281 (0.19%)
Metal: setup, recovery, hold slack  none                   +0.112, +0.911,
                                                           +0.102 ns
Metal: cells changed, nets rerouted none                   0, 29
Metal: workload power               none                   102.5 mW
Metal: mutants, all and control     none                   27 of 30, 18 of 20
Metal: coverage, lines and branches none                   100%, 99.0%
Metal: hand-off view check          none                   466 items within
                                                           0.02 ns
=================================== ====================== ======================

6 CI and other runs
===================

``.ci/run`` passed on a clean clone of commit b551cf0 inside the
project's parent folder, with an empty home folder, in 32 minutes 59 s
(186 minutes of processor time), against the aim of 45. It ran its
function and layout sequences side by side, while the DRC of the metal
revision with the kit's extra rules ran on four more threads. The lock
check passed, and the metal revision's masks check, frozen and slack
groups and slack comparison passed with their bad cases failing.
Commit b551cf0 differs from the release commit 3d54a69 in the README,
the run records, ``signoff/pending`` and the tools check of the
Makefile, which now fails first when ``PDK_ROOT`` or ``FLOW_HOME``
does not hold the kit or the flow's platform files. A trial of
``.ci/run`` under an emptied environment had reached synthesis with the
platform's Liberty path cut short and failed there; the new check was
seen to fail with ``FLOW_HOME`` empty or unset and with ``PDK_ROOT``
naming a folder without the kit.

``.ci/run`` passed again on a clean clone of commit ea92467, which
changes only run records after b551cf0, with an empty home folder and
nothing else running, in 32 minutes 25 s (188 minutes of processor
time).

An earlier ``.ci/run``, on commit b732d7a, passed in 35 minutes 46 s
beside the metal continuation of the first release run.

The DRC of this run's metal revision GDS with the kit's extra rules
passed with no marker in 862 rules, in 87 minutes at four threads
(runs/2026-12-24_drc_extra_rules.rst, section 3).

7 Not run
=========

The kit's extra DRC rules ran on the base's and the metal revision's
GDS, not on the late change's (runs/2026-12-24_drc_extra_rules.rst),
and the release configurations leave them out. Density
rules, scan capture patterns and glitch power are not checked, as in
release 1.1. The testbench runs take longer than the 40 s that the
sign-off bench asks for, and the check passes with a note.
