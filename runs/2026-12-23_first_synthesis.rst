.. ====================================================================
.. 2026-12-23_first_synthesis.rst
.. First synthesis and the choice of STRIPS
.. ====================================================================

==========================================
Run record: first synthesis, STRIPS chosen
==========================================

1 Run
=====

The full RTL at commit 119b7e3 plus the top level was synthesized at the
slow corner (1.08 V, 125 C) against the functional constraints at
6.4 ns, once with ``STRIPS`` = 6 and once with ``STRIPS`` = 3, with plain
flops (the scan swap comes after the floorplan) and no clock gating. The
synthesis command is in ``tools/``. The figures below are the synthesis
tool's own count and its timing estimate before placement.

The two runs gave these figures.

========= ========= ========= ============== ===================
STRIPS    Cells     Registers Area (mm2)     Estimated slack (ns)
========= ========= ========= ============== ===================
6         258,844   38,184    5.749          -0.32
3         131,548   19,720    2.900           0.004
========= ========= ========= ============== ===================

The area includes the macros (299,542 um2 a strip). At three strips the
cell area is 2.001 mm2, of which 0.956 mm2 is 19,523 flops of
``sg13g2_dfrbpq_1``.

2 Diagnosis
===========

A strip synthesizes to about 42,000 cells, against about 17,000 in the
plan. Two parts account for most of the difference. The labeler's
replacement of an old root in every previous-row entry on each move or
merge (the fix for the second review's first case) costs about 9,600
cells a strip in comparators and selectors. Peak-and-split keeps 32
scratch slots with their own comparators and costs about 13,000 cells a
strip.

The worst path at both sizes runs through the labeler's row labels,
from one entry through the replacement compare into another entry.

3 Decision
==========

``STRIPS`` is set to 3, the value in the range 3 to 6 whose count comes
nearest to the planned 106,000 cells. Six strips would give about
259,000 cells, beyond the 150,000 that the sign-off machine holds at
this node. The planned size in the specification is corrected to
about 132,000 synthesized cells at three strips, and the floorplan is
redrawn for three strips.
