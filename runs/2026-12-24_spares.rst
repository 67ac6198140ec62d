.. ====================================================================
.. 2026-12-24_spares.rst
.. Spare cell clusters in the base revision
.. ====================================================================

==============================
Spare Cells, 2026-12-24
==============================

1 Placement
===========

``flow/spares.tcl`` places 149 clusters of 15 cells after placement
repair and before the last legalization, each cell fixed, named
``spare_*`` and held by ``dont_touch``. The implementation plan
(section 6.5) gives the mix, the tie-off and the grid. The count follows
from the distance rule, not from a share of the cells. A checkerboard
of 140 um over the L needs about 130 clusters, and the points moved off
macros, halos and capture bands, the three fence centres and six holes
found by sampling bring it to 149. That is 2,235 cells, 1.5% of the
placed cells, against about 1% that a share alone would give. About 100
clusters (1%) would need a pitch of 159 um, so that row places would
lie more than 150 um from any cluster.

2 First build and its miss
==========================

The first build with the spares, on the RTL and flow of release 1.0,
passed the sign-off slack group (setup +0.107 ns, recovery +0.370 ns,
hold +0.098 ns), and the electrical group failed on one net:

.. code-block:: text

   max slew  g_strip[0].u_strip._12171_  2.633 ns  limit 2.507 ns

The ECO stage had run no corner round, since setup met its margin, and
the routed repair fixes timing only. A corner round now also runs for a
slew or capacitance miss and starts with ``repair_design``
(``flow/eco.tcl``). The rehearsal build of release 1.1 passed the
electrical group (runs/2026-12-24_release_1_1.rst).

3 Checks
========

``make check-floorplan`` counts the clusters and their cells, checks
that every spare input is held by a tie cell of its own cluster and
every output is open, measures the largest distance from a row place to
a cluster centre and counts the clusters inside each fence. Its bad
case drops the clusters west of 1,100 um and leaves one spare input
open, and fails the distance, fence and tie rules. The clock report
counts the 149 spare flops apart and fails if a clock reaches one. The
specification's test section states that spares are not tested by
scan.

The check's results on the rehearsal build of release 1.1 are listed
below.

============================ ======================================
Check                        Result
============================ ======================================
Clusters and cells           149 clusters, 2,235 cells
Largest distance             147.0 um (limit 150 um)
Clusters in fences           14 output stage, 1 record output, 2 APB
Spare flops on a clock       none
============================ ======================================
