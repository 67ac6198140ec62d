.. ====================================================================
.. 2026-12-23_clock_tree.rst
.. Clock trunk of matched stages, with and without gates
.. ====================================================================

================================================
Run record: clock tree with matched trunk stages
================================================

1 Runs
======

The clock tree stage was rebuilt from the final placement of the
routed base (commit 5d78145) with ``make cts``, and each tree was read
with ``make clock-report CLOCK_STAGE=6_cts`` and ``make report
REPORT_STAGE=6_cts``. The clock gates of the strip back end and of the
wide enabled banks were then merged (commit b5a4182), the design was
rebuilt from synthesis, and the tree was tuned again with the gates in.
The last tree (commit 71a9bf8) was taken through routing with ``make
eco`` and measured with ``make clock-report`` on the routed database.
Figures before routing come from placement wires, and the clock report
leaves the derates out.

2 Cause
=======

The base tree had one tap for each strip and one for every other sink.
The report of its clock tree stage read as follows::

    clk  19860  19839  21   1.861  2.186  2.627  0.766
    FAIL skew clk slow: 0.766 ns from g_strip[1].u_strip.u_resolver.
         u_label_ram.u_macro/A_CLK to u_config.count_high[29]$_DFFE_PN0P_/CLK

Three causes were found in the tree's structure.

The output tap took its sinks by unit, so its group held the core reset
synchronizer by the ``clk`` pin (667, 229 um) and the record output
registers by the east pins (3,170, 1,030 um), 1,700 to 2,500 um from
the tap. The builder balanced its 3,123 sinks to those far ones, in 7
to 8 levels with 169 mm of wire, 465 ps of skew and 222 ps of slew at a
register. The output stage's fence is also closed to the builder's
cells, so the leaves of its registers stood outside it, with leaf wires
of 141 um on the median and up to 413 um.

The strip branches had the same number of buffers but 0.96 to 1.32 mm
of wire from the hub, with strip 1's tap next to the hub. Strip 1's
sinks therefore arrived 0.18 ns before strip 0's on the mean.

The builder gives macro clock pins a shallower tree of their own. The
label tables' clock pins sat at 13 stages from the pin against 14 and
15 for the registers of their strips, 0.2 to 0.4 ns early, and they
were the earliest sinks of the die.

3 Fix
=====

``flow/cts.tcl`` now builds the trunk as follows.

- The sinks on the ``clk`` net are halved by place three times into
  eight groups of equal count, each with a tap at its centre. A macro's
  capture flops, or the gates in front of them, stay in one group.
- The hub stands where its farthest tap is nearest. Every branch has
  two ``sg13g2_buf_16`` and the tap, in three steps of 504 um (420 to
  524 um as placed). A nearer tap is reached by way of a turning point,
  and no trunk wire runs over a macro or trunk buffer stands in a
  region. ``CTS_TRUNK_SPACING`` went from 400 to 600 um, the spacing at
  which the implementation's own stage table puts ``sg13g2_buf_16``,
  which took two stages out of every way to a tap.
- Macro clock pins leave the net before the tree is built, and join the
  free-running tree afterwards, within 300 um, at the arrival of their
  earliest capture flop and at most 5 ps after it.
- Tree cells whose loads all lie in one region move into it.
- The nets behind the gates get their trees first, so the builder
  balances each tap against the time behind its gates.
- Each early tap gets ``sg13g2_buf_8`` cells between the tap and its
  tree until its mean arrival is nearest the latest tap's.

Five steps were corrected on the way, each from the report of the run
before it.

- The first macro hookup put strip 1's accumulators on the leaf of most
  of their capture flops, but four of those flops lay in the next tap,
  0.2 ns earlier, and the read path missed by 0.24 ns. The capture
  flops now stay in their macro's group, and the macro takes the
  earliest capture arrival.
- Two planned trunk buffers stood in the output stage's fence, and
  legalization moved one of them 140 um, which left a branch wire of
  621 um. Buffer places now avoid every region.
- A branch then turned in an accumulator channel with 570 um of wire
  over macros. Its stage came out 0.1 ns slower at 0.115 ns of slew,
  because the estimate leads such wires round the macros. Turning
  points are now scored by their wire over macros.
- With the gates in and a single pass of the builder, the registers of
  every one of the 333 gates arrived 0.4 to 1.2 ns after the rest of
  their tap. Building the gated nets first brought all but three within
  0.1 ns of their tap's mean, but left the taps' trees 0.68 to 1.68 ns
  deep, which the added cells now even out.
- The gates' placement on their tap's tree was judged against a mean
  that counted the gates' own clock pins, which arrive a gate and a
  tree early, and it lifted the record FIFO's gates too high (2.20 ns
  against a tap mean of 2.47 ns). The mean now counts registers only, and no gate
  needs a move.

A skew bound of 0.1 ns for the builder, in place of 0.3 ns, was tried
once on the ungated design. It built the same trees, and the builder
reported the output tap's 213 ps as within the bound, so the setting
stayed at 0.3 ns.

4 Results
=========

The table compares the base tree with the new trunk, before the gates
and with them. Hold is at the slow corner before routing and at the
fast corner after it. The routed base figures are those of the routing
and sign-off record.

=================================== ============== ============== ==============
Figure                              Base           New trunk,     New trunk,
                                    (5d78145)      no gates       with gates
                                                   (b1571d6)      (71a9bf8)
=================================== ============== ============== ==============
Insertion, slow, clock tree stage   1.86-2.63 ns   1.94-2.23 ns   2.31-2.61 ns
Skew, slow, clock tree stage        0.77 ns        0.29 ns        0.30 ns
Insertion, fast, clock tree stage   0.80-1.20 ns   0.88-1.03 ns   1.07-1.21 ns
Skew, fast, clock tree stage        0.40 ns        0.15 ns        0.13 ns
Setup WNS after the tree            0.00 ns        0.00 ns        0.00 ns
Worst setup slack after the tree    +0.06 ns       +0.04 ns       +0.06 ns
Worst hold slack after the tree     +0.10 ns       +0.10 ns       +0.09 ns
Clock cells below the pin           5,687          n/a            4,701
Insertion, slow, routed             1.95-2.85 ns   not routed     2.32-2.77 ns
Skew, slow, routed                  0.90 ns        not routed     0.45 ns
Insertion, fast, routed             0.80-1.19 ns   not routed     0.99-1.23 ns
Skew, fast, routed                  0.38 ns        not routed     0.24 ns
Setup WNS / TNS, routed (flow)      -0.22 / -13.2  not routed     -0.33 / -228.4
Worst hold slack, routed (flow)     +0.11 ns       not routed     +0.10 ns
=================================== ============== ============== ==============

The routed report of the last tree ends as follows::

    clk  19860  19839  21   2.322  2.532  2.771  0.449
    PASS skew clk slow: 0.449 ns from u_config.count_high[298]$_DFF_PN0_/CLK
         to g_strip[1].u_strip.u_resolver.acc_older_data[38]$_DFF_P_/CLK
    clk  19860  19839  21   0.989  1.081  1.232  0.242
    apb_clk at the slow corner: 0.795 to 0.827 ns, skew 0.032 ns

The macro read paths after the tree, on placement wires at the slow
corner, are listed below. Most macros are no longer clocked before
their capture flops, so these margins are close to the read budget
itself.

=================== ============ ============ ============
Macro read          Base tree    No gates     With gates
=================== ============ ============ ============
Label table         +0.46 ns     +0.26 ns     +0.43 ns
Accumulator ram0    +0.18 ns     +0.08 ns     +0.10 ns
Accumulator ram1    +0.27 ns     +0.05 ns     +0.18 ns
Pixel list          +0.37 ns     +0.09 ns     +0.31 ns
=================== ============ ============ ============

Sign-off's clocks and electrical groups passed on the routed layout
(16 and 19 items), with a skew figure of 0.45 ns against 0.69 ns
before, port skew 0.11 ns, clock slew 73 ps and mean latency 2.53 ns.
The router left no violation and no antenna violation, and ``make
clock-report-bad`` still fails on both of its bad inputs. The routed
setup miss is still the labeler's row-label path of the pending list,
but it now ends on 1,957 labeler registers (-197 ns of the -228 ns),
with 29 resolver, 10 peak-and-split and 4 pixel-list ends besides. The
RTL under it changed with the merged gates, so the miss is not the
tree's alone. On the 287 worst labeler paths the capture clock arrives
0.055 ns before the launch clock on average (201 of them earlier),
which the tree adds to the path's own miss.

Sign-off's slack group on the routed layout reported the following::

    OPEN  slack  35 of 36 items passed
      fail setup/func/slow_1p08V_125C: -0.34902 ns, g_strip[0].u_strip.
      u_resolver.u_acc_ram1.rd_data[15]$_DFF_P_/Q to g_strip[0].u_strip.
      u_resolver.u_acc_ram1.u_macro/B_DIN[11]; 1630 of 40846 endpoints miss,
      by 99.37 ns in all
    figures: setup_slack_ns=-0.34902 hold_slack_ns=0.09853

The worst path is the write into one of the four macros that are
clocked a level early. Its capture flop's clock arrives at 2.66 ns and
the macro's write clock at 2.26 ns, with derates. The next paths are
the labeler's row-label and row-flag paths of the pending list.

5 Open and not checked
======================

Four macros (the label table, the second accumulator and the pixel
list of strip 0, and the pixel list of strip 2) find no leaf at their
capture level within 300 um and are clocked 0.11 to 0.17 ns before
their capture flops, from the level above. Their capture flops sit
behind gates and arrive up to 0.1 ns before the leaves around them.
That costs their write paths, which now hold the worst setup miss of
sign-off, and is the next fix: a leaf cell for the macro whose own
arrival matches the capture flops. The routed skew (0.45 ns)
is 0.15 ns above that of the tree stage, and its earliest sinks are the
output stage's gated counters. The merged RTL was not built with the
base tree, so the routed slack cannot be split between the RTL and the
tree. The figures with gates rest on the merged RTL of commit b5a4182
and change with it. The macro read paths and port registers were not
reported on the routed layout. A trial that looked for a leaf at the
capture level within 600 um instead of 300 um found none for those four
macros and was not kept. The base's routed figures were not measured again in this run.
