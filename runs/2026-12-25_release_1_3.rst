.. ====================================================================
.. 2026-12-25_release_1_3.rst
.. Release 1.3 candidate: release run and its continuation
.. ====================================================================

=====================================
Release 1.3 Candidate, 2026-12-25
=====================================

1 Candidate
===========

Release 1.3 is a power respin of the base: the clocks of the register
banks that loaded in every cycle pass through clock gates whose enables
hold whenever a bank's next value can differ
(runs/2026-12-25_power_breakdown.rst and
runs/2026-12-25_power_recovery.rst). The function, registers, ``ID``,
outline, pins, pin order, macro places, power grid, spare cell places,
constraints and locked limits are those of release 1.2. The late change
and the metal revision are made again on the new base by their own
scripts, which found every object by query and needed no change.

Release 1.3 is not declared. Its release run stopped at a project
check of the base, and the rest of the sequence ran as a continuation
in the same build on the commit that fixed it, so no single end-to-end
run of one commit has passed (section 3).

2 Command
=========

The release run was made on a fresh clone of commit 5a49739 inside the
project's parent folder, so that the sign-off judged the lock, with
``build`` a link to an empty folder, as below::

    git clone REPOSITORY rel13 && cd rel13
    ln -s EMPTY_FOLDER build
    time make signoff THREADS=8

A first attempt, of commit 507b983, was stopped 12 minutes in, during
the base's sign-off: ``runs/signoff.csv`` still held release 1.2's
figures, and the record check, which holds the main figures to within
2% of that file, would have failed on the power and cell counts.
Commit 5a49739 records the new figures from ``signoff run --record``
on the groups whose figures moved (bench, size, placement, routing,
power, slack, constrained and exceptions), for each revision, on the
working build of the same sources.

3 Release run and continuation
==============================

The release run of 5a49739 built the base from synthesis to GDS and
gave SIGNOFF PASS on it, with the lock, goals and record checks
passing:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base's own checks then passed, each bad case failing as it must:
scan shift (32 chains, 20,822 flops), four-state on the RTL and the
synthesized netlist, the floorplan check (65.2% over the L, 149 spare
clusters), the clock report, both mutant proofs, the list-full
testbench's bad case and the proof of the routed netlist against the
RTL (exit 0). The next step, ``make rtl-equivalence``, ended without a
verdict, and the run stopped after 60 minutes 2 s with exit 2:

.. code-block:: text

   [eqcheck] diagnosis: 8661 registers have no partner
   [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 878 s

The job had proved the same netlist twice at 4 threads in the working
build, and ``make`` passed 8 in this run. Its bad case was first tried
with release 1.0's RTL (commit bb51aea) as the earlier RTL; that job
also ended INCONCLUSIVE after its 1,200 s, a failure but not a found
difference, so ``rtl-equivalence-bad`` gives the metal revision's
netlist instead, which the job finds unequal in about a minute. Commit 192e0dc holds the
job at 4 threads. The continuation pulled that commit into the same
clone and ran the rest of ``make signoff`` from ``rtl-equivalence`` on,
with ``THREADS=8`` (``tools/tools.mk`` changed only in its equivalence
section, which no stage key reads, so nothing was rebuilt). To end
within the session, the metal revision's preparation ran beside the
late change's sign-off, and the late change's proofs and views beside
the metal revision's sign-off, each on four threads. The continuation
took 6 minutes for the proof and then 73 minutes 32 s, ending at exit
1 with the two sign-off failures below and every other step passing:

.. code-block:: text

   rtl-equivalence        EQUIVALENT (exit 0), 4 threads, in the release build
   base views             462 items within 0.02 ns at slow, typ and fast; bad case failed
   late change sign-off   SIGNOFF FAIL bauru_cls_eco: 29 passed; failed: mutants, record
   late change checks     proof against the base (exit 0), 195 of 154,858 cells disturbed
                          (0.13%), views 462 items within 0.02 ns; bad cases failed
   rtl-equivalence-bad    NOT-EQUIVALENT (exit 1), as it must
   metal sign-off         SIGNOFF FAIL bauru_cls_metal: 30 passed; failed: mutants
   metal checks           slack within 20 ps of the base (30 items), masks Metal1, Via1,
                          Metal2, Via2, Metal3 only, proof against the patched RTL,
                          scan shift (32 chains) and four-state of the routed netlist;
                          bad cases failed
   metal views            466 items within 0.02 ns at slow, typ and fast
   document tables        document and port tables match the layouts; bad cases failed

The late change's two failures, and the metal revision's one, come
from their configurations and record, not from their designs:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1919 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 6 (all): rtl/cls_pixel_list.sv:126: g_strip[0].u_strip.u_pixel_list.g_map_group[2].group_map[14] stuck at 0
   FAIL  record       17 of 18 items passed, 0 s
           fail eco_disturbed_pct: 0.12578, recorded as 0.19097 (within 0.00382)

The list-full testbench, which catches survivor 6, was listed in the
base's configuration alone, and the disturbed share was not among the
figures recorded anew for 5a49739, since the goal takes it from the
frozen check, which that run left out. Commit 96f9e03 lists the
testbench in the late change's and metal revision's configurations and
records the share with ``signoff run --only frozen,placement,goals
--record``. ``signoff run signoff/bauru_cls_eco.toml --only mutants``
then passed on 96f9e03 (26 of 30 and 18 of 20, 839 s), and so did the
metal revision's (829 s), each with the survivors of the base's run.
No whole sign-off of either revision ran on 96f9e03.


4 What the respin held
======================

The floorplan stage sizes the L from release 1.2's cell area
(``OUTLINE_CELL_AREA``), and the placement stage builds the spare
clusters at release 1.2's places (``flow/spare_places.txt``). In the
release run, against release 1.2's release run:

=============================================== ==================
Item                                            Compared
=============================================== ==================
Die outline (``DIEAREA``)                       equal
Macro places and orientations (12)              equal
Pins (``PINS`` of the grid stage's DEF)         equal
Power grid (``SPECIALNETS`` of the grid stage)  equal
Spare cells (2,235, name, place, orientation)   equal
Scan chains                                     32, 20,822 flops
=============================================== ==================

The routed DEFs of the base (placement, routing and repair stages)
equal those of the working build byte for byte, so the figures of the
working build's runs in the other records are this layout's.

5 Late change and metal revision on the new base
================================================

``eco/revision.tcl``, ``eco/metal/patch.tcl`` and the other scripts of
both revisions ran unchanged. They find the record ports, the output
stage's region and cells, the APB logic and the spare cells by name
pattern and by query, and the spare clusters stand where they stood, so
the metal revision is again wired from clusters 2 and 65 in the APB
fence. Nothing had to change.

6 Figures
=========

The figures of release 1.2 come from its release run
(runs/2026-12-24_release_1_2.rst), the base's of 1.3 from the release
run of 5a49739 and the revisions' from the continuation.

=================================== ====================== ======================
Figure                              Release 1.2            Release 1.3 candidate
=================================== ====================== ======================
Base: workload power                102.5 mW               69.1 mW
Base: clock network power           32.3 mW                27.2 mW
Base: setup, recovery, hold slack   +0.112, +0.911,        +0.092, +1.005,
                                    +0.102 ns              +0.100 ns
Base: clock insertion, skew, slow   2.694 and 0.362 ns     2.590 and 0.395 ns
Base: clock insertion, skew, fast   1.207 and 0.222 ns     1.129 and 0.194 ns
Base: synthesized cells, area       120,646,               127,083,
                                    2.834 mm2              2.898 mm2
Base: placed cells, cell area       146,949,               154,846,
                                    2.576 mm2              2.682 mm2
Base: wire                          7.80 m                 8.13 m
Base: flops behind gates            12,571 (357 gates)     18,397 (540 gates)
Base: static drop                   0.172% VDD, 0.132% VSS 0.101% VDD, 0.079% VSS
Base: coverage, lines and branches  100%, 99.0%            100%, 98.8%
Base: mutants, all and control      27 of 30, 18 of 20     26 of 30, 18 of 20
Late change: setup, hold slack      +0.112, +0.100 ns      +0.064, +0.098 ns
Late change: disturbed cells        281 (0.19%)            195 (0.13%)
Late change: workload power         102.6 mW               69.2 mW
Metal: setup, recovery, hold slack  +0.112, +0.911,        +0.092, +1.005,
                                    +0.102 ns              +0.100 ns
Metal: cells changed, nets rerouted 0, 29                  0, 30
Metal: workload power               102.5 mW               69.1 mW
=================================== ====================== ======================

The synthesized area is the synthesis log's (each flop at its own
size); the floorplan stage, which counts each flop at its scan twin's
area, gives 2,237,910 and 2,302,797 um2. The clock figures come from
``make clock-report`` without derates.

7 CI and other runs
===================

``.ci/run`` passed on a clean clone of commit cf6c5cd inside the
project's parent folder, with an empty home folder, in 32 minutes 15 s
(205 minutes of processor time), against the aim of 45, beside the DRC
of the late change with the kit's extra rules on four threads. The
commits after it up to 192e0dc change ``tools/README.rst``,
``runs/signoff.csv`` and the thread count of the RTL equivalence job,
which CI does not run; its sign-off runs are partial and make no record
check.

``.ci/run`` passed again on a clean clone of commit 753126d, which
holds every fix above, with an empty home folder and nothing else
running, in 26 minutes 51 s (177 minutes of processor time), rc 0.

The DRC of the late change's GDS with the kit's extra rules passed with
no marker in 862 rules, in 87 minutes at four threads
(runs/2026-12-24_drc_extra_rules.rst, section 4). It read the working
build's GDS; the late change's routed DEF of the continuation equals
the one it was streamed from byte for byte.

8 Not run
=========

No end-to-end ``make signoff`` of commit 192e0dc or later was run, so
release 1.3 is not declared. The kit's extra DRC rules did not run on
the base's and the metal revision's GDS of release 1.3. Density rules,
scan capture patterns and glitch power are not checked, as in release
1.2. The testbench runs take about 110 s against the 40 s that the
sign-off bench asks for, and the check passes with a note. A further
testbench does not count under ``signoff run --release``, where the
locked testbench alone catches 25 of 30 mutants, below the bar of 26;
the release runs judge without ``--release``, as in release 1.2. The
sign-off's rtl check notes that 37 of 65,382 compare points (the
peak-and-split sums) rest on 20,000 random cycles; the proof of the
routed netlist against the RTL (``make equivalence``) covers them in
full.
