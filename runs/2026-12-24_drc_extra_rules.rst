.. ====================================================================
.. 2026-12-24_drc_extra_rules.rst
.. Kit DRC with the extra rules on the base and metal revision GDS
.. ====================================================================

==================================
DRC With Extra Rules, 2026-12-24
==================================

1 Run
=====

The release configurations leave the kit's extra DRC rules out, as the
sign-off does by default for a design of this size, and the extra rules
had not been run on any layout since the first whole run of release
1.0. They were run once on the base's GDS of release 1.2, which is the
GDS of release 1.1, since the base did not change. The routed DEF was
byte-identical to the release 1.1 run's. The command was::

    signoff run signoff/bauru_cls_drc_extra.toml --only drc -j 4 --out build/signoff_drc_extra

``signoff/bauru_cls_drc_extra.toml`` differs from the base's
configuration only in ``extra_rules = true`` and carries no more than
the drc check needs. The run took 88 minutes, 5,255 s of it in the
decks, with the longest extra rule set alone for over an hour.

2 Result
========

The check passed with no marker. Its lines read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5255 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reports 862 KLayout rules run, and the GDS matched the
database in every wire and cell. The kit's SRAMs were black boxes, and
density was not checked, since the block is not filled.

3 Metal revision
================

The extra rules were run once more on the metal revision's GDS from
the release run of 1.2 (commit 3d54a69); the report's input digest
of the GDS is that run's (4d0c2c61...). The configuration
``signoff/bauru_cls_metal_drc_extra.toml`` differs from the metal
revision's only in ``extra_rules = true`` and carries no more than the
drc check needs. The command was::

    signoff run signoff/bauru_cls_metal_drc_extra.toml --only drc -j 4 --out EMPTY_FOLDER

A first attempt, on the GDS of the first release run of 1.2 (commit
7996555, whose routed DEF is the same byte for byte), ran beside the
release run and was stopped after 25 minutes when free memory fell to
2 GB; it decided nothing. The
second ran beside ``.ci/run`` and took 87 minutes, 5,227 s of it in
the decks. It passed with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5227 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item again reports 862 KLayout rules, and the GDS matched the
database in every wire and cell.

4 Late change revision of the release 1.3 candidate
===================================================

The late change revision had never been checked with the extra rules.
Its GDS of the release 1.3 candidate was checked with
``signoff/bauru_cls_eco_drc_extra.toml``, which names the late change's
files and turns the extra rules on::

    signoff run signoff/bauru_cls_eco_drc_extra.toml -j 4 --only drc --out OUT

The run read ``build/bauru_cls_eco/bauru_cls_eco.gds`` of the working
build, whose RTL and flow are those of the candidate (input digest
9ceb7952..., streamed from the revision's routed DEF, digest
858a762a...), and ran beside ``.ci/run`` on commit cf6c5cd for 87
minutes. It passed with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5237 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reports 862 KLayout rules, and the GDS matched the
database in every wire and cell. The late change's routed DEF of the
candidate's release run equals the one checked here byte for byte
(digest 858a762a...); its GDS differs in its bytes only (digest
88937c7f...), as two runs' GDS files of one DEF did in release 1.2.

5 Not run
=========

The extra rules were not run on the base's and the metal revision's
GDS of the release 1.3 candidate, and the density rules were not run
on any GDS.
