.. ====================================================================
.. 2026-12-23_handoff_views.rst
.. Hand-off views of the base revision and their check
.. ====================================================================

============================================
Run record: hand-off views and view check
============================================

1 Run
=====

The hand-off views of the base revision were built from its routed
database (``9_eco``, the layout of commit 5d78145) at commit 4f4b80b
with the following command, in 8 minutes at two threads::

    make handoff check-views check-views-bad corner-timing THREADS=2

The views and their content are listed below. None is committed.

=================== ======== ============================================================
View                Size     Content
=================== ======== ============================================================
``bauru_cls.gds``   191 MB   the existing GDS of the routed DEF
``bauru_cls.lef``   128 kB   259 signal pins, ``VDD`` (22 straps) and ``VSS`` (23 straps)
                             on TopMetal1, the L on OVERLAP and Metal1 to Metal5
``bauru_cls.v``     33 MB    routed netlist, 177,143 fill cells left out
``bauru_cls.pg.v``  37 MB    the same with supply connections
SPEF, each corner   256 MB   157,790 nets, capacitance times 1.12, 1.0 and 0.88
Liberty, each       0.8 MB   261 pins, 102 setup and 100 hold checks, 131 outputs with
corner                       early and late arcs
SDC, each mode      109 kB   812 lines (``func``) and 806 (``shift``)
=================== ======== ============================================================

The models' minimum periods follow the routed slack, as listed below.
At the slow corner ``clk`` needs 6.62 ns, which is the period plus the
0.225 ns setup miss that the flow's own timing reads there.

=========== ================ ================= ===========================
Corner      ``clk`` (ns)     ``apb_clk`` (ns)  ``clk`` insertion (ns)
=========== ================ ================= ===========================
slow        6.625            7.120             1.89 to 2.79
typical     4.190            4.582             1.18 to 1.75
fast        2.757            3.171             0.78 to 1.17
=========== ================ ================= ===========================

2 Abstract
==========

The router's abstract with ``-bloat_occupied_layers`` blocked every
layer over the whole bounding box, the notch and TopMetal2 included,
which would keep the bias DAC and temperature monitor out of the notch
and the top level's grid off the block. Without the option it wrote
22,387 small rectangles that follow the block's own wires, leaving
gaps on Metal1 to Metal5 through which the top level could route, and
it still blocked the notch on TopMetal2. The obstructions are now
written again by ``scripts/lef_outline.py`` from the DEF's die polygon,
as two rectangles on OVERLAP and on each of Metal1 to Metal5::

    OBS
      LAYER OVERLAP ;
        RECT 0.000 0.000 3307.680 1118.880 ;
        RECT 0.000 1118.880 2211.840 1852.200 ;
      LAYER Metal1 ;
      ...

3 View check
============

The first comparison of the slow model with flat timing found outputs
up to 130 ps early in the model (``rec_data[58]`` 2.881 ns against
3.012 ns), while every input check agreed. The model's output
tables are indexed by the whole capacitance of the port's net, and each
output pin's capacitance is the block's own wire to the port (29.8 fF
on ``rec_data[58]``). The check had looked the tables up at 10 fF. A
top-level session with one instance of the model and a 10 fF load on
``rec_data[58]`` read a load of 39.8 fF and 3.0125 ns, against 3.0118 ns
flat, so the top level's timer adds the pin's capacitance and the model
is right. The check now adds it as well.

The resets are timed inside the block by a ``set_max_delay`` that
ignores clock latency, and the model gives them a setup arc against the
clock pin instead. They differ by the clock latency (2.05 ns for
``rst_n`` at the slow corner) and are left out of the check, which the
integration notes say. The results at each corner are listed below.

=========== ========= ========= ============ ============ =========
Corner      Setup     Hold      Output late  Output early Result
=========== ========= ========= ============ ============ =========
slow        0.0097    0.0000    0.0052       0.0039       PASS
typical     0.0093    0.0000    0.0014       0.0024       PASS
fast        0.0056    0.0000    0.0012       0.0016       PASS
=========== ========= ========= ============ ============ =========

Each figure is the largest difference in ns over 100 setup, 100 hold
and 131 output items. The largest setup difference is always
``apb_addr[10]``. The bad copy of the slow model, with the setup check
of ``pix_data[5]`` 0.1 ns tighter, failed on that arc alone::

    FAIL slow pix_data[5] setup: model -0.7293 ns, flat -0.8293 ns, off by +0.1000 ns
    FAIL slow: 1 of 462 items beyond 0.02 ns

Two more slow models were written with the same script outside the
make targets, to see what the check catches. A slow model written on the typical SPEF failed 385
of 462 items, by up to 0.32 ns (``scan_out[21]``). A slow model written
from the functional constraints with their driving cells was the same,
byte for byte, as the one without, so this model writer takes ideal
input slews either way.

4 Views read back
=================

The views were read back in one session of the layout tool, without
the routed database and without the sign-off command's SDC procedures
that the committed constraints source. The abstract read as one block of 3,307.68 by
1,852.20 um with 261 pins and 12 obstructions. The delivered netlist,
the slow SPEF and the delivered ``func`` constraints then gave the
same slack as the routed database at that corner, as listed below.

=========================== ============== ==============
Figure                      Views          Routed database
=========================== ============== ==============
Setup, slow (ns)            -0.2248        -0.2248
Hold, slow (ns)             +0.2878        +0.2878
Setup TNS, slow (ns)        -13.209        -13.209
=========================== ============== ==============

5 Not checked
=============

The late change's views were not built, because its revision is not
yet part of this build. ``make handoff REVISION=bauru_cls_eco`` takes
that revision's routed database (``revision.odb``), its GDS
(``bauru_cls_eco.gds``) and its constraints in ``eco/``. The abstract was not placed in a top-level
floorplan, the netlist with supplies was not compared with the layout,
and no top-level timing was run on the models beyond the one-instance
session above. The read-back session is not a make target. Shift mode has no timing model.
