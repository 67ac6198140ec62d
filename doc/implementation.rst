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
holds three column strips (``STRIPS`` = 3, tile columns 0 to 383) with
four SRAM macros each, 12 in all. The core clock ``clk`` runs at
156.25 MHz (6.4 ns) and the APB clock ``apb_clk`` at 40 MHz. The outline
is an L whose north-east notch is left to the chip's bias DAC and
temperature monitor.

Each strip has a column of the core to itself. Its macro group stands
on the south edge of the column and its logic above the group, so that
the strip's lane, logic and memories stay together. The merger, record
FIFO and configuration block stand at the notch's inside corner, and
the record output register stands by the east record pins.

The main figures of the block are listed below. Sizes and margins are
derived from the targets and from the kit's LEF and Liberty views.
Figures marked as measured come from the rehearsal build of release 1.1
(runs/2026-12-24_release_1_1.rst, section 4), which built the base from
synthesis and signed it off, and section 9 sets them against the
estimates of the plan.

========================= ==========================================
Figure                    Value
========================= ==========================================
Core clock                156.25 MHz, 6.4 ns
APB clock                 40 MHz, 25 ns, asynchronous
Strips                    3 (``STRIPS``)
SRAM macros               12, 0.899 mm\ :sup:`2`
Standard cells            132,272 synthesized, 162,059 placed
                          without fill (measured, sign-off of
                          release 1.6)
Planned size              212,000 cells, so the size check allows
                          318,000 synthesized cells (1.5 times)
Registers                 21,893 scan flops in 32 chains, 19,417
                          behind 552 clock gates (measured)
Core outline              L of three columns, section 5.3
Utilization over the L    62% planned, 67.6% placed (measured,
                          floorplan check of release 1.6)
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
each lane can reach past its macro group to the strip's logic. The
strip holds the five units below in a fixed pipeline.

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
Region reset stages         ``u_*_reset`` and the  clk        registered release of the core reset for
                            strips' ``*_reset``               each region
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
again. A cut frame's row and the row above it can hold live labels of
bank 0, which the next frame's row 0 allocates, so after a frame error
no frame is accepted until the cut frame's closing pass has ended.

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
synthesis counts. Entries 0 and 1 and the NW register, which the window
reads, take each replacement in its own cycle. Entries 2 to 133 take it
one cycle later from eight registered copies of the relabel, so that no
net fans out to all 134 entries and the compare is not in series with
the label decision (Bauru-CLS Specification, section 5). The copies add
137 flops a strip.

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
The resolver's count reaches the labeler as a one-cycle feedback, which
sets a fed mark of its label (255 flops a strip in three clock-gated
banks, each cleared at the first pixel of a row of its bank). A run
that folds a marked label stores nothing from that pixel on, and its
own label takes a fold mark (85 flops for the row in progress), which a
later run of the row that keeps the label obeys. The three window labels
carry their marks in registers that move with the row register, so only
the label entering the window at entry 2 is looked up, which keeps the
marks' wiring local.

Peak-and-split walks a closed cluster's chain into its 32-pixel scratch
at two cycles a link, because each address comes from the previous
registered read. It applies the total pixel order of the Bauru-CLS
Specification (section 2.3) both to find peaks and to assign pixels. An
oversize or dropped cluster gives its single record in a strip when the
centre of its bounding box, as that strip sees it, lies in the strip's
own columns (Bauru-CLS Specification, section 2.4). A record that finds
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
Record bus load, three strips           3 x 983 / 102,912              2.9%
======================================= ============================== ====================

A strip closes the clusters of its halo columns too, whose peaks its
neighbour reports, so it closes about 1.34 clusters a row for 1.28
records. The three strips use 2.9% of the record bus, which leaves the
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
The core's synchronized reset then passes one register
(``cls_reset_stage``) in each region before it reaches the region's
flops. There are 21 such stages: one for each of the threshold,
labeler, resolver, pixel list and peak-and-split units of each strip,
one for the lane, event and record pipes of each strip, and one each
for the output stage, the core configuration and the record output
register. Each stage is reset together with the
synchronizer, so every region enters reset at once and leaves it in the
same ``clk`` cycle, one cycle after the synchronizer. The recovery paths
then start at a flop that the placer sets among its loads, in place of
one synchronizer whose tree crossed the die. In ``test_mode`` each stage
is passed by, as the synchronizer is.

Each release net with more than eight loads, 20 of the 21, gets a
planned buffer tree in the placement stage, ahead of repair
(``flow/reset_tree.tcl``), as the clock has. Its loads are split by
place into groups of at most eight, the Liberty fanout limit, each
group is driven by a buffer at its centre, and those buffers are
grouped the same way, level by level, up to one root. Leaves are
``sg13g2_buf_4``, inner levels ``sg13g2_buf_8`` and the root
``sg13g2_buf_16``. The tree's cells and nets are ``dont_touch``, so
that later repair keeps them, and only the net from the stage's test
multiplexer to the root is left to repair. Repair alone buffers such a
net as a chain, each buffer driving seven loads and the next buffer,
so that its depth grows with the load count. A strip's labeler net,
about 1,800 loads, has 260 tree buffers in four levels, the core
configuration's 967 loads 140 in four, and each smaller net two or
three levels. The aim is at least 1 ns of recovery slack at the slow
corner in every revision, which ``make recovery-aim`` checks on each
sign-off report. In release 1.6's run the worst recovery slack of the
base at the slow corner is +2.470 ns, on the path from ``rst_n`` to the
core synchronizer; from the synchronizer to a stage it is +3.446 ns,
and from a stage to its region +3.570 ns (strip 1's resolver), against
+0.657 ns through a labeler's chain in release 1.4.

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
Held thresholds (36 bits)        apb_clk to clk   held while the request is high, no reset, captured on a
                                                  rising synchronized request
Snapshot request                 apb_clk to clk   ``u_config.u_snapshot_request_sync``
Snapshot acknowledge             clk to apb_clk   ``u_apb_regs.u_snapshot_ack_sync``
Snapshot set (950 bits)          clk to apb_clk   held from the copy on, read only while
                                                  ``SNAPSHOT_BUSY`` is 0, no reset
Core reset state                 clk to apb_clk   ``u_apb_regs.u_core_state_sync``, for
                                                  ``STATUS.CORE_RESET``
================================ ================ =========================================================

The widths are those of the block as built, with ``STRIPS`` = 3: 12
threshold bits a strip, and a snapshot of nine 32-bit event counters
and two 9-bit list counts a strip and the 32-bit ``RECORDS_OUT``.

The APB side sends a configuration only after software has committed a
complete set, and each strip drops and counts frames until it has
captured one. Every crossing path is bounded by ``set_max_delay`` of
6.4 ns without clock latency, and its hold check is removed. One core
period is less than the two synchronizer cycles that the held data has
to settle on either side.

A configuration transfer or a snapshot holds ``STATUS.CONFIG_BUSY`` or
``STATUS.SNAPSHOT_BUSY`` for one whole four-phase handshake. Its
longest time is counted below as the minimum reset length is (section
3.2), in ``apb_clk`` cycles from the edge at which the request register
rises, which is the edge at which ``apb_ready`` rises for the write to
``CTRL``. Each step in the core counts as a whole ``apb_clk`` cycle. The
core answers at the first ``clk`` edge after its synchronizer shows the
request, because it captures the whole held set, or copies every
counter, at that one edge. A resend after a core reset runs the same
handshake.

=============================================================== ==================
Step                                                            ``apb_clk`` cycles
=============================================================== ==================
Request passes the core's synchronizer, sampling phase included 3
Core captures or copies, and raises the acknowledge             1
Acknowledge passes the APB side's synchronizer                  3
Request register falls                                          1
Falling request passes the core's synchronizer                  3
Core lowers the acknowledge                                     1
Falling acknowledge passes the APB side's synchronizer          3
Longest time to a busy bit of 0                                 15
=============================================================== ==================

The busy bit is the OR of the request register and the synchronized
acknowledge, so it falls at the edge that ends the last step, and a
``STATUS`` read whose access phase begins at that edge reads 0. The
count holds while the core stays out of reset, because a core reset
stops the core's side of the handshake until the core leaves reset.

3.4 Clock tree
--------------

``clk`` enters on the south edge in the lane gap of column 1, east of
lane 1's pins (section 6.3). Its sinks on the pin's net (registers
and clock gates) are halved by place three times, each time across the
longer side of their box, into eight groups of equal register count. A
clock gate counts the registers behind it, because the tree builder
takes those as the sinks of its tap. Counted by pins, the output
stage's tap held over five times the registers of a strip's tap in
release 1.0, and its tree came out 11 levels deep against 4 to 9. Each
group gets a tap (``sg13g2_buf_16``) at its centre, or at the nearest
free site outside a region. The read data capture flops of a macro, or the
gates in front of them, stay in one group, so that the macro and its
capture flops share a tap.

A trunk of ``sg13g2_buf_16`` runs from the pin through the lane gap to
a hub, which stands where its farthest tap is nearest. From the hub,
eight branches reach the taps. Every branch has the same number of
buffers and the length of the longest branch, cut into equal steps, so
that every tap is reached through the same cells with about the same
wire per stage. A tap nearer the hub is reached by way of a turning
point. Turning points and buffer places are chosen so that no trunk
wire runs over a macro, where the lower layers are blocked, and no
trunk buffer stands in a region, whose rows are closed to other cells.
Every branch has two buffers and the tap. The trunk's cells in the
routed base of the rehearsal build of release 1.1 are listed below by
stage from the pin, the taps being stage 6.

.. include:: generated/clock_trunk.rst

The tree builder builds below each tap, with a fanout of at most 8,
which the kit's Liberty sets. The nets behind the 357 clock gates get
their trees first, and the taps' trees are built afterwards. The root
of each gated tree is then set beside its gate, so that the gate drives
one short wire and the root the long one. In release 1.0 the builder
left the roots at the centre of their registers, and the output
stage's counter gates drove up to 540 um themselves. The builder then
counts the time behind each gate and balances the gated
registers against the rest of their tap. Tree cells whose loads all lie
in one region (the output stage, the record output, the APB completer
and the macro bands) are moved into that region, at the centre of their
loads. The builder leaves them outside, since the regions are closed to
its cells, and the output stage's leaf wires reached 413 um (Run record:
clock tree with matched trunk stages, section 2).

The builder picks the depth of each tap's tree, and a tap whose gated
registers sit behind deep gated trees comes out later than the others.
Each tap whose sinks arrive early on average therefore gets cells
between the tap and its tree, one at a time, as long as that brings its
mean nearer that of the latest tap. Each cell takes the size of
``sg13g2_buf_16``, ``sg13g2_buf_8`` or ``sg13g2_buf_4`` that brings the
mean nearest. With one size the taps' means ended up to 0.08 ns apart,
and the labeler paths that cross from one tap to the next lost that
much. The taps of the routed base of the rehearsal build are listed
below with these balance cells (``clk_pad_*``, 11 of ``sg13g2_buf_4``
and 4 of ``sg13g2_buf_8``) and with the sinks that each one clocks,
through its gates, which are registers and macro clock pins. The clock
tree stage's log gives each tap's mean arrival after its balance cells
on placement wires, 2.614 to 2.686 ns against 2.640 ns for the latest
tap without them.

.. include:: generated/clock_taps.rst

The tree has 20,715 sinks, which are 20,694 registers and the 21 macro
clock pins (seven a strip, two on the label table, two on each
accumulator macro and one on the pixel list). The 149 spare flops have
their clock pins tied low and are not sinks. The builder gives macro
clock pins a shallower tree of their own, which clocked the label
tables 0.2 to 0.4 ns before their strip. The macro clock pins are
therefore taken off the clock net before the tree is built. Afterwards
each macro's pins are tried on the latest nets of the free-running
tree whose driver stands within 300 um of the macro (450 um from release
1.3, ``CTS_MACRO_REACH``, since the free-running tree lost most of the
labeler's and pixel list's leaves to gates), either on the net
itself where its fanout allows and its driver is ``sg13g2_buf_8``
(``CTS_MACRO_CELL``), or through an ``sg13g2_buf_8`` of their own
beside the net's driver, on the same parent net. A leaf of a weaker
cell gave one pixel memory 0.36 ns of clock slew once routed and a
clock 0.32 ns later than the placement estimate, which also lengthens
the macro's clock-to-output time. A macro that no net reaches late
enough, more than 0.1 ns (``CTS_MACRO_SPREAD``) beyond the advance
ahead of its capture flops, is set back by cells of ``CTS_PAD_CELLS``
between its net and its pins, one at a time, as the taps are balanced.
Each trial is timed with the macro on it, because the macro's own wire and
pins slowed a net by up to 0.1 ns. The latest trial that keeps the
macro 0.04 ns (``CTS_MACRO_ADVANCE``) ahead of its earliest capture flop
is kept, because routing delayed the macros by that much on average
against their capture flops, and the read path has no other margin. A
macro is never clocked by a gated net. In the rehearsal build the
clock tree stage's log, on placement wires at the slow corner, gives
all 12 macros clocked 0.039 to 0.156 ns before their earliest capture
flop. Seven of them (the four of strip 2 and both accumulators and the
pixel list of strip 0) have a cell of their own, and the other five
join a net of the tree. The macros' clock pins must see at most 0.2 ns
of slew at the slow corner. The port registers (lane
registers, ``u_record_output`` and the APB registers) are timed
against their mean arrival, which the port budgets assume.

The targets are an insertion delay of at most 3.0 ns and a skew of at
most 0.6 ns over all registers and macro clock pins. Below them the
tree aims at 2.8 ns of insertion delay and 0.5 ns of skew at every
corner, which leaves margin under the limits. Every tap lies
about 2.5 mm of trunk wire from the pin (0.9 mm to the hub and 1.6 mm
of branch), so the trunk's delay per millimetre sets much of the
insertion delay. The kit's slow-corner
Liberty gives the stage delays below, for the platform's clock wire
(0.145 fF/um) and a 0.15 ns input slew.

==================== ======== =============== ============ ==============
Trunk buffer         Spacing  Delay a stage   Per mm       2.5 mm trunk
==================== ======== =============== ============ ==============
``sg13g2_buf_4``     200 um   0.22 ns         1.1 ns       2.8 ns
``sg13g2_buf_8``     400 um   0.20 ns         0.50 ns      1.3 ns
``sg13g2_buf_16``    600 um   0.19 ns         0.32 ns      0.8 ns
==================== ======== =============== ============ ==============

The trunk is therefore built of ``sg13g2_buf_16`` with one buffer at
most every 600 um, which gives steps of 546 um in the rehearsal build.
The clock tree report (``make clock-report``) measures the routed tree
with extracted wires and without derates. Its figures on the routed
base of the rehearsal build of release 1.1 are listed below.

======== ================== ======== ============================================
Corner   Insertion delay    Skew     Earliest and latest sinks
======== ================== ======== ============================================
slow     2.333 to 2.694 ns  0.362 ns clock pin B of ``u_label_ram`` in strip 2,
                                     the labeler's ``row_label[128]`` in strip 2
fast     0.985 to 1.207 ns  0.222 ns clock pin B of ``u_label_ram`` in strip 2,
                                     the resolver's ``acc_older_data`` in strip 0
======== ================== ======== ============================================

Both targets are met at both corners (runs/2026-12-24_release_1_1.rst,
section 4). Release 1.0 had 2.96 ns of insertion and 0.43 ns of skew
at the slow corner, with 40 balance cells of ``sg13g2_buf_8``.

Routed wires can leave one branch of the tree later than the
placement estimate gave. In release 1.5 an ``sg13g2_buf_2`` of the tree
with 0.255 ns of output slew held 37 registers of strip 1 at up to
2.846 ns, 0.1 ns after the next tap's latest. The last round of the
routed ECO therefore reads the latest sink at the slow corner without
derates. While it is later than 40 ps ahead of the insertion aim
(``ECO_CLOCK_HAND``), the tree cell with the slowest output on its way
up to the tap takes the smallest larger size of ``CTS_BUF_LIST`` that
brings the sink there. The trunk, taps, balance and macro cells and the
roots of the gated trees keep their size. ``make clock-aim`` checks the
clock report of each corner against both aims.

``apb_clk`` has a small tree of its own by the west edge, for the APB
completer and its synchronizers, with the five APB clock gates balanced
in the same way. Its 128 sinks see 0.726 to 0.776 ns at the slow corner
in the same report.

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

The lane registers have no fence. In the routed base of the rehearsal
build both of their stages stand within 880 um north of their pins. ``u_record_output``
stands by the record pins in either revision, and ``rec_ready`` drives
nothing but that register's control.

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
3.78 um, which is 63.50 um\ :sup:`2`. The plan's estimate, made for six
strips, is listed below.

========================== ======== ======================= =====================
Cells                      Count    Area each               Area
========================== ======== ======================= =====================
Scan flops                 23,000   63.50 um\ :sup:`2`      1.461 mm\ :sup:`2`
Other cells                83,000   9.5 um\ :sup:`2` mean   0.789 mm\ :sup:`2`
Total                      106,000                          2.249 mm\ :sup:`2`
========================== ======== ======================= =====================

The relabelling of stored labels (section 2.4) and the macro input
delay cells (section 4.2) add about 16,000 cells that the estimate does
not hold. At three strips the synthesized netlist of the rehearsal
build of release 1.1 has 120,646 standard cells beside its 12 macros
and 20,822 registers, which take 2,237,910 um\ :sup:`2` with every flop
counted at its scan twin's area (floorplan stage log), and the outline
of section 5.3 is derived from that figure.

5.2 Macro area
--------------

The macro sizes below are the SIZE lines of the kit's LEFs.

===================================== ========= ========= ========================= ====== =========================
Macro                                 Width     Height    Area                      Count  Area in the block
===================================== ========= ========= ========================= ====== =========================
``RM_IHPSG13_2P_256x16_c2_bm_bist``   419.95 um 136.97 um 57,521 um\ :sup:`2`       3      172,562 um\ :sup:`2`
``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.83 um 136.97 um 96,267 um\ :sup:`2`       6      577,600 um\ :sup:`2`
``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 um 118.78 um 49,488 um\ :sup:`2`       3      148,466 um\ :sup:`2`
Total                                                     299,542 um\ :sup:`2` a    12     898,627 um\ :sup:`2`
                                                          strip
===================================== ========= ========= ========================= ====== =========================

5.3 Outline
-----------

The floorplan stage derives the outline from the synthesized netlist,
with every flop counted at the area of its scan twin. In the rehearsal
build of release 1.1 the cells take 2,237,910 um\ :sup:`2` and the
macros 898,627 um\ :sup:`2`, so at 62% utilization the L needs
5,058,930 um\ :sup:`2`. An L of aspect 1.8 to 1 less a notch of a third
of its width and 40% of its height covers 1 - 0.4 / 3 = 0.867 of its
bounding box, which is therefore 5,837,228 um\ :sup:`2`. The height is
(5,837,228 / 1.8)\ :sup:`1/2` = 1,800.81 um. The width,
1.8 x 1,800.81 = 3,241.45 um, is split into three columns rounded up to
the 0.48 um site, 1,080.96 um each, and the height is rounded up to two
rows of 3.78 um (1,806.84 um).

The notch is a third of the width (1,080.96 um, column 2) and 40% of the
height rounded up to a row (725.76 um). The die adds a margin of
10.08 um (21 sites) on the west and east and 11.34 um (three rows) on
the south and north, and its notch edges stand the same margin outside
the core's. The outline of the routed base of the rehearsal build is
listed below, in die coordinates.

.. include:: generated/outline.rst

The rounding leaves the synthesized cells and macros at 61.8% of the
core L. After placement the cells fill 64.0% of the L (floorplan check
of the rehearsal build). After routing, the placed cells without fill
take 2,575,675 um\ :sup:`2` (sign-off of the rehearsal build), which
with the macros is 68.5% of the L. Note that the sign-off's die area,
core area and utilization figures (5,969,797 and
5,859,365 um\ :sup:`2`, 59.3%) are taken over the bounding boxes, and
that the die bounding box stays within the locked
6,130,000 um\ :sup:`2`.

From release 1.3 the outline is held: the floorplan stage sizes the L
from ``OUTLINE_CELL_AREA``, the 2,237,910 um\ :sup:`2` above, while the
gated RTL of release 1.3 synthesizes to 2,302,797 um\ :sup:`2` (2.9%
more), which fills 63.3% of the nominal L, and release 1.4's RTL
synthesizes to 2,407,455 um\ :sup:`2` (7.6% more), which fills 65.4%.
The die, the macro places,
the pins and the power grid therefore equal release 1.2's, compared in
the floorplan and grid stages' DEFs. The fences, which follow their
units' cell area, moved by at most 1.44 um (``apb`` is 131.52 um wide
against 132.00 um, ``record_output`` 130.08 um against 131.52 um).

The die is the rectilinear L, which ``initialize_floorplan`` takes as a
polygon, and routing, GDS and sign-off all run on it. The fallback of a
bounding box with the notch blocked on every layer has not been needed.

6 Floorplan
===========

6.1 Columns and regions
-----------------------

The core is split into three columns of equal width, and strip k
stands in column k. Every macro group stands on the south edge, flush
with the east side of its column, and the strip's logic fills the
column above it. Columns 0 and 1 run to the north core edge, and
column 2 ends at the notch. The columns and their lane gaps are given
in the outline table of section 5.3.

The strips are not fenced, because the placer keeps every region closed
to other cells. Their cells follow their lanes and macro groups. Only
the small stages below are fenced, each sized for its cells at a density
of 0.55 and grown from one corner toward the core, and the placement
density over the die is 0.72. The fences of the routed base of the
rehearsal build are listed below, with the cells that each holds after
routing, repair cells and spares included. The output stage (``output_stage``) holds ``u_merger``,
``u_record_fifo`` and ``u_config`` at the notch's inside corner, no
taller than the notch, the record output (``record_output``) holds
``u_record_output`` by the east pins, and ``apb`` holds ``u_apb_regs``
by the west pins.

.. include:: generated/fences.rst

The counter read multiplexer stands with the snapshot set in
``u_config``, so that 32 bits rather than 950 cross to the APB region.

6.2 Macro groups
----------------

A macro group holds one strip's four macros. The two accumulator macros
face each other across a channel that holds their read capture flops,
their write registers and their input delay cells. The label table and
the pixel list stand side by side, 20 um apart, above the accumulator
pair, with their pins toward the strip's logic. Every macro has its pins
on one long edge, so the orientation decides which way they face. The
stack is given below from the south core edge.

============================== =========== ========= =====================
Item                           Orientation Height    y above the edge (um)
============================== =========== ========= =====================
Accumulator, ``u_acc_ram0``    FS          136.97    0 to 136.97
Channel                                    100.00    136.97 to 236.97
Accumulator, ``u_acc_ram1``    N           136.97    236.97 to 373.94
Space between the rows                     20.00     373.94 to 393.94
Label table and pixel list     FS          136.97    393.94 to 530.91
============================== =========== ========= =====================

The pixel list is 18.19 um shorter than the label table and is aligned
with it on the pin edge at the top. The label table stands at the east
side of the group and the pixel list west of it, so the group is
419.95 + 20 + 416.64 = 856.59 um wide and 530.91 um tall. The
accumulator pair is 702.83 um wide and also stands at the east side,
which leaves 153.76 um beside it (133.76 um clear of its halo) for the
merge arithmetic.

The width left on the west side of each column is the lane gap (section
5.3). It holds the lane's pins and keeps the groups of neighbouring
columns that far apart, against the rule of at least 40 um. Halos are 20
um on every side but the channel side, which has 5 um. Macros are placed
only in N or FS, on the 0.005 um manufacturing grid. The floorplan
script finds each macro by instance name and places it by query from
these numbers. The macros of the routed base of the rehearsal build are
listed below, each by the wrapper that holds it as ``u_macro``.

.. include:: generated/macros.rst

Each macro's wrapper cells are fenced in a band of rows along its pin
edge, just outside the halo, in the channel for the accumulators and
above the 20 um halo for the label table and pixel list. The band is
sized for its cells at the guide density, two rows at least. After the
second global placement each read capture flop is set at the foot of
its own data pin. The bands of the routed base of the rehearsal build
are listed below, with the cells that each holds after routing.

.. include:: generated/bands.rst

The channel leaves 90 um (23 rows) between its 5 um halos, of which the
accumulator bands take the rows listed above. The rest holds the write
registers and the input delay cells. The label table's and pixel list's
capture flops stand about 20 to 32 um from their pins because of the 20
um halo, and each read-data net is kept under 10 fF, the condition of
section 4.1.

6.3 Pins
--------

Pins are placed by edge and in strip order. Each lane has 14 pins
(``pix_valid``, ``pix_sof`` and 12 data bits), spread evenly over its
lane gap, and ``clk`` and ``rst_n`` stand in the gap of column 1 east of
lane 1. The record bus has 64 data pins, ``rec_valid`` and
``rec_ready``, in the top 300 um of the east edge below the notch. The
pins of the routed base of the rehearsal build are listed below, with
positions of pin centres along the edge in die coordinates. The pitch varies within a group
because every pin is set on a routing track.

.. include:: generated/pins_base.rst

6.4 Record path and late change
-------------------------------

Records of every strip reach the merger in the output stage through
their skid registers. The FIFO output runs east along the notch's south
side to ``u_record_output`` by the east pins, about 1 mm and a full
cycle register to register. For the late change, the record pins move to
the north edge west of the notch, above the output stage, 21 Metal2
tracks apart (Bauru-CLS Integration Notes, section 2.1). The record
paths are repaired by buffering and sizing alone, and the late change
adds no flops. Its script is recorded in
runs/2026-12-23_eco_revision.rst. In the rehearsal build of release
1.1 the late change's sign-off counts 281 cells added, removed, resized
or moved, 0.19% of the revision's 147,142 placed cells, against the
limit of 3%, and finds no change in the frozen ports, logic, clock tree,
pins and outline. ``make eco-disturbed``, which counts against the
base's own cells, did not run in that rehearsal, because ``make
signoff`` stopped before it at the revision's equivalence proof, which
ended without a verdict.

6.5 Spare cells
---------------

Spare cells give a metal-only change gates near the logic that it
fixes. They stand in clusters of 15 cells, each cluster in two abutted
rows 25.44 um wide and 183 um\ :sup:`2` in area. The mix of a cluster is
given below.

======================= ===== ==================================================
Cell                    Count Inputs held by
======================= ===== ==================================================
``sg13g2_nand2_1``      2     the second tie-low cell
``sg13g2_nor2_1``       2     the first tie-high cell
``sg13g2_inv_1``        2     the first tie-low cell
``sg13g2_a21oi_1``      2     the first and the second tie-high cell
``sg13g2_mux2_1``       1     the second tie-low cell
``sg13g2_buf_4``        1     the first tie-low cell
``sg13g2_sdfrbpq_1``    1     the first tie-low cell (clock, scan enable, reset,
                              data and scan data)
``sg13g2_tielo``        2
``sg13g2_tiehi``        2
======================= ===== ==================================================

Every input of a spare is held by a tie cell of its own cluster, and
every output is left open. Four tie cells are needed because the
library limits a tie cell to a fanout of 8, and they also give a change
both constants on the spot. The spare flop is held in reset with its
clock low, so its Q is 0. Cells are named ``spare_<cluster>_<cell>``.

The clusters stand on a checkerboard of 140 um pitch over the core, so
that every point of the core lies within 140 um of a grid point,
counted along x and y. The rule is that every row place outside the
macros and their halos lies within 150 um of a cluster's centre, in
the same measure, and the 10 um between pitch and rule is taken by
clusters that are moved off a grid point. A grid point on a macro, a
halo or a capture band moves to the nearest free place of two rows,
and is dropped when a cluster already stands within half a pitch.
Clusters keep one row clear of every region, except in the three
fences, where they stand inside and join the fence's group. Each fence
first gets a cluster at its centre. The script then samples every
other row at 10 um and adds a cluster wherever a place is farther than
145 um from every cluster.

Each grid point serves 2 x 140\ :sup:`2` = 39,200 um\ :sup:`2` of the
L's 5.07 mm\ :sup:`2`, which gives 130 clusters, and the points on the
core edges and those moved off macros bring the count to 149. The table
below gives the figures of the rehearsal build of release 1.1, from the
placement stage's log and the floorplan check, with the placed cells
counted in its routed base.

============================================ ======================================
Item                                         Value
============================================ ======================================
Clusters                                     149 (3 at fence centres, 140 on the
                                             grid, 6 in holes)
Clusters in fences                           14 output stage, 1 record output, 2 APB
Spare cells                                  2,235
Share of the placed cells                    1.5% (of 146,949, fill aside)
Area                                         27,305 um\ :sup:`2` (0.54% of the L)
Largest distance from a row place            147.0 um, against 150 um
============================================ ======================================

A cluster reaches at most 2 x 150\ :sup:`2` = 45,000 um\ :sup:`2`
under the rule, so the L needs 113 clusters even where their reach
tiles it exactly. A count of 1% of the placed cells (100 clusters)
would need a rule of at least 160 um, or clusters of about 10 cells.
The 150 um rule was kept, and its half point of extra cells costs 0.5%
of the core's area.

From release 1.3 the clusters are not placed by this search: the
placement stage builds them at the places that release 1.2 gave them,
read by ``scripts/spare_places.py`` from that release's routed DEF into
``flow/spare_places.txt``, so that a metal change finds its spare cells
where they stood through the respin. The stage stops when a kept place
leaves the rows, meets a macro, halo, capture band or another cluster,
or leaves its fence.

Spares are placed after the chains are stitched, so none is on a
chain, and after the placement's setup repair, ahead of its last
legalization, so that only the cells which that legalization moves see
them. Clusters placed before repair changed the reset tree enough that
the repair at global routing was taken back, and reset recovery ended
0.22 ns short on the routed layout. Every spare but the flop is
``dont_touch``, and every spare is fixed, so that repair, resizing,
buffer removal and legalization leave them alone. The flop is not
``dont_touch`` because the tree builder stops on a ``dont_touch``
register. Fixed, with every pin tied and no timing path through it, it
is never moved, resized or removed either. The floorplan check counts
the spares by cell, checks the ties and open outputs, measures the
largest distance on a 2 um sampling of every row and checks that every
fence holds a cluster in its group.

6.6 Metal revision
------------------

The metal revision ``bauru_cls_metal`` refuses an APB access at a byte
offset (Bauru-CLS Specification, section 3.7) and reads 0x02 in the
revision byte. It is built on the base's routed database by
``eco/metal/patch.tcl`` and changes wiring alone. No cell is added,
removed, resized or moved, and every mask from Via3 up and every
front-end mask is the base's.

The RTL change adds the byte offset to the access error. Synthesis
merged that error into one net
that is high when an access is accepted, ``u_apb_regs._042_`` in the
base. Its four loads are the error response register, through a hold
buffer, the enable of the three staging clock gates, the commit and
snapshot logic, and the read data gating. The script finds that net as
the last one shared by the fan-in of the ``apb_slverr`` register and of
the four write clock gates, and not by the ``apb_ready`` register. It
takes the net's polarity from constant propagation of an ``ID`` read,
which is never refused, and an ``ID`` write, which always is. The
four loads then move to the output of an inverter behind a NAND of the
old net and NOR(``apb_addr[1:0]``).

Each byte offset pin first meets the ``sg13g2_buf_4`` of the nearest
cluster, as every input of the base meets a buffer. The byte offset
inputs had no path in the base. Their input delay is 0 ns at the mean
clock arrival, and ``apb_clk`` carries 0.6 ns of hold uncertainty, so a
path from them needs about 0.75 ns at the fast corner. The NOR's output therefore reaches the NAND through a chain of
spare stages, each a mux with its select tied low or two gates used as
inverters. The script adds stages from the nearest clusters until the
estimated hold slack of the address paths reaches 0.15 ns. Five stages
were needed, from -0.264 ns without a stage to +0.284 ns, and the
routed address paths hold by +0.319 ns at the fast corner.

A spare pin that Metal2 of the base covers cannot be reached without
moving a held wire. ``eco/metal/open_pins.py`` lists such pins, 140 of
the 5,960 spare pins, from the tracks over each pin and the Metal2 wires
and vias beside them, and the script uses no cell with a listed pin.
The first trial, without the list, chose ``spare_53_mux0``, whose output
lies under two Metal2 wires, and the router could reach it only with a
short.

The two revision bits move to their other tie cells: the load of bit 0
goes from its tie-high to its tie-low cell, and that of bit 1 the other
way.

The spare cells used are listed below, from the patch log of the
rehearsal build of release 1.2 (runs/2026-12-24_metal_revision.rst).

=================== ================== ============================ =========
Cell                Kind               Use                          Distance
=================== ================== ============================ =========
``spare_65_buf0``   ``sg13g2_buf_4``   ``apb_addr[0]`` buffer       35.6 um
``spare_2_buf0``    ``sg13g2_buf_4``   ``apb_addr[1]`` buffer       76.1 um
``spare_2_nor0``    ``sg13g2_nor2_1``  NOR of the byte offset       73.6 um
``spare_2_mux0``    ``sg13g2_mux2_1``  hold stage 1                 66.9 um
``spare_65_mux0``   ``sg13g2_mux2_1``  hold stage 2                 52.3 um
``spare_65_nand0``  ``sg13g2_nand2_1`` hold stage 3                 56.2 um
``spare_65_nand1``  ``sg13g2_nand2_1`` hold stage 3                 54.2 um
``spare_65_aoi0``   ``sg13g2_a21oi_1`` hold stage 4                 41.8 um
``spare_65_aoi1``   ``sg13g2_a21oi_1`` hold stage 4                 37.4 um
``spare_53_nand0``  ``sg13g2_nand2_1`` hold stage 5                 206.1 um
``spare_53_nand1``  ``sg13g2_nand2_1`` hold stage 5                 208.0 um
``spare_2_nand0``   ``sg13g2_nand2_1`` NAND with the accept term    63.1 um
``spare_2_inv0``    ``sg13g2_inv_1``   new accept term to 4 loads   79.9 um
=================== ================== ============================ =========

Distances are counted along x and y from the centre of the old accept
net's pins (54.1, 832.6 um) to the cell's origin. A NAND or an AOI
used as an inverter has its other inputs tied to its own cluster's tie
cells.

The change touches 29 nets: the two address nets, the old accept net,
13 new nets, the four revision bit nets and the nine spare tie nets
that lose or gain a pin. Every other net keeps its wiring. The
router's own ECO mode moves neighbouring wires, so the script routes in
a scratch session in which every other net, 145,998 of them, is special
wiring that the router keeps (``eco/metal/hold_wires.py``). The 29 nets
are routed there on Metal2 and Metal3 with no violation and no antenna
fault, and ``eco/metal/splice.py`` writes their wiring into the base's
DEF. It fails if a changed net uses another layer. Special wiring
carries no non-default rule, so the clock nets' wider spacing (0.44 um
on Metal3 and 0.56 um on Metal2, against 0.21 um) is kept by a routing
blockage around each of their pieces on Metal1 to Metal3, 3,343 in all,
grown by the rule's spacing less the layer's. ``splice.py`` also fails
if a changed wire comes inside one. Without the blockages, two new wires
ran at 0.22 um and 0.28 um from gated ``apb_clk`` nets, which no DRC
rule forbids. The masks check
(``make metal-masks``) compares the GDS layer by layer with the base's.
Metal1, Via1, Metal2, Via2 and Metal3 differ, Metal1 only by the pads of
new Via1 cuts, and no other layer does.

The table below gives the worst slack of the functional mode at each
corner in the sign-off of the base (release 1.1 run) and of the metal
revision (rehearsal of release 1.2). Shift mode and the removal and
port checks are equal too. No worst path passes the changed nets, and
``make metal-slack-check`` holds every item to the base's within 20 ps.

========= ============ ============ ============ ============
Check     Corner       Base         Metal        Change
========= ============ ============ ============ ============
Setup     slow         +0.112 ns    +0.112 ns    0
Setup     typical      +1.903 ns    +1.903 ns    0
Setup     fast         +2.398 ns    +2.398 ns    0
Hold      slow         +0.297 ns    +0.297 ns    0
Hold      typical      +0.173 ns    +0.173 ns    0
Hold      fast         +0.102 ns    +0.102 ns    0
Recovery  slow         +0.911 ns    +0.911 ns    0
Recovery  typical      +2.935 ns    +2.935 ns    0
Recovery  fast         +4.099 ns    +4.099 ns    0
========= ============ ============ ============ ============

In the flow's own extraction the new address paths hold by +0.319 ns at
the fast corner and have +8.69 ns of setup slack at the slow corner.

6.7 Further metal changes
-------------------------

A further change is made the same way on the newest revision's routed
DEF. The patched RTL, testbench and model go into eco/ as patches, and
the specification states the change by revision first. The patch points
are found by a query that names registers, ports and clock gates
rather than synthesized nets, and the query must fail when it finds no
single net. Spare cells come from the nearest clusters whose pins are
open, which leaves the APB fence with ``spare_2``'s second inverter, NAND
and NOR, both AOIs and flop, and ``spare_65``'s inverters, NORs and
flop. The revision byte moves to the next value. Sign-off's frozen check then holds every cell, the clock tree, the pins
and the masks above the change's layers, equivalence is proved against
the resynthesized patched RTL, and the masks check lists the changed
layers. A change that needs a flop uses the cluster's spare flop, whose
clock pin must then join a clock tree leaf net on Metal1 to Metal3. The
frozen check's clock tree item must then list that flop as an
exception, and the clock report must show it on its clock.

7 Power grid
============

7.1 Power
---------

The sign-off's power analysis of the routed layout on the sustained
workload (typical corner, 1.20 V and 25 C, ``clk`` at 6.4 ns) gave
102.5 mW for release 1.2 (and its rehearsal build of 1.1). From release
1.3 the specification holds the workload power to 87.0 mW (Bauru-CLS
Specification, section 2.9), and the base of release 1.6 draws
71.0 mW (clock network 28.4 mW, sequential cells 29.7 mW,
combinational cells 6.4 mW, macros 6.5 mW), 1.7 mW more than release
1.4, all of it in the clock network of release 1.5's layout, which
release 1.6 keeps, where the tree
builder made the free-running trees below two taps deeper or wider and
the other taps were padded up to the later one. The power groups of release 1.0's
sign-off run 3, which had no clock gate, and of releases 1.2, 1.3 and
1.4 are listed below.

=============================== =================== =================== =================== ===================
Group                           Run 3, release 1.0  Release 1.2         Release 1.3         Release 1.4
=============================== =================== =================== =================== ===================
Clock network                   53.8 mW             32.3 mW             27.2 mW             26.8 mW
Sequential cells                122.5 mW            58.2 mW             29.3 mW             29.7 mW
Combinational cells             6.7 mW              5.5 mW              6.0 mW              6.4 mW
Macros                          6.5 mW              6.5 mW              6.5 mW              6.5 mW
Total                           189.6 mW            102.5 mW            69.1 mW             69.3 mW
=============================== =================== =================== =================== ===================

In release 1.2 the 357 clock gates held 12,571 of the 20,822 flops
(60%). The 8,251 flops on the free-running clock drew 54.8 mW, 6.7 uW
each, and the trees below the clock taps that clocked them drew 27.7 mW
(runs/2026-12-25_power_breakdown.rst). The labeler's previous-row
register alone, 3,618 flops loaded in every cycle, drew 25.0 mW.
Release 1.3 puts 5,826 more flops behind 183 new gates whose enables
hold whenever a bank's next value can differ from its present one
(Bauru-CLS Specification, section 3.6), so 18,397 flops (88.4%) sit
behind 540 gates. The budget by unit and by cell class, before and
after, is below; "gate" is the clock gate cells, and the strips' logic
and pipes stand under "strip logic", since the netlist keeps only the
strip's name on combinational cells.

=================================== ========== ========== ========== =====================================
Unit (three strips)                 1.2 (mW)   1.3 (mW)   Change     Change made
=================================== ========== ========== ========== =====================================
Labeler                             31.36      12.14      -19.22     previous-row groups, late copies,
                                                                     run position and sums gated
Peak and split                      10.00      8.33       -1.68      slot flags gated
Resolver, with its three macros     11.28      8.62       -2.66      event stages gated
Pixel list, with its macro          8.39       3.65       -4.73      free map gated in 16-bit groups
Threshold                           1.80       1.81       +0.01      none
Strip logic and pipes               6.02       6.48       +0.47      enable logic added
Output stage, APB and its clock     0.99       1.00       +0.01      none
Trees below the taps (free clock)   27.74      15.07      -12.67     fewer free sinks
Trees below gates, macro clocks     2.21       9.31       +7.10      more gated sinks
Clock trunk                         1.29       1.17       -0.11      none
Repair buffers at the top           1.43       1.51       +0.09      none
Total                               102.49     69.10      -33.39
=================================== ========== ========== ========== =====================================

=================================== ========== ========== ==========
Cell class                          1.2 (mW)   1.3 (mW)   Change
=================================== ========== ========== ==========
Flops                               58.23      29.34      -28.90
Clock buffers                       31.30      25.63      -5.67
Clock gates                         0.97       1.60       +0.63
Logic                               4.06       4.52       +0.46
Repair buffers                      1.43       1.51       +0.09
Macros                              6.51       6.51       0.00
=================================== ========== ========== ==========

Internal power is 53.6 mW, switching power 15.5 mW and leakage
0.04 mW. The activity comes from a simulation without cell delays, so
glitch power is left out. Over the L of 5.075 mm\ :sup:`2` the block
averages 14 mW/mm\ :sup:`2`. The grid is sized for 100 mW/mm\ :sup:`2`
everywhere.

7.2 Grid
--------

The grid's layers are listed below. Signals route on Metal1 to Metal5,
TopMetal1 carries only supply, and TopMetal2 is left to the top level.

=========== =========== ======== ================================== =======================================
Layer       Direction   Width    Pitch of each net                  Use
=========== =========== ======== ================================== =======================================
Metal1      horizontal  0.44 um  7.56 um (every row)                followpins on the cells' rails
Metal5      horizontal  2.0 um   204.12 um, VDD and VSS 102.06 um   core straps joining the TopMetal1 straps
                                 apart
Metal5      horizontal  2.0 um   20 um                              over every macro, crossing its Metal4
                                                                    ``VDD!``, ``VDDARRAY!`` and ``VSS!``
TopMetal1   vertical    4.0 um   151.2 um, VDD and VSS 75.6 um      block supply pins
                                 apart
=========== =========== ======== ================================== =======================================

The first VSS strap on TopMetal1 is centred at x = 47.88 um and the
first VDD strap at x = 123.48 um. There are 21 VDD and 22 VSS straps,
of which the seven of each net east of the notch's west edge stop below
the notch.

The macros' supply pins are Metal4 stripes across their height.
``VDD!`` covers the peripheral band (the first 47 um from the pin edge
of a 256x32 or 256x16 macro), ``VDDARRAY!`` the array band above it, and
``VSS!`` both. The Metal5 straps over the macros cross every one of
them. The macros obstruct only Metal1 to Metal4, so the TopMetal1 straps
pass over them.

Metal1 reaches TopMetal1 by a via stack at every crossing of like nets,
with ten cuts in a row on each of Via1 to Via4 and four on TopVia1. The
TopMetal1 straps cover 5.3% of the area, and the layer's density was not
checked in sign-off.

7.3 Static drop
---------------

The block takes 1% of the 3% static drop limit (12 mV at 1.20 V) on each
rail, and the top level keeps 2% for its TopMetal2 grid, pads and
package. The block's drop is judged with feed points where top-level
TopMetal2 straps cross the block's TopMetal1 straps of the same net. The
TopMetal2 straps are assumed horizontal and 150 um apart for each net,
with VDD at y = 37.5 + 150k um and VSS at y = 112.5 + 150k um (Bauru-CLS
Integration Notes, section 7). This gives 224 VDD and 229 VSS feed
points (``signoff/bauru_cls.power.toml``).

The kit's technology LEF gives 0.135 ohm a square for Metal1 and 0.021
for TopMetal1, 20 ohm a cut for Via1 to Via4 and 4 ohm for TopVia1. At
100 mW/mm\ :sup:`2` (83 nA/um\ :sup:`2`) and a uniform load, each path
drops as follows, for a line fed at both ends (i r L\ :sup:`2` / 8).

============================================ ============================================= =========
Path                                         Derivation                                    Drop
============================================ ============================================= =========
TopMetal1 strap between TopMetal2 feeds      12.6 uA/um x 5.3 mohm/um x 150\ :sup:`2` / 8  0.19 mV
Metal1 rail between TopMetal1 straps         0.63 uA/um x 0.31 ohm/um x 151\ :sup:`2` / 8  0.55 mV
Via stack from Metal1 to TopMetal1           95 uA x 9 ohm                                 0.86 mV
Total to a cell                                                                            1.6 mV
============================================ ============================================= =========

The sign-off's static analysis of the rehearsal build of release 1.1,
on the routed base at the workload's power and with those feed points,
measured the drops below.

======= ================== ===============================================
Rail    Worst drop         Place
======= ================== ===============================================
VDD     2.07 mV (0.172%)   a row label flop of strip 0's labeler by the
                           west edge, (18, 1,293 um)
VSS     1.58 mV (0.132%)   a cell of strip 2 near the west side of
                           column 2, (2,220, 291 um)
======= ================== ===============================================

Both rails stay well within the block's 1%. The uniform estimate above
lies 23% below the measured VDD drop, so it is not a bound. The macros'
internal drop is their own and is not counted.

8 Test
======

Every flop is a scan flop, ``sg13g2_sdfrbpq_1``. The flops are swapped
after the floorplan and stitched by location after the first global
placement, by a script in the flow. The 32 chains each hold flops of one
clock domain. The ``apb_clk`` domain's 128 flops make one chain, and the
``clk`` domain's 20,694 make 31 chains of 667 or 668 (scan shift
simulation of the rehearsal build of release 1.1). No chain ends on
the first stage of a synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper
``cls_clock_gate``, with the test enable on ``test_mode``, so every gate
is open in test mode. The reset synchronizers pass their reset pins
through in ``test_mode``. In shift mode the tester drives both clocks at
25 MHz and holds both resets released, so a full load takes 668 cycles
(26.7 us).

The 12 macros are not covered by scan. Their BIST ports are tied off,
and the logic that only drives macro inputs is observed through the
macros alone. The scan shift simulation through every chain runs on the
routed netlist.

9 Estimates and measured figures
================================

The plan's figures were estimated for six strips before any netlist
existed. The measured figures below are for three strips, from the
release run of release 1.6
(runs/2026-12-27_release_1_6.rst), unless the source says otherwise.
The macro figures come from the kit's characterized Liberty views at
three corners and are not abstract models.

====================== ================================ ==================================== ========================================
Figure                 Estimate (six strips)            Measured (three strips)              Source
====================== ================================ ==================================== ========================================
Cells                  106,000                          132,272 synthesized, 162,059 placed  sign-off
Registers              23,000                           21,893, 19,417 behind 552 gates      sign-off, synthesized netlist
Cell area              2.25 mm\ :sup:`2`                2.407 mm\ :sup:`2` synthesized,      floorplan stage, sign-off
                                                        2.827 mm\ :sup:`2` routed
Outline                3,680 um by 2,046 um             core bounding box of section 5.3     outline table, routed base
Utilization over the L 62%                              65.4% synthesized, 67.6% placed      floorplan stage, floorplan check
Macro read margins     0.13 to 0.47 ns, no wire         +0.18 to +0.46 ns, placement wires,  Run record: clock trunk and trees below
                                                        release 1.0 layout                   taps, section 4
Insertion delay        about 2.3 ns                     2.752 ns at most                     clock tree report, slow corner
Skew                   at most 0.6 ns                   0.339 ns                             clock tree report, slow corner
Setup slack            at least 0 ns                    +0.127 ns                            sign-off, slow corner
Recovery slack         at least 0 ns, aim 1 ns          +2.470 ns                            sign-off, slow corner
Hold slack             at least 0 ns                    +0.098 ns                            sign-off, fast corner
Power                  318 mW bound, 170 mW workload    71.0 mW workload                     sign-off power
Static drop            1.7 mV                           1.31 mV (VDD), 1.39 mV (VSS)         sign-off static drop
====================== ================================ ==================================== ========================================

Every endpoint meets timing in both modes at every corner. Routing
used Metal2 to Metal5 with 8.73 m of wire and left no router violation,
and DRC and LVS are clean in that run's sign-off. The macro read
margins were last measured per macro on the placed layout of release
1.0, and neither that run nor the rehearsal reported them per macro on
a routed layout.
