.. ====================================================================
.. 2026-12-23_corner_extraction.rst
.. Corner parasitics of the flow against sign-off
.. ====================================================================

=================================================
Run record: corner parasitics against sign-off
=================================================

1 Runs
======

The flow extracts the routed layout once with the kit's rules and gives
each corner a scaled copy of the SPEF, 1.12 times the capacitance at the
slow corner and 0.88 times at the fast one. Whether sign-off uses other
rules at any corner was read off its own parasitics step. On the routed
base layout of commit 5d78145 (``make eco THREADS=2`` and ``make gds``
found every stage up to date), the following run was made::

    signoff run signoff/bauru_cls.toml --only slack -j 2 --out build/signoff_slack

It ended SIGNOFF PARTIAL in 610 s, with slack open on the listed setup
miss alone. The flow's slack on the same layout was taken by ``make
corner-timing`` (commit 4f4b80b), which times the functional mode in one
session a corner on the hand-off SPEF of each corner.

2 Sign-off's corners
====================

Sign-off extracts once, in a session of its own, and writes one SPEF a
corner from it. Its script sets the cut resistances to the technology
LEF's values (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm),
then reads the rules as follows::

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file .../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

That file is the same, byte for byte, as the platform's copy that the
flow's ``RCX_RULES`` names, and it holds a single density model, so there
are no minimum or maximum rules to read at any corner. The corner files
differ only in their unit line, as listed below. Resistance is the same
at every corner.

=========== ================= ==================
Corner      ``*C_UNIT``       ``*R_UNIT``
=========== ================= ==================
slow        1.12 PF           1 OHM
typical     1 PF              1 OHM
fast        0.88 PF           1 OHM
=========== ================= ==================

The flow's scaling of every capacitance by the same factors is
therefore what sign-off does, and the scaling stays. The routing and
ECO stages need no change, and the hand-off SPEF of each corner is made
the same way. Sign-off grounds couplings under 0.1 fF, which the flow
keeps, so its files are 176 MB against the flow's 256 MB.

3 Extractors compared
=====================

The flow's extractor and sign-off's read the same rules but are not the
same program. Their typical SPEF of the same layout were compared net by
net over the D_NET totals, by a short script that is not kept. The
results are listed below.

=============================================== ========================================
Figure                                          Flow against sign-off
=============================================== ========================================
Nets                                            157,790 and 157,768
Total capacitance of the common nets            1,229.3 pF against 1,195.5 pF (+2.8%)
Total resistance of the common nets             -0.4%
Ratio per net over 1 fF (115,466 nets), p5      0.991
Same, median                                    1.052
Same, p95                                       1.182
=============================================== ========================================

4 Slack at each corner
======================

Both runs time the functional mode with 5% derates and propagated
clocks, one corner a session. The results are listed below.

=========================== ===================== ===================== ===========
Check, corner               Flow (ns)             Sign-off (ns)         Difference
=========================== ===================== ===================== ===========
Setup, slow                 -0.2248               -0.2454               +0.021
Setup TNS, slow             -13.21                -9.08                 -4.13
Hold, slow                  +0.2878               +0.2785               +0.009
Setup, typical              +1.3375               +1.3466               -0.009
Hold, typical               +0.1841               +0.1757               +0.008
Setup, fast                 +1.9834               +1.9893               -0.006
Hold, fast                  +0.1059               +0.1033               +0.003
=========================== ===================== ===================== ===========

The worst setup end is the same in both at the slow corner
(``g_strip[2].u_strip.u_labeler.row_label[16][7]``) and at the typical
and fast corners (``rec_ready`` to ``u_record_output.spare_data[33]``).
The worst hold end at the slow and typical corners is
``u_config.snapshot_count[127]`` in both. At the fast corner the flow's
worst hold end is ``u_record_fifo.entry[10][33]`` (scan input) and
sign-off's ``u_config.count_high[75]`` (scan input), 2.6 ps apart. The
excerpts below are from sign-off's report and the flow's slow-corner log.

::

    fail setup/func/slow_1p08V_125C: -0.2454 ns (at least 0),
      g_strip[2].u_strip.u_labeler.pass_active$_DFFE_PN0P_/Q to
      g_strip[2].u_strip.u_labeler.row_label[16][7]$_DFFE_PN1P_/D;
      106 of 40545 endpoints miss, by 9.076 ns in all

    g_strip[2].u_strip.u_labeler.row_label[16][7]$_DFFE_PN1P_/D (sg13g2_sdfrbpq_2)
        8.0709    8.2957   -0.2248 (VIOLATED)

Every corner agrees within 21 ps on the worst slack. The flow reads the
slow corner's worst path 21 ps better than sign-off and its total
negative slack 4.1 ns worse. Its extractor gives most nets a few percent
more capacitance, which shows in the total, while the worst path moves
the other way, which was not traced further. The flow's repair margins
(0.3 ns at global routing, 0.45 ns in the ECO) are far larger than
either difference.

5 Not checked
=============

Shift mode was not timed by the flow here. Sign-off gives it +3.16 ns
of setup at the slow corner and +0.103 ns of hold at the fast corner.
The comparison holds for this layout only, and the extractors' net by
net figures come from a script that is not part of the repository.
