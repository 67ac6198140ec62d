.. ====================================================================
.. 2026-12-23_eco_revision.rst
.. Late change revision by ECO on the routed base
.. ====================================================================

===========================================
Run record: late change revision by ECO
===========================================

1 Change
========

The late change revision, ``bauru_cls_eco``, is built by ``make
eco-revision`` from the base's routed database (``9_eco``) into
``build/bauru_cls_eco/``. The 66 record pins move from the east edge
(Metal3, 829 to 1,109 um, below the notch) to the north edge west of the
notch (Metal2, 10.08 um apart, x = 1,522.56 to 2,177.76 um), in the
packer order of the Bauru-CLS Integration Notes, section 2.1. Their
wires are taken off and the nets routed again. The record output and
``rec_ready`` input delays rise to 3.5 ns and the lane input delay to
3.0 ns (``eco/func.sdc``, ``eco/shift.sdc``). Macros, the clock tree and
the south and west pins stay as they are, and the registers are not
moved.

The repair sees the port paths alone. Paths between registers and
macros are set false for that step, and every cell and net outside the
cones of the record and lane ports is dont_touch, so only those cones
can be buffered or resized. New and resized cells are then legalized
with the rest locked, and the design is routed incrementally with
antenna rounds and fill. The base was the routed snapshot of commit
5d78145, built with eight threads. Each revision took about two minutes
at two threads, and detailed routing ended with no violation and no
antenna fault in every trial.

2 Trials
========

Five versions of the script were run on the same base, as listed below.
Cells are the added and resized cells that the script counts before
legalization, and rec_ready slack is setup at the slow corner on
extracted wires.

=================================== ======== ============= ==========================================
Repair                              Cells    rec_ready     Outcome
=================================== ======== ============= ==========================================
Router's repair as in the base      13,143   not timed     12,359 cells sized down for area
No cell made smaller or moved       989      +0.615 ns     a clock leaf buffer pushed 0.48 um
Every base cell locked              245      -0.291 ns     hold delay cell on rec_ready kept
Cells on clock nets locked          871      +0.614 ns     recovery -0.68 ns at the record FIFO
Only the port cones may change      123      +0.573 ns     final
=================================== ======== ============= ==========================================

Before detailed routing the router's setup repair sizes every cell for
area as well as slack. With the register paths set false, every cell
off the port paths had slack to give, and 12,359 of them were sized
down. The hook ``tools/hooks/eco_repair.tcl`` now forbids sizing down
and cell moves. Sizing up still pushed neighbours aside inside the
repair, and sign-off's frozen check failed on one clock leaf buffer
moved by one site::

    fail clock_tree: 1 changes: clkbuf_leaf_479_clk_tap_output35937
      (was ... at 1481.76 1534.68 MX, is ... at 1481.28 1534.68 MX)

Locking every cell of the base cured that, but ``rec_ready`` then
missed by 0.29 ns, because the delay cell that holds its input
(``input69``, ``sg13g2_dlygate4sd3_1``, 0.77 ns) could not grow in
place. With only the cells on clock nets locked, the ports met, but
the first sign-off run of that layout found recovery short::

    fail recovery/func/slow_1p08V_125C: -0.68172 ns (at least 0),
      u_core_reset_sync.stage2$_DFF_PN0_/Q to
      u_record_fifo.read_pointer[2]$_DFFE_PN0P_/RESET_B;
      33 of 6930 endpoints miss, by 5.756 ns in all

The router's repair had buffered the reset tree against crosstalk, and
the false paths hid the cost from it. The script now sets every cell
and net outside the port cones dont_touch through the repair (664 cells
in the cones), and the reset tree is left as frozen.

3 Timing
========

The record and lane paths of the base and the revision, both under the
revision's budgets and on extracted wires with the corner factors of
sign-off (``make eco-timing``), are listed below. Setup is at the slow
corner and hold at the fast corner. The whole-design rows are the
flow's own timing.

================================== ============ ============ ================
Paths                              Base         Revision     Ends
================================== ============ ============ ================
Record outputs, setup              +1.440 ns    +0.810 ns    65
``rec_ready``, setup               -0.218 ns    +0.573 ns    131
Lanes, setup                       +1.568 ns    +1.568 ns    42
Record outputs, hold               +0.164 ns    +0.328 ns    65
``rec_ready``, hold                +0.258 ns    +0.182 ns    131
Lanes, hold                        +0.173 ns    +0.173 ns    42
Whole design, setup WNS            -0.22 ns     -0.23 ns
Whole design, setup TNS            -15.45 ns    -13.51 ns
Whole design, hold                 +0.11 ns     +0.10 ns
================================== ============ ============ ================

The base already misses the new ``rec_ready`` budget on 30 of its 131
ends, at its east pins. In the revision the worst record output runs
from ``u_record_output.out_data[53]`` through its output buffer, now
``sg13g2_buf_2``, about 2 mm to the north pin with 1.15 ns of slew
there. The record output register stays by the east edge, and no
register was moved. The lanes keep 1.57 ns at their new budget.

4 Disturbed cells
=================

``make eco-disturbed`` counts the cells of the revision's DEF against
the base's, fill aside, and fails above 3% of the base's cells or on
any changed macro. Its result is listed below.

================== ========
Count              Cells
================== ========
Base cells         157,374
Added              25
Removed            0
Resized            98
Moved              58
Disturbed          181
Share              0.12%
================== ========

Of the 58 moved cells, 57 were resized and then legalized: 39 record
output buffers, 12 cells of ``u_record_output`` and six buffers beside
them by the east edge, moved by 0.48 to 34 um. Such a cell counts once
as resized and once as moved, so the share is an upper bound. The check failed as it must on a copy of the DEF with every
twentieth cell moved by one site (5.62%) and on one cut short in its
component list (``make eco-disturbed-bad``). Sign-off's frozen check
gives the four counts, and the goal ``eco_disturbed_pct`` of the
revision's configuration holds their sum to 3% of its placed cells,
beside this check's share of the base's count.

5 Proof and sign-off
====================

The revision's routed netlist was proved equal to the base's routed
netlist by ``make eco-equivalence``: registers paired one to one, scan
included, no input held, the 12 macros compared at their pins
(exit 0, 5 s). A copy of the revision with its first ``and2`` turned
into an ``or2`` was found unequal (exit 1, ``make
eco-equivalence-bad``).

``signoff run signoff/bauru_cls_eco.toml --only equiv,frozen,slack``
then gave the results below, in both modes at the three corners, with
the base's routed netlist as ``files.synth``::

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  frozen       7 of 7 items passed, 241 s
            note: pins: frozen.except allows 66 changes
            note: pin_order: frozen.except allows 66 changes
    FAIL  slack        35 of 36 items passed, 654 s
            fail setup/func/slow_1p08V_125C: -0.25338 ns (at least 0),
            g_strip[2].u_strip.u_labeler.pass_active$_DFFE_PN0P_/Q to
            g_strip[2].u_strip.u_labeler.row_label[16][7]$_DFFE_PN1P_/D;
            111 of 40545 endpoints miss, by 9.549 ns in all

The frozen check's figures were 25 cells added, 0 removed, 98 resized,
58 moved and 267 nets rerouted, the same counts as section 4. The one
slack miss is the base's labeler path, which signoff/pending lists for
the base revision at -0.245 ns on 106 endpoints (9.08 ns). It lost 8 ps
and five endpoints to the rerouted neighbours, and no port path is
among its ends. Sign-off's own figures for the port paths are listed
below, setup at the slow corner and hold at the fast corner.

================================== ============ ============
Paths                              Setup        Hold
================================== ============ ============
Record outputs                     +1.068 ns    +0.343 ns
``rec_ready``                      +0.491 ns    +0.235 ns
Lanes                              +1.449 ns    +0.233 ns
Whole design                       -0.253 ns    +0.096 ns
================================== ============ ============

Two ``[[timing.port]]`` entries match each lane and record port in
functional mode: the locked limits' ``pix_*`` (2.6 ns), ``rec_ready``
(3.0 ns) and ``rec_*`` (3.0 ns) entries, and the revision's own entries
for the same names at 3.0, 3.5 and 3.5 ns, which come later and can
only tighten. The revision's entries bind, as listed below. The sdc
group (``--only sdc``, 1,279 s) passed in both modes and found every
tighter entry in use::

    pass input_delay/func: holds at 3 corners
    pass output_delay/func: holds at 3 corners
    pass unmatched: 0 tighter limits bind nothing

=============== ======= ============================================== ==========
Ports           Mode    Binding entry                                  Delay
=============== ======= ============================================== ==========
``pix_*``       func    revision's ``pix_*``, over the locked 2.6 ns   3.0 ns
``rec_ready``   func    revision's ``rec_ready``, over the locked 3.0  3.5 ns
``rec_data``,   func    revision's ``rec_*``, over the locked 3.0 ns   3.5 ns
``rec_valid``
``pix_*``       shift   revision's ``pix_*``                           3.0 ns
``rec_ready``   shift   revision's ``rec_ready``                       3.5 ns
``rec_data``,   shift   revision's ``rec_*``                           3.5 ns
``rec_valid``
APB, scan       both    as in the base                                 as base
=============== ======= ============================================== ==========

6 Layout groups
===============

The antenna, electrical, routing and clocks groups were run on the
same layout (``--only electrical,routing,antenna,clocks``). The first
three passed and clocks failed on clock pin slew at the typical corner::

    PASS  antenna      1 of 1 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 974 s
    PASS  routing      6 of 6 items passed, 1795 s
    FAIL  clocks       14 of 16 items passed, 1849 s
            fail slew/func/typ_1p20V_25C: 154.37 ps (at most 150),
            u_record_fifo.entry[0][2]$_DFFE_PP_/CLK; 4 of 19967 pins over

The base passed this check in its last whole run. The clock tree's
cells and sinks are unchanged (frozen check), and the wiring of the
worst pin's leaf net (``clknet_leaf_621_clk_tap_output35937``) is the
same in both DEFs, so the 4 ps most likely come from coupling to the
new record wires, which now cross the output stage to the north pins
beside the FIFO's clock leaves. That is not yet confirmed or cured. A rebuild of the revision after a comment change
gave a DEF and a netlist identical to the ones judged here.

7 On the closed base
====================

Sections 2 to 6 were run on the base of commit 5d78145, before the
RTL changes and the new clock tree of the closure
(runs/2026-12-23_closure.rst). The revision was then built again by
the same script on the closed base of sign-off run 4. Only one change
to the script was needed: on the smaller outline the output stage
reaches the notch, and the centred pin row ended 0.48 um past the last
pitch before it, so the row now moves west to end one pitch short of
the notch (1,517.76 to 2,172.96 um).

The port paths under the revision's constraints are listed below,
from ``make eco-timing`` (the flow's timing with the scaled SPEF),
setup at the slow corner and hold at the fast corner.

================================== ============ ============ ================
Paths                              Base         Revision     Ends
================================== ============ ============ ================
Record outputs, setup              +1.265 ns    +0.840 ns    65
``rec_ready``, setup               +0.788 ns    +0.625 ns    5
Lanes, setup                       +1.418 ns    +1.418 ns    42
Record outputs, hold               +0.144 ns    +0.296 ns    65
``rec_ready``, hold                +0.191 ns    +0.284 ns    5
Lanes, hold                        +0.175 ns    +0.172 ns    42
================================== ============ ============ ================

The disturbed cells are listed below, from ``make eco-disturbed``,
whose counts equal the frozen check's.

================== ========
Count              Cells
================== ========
Base cells         147,992
Added              6
Removed            0
Resized            83
Moved              59
Disturbed          148
Share              0.10%
================== ========

``make eco-equivalence`` proved the revision's routed netlist equal to
the base's (exit 0). The whole sign-off of the revision,
``signoff run signoff/bauru_cls_eco.toml -j 10 --record``, then passed
every check, DRC, LVS and drop included::

    PASS  frozen       7 of 7 items passed, 690 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 640 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.01993 hold_slack_ns=0.097897 ...
      power_mw=102.19 eco_disturbed_pct=0.10001
    SIGNOFF PASS bauru_cls_eco: 30 passed; not applicable: rebuilt,
      levels, faults, record

The clock slew miss of section 6 did not return on the closed base,
whose clock tree was built anew. The whole design's setup slack falls
from +0.091 ns in the base to +0.020 ns, on paths beside the rerouted
record nets. The hand-off views of the revision were built with
``make handoff REVISION=bauru_cls_eco``.

8 Not checked
=============

The scan shift and four-state runs were not repeated on the revision's
netlist, which the equivalence with the base's netlist covers only in
logic (scan outputs included, since the proof pairs the registers one
to one). The frozen check keeps no placement, since the repair moves a
few neighbours, and the disturbed check stands in for it. The cause of
the 4 ps clock slew miss on the earlier base was not confirmed.
