.. ====================================================================
.. implementation.rst
.. Bauru-CLS implementation plan, floorplan and clocking
.. ====================================================================

==============================
Bauru-CLS Implementation
==============================

1 Design
========

Bauru-CLS is built as one flat block, ``bauru_cls``, in IHP SG13G2. It
holds six column strips with four SRAM macros each and an estimated
106,000 standard cells. The core clock ``clk`` runs at 156.25 MHz
(6.4 ns) and the APB clock ``apb_clk`` at 40 MHz. The outline is an L
whose north-east notch is left to the chip's bias DAC and temperature
monitor.

Each strip has a column of the core to itself. Its macro group stands
on the south or north edge of the column and its logic beside the
group, so that the strip's lane, logic and memories stay together. The
merger and record FIFO stand at the notch's inside corner, where both
the east record pins of the base revision and the north record pins of
the late change can be reached.

The main figures of the block are listed below. Every size and margin
in this document is derived from the targets and from the kit's LEF and
Liberty views, and section 9 lists the figures that a later run
replaces.

========================= ==========================================
Figure                    Value
========================= ==========================================
Core clock                156.25 MHz, 6.4 ns
APB clock                 40 MHz, 25 ns, asynchronous
Strips                    6 (``STRIPS``)
SRAM macros               24, 1.797 mm\ :sup:`2`
Standard cells            about 106,000, 2.25 mm\ :sup:`2` (estimate)
Scan flops                about 23,000 in 32 chains (estimate)
Core outline              3,680 um by 2,046 um less 1,225 um by 818 um
Utilization               62%
Clock insertion delay     at most 3.0 ns, skew at most 0.6 ns
Static drop               at most 1% per rail in the block, 3% in all
========================= ==========================================

2 Units and pipeline
====================

2.1 Strip
---------

Each strip k is the instance ``g_strip[k].u_strip``. Its lane reaches
it through two register stages at the top level
(``g_strip[k].u_lane_control`` and ``g_strip[k].u_lane_data``), so that
the lanes of the northern strips can cross the die. The strip holds the
five units below in a fixed pipeline.

==================== ================= ==================================================
Unit                 Instance          Function
==================== ================= ==================================================
Threshold front end  ``u_threshold``   registers the lane, compares each sample with
                                       ``THRESHOLD[k]``, counts row and column from
                                       ``pix_sof``, runs the closing pass after row 767
Raster labeler       ``u_labeler``     8-connected window (W, NW, N, NE), labels of the
                                       previous row in flops, allocates labels, issues
                                       moves and merges
Equivalence resolver ``u_resolver``    union-find over the label table, size, charge and
                                       bounding box in the accumulator table, closure
Pixel list           ``u_pixel_list``  one entry per stored pixel, linked per cluster,
                                       free list and join queue
Peak-and-split       ``u_peak_split``  chain walk into a 32-pixel scratch, peaks, steepest
                                       ascent, charge and centroid per peak, record queue
==================== ================= ==================================================

2.2 Top level
-------------

The units of the top level are listed below. Each strip's records pass
a two-entry register (``g_strip[k].u_record_skid``) on their way to the
merger.

=========================== ====================== ========== ==========================================
Unit                        Instance               Clock      Function
=========================== ====================== ========== ==========================================
Merger                      ``u_merger``           clk        round robin over the strips' record queues
Record FIFO                 ``u_record_fifo``      clk        16 records of 64 bits in flops
Output register             ``u_record_output``    clk        two entries by the record pins, so that
                                                              ``rec_ready`` reaches no further
APB completer               ``u_apb_regs``         apb_clk    APB3 completer, staging and held
                                                              configuration, ``STATUS``
Configuration and counters  ``u_config``           clk        core copy of the configuration, counters
                                                              and their snapshot
Core reset synchronizer     ``u_core_reset_sync``  clk        release of ``rst_n``
APB reset synchronizer      ``u_apb_reset_sync``   apb_clk    release of ``apb_rst_n``
=========================== ====================== ========== ==========================================

2.3 Memories
------------

Each strip has the four macros below, each behind a wrapper. Every macro
read is registered in flops beside the macro, so read data is used two
cycles after the address. The wrappers tie ``A_DLY`` and ``B_DLY`` to 1
and hold the BIST ports off. Instance names are relative to
``g_strip[k].u_strip``, and the macro inside each wrapper is
``u_macro``.

======================= ===================================== ============================== ================ =========================
Memory                  Macro                                 Wrapper instance               Port use         Accesses a cycle
======================= ===================================== ============================== ================ =========================
Label table, 256x16     ``RM_IHPSG13_2P_256x16_c2_bm_bist``   ``u_resolver.u_label_ram``     A read, B write  one read, one write
Accumulator, low half   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   ``u_resolver.u_acc_ram0``      A read, B write  one read, one write
Accumulator, high half  ``RM_IHPSG13_2P_256x32_c2_bm_bist``   ``u_resolver.u_acc_ram1``      A read, B write  one read, one write
Pixel list, 256x32      ``RM_IHPSG13_1P_256x32_c2_bm_bist``   ``u_pixel_list.u_pixel_ram``   one port         one, pixel writes first
======================= ===================================== ============================== ================ =========================

2.4 Labels
----------

Labels come from three banks of 85, chosen by row number modulo 3, and
are 8 bits wide (label 255 is not allocated). A run needs one active
pixel and is separated from the next run by at least one inactive
column, so a row of 134 columns holds at most 67 runs. A bank of 85
therefore never runs out. A label allocated in row r is allocated again
no earlier than row r + 3. A cluster that ends in the last columns of
row r closes while row r + 1 passes, and the resolver's 8-cycle pipeline
hands it on during row r + 2 at the latest, before its bank is used
again.

A cluster that continues into a new row moves to a label of that row's
bank, and its old root is linked to the new label. When two clusters
meet, one root is linked to the other. On every move or merge the
labeler replaces the old root in every stored row label that holds it,
and the resolver replaces it in every lookup in flight. Every stored
label is then a root, so one read of the label table for each run of the
previous row finds the cluster. Without the replacement, a cluster with
several legs in the previous row reads a label that is no longer a root
and is split or counted twice (the 13-pixel staircase of the merges
run). The replacement costs one 8-bit compare and select for each of
the 134 stored labels, about 2,500 cells a strip, which the first
synthesis counts.

The previous row's labels are looked up one cycle ahead of the window.
The label table's read-modify-write (registered read data, root compare,
forwarding of the last two writes, write-address select, back to the
table) takes one cycle, and so does the accumulator's, with the same
two-write forwarding. A second merge at the same pixel waits in a merge
queue, whose depth the resolver pipeline model proves. The lane never
stalls.

2.5 Pixel list and peak-and-split
---------------------------------

A pixel-list entry holds the sample (12 bits), the low five bits of the
lane column and of the row, and the link (8 bits), with 2 bits spare.
Positions are recovered against the cluster's bounding box. A cluster
that is split holds at most 32 pixels and therefore spans at most 32
columns and 32 rows, which five bits address. A new pixel is prepended
to its run's chain in one write. A merge joins two chains with a second
write, which waits in the join queue for a cycle without a pixel write,
and a cluster is handed on only once its joins are written. A cluster
stops storing pixels at 32, although its accumulator keeps counting.

Peak-and-split walks a closed cluster's chain into its 32-pixel scratch
at two cycles a link, because each address comes from the previous
registered read. It applies the total pixel order of the Bauru-CLS
Specification (section 2.3) both to find peaks and to assign pixels. An
oversize or dropped cluster gives its single record only in the strip
that owns the column of its bounding box's centre. A record that finds
the record queue full is dropped and counted, and the walk goes on, so
no chain is ever lost.

2.6 Sustained rate
------------------

The sustained rate follows from one sample a cycle, as derived below.

======================================= ============================== ====================
Quantity                                Derivation                     Value
======================================= ============================== ====================
Cycles a row                            134 samples                    134
Cycles a frame                          768 x 134                      102,912
Frame rate                              156.25 MHz / 102,912           1,518 frames/s
Own pixels a strip and frame            768 x 128                      98,304
Electrons a strip and frame             98,304 / 100                   983
Records a strip and row                 128 / 100                      1.28
Clusters closed a strip and row         134 / 100, halo included       1.34
Record bus load, six strips             6 x 983 / 102,912              5.7%
======================================= ============================== ====================

A strip closes the clusters of its halo columns too, whose peaks its
neighbour reports, so it closes about 1.34 clusters a row for 1.28
records. The six strips use 5.7% of the record bus, which leaves the
FIFO empty in normal operation.

2.7 Latency budget
------------------

A cluster of up to 25 pixels must yield all its records within 360
cycles of its last sample. A 25-pixel cluster can hold 18 strict local
maxima (a lattice of peaks joined by diagonal pixels), so division and
record build are budgeted per peak. The budget is given below.

============================================================= ======
Step                                                          Cycles
============================================================= ======
Lane register stages at the top level                         2
Closure, from the last pixel to the window one column beyond  136
Resolver pipeline and closure queue                           8
Chain walk, 25 links at two cycles a link                     50
Local maxima and steepest ascent                              40
Charge and moment sums                                        30
Centroid division and record build, 4 cycles for each of 18   72
Merger, FIFO and output register                              10
Total                                                         348
Margin against 360                                            12
============================================================= ======

The latency run includes the 18-peak lattice and prints
``FIGURE record_latency_cycles``.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, and two modes.
The mode names are those of the constraint files and the sign-off
configuration.

======= ======================================= ============================= ============================= ===========
Mode    ``clk``                                 ``apb_clk``                   Case analysis                 Use
======= ======================================= ============================= ============================= ===========
func    6.4 ns, uncertainty 0.2 ns setup,       25 ns, uncertainty 0.6 ns     ``scan_en`` = 0,              operation
        0.05 ns hold                            setup and hold                ``test_mode`` = 0
shift   40 ns (25 MHz)                          40 ns (25 MHz)                ``scan_en`` = 1,              scan shift
                                                                              ``test_mode`` = 1
======= ======================================= ============================= ============================= ===========

In shift mode the tester drives both clocks. Each scan chain holds flops
of one clock domain, so no lockup latch is needed.

3.2 Resets
----------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer of their own domain (``cls_reset_sync``).
Only control flops are reset. Datapath registers, the held
configuration and the snapshot set have no reset, so a reset of one
side can never present cleared or half-changed data as a transfer. In
``test_mode`` each synchronizer passes its reset pin straight through,
and the tester holds both resets released during shift, so that a chain
running through a synchronizer cannot reset its own domain.

The minimum length of each reset is set by the handshakes between the
domains. When a reset begins, its side's handshake registers and
synchronizers clear at once, and the far side must see the cleared
levels and answer before the near side is released. The steps are
counted in cycles of the slower clock, ``apb_clk``, which covers either
direction, since a ``clk`` cycle is shorter.

=================================================================== ==================
Step                                                                ``apb_clk`` cycles
=================================================================== ==================
Cleared level passes the far synchronizer, sampling phase included  3
Far handshake register answers                                      1
Answer passes the near synchronizer                                 3
Near handshake register settles                                     1
Minimum reset length                                                8 (200 ns)
=================================================================== ==================

The count takes the return crossing in full, although the near side's
synchronizer is held in reset during it. The margin covers an answer
that was already in flight when the reset began. Both clocks must run
during a reset. The length is the Bauru-CLS Specification's (section
3.3), and the resets run tests it alone, together and in mid-transfer.

3.3 Crossings
-------------

Every signal between the clocks is a two-flop synchronizer
(``cls_sync``) or data held stable under a synchronized four-phase
handshake, as listed below.

================================ ================ =========================================================
Signal                           Direction        Structure
================================ ================ =========================================================
Configuration request            apb_clk to clk   ``u_config.u_config_request_sync``
Configuration acknowledge        clk to apb_clk   ``u_apb_regs.u_config_ack_sync``
Configuration wanted             clk to apb_clk   ``u_apb_regs.u_config_wanted_sync``, raised after a
                                                  core reset
Held thresholds (72 bits)        apb_clk to clk   held while the request is high, no reset, captured on a
                                                  rising synchronized request
Snapshot request                 apb_clk to clk   ``u_config.u_snapshot_request_sync``
Snapshot acknowledge             clk to apb_clk   ``u_apb_regs.u_snapshot_ack_sync``
Snapshot set (1,868 bits)        clk to apb_clk   held from the copy on, read only while
                                                  ``SNAPSHOT_BUSY`` is 0, no reset
Core reset state                 clk to apb_clk   ``u_apb_regs.u_core_state_sync``, for
                                                  ``STATUS.CORE_RESET``
================================ ================ =========================================================

The APB side sends a configuration only after software has committed a
complete set, and each strip drops and counts frames until it has
captured one. Every crossing path is bounded by ``set_max_delay`` of
6.4 ns without clock latency, and its hold check is removed. One core
period is less than the two synchronizer cycles that the held data has
to settle on either side.

3.4 Clock tree
--------------

``clk`` enters on the south edge at 1,840 um, in the lane gap between
the macro groups of strips 3 and 4. A trunk of placed buffers runs north
through that gap to the middle of the die at (1,840, 1,023) and branches
to seven taps, one at the centre of each strip region and one in the
output stage. The tree builder builds below each tap with a fanout of at
most 8, which the kit's Liberty sets. The tree has about 23,000 sinks,
among them the 42 macro clock pins (seven a strip). A macro's clock pin
and its read-data capture flops share the tree down to its last level,
and the macros' clock pins see at most 0.2 ns of slew at the slow
corner. The port registers (lane registers, ``u_record_output`` and the APB registers)
are balanced to within 0.3 ns of their mean arrival, which the port
budgets assume.

The targets are an insertion delay of at most 3.0 ns and a skew of at
most 0.6 ns over all registers and macro clock pins. The farthest sink,
at the north-west corner of strip 0, is 1,840 + 2,046 = 3,886 um of
Manhattan wire from the pin, and about 2.9 mm of that lies before the
tap of strip 0 or strip 5. The trunk's delay per millimetre therefore
decides the insertion delay. The kit's slow-corner Liberty gives the
stage delays below, for the platform's clock wire (0.145 fF/um) and a
0.15 ns input slew.

==================== ======== =============== ============ ==============
Trunk buffer         Spacing  Delay a stage   Per mm       2.9 mm trunk
==================== ======== =============== ============ ==============
``sg13g2_buf_4``     200 um   0.22 ns         1.1 ns       3.2 ns
``sg13g2_buf_8``     400 um   0.20 ns         0.50 ns      1.5 ns
``sg13g2_buf_16``    600 um   0.19 ns         0.31 ns      0.9 ns
==================== ======== =============== ============ ==============

Wire resistance adds about 0.06 ns a stage at 600 um on Metal2 to
Metal4, and about 0.01 ns on Metal5. The trunk is therefore built of
``sg13g2_buf_16`` about every 600 um on Metal5, for about 1.0 ns. Below
each tap about 3,300 sinks need four levels at a fanout of 8, for about
1.2 ns with the distribution across the region. The estimate is about
2.3 ns of insertion delay at the slow corner. A trunk of small buffers
at a short spacing would exceed the target on its own.

``apb_clk`` has a small tree of its own by the west edge, for the APB
completer and its synchronizers.

4 Timing budgets
================

4.1 Macro read paths
--------------------

The slow corner (1.08 V, 125 C) with 5% OCV binds setup, and the macro
read is the tightest path in the block. The kit's slow Liberty gives the
clock-to-read-data delays below for 0.2 to 0.35 ns of clock slew and 10
to 34 fF of load. The capture flop (``sg13g2_sdfrbpq_1``) needs 0.30 to
0.36 ns of setup for the macro's own read-data slew at that load (0.08
to 0.15 ns) and clock slews of 0.1 to 0.2 ns. What is left after
0.2 ns of uncertainty is all there is for the read-data wire and for clock skew between the macro and its
capture flops.

============= ============== ============== ============== ==============
Macro         Clock to data  Derated 5%     Setup          Left
============= ============== ============== ============== ==============
Accumulator   5.35-5.44 ns   5.61-5.71 ns   0.30-0.36 ns   0.13-0.29 ns
Label table   5.17-5.26 ns   5.43-5.53 ns   0.30-0.36 ns   0.31-0.47 ns
Pixel list    5.22-5.31 ns   5.48-5.58 ns   0.30-0.36 ns   0.26-0.42 ns
============= ============== ============== ============== ==============

The capture flops therefore stand in the first rows by the macros' data
pins, and each read-data net is kept under 10 fF. The macros' clock
pins see at most 0.2 ns of slew. Under both limits the accumulator's
read data leaves with 0.08 ns of slew, the capture flop needs at most
0.33 ns of setup, and at least 0.25 ns is left. Where the stage after
a capture flop has the slack, the flop may be clocked one buffer later than its macro.

4.2 Label table loop and macro inputs
-------------------------------------

The label table loop runs from the registered read data through the
root compare, the forwarding of the last two writes and the write
address select, back to the table's B port, and needs about 3.5 to 4 ns
of its 6.4 ns.

The macros' address and data inputs need 0.85 to 1.04 ns of hold at the
slow corner and 0.34 to 0.40 ns at the fast corner, so the slow corner
binds hold. Each macro input gets about 0.8 ns of added delay, one or
two delay cells, which is about 200 inputs a strip and about 100 for an
accumulator pair. The pair's cells stand in its channel.

4.3 Ports
---------

Port budgets count from the mean clock arrival at the port registers.
Every input is driven by ``sg13g2_buf_4`` and every output sees 10 fF.
The time left inside the block is the period less the outside delay and
the setup uncertainty (for the pixel lanes, 6.4 - 2.6 - 0.2 = 3.6 ns).
The budgets before and after the late change are listed below.

=============== ========= ================== ============= ====================
Interface       Clock     Outside delay      Inside, base  Inside, late change
=============== ========= ================== ============= ====================
Pixel lanes     clk       2.6 ns (3.0 ns)    3.6 ns        3.2 ns
Record bus      clk       3.0 ns (3.5 ns)    3.2 ns        2.7 ns
``rec_ready``   clk       3.0 ns (3.5 ns)    3.2 ns        2.7 ns
APB3            apb_clk   11 ns              13.4 ns       13.4 ns
=============== ========= ================== ============= ====================

The lane registers stand at the top of their lane gap, about 530 um
from the pins. ``u_record_output`` stands by the record pins in either
revision, and ``rec_ready`` drives nothing but that register's control.

4.4 Paths across the die
------------------------

A path that crosses the die gets register stages in the RTL instead of
a timing exception. The stages are listed below.

==================================== ================================= ======
Path                                 Instances                         Stages
==================================== ================================= ======
Pixel lane to its strip              ``g_strip[k].u_lane_control``,    2
                                     ``g_strip[k].u_lane_data``
Configuration fan-out to the strips  ``g_strip[k].u_config_valid``,    2
                                     ``g_strip[k].u_config_threshold``
Counter events to ``u_config``       ``g_strip[k].u_event_pipe``,      2
                                     ``g_strip[k].u_list_free_pipe``
Records to the merger                ``g_strip[k].u_record_skid``      1
Accepted records to the counter      ``u_record_count_pipe``           3
==================================== ================================= ======

The only exceptions are the crossing bounds of section 3.3 and a bound
of 6.4 ns on the wires from ``rst_n`` and ``apb_rst_n`` to their
synchronizers, with their hold checks removed.

5 Size and outline
==================

5.1 Cell area
-------------

The cell area is derived from the register count, because scan flops
dominate it. The kit's LEF gives ``sg13g2_sdfrbpq_1`` as 16.80 um by
3.78 um, which is 63.50 um\ :sup:`2`. The estimate is listed below.

========================== ======== ======================= =====================
Cells                      Count    Area each               Area
========================== ======== ======================= =====================
Scan flops                 23,000   63.50 um\ :sup:`2`      1.461 mm\ :sup:`2`
Other cells                83,000   9.5 um\ :sup:`2` mean   0.789 mm\ :sup:`2`
Total                      106,000                          2.249 mm\ :sup:`2`
========================== ======== ======================= =====================

The relabelling of stored labels (section 2.4) and the macro input
delay cells (section 4.2) add about 16,000 cells that the estimate does
not hold yet.

5.2 Macro area
--------------

The macro sizes below are the SIZE lines of the kit's LEFs.

===================================== ========= ========= ========================= ====== =========================
Macro                                 Width     Height    Area                      Count  Area in the block
===================================== ========= ========= ========================= ====== =========================
``RM_IHPSG13_2P_256x16_c2_bm_bist``   419.95 um 136.97 um 57,521 um\ :sup:`2`       6      345,123 um\ :sup:`2`
``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.83 um 136.97 um 96,267 um\ :sup:`2`       12     1,155,200 um\ :sup:`2`
``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 um 118.78 um 49,488 um\ :sup:`2`       6      296,931 um\ :sup:`2`
Total                                                     299,542 um\ :sup:`2` a    24     1,797,254 um\ :sup:`2`
                                                          strip
===================================== ========= ========= ========================= ====== =========================

5.3 Outline
-----------

At 62% utilization the cells and macros need
(2.249 + 1.797) / 0.62 = 6.526 mm\ :sup:`2`. An L of aspect 1.8 to 1
less a notch of a third of its width and 40% of its height covers
1 - 0.4 / 3 = 0.867 of its bounding box. The height is therefore
(6.526 / (0.867 x 1.8))\ :sup:`1/2` = 2,045 um, rounded to 2,046 um,
and the width 1.8 x 2,045 = 3,682 um, rounded to four columns of 920 um
(3,680 um).

The notch is 0.4 x 2,046 = 818 um tall and a third of the width wide.
Its west edge is put at 2,455 um, which gives the output stage 615 um of
north edge and leaves a notch of 1,225 um by 818 um, from (2,455,
1,228) to (3,680, 2,046). The L then covers 3,680 x 2,046 - 1,225 x 818
= 6,527,230 um\ :sup:`2`, and the utilization is 62.0%. Outside the
macro groups and their halos (6 x 877 um x 551 um) the cells fill 62%
of the rest.

These numbers are recomputed from the measured cell area at the first
synthesis and fixed at RTL freeze. The die is the rectilinear L, which
``initialize_floorplan`` takes as a polygon. If a tool cannot handle
the polygon, the die becomes the bounding box with the notch blocked for
placement and routing on every layer. The LEF then gives the L by an
OVERLAP obstruction, so that the top level can still use the notch.

6 Floorplan
===========

6.1 Regions
-----------

The core is split into four columns of 920 um. The macros stand along
the south and north edges, and the logic fills the middle, so that each
strip's lane, logic and macros stay in one column. Each region below is
a soft guide for the cells of its instance, and the placer may let cells
spill into a neighbour's spare area.

=========================== ================ ================ ==================================================
Region                      x (um)           y (um)           Content
=========================== ================ ================ ==================================================
Strip 1                     0 to 920         0 to 1,023       macro group on the south edge, logic above it
Strip 3                     920 to 1,840     0 to 1,023       same
Strip 4                     1,840 to 2,760   0 to 1,228       same, up to the notch
Strip 5                     2,760 to 3,680   0 to 1,228       same, up to the notch
Strip 0                     0 to 920         1,023 to 2,046   macro group on the north edge, logic below it
Strip 2                     920 to 1,840     1,023 to 2,046   same
Output stage                1,840 to 2,455   1,228 to 2,046   ``u_merger`` and ``u_record_fifo`` at the notch's
                                                              inside corner, and ``u_config``
APB                         0 to 200         920 to 1,120     ``u_apb_regs`` and its synchronizers
Notch                       2,455 to 3,680   1,228 to 2,046   outside the block
=========================== ================ ================ ==================================================

The regions of strips 0 to 3 leave about 458,000 um\ :sup:`2` beside
their macro groups, about 63% of which a strip's estimated
0.29 mm\ :sup:`2` of cells fill. Strips 4 and 5 reach up to the notch
and fill about 45% of theirs. ``u_config`` holds about 3,700 flops (the
counters and their snapshot), about 0.27 mm\ :sup:`2` with its
incrementers. With the merger and the FIFO it fills about 73% of the
output stage, which may spill into the spare area of strip 4.
``u_record_output`` has a small guide of its own by the record pins. The
counter read multiplexer stands with the snapshot set, so that 32 bits
rather than 1,868 cross to the APB region.

6.2 Macro groups
----------------

A macro group holds one strip's four macros. The two accumulator macros
face each other across a channel that holds their read-data capture
flops, their write registers and their input delay cells. The label
table and the pixel list stand side by side, 20 um apart, back to back
with the accumulator pair and with their pins toward the strip's logic.
Every macro has its pins on one long edge, so the orientation decides
which way they face. The stack of a southern group is given below from
the core edge.

============================== =========== ========= =====================
Item                           Orientation Height    y (um)
============================== =========== ========= =====================
Accumulator macro              FS          136.97    0 to 136.97
Channel                                    100.00    136.97 to 236.97
Accumulator macro              N           136.97    236.97 to 373.94
Space between halos                        20.00     373.94 to 393.94
Label table and pixel list     FS          136.97    393.94 to 530.91
============================== =========== ========= =====================

A northern group is the same stack mirrored from the north edge, with N
and FS exchanged. The pixel list is 18.19 um shorter than the label
table and is aligned on its pin edge. The group is 419.95 + 20 +
416.64 = 856.59 um wide and 530.91 um tall. The accumulator pair is
702.83 um wide and stands at the group's east side, which leaves
153.76 um beside it (133.76 um clear of its halo) for the merge
arithmetic.

Each group is set flush with the south or north core edge and with the
east side of its column. The 63.41 um left on the west side of each
column is the gap through which the lanes pass, and it keeps groups of
neighbouring columns more than 40 um apart. Halos are 20 um on every
side but the channel side, which has 5 um. Macros are placed only in N
or FS, on the 0.005 um manufacturing grid. The floorplan script finds
each macro by instance name and places it by query from these numbers.

The channel leaves 90 um (23 rows) between the 5 um halos over the
pair's 702.83 um width. Its content of about 210 flops and 100 delay
cells fills about a quarter of it. The capture flops of the label table
and the pixel list fill the first two rows above their 20 um halo, 20 to
27.6 um from the pin edge. This keeps each read-data net under 10 fF,
the condition of section 4.1, although the pixel list's 32 capture flops
do not fit in the single row within 25 um.

6.3 Pins
--------

Pins are placed by edge and in strip order, as listed below.

============ ========================================= ====== ===========================================
Edge         Ports                                     Pins   Position
============ ========================================= ====== ===========================================
South        lanes 0 and 1                             28     gap at 0 to 63 um
South        lanes 2 and 3                             28     gap at 920 to 983 um
South        lane 4, ``clk``, ``rst_n``                16     gap at 1,840 to 1,903 um, ``clk`` at 1,840
South        lane 5                                    14     gap at 2,760 to 2,823 um
West         APB3, ``apb_clk``, ``apb_rst_n``          83     beside the APB region, 920 to 1,120 um
West         ``scan_en``, ``test_mode``, scan chains   66     below the APB pins
East         record bus (base)                         66     top 300 um below the notch, 928 to 1,228 um
North        record bus (late change)                  66     1,840 to 2,455 um, in the packer's order
============ ========================================= ====== ===========================================

Each lane has 14 pins (``pix_valid``, ``pix_sof`` and 12 data bits).
The densest group puts 28 pins in 63 um, a pitch of 2.25 um. The record
bus has 64 data pins, ``rec_valid`` and ``rec_ready``.

6.4 Record path and late change
-------------------------------

Records of strips 4 and 5 run west along the notch's south side to the
output stage, and the FIFO output runs east along the same side to
``u_record_output`` by the east pins, about 1.5 mm with repeaters and a
full cycle register to register. For the late change, the record pins
move to the north edge west of the notch (615 um for 66 pins, a pitch of
9.3 um) and ``u_record_output`` moves to them, about 1.4 mm from the
FIFO at the inside corner. The late change adds no flops, and the moved
output register, its repeaters and the lane repairs stay well under 3%
of the instances (about 3,200).

7 Power grid
============

7.1 Power estimate
------------------

The grid is sized from the estimate below, at the typical corner
(1.20 V, 25 C) and 156.25 MHz, with every macro port accessed in every
cycle. Macro energies are the read and write internal power of the
kit's typical Liberty (per access 14.2 and 18.5 pJ for the label table,
26.0 and 33.4 pJ for a 256x32 macro).

=============================== =========================================================== ==========
Part                            Basis                                                       Power
=============================== =========================================================== ==========
Flop clock pins                 23,000 flops, 0.022 pJ a cycle at ``CLK``                   79 mW
Clock network                   about 230 pF (2.9 fF of pin and 5 fF of wire a sink,        51 mW
                                plus 25% for buffers)
Logic                           106,000 nets, 0.1 transitions a cycle, 8 fJ each            14 mW
Macros                          185 pJ a strip and cycle                                    174 mW
Leakage                         Liberty                                                     under 0.1 mW
Total                                                                                       318 mW
=============================== =========================================================== ==========

The sustained workload accesses the macros in about 15% of cycles, for
about 170 mW in all. The densest spot is an accumulator macro at 9.3 mW
on 0.096 mm\ :sup:`2`, about 97 mW/mm\ :sup:`2`, against an average of
49 mW/mm\ :sup:`2`. The grid is sized for 100 mW/mm\ :sup:`2` everywhere.

7.2 Grid
--------

The grid's layers are listed below. Signals route on Metal1 to Metal5,
TopMetal1 carries only supply, and TopMetal2 is left to the top level.

=========== =========== ======== ================================== =======================================
Layer       Direction   Width    Pitch of each net                  Use
=========== =========== ======== ================================== =======================================
Metal1      horizontal  0.44 um  7.56 um (every row)                followpins on the cells' rails
Metal5      horizontal  5 um     200 um                             core straps joining the TopMetal1 straps
Metal5      horizontal  5 um     one strap over each supply band    over every macro, crossing its Metal4
                                 of a macro                         ``VDD!``, ``VDDARRAY!`` and ``VSS!``
TopMetal1   vertical    14 um    100 um, VDD and VSS 50 um apart    block supply pins
=========== =========== ======== ================================== =======================================

The macros' supply pins are Metal4 stripes across their height.
``VDD!`` covers the peripheral band (the first 47 um from the pin edge
of a 256x32 or 256x16 macro), ``VDDARRAY!`` the array band above it, and
``VSS!`` both. Each macro therefore gets two VDD straps, one over each
band, and two VSS straps. The macros obstruct only Metal1 to Metal4, so
the TopMetal1 straps pass over them.

Metal1 reaches TopMetal1 by a via stack at every crossing. The stack is
limited to four cuts on each of Via1 to Via4 (about 2 um) and two on
TopVia1, to spare the Metal2 to Metal4 tracks under the straps. The TopMetal1 straps cover 28% of the
area, which meets the layer's minimum density of 25% without fill.

7.3 Static drop
---------------

The block takes 1% of the 3% static drop limit (12 mV at 1.20 V) on each
rail, and the top level keeps 2% for its TopMetal2 grid, pads and
package. The block's drop is judged with feed points at the crossings of
its TopMetal1 straps with top-level TopMetal2 straps, assumed horizontal
and at most 150 um apart for each net (Bauru-CLS Integration Notes,
section 7). The kit's technology LEF gives 0.135 ohm a square for
Metal1, 0.103 for Metal5 and 0.021 for TopMetal1, 20 ohm a cut for Via1
to Via4 and 4 ohm for TopVia1. At 100 mW/mm\ :sup:`2` (83 nA/um\ :sup:`2`)
each path drops as follows, for a uniformly loaded line fed at both ends
(i r L\ :sup:`2` / 8).

============================================ ============================================= =========
Path                                         Derivation                                    Drop
============================================ ============================================= =========
TopMetal1 strap between TopMetal2 feeds      8.3 uA/um x 1.5 mohm/um x 150\ :sup:`2` / 8   0.04 mV
Metal1 rail between TopMetal1 straps         0.63 uA/um x 0.31 ohm/um x 100\ :sup:`2` / 8  0.24 mV
Via stack from Metal1 to TopMetal1           63 uA x 22 ohm                                1.39 mV
Total to a cell                                                                            1.7 mV
Metal5 strap over an accumulator macro       5.5 uA/um x 21 mohm/um x 100\ :sup:`2` / 8    0.14 mV
TopVia1 and Via4 to the macro's pins         0.55 mA x 0.08 ohm, 0.19 mA x 0.22 ohm        0.09 mV
============================================ ============================================= =========

The drop to a cell is about 1.7 mV, 0.14% of the supply, a seventh of
the block's share. The margin covers an error in the power estimate and
the current crowding at the macro groups. The currents stay far below
the technology LEF's limits (1 mA/um on Metal1, 0.4 mA a cut on Via1 to
Via4). The macros' internal drop is their own and is not counted.

8 Test
======

Every flop is a scan flop, ``sg13g2_sdfrbpq_1``. The flops are swapped
after the floorplan and stitched by location after the first global
placement, by a script in the flow. The 32 chains each hold flops of one
clock domain. The ``apb_clk`` domain has about 200 flops, which make one
chain, and the ``clk`` domain's 23,000 make 31 chains of about 740, none
longer than about 1,000. No chain ends on the first stage of a
synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper
``cls_clock_gate``, with the test enable on ``test_mode``, so every gate
is open in test mode. The reset synchronizers pass their reset pins
through in ``test_mode``. In shift mode the tester drives both clocks at
25 MHz and holds both resets released, so a full load takes about
1,000 cycles (40 us).

The 24 macros are not covered by scan. Their BIST ports are tied off,
and the logic that only drives macro inputs is observed through the
macros alone. The scan shift simulation through every chain runs on the
routed netlist.

9 Figures to be measured
========================

No figure in this document has been measured on a netlist or a layout
yet. The macro figures come from the kit's characterized Liberty views
at three corners and are not abstract models. The figures below are
replaced as the runs come in.

====================================== ==================================== ==========================================
Figure                                 Here                                 Replaced by
====================================== ==================================== ==========================================
Cell count and area                    106,000, 2.25 mm\ :sup:`2`           first synthesis
Flop count                             23,000                               first synthesis
Relabelling and delay cells            about 16,000 cells                   first synthesis
Outline                                3,680 um by 2,046 um                 first synthesis, fixed at RTL freeze
Region utilization                     45% to 73%                           first placement
Macro read margins                     0.13 to 0.47 ns, no wire             routed timing, per macro
Insertion delay                        about 2.3 ns                         clock tree report
Power                                  318 mW bound, 170 mW workload        sign-off power on the workload run
Static drop                            1.7 mV                               sign-off static drop on the routed block
====================================== ==================================== ==========================================
