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
It is the chip's counting engine. It takes three pixel lanes from the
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
Outline               L of 3,307.68 um by 1,852.20 um, less the north-east notch
                      from (2,211.84, 1,118.88) to (3,307.68, 1,852.20), which
                      stays free for the bias DAC and temperature monitor
Signal layers         Metal1 to Metal5
Supply layer          TopMetal1, vertical straps
Reserved              TopMetal2 belongs to the top level
Supplies              ``VDD`` and ``VSS``, 1.20 V nominal, 1.08 V at the slow corner
Macros                12 kit SRAMs inside the block, none exposed
===================== =============================================================

If a tool cannot take the outline as a polygon, the block is built as
its bounding box with the notch blocked inside it on every layer. Its
LEF then gives the L by an OVERLAP obstruction rather than by blockages
on the routing layers, so that the top level can still place the DAC
and the monitor in the notch.

2 Pins
======

Pins are placed by edge, as listed below, in the block's coordinates.
South pins are on Metal2, and west and east pins on Metal3. The lane
pins lie in strip order from west to east, and each lane has 14 pins
(``pix_valid[k]``, ``pix_sof[k]`` and ``pix_data[12k+11:12k]``).

=========================================== ================ ==========================================
Ports                                       Edge             Position
=========================================== ================ ==========================================
Lane 0                                      south            12.00 to 247.20 um
Lane 1                                      south            1,107.84 to 1,311.84 um
``clk``, ``rst_n``                          south            1,327.68 and 1,343.04 um
Lane 2                                      south            2,203.68 to 2,438.88 um
``scan_en``, ``test_mode``, scan chains     west             572.46 to 816.06 um
APB3, ``apb_clk``, ``apb_rst_n``            west             826.14 to 1,026.06 um
Record bus, base revision                   east             829.08 to 1,108.80 um, below the notch
Record bus, late change                     north            west of the notch, above the output stage
                                                             (1,517.76 to 2,172.96 um)
=========================================== ================ ==========================================

The record bus has 66 pins (``rec_data[63:0]``, ``rec_valid`` and
``rec_ready``). In the late change they stand in the packer's order,
which is delivered with that revision's views.

2.1 Late change revision
------------------------

In the late change revision the record bus stands on the north edge,
west of the notch and above the output stage. Its 66 pins are on
Metal2, as the other pins of a horizontal edge are, and 10.08 um apart
(21 Metal2 tracks). Each pin's outer edge lies on the die's north edge
at y = 1,852.20 um. Every other pin stays where the base revision has
it.

The packer order runs from west to east: the low data word
(``rec_data[0]`` to ``rec_data[31]``), then ``rec_valid`` and
``rec_ready``, then the high word (``rec_data[32]`` to
``rec_data[63]``). The packer takes a record as two 32-bit words, so
each word meets its own half of the packer's register in bit order, and
the handshake pins stand between them, equally far from both halves.
The pins are listed below, with the x of each pin's centre as
``eco/record_pins.py`` writes it.

=================== ====== ========== ========
Pin                 Order  x (um)     Layer
=================== ====== ========== ========
``rec_data[0]``     1      1,517.76   Metal2
``rec_data[1]``     2      1,527.84   Metal2
``rec_data[2]``     3      1,537.92   Metal2
``rec_data[3]``     4      1,548.00   Metal2
``rec_data[4]``     5      1,558.08   Metal2
``rec_data[5]``     6      1,568.16   Metal2
``rec_data[6]``     7      1,578.24   Metal2
``rec_data[7]``     8      1,588.32   Metal2
``rec_data[8]``     9      1,598.40   Metal2
``rec_data[9]``     10     1,608.48   Metal2
``rec_data[10]``    11     1,618.56   Metal2
``rec_data[11]``    12     1,628.64   Metal2
``rec_data[12]``    13     1,638.72   Metal2
``rec_data[13]``    14     1,648.80   Metal2
``rec_data[14]``    15     1,658.88   Metal2
``rec_data[15]``    16     1,668.96   Metal2
``rec_data[16]``    17     1,679.04   Metal2
``rec_data[17]``    18     1,689.12   Metal2
``rec_data[18]``    19     1,699.20   Metal2
``rec_data[19]``    20     1,709.28   Metal2
``rec_data[20]``    21     1,719.36   Metal2
``rec_data[21]``    22     1,729.44   Metal2
``rec_data[22]``    23     1,739.52   Metal2
``rec_data[23]``    24     1,749.60   Metal2
``rec_data[24]``    25     1,759.68   Metal2
``rec_data[25]``    26     1,769.76   Metal2
``rec_data[26]``    27     1,779.84   Metal2
``rec_data[27]``    28     1,789.92   Metal2
``rec_data[28]``    29     1,800.00   Metal2
``rec_data[29]``    30     1,810.08   Metal2
``rec_data[30]``    31     1,820.16   Metal2
``rec_data[31]``    32     1,830.24   Metal2
``rec_valid``       33     1,840.32   Metal2
``rec_ready``       34     1,850.40   Metal2
``rec_data[32]``    35     1,860.48   Metal2
``rec_data[33]``    36     1,870.56   Metal2
``rec_data[34]``    37     1,880.64   Metal2
``rec_data[35]``    38     1,890.72   Metal2
``rec_data[36]``    39     1,900.80   Metal2
``rec_data[37]``    40     1,910.88   Metal2
``rec_data[38]``    41     1,920.96   Metal2
``rec_data[39]``    42     1,931.04   Metal2
``rec_data[40]``    43     1,941.12   Metal2
``rec_data[41]``    44     1,951.20   Metal2
``rec_data[42]``    45     1,961.28   Metal2
``rec_data[43]``    46     1,971.36   Metal2
``rec_data[44]``    47     1,981.44   Metal2
``rec_data[45]``    48     1,991.52   Metal2
``rec_data[46]``    49     2,001.60   Metal2
``rec_data[47]``    50     2,011.68   Metal2
``rec_data[48]``    51     2,021.76   Metal2
``rec_data[49]``    52     2,031.84   Metal2
``rec_data[50]``    53     2,041.92   Metal2
``rec_data[51]``    54     2,052.00   Metal2
``rec_data[52]``    55     2,062.08   Metal2
``rec_data[53]``    56     2,072.16   Metal2
``rec_data[54]``    57     2,082.24   Metal2
``rec_data[55]``    58     2,092.32   Metal2
``rec_data[56]``    59     2,102.40   Metal2
``rec_data[57]``    60     2,112.48   Metal2
``rec_data[58]``    61     2,122.56   Metal2
``rec_data[59]``    62     2,132.64   Metal2
``rec_data[60]``    63     2,142.72   Metal2
``rec_data[61]``    64     2,152.80   Metal2
``rec_data[62]``    65     2,162.88   Metal2
``rec_data[63]``    66     2,172.96   Metal2
=================== ====== ========== ========

The revision raises three outside delays, listed below against the mean
clock arrival at the port registers. Every other budget is as in
section 5.

=============================== ========= ========= ============
Ports                           Clock     Type      Delay
=============================== ========= ========= ============
Pixel lanes                     clk       input     3.0 ns
``rec_data``, ``rec_valid``     clk       output    3.5 ns
``rec_ready``                   clk       input     3.5 ns
=============================== ========= ========= ============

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
shift mode only. The tables below are generated from the routed views
of both revisions by ``make port-loads``, and ``make port-loads-check``
fails when they no longer match the layout.

.. include:: generated/port_loads.rst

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

The block's supply pins are its TopMetal1 straps, vertical and 4.0 um
wide. The straps of each net are 151.2 um apart, and VDD and VSS are
75.6 um apart, with the first VSS strap centred at x = 47.88 um and the
first VDD strap at x = 123.48 um. The seven straps of each net east of
x = 2,201.76 um stop below the notch.

The top level joins them from horizontal TopMetal2 straps, with a
TopVia2 array at every crossing of like nets. The block's drop analysis
assumes TopMetal2 straps 150 um apart for each net, with VDD at
y = 37.5 + 150k um and VSS at y = 112.5 + 150k um in the block's
coordinates, which gives 238 VDD and 229 VSS crossings. A top-level grid
with a wider pitch than this must be checked again against the block's
share below.

The static drop limit of 3% per rail is shared. The block takes 1%
(12 mV at 1.20 V) from the TopMetal2 crossings to its cells, and the top
level has 2% for its TopMetal2 grid, pads and package. The block's
measured figures are listed below.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Power on the sustained workload 102.1 mW (clock network 32.0 mW), typical
                                corner, 1.20 V and 25 C, sign-off run 4
Static drop, VDD                1.76 mV (0.147%), sign-off run 4
Static drop, VSS                1.74 mV (0.145%), sign-off run 4
=============================== ==============================================

The power comes from the routed layout with the sustained workload's
activity, which was simulated without cell delays, so glitch power is
left out. The drops are static, with ideal supplies at the crossings
above.

8 Scan and test mode
====================

The block has 32 scan chains (``scan_in[31:0]`` and ``scan_out[31:0]``),
each of one clock domain and at most 640 flops. One chain holds the
``apb_clk`` domain's 128 flops and the other 31 the ``clk`` domain's
19,839. The chain of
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
  to the north edge west of the notch, above the output stage
  (1,517.76 to 2,172.96 um), in the packer's order.
- The record output and ``rec_ready`` input delays rise to 3.5 ns.
- The pixel input delay rises to 3.0 ns.

The clock tree, the macro placement and the south and west pins are
unchanged. No flops are added, and at most 3% of the instances are
added, resized or moved. The changed netlist is proved equivalent to the
base netlist.

10 Hand-off views
=================

Every view of a revision is made from its routed database by ``make
handoff``, which builds the base revision by default and the late change
with ``REVISION=bauru_cls_eco``, from that revision's database and
constraints. The views are written to ``build/REVISION/views`` beside
the revision's GDS, and none is kept in the repository. They are listed
below.

================== ========================== ========== ========= ===================================================
View               File                       Corner     Mode      Made by
================== ========================== ========== ========= ===================================================
GDS                ``REVISION.gds``           none       none      the routed DEF merged with the kit's cell and SRAM
                                                                   layouts (``make gds`` for the base)
LEF abstract       ``bauru_cls.lef``          none       none      the router's abstract, with its obstructions
                                                                   replaced by the L outline on Metal1 to Metal5 and
                                                                   OVERLAP
Netlist            ``bauru_cls.v``            none       none      routed netlist without fill and decap cells
Netlist, supplies  ``bauru_cls.pg.v``         none       none      the same with ``VDD`` and ``VSS`` connections
SPEF               ``bauru_cls_typ.spef``     typical    none      extraction with the kit's rules
                   ``bauru_cls_slow.spef``    slow                 the same, capacitance times 1.12
                   ``bauru_cls_fast.spef``    fast                 the same, capacitance times 0.88
Liberty            ``bauru_cls_slow.lib``     slow       func      timing model on the slow SPEF, 1.08 V, 125 C
                   ``bauru_cls_typ.lib``      typical    func      timing model on the typical SPEF, 1.20 V, 25 C
                   ``bauru_cls_fast.lib``     fast       func      timing model on the fast SPEF, 1.32 V, -40 C
SDC                ``bauru_cls_func.sdc``     slow       func      the mode's constraints as read on the routed block
                   ``bauru_cls_shift.sdc``    slow       shift     the same for scan shift
================== ========================== ========== ========= ===================================================

The abstract gives the signal pins on Metal2 and Metal3 and the
``VDD`` and ``VSS`` straps on TopMetal1 as pins. Metal1 to Metal5 are
blocked over the L, while the notch, TopMetal1 between the straps and
all of TopMetal2 stay free for the top level.

The parasitics follow the sign-off corners. One extraction with the
kit's rules gives the typical corner, and the slow and fast corners
scale every capacitance by 1.12 and 0.88, with resistance unchanged.
The kit's rules hold one nominal model only, so no corner has rules of
its own.

Each Liberty model is written in a session of its own, so that no
model takes another corner's clock-to-output times. The functional
constraints are read without their ``set_driving_cell`` lines, since
the top level drives the inputs with its own cells. The models assume
ideal input slews and leave clock uncertainty to the top level. Their
input setup and hold checks carry the block's 5% derates, and their
output delays carry none, so that the top level applies its own. The output pins'
capacitance is the block's own wire to the port, which the top level's
timer adds to its load. The resets keep their arcs to ``clk`` and
``apb_clk``, but their bound inside the block is a ``set_max_delay`` of
6.4 ns that ignores clock latency, which a Liberty arc cannot carry.
The top level must bound ``rst_n`` and ``apb_rst_n`` by its own
constraint.

The delivered SDC of each mode names the register clock pin that the
port delays count from, so the top level reads it without the sign-off
command's SDC procedures. It holds the block's driving cells and loads as section 5 gives
them.

``make check-views`` compares each model's input setup and hold checks
and its early and late output delays with flat timing of the routed
block at the same corner, on the same SPEF and constraints, with an
output load of 10 fF. Every arc must agree within 20 ps, which is
twice the largest difference seen on the routed block and less than
half of the 50 ps hold uncertainty of ``clk``. A slow model written on
the typical SPEF misses by up to 0.32 ns and fails it.

The block is not filled. Metal fill and the density rules of every
layer are left to the top level, which fills the block's area together
with its own and checks density over the whole chip.
