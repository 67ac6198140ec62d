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
over APB3. Three revisions are delivered, each signed off on its own.
The base revision has the record bus on the east edge. The late change
moves the record bus to the north edge and is made by ECO on the base's
routed database. The metal revision refuses APB accesses at a byte
offset and changes only the base's wiring on Metal1 to Metal3
(section 11).

Release 1.4 mends two defects of every strip's labeler. A ``pix_sof``
that follows a frame error before the cut frame's closing pass has
ended is refused and counted in ``FRAME_ERRORS`` (Bauru-CLS
Specification, section 2.6), and a cluster known to hold 32 pixels no
longer fills the pixel list (section 2.7). It has the registers,
``ID`` (0x434C5301), outline, pins, pin order, macro places, power grid
and spare cell places of release 1.3, and it draws 69.3 mW on the
sustained workload (section 7). Its timing and power views are new,
because the base was laid out again. The late change and metal
revisions are made again on this base by their scripts.

Release 1.5 has the function, registers, ``ID``,
outline, pins, pin order, macro places, power grid and spare cell places of release 1.4.
Its base is laid out again with a planned buffer tree on each reset
stage's release net, which keeps at least 1 ns of recovery slack at the
slow corner in every revision, so its timing and power views are new,
and it draws 71.0 mW on the sustained workload (section 7). The late
change and metal revisions are made again on this base by their
scripts.

Release 1.6 has the function, registers, ``ID``, outline, pins, pin
order, macro places, power grid, spare cell places and placement of
release 1.5. Its routed ECO sizes up one cell of the clock tree, which
brings the clock insertion delay at the slow corner to 2.75 ns, under
the block's aim of 2.8 ns, so its timing views are new. The late change
and metal revisions are made again on this base by their scripts.

The block's physical properties are listed below.

===================== =============================================================
Property              Value
===================== =============================================================
Cell                  ``bauru_cls``
Outline               L, less a north-east notch that stays free for the bias DAC
                      and temperature monitor
Signal layers         Metal1 to Metal5
Supply layer          TopMetal1, vertical straps
Reserved              TopMetal2 belongs to the top level
Supplies              ``VDD`` and ``VSS``, 1.20 V nominal, 1.08 V at the slow corner
Macros                12 kit SRAMs inside the block, none exposed
===================== =============================================================

The outline of the delivered layout is given below in the block's
coordinates, as built by the rehearsal build of release 1.1
(runs/2026-12-24_release_1_1.rst, section 4). The late change keeps
it.

.. include:: generated/outline.rst

If a tool cannot take the outline as a polygon, the block is built as
its bounding box with the notch blocked inside it on every layer. Its
LEF then gives the L by an OVERLAP obstruction rather than by blockages
on the routing layers, so that the top level can still place the DAC
and the monitor in the notch.

2 Pins
======

The lane pins lie in strip order from west to east, and each lane has
14 pins (``pix_valid[k]``, ``pix_sof[k]`` and ``pix_data[12k+11:12k]``).
In the pin tables, scan and test covers ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``, and APB3 covers every ``apb_`` port, its
clock and reset included. The pins of the base revision are listed
below by edge, with positions of pin centres along the edge in the
block's coordinates, from the routed base of the rehearsal build.

.. include:: generated/pins_base.rst

The record bus has 66 pins (``rec_data[63:0]``, ``rec_valid`` and
``rec_ready``). In the late change they stand in the packer's order,
which is delivered with that revision's views.

2.1 Late change revision
------------------------

In the late change revision the record bus stands on the north edge,
west of the notch and above the output stage, as the routed layout
below shows.

.. image:: layout_eco.png
   :width: 480

Its 66 pins are on Metal2, as the other pins of a horizontal edge are,
and 21 Metal2 tracks apart. Each pin's outer edge lies on the die's north edge. Every
other pin stays where the base revision has it, as the revision's pin
table below shows, from the late change layout of the rehearsal
build.

.. include:: generated/pins_eco.rst

The packer order runs from west to east: the low data word
(``rec_data[0]`` to ``rec_data[31]``), then ``rec_valid`` and
``rec_ready``, then the high word (``rec_data[32]`` to
``rec_data[63]``). The packer takes a record as two 32-bit words, so
each word meets its own half of the packer's register in bit order, and
the handshake pins stand between them, equally far from both halves.
The pins are listed below in that order, with the x of each pin's
centre as ``eco/record_pins.py`` places it.

.. include:: generated/record_pins_eco.rst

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
of both revisions of the rehearsal build of release 1.1 by ``make
port-loads``, and ``make port-loads-check`` fails when they no longer
match the layout. Note that ``test_mode`` presents 204.2 fF, mostly the
wire to the three buffers that it drives inside the block, against
23.6 fF in release 1.0.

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
first VDD strap at x = 123.48 um. The seven straps of each net that
stand east of the notch's west edge stop below the notch.

The top level joins them from horizontal TopMetal2 straps, with a
TopVia2 array at every crossing of like nets. The block's drop analysis
assumes TopMetal2 straps 150 um apart for each net, with VDD at
y = 37.5 + 150k um and VSS at y = 112.5 + 150k um in the block's
coordinates, which gives 224 VDD and 229 VSS crossings
(``signoff/bauru_cls.power.toml``, which CI holds to the grid as
built). A top-level grid
with a wider pitch than this must be checked again against the block's
share below.

The static drop limit of 3% per rail is shared. The block takes 1%
(12 mV at 1.20 V) from the TopMetal2 crossings to its cells, and the top
level has 2% for its TopMetal2 grid, pads and package. The block's
measured figures are listed below.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Power on the sustained workload 71.0 mW (clock network 28.4 mW), typical
                                corner, 1.20 V and 25 C
Static drop, VDD                1.31 mV (0.109%)
Static drop, VSS                1.39 mV (0.116%)
=============================== ==============================================

The figures come from the sign-off of the base revision in the
release run of release 1.6
(runs/2026-12-27_release_1_6.rst), and release 1.5's were the same.
Release 1.4 drew 69.3 mW with
1.34 mV and 1.08 mV of drop, and release 1.3 69.1 mW with 1.21 mV and
0.95 mV. The power
comes from the routed layout with the sustained workload's activity,
which was simulated without cell delays, so glitch power is left out.
The drops are static, with ideal supplies at the crossings above.

8 Scan and test mode
====================

The block has 32 scan chains (``scan_in[31:0]`` and ``scan_out[31:0]``)
of 20,822 flops, each chain of one clock domain and at most 668 flops.
One chain holds the ``apb_clk`` domain's 128 flops and the other 31 the
``clk`` domain's 20,694 (scan shift simulation of the rehearsal build
of release 1.1). The chain of each port and its length are delivered
with the netlist. The SRAM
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
  to the north edge west of the notch, above the output stage, in the
  packer's order (section 2.1).
- The record output and ``rec_ready`` input delays rise to 3.5 ns.
- The pixel input delay rises to 3.0 ns.

The clock tree, the macro placement and the south and west pins are
unchanged. No flops are added, and at most 3% of the instances are
added, resized or moved. The changed netlist is proved equivalent to the
base netlist.

10 Hand-off views
=================

Every view of a revision is made from its routed database by ``make
handoff``, which builds the base revision by default, the late change
with ``REVISION=bauru_cls_eco`` and the metal revision with
``REVISION=bauru_cls_metal``, from that revision's database and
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
twice the largest difference seen on the routed block of release 1.0
and less than half of the 50 ps hold uncertainty of ``clk``. On the
base of the rehearsal build of release 1.1 the largest difference is
4.8 ps, at the slow corner. In release 1.0 a slow model written on the
typical SPEF missed by up to 0.32 ns and failed the check.

The block is not filled. Metal fill and the density rules of every
layer are left to the top level, which fills the block's area together
with its own and checks density over the whole chip.

11 Metal revision
=================

The metal revision ``bauru_cls_metal`` is the base revision with one
functional change made in the wiring alone. An APB read or write whose
``apb_addr[1:0]`` is not 00 completes with ``apb_slverr`` high and
``apb_rdata`` 0 and has no effect, and ``ID`` reads 0x434C5302
(Bauru-CLS Interface, section 4). Its pins, outline, clock tree and
port budgets are those of the base, and its views are made in the same
way from its own routed database. The revisions carry the behaviour
listed below.

=================== ============ ============================== ===============================
Revision            ``ID``       Byte offset on APB             Record bus
=================== ============ ============================== ===============================
``bauru_cls``       0x434C5301   ignored, word register reached east edge, 3.0 ns budgets
``bauru_cls_eco``   0x434C5301   ignored, word register reached north edge, 3.5 ns budgets
``bauru_cls_metal`` 0x434C5302   refused with ``apb_slverr``    east edge, 3.0 ns budgets
=================== ============ ============================== ===============================

The base and the late change revision do not read ``apb_addr[1:0]``.
The metal revision does, so both pins must be driven from the bus
address. Tied low, they turn the refusal off. Their loads and timing
checks are in the metal revision's own views.

The late change revision does not carry the metal change. A chip that
needs both would take the metal change again on the late change's
routed database, as its own revision.

The metal revision reuses every front-end mask of the base and every
mask from Via3 up. Its GDS differs from the base's on the layers below,
as ``make metal-masks`` measures them on the two GDS files of the
rehearsal build of release 1.2 (runs/2026-12-24_metal_revision.rst,
section 4).

=========== ====== =================================================
Layer       GDS    Change
=========== ====== =================================================
Metal1      8/0    pads of new Via1 cuts
Via1        19/0   new and removed cuts
Metal2      10/0   wires of the 29 changed nets
Via2        29/0   new and removed cuts
Metal3      30/0   wires of the 29 changed nets
=========== ====== =================================================
