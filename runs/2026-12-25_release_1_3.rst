.. ====================================================================
.. 2026-12-25_release_1_3.rst
.. Release 1.3 sign-off from a clean checkout
.. ====================================================================

=================================
Release 1.3, 2026-12-25
=================================

1 Release
=========

Release 1.3 is commit 6d74bff. It is a power respin of the base: the
clocks of the register banks that loaded in every cycle pass through
clock gates whose enables hold whenever a bank's next value can differ
(runs/2026-12-25_power_breakdown.rst and
runs/2026-12-25_power_recovery.rst). The function, registers, ``ID``,
outline, pins, pin order, macro places, power grid, spare cell places,
constraints and locked limits are those of release 1.2. The late change
and the metal revision are made again on the new base by their own
scripts, which found every object by query and needed no change.

A first release run, of commit 5a49739, stopped at a project check of
the base, and the rest of its sequence ran as a continuation on the
commit that fixed it (section 4). The release run of section 2 is one
end-to-end run of 6d74bff. The commits after 96f9e03 up to 6d74bff
change only the README, the run records, the layout picture and the
gated-flop counter's help text.

2 Command
=========

The release run was made on a fresh clone of commit 6d74bff inside the
project's parent folder, so that the sign-off judged the lock, with
``build`` a link to an empty folder, as below::

    git clone REPOSITORY rel13x && cd rel13x
    ln -s EMPTY_FOLDER build
    make signoff THREADS=8

It started at 09:09:43 and ended with exit 0 at 12:01:48, after 172
minutes, with signoff 1.6d and nothing else running beside it. The
processor time was not measured. The sequence is that of release 1.2,
with the proof of the RTL against release 1.2's (``make
rtl-equivalence``, at four threads) after the base's checks and its bad
case before the metal revision's sign-off.

3 Verdicts
==========

All three revisions gave SIGNOFF PASS, with the power goal met, every
project check passing and every bad case failing as it must. The
sign-off's last lines and the project checks' lines read:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bauru_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 32 chains, 20822 flops, simulation 4 s
   four-state: PASS on the netlist .../bauru_cls/1_synth.v in 1 s
   [eqcheck] Verdict: EQUIVALENT (exit 0)      (make rtl-equivalence, 4 threads)
   PASS slow: 462 items within 0.02 ns         (base views; typ and fast alike)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bauru_cls_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS disturbed 195 of 154858 cells, 0.13% against 3.0%
   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)  (rtl-equivalence-bad, as it must)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bauru_cls_metal: 31 passed; not applicable: rebuilt, levels, faults
   SLACK COMPARE PASS: 30 items within 0.020 ns of the base or better
   PASS no front end layer differs, back end layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing
   SCAN SHIFT PASS: 32 chains, 20822 flops, simulation 4 s
   four-state: PASS on the netlist .../bauru_cls_metal/revision.v in 1 s
   PASS slow: 466 items within 0.02 ns         (metal views; typ and fast alike)
   doc-tables-check: document tables match the layout
   port-loads-check: the port tables match both revisions

The lock, goals and record checks passed in all three runs; the goals
hold the base's power at 69.1 mW against 87.0 mW. The proofs of the
base's routed netlist against the RTL, of the late change against the
base and of the metal revision's routed netlist against the patched
RTL ended with exit 0, and the late change's bad case with exit 1. The
mutant survivors are 2, 16, 19 and 30 of all and 96 and 105 of the
control mutants in all three runs (26 of 30 and 18 of 20, with the
list-full testbench). The base's mutant proofs and their bad cases, the
floorplan check, the clock report and the list-full testbench's bad
case passed as in section 4.

Two figures come from commands that the sequence leaves out, run in
the release run's build after it had ended: ``make eco-timing`` gave
the late change's port setup slack at the slow corner as +0.743 ns
(record outputs), +0.452 ns (``rec_ready``) and +1.428 ns (lanes), as
before, and ``scripts/gated_flops.py`` on the synthesized netlist gave
18,397 of 20,822 flops (88.4%) behind 540 gates.

The routed DEFs of all three revisions equal those of the first
release run and its continuation byte for byte, and so does every
figure of the three sign-off reports but the simulation times and the
late change's mutant share (now 86.7%). The GDS files differ in their
bytes only; the DEFs they are streamed from are equal.

4 First release run and its continuation
========================================

A first attempt, of commit 507b983, was stopped 12 minutes in, during
the base's sign-off: ``runs/signoff.csv`` still held release 1.2's
figures, and the record check, which holds the main figures to within
2% of that file, would have failed on the power and cell counts.
Commit 5a49739 records the new figures from ``signoff run --record``
on the groups whose figures moved (bench, size, placement, routing,
power, slack, constrained and exceptions), for each revision, on the
working build of the same sources.

The release run of 5a49739 gave SIGNOFF PASS on the base, with the
lock, goals (4 of 4) and record (17 of 17) checks passing, and the
base's own checks then passed: scan shift (32 chains, 20,822 flops),
four-state on the RTL and the synthesized netlist, the floorplan check
(65.2% over the L, 149 spare clusters), the clock report, both mutant
proofs, the list-full testbench's bad case and the proof of the routed
netlist against the RTL (exit 0). The next step, ``make
rtl-equivalence``, ended without a verdict, and the run stopped after
60 minutes 2 s with exit 2:

.. code-block:: text

   [eqcheck] diagnosis: 8661 registers have no partner
   [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 878 s

The job had proved the same netlist twice at 4 threads in the working
build, and ``make`` passed 8 in this run. Its bad case was first tried
with release 1.0's RTL (commit bb51aea) as the earlier RTL; that job
also ended INCONCLUSIVE after its 1,200 s, a failure but not a found
difference, so ``rtl-equivalence-bad`` gives the metal revision's
netlist instead, which the job finds unequal in about a minute. Commit
192e0dc holds the job at 4 threads.

The continuation pulled 192e0dc into the same clone and ran the rest
of ``make signoff`` from ``rtl-equivalence`` on, with ``THREADS=8``,
partly side by side to end within that session. Every project check
passed, and the late change's and metal revision's sign-offs failed
only on items of their configurations and record:

.. code-block:: text

   late change sign-off   SIGNOFF FAIL bauru_cls_eco: 29 passed; failed: mutants, record
   metal sign-off         SIGNOFF FAIL bauru_cls_metal: 30 passed; failed: mutants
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
--record``. The release run of section 2 passed both.

5 What the respin held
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

The comparison was made on the first release run's DEFs, which the
release run of section 2 repeats byte for byte. The routed DEFs of the
base (placement, routing and repair stages) also equal those of the
working build, so the figures of the working build's runs in the other
records are this layout's.

6 Late change and metal revision on the new base
================================================

``eco/revision.tcl``, ``eco/metal/patch.tcl`` and the other scripts of
both revisions ran unchanged. They find the record ports, the output
stage's region and cells, the APB logic and the spare cells by name
pattern and by query, and the spare clusters stand where they stood, so
the metal revision is again wired from clusters 2 and 65 in the APB
fence. Nothing had to change.

7 Figures
=========

The figures of release 1.2 come from its release run
(runs/2026-12-24_release_1_2.rst), those of release 1.3 from the
release run of section 2. The clock figures come from its ``make
clock-report``, without derates.

=================================== ====================== ======================
Figure                              Release 1.2            Release 1.3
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
area, gives 2,237,910 and 2,302,797 um2.

8 Late change's setup against the base
======================================

The late change's worst setup path at the slow corner is the base's
own, from ``u_threshold.px_row[4]`` of strip 2 to
``u_labeler.head_label[1][1]``, at +0.064 ns against the base's +0.092
ns. Its two timing reports (``timing/func/slow_1p08V_125C/setup.rpt``
of the base's and the late change's sign-off, first release run,
whose layouts the release run repeats) differ as follows:

=========================================== ========= =========== =======
Part of the path                            Base      Late change Change
=========================================== ========= =========== =======
Launch clock at the start flop              2.4277 ns 2.4571 ns   +29.4 ps
Data path, clock pin to ``D``               5.6229 ns 5.6424 ns   +19.5 ps
Capture clock at the end flop               8.5868 ns 8.6063 ns   +19.5 ps
Clock reconvergence pessimism removed       0.1460 ns 0.1470 ns   +1.0 ps
Slack                                       +0.0921   +0.0638     -28.3 ps
=========================================== ========= =========== =======

No cell on the path changed. Every clock and data net of the path has
more load: strip 2's clock trunk below its tap
(``clknet_0_clk_tap_729386``) drives 155.9 fF against 148.3 fF, the
launch branch's nets up to 8% more than in the base, the capture
branch's under 2% more but for one net (9.5%), and the data nets up to
1.5 fF more each. Both clocks gain about 11 ps on their shared part;
below it the launch branch gains 18 ps and the capture branch 9 ps. The trunk's
own wire is the base's but for one jog of 1 um, and its extracted
capacitance rose from 103.3 to 110.1 fF at the slow corner (the
sign-off's extraction lumps coupling to ground). The added load comes
from new neighbours: comparing the two routed DEFs
(``routing/nets.def``), the late change's route changed the wiring of
899 of the base's nets (43 of them clock nets) and added 183, 17,014
new segments in all, and 365 um of them run parallel to the trunk on
its own layer within 1.5 um. Most of that is record wires on Metal5
beside the trunk's Metal5 span at y = 985.32 um, for example
``record_wire64986`` for 116 um on the next track but two (1.26 um
centre to centre). The record band is placed 20 um below the top of
strip 2's rows (``RECORD_BAND_MARGIN``), at about y = 1,072 um there
(rows end at 1,092.42 um), so the trunk's span lies 87 um below the
band's line; the record wires reach it because the router spreads them
far from that line, as the next paragraph shows. Release 1.2's layout
was not compared in this way.

The late change's route also lengthened the wire by 176 mm, most of it
on Metal4 and Metal5 (82 and 85 mm). Its record wires do not keep to a
narrow band: in the release run's routed DEF, 71 mm of their Metal5
runs of 20 um and more lie between y = 900 and 1,110 um, spread over
the whole span, and 7.3 mm of clock nets' Metal5 runs lie in the same
span. Moving the band (``RECORD_BAND_MARGIN``) would therefore not
clear the trunks. A fix for the next respin would keep the record
wires on tracks of their own, away from the clock nets, for example a
routing corridor above the top rows that the clock tree leaves free, or
the clock nets held as special wires with a keep-out during the late
change's route. None was tried, and the late change was not rebuilt for
this figure in release 1.3.

9 CI and other runs
===================

``.ci/run`` passed on a clean clone of commit cf6c5cd inside the
project's parent folder, with an empty home folder, in 32 minutes 15 s
(205 minutes of processor time), against the aim of 45, beside the DRC
of the late change with the kit's extra rules on four threads. The
commits after it up to 192e0dc change ``tools/README.rst``,
``runs/signoff.csv`` and the thread count of the RTL equivalence job,
which CI does not run; its sign-off runs are partial and make no record
check.

``.ci/run`` passed again on a clean clone of commit 753126d, with an
empty home folder and nothing else running, in 26 minutes 51 s (177
minutes of processor time), rc 0. Commit 6d74bff differs from 753126d
in this record alone, so that is the CI time of release 1.3.

After the release, ``.ci/run`` passed on a clean clone of commit
6952187 (documents and ``signoff/pending`` changed since 6d74bff),
with an empty home folder and nothing else running, in 36 minutes 44 s
(243 minutes of processor time), rc 0, within the aim of 45 minutes.
Why it took ten minutes longer than on 753126d was not looked into.

The DRC of the late change's GDS with the kit's extra rules passed with
no marker in 862 rules, in 87 minutes at four threads
(runs/2026-12-24_drc_extra_rules.rst, section 4). It read the working
build's GDS; the late change's routed DEF of the release run equals
the one it was streamed from byte for byte.

10 Not run
==========

The kit's extra DRC rules did not run on the base's and the metal
revision's GDS of release 1.3. Density rules, scan capture patterns
and glitch power are not checked, as in release 1.2. The testbench runs
take about 110 s against the 40 s that the sign-off bench asks for, and
the check passes with a note. A further testbench does not count under
``signoff run --release``, where the locked testbench alone catches 25
of 30 mutants, below the bar of 26; the release runs judge without
``--release``, as in release 1.2. The sign-off's rtl check notes that
37 of 65,382 compare points of the base (72 of the metal revision), the
peak-and-split sums, rest on 20,000 random cycles; the proofs of the
routed netlists against the RTL (``make equivalence`` and ``make
metal-equivalence``) cover them in full. The late change's setup slack
misses the README's aim of 20 ps below the base's (section 8), and no
fix was tried in this release.
