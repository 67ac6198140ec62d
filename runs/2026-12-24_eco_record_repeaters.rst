.. ====================================================================
.. 2026-12-24_eco_record_repeaters.rst
.. Record output repeaters in the late change revision
.. ====================================================================

================================================
Run record: record repeaters in the late change
================================================

1 Cause
=======

The late change revision moves the 66 record pins to the north edge
west of the notch, and each record net then ran about 2 mm from
``u_record_output`` at the east edge to its pin as one wire. On the
base of release 1.0 (snapshot of commit bb51aea) the revision built by
commit bb51aea's script gave the following at the slow corner::

    ports record_out     slew  slow  worst   0.998 ns  at rec_data[61]
    design max slow worst  -0.053 ns  to g_strip[2].u_strip.u_pixel_list.free_index[1]$_DFF_PN0_/D

Sign-off of that revision gave +0.020 ns of setup slack, on
``free_index[6]`` to ``free_index[1]`` of strip 2, against +0.110 ns in
the base. The record wires crossed strip 2 at the height of their
drivers (y = 812 to 1,090 um), right over the pixel list's free-index
logic (x = 2,940 to 3,000 um, y = 907 to 950 um), whose nets use Metal5
heavily, and 13.5% of their length was on Metal2 and Metal3. The
free-index nets are unchanged in the DEF but carry 2 to 10 fF more,
coupled from the new neighbours.

2 Fix
=====

``eco/revision.tcl`` now repeats each record net before the port repair,
by query from its driver or loads and its pin. The way runs from the
record output stage up to a band 20 um below the top of its rows, along
the band under the notch and up to the pin. A ``sg13g2_buf_8`` stands
where the way meets the band, the rest of the way gets one at every step
of at most 1,000 um, and ``rec_ready`` gets one more beside its pin.
Every record net keeps to Metal4 and Metal5
(``tools/hooks/eco_layers.tcl``) with twice the normal spacing (a
non-default rule), and is held through the repair, which may still size
the repeaters up. No flop is added and the spare cells and every other
base cell stay held as before.

3 Attempts
==========

Three approaches were built on the same base, each with ``make
eco-revision`` (about one minute at four threads) and timed with ``make
eco-timing``, which extracts the revision with the kit's rules and
scales it to the slow and fast corners as sign-off does. Internal setup
is the worst register path of ``clk``, setup of the record and
``rec_ready`` paths is under the revision's 3.5 ns budgets, and the
transition is the worst at a record output pin. The base gives +0.103 ns
of internal setup this way.

======= ======================================= ========== ========== ========== ========== =========== =========
Run     Repeaters                               Internal   Record     rec_ready  Pin        Disturbed   Outcome
                                                setup      setup      setup      transition
======= ======================================= ========== ========== ========== ========== =========== =========
before  none                                    -0.053 ns  +0.840 ns  +0.625 ns  0.998 ns   148
1       275 ``buf_4``, 500 um, held, Metal4-5   not timed  -0.051 ns  -0.131 ns  0.247 ns   536         ports miss
2       126 ``buf_8``, 1,000 um, Metal4-5       -0.226 ns  +0.457 ns  +0.538 ns  0.173 ns   334         strip 2 worse
3a      172 ``buf_8``, band, spacing, nets held at least    +0.044 ns  +0.311 ns  0.376 ns   246         record slow
                                                +0.044 ns
3b      238, one more at every driver           +0.030 ns  +0.408 ns  +0.201 ns  0.307 ns   261         strip 2 worse
3c      178, first one at the band              +0.047 ns  +0.388 ns  +0.329 ns  0.339 ns   256         met
final   179, one more at the ``rec_ready`` pin  +0.063 ns  +0.385 ns  +0.328 ns  0.271 ns   258         met
======= ======================================= ========== ========== ========== ========== =========== =========

Attempt 1 cut every net into 500 um steps of ``sg13g2_buf_4``. The
transition fell to 0.25 ns, but on Metal4 and Metal5 the wire is mostly
capacitance, and the five stages added about 0.9 ns of cell delay, so
the ports missed.

Attempt 2 used ``sg13g2_buf_8`` every 1,000 um and let the repair buffer
the record nets. The ports met, but the repair added 127 buffers on the
record nets, several of them among the strip 2 cells, and the long wires
ran on Metal5 through the free-index logic at the height of their
drivers. The strip 2 paths fell to -0.226 ns.

Attempt 3 moved the wires to the band below the notch, doubled their
spacing and held the nets through the repair. Its first build left
the base's hold buffers (``sg13g2_buf_1``) driving 1 mm where a driver
already lay in the band, at 1.28 ns of internal transition, and the
record paths kept only +0.044 ns::

     1    0.20    1.28    0.88    4.49 ^ hold51670/X (sg13g2_buf_1)
     1    0.12    0.16    0.72    5.21 ^ record_repeater60545/X (sg13g2_buf_8)
                                  0.04   slack (MET)

A repeater beside every driver as well (3b) crowded 130 ``buf_8`` into
the east end of the band, the legalizer set 40 of them at x = 3,000 to
3,100 um, and the detailed router rewired free-index nets beside them
(``_15309_`` moved 12 um from Metal5 to Metal3). One repeater where the
way meets the band, or at the driver where that lies in the band already
(3c), met every target. The final run adds one repeater beside the
``rec_ready`` pin, whose input load had risen from 29.8 fF in the base
to 114.7 fF in 3c (section 5).

4 Before and after
==================

Sign-off was run on 3c and on the final layout with ``signoff run
signoff/bauru_cls_eco.toml --only frozen,antenna,slack,electrical -j
4``. Both passed all four groups. The figures, with the base of release
1.0 and the revision before the repeaters, are listed below. Setup,
output setup and recovery are at the slow corner and hold at the fast
corner.

=============================== ============= ============= ============= =============
Figure                          Base          Before        3c            Final
=============================== ============= ============= ============= =============
Setup, register paths           +0.110 ns     +0.020 ns     +0.105 ns     +0.110 ns
Output setup (record outputs)   n/a           n/a           +0.665 ns     +0.662 ns
Recovery                        +0.091 ns     +0.086 ns     +0.081 ns     +0.080 ns
Hold                            +0.098 ns     +0.098 ns     +0.097 ns     +0.097 ns
Record pin transition           0.280 ns      0.998 ns      0.339 ns      0.271 ns
Disturbed cells                 n/a           148 (0.10%)   256 (0.17%)   258 (0.17%)
Record wire on Metal2, Metal3   n/a           13.5%         0.6%          0.7%
=============================== ============= ============= ============= =============

The worst setup path of 3c is ``free_index[2]`` to ``free_index[0]`` of
strip 2, 5 ps short of the base. In the final layout it is the base's
own, the read capture of ``g_strip[1].u_strip.u_resolver.u_acc_ram1``
(+0.10958 ns against +0.110 ns). The sign-off figure ``setup_slack_ns``
(0.079972 ns) is the recovery of the core reset tree, which the
repeaters do not touch and which is 6 ps below the revision before the
change. The worst capacitance of the final layout is 267.1 fF (limit 300
fF) on ``input85``, the base's input buffer of ``rec_ready``, which
drives its loads at the east edge as in the base; its figure in the base
was not read. The record pin transitions of the base and of the revision
before the change are from ``make eco-timing``. The final layout holds
175 ``sg13g2_buf_8`` and four ``sg13g2_buf_16`` (sized up by the repair)
as repeaters, and the disturbed count is 183 added, 41 resized and 34
moved cells. ``make eco-equivalence`` proved the final routed netlist
equal to the base's (exit 0), as it did for 3c.

5 Port tables
=============

``make port-loads`` writes the output transitions and input loads of
both revisions, from each revision's routed views, into
``doc/generated/port_loads.rst``, which the Bauru-CLS Integration Notes,
section 5, include. ``make port-loads-check`` regenerates the tables and
fails on any difference. In the late change the record outputs reach at
most 0.271 ns (``rec_data[61]``), and ``rec_ready`` presents 18.8 fF
(29.8 fF in the base). The worst output transition and input load of the
block are those of the scan ports, 0.472 ns on ``scan_out[5]`` and 105.2
fF on ``scan_in[26]``, the same in both revisions. ``make
port-loads-check`` passed on the final layout, and ``make
port-loads-check-bad``, which raises the first output transition of a
copy by 0.1 ns, failed as it must.

6 Not checked
=============

The routing, clocks, DRC, LVS, drop and power groups of sign-off were
not run on the layouts of sections 3 and 4, nor the scan shift and
four-state runs on their netlists. Attempt 1 was not timed on its
register paths. The attempts were all built on the base of release
1.0. The whole sign-off of the revision on the base of release 1.1 is
in section 7.

7 On the base of release 1.1
============================

The same script built the revision on the base of release 1.1, with the
reset stages, spare cells and new clock tree, in the rehearsal of
release 1.1 (runs/2026-12-24_release_1_1.rst, section 4). It placed 179
repeaters on 245 nets and kept the spare cells and every other base
cell held. The figures are listed below, sign-off's for the slack and
disturbed rows, ``make eco-timing`` for the port budgets and ``make
port-loads`` for the pin transition.

=============================== ============= =============
Figure                          Base 1.1      Late change
=============================== ============= =============
Setup, register paths           +0.112 ns     +0.112 ns
Recovery                        +0.911 ns     +0.916 ns
Hold                            +0.102 ns     +0.100 ns
Record output budget (3.5 ns)   +1.358 ns     +0.502 ns
``rec_ready`` budget (3.5 ns)   +0.474 ns     +0.268 ns
Record pin transition           0.257 ns      0.268 ns
Disturbed cells                 n/a           281 (0.19%)
=============================== ============= =============

The revision's worst setup path is the base's own, the read capture
``g_strip[0].u_strip.u_resolver.u_label_ram.rd_data[15]`` to
``link_last_data[15]``, so the revision keeps the base's setup slack.
Both aims of the review are met on this base: no record pin sees more
than 0.6 ns of transition, and setup stays within 20 ps of the base's.
The disturbed count is 193 added, 61 resized and 27 moved cells.
``make eco-equivalence`` proved the revision equal to the base register
by register once the job allowed the reset stages' cancelling test
bypass (tools/tools.mk), and its bad case failed as it must.

