.. ====================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ====================================================================

==============================
Bauru-CLS Design Review
==============================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
is a fault shown by a concrete case, with the fix now in the plan and
the test or run that covers it. Bench runs are named as in the
testbench. The review also found these sound: the 67-run bound against a
bank of 85, the two-write forwarding against the macro's two-cycle read,
the record bus load, halo handling of own-column peaks, the pin counts
on every edge, every port budget before and after the late change, the
label table loop and the macro input hold.

The findings were made on the six-strip plan. Where a fix gives a size
or a distance (DR-15, DR-24, DR-25, DR-29 and DR-30), the figure is
that plan's, and the three-strip layout as built has its own figures in
the implementation plan (sections 3.4, 5.3, 6 and 7). The fix itself
applies unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - high
     - A 4-pixel cluster in rows 766 and 767 closes only when row 0 of
       the next frame passes it, about 1,550 cycles later, and never
       after the last frame.
     - Closing pass over row 767, driven by a free-running column
       counter and sharing row 0's cycles.
     - latency (a 4-pixel cluster in rows 766 and 767 of every strip in
       the last frame, with no frame after it, counted in
       ``record_latency_cycles``). No case sends another frame after a
       cluster that the closing pass must close, so the pass beside the
       next frame's row 0 closes no cluster in any test (frame_errors
       runs it empty on lane 0).
   * - DR-02
     - high
     - With ``rec_ready`` low for a frame, dropped closures keep their
       chains, and about 28 drops exhaust the 256-entry list for good.
     - A record may be dropped, a chain never. Walks go on under
       back-pressure, and a closure that meets a full queue is freed
       without a record and counted.
     - backpressure (frame 0 lossy, frame 1 exact, ``LIST_FREE`` 256)
   * - DR-03
     - high
     - With toggle handshakes, an APB reset alone returns the request
       toggle to 0, which the core takes as a new request.
     - Four-phase request and acknowledge, capture on a rising request,
       no reset on the held data, and a request from the core after its
       own reset.
     - resets, config
   * - DR-04
     - high
     - The reset synchronizer's second stage is in a chain, and the
       first 0 shifted into it resets the core domain.
     - Each synchronizer passes its reset pin through in ``test_mode``,
       with the resets held released during shift.
     - scan shift simulation through every chain on the routed netlist
   * - DR-05
     - high
     - A strip closes a cluster about every 97 cycles, and isolated
       25-pixel clusters take 100 to 140 cycles, so the backlog grows
       all frame.
     - Footprint specified (1 to 25 pixels, mean about 9), walk budgeted
       at two cycles a link, closure queue sized from the reference
       model's statistics.
     - workload (``electrons_per_100_pixels``), the model's queue
       statistics
   * - DR-06
     - high
     - Two 5x5 electrons two columns and one row apart form a 38-pixel
       cluster, which gives one oversize record.
     - None to the scratch. 64 pixels would cost about 6,000 flops, such
       clusters are rare at the specified footprint, and the limit is
       stated.
     - edges (four 38-pixel pairs a strip, one oversize record each,
       exact). The oversize rate of the 5x5 stress traffic (41.6%) comes
       from the reference model (Bauru-CLS Model Statistics, section 5).
       The stress5x5 run checks its records for form only and reports no
       rate.
   * - DR-07
     - high
     - Isolated 5x5 electrons hold 240 to 255 list entries at peak, and
       overlapping ones 480 to 780.
     - The list size is fixed, so the sustained rate is specified for
       the footprint, and a cluster stops storing at 32 pixels.
     - workload (``LIST_MIN_FREE``), stress5x5 (``PIXELS_DROPPED``)
   * - DR-08
     - medium
     - With two banks, a run ending in column 132 is handed on in row
       r + 2, when its bank already allocates label 0 again.
     - Three banks of 85 by row modulo 3.
     - edges (columns 127 to 133, new clusters two rows later), resolver
       pipeline model
   * - DR-09
     - medium
     - ``pix_sof`` at row 400 starts a new row 0 while clusters of rows
       399 and 400 are open.
     - Frame error. The frame is dropped and counted, live clusters close
       truncated, and the strip restarts at the next ``pix_sof``.
     - frame_errors
   * - DR-10
     - medium
     - 67 single pixels over a full row need 134 pixel writes and 66
       joins in 134 cycles of a single port.
     - Joins wait in a queue within the port budget, a cluster is handed
       on after its joins, and pixels are dropped when the queue is full.
     - comb
   * - DR-11
     - medium
     - With 4 row bits, rows 100 and 116 of a 20-row track alias.
     - Replaced by DR-22 (five bits of column and row).
     - edges (20-row tracks)
   * - DR-12
     - medium
     - 25 links need 50 cycles, and an 18-peak cluster needs 36
       divisions, about 436 cycles in all.
     - Two cycles a link and 4 cycles a peak, for 346 cycles (348 with
       DR-31).
     - latency (``record_latency_cycles``, 18-peak lattice)
   * - DR-13
     - medium
     - The 256x32 macros give 5.35 to 5.44 ns clock to data at the slow
       corner, leaving 0.19 to 0.29 ns.
     - Budget with that figure, capture flops by the pins, macro clock
       slew at most 0.2 ns, a later capture clock where slack allows.
       Refined by DR-26.
     - routed slow-corner timing of every macro read path, per macro
   * - DR-14
     - medium
     - 23,000 scan flops take 1.46 mm\ :sup:`2`, leaving 5.3 um\ :sup:`2`
       for each other cell.
     - Area from the register count (2.25 mm\ :sup:`2`) and the L sized
       at 62%, fixed from the first synthesis.
     - first synthesis area, utilization over the L at first placement
   * - DR-15
     - medium
     - The label table and pixel list fill an 837 um group and leave 23
       um between groups.
     - 920 um columns, an 857 um group with the macros 20 um apart,
       63 um gaps.
     - floorplan check (keep-outs and spacing)
   * - DR-16
     - medium
     - A 60 um channel with 20 um halos leaves five rows for 208 flops
       and about 80 delay cells.
     - 100 um channel with 5 um halos, merge arithmetic beside the pair.
     - first placement density, floorplan check
   * - DR-17
     - low
     - The sample drop counter is held in reset with the logic it counts.
     - Samples during a core reset and its release cycles are neither
       processed nor counted.
     - resets (counters)

2 Second review
===============

A second review worked six cases through the plan. Each held for the
plan and is settled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - high
     - A 13-pixel cluster with columns {1,2,3}, {0,4}, {0,2,4}, {0,2,3},
       {0,2} in rows 0 to 4. After the row 3 merge and the row 4 move,
       column 2 reads its stored label, which is no longer a root.
     - On every move or merge the old root is replaced in every stored
       row label and every lookup in flight, so every stored label is a
       root.
     - merges (13-pixel staircase), resolver pipeline model
   * - DR-19
     - high
     - Samples 90, 200, 200, 80 give no strict maximum, or two peaks
       with greater-or-equal, and two strips may choose differently.
     - One total order (higher sample, then lower row, then lower tile
       column) for peaks and ascent, in every strip and the model.
     - edges (equal highest pixels across each strip boundary), random
   * - DR-20
     - medium
     - A single pixel at the start of frame N+1 is recorded before the
       last records of a many-peak cluster of frame N.
     - Frame parity bit in the record, and records of adjacent frames may
       interleave.
     - every run checks each record's parity
   * - DR-21
     - medium
     - The held configuration is random at power-up, and a
       ``pix_sof`` five cycles after a core reset starts a frame before
       the configuration returns.
     - Valid flags on both sides. The APB side sends only a committed
       set, and strips drop and count frames until they hold one.
     - config (frame 0 before any configuration), resets
   * - DR-22
     - medium
     - A 20-pixel vertical line with two peaks is taller than 4 row bits
       address and gives one oversize record.
     - Low five bits of column and row in the entry, positions against
       the bounding box, oversize only above 32 pixels.
     - edges (20-row tracks with two peaks)
   * - DR-23
     - medium
     - A 33-pixel cluster in tile columns 128 to 130 is oversize in
       strips 0 and 1, and both report it.
     - An oversize or dropped record comes only from the strip that owns
       the column of the bounding box's centre.
     - edges (33-pixel cluster)

3 Derivations of the implementation plan
========================================

Deriving the plan's sizes and margins again from the kit's LEF and
Liberty views gave the faults below. The Bauru-CLS Implementation holds
the fixed figures.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-24
     - low
     - The notch is given as 1,228 um by 818 um, but the region table
       starts it at 2,455 um, which makes it 1,225 um wide. 1,228 um is
       its lower edge.
     - Notch from (2,455, 1,228) to (3,680, 2,046). The L covers
       6,527,230 um\ :sup:`2` and the utilization stays 62.0%.
     - floorplan check (outline, utilization over the L)
   * - DR-25
     - low
     - The merge arithmetic is put in "the 63 um beside the pair", but
       the 702.83 um pair leaves 153.76 um beside it in the 856.59 um
       group. The 63 um is the lane gap.
     - Merge arithmetic beside the pair inside the group (133.76 um
       clear of the halo). The gap stays for the lanes.
     - first placement density, floorplan check
   * - DR-26
     - medium
     - The capture flop's setup is taken as 0.30 ns. At the macro's own
       read-data slew (0.08 to 0.15 ns) it is 0.30 to 0.36 ns, which
       leaves 0.13 to 0.29 ns on the accumulator, 0.31 to 0.47 ns on the
       label table and 0.26 to 0.42 ns on the pixel list.
     - Read-data nets under 10 fF and macro clock slew at most 0.2 ns,
       which leave at least 0.25 ns on the accumulator.
     - routed slow-corner timing of every macro read path, per macro
   * - DR-27
     - low
     - Above a 20 um halo, one row lies within 25 um of the pins and
       holds about 23 flops across the pixel list's 396 um of data pins,
       against 32 capture flops.
     - The rule becomes a read-data net under 10 fF, which the first two
       rows (up to 27.6 um) meet.
     - routed timing and extracted read-data nets, per macro
   * - DR-28
     - medium
     - ``u_config`` (about 3,700 flops, 0.27 mm\ :sup:`2`) has no
       region, and the counter read multiplexer in the APB region pulls
       1,868 snapshot bits across the die.
     - ``u_config`` joins the output stage (about 73% full), and the
       counter read multiplexer moves beside the snapshot set, so that
       32 bits cross.
     - first placement (region utilization, congestion), crossing
       bounds at routing
   * - DR-29
     - medium
     - The farthest sink is 3,886 um of wire from the ``clk`` pin, 2.9 mm
       of it in the trunk. ``sg13g2_buf_4`` every 200 um takes 1.1 ns/mm,
       3.2 ns for the trunk alone, over the 3.0 ns target.
     - Trunk of ``sg13g2_buf_16`` about every 600 um on Metal5, about
       1.0 ns, for about 2.3 ns of insertion delay.
     - clock tree report, the project's insertion and skew script
   * - DR-30
     - medium
     - The plan gave no strap widths or pitches, so the static drop was
       unchecked, and its share with the top level was not set.
     - Grid derived for 100 mW/mm\ :sup:`2`, about 1.7 mV against the
       block's 1% share. The top level keeps 2% and runs TopMetal2 at
       most 150 um apart.
     - sign-off static drop on the routed block, fed at the TopMetal2
       crossings
   * - DR-31
     - low
     - The latency budget starts at the strip, while the bench counts
       from the pin, before the lane's two register stages.
     - A row of 2 cycles is added, for 348 of 360.
     - latency (``record_latency_cycles``)
   * - DR-32
     - low
     - The cell estimate leaves out the relabelling of stored labels
       (about 2,500 cells a strip) and the macro input delay cells, about
       16,000 cells in all.
     - None now. The first synthesis's cell area resets the outline
       before RTL freeze.
     - first synthesis area report
   * - DR-33
     - low
     - If the bounding-box outline is used, a LEF with the notch
       obstructed on every layer keeps the top level's DAC and monitor
       out of the notch.
     - The LEF gives the L by an OVERLAP obstruction.
     - not covered yet, and needed only if the polygon outline fails

4 Review of the late relabel
============================

The labeler's late relabel (Bauru-CLS Specification, section 5) changes
the rule that every stored label takes a move or merge in its own cycle,
so it was reviewed in the same way, from the requirements, sections 4
and 5 of the specification and the change to the labeler. No fault of
the design was found. The findings below are statements of the
specification that the change makes untrue.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-34
     - low
     - A run start takes a new label X and moves its NW label A in
       cycle t. In cycle t + 1 entries 2 to 133 still hold A, flags
       included. Section 4 says that every stored label is a root and
       that the old label is replaced, and its flags cleared, in every
       entry in the same cycle. DR-18, the implementation plan (section
       2.4) and the model check (sections 1 and 5.5) say the same.
     - Section 4 to give the rule for the entries that are read.
       Entries 0, 1 and NW hold roots in every cycle and take each
       replacement and flag clear in its own cycle, and entries 2 to
       133 take them one cycle later. No table read follows a parent
       pointer, because only the window and the pass read the register.
       The model keeps the exact register, whose events the late one
       gives unchanged.
     - labeler assertions on entries 0, 1 and NW (every run in the event
       simulator), merges (13-pixel staircase)
   * - DR-35
     - low
     - A run start between NW label A and NE label B, both of the
       previous row's bank, relabels A to X in cycle t and B to X from
       the pending relabel in cycle t + 1. Section 5 says that cycle
       t + 1 can hold three relabels, but the relabel that waits is the
       one that cycle applies, and no other is made beside it. Cycle
       t + 1 applies two, A to X in entries 2 to 133 and B to X in
       entries 0, 1 and NW. The section also
       lists W among the labels read from the register, while W is the
       run's own label.
     - Section 5 to say two relabels and to leave W out of that list.
     - labeler assertion that no relabel is made beside a pending one

The cases below were worked through cycle by cycle, and no fault was
found in them:

- back-to-back relabels, and a run start that makes two,
- a relabel of entry 1 or 2 that the window reads in the same or the
  next cycle,
- entry 2 shifted into entry 1 while its late relabel is due,
- a run start with two relabels at column 132, followed by column 133
  and columns 0 to 3 of the next row,
- a relabel at column 133 of row 767, followed by the closing pass and
  the next frame's row 0 written in place,
- a frame error in the cycle of a pending relabel and in the cycle
  after a relabel,
- a gap in the lane beside a pending or late relabel,
- a core reset in the cycle of a relabel.

The same cases were run in a lockstep simulation (not kept in the
repository) of the labeler against its exact form of the previous
revision. The threshold front end fed both with random frames, lane
gaps, frame errors and resets, and every cycle compared the events, the
stores, ``accept_ready``, and every register entry and flag once the
late relabel is applied. The table gives its counts over four seeds.

==================================================== ==============
Case in the lockstep simulation                      Count
==================================================== ==============
Cycles compared                                      32,487,481
Relabels made                                        3,741,441
Relabels in consecutive cycles                       236,101
Late relabel kept off the new entry 133              2,313,567
Late relabel due on entry 2 as it shifts to entry 1  1,466,496
Relabels at columns 131 to 133 and 0 to 3            221,712
Late relabel in the closing pass                     78
Late relabel beside a row 0 write                    27
Late relabel at a frame error                        1,255
Pending relabel at a frame error                     51
Late relabel in a lane gap                           64,570
Core reset with a relabel due                        200
Differences                                          0
==================================================== ==============

Two altered labelers, one with the late relabel applied to the new entry
133 and one that shifts entry 2 into entry 1 without the cycle's
relabel, were each caught within 2,000 cycles. The bench passed every
case in both simulators on the change. The placement slack that the
change gains was not checked.

5 Review of the metal revision
==============================

The metal revision (Bauru-CLS Specification, section 3.7) was reviewed
from the requirements, the changed specification and interface, the RTL
patch, the layout scripts and the built revision, by a reviewer who had
no part in it. The RTL change, the proof against the patched RTL, the
fanout of the spare tie cells, the spare cells' freedom, the layer check
of the splice and the frozen table were found sound. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 7 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-36
     - medium
     - Held nets become special wiring, which carries no non-default
       rule. ``metal_result`` on Metal3 ran 0.22 um from the gated clock
       ``u_apb_regs._003_`` against its rule's 0.44 um, and
       ``metal_delay_65_aoi1`` on Metal2 0.28 um from
       ``u_apb_regs._001_`` against 0.56 um. No DRC rule is broken.
     - A routing blockage around every ruled piece on Metal1 to Metal3,
       grown by the rule's spacing less the layer's, and a check in the
       splice that fails on a changed wire inside one.
     - ``eco/metal/splice.py``, which failed on exactly these two wires
       of the earlier layout (runs/2026-12-24_metal_revision.rst,
       section 2)
   * - DR-37
     - low
     - A refused read at 0x182 loads the counter select in its setup
       phase, while the specification said that no register changes.
       No port shows it, since every transfer loads its own select.
     - The specification and interface now except the counter select
       and name the registers that do not change.
     - Reading of the RTL and specification 3.7
   * - DR-38
     - low
     - A commit at 0x006 while ``CONFIG_BUSY`` is 1 is refused with
       ``apb_slverr`` in the metal revision, and the interface's rule
       for a commit while busy said it completes without error.
     - The interface (section 4.2) states that a byte offset is refused
       before any rule of that list.
     - misaligned sequence of the patched configuration run (refused
       accesses while ``CONFIG_BUSY`` is 1)
   * - DR-39
     - low
     - The base does not read ``apb_addr[1:0]``, so a top level may
       leave them undriven, and in the metal revision they reach two
       spare buffers.
     - The integration notes (section 11) ask for both pins to be
       driven and give their loads in the revision's views.
     - Hand-off views of the metal revision, 466 items checked
