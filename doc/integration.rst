.. ====================================================================
.. integration.rst
.. Bauru-CLS notes for chip integration
.. ====================================================================

==============================
Bauru-CLS Integration Notes
==============================

1 Block
=======

Bauru-CLS is delivered as one hard block, ``bauru_cls``, in IHP SG13G2.
It is the chip's counting engine. It takes six pixel lanes from the
digitizer, emits electron records to the record packer and is configured
over APB3. Two revisions are delivered, each signed off on its own. The
base revision has the record bus on the east edge. The late change moves
the record bus to the north edge and is made by ECO on the base's routed
database.

The block's physical properties are listed below.

===================== =============================================================
Property              Value
===================== =============================================================
Cell                  ``bauru_cls``
Outline               L of 3,680 um by 2,046 um, less the north-east notch from
                      (2,455, 1,228) to (3,680, 2,046), which stays free for the
                      bias DAC and temperature monitor
Signal layers         Metal1 to Metal5
Supply layer          TopMetal1, vertical straps
Reserved              TopMetal2 belongs to the top level
Supplies              ``VDD`` and ``VSS``, 1.20 V nominal, 1.08 V at the slow corner
Macros                24 kit SRAMs inside the block, none exposed
===================== =============================================================

If a tool cannot take the outline as a polygon, the block is built as
its bounding box with the notch blocked inside it on every layer. Its
LEF then gives the L by an OVERLAP obstruction rather than by blockages
on the routing layers, so that the top level can still place the DAC
and the monitor in the notch.

2 Pins
======

Pins are placed by edge, as listed below. The lane pins lie in strip
order from west to east, and each lane has 14 pins (``pix_valid[k]``,
``pix_sof[k]`` and ``pix_data[12k+11:12k]``).

=========================================== ================ ==========================================
Ports                                       Edge             Position
=========================================== ================ ==========================================
Lanes 0 and 1                               south            0 to 63 um
Lanes 2 and 3                               south            920 to 983 um
Lane 4, ``clk``, ``rst_n``                  south            1,840 to 1,903 um, ``clk`` at 1,840 um
Lane 5                                      south            2,760 to 2,823 um
APB3, ``apb_clk``, ``apb_rst_n``            west             920 to 1,120 um
``scan_en``, ``test_mode``, scan chains     west             below the APB pins
Record bus, base revision                   east             928 to 1,228 um, below the notch
Record bus, late change                     north            1,840 to 2,455 um, west of the notch
=========================================== ================ ==========================================

The record bus has 66 pins (``rec_data[63:0]``, ``rec_valid`` and
``rec_ready``). In the late change they stand in the packer's order,
which is delivered with that revision's views.

3 Clocks
========

The block has two clocks, asynchronous to each other, listed below.

=========== ============ ===================================================================
Clock       Frequency    Source and use
=========== ============ ===================================================================
``clk``     156.25 MHz   chip core clock, set by the sensor's row time. The digitizer's lane
                         registers and the record packer must be clocked by ``clk`` itself.
``apb_clk`` 40 MHz       clock of the chip's APB3 requester
=========== ============ ===================================================================

The block's clock tree has an insertion delay of at most 3.0 ns from
the ``clk`` pin. The port budgets of section 5 count from the mean clock
arrival at the block's port registers, so the top level balances the
digitizer's and the packer's registers to that arrival, which the
block's Liberty views give. In shift mode the tester drives both clocks
at 25 MHz.

4 Resets
========

Both resets are active low, asserted asynchronously and released
through a two-flop synchronizer of their own domain. Their requirements
are listed below.

=============== ========== ========================== ================================================
Reset           Domain     Minimum length             While asserted
=============== ========== ========================== ================================================
``rst_n``       clk        8 ``apb_clk`` cycles       lane samples are ignored, ``rec_valid`` is low,
                           (200 ns)                   APB counter reads return an error
``apb_rst_n``   apb_clk    8 ``apb_clk`` cycles       ``apb_ready`` is low, records keep flowing
                           (200 ns)
=============== ========== ========================== ================================================

Both clocks must run during either reset. Either reset may be applied
alone or both together. The behaviour of each is given in the Bauru-CLS
Specification (section 3.3). After ``rst_n`` the core asks the APB side
for its configuration, which is sent again if software has committed
one since the last APB reset. Each strip drops and counts frames until
it holds a configuration. In ``test_mode`` the synchronizers are bypassed and
both resets act directly.

5 Port timing
=============

Every input is assumed driven by ``sg13g2_buf_4`` and every output to
see 10 fF. The outside delays that the block is built for are listed
below, against the mean clock arrival at the port registers. The late
change raises three of them.

=============== ========= ========= ==================== ====================
Ports           Clock     Type      Base revision        Late change
=============== ========= ========= ==================== ====================
Pixel lanes     clk       input     2.6 ns               3.0 ns
``rec_data``,   clk       output    3.0 ns               3.5 ns
``rec_valid``
``rec_ready``   clk       input     3.0 ns               3.5 ns
APB3 inputs     apb_clk   input     11 ns                11 ns
APB3 outputs    apb_clk   output    11 ns                11 ns
=============== ========= ========= ==================== ====================

The minimum delay of every port is 0 ns. The scan ports are timed in
shift mode only.

6 Delivered views
=================

Each revision is delivered with the views below.

================= ===========================================================
View              Content
================= ===========================================================
GDS               the block's layout
LEF               abstract with pins, obstructions and supply pins
Liberty           timing views at the slow (1.08 V, 125 C), typical
                  (1.20 V, 25 C) and fast (1.32 V) corners
Netlist           Verilog after routing, scan included
SPEF              parasitics at the slow, typical and fast corners
SDC               one file for each mode, ``func`` and ``shift``
================= ===========================================================

7 Power
=======

The block's supply pins are its TopMetal1 straps, 14 um wide, vertical,
with the VDD and VSS straps each 100 um apart and 50 um from each other.
The top level joins them from horizontal TopMetal2 straps, which must be
at most 150 um apart for each net over the whole block, with a TopVia2
array at every crossing of like nets.

The static drop limit of 3% per rail is shared. The block takes 1%
(12 mV at 1.20 V) from the TopMetal2 crossings to its cells, and the top
level has 2% for its TopMetal2 grid, pads and package. The block's drop
is judged with feed points at those crossings. The block draws about
170 mW on the sustained workload and at most about 320 mW with every
memory accessed in every cycle (estimates).

8 Scan and test mode
====================

The block has 32 scan chains (``scan_in[31:0]`` and ``scan_out[31:0]``),
each of one clock domain and at most about 1,000 flops. One chain holds
the ``apb_clk`` domain and the other 31 the ``clk`` domain. The chain of
each port and its length are delivered with the netlist. The SRAM
macros are not covered by scan.

A test uses the following sequence.

1. Hold ``rst_n`` and ``apb_rst_n`` high and set ``test_mode`` to 1.
   The reset synchronizers then pass the reset pins through, and every
   clock gate is open.
2. Set ``scan_en`` to 1 and shift with both clocks at 25 MHz for the
   longest chain's length.
3. Set ``scan_en`` to 0 and apply the capture clock pulses.
4. Set ``scan_en`` to 1 and unload, loading the next pattern at the same
   time.

Before functional use, ``test_mode`` and ``scan_en`` are set to 0 and
both resets are applied for at least 8 ``apb_clk`` cycles.

9 Late change
=============

The late change is part of the next chip floorplan. It is made by ECO on
the base revision's routed database and delivered beside the base
revision, with its own sign-off and a measured count of disturbed
instances. It makes the following changes.

- The record bus (64 data bits, ``rec_valid`` and ``rec_ready``) moves
  to the north edge between 1,840 and 2,455 um, in the packer's order.
- The record output and ``rec_ready`` input delays rise to 3.5 ns.
- The pixel input delay rises to 3.0 ns.

The clock tree, the macro placement and the south and west pins are
unchanged. No flops are added, and at most 3% of the instances are
added, resized or moved. The changed netlist is proved equivalent to the
base netlist.
