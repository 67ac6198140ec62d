.. ====================================================================
.. 2026-12-24_release_1_1.rst
.. Release 1.1 sign-off from a clean checkout
.. ====================================================================

=================================
Release 1.1, 2026-12-24
=================================

1 Release
=========

Release 1.1 is commit e4513f6. It releases the core reset
through a registered stage in each region
(runs/2026-12-24_reset_release.rst), adds 149 clusters of spare cells
(runs/2026-12-24_spares.rst) and the metal-programmable revision byte
of ``ID``, balances the clock by making the late taps faster
(runs/2026-12-24_clock_insertion.rst), repeats the late change's record
outputs (runs/2026-12-24_eco_record_repeaters.rst, section 7), settles
the mutant survivors (runs/2026-12-24_mutant_survivors.rst) and writes
the documents' layout tables from the built DEF, with a check in CI.

2 Command
=========

The release run was made on a fresh clone of the commit, with
``build`` a link to an empty folder, as below::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    time make signoff THREADS=8

It ended with exit 0 after 78 minutes 17 s (456 minutes of processor
time).

``make signoff`` builds the base from synthesis to GDS, runs the whole
sign-off on it, then the scan shift, four-state, floorplan, spare,
clock and equivalence checks with their bad cases and the hand-off
views with their check. It then builds the late change revision on the
base's routed database, runs its whole sign-off, its proof against the
base, its disturbed count, its views, and the document and port load
table checks.

3 Verdicts
==========

Both revisions gave SIGNOFF PASS, with every check of the project's own
scripts passing and every bad case failing as it must. The last lines
of the two sign-off runs read:

.. code-block:: text

   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bauru_cls_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each run's figures with runs/signoff.csv and
found them equal. The routed DEF of each revision equals the
rehearsal's byte for byte. The main results are listed below.

================================== ==========================================
Check                              Result
================================== ==========================================
Base setup, recovery, hold         +0.112 ns, +0.911 ns (slow), +0.102 ns
                                   (fast)
Late change setup, recovery, hold  +0.112 ns, +0.916 ns (slow), +0.100 ns
                                   (fast)
Bench                              1.03 electrons per 100 pixels, latency
                                   305 cycles
Mutants                            27 of 30, 18 of 20 control
Coverage                           100% of lines, 99.0% of branches
Workload power, base               102.5 mW
Static drop, base                  0.172% VDD, 0.132% VSS
Scan shift                         32 chains, 20,822 flops
Four-state                         pass on the RTL and the netlist
Floorplan and spares               64.0% over the L, 149 clusters, 147.0 um
                                   at most
Clock report                       2.694 ns and 0.362 ns slow, 1.207 ns and
                                   0.222 ns fast, no spare flop on a clock
Mutant proofs                      survivors 19 and 105 equal at their
                                   modules' ports
Equivalence, routed base           equivalent to the RTL
Late change against the base       equivalent, register by register
Disturbed cells                    281 of 146,961 (0.19%)
Hand-off views                     462 items within 0.02 ns at each corner,
                                   both revisions
Document and port tables           equal to the layouts built
================================== ==========================================

4 Rehearsal and figures
=======================

A first integrated build on main, at four threads, passed the sign-off
layout and timing groups with hold at only +0.006 ns, at a strip 2
accumulator macro input (``s2_event[11]`` to ``u_acc_ram1``). The ECO
stage had stopped after its first corner round, since setup and the
electrical limits were met, and that round's rerouted hold buffers had
taken the margin. A round now also runs while hold is under 0.05 ns
(commit 7d9337a), which brought hold to +0.102 ns. The same build's
clock report failed its rule of one clock a pin on the 149 spare flops,
whose clock pins are tied low. They are now counted apart and must
reach no clock (commit bad9730).

A rehearsal of the same command ran on commit 7d9337a's flow and RTL in
the working checkout, with an emptied build folder, in 80 minutes. Both
sign-off runs gave SIGNOFF PASS and wrote their figures to
runs/signoff.csv (``--record``). The make run then stopped at the late
change's proof, which the checker refused on the reset stages'
cancelling test bypass. The job now allows that logic (commit a23fb49),
and the rest of the sequence was run by hand on the same build and
passed. The documents' tables and figures were then brought to that
build. The release run repeated every figure of the rehearsal except
the mutant count, which the latency case merged after the rehearsal
raised from 26 to 27 of 30. The table compares release 1.0 with the
release run. Setup and
recovery are at the slow corner, hold at the fast corner.

=================================== ====================== ======================
Figure                              Release 1.0            Release 1.1
=================================== ====================== ======================
Base: setup slack                   +0.110 ns              +0.112 ns
Base: recovery slack                +0.091 ns              +0.911 ns
Base: hold slack                    +0.098 ns              +0.102 ns
Base: clock insertion, slow         2.964 ns               2.694 ns
Base: clock skew, slow and fast     0.427 and 0.18 ns      0.362 and 0.222 ns
Base: die bounding box              5,972,431 um2          5,969,797 um2
Base: synthesized cells             120,699                120,658
Base: flops                         20,801                 20,822
Base: spare cells                   none                   2,235 in 149 clusters
Base: workload power                102.1 mW               102.5 mW
Base: static drop VDD, VSS          0.147%, 0.145%         0.172%, 0.132%
Late change: setup slack            +0.020 ns              +0.112 ns
Late change: record pin transition  0.998 ns               0.268 ns
Late change: disturbed cells        148 (0.10%)            281 (0.19%)
Mutants caught, all and control     26 of 30, 18 of 20     27 of 30, 18 of 20
=================================== ====================== ======================

5 Not run
=========

The kit's own DRC rule tables and its maximal deck were not run on the
GDS of release 1.1. ``.ci/run`` ran on clean clones with an empty home
folder and passed twice, on commit bee9ece in 33 minutes and on the
declaring commit 10c25ad, which adds the mutant proofs to CI, in 37
minutes.
