.. ====================================================================
.. README.rst
.. Table of the recorded runs
.. ====================================================================

====================
Bauru-CLS Runs
====================

1 Runs
======

Each run that decided something has a record in this folder, named by
its date and subject. The table below gives one row for each run.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates. Before
the clock tree it is timed with ideal clocks, and before routing on
wires estimated from the placement. Overflow and DRC count stay empty
until the design is routed. Area includes the 0.899 mm2 of macros at
three strips (1.797 mm2 at six).

============================= ========= ========= ============ ========= ======== ===== ===========
Run                           Stage     WNS (ns)  TNS (ns)     Hold (ns) Overflow DRC   Area (mm2)
============================= ========= ========= ============ ========= ======== ===== ===========
first_synthesis, STRIPS = 6   synthesis -0.32     n/a          n/a       n/a      n/a   5.749
first_synthesis, STRIPS = 3   synthesis 0.004     n/a          n/a       n/a      n/a   2.900
place_3strips, first          placement -1.51     -1,175.56    -0.45     n/a      n/a   3.336
place_3strips, final          placement 0.00      0.00         -0.35     n/a      n/a   3.282
cts_trunk, stock tree         cts       -0.04     -0.22        +0.10     n/a      n/a   n/a
cts_trunk, trunk and taps     cts       0.00      0.00         +0.10     n/a      n/a   3.345
route_signoff, LEF wires      eco       -0.22     -30.1        +0.10     0        0     3.370
route_signoff, run 1 layout   sign-off  -0.303    -12.1        +0.10     0        0     3.411
route_signoff, run 2 layout   sign-off  -0.245    -9.08        +0.10     0        0     3.412
closure, all changes merged   eco       -0.24     -0.83        +0.09     0        0     3.399
closure, one corner round     sign-off  +0.059    0.00         +0.10     0        0     n/a
closure, join queue of 16     eco       -0.12     -0.12        +0.10     0        0     n/a
closure, test_mode freed      grt       -1.01     -75.0        +0.10     n/a      n/a   n/a
closure, run 5 layout         sign-off  +0.091    0.00         +0.098    0        0     3.481
release_1_1, rehearsal        sign-off  +0.112    0.00         +0.102    0        0     3.474
metal_revision, no pin list   metal     n/a       n/a          n/a       n/a      1     n/a
metal_revision, rehearsal     sign-off  +0.112    0.00         +0.102    0        0     3.474
metal_revision, guards        metal     +0.11     0.00         +0.10     0        0     3.474
power_recovery, trial 1       sign-off  -0.120    -0.26        +0.096    0        0     n/a
power_recovery, trial 2       sign-off  +0.092    0.00         +0.100    0        0     n/a
labeler_mend, one array       sign-off  -0.211    n/a          +0.100    n/a      0     n/a
labeler_mend, two arrays      route     -1.61     -30.55       n/a       n/a      n/a   n/a
labeler_mend, window marks    sign-off  +0.018    0.00         +0.099    n/a      n/a   n/a
labeler_mend, error kept      sign-off  +0.111    0.00         +0.099    n/a      n/a   n/a
labeler_mend, tap layers      sign-off  +0.125    0.00         +0.099    n/a      n/a   n/a
release_1_5, trial a          sign-off  -0.037    -0.755       +0.102    n/a      0     n/a
release_1_5, trial b          sign-off  +0.005    0.00         +0.100    n/a      0     n/a
release_1_5, trial c          sign-off  +0.074    0.00         +0.100    n/a      0     n/a
release_1_5, trial d          sign-off  +0.130    0.00         +0.100    n/a      0     n/a
release_1_5, trial e          sign-off  +0.124    0.00         +0.098    n/a      0     n/a
release_1_5, candidate        sign-off  +0.124    0.00         +0.098    0        0     3.726
release_1_5, trial g          eco       -0.08     -1.31        +0.06     n/a      n/a   3.722
release_1_5, trial h          eco       -0.14     -1.60        +0.10     n/a      n/a   3.722
release_1_5, release run      sign-off  +0.124    0.00         +0.098    0        0     3.726
release_1_6, trial            sign-off  +0.127    0.00         +0.098    n/a      n/a   n/a
release_1_6, release run      sign-off  +0.127    0.00         +0.098    0        0     3.726
============================= ========= ========= ============ ========= ======== ===== ===========

The worst setup slack of the final placement is +0.08 ns and that after
the clock tree +0.18 ns. The routed rows are timed after extraction, the
first with nominal capacitance and the sign-off rows with 1.12 times it,
as sign-off does, and hold is at the fast corner. Their area is the
placed cells and macros. The RTL freeze is recorded in
2026-12-23_rtl_freeze.rst. From release 1.1 the WNS column gives the
worst setup slack of register data paths, and the worst recovery slack
is given in the run's record (+0.911 ns in the rehearsal). The metal
rows come from the metal revision's own stages, timed in the flow's
extraction (2026-12-24_metal_revision.rst). The power recovery rows
are sign-off slack groups run alone on each trial's routed layout, with
the router's own DRC count, and their power is in
2026-12-25_power_recovery.rst. The labeler mend rows are the flow's
route stage or sign-off slack groups run alone on each trial of the
32-pixel marks (2026-12-26_labeler_mend.rst). The release 1.5 trial
rows are sign-off slack groups run alone on each trial's routed base,
with the router's own DRC count, the candidate row is the base's
sign-off in the candidate run, whose layout is trial f's, and the
release run row is the base's sign-off in the release run of commit
94019e1, whose layout equals the candidate's. Trials g and h, the
clock trees built without the data paths, are timed in the routed ECO
stage's own extraction (2026-12-26_release_1_5.rst). The release 1.6
trial row is the sign-off slack group run alone on the routed base
whose last ECO round sizes a clock tree cell, and the release run row
is the base's sign-off in the release run of commit 44ba7ba, whose
routed DEF equals the trial's (2026-12-27_release_1_6.rst). Hold before
the clock tree is read with ideal clocks and is repaired in the clock
tree stage.
