.. ====================================================================
.. 2026-12-24_reset_release.rst
.. Core reset released through a stage in each region
.. ====================================================================

====================================
Core Reset Release, 2026-12-24
====================================

1 Cause
=======

In release 1.0 the worst slack of both revisions was recovery at the
slow corner, +0.091 ns in the base. The path ran from
``u_core_reset_sync.stage2`` through the test bypass multiplexer and 34
buffers that repair had grown (``load_slew``, ``fanout`` and
``rebuffer``), 5.2 ns from the synchronizer's output, to
``g_strip[2].u_strip.u_labeler.row_label[84][5]``. One synchronizer fed
the reset pins of the core's registers across the whole die.

2 Fix
=====

The synchronized core reset now passes one register
(``cls_reset_stage``) in each region before it reaches the region's
flops. Assertion stays asynchronous, since every stage is reset
together with the synchronizer, and every region leaves reset at the
same ``clk`` edge, the third after ``rst_n`` rises. In ``test_mode``
each stage is passed by, as the synchronizer is. The specification
(section 3.3) gives the new release edges and the minimum reset length
of 8 ``apb_clk`` cycles, and the bench's resets run follows it.

Two versions were built on the same flow:

1. One stage for each strip, the output stage and the record output
   register. At placement, with ideal clocks, a strip's release net
   still had a tree of 20 buffers in series to the labeler, and the
   worst recovery slack was 0.91 ns against 1.20 ns from the single
   synchronizer at the same stage.
2. One stage for each of the five units of a strip, one for each
   strip's lane, event and record pipes, and separate stages for the
   output stage, the core configuration and the record output
   register, 21 in all, so that no release net spans more than one
   unit. This version was kept.

3 Result
========

The RTL change is the reason for the third freeze
(runs/2026-12-23_rtl_freeze.rst, section 4). The figures after the fix
come from the rehearsal build of release 1.1 (section 4 of
runs/2026-12-24_release_1_1.rst).

================================== ==================== ====================
Figure, slow corner                Release 1.0          Release 1.1
================================== ==================== ====================
Worst recovery slack               +0.091 ns            +0.911 ns
Buffers on the worst recovery path 34 (5.2 ns)          19 (4.5 ns)
Worst data setup slack             +0.110 ns            +0.112 ns
================================== ==================== ====================

The aim of 1 ns of recovery slack is missed by 0.09 ns. The worst
recovery path now runs from the strip 1 pixel list's stage
(``g_strip[1].u_strip.u_pixel_list_reset.released``) to
``g_strip[1].u_strip.u_pixel_list.list_free[3]``, through the stage's
test bypass multiplexer and a chain of
``load_slew`` and ``rebuffer`` buffers, most of them sg13g2_buf_2, that
repair built on the unit's release net (13 of the 19 are sg13g2_buf_2).
The stage flop is also clocked 0.28 ns later than this load, from a
different tap. A planned buffer tree for each release net, as the clock
has, would shorten that chain and was not built. The recovery paths are
no longer the block's worst slack: that is setup at +0.112 ns.
