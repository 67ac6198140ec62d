.. ====================================================================
.. 2026-12-23_rtl_freeze.rst
.. RTL freeze and the outline it gives
.. ====================================================================

==========================
RTL Freeze, 2026-12-23
==========================

1 Freeze
========

The RTL is frozen as of commit 84e5ce1, the last commit that touched
``rtl/``. After freeze an RTL change needs a reason from a report, a
review or a failing test, recorded in this folder. One such reason is
already open: the setup miss of the labeler's relabel path, recorded in
runs/2026-12-23_route_signoff.rst.

At freeze, coverage is 100% of lines and 99.2% of branches, 27 of 30
mutants are caught (19 of 20 in control logic), and the routed netlist
is proved equal to the RTL (runs/2026-12-23_bench_mutants.rst and
runs/2026-12-23_route_signoff.rst).

2 Size and outline
==================

The figures at freeze are listed below. The cell area counts each flop
at the area of its scan twin, as the floorplan stage does, and leaves
out the macros.

================================ =============================== ===================================
Figure                           Value                           Source
================================ =============================== ===================================
Synthesized cells                133,950                         sign-off size check, run 2
Registers                        19,967                          sign-off figures, run 2
Cell area                        2,326,482 um2                   floorplan stage log
Macro area (12 macros)           898,627 um2                     floorplan stage log
L area at 62% utilization        5,201,788 um2                   floorplan stage log
Core, bounding box               3,287.52 x 1,829.52 um          floorplan stage, after snapping
Notch (north-east)               1,095.84 x 733.32 um            floorplan stage
Core area over the L             5,210,982 um2                   bounding box less the notch
Die, bounding box                3,307.68 x 1,852.20 um          DEF DIEAREA
Die bounding box area            6,126,485 um2                   sign-off die_area_um2
Die area over the L              5,322,884 um2                   bounding box less the notch
================================ =============================== ===================================

The core keeps 10.08 um at each side and 11.34 um at top and bottom
to the die edge. The die polygon is (0, 0), (0, 1,852.20),
(2,211.84, 1,852.20), (2,211.84, 1,118.88), (3,307.68, 1,118.88) and
(3,307.68, 0) in um. Snapping the columns to the site and the height to
two rows leaves the core's L 0.2% above the 62% target, so the
synthesized area fills 61.9% of it. After the clock tree, repair and
routing the placed cells fill 65.5% of the L (floorplan check on the
routed layout).

3 Second freeze
===============

The RTL is frozen again as of commit 946d06b. Four changes were made
after the first freeze, each for the reason listed below, and
runs/2026-12-23_closure.rst records the closure that followed.

================================= ==================================================
Change                            Reason
================================= ==================================================
Late relabel in the labeler       setup miss of 0.245 ns on 106 ends in sign-off
                                  run 3 (runs/2026-12-23_route_signoff.rst)
Clock gates behind                the requirements ask for clock gating, and no gate
``cls_clock_gate``                was instantiated
Shorter back-end paths            event queue, peak-and-split operand select,
                                  ``acc_last_data`` and free-index ends of run 3
Resolver join queue of 16         a failing testbench case, a 14-link zigzag that
                                  overran the event queue
                                  (runs/2026-12-23_event_queue_overflow.rst)
================================= ==================================================

The outline is derived again from the synthesized cell area at the same
utilization of 62%. The gates remove the feedback multiplexers of the
gated banks, so the cells and with them the L shrink, and the die
stays within the locked bounding box of 6,130,000 um2. The figures of
the second freeze are listed below, from the floorplan stage of the
layout of sign-off run 4.

================================ =============================== ===================================
Figure                           Value                           Source
================================ =============================== ===================================
Synthesized cells                120,711                         synthesis log
Registers                        20,801 (12,571 behind 357       synthesized netlist
                                 clock gates)
Cell area                        2,241,254 um2                   floorplan stage log
Macro area (12 macros)           898,627 um2                     floorplan stage log
L area at 62% utilization        5,064,324 um2                   floorplan stage log
Core, bounding box               3,244.32 x 1,806.84 um          floorplan stage, after snapping
Notch (north-east)               1,081.44 x 725.76 um            floorplan stage
Die, bounding box                3,264.48 x 1,829.52 um          DEF DIEAREA
Die bounding box area            5,972,431 um2                   sign-off die_area_um2, run 4
================================ =============================== ===================================

At the second freeze, coverage is 100% of lines and 99.2% of branches,
and 26 of 30 mutants are caught (18 of 20 in control logic), by
runs/2026-12-23_bench_merged.rst. After placement the cells fill 63.6%
of the L (floorplan check on the layout of run 4).

4 Third freeze
==============

The RTL is frozen again as of commit f6696e5, for release 1.1. Two
changes were made after the second freeze, each for the reason listed
below.

================================= ==================================================
Change                            Reason
================================= ==================================================
Core reset released by a stage    recovery at the slow corner was the block's
flop in each region               worst slack in both revisions of release 1.0
(``cls_reset_stage``)             (+0.091 ns), through a tree that repair grew
                                  across the die (runs/2026-12-24_reset_release.rst)
Revision byte of ``ID`` from      a metal-only revision must be able to change the
kept tie pairs                    revision by wiring alone
(``cls_revision_bit``)
================================= ==================================================

The outline is derived again from the synthesized cell area at the
same utilization of 62%. The figures below come from the floorplan
stage of the rehearsal build of release 1.1
(runs/2026-12-24_release_1_1.rst, section 4).

================================ =============================== ===================================
Figure                           Value                           Source
================================ =============================== ===================================
Synthesized cells                120,658                         synthesis log
Registers                        20,822                          synthesized netlist
Cell area                        2,237,910 um2                   floorplan stage log
Macro area (12 macros)           898,627 um2                     floorplan stage log
L area at 62% utilization        5,058,930 um2                   floorplan stage log
Core, bounding box               3,242.88 x 1,806.84 um          floorplan stage, after snapping
Notch (north-east)               1,080.96 x 725.76 um            floorplan stage
Die, bounding box                3,263.04 x 1,829.52 um          DEF DIEAREA
Die bounding box area            5,969,797 um2                   sign-off die_area_um2
================================ =============================== ===================================

The spare cells (2,235 cells, 27,304 um2) are placed after the outline
is derived and are not counted in it. After placement the cells fill
64.0% of the L (floorplan check). At the third freeze, coverage is 100%
of lines and 99.0% of branches (497 of 502), and 26 of 30 mutants are
caught (18 of 20 in control logic), in the rehearsal's sign-off run.
