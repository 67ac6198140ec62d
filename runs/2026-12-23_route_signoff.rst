.. ====================================================================
.. 2026-12-23_route_signoff.rst
.. Routing, ECO and the first whole sign-off runs
.. ====================================================================

=============================================
Routing, ECO and Whole Sign-off, 2026-12-23
=============================================

1 Routing
=========

The flow was taken from the clock tree through global routing with
repair at both corners (``grt``), detailed routing with extraction
(``route``) and a timing ECO on the routed database (``eco``), then
merged to GDS. Every stage runs in seconds to a few minutes at eight
threads, and a rebuild from synthesis takes about four minutes.
Detailed routing on Metal2 to Metal5 finished with no router violation
and no antenna violation in every run below.

The first routed trial used the technology LEF's wire values for the
estimates. Its worst slack fell from +0.08 ns at global routing to
-0.60 ns once extracted, because those values leave out coupling. Long
nets behind small drivers (0.12 to 0.17 pF on a ``nand2_1`` or
``buf_1``) took most of it. The signal wire values of the estimates
were fitted to the extracted slack of that trial (1.0e-3 kohm/um and
1.5e-4 pF/um), and the global routing stage was set to repair on them
with a setup margin of 0.3 ns.

The first whole sign-off run then found 262 setup misses at the slow
corner that the flow's own timing had passed, because sign-off gives
that corner 1.12 times the nominal capacitance of the extraction rules
and the fast corner 0.88 times. The route and ECO stages now read a
scaled copy of the SPEF for each corner, and the ECO runs the router's
own rounds of routed repair.

The results of each step are listed below, with slack at the slow
corner after the ECO (``eco``) and in sign-off.

=================================== ============ ============ ============
Flow                                Flow WNS     Flow TNS     Sign-off
                                    (ns)         (ns)         WNS / TNS (ns)
=================================== ============ ============ ============
LEF wire values, resize-only ECO    -0.22 (nom.) -30.1 (nom.) not run
Fitted wires, margin 0.3 at grt     +0.01 (nom.) 0.00 (nom.)  -0.303 / -12.1
Corner SPEF, routed repair rounds   -0.22 (max)  -13.2 (max)  -0.245 / -9.08
=================================== ============ ============ ============

Five further changes were each built from synthesis and rejected, as
listed below. Each was judged on the ECO stage's slack at the slow
corner, the first with nominal parasitics and the others with the
scaled corner SPEF.

========================================================== ============ ============
Change                                                     WNS (ns)     TNS (ns)
========================================================== ============ ============
Trunk nets marked as clock nets (skew 0.83 ns as before)   -0.21 (nom.) -76.8 (nom.)
Lowest-bit select of peak-and-split as a prefix OR         -0.60        -640
Same, with a skew bound of 0.1 ns for the tree builder     -0.27        -248
Same, with 1.68e-4 pF/um in every stage                    -0.44        -634
Flow slew limit of 0.6 ns                                  -0.33        -101
========================================================== ============ ============

The prefix OR removes a ripple chain of 25 gates from the worst
peak-and-split path and is equal to the RTL it replaces, but the
rebuilt placement lost more on the labeler than it gained. Small
changes move the placement of the labeler's row-label logic, and the
slack at the end of the flow moves with it by up to 0.4 ns, so the RTL
stays as it was.

2 Whole sign-off runs
=====================

``signoff run signoff/bauru_cls.toml`` ran in full three times, in both
modes at the slow, typical and fast corners, with DRC and LVS. The
first run (commit 5e1e203) included the kit's extra DRC rules, which
took 93 minutes and found nothing. The later runs leave them out, as a
release of a block over 10,000 cells does. The figures of each run are
listed below.

=============================== ============== ============== ==============
Item                            Run 1          Run 2          Run 3
=============================== ============== ============== ==============
Commit                          5e1e203        7e853ba        9758cfd
Setup, func, slow               -0.303 ns      -0.245 ns      -0.245 ns
Endpoints missing setup         262            106            106
Hold, func, fast                +0.103 ns      +0.103 ns      +0.103 ns
Setup / hold, shift, slow       -3.04 / -0.72  +3.16 / +0.28  +3.16 / +0.28
Power on the workload           189.6 mW       189.6 mW       189.6 mW
Static drop, VDD                0.745%         0.745%         0.745%
Router violations, DRC markers  0, 0           0, 0           0, 0
LVS                             pass           pass           pass
Lines / branches covered        97.4 / 96.6%   100 / 99.2%    100 / 99.2%
Mutants caught                  83.3%          90.0%          90.0%
Verdict                         FAIL           FAIL           OPEN
=============================== ============== ============== ==============

Run 1 failed on 22 unread APB inputs (the byte offset and write data
above bit 11, now listed with their reason), on slack and on the
missing record. In shift mode, rst_n reached 6,159 registers through
the test-mode reset bypass and missed its 6.4 ns bound by 3.04 ns, and
38 synchronizer inputs missed hold between the two clocks. Shift mode
now holds both resets released by case analysis and treats the paths
between the clocks as the functional mode does. Run 2 failed only on a
stale pending row and a stale crossing entry, both removed, and on the
setup miss that signoff/pending lists. Run 3 ends SIGNOFF OPEN: 29
checks pass, and slack is open on that listed miss alone. Its record
check passed against runs/signoff.csv, written by run 2.

The remaining setup miss is shown by this excerpt of run 2's report.

::

    FAIL  slack        35 of 36 items passed, 354 s
            fail setup/func/slow_1p08V_125C: -0.2454 ns (at least 0),
            g_strip[2].u_strip.u_labeler.pass_active$_DFFE_PN0P_/Q to
            g_strip[2].u_strip.u_labeler.row_label[16][7]$_DFFE_PN1P_/D;
            106 of 40545 endpoints miss, by 9.076 ns in all

Sign-off reports the five worst paths in full: three end on row-label
registers of the labeler, one on an accumulator macro's write data and
one on the resolver's ``acc_last_data``. The flow's own timing of the
same layout at the slow corner, with the scaled SPEF, finds 346 ends
short, of which 293 are the labeler's row-label and row-flag
registers, 15 the resolver's event queue, 23 peak-and-split operands,
11 ``acc_last_data``, 2 accumulator write inputs and 2 pixel-list
free indices. The labeler paths cross the write-position decode or the
relabel compare and then the broadcast to all 134 entries in one cycle,
25 to 45 gates deep. Their cure is in the RTL: the relabel registered
and applied a cycle later, with the window reading through it as it
already reads through the pending relabel.

3 Project checks
================

The project's own checks ran on the routed database of commit 7e853ba,
and again in CI on a clean clone of commit 9758cfd with the same
results, as listed below.

=============================== ================================================
Check                           Result
=============================== ================================================
Scan shift (make scan-shift)    PASS, 32 chains, 19,967 flops, 4 s
Four-state reset                PASS on the RTL and the synthesized netlist
Clock report, slow corner       insertion 1.95 to 2.85 ns, skew 0.90 ns: FAIL
Clock report, fast corner       insertion 0.80 to 1.19 ns, skew 0.38 ns: PASS
Floorplan check                 PASS, 65.5% over the L
Routed netlist against the RTL  equivalent (exit 0, 36 s), scan outputs off
=============================== ================================================

The first proof of the routed netlist failed (not equivalent on
``scan_out[10]``, 187 s), because the chains drive the scan outputs
that the RTL ties low. The target now takes them off both sides, and a
copy of the routed netlist with one gate changed in the record output
fails it (not equivalent on ``rec_valid``, 151 s). A change deep in the
datapath ended undecided at the 1,200 s budget, which also fails.

Each check was also seen to fail on its bad input (``make
scan-shift-bad``, ``four-state-bad``, ``check-floorplan-bad`` and
``clock-report-bad``). The skew miss stands in signoff/pending. Its
earliest pins are the label memories' clock pins and its latest the
output stage's counter registers. Sign-off's own clock check passed,
and its skew figure was 0.69 ns.

4 Not run or not met
====================

The setup miss and the clock skew are open, as listed in
signoff/pending. The kit's density rules and its extra DRC rules were
not run after run 1. The scan check only shifts, with zero delay, and
no capture cycle or test pattern was run. The power figure comes from
the workload run without cell delays, so glitch power is left out. The
late change of the record pins to the north edge is not built.
