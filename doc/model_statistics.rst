.. ====================================================================
.. model_statistics.rst
.. Reference model statistics of the sustained workload
.. ====================================================================

==============================
Bauru-CLS Model Statistics
==============================

1 Traffic
=========

The figures below come from the reference model running the sustained
workload of the Bauru-CLS Specification, section 2.8, as the workload
case builds it. Every strip gets 1,010 electrons a frame with their
peak in its own columns, which is 1.03 electrons per 100 own-column
pixels. Each electron is a single-peak footprint of 1 to 25 active
pixels inside a 5x5 box, with a mean of 9.0 pixels, a peak sample of
300 to 4,000 and threshold 20. No two electrons touch. A strip also
sees the parts of its neighbours' electrons that fall in its halo
columns, so it closes more clusters than it has electrons.

The queue figures rest on the following model of the strip.

- A cluster closes at cycle 134 (r + 1) + c + 1 of the frame, where r
  is its last row and c the last column of its rightmost run in that
  row. Row 767 closes in the closing pass by the same rule.
- Peak-and-split serves one closed cluster at a time in closing order.
  A cluster of n stored pixels and p peaks takes 2n + 2n + 4p + 10
  cycles, so the walk of one cluster never overlaps the split of the
  one before.
- A pixel-list entry is live from the cycle of its sample to the end of
  its cluster's service. A cluster stores at most 32 pixels.
- The closure queue depth is the number of closed clusters waiting for
  peak-and-split, not counting the one in service.

Every figure in this document is printed by the following command,
which takes about a minute at three strips.

.. code-block:: sh

   python3 model/gen_cases.py --statistics

2 Clusters and closures
=======================

The cluster and closure figures of frame 0 of the workload case, over
all three strips, are listed below.

=========================================== ==============
Figure                                      Value
=========================================== ==============
Electrons a strip                           1,010
Clusters a strip, halo clusters included    1,031 to 1,070
Mean cluster size                           8.95 pixels
Mean interval between closures of a strip   97.8 cycles
99th percentile of that interval            405 cycles
=========================================== ==============

The cluster sizes are distributed as follows.

============ ========
Pixels       Clusters
============ ========
1            9.8 %
2 to 4       23.4 %
5 to 9       27.1 %
10 to 16     23.5 %
17 to 25     16.2 %
over 25      0.0 %
============ ========

3 Peak-and-split and the closure queue
======================================

The queue figures of the same frame are listed below.

============================================== ==============
Figure                                         Value
============================================== ==============
Mean service time                              49.8 cycles
Longest service time                           114 cycles
Peak-and-split utilization                     50.8 %
Mean wait in the closure queue                 26.4 cycles
Longest wait in the closure queue              281 cycles
Longest time from last pixel to service end    480 cycles
Last sample of the frame to last service end   260 cycles
Closure queue depth, 99.99th percentile        5
Closure queue depth, maximum                   6
============================================== ==============

The deepest closure queue of each of 32 frames of the same traffic
(seeds 101 to 132, of which seed 101 is the workload case) is
distributed as follows.

=============== ======
Maximum depth   Frames
=============== ======
4               1
5               14
6               16
7               1
=============== ======

The exact frame of the backpressure case, which is the same traffic
from seed 304, reaches a depth of 8.

Peak-and-split is busy for about half of the frame, so the walk of the
next cluster does not need to overlap the split of the current one. The
closure queue, however, must hold at least 8 waiting closures besides
the one in service, and that leaves no margin at all. A queue of 12 is
advised. Bursts come from runs of large clusters that close within a
few rows of each other, and a cluster may then wait up to 281 cycles.
Under the sustained workload a record can therefore leave more than 360
cycles after its last pixel. The 360-cycle bound of section 2.8 of the
specification is stated for isolated clusters only, and the last
service of a frame ends 260 cycles after its last sample.

4 Pixel list
============

Under the sustained workload at most 164 of the 256 entries are live in
any of the 32 frames (117 in the workload case itself), which leaves 92
entries for joins that wait in the join queue and for variation between
frames.

5 Stress traffic of 5x5 electrons
=================================

The 5x5 stress traffic places 983 electrons of 25 pixels a strip at
random positions, with overlapping samples summed, as frame 0 of the
stress5x5 case. Its figures are listed below. Clusters are counted once,
in the strip that owns the centre of their bounding box.

============================================== ==============
Figure                                         Value
============================================== ==============
Clusters                                       1,558
Oversize clusters (over 32 pixels)             648 (41.6 %)
Electrons inside oversize clusters             2,018 (68.4 %)
Peak-and-split utilization                     64.8 %
Closure queue depth, maximum                   5
Pixel-list peak occupancy, unlimited list      295
============================================== ==============

At this rate the 5x5 electrons cover a quarter of the pixels, so most of
them join into clusters too large to split. The pixel list would need
295 entries even with the 32-pixel limit per cluster, so pixels are
dropped and counted, as the specification states for this traffic.

6 Limits of these figures
=========================

The model's queue leaves out the resolver pipeline, the join queue, the
merger and the record FIFO, and it assumes ``rec_ready`` high. Its
service times are the budget above and not those of the RTL. The
32-pixel limit is applied to the first 32 pixels of a cluster in raster
order, which undercounts the entries of a cluster that grows from many
separate parts before they merge. This matters only for clusters over
32 pixels, which the sustained workload does not contain. The figures
come from 32 frames of traffic at most, so a rarer burst can exceed
them. They were not compared with the RTL.
