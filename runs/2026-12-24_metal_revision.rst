.. ====================================================================
.. 2026-12-24_metal_revision.rst
.. Metal revision wired from spare cells
.. ====================================================================

==================================
Metal Revision, 2026-12-24
==================================

1 Change
========

The metal revision ``bauru_cls_metal`` refuses an APB access whose
``apb_addr[1:0]`` is not 00 and reads 0x434C5302 in ``ID``
(Bauru-CLS Specification, section 3.7). The RTL change is one term of
the access error and the revision byte (``eco/metal/rtl.patch``). The
layout is the base's routed database of release 1.1, rewired with
spare cells by ``make metal-revision``, and the implementation plan
(section 6.6) describes the script. Every run below used that base,
whose routed DEF is byte-identical to the release 1.1 run's.

2 Trials
========

The first patch put its logic in the cluster nearest the error term's
pins, ``spare_65``, and grew a hold chain of seven stages, the last
reaching ``spare_53`` 200 um away. The router then found no access
point for ``spare_53_mux0/X``:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_53_mux0/X (sg13g2_mux2_1).

With Metal1 opened to the router it reached the pin and left one short
against a held Metal2 wire of the base, which runs on the track over
the pin:

.. code-block:: text

   violation type: Short
     srcs: net:g_strip\[0\].u_strip._07767_ net:metal_delay_53_mux0
     bbox = (142.4600, 709.2350) - (142.6600, 709.5250) on Layer Metal2

Moving that wire would change a net that the change does not touch, so
the script now avoids such pins instead. ``eco/metal/open_pins.py``
finds 140 of the 5,960 spare pins shut in by Metal2 of the base, among
them ``spare_65_nor0/A``, so the logic moved to ``spare_2`` at the
APB fence's centre. The router kept Metal2 as its lowest routing layer,
as in the base's flow, and routed the changed nets with no violation.

The first sign-off run of that layout (every check but DRC and LVS)
failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 444 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_addr[0], apb_addr[1]

Each byte offset pin now meets the ``sg13g2_buf_4`` of the nearest
cluster with open pins first. The same run failed the design check on
a thirteenth testbench run, since the sign-off bench takes 12 at most,
so the patched configuration run now ends with the byte offset
sequence after both resets.

A review of that layout found two new wires inside the spacing rule of
clock nets, which special wiring does not carry: ``metal_result`` on
Metal3 0.22 um from the gated clock ``u_apb_regs._003_`` against the
rule's 0.44 um, and ``metal_delay_65_aoi1`` on Metal2 0.28 um from
``u_apb_regs._001_`` against 0.56 um. Neither breaks a DRC rule, and
sign-off passed on that layout. ``hold_wires.py`` now puts a routing
blockage around every ruled piece of a held net on Metal1 to Metal3,
grown by the rule's spacing less the layer's, 3,343 of them, and
``splice.py`` fails on any changed wire inside one. On the earlier
layout it failed with exactly those two wires:

.. code-block:: text

   splice: metal_delay_65_aoi1 on Metal2 at (31100 838220) (31300 847660) within the rule spacing of u_apb_regs._001_;
   metal_result on Metal3 at (52220 834860) (58180 835060) within the rule spacing of u_apb_regs._003_

The router reports 6,790 violations between held wiring and the
blockages, which overlap the held wires themselves. None names a
changed net, and ``route.tcl`` fails on any violation that names one or
no blockage. The final route has none, and the address hold slack in
the flow's extraction is +0.319 ns.

The hold chain grows one stage at a time while the estimated hold slack
of the address paths is under 0.15 ns at the fast corner. The table
gives the final patch's estimates.

====== ================================= =============================
Stages Last stage added                  Address hold slack, estimate
====== ================================= =============================
0      none                              -0.264 ns
1      ``spare_2_mux0``                  -0.196 ns
2      ``spare_65_mux0``                 -0.068 ns
3      ``spare_65_nand0``, ``nand1``     -0.018 ns
4      ``spare_65_aoi0``, ``aoi1``       +0.042 ns
5      ``spare_53_nand0``, ``nand1``     +0.284 ns
====== ================================= =============================

After routing and extraction the worst address path, ``apb_addr[1]`` to
the ``apb_slverr`` register, held by +0.314 ns at the fast corner before
the blockages and by +0.319 ns with them.
The patch uses 13 spare cells and changes 29 nets. Two builds at four
and eight threads gave the same DEF byte for byte.

3 Sign-off
==========

The whole sign-off of the layout before the spacing guards ran on the
rehearsal build with ``--record`` in 37 minutes at eight threads and
gave:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 570 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  lvs          12 of 12 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 1989 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bauru_cls_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The layout with the guards passed the frozen, routing, antenna,
parasitics, electrical and slack groups on the working build, and its
whole sign-off passed in the release run of 1.2
(runs/2026-12-24_release_1_2.rst, section 3) with the same routed DEF
and the same figures as the rehearsal run, which are listed below.

The frozen check counts 0 cells added, removed, resized or moved and 29
nets rerouted, and finds no change in the ports, clock tree, pins, pin
order, outline, placement, base layers, or the wires of Metal4, Metal5,
TopMetal1, TopMetal2 and their vias. The main results are compared with
the base's release 1.1 run below.

================================ ==================== ====================
Figure                           Base, release 1.1    Metal, rehearsal
================================ ==================== ====================
Setup slack, slow                +0.112 ns            +0.112 ns
Hold slack, fast                 +0.102 ns            +0.102 ns
Recovery slack, slow             +0.911 ns            +0.911 ns
Worst address hold, fast         none                 +0.314 ns (flow)
Cells added, removed, resized,   none                 0, 0, 0, 0
moved
Nets rerouted                    none                 29
Workload power                   102.5 mW             102.5 mW
Static drop VDD, VSS             0.172%, 0.132%       0.172%, 0.132%
Mutants caught, all and control  27 of 30, 18 of 20   27 of 30, 18 of 20
Coverage, lines and branches     100%, 99.0%          100%, 99.0%
================================ ==================== ====================

The mutants were drawn on the patched RTL. The five survivors are the
base's known ones (2, 16, 19, 96 and 105), in files that the patch does
not touch, and the proofs of 19 and 105 (``make mutant-proofs``) apply
to the patched copy unchanged. ``make metal-slack-check`` found all 30
setup, hold, recovery, removal and port items of both modes and three
corners equal to the base's, and its bad case, a report with the fast
hold 30 ps lower, failed on that item alone.

The project's own checks passed on the same build: the proof of the
routed netlist against the patched RTL (``make metal-equivalence``,
eqcheck exit 0), the scan shift through 32 chains of 20,822 flops, the
four-state run of the routed netlist, which reads ``ID`` as 0x434C5302,
and the hand-off views, whose check found 466 items within 0.02 ns at
each corner. The four-state run of the base's testbench failed on the
revision, as it must, since it expects 0x434C5301.

4 Masks
=======

``make metal-masks`` compares the revision's GDS with the base's layer
by layer. Its table from the rehearsal build follows (generated by
``scripts/gds_masks.py``). Shapes and instances are those that only the
base (-) or only the revision (+) holds, each counted once in the cell
that holds it.

=================== ====== ========= ======= ======== =========
Layer               GDS    Class     Result  Shapes   Instances
=================== ====== ========= ======= ======== =========
Activ.drawing       1/0    front end same    -0 +0    -0 +0
GatPoly.drawing     5/0    front end same    -0 +0    -0 +0
Cont.drawing        6/0    front end same    -0 +0    -0 +0
Metal1.drawing      8/0    back end  DIFFERS -0 +0    -11 +22
Metal1.pin          8/2    back end  same    -0 +0    -0 +0
Metal1.text         8/25   back end  same    -0 +0    -0 +0
Metal1.res          8/29   back end  same    -0 +0    -0 +0
Metal2.drawing      10/0   back end  DIFFERS -54 +145 -16 +106
Metal2.pin          10/2   back end  same    -0 +0    -0 +0
Metal2.text         10/25  back end  same    -0 +0    -0 +0
Metal2.res          10/29  back end  same    -0 +0    -0 +0
pSD.drawing         14/0   front end same    -0 +0    -0 +0
DigiBnd.drawing     16/0   front end same    -0 +0    -0 +0
Via1.drawing        19/0   back end  DIFFERS -0 +0    -11 +22
SRAM.drawing        25/0   front end same    -0 +0    -0 +0
Via2.drawing        29/0   back end  DIFFERS -0 +0    -5 +84
Metal3.drawing      30/0   back end  DIFFERS -7 +74   -5 +84
Metal3.pin          30/2   back end  same    -0 +0    -0 +0
Metal3.text         30/25  back end  same    -0 +0    -0 +0
Metal3.res          30/29  back end  same    -0 +0    -0 +0
NWell.drawing       31/0   front end same    -0 +0    -0 +0
Via3.drawing        49/0   back end  same    -0 +0    -0 +0
Metal4.drawing      50/0   back end  same    -0 +0    -0 +0
Metal4.pin          50/2   back end  same    -0 +0    -0 +0
Metal4.text         50/25  back end  same    -0 +0    -0 +0
TEXT.drawing        63/0   front end same    -0 +0    -0 +0
Via4.drawing        66/0   back end  same    -0 +0    -0 +0
Metal5.drawing      67/0   back end  same    -0 +0    -0 +0
TopVia1.drawing     125/0  back end  same    -0 +0    -0 +0
TopMetal1.drawing   126/0  back end  same    -0 +0    -0 +0
TopMetal1.pin       126/2  back end  same    -0 +0    -0 +0
TopMetal1.text      126/25 back end  same    -0 +0    -0 +0
prBoundary.boundary 189/4  front end same    -0 +0    -0 +0
=================== ====== ========= ======= ======== =========

Its bad case moves one cell of the revision's GDS by one site and fails
on the active, poly, contact, implant, well and boundary layers. A copy
with one Metal2 wire added passes and lists Metal2.

5 Not checked
=============

The extra DRC rules ran on the base's GDS only
(runs/2026-12-24_drc_extra_rules.rst). Density was not checked, since
the block is not filled. Scan only shifts, so the
spare gates now in the logic are tested by the patched testbench, its
gate-level runs and the proofs above, not by capture patterns. The late
change revision does not carry the change, and no revision was built on
the late change's database.
