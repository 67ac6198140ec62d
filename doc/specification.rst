.. ====================================================================
.. specification.rst
.. Bauru-CLS functional specification
.. ====================================================================

==============================
Bauru-CLS Specification
==============================

1 Design
========

Bauru-CLS is the counting engine of an electron microscope camera's
readout chip. It receives one sensor tile of 768 rows by 768 columns as
six column strips of 128 columns, finds the connected clusters of pixels
above a threshold in each strip, splits each cluster into electrons by
steepest ascent from its local maxima, and emits one 64-bit record per
electron on a valid/ready bus. Configuration and counters are reached
over APB3 on a clock of their own.

The block is one flat digital block in IHP SG13G2. The core clock
``clk`` runs at 156.25 MHz (6.4 ns), set by the sensor's row time, and
the APB clock ``apb_clk`` at 40 MHz, asynchronous to it. The top module
is ``bauru_cls``. Its parameter ``STRIPS`` (3 to 6) gives the number of
strips. It is set to 3, which reads columns 0 to 383 of the tile, because
three strips come nearest to the planned size of the block (about
132,000 synthesized cells at three strips and 259,000 at six in the
first synthesis). Figures below are per strip unless they say
otherwise.

2 Function
==========

2.1 Tile, strips and lanes
--------------------------

Strip k (0 to STRIPS - 1) owns tile columns 128k to 128k+127. Its lane
carries rows of 134 samples, lane column j (0 to 133) holding tile
column 128k - 3 + j. Lane columns 0 to 2 and 131 to 133 are the halo,
sent by the digitizer from the neighbouring strips. The halo beyond the
tile edge (lane columns 0 to 2 of strip 0, and 131 to 133 of strip 5
when six strips are built) carries whatever the digitizer sends, zero
in normal use.

A frame is 768 rows of 134 samples, 102,912 samples a lane. At one
sample per cycle a frame takes 102,912 cycles, which is 1,518 frames per
second. Each strip processes its lane alone, so a cluster is always the
cluster as that strip sees it, cut at its lane's edges.

2.2 Active pixels and clusters
------------------------------

A sample s is active when s is greater than the strip's threshold
``THRESHOLD[k]`` (strictly greater, so an active sample is at least 1).
A cluster is a set of active pixels of one frame of one strip that is
connected through the eight neighbours of each pixel.

For every cluster the strip keeps its pixel count n, its charge Q (the
sum of its samples), and its bounding box (lane columns jmin to jmax,
rows rmin to rmax).

A cluster is *truncated* when it holds a pixel in lane column 0 or 133,
or when a frame error closed it (section 2.6).

A cluster is *oversize* when n is greater than 32.

A cluster is *dropped* when at least one of its active pixels could not
be stored in the pixel list (section 2.7).

2.3 Pixel order, peaks and assignment
-------------------------------------

Pixels are compared by one total order, which every strip and the
reference model use. Pixel p ranks above pixel q when

1. the sample of p is greater than that of q, or
2. the samples are equal and p lies in a lower row, or
3. samples and rows are equal and p lies in a lower column.

Rows and columns here are tile coordinates, so two strips that see the
same pixels rank them alike.

A *peak* is a pixel of the cluster that ranks above every one of its
eight neighbours that belongs to the cluster. A cluster of one pixel is
one peak. Every cluster has at least one peak, its highest pixel.

Each pixel that is not a peak points to its highest-ranked neighbour in
the cluster, which ranks above it. Following these pointers from any
pixel ends at a peak, and the pixel is assigned to that peak. A peak is
assigned to itself.

2.4 Records
-----------

A cluster that is neither oversize nor dropped gives one record for
each of its peaks that lies in the strip's own columns (lane columns 3
to 130). A peak in a halo column gives no record, because the
neighbouring strip reports it.

For a peak P with assigned pixels i (sample s_i, lane column j_i, row
r_i), with Q_P the sum of s_i:

- ``charge`` is Q_P, saturated at 524,287.
- ``x`` is 8 (128k - 3) + 8 jmin + floor(8 sum(s_i (j_i - jmin)) / Q_P),
  set to 0 if negative.
- ``y`` is 8 rmin + floor(8 sum(s_i (r_i - rmin)) / Q_P).
- ``pixels`` is the number of assigned pixels.
- ``peaks`` is the number of peaks in the cluster, halo peaks included.

Position is in eighths of a pixel, with the centre of tile column c at
x = 8c and of row r at y = 8r.

A cluster that is oversize or dropped gives at most one record. It is
emitted when floor((jmin + jmax) / 2) lies in the own columns (3 to
130), so that exactly one of two strips reports a cluster that lies
within the six columns that both see. Its ``charge`` is Q saturated at
524,287, ``x`` is 8 (128k - 3) + 4 (jmin + jmax), ``y`` is
4 (rmin + rmax), ``pixels`` is n saturated at 63, and ``peaks`` is 0.

Each strip stores pixels in its own pixel list, so a cluster of 32
pixels or fewer in the shared columns may be flagged dropped in one
strip and split in the other, and is then reported by the rule of each.
A cluster that reaches past the lanes of both strips is cut differently
by each, and each may report its own part, with the truncated flag.

2.5 Record format
-----------------

The record is 64 bits.

======== =========== ====================================================
Bits     Field       Meaning
======== =========== ====================================================
63       oversize    cluster over 32 pixels, not split
62       truncated   cluster touches lane column 0 or 133, or was cut by
                     a frame error
61       dropped     pixels of the cluster were not stored, not split
60       parity      bit 0 of the strip's frame count (section 2.6)
59:57    strip       strip index k
56:44    y           row in eighths of a pixel
43:31    x           tile column in eighths of a pixel
30:12    charge      sum of the assigned samples, saturating
11:6     pixels      assigned pixels, saturating at 63
5:0      peaks       peaks in the cluster, 0 when not split
======== =========== ====================================================

Records of one frame and of the next may interleave on the bus, since
strips close clusters at different times. The parity bit tells them
apart. The order of records is otherwise free.

2.6 Frames and frame errors
---------------------------

A strip counts samples from the ``pix_sof`` sample, which is lane column
0 of row 0. Each accepted frame toggles the strip's frame parity, and
the first frame after a core reset has parity 0.

A strip accepts a frame at ``pix_sof`` when it is idle (the previous
frame has received all its 102,912 samples, or none was started) and it
holds a configuration (section 3.4). A frame that starts without a
configuration is dropped whole and counted in ``FRAMES_DROPPED``.

A ``pix_sof`` that arrives before the frame in progress has all its
samples is a frame error. A short row or a lost sample shows in this
way, since the lane carries no row marker. The strip then closes every
live cluster of the cut frame with the truncated flag, drops the new
frame (counted in ``FRAME_ERRORS``), ignores its samples, and accepts a
frame again at the first ``pix_sof`` after the cut frame's closing pass.
That pass takes 134 cycles, so a ``pix_sof`` in any of the 135 cycles
after the one that cut the frame is refused in the same way and counted
in ``FRAME_ERRORS``. When the cut frame had started during the closing
pass of the frame before it and is cut within its row 0, its own pass
follows that pass, and a ``pix_sof`` is refused up to the 269th cycle
after the last sample of the frame before.

A valid sample outside an accepted frame is dropped and counted in
``SAMPLES_DROPPED``, except the ``pix_sof`` sample of a dropped frame,
which is counted in ``FRAMES_DROPPED`` or ``FRAME_ERRORS``. This covers
samples after a reset and before the first ``pix_sof``, a frame sent
without ``pix_sof``, and the samples of a dropped frame.

A cluster is live at a frame error, and closes truncated, when lane
column min(c + 1, 133) of the row after its last row had not been
received, where c is the last column of its last row.

A cluster closes when lane column min(c + 1, 133) of the row after its
last row is taken, or in the closing pass, and its records follow
without further samples.

After the last sample of row 767 the strip runs a closing pass over row
767 as if an empty row followed, driven by its own column counter, so
that the last row's clusters close without waiting for another frame.
When the next frame follows at once, the pass runs alongside its row 0.

2.7 Limits under overload
-------------------------

The pixel list holds 256 pixels a strip. When it is full, or its join
queue is full, an active pixel is not stored and is counted in
``PIXELS_DROPPED``, and its cluster is flagged dropped. A cluster stops
storing pixels once a lower bound of its pixel count reaches 32,
although its count and charge still grow. The bound counts the current
run's pixels, one pixel for each label folded into it and one for a
label kept from earlier in the row. A pixel not stored for this reason
is not counted in ``PIXELS_DROPPED`` and does not flag the cluster
dropped. The join queue counts as full when four joins wait in the
resolver, with up to seven more in the pixel list's queue.

The resolver's count of a cluster reaches the labeler a few cycles
after each run and each fold. When it is 32 or more it marks the run's
label, or for a fold the label of the run that folds, and the mark
lasts until that label is allocated again. A run stores no pixel from
the one at which it folds a marked label, and its own label is then
marked as well, so a later run of the same row that keeps that label
stores nothing either. The resolver's mark of a kept label is not
applied, which leaves the zigzag below as it is. A cluster that is
known to hold 32 pixels thus stores no further row. A line one pixel
wide holds 32 entries, and a block of 20 rows over all 134 lane columns
holds 36. Parts of a cluster that stay apart while they store add up
when they join, since each is held below the bound alone, so the most
entries one cluster can hold is the whole list of 256 (for example a
comb whose teeth join in their last row).

A pixel that is not stored still adds to its cluster's count, charge
and bounding box, and its run still merges every label it touches, so
dropping a pixel never splits a cluster or cuts a chain. The resolver
keeps taking one event a cycle while pixels are dropped (section 4).

A zigzag of single pixels gives the heaviest join load of a row pair.
Row r holds single pixels at lane columns c, c + 2, ..., c + 2n, and row
r + 1 holds single pixels at c + 1, c + 3, ..., c + 2n - 1, so that
lower pixel i (i = 1 to n, lane column c + 2i - 1) touches upper pixels
i - 1 and i. Each lower pixel adds two joins in two cycles, of which
the pixel list writes one. The outcome below is exact when the strip
has no other active pixel in rows r - 1 to r + 2, the pixel list and
its queues are empty when row r starts, and the lane has no idle cycle
from lane column c of row r + 1 to the end of the zigzag.

- No upper pixel is dropped. Lower pixel i is dropped when i is at
  least 12 and (i - 12) mod 6 is less than 3, that is pixels 12 to 14,
  18 to 20, 24 to 26 and so on.
- ``PIXELS_DROPPED`` counts the dropped pixels, and ``CLUSTERS`` and
  ``RECORDS`` count one each. ``CLOSURES_DROPPED`` and
  ``RECORDS_DROPPED`` do not change.
- The cluster gives one record (section 2.4) with the dropped flag, the
  oversize flag when it has more than 32 pixels, and the truncated flag
  when it touches lane column 0 or 133. Its charge, position and pixel
  count are those of all 2n + 1 pixels, dropped ones included. A zigzag
  of fewer than 12 links drops nothing and is split as usual.
- ``LIST_FREE`` reads 256 again once the record has been sent.

The outcome is the same when row r + 1 is row 767, so that the cluster
closes in the closing pass, and when rows r and r + 1 are rows 0 and 1
of a frame that follows at once, whose row 0 shares that pass. The
zigzags below were run in strip 1 from lane column 10, and the last
from lane column 0 with a lower pixel added at lane column 133.

===== ====== ================================ ======= ========================= ======
Links Pixels Lower pixels dropped             Dropped Record flags              Pixels
===== ====== ================================ ======= ========================= ======
10    21     none                             0       none, split into peaks    -
12    25     12                               1       dropped                   25
13    27     12, 13                           2       dropped                   27
14    29     12 to 14                         3       dropped                   29
20    41     12 to 14, 18 to 20               6       dropped, oversize         41
40    81     12 to 14, 18 to 20, ..., 36 to   15      dropped, oversize         63
             38
67    134    12 to 14, ..., 60 to 62, 66, 67  29      dropped, oversize,        63
                                                      truncated
===== ====== ================================ ======= ========================= ======

A closed cluster that finds the strip's closure queue full gives no
record, is counted in ``CLOSURES_DROPPED``, and its stored pixels are
freed. A record that finds the strip's record queue full is dropped and
counted in ``RECORDS_DROPPED``, even when a record leaves the queue in
the same cycle. Stored pixels are never lost, so the
pixel list is empty again (``LIST_FREE`` reads 256) once every cluster
of a frame has closed and been processed, whatever the back-pressure.

2.8 Throughput and latency
--------------------------

Each strip takes one sample every cycle and never stalls its lane. The
sustained workload is one electron per 100 own-column pixels on every
strip, with electron footprints of 1 to 25 active pixels and a mean of
about 9. At that rate and with ``rec_ready`` high, no pixel, closure or
record is dropped.

A cluster of up to 25 pixels, isolated from other clusters, yields all
its records within 360 cycles of the cycle in which its last sample is
taken at the port, with the lane sending a sample every cycle until the
cluster closes, ``rec_ready`` high and no other traffic on the bus.

Traffic of 5x5 electrons only, at the same rate, exceeds the pixel
list, and pixels are then dropped and counted. This is a limit of the
design. The largest cluster that is split has 32 pixels.

2.9 Power
---------

From release 1.3 on, the block's workload power is at most 87.0 mW. It
is the power of the routed base revision at the typical corner
(1.20 V, 25 C) with its extracted parasitics, on the activity of the
workload run of the sign-off bench: one frame of the sustained workload
of section 2.8 on every strip, with ``rec_ready`` high. Glitch power is
not counted, since that run has no cell delays. Release 1.2 drew
102.5 mW on the same run.

3 Interfaces
============

The port list, the lane and record bus handshakes and the APB3 register
map are given in the interface description. This section states the
behaviour that spans several ports.

3.1 Lanes
---------

Lane k uses bit k of ``pix_valid`` and ``pix_sof`` and bits 12k+11 to
12k of ``pix_data``. A sample is taken at a rising edge of ``clk`` when
its ``pix_valid`` bit is high. ``pix_sof`` is read only with
``pix_valid``. The lanes never stall, and their samples need not be
aligned between lanes.

3.2 Record bus
--------------

A record moves at a rising edge of ``clk`` when ``rec_valid`` and
``rec_ready`` are both high. While ``rec_valid`` is high and
``rec_ready`` low, ``rec_data`` and ``rec_valid`` hold. The merger
serves the strips' record queues round robin. Between the strips'
record queues and the pins the block buffers 16 records in the record
FIFO, 2 in the output register and 2 in the skid buffer of each strip.

3.3 Resets
----------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each
is asserted asynchronously and released through a two-flop synchronizer
of its own domain. In the core the synchronized reset passes one more
register in each region before it reaches the region's flops. The
regions are the five units of each strip, the lane, event and record
pipes of each strip, the merger with the record FIFO, the core
configuration and counters, and the record output register. These
region registers are reset asynchronously together with the
synchronizer, so every region enters reset at once and leaves it in the
same ``clk`` cycle.

The release is counted in rising edges of the domain's own clock,
starting at the first edge at which ``rst_n`` or ``apb_rst_n`` is high.
When the reset input rises within the recovery time before that edge,
the count may start one edge later. The minimum length of either reset
is 8 cycles of ``apb_clk`` (200 ns) with both clocks running, which
clears both synchronizers of every handshake between the domains.

The release of each reset is given below.

=============== ============= ================== ======================= =====================
Reset           Clock         Domain leaves      First edge whose inputs Minimum length
                              reset at edge      are taken
=============== ============= ================== ======================= =====================
``rst_n``       ``clk``       3                  4 (lane samples)        8 ``apb_clk`` cycles
``apb_rst_n``   ``apb_clk``   2                  3 (APB access)          8 ``apb_clk`` cycles
=============== ============= ================== ======================= =====================

While ``rst_n`` is asserted, and up to edge 3 of its release, the lanes'
samples are neither processed nor counted, and ``rec_valid`` is low. The
core comes out of reset with no configuration and asks the APB side for
it. Meanwhile APB reads of counter registers and snapshot requests
complete with ``apb_slverr`` high, and ``STATUS.CORE_RESET`` reads 1.
Configuration written during a core reset is kept on the APB side and
sent when the core asks for it.

``STATUS.CORE_RESET`` is taken from the output of the core's
synchronizer, which falls with the regions' reset and rises one ``clk``
cycle before the regions leave it. The APB side passes it through a
two-flop synchronizer of ``apb_clk``, which takes at least one
``apb_clk`` period (25 ns), so ``STATUS`` never shows the core out of
reset while a region is still held.

While ``apb_rst_n`` is asserted, ``apb_ready`` is low, so no APB
transfer completes. An APB access that begins within two ``apb_clk``
cycles after ``apb_rst_n`` rises is held with ``apb_ready`` low until the
APB domain leaves reset, and then completes. ``STATUS.CORE_RESET`` reads
1 from at most three ``apb_clk`` cycles after ``rst_n`` falls until at
most three cycles after the core leaves reset. The core keeps running with the configuration it
holds, and records keep flowing. After an APB reset the staging
registers read their reset values, and the core's configuration is
replaced only by the next commit. The APB side's synchronizer of the
core's state starts in reset, so ``STATUS.CORE_RESET`` reads 1 in an
access whose access phase begins before edge 4 of the release, although
the core runs. Counter reads and snapshot requests in such an access
are refused.

3.4 Configuration transfer
--------------------------

Software writes the staging registers (``THRESHOLD[k]``) and then
writes 1 to ``CTRL.COMMIT``. The APB side copies the staging registers
into a held set and passes it to the core by a four-phase request and
acknowledge. ``STATUS.CONFIG_BUSY`` is 1 from the commit until the
acknowledge has returned. A commit while busy is ignored (the write
completes without error), and staging registers written while busy are
sent by the next commit.

The core captures the held set on a rising request and applies it to
each strip at that strip's next accepted ``pix_sof``. A strip holds no
configuration after a core reset until its first capture, and drops
frames until then.

After a core reset the core raises a synchronized request for the whole
configuration. If software has committed at least once since the last
APB reset, the APB side sends the held set again without a new commit.

3.5 Counters
------------

Every counter is 32 bits and wraps. Counters are cleared by the core
reset. Software writes 1 to ``CTRL.SNAPSHOT``, and the core copies every
counter into a snapshot set in one core cycle, through a four-phase
handshake. ``STATUS.SNAPSHOT_BUSY`` is 1 until the snapshot has landed.
Counter registers read the snapshot set. An event in the cycle of the
copy is counted after it.

3.6 Clock gating and test mode
------------------------------

Register banks that load together under one enable take their clock
through a clock gate, the kit's ``sg13g2_slgcp_1`` behind the wrapper
``cls_clock_gate``. The gate's latch is open while its clock is low, and
the gated clock pulses in every cycle whose enable was high before the
rising edge. A gated bank therefore loads in exactly the cycles in which
it loaded as an enabled register, and nothing seen at the ports changes.
Every gate serves at least 8 flops, and a flop behind a gate keeps its
reset. A bank with a reset is also clocked while its domain is in reset,
as it was without the gate. Gate instances are named ``u_clock_gate_*``.

From release 1.3 on, five kinds of bank that used to load in every
cycle take a gate whose enable holds in every cycle in which the bank's
next value can differ from its present one (marked "changes" below),
and the labeler's run position and sums take a gate on their load
enable. The five kinds skip only cycles in which they would have
loaded the value they hold, so they hold the same values as before in
every cycle, and nothing seen at the ports changes. Each such enable
reads registers and early controls only, not the late results of the
same cycle.

The gated banks are listed below. The flops are counted for one gate,
and the gates for three strips.

=========================== ======== ======= ===== ==========================================
Bank                        Clock    Flops   Gates Enable
=========================== ======== ======= ===== ==========================================
Record FIFO entry           clk      64      16    write to that entry
Strip skid output register  clk      64      3     output register loads
Strip skid spare entry      clk      64      3     spare entry loads
Output register             clk      64      1     output register loads
Output spare entry          clk      64      1     spare entry loads
Core configuration copy     clk      36      1     capture on a rising request
Counter low half and flag   clk      17      28    counted event, or reset
Counter high half           clk      16      28    counted event with low half full, or reset
Strip counter snapshot      clk      306     3     snapshot copy
Records-out snapshot        clk      32      1     snapshot copy
Staging register            apb_clk  12      3     write of ``THRESHOLD[k]``, or reset
Held configuration set      apb_clk  36      1     accepted commit
Counter select              apb_clk  8       1     APB setup phase, or reset
Scratch pixel slot          clk      22      96    walk writes that slot
Scratch cluster fields      clk      39      3     walk starts
Scratch arrival             clk      22      3     pixel arrives from the list
Operand pick                clk      24      3     next operand is chosen
Charge and moment sums      clk      67      3     sum step
Record build                clk      64      3     record is pushed
Record queue entry          clk      64      12    push into that entry
Centroid operands           clk      42      3     division starts
Centroid done flags         clk      23      3     division ends
Centroid step               clk      50      3     division step
Centroid quotient           clk      16      3     quotient bit is taken
Event queue entry           clk      91      12    event written to that entry
Resolver join queue entry   clk      16      48    join written to that entry
Closure queue entry         clk      88      24    closure written to that entry
Last and older writes       clk      70, 62  6     accumulator write
                                     16, 8   6     label table write
Macro read capture          clk      8 to 32 9     read of that macro
Pixel-list join entry       clk      16      24    join written to that entry
Pixel list read capture     clk      30      3     read of the pixel list
Previous-row entries        clk      36      99    changes: a shifted-in neighbour differs, a
                                                   late relabel is held, or the write or flag
                                                   clear lands in the group of four entries
Late relabel copy           clk      17      24    changes: a pending relabel, an active
                                                   pixel, or a copy that holds a relabel
Run position and sums       clk      52      3     active pixel
Free map group              clk      16      48    changes: the returned or the taken entry
                                                   lies in the group, or reset
Resolver event stage        clk      91      6     changes: next value differs
Scratch slot state flags    clk      128     3     changes: new cluster, insertion,
                                                   assignment, peak sums or member pick, or
                                                   reset
=========================== ======== ======= ===== ==========================================

At three strips the 540 gates serve 18,397 of the block's 20,822 flops
(88.4%), counted in the synthesized netlist of release 1.3 by
``scripts/gated_flops.py``. In release 1.2 the 357 gates served 12,571
(60.4%).

The test enable of every gate is ``test_mode``, not ``scan_en``.
``test_mode`` is static for a whole test session, so every gate is open
for the session and every flop behind a gate is clocked in each shift
and each capture cycle, whatever the chains have loaded into the enable
logic. Its pin needs no timing in either mode, because it is held by case
analysis (0 in ``func``, 1 in ``shift``), where ``scan_en`` would have to
reach every gate within one cycle.

With ``test_mode`` as the test enable, a capture cycle never exercises
the gate's enable logic. The enable's fan-in, the latch and the output
gating of each ``sg13g2_slgcp_1`` are therefore not tested by scan. They
are covered only by the functional testbench. The spare cells that the
layout holds for metal-only changes are not tested by scan.

``test_mode`` must be held low in operation. When it is high every gated
bank loads in every cycle, which overwrites FIFO entries, configuration
and snapshot registers, and the reset synchronizers pass their reset
pins straight through.

3.7 Revisions
-------------

The block is delivered in three revisions of one layout. The base
revision ``bauru_cls`` and the late change revision ``bauru_cls_eco``
behave alike at every port. The metal revision ``bauru_cls_metal`` is
the base with one change made in the wiring alone, and reads 0x02 in
the revision byte of ``ID``.

In the base and late change revisions an APB access ignores address
bits 1 and 0, so a byte offset reaches the word register. In the metal
revision a read or write whose ``apb_addr[1:0]`` is not 00 is refused.
It completes with ``apb_slverr`` high and ``apb_rdata`` 0, in the same
cycle as any other access, and takes no effect. No register that
software can read, no staging value, configuration, commit or snapshot
request changes, so a later access and the core see the block as if
the access had not been made. The counter select loads in the setup
phase of a refused access as of any other, as in the base, and every
later access loads its own. Every other access, port and register
behaves as in the base revision.

4 Resolver protocol
===================

The label and accumulator tables are updated by one in-order stream of
events from the labeler: a run start, the fold of another label into the
run's label, and a closure. The rules below were settled by the model
check (Bauru-CLS Resolver Model Check) and are followed by the RTL.

- Every label that the window reads is a root. On each move or merge
  the old label is replaced in the window entries in the same cycle and
  in the rest of the register one cycle later (section 5), so a table
  read never has to follow a parent pointer.
  The label table holds each label's parent pointer, written as the label
  itself at a run start and as the new root at a fold, and the chain
  tail.
- The rightmost-occurrence flags are cleared together with the
  replacement of their entry, never before it, or a live cluster closes
  early (rows
  {1,3}, {0,2}, {3} form one cluster of five pixels).
- Both tables are read two cycles before the data is used. The newest of
  the writes of the two previous cycles is forwarded, and the macro's
  word is never used for a read and write of one address in one cycle.
  Both forwarded writes are needed (rows {0,1,2,3}, {0,3}).
- Two folds at one pixel are taken north-west first. One waiting slot
  besides the one in flight is enough, provided that a column without a
  table read merges into the waiting slot.
- Labels come from three banks by row modulo 3. Two banks fail when a
  label is still being read out at closure while its bank is allocated
  again (row r {133}, row r+2 {0}).
- A closed cluster is handed on only after its chain joins are written.

The resolver takes one event a cycle from an event queue of four. An
event waits only while the resolver's join queue lacks room for two
joins of each event in flight and two of its own. That queue holds 16
joins, and stores stop at four (section 2.7), so the twelve entries
above take the joins of events already issued and no event waits while
pixels are dropped. The order and content of the events are the same
whatever the join load.

Because every label read is a root, no output depends on the parent
field of the label table. Only the chain tail is used. The table keeps
the field for two reasons. The requirements fix the label table as a
256x16 macro that holds the union-find parent pointers. The field is
also the reference of the resolver's check in simulation that every
read returns the label's own number, which shows at once a replacement
that the labeler missed, before it can merge two clusters wrongly. A
fault in the parent field is therefore seen by that check only, and
never at the ports.

5 Labeler row register
======================

The labeler keeps the previous row's labels in a register of 134
entries, each with a flag that is set while the entry is the rightmost
occurrence of its label, and the label and flag of the window's NW
position beside it. Entry 0 holds the label above the next pixel (N)
and entry 1 the one after it (NE). A pixel of row 1 or later shifts the
register by one and writes its own label at entry 133. Row 0 writes each
label in place, at the entry to which the closing pass has moved that
column.

A relabel (old root, new root) replaces the old root in every stored
label and clears the flags of the entries that held it (section 4). A
run start between two previous-row runs of different labels makes two
relabels. The second waits one cycle in the pending relabel, and the
window reads through it. A relabel made in cycle t reaches the parts of
the register as the table shows.

============================== ============ ======================================
Part                           Entries      Relabel of cycle t applied
============================== ============ ======================================
Window entries                 0, 1, NW     in cycle t, before the shift and write
Rest of the register           2 to 133     in cycle t + 1, from a registered copy
============================== ============ ======================================

The window (NW, N and NE labels and the NW and N flags) reads entries
0, 1 and NW (W is the run's own label), and the closing pass reads entry 0, so both see every
relabel in the cycle in which it is made. The registered relabel is held
in eight copies, each serving at most 17 entries. In cycle t + 1 it is applied
to entries 2 to 133 before the shift, so that entry 2 enters entry 1
already replaced, and in the same cycle the relabel of cycle t + 1 is
applied to entries 0, 1 and NW. Cycle t + 1 can therefore hold two
relabels: the late one of cycle t in entries 2 to 133, and the one that
cycle t + 1 applies to the window entries, which may be the waiting
second relabel of cycle t. An assertion checks that no other relabel is
made beside a waiting one. The late relabel then leaves the register exactly
as applying it in cycle t would have done, with two exceptions that the
design rules out or handles:

- The label written at entry 133 in cycle t was written after that
  cycle's relabel, and it is left out of the late relabel. The two only
  meet when the relabel keeps the run's own label and clears its flags,
  which would otherwise clear the new entry's flag.
- Row 0 never writes in place while a relabel is made, because its
  window is empty and a run start that makes two relabels never lies in
  column 133. A row 0 write therefore needs no exception.

Assertions in the labeler check both cases, that entries 0, 1 and NW
never hold a label or flag that the late relabel still changes, and that
the eight copies agree.
