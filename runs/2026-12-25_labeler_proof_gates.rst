.. ====================================================================
.. 2026-12-25_labeler_proof_gates.rst
.. Labeler relabel proof on the gated labeler
.. ====================================================================

==========================================
Labeler Relabel Proof with Clock Gates
==========================================

1 Cause
=======

Since the labeler gates the clocks of its previous-row groups, its late
relabel copies and its run sums, ``make mutant-proofs`` stopped at the
labeler's proof, because ``read_slang`` found no module for the kit's
clock gate cell inside ``cls_clock_gate``:

.. code-block:: text

   MUTANT PROOF UNDECIDED labeler_continuation_relabel: sides not read, see .../induction/sides.log

Reading the cell's model was not enough on its own. The induction takes
one step for each cycle of ``clk`` (``async2sync``, then ``formalff
-clk2ff``), and that pass takes every register to be clocked by one
global clock without checking it. A register behind a gate therefore
loaded in every cycle, as if its gate were always open. This was shown
with ``tests/cases/labeler_run_gate_closed.patch``, which ties the run
clock gate's enable low so that the run sums never load outside test
mode. With the cell's model read and the flow otherwise unchanged, the
mutant was declared equal (the latch outputs were relaxed for this run,
since ``expose -dff`` makes them outputs too):

.. code-block:: text

   MUTANT PROOF PASS labeler_run_gate_closed: cls_labeler equal at its ports, by induction with labeler_empty_flags.svh

2 Fix
=====

The proof now reads ``tb/sg13g2_slgcp_1.sv`` on both sides, the model
that the testbench uses. Its latch is open while ``CLK`` is low and
``GCLK`` is ``CLK`` and the latch, so a register behind it loads at a
rising edge of ``clk`` exactly when the latch input was high just
before that edge. After flattening, ``formalff -declockgate`` moves
every register behind such a gate to ``clk``, with the latch input
(the enable or ``test_mode``) as its clock enable. That is the cell's
behaviour in a model with one step a cycle. Two preparations are
needed first. ``opt_expr -mux_undef`` removes the mux on ``clk`` with an
undefined arm through which the latch input is read, and ``simplemap``
turns the gate's one-bit logical AND into the AND cell that the pass
recognizes. The read then stops on a latch of the other polarity, a
latch left over, a register clocked by anything but ``clk``, or ``clk``
reaching anything but clock pins. Each check was seen to fail: without
``formalff -declockgate`` the register check stopped the read, and
without ``opt_expr -mux_undef`` the last check stopped it:

.. code-block:: text

   ERROR: Assertion failed: selection is not empty: t:$*dff* w:clk %co1:+[CLK] %d
   ERROR: Assertion failed: selection is not empty: w:clk %co1:-[CLK] w:* %d

The invariant ``tests/proofs/labeler_empty_flags.svh`` keeps its four
rules and names the new registers. The previous row is now held in
``head_label`` and ``head_flag`` (entries 0 and 1) and in
``g_row_group[g].group_label`` and ``group_flag`` (entries 2 to 133 in
groups of four), and the late copies are ``g_late_reg[g].copy_valid``,
``copy_old`` and ``copy_new``. The relaxed registers are given as
patterns (``g_late_reg[*].copy_valid``, ``head_flag``,
``g_row_group[*].group_flag``, ``nw_flag``). The miter refuses a
pattern that matches no register, or one that matches a port of the
module, so an output is never left out. Every other register is
compared, and so are the six outputs.

3 Results
=========

The targets were run on the worktree of this change with four threads.
The table below compares them with main at bcfedcf.

================================== ============================== ==============================
Proof                              Main at bcfedcf                This change
================================== ============================== ==============================
``label_parent_bit0_low``          pass                           pass, 14 s
``labeler_continuation_relabel``   undecided, sides not read      pass, 32 s (ABC 17 s)
``label_tail_bit0_low`` (bad)      not run                        fails as it must, 5 min 20 s
``labeler_fold_always`` (bad)      not run                        fails as it must, 24 s
``labeler_run_gate_closed`` (bad)  new, equal in the earlier flow  fails as it must, 22 s
                                   with the cell's model read
================================== ============================== ==============================

.. code-block:: text

   MUTANT PROOF PASS labeler_continuation_relabel: cls_labeler equal at its ports, by induction with labeler_empty_flags.svh
   MUTANT PROOF FAIL labeler_fold_always: cls_labeler differs at its ports
   MUTANT PROOF FAIL labeler_run_gate_closed: cls_labeler differs at its ports
   mutant-proofs-bad: failed as expected

ABC finds both labeler mutations that reach the ports in the first
frame of the outputs' miter. ``make mutant-proofs`` took 46 s and
``make mutant-proofs-bad`` 6 min 7 s, nearly all of it in the
equivalence checker's run on the tail bit.

4 Not run
=========

The proof remains a model with one step a cycle. Inputs, including
``test_mode``, change once a cycle, and the resets are read through
``async2sync`` as before. A model at the level of both clock phases
(``clk2fflogic``) was not tried. The equivalence checker was not run
again on the labeler. The tail bit's run on ``cls_resolver`` took
5 min 20 s, longer than the minute recorded for it before the resolver
gained its gates, and the cause was not looked into. The three open
survivors were not tried again.
