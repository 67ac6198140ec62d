.. ====================================================================
.. 2026-12-24_clock_insertion.rst
.. Clock insertion delay brought under 2.8 ns
.. ====================================================================

=====================================
Clock Insertion Delay, 2026-12-24
=====================================

1 Cause
=======

In release 1.0 the slow corner's insertion delay of ``clk`` was
2.964 ns against the limit of 3.0 ns, with a skew of 0.427 ns. The
taps of the trunk were balanced by ``clk_pad_*`` buffers in front of
the early taps, 40 of them in the routed base (5, 6, 10, 3, 5, 0, 5 and
6 on taps 0 to 7). The clock stage log of that layout showed why the
latest taps were late:

- The taps split the sinks by pin count, and a clock gate is one pin.
  The output stage's tap held over five times the registers of a
  strip's tap, and its tree came out 11 levels deep against 4 to 9.
- The tree builder set the root of each gated tree at the centre of its
  registers while the gate stayed by its enable logic. The output
  stage's counter gates drove up to 540 um to their roots themselves,
  with 0.35 to 0.6 ns of slew, and their registers came last in the
  die.

The late taps were therefore made faster, and the early taps then
needed fewer cells to meet them.

2 Attempts
==========

Each attempt was built from synthesis on the RTL of release 1.0 and
routed through the ECO stage. The figures come from ``make
clock-report`` on the routed database and from the sign-off slack
group on the same layout.

1. The taps split the sinks into groups of equal register count, a gate
   counting the registers behind it, and every gated tree's root is
   fixed beside its gate, so that the gate drives one short wire and the
   root the long one (``flow/cts.tcl``). Insertion fell to 2.644 ns and
   skew to 0.319 ns, with 9 balance cells. The macros were now clocked
   up to 0.11 ns after their read data capture flops, which took the
   worst macro read path to +0.08 ns.
2. Each macro's clock pins join a leaf of the free-running tree within
   300 um, or a cell of their own on that leaf's parent, timed with the
   macro on the trial net. The latest hookup that keeps the macro
   ``CTS_MACRO_ADVANCE`` (0.04 ns) ahead of its earliest capture flop is
   kept. The worst macro read path rose to +0.17 ns on the flow's
   parasitics.
3. Each balance cell takes the size of ``CTS_PAD_CELLS`` (buf_16, buf_8,
   buf_4) that brings its tap's mean arrival nearest the latest tap's.
   With buf_8 alone the taps' means ended up to 0.08 ns apart, and the
   labeler's row-label paths from one tap to the next held the worst
   setup slack (+0.092 ns at sign-off). With the sizes the worst
   sign-off setup slack was +0.156 ns, with 7 balance cells.

3 Result
========

The three changes were merged with the reset stages, the spare cells
and the revision field, and the base was built again from synthesis.
The table compares release 1.0 with that layout (``make clock-report``
on the layout of the rehearsal build of release 1.1, section 4 of
runs/2026-12-24_release_1_1.rst).

=============================== ================== =======================
Figure                          Release 1.0        Release 1.1
=============================== ================== =======================
Insertion delay, slow           2.964 ns           2.694 ns
Skew, slow                      0.427 ns           0.362 ns
Insertion delay, fast           1.27 ns            1.207 ns
Skew, fast                      0.18 ns            0.222 ns
Balance cells                   40 (all buf_8)     15 (11 buf_4, 4 buf_8)
=============================== ================== =======================

Both aims of the review (2.8 ns of insertion at most, 0.5 ns of skew at
every corner) are met. Fast-corner skew rose by 0.04 ns, since the
sized balance cells are set for the slow corner. The clock stage
balances on its own estimate before routing, in which taps 0 and 3
ended 0.045 ns past the latest tap's mean. The 149 spare flops have
their clock pins tied low and are counted apart by the report.
