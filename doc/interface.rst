.. ====================================================================
.. interface.rst
.. Bauru-CLS ports, handshakes and registers
.. ====================================================================

==============================
Bauru-CLS Interface
==============================

1 Ports
=======

The ports are grouped by interface, and every port of an interface
carries its prefix. ``STRIPS`` is 3 and ``SCAN_CHAINS`` is 32.

=============== ===== ============== ========= ====== ===================================
Port            Dir   Width          Clock     Edge   Function
=============== ===== ============== ========= ====== ===================================
``clk``         in    1                        south  core clock, 156.25 MHz
``rst_n``       in    1              async     south  core reset, active low
``pix_valid``   in    STRIPS         clk       south  sample valid, one bit a lane
``pix_sof``     in    STRIPS         clk       south  first sample of a frame
``pix_data``    in    12 x STRIPS    clk       south  corrected sample, lane k in 12k+11:12k
``rec_valid``   out   1              clk       east   record valid
``rec_data``    out   64             clk       east   electron record
``rec_ready``   in    1              clk       east   record accepted
``apb_clk``     in    1                        west   APB clock, 40 MHz
``apb_rst_n``   in    1              async     west   APB reset, active low
``apb_addr``    in    12             apb_clk   west   byte address
``apb_sel``     in    1              apb_clk   west   select
``apb_enable``  in    1              apb_clk   west   access phase
``apb_write``   in    1              apb_clk   west   write
``apb_wdata``   in    32             apb_clk   west   write data
``apb_rdata``   out   32             apb_clk   west   read data, registered
``apb_ready``   out   1              apb_clk   west   transfer done, registered
``apb_slverr``  out   1              apb_clk   west   error response, registered
``scan_en``     in    1              static    west   scan shift enable
``test_mode``   in    1              static    west   test mode
``scan_in``     in    SCAN_CHAINS    clk/apb   west   scan chain inputs
``scan_out``    out   SCAN_CHAINS    clk/apb   west   scan chain outputs
=============== ===== ============== ========= ====== ===================================

2 Lane protocol
===============

Each lane is valid-only and is never stalled. The digitizer sends each
row as 134 samples, lane columns 0 to 133, and each frame as 768 rows,
with ``pix_sof`` high on the first sample (lane column 0, row 0) and low
on all others. Gaps of any length may fall between samples. The
behaviour on a frame error, a missing ``pix_sof`` and samples outside a
frame is given in the specification, section 2.6.

3 Record bus
============

The record bus is valid/ready. A record moves at a rising edge of
``clk`` when ``rec_valid`` and ``rec_ready`` are both high. Once
``rec_valid`` is high it stays high, and ``rec_data`` holds, until the
record moves. ``rec_ready`` may change at any cycle. The record format
is given in the specification, section 2.5.

4 APB3 completer
================

The completer follows APB3 with one wait state. ``apb_ready`` rises in
the second cycle of the access phase, and ``apb_rdata``, ``apb_ready``
and ``apb_slverr`` come from registers. A read or write of an unmapped
address, and a write to a read-only register, completes with
``apb_slverr`` high and changes nothing. While ``apb_rst_n`` is asserted
``apb_ready`` stays low, and an access that meets an APB reset completes
only after the APB domain leaves reset (Bauru-CLS Specification,
section 3.3).

Address bits 1 and 0 are treated by revision, as listed below. A
refused access has the timing of any other access. Its read data is 0,
and no register that software can read, no staging value, commit or
snapshot request takes effect.

================= ============================== ==========================================
Revision          Layout                         Access with ``apb_addr[1:0]`` not 00
================= ============================== ==========================================
Base              ``bauru_cls``                  bits 1 and 0 ignored, word register
                                                 accessed
Late change       ``bauru_cls_eco``              bits 1 and 0 ignored, word register
                                                 accessed
Metal             ``bauru_cls_metal``            refused with ``apb_slverr`` high
================= ============================== ==========================================


4.1 Register map
----------------

The registers are listed below. Offsets are byte addresses.

================= ================== ====== ========== ====================================
Offset            Name               Access Reset      Content
================= ================== ====== ========== ====================================
0x000             ``ID``             RO     see below  block code and revision
0x004             ``CTRL``           W1     0          bit 0 ``COMMIT``, bit 1 ``SNAPSHOT``;
                                                       reads 0
0x008             ``STATUS``         RO     0          see below
0x00C             ``STRIPS``         RO     3          number of strips
0x040 + 4k        ``THRESHOLD[k]``   RW     0          bits 11:0, threshold of strip k.
                                                       Bits 31:12 read 0 and ignore
                                                       writes.
0x100 + 0x40k+4i  counter i of strip RO     --         snapshot of counter i of strip k
                  k
0x300             ``RECORDS_OUT``    RO     --         snapshot of records accepted on the
                                                       record bus, a counter register
                                                       (section 4.2)
================= ================== ====== ========== ====================================

``ID`` holds the block code 0x434C53 in bits 31:8 and the revision in
bits 7:0. The revision changes with every metal-only revision of the
layout. Each revision bit is wired to one cell of a tie-high and
tie-low pair that both stay in the layout, so that a metal-only change
can set any bit by wiring alone. Both layouts of the rehearsal build of
release 1.1 hold all 16 tie cells of the eight bits. The revisions
read the values below. The late change revision reads the base's value,
because it is proved equivalent to the base at the ports. The metal
revision wires bit 0 to its tie-low cell and bit 1 to its tie-high
cell.

================= ============================== ============
Revision          Layout                         ``ID``
================= ============================== ============
Base              ``bauru_cls``                  0x434C5301
Late change       ``bauru_cls_eco``              0x434C5301
Metal             ``bauru_cls_metal``            0x434C5302
================= ============================== ============

``STATUS`` holds these bits.

=== ================== ======================================================
Bit Name               Meaning
=== ================== ======================================================
0   ``CONFIG_BUSY``    a configuration transfer is in flight
1   ``CONFIG_SENT``    at least one commit since the APB reset
2   ``SNAPSHOT_BUSY``  a counter snapshot is in flight
3   ``SNAPSHOT_VALID`` a snapshot has landed since the APB reset
4   ``CORE_RESET``     the core domain is in reset (synchronized)
=== ================== ======================================================

A snapshot in flight at an APB reset is abandoned, and
``SNAPSHOT_VALID`` stays 0 until a snapshot requested after the reset
lands.

The counters of strip k, at offset 0x100 + 0x40k + 4i, are these.

=== ===================== ================================================
i   Name                  Counts
=== ===================== ================================================
0   ``FRAMES``            frames accepted
1   ``FRAMES_DROPPED``    frames dropped for lack of a configuration
2   ``FRAME_ERRORS``      frames dropped at a frame error
3   ``SAMPLES_DROPPED``   valid samples outside an accepted frame
4   ``PIXELS_DROPPED``    active pixels not stored in the pixel list
5   ``CLOSURES_DROPPED``  closed clusters freed without a record
6   ``RECORDS``           records queued by the strip
7   ``RECORDS_DROPPED``   records dropped at a full record queue
8   ``CLUSTERS``          clusters closed, halo-only clusters and those
                          freed without a record included
9   ``LIST_FREE``         free pixel-list entries at the snapshot
10  ``LIST_MIN_FREE``     fewest free entries since the core reset
=== ===================== ================================================

4.2 Requests that meet
----------------------

These are the outcomes where two requests meet on one register or
resource. In the metal revision an access at a byte offset is refused
before any rule below applies, so a commit at a byte offset while
``CONFIG_BUSY`` is 1 completes with ``apb_slverr`` high.

- A write to ``THRESHOLD[k]`` while ``CONFIG_BUSY`` is 1 changes the
  staging register only. The transfer in flight carries the set copied
  at its commit.
- A commit while ``CONFIG_BUSY`` is 1 is ignored, and the write
  completes without error.
- While the core is out of reset, ``CONFIG_BUSY`` and ``SNAPSHOT_BUSY``
  read 0 in every ``STATUS`` read whose access phase begins 15
  ``apb_clk`` cycles or more after the edge at which ``apb_ready`` rose
  for the commit or snapshot request (Bauru-CLS Implementation,
  section 3.3).
- A snapshot request while ``SNAPSHOT_BUSY`` is 1 is ignored.
- A read of a counter register while ``SNAPSHOT_BUSY`` is 1 or
  ``CORE_RESET`` is 1 completes with ``apb_slverr`` high and
  ``apb_rdata`` 0. A snapshot request while ``CORE_RESET`` is 1 completes
  with ``apb_slverr`` high and starts nothing.
- A counter event in the cycle in which the snapshot is copied is
  counted after the copy.
- Until ``SNAPSHOT_VALID`` is 1, a counter register reads 0, and the
  read completes without error unless ``SNAPSHOT_BUSY`` or
  ``CORE_RESET`` is 1.
- A write to ``CTRL`` with ``SNAPSHOT`` set while ``CORE_RESET`` is 1
  completes with ``apb_slverr`` high and changes nothing, ``COMMIT``
  included.
- A commit while ``CORE_RESET`` is 1 starts a transfer that completes
  after the core reset. ``CONFIG_BUSY`` stays 1 until then, and a further
  commit is ignored.
- After a core reset, ``CONFIG_BUSY`` is 1 while the held set is sent
  again. It rises up to two ``apb_clk`` cycles after ``CORE_RESET``
  falls, because the core's state and its request for the configuration
  cross on separate synchronizers. Software therefore waits two
  ``apb_clk`` cycles after ``CORE_RESET`` reads 0, and reads ``STATUS``
  again, before it relies on ``CONFIG_BUSY`` or commits.
- A snapshot in flight when a core reset begins completes after it, with
  the counts since that reset.
- A configuration captured by the core while a frame is in progress is
  applied at the strip's next accepted ``pix_sof``.
- In the label and accumulator tables, a read of an address written in
  either of the two preceding cycles returns the newest data, by
  forwarding, never the macro's stale word.
