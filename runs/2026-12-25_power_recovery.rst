.. ====================================================================
.. 2026-12-25_power_recovery.rst
.. Power recovery of the base for release 1.3: the decisive runs
.. ====================================================================

=====================================
Power Recovery, 2026-12-25
=====================================

1 Aim
=====

Release 1.2 draws 102.5 mW of workload power (sign-off power group,
typical corner). Release 1.3 is to draw at most 87.0 mW (Bauru-CLS
Specification, section 2.9) with the same function, registers, ID,
outline, pins, macro places, power grid and spare clusters. Where the
power went, and why each change below was made, is recorded in
2026-12-25_power_breakdown.rst.

Each trial below is the flow run to the routed and repaired stage
(``make eco THREADS=8``) followed by ``signoff run signoff/bauru_cls.toml
--only power,slack`` into a folder of its own, 8 cores. The power group
runs the workload on the routed netlist, extracts the layout and times
the power at the typical corner.

2 Trial 1: gates on the banks that loaded every cycle
=====================================================

RTL: the labeler's previous-row entries 2 to 133 in gated groups of
four, whose enable compared each entry's late-relabelled, shifted next
value with its present one; the late relabel copies, opened when the
relabel differed from the held one; all run registers behind one gate
on an active pixel; the free map in 16-bit groups; the resolver's event
stages on a changed next value; each scratch slot's flags and label
behind a gate of its own, opened by the slot's own conditions.

Figures: power 65.4 mW. Setup failed, -0.120 ns at the slow corner,
6 of 42,841 endpoints, hold +0.096 ns. The worst paths
(``timing/func/slow_1p08V_125C/setup.rpt`` and the flow's own report of
the repaired stage) were:

- a previous-row group's gate enable, -0.14 ns: from an entry through
  the late relabel's compare, the relabelled value and the compare with
  the neighbour into a 36-input OR, with the gate's clock pin 1.0 ns
  ahead of the launching flop, whose clock came through another gate;
- ``run_capped`` and the slot labels of the peak-and-split, -0.08 and
  -0.05 ns: inputs that come late from the label decision and the
  assignment select, now captured by gated clocks that arrived 0.5 ns
  earlier than the free clock they had before;
- a late relabel copy's gate enable, -0.07 ns, which took the relabel
  itself.

The run was not valid for a release in two further ways, found in its
logs: the outline had grown with the cells (core 3,276.00 x 1,821.96 um
against 3,242.88 x 1,806.84 um), which moved the macros by up to 33 um,
and the spare step built 169 clusters instead of 149.

3 Trial 2: short enables, late inputs on the free clock, held layout
====================================================================

Changes, all justified by trial 1's paths and logs:

- The previous-row groups open on a registered compare of each entry
  with its right neighbour, on any held late relabel of the group or its
  neighbour, and on the write or flag clear. The late relabel no longer
  takes part, so the enable reads registers and the write position
  only.
- The late relabel copies open on a pending relabel, an active pixel or
  a copy that holds a relabel, which are registers and the pixel's
  flags. Without either, no relabel exists and the copy's next value is
  not valid with the empty label.
- Only the run position and sums (52 flops) stay behind the run gate;
  the label, fresh, known count, chain and cap flags return to the free
  clock.
- The slot labels return to the free clock; the four flags of every slot
  share one gate per strip (128 flops), opened by the broadcasts that
  can change them, which keeps every gate at 8 flops or more.
- The outline is sized from release 1.2's cell area
  (``OUTLINE_CELL_AREA``), and the spare clusters stand at release 1.2's
  places (``flow/spare_places.txt``). The first placement with the kept
  places stopped on a cluster that met the grown outline's macro halo,
  which showed the outline change.
- The macro clock step then found no free leaf within 300 um for strip
  1's accumulator macro, so its reach is 450 um.

Figures: power 69.1 mW. Setup +0.092 ns and hold +0.100 ns (both at
their worst corner), recovery within the slack group, which passed 36
of 36 items. The die, macro rows, pins (``PINS``) and power grid
(``SPECIALNETS``) of the floorplan and grid stages are the same as
release 1.2's, compared in the DEF. 149 clusters stand at their kept
places.

4 Before and after
==================

The base of release 1.2 against trial 2, each at the typical corner on
the workload run.

============================== ========== ========== ==========
Class (mW)                     1.2        trial 2    change
============================== ========== ========== ==========
Flops                          58.232     29.336     -28.896
Clock buffers                  31.298     25.627     -5.671
Clock gates                    0.968      1.599      +0.631
Logic                          4.063      4.520      +0.457
Repair buffers                 1.426      1.514      +0.088
Macros                         6.507      6.507      0.000
Total                          102.494    69.103     -33.391
============================== ========== ========== ==========

============================== ========== ========== ==========
Unit (mW, three strips)        1.2        trial 2    change
============================== ========== ========== ==========
Labeler                        31.363     12.139     -19.224
Peak and split                 10.001     8.325      -1.676
Resolver (with macros)         11.276     8.621      -2.655
Pixel list (with macro)        8.385      3.654      -4.731
Threshold                      1.797      1.808      +0.011
Strip other (logic, pipes)     6.017      6.484      +0.467
Free trees below the taps      27.739     15.072     -12.667
Trees below gates and macros   2.212      9.310      +7.098
Trunk                          1.286      1.173      -0.113
============================== ========== ========== ==========

The free trees below the taps lost 12.7 mW with the 5,826 flops that
moved behind gates, while the trees below the new gates gained 7.1 mW:
those trees switch whenever their gate opens, and the previous-row
groups open whenever a cluster's edge passes through them.

Synthesized cells 127,095 (2,898,399 um2) against 120,658
(2,833,608 um2) in release 1.2, 2.3% more area, from the enable
compares and the 183 gates. The sign-off's placed cell area and the
clock insertion delay and skew are given in the release record of 1.3.

5 Not tried
===========

The flow's clock tree settings (cluster size, buffer list, levels) and
an area recovery of repair cells were left as in release 1.2: the RTL
changes alone met the aim with 17.9 mW to spare, and the tree stage's
balance of gated and free sinks is what keeps setup positive. The trees
below the previous-row gates (a third of the 9.3 mW) are the next place
to look.
