.. ====================================================================
.. model_check.rst
.. Murphi models of the resolver's label table protocol
.. ====================================================================

==============================
Bauru-CLS Resolver Model Check
==============================

1 Design
========

The equivalence resolver reads the label table and the accumulator table
and writes them again two cycles later, while the labeler keeps
generating merges at one pixel a cycle. Two Murphi models check this
protocol before the resolver RTL is fixed. Both are run by rumur.

``model/murphi/label_lifecycle.m`` is a message model of one label's life.
A label can be allocated, extended, merged, moved, closed, handed on and
reused. The closure queue, the join queue, the pixel list port and
peak-and-split draining a chain are also in it. A message that arrives
in a state that does not expect it fails an assertion.

``model/murphi/resolver_pipeline.m`` is a cycle model of the resolver
pipeline. It holds the row-label flops, the merge queue, both tables
with a read used two cycles after its address, the forwarding of the
last two writes and the run accumulator. Accumulators are sets of pixel
identifiers, so a lost or doubled update is seen exactly. Count, charge
and bounding box are unions over the same set.

Both models use the labeling rules of the Bauru-CLS Specification,
section 2.2, and the bank, move and closure rules of the architecture
plan. Every stored row label is kept a root. On each move or merge the
old label is replaced in every previous-row and current-row flop in the
same cycle. The RTL replaces it in the entries that the window reads in
that cycle and in the rest one cycle later, which gives the same events
(Bauru-CLS Specification, section 5), so the models keep the simpler
rule.

2 Pipeline as modelled
======================

2.1 Labeler
-----------

The window at row r and column c sees W from the current-row flops and
NW, N and NE from the previous-row flops. In the first row of a frame
the previous-row flops are masked for the window and serve only the
closing pass over the last row of the previous frame.

An active pixel with no W starts a run and takes the next label of bank
r mod 3. The bank counter restarts every row. Every other label found at
NW, N and NE (for a run start) or at NE (for a continuing pixel) is a
root, and each one gives a fold into the run's label. NW is folded
before NE. An inactive pixel after a run ends that run, and an active
pixel in the last column ends its own run after the pixel.

A previous-row label closes when the window has processed the column one
beyond its rightmost run and the label is still in the previous row's
bank. Each column of the current row keeps a flag that marks the
rightmost column of its label. At the last column both of the last two
previous-row columns leave the window.

2.2 Slot stream
---------------

The labeler writes slots into the merge queue, and one slot issues each
cycle. A slot carries at most one table read (a fold or a closure) and
the run bookkeeping (start, one pixel, end). The table below gives how
a column's work is split into slots.

=================================== ================================================
Column                              Slots
=================================== ================================================
two reads (run start, NW and NE)    start and first fold, then second fold, pixel
                                    and run end
one read                            one slot with the read and the bookkeeping
no read, same run as the tail slot  pixel or run end added to the waiting tail slot
no read, otherwise                  one slot with the bookkeeping
=================================== ================================================

A column without a read must be added to the waiting tail slot.
Otherwise the queue grows by one slot every two columns on a previous
row of alternating pixels under a current row of alternating pixels,
which over 134 columns does not fit any small queue.

2.3 Use stage
-------------

A slot's reads are issued to port A of both tables in the cycle it
leaves the queue. The registered data is used two cycles later. Within
a slot the use stage applies the run start (the run accumulator is
cleared and the label table is written with the label's own number),
then the read (a fold is added to the run accumulator and a closure is
handed to the closure queue), then the pixel, then the run end (the
accumulator table is written with the run accumulator). All writes are
made on port B at the use stage, at most one per table per slot.

At the use stage the newer of the writes made one and two cycles
earlier replaces the registered read data when its address matches. A
read and a write of one address in one cycle leave the registered data
undefined, and the model fails on any use of such data that no
forwarding replaces.

3 Checks
========

The table below lists the properties and where each is checked.

================ =================== ============================================================
Property         Model               Check
================ =================== ============================================================
Ownership        both                a label is allocated only when free, a freed label holds no
                                     data, and a lookup is only of a live label
Root lookup      resolver pipeline   every read, after forwarding, finds the label table entry of
                                     its label pointing to itself
Data             resolver pipeline   no pixel enters a run accumulator twice, and each closure
                                     hands on exactly one whole cluster of the frame
Data             label lifecycle     every pixel-list entry is free or in exactly one chain
Closure          resolver pipeline   a closure is of a cluster that can no longer grow, and every
                                     cluster is closed in the cycle it becomes complete
Order            label lifecycle     a closed cluster is handed on only after every join issued
                                     for it is written
Queue depth      resolver pipeline   at most one slot waits after each issue
Deadlock         label lifecycle     no stuck state, and from every state the closure queue, the
                                     join queue and the garbage chain can drain
Loss             resolver pipeline   every active pixel of a frame has been handed on when the
                                     frame's reference data is retired
================ =================== ============================================================

The reference clusters of the pipeline model come from a flood fill of
the active pixels seen so far, not from the labeler, so that a labeler
fault cannot hide itself.

4 Sizes and run times
=====================

Each model runs at the smallest size at which requests collide. Rows of
4 columns give two runs a row, so a bank holds 2 labels, and a pixel can
see two different labels above it. Frames in the pipeline model have 3
rows, the least that cycles through the three banks, and follow each
other without a gap so that the closing pass runs beside the next
frame's first row. The lifecycle model runs an endless raster.

The table below gives the sizes and the measured runs on 2 threads.

=================== ======================================== ============ ========
Model               Size                                     States       Time
=================== ======================================== ============ ========
label lifecycle     4 columns, 3 banks of 2 labels, 4 list   8,362,125    141 s
                    entries, 2 stored a cluster, join queue
                    4, closure queue 2, counts saturating
                    at 3
resolver pipeline   4 columns, 3 rows a frame, 3 banks of 2  310,184      27 s
                    labels, merge queue 1
=================== ======================================== ============ ========

The pipeline model at 5 columns had explored more than 4 million states
in 226 s without finishing, and was stopped. The lifecycle model with
counts saturating at 7, 5 list entries and a separate release of moved
labels passed 36 million states in 300 s without an error and was cut
down to the size above.

5 Results and decisions
=======================

5.1 Merge queue depth
---------------------

The merge queue needs one waiting slot besides the one that issues. The
model proves this at 4 columns, and the argument below holds for 134.

- A column makes two reads only at a run start whose NW and NE hold
  different labels while N is inactive. A continuing pixel can only see
  a new label at NE.
- A closure falls only on an inactive column, because an active pixel
  at c touches the label in column c-1 as NW, and two adjacent
  previous-row columns carry one label.
- After a column with two reads, the next column makes none. Its NE is
  in the same previous-row run as the first column's NE, and column c
  cannot close because N was inactive there.

The waiting slot is therefore consumed in the next cycle. With no
waiting slot the model fails at once (test MC-1).

5.2 Forwarding
--------------

Forwarding of the last two writes is sufficient and both are needed.
With one write forwarded, a fold that reads a current-row label in the
cycle in which that label's run end is written uses undefined macro data
(test MC-2).

5.3 Rightmost-run flags
-----------------------

When a run label is written at a column, the flags of every earlier
current-row column that holds the same label are cleared. This must
compare against the labels after that cycle's relabel. Compared before
it, a column relabelled from a merged run keeps its flag, and the
cluster closes while it can still grow (test MC-3).

5.4 Ordering without retargeting
--------------------------------

All reads, pixel additions and run ends pass through the one in-order
slot stream and take effect at the use stage. A fold of a current-row
label then always follows that label's run end. The source of a queued
read is never replaced later, because the flops were relabelled when the
slot was made. The target of a queued run end must not be relabelled,
because a later fold reads the accumulator entry that this run end
writes.

5.5 Label table writes
----------------------

A run start writes the label's own number into the label table. The
link of an old root to its new root is not written. With every stored
label a root, such a link is never read, and it would need port B in
the same slot as the run start that caused it (a pixel at column 0 under
a pixel at column 0 starts a run and folds the label above in one slot).
Every lookup in the model finds the entry of its label pointing to
itself. The RTL does write the link at a fold, in the fold's own slot,
because its fold and run start are separate events with a port B write
each. The link is never read, so the model's result holds.

5.6 Banks and release
---------------------

With three banks a closed label may be released up to one column less
than a row after its closure and is still free when its bank is
allocated again. With two banks a cluster whose last pixel is in the
last column of a row is still being read out when its bank allocates
again in the row after next (test MC-4). A closed cluster that waits for
its joins is held in the closure queue, not in the tables, so a backed-up
join queue never holds a label. Without the wait for joins, a cluster is
handed on with one of its joins still queued (test MC-5).

6 Directed tests
================

Each counterexample is a directed test. The table below gives the
active lane columns of each row of a frame (all other pixels are below
the threshold) and the expected result. The columns may be shifted right
together to keep a case out of the halo, which changes only its
position.

====== ================================================ ====================================
Test   Rows (active lane columns)                       Expected
====== ================================================ ====================================
MC-1   row 0: 0, 2. row 1: 1                            one cluster of 3 pixels
MC-2   row 0: 0 to 3. row 1: 0, 3                       one cluster of 6 pixels
MC-3   row 0: 1, 3. row 1: 0, 2. row 2: 3               one cluster of 5 pixels
MC-4   row r: 133. row r+2: 0                           two clusters of 1 pixel
MC-5   dense rows that fill the join queue, then        every cluster is handed on after its
       clusters that close while their joins wait       joins are written, and the pixel list
                                                        is empty after the frame
====== ================================================ ====================================

MC-4 is the bank case of the design review and passes with three banks.
MC-5 was found at the model's list size of 4 entries and has no exact
form at 256 entries. The comb row under a full row covers it in the
testbench.

7 What the models leave out
===========================

The pipeline model has no lane gaps. A gap stops the window while the
slot stream keeps draining, which can only shorten the queue, but the
closing pass running ahead of a late first row is not modelled. It has
no frame errors, no truncated or dropped flags, and no saturation,
because accumulators are exact sets.

The lifecycle model moves data atomically with each message and delays
only the release of a closed label. Its timing is scaled to rows of 4
columns, so a release within one column less than a row stands for the
8 cycles of the 134-column row. It has no pixel values, and it counts
chain entries instead of linking them, so the link order of a chain and
the walk of peak-and-split are not checked.

Neither model checks the APB side, the record path or the reset of the
resolver in mid-frame.

8 Running
=========

``make -C model/murphi`` builds and runs both models, with the outputs in
``build/murphi`` (the variable ``BUILD`` moves them, ``THREADS`` sets the
verifier's threads). It fails on any error, deadlock, failed invariant
or liveness property, on a missing tool, and on a log without the
verifier's summary line. ``make -C model/murphi counterexamples`` builds
the five variants of section 6, each with one constant changed, and
fails unless each of them fails with its own message. Both targets run
outside CI.
