.. ====================================================================
.. 2026-12-24_mutant_survivors.rst
.. Surviving mutants of the RTL bench after the reset stages
.. ====================================================================

==========================================
Run record: surviving mutants of the bench
==========================================

1 Draw on the current RTL
=========================

The core reset is now released by a registered stage in each region
and the low byte of ``ID`` comes from tie pairs, and the bench gained
reset tests and reads the revision. The bench, coverage and mutant
checks were therefore run again on main at 811b78e:

.. code-block:: sh

   signoff run signoff/bauru_cls.toml -j 4 --only bench,coverage,mutants --out OUT

All three groups passed. The bench passed 16 of 16 items, with a note
that its runs took 78 s against the 40 s that the bench allows. Lines
were covered to 100% (1,322) and branches to 99.0% (497 of 502). The
five branches left are lines 504, 643 and 773 of the labeler and the
test-mode arms of the reset stage and the reset synchronizer. The draw
caught 26 of 30 mutants and 18 of 20 control mutants, and these
survived:

.. code-block:: text

   survivor 2 (all): rtl/cls_threshold.sv:156: '!parity' inverted, in the logic of g_strip[1].u_strip.u_threshold.px_parity
   survivor 16 (all): rtl/cls_pipe.sv:19: g_strip[0].u_list_free_pipe.stage is never reset
   survivor 19 (all): rtl/cls_ram_label.sv:22: g_strip[1].u_strip.u_resolver.u_label_ram.wr_data[0] stuck at 0 at pin B_DIN of g_strip[1].u_strip.u_resolver.u_label_ram.u_macro
   survivor 27 (all): rtl/cls_labeler.sv:329: g_strip[0].u_strip.u_labeler.fresh stuck at 1 in '!fresh', in the logic of g_strip[0].u_strip.u_labeler.known_before
   survivor 96 (control): rtl/cls_peak_split.sv:314: g_strip[2].u_strip.u_peak_split.select_later[18] stuck at 1
   survivor 105 (control): rtl/cls_labeler.sv:231: 'win_ne != NO_LABEL && win_ne != run_label' stuck at 1 in 'if (win_ne != NO_LABEL && win_ne != run_label) begin', in the logic of g_strip[1].u_strip.u_labeler.op_valid

These are the six mutants of the draw on the merged RTL (Run record:
bench on the merged RTL, section 3), with the size bound renumbered
from 26 to 27. The new RTL added no survivor.

2 Proofs
========

Each proof compares one module with a copy of it to which the mutation
is applied as a patch (``tests/cases``). The patch changes the module's
source, so every instance carries it, and equal outputs of the module
mean equal ports of the block, since the rest of the block is the same
and sees only those outputs. ``scripts/mutant_proof.sh`` runs a proof.
By default it uses the equivalence checker: the RTL is read as the
reference, the patched copy is synthesized, and their registers are
left free, because the mutant may hold other values in them. Given an
invariant it proves the miter of the two copies by induction in Yosys
and ABC (``dprove``) instead, from registers and memories at zero with
the resets as free inputs. ``make mutant-proofs`` runs the proofs that
pass, and ``make mutant-proofs-bad`` runs the same proofs on two
mutations that reach the ports, which must fail. Both are in CI.

2.1 Label table parent bit 0 (survivor 19)
------------------------------------------

The mutation holds bit 0 of the label table's write data low at the
macro's ``B_DIN``. That bit is bit 0 of the parent field, which only
the resolver's assertion reads (Bauru-CLS Specification, section 4).
The proof compares ``cls_resolver``, with ``test_mode`` held at 0. The
label table macro changes its own input here, so both sides read a
behavioral model of it, ``tests/proofs/RM_IHPSG13_2P_256x16_c2_bm_bist.sv``.
The model was written for this proof from the macro's pin list and the
kit's datasheet text (one-cycle access on each port, bit mask on
writes, no collision handling). Port A only reads and the BIST pins are
left out, because the wrapper ties them. It is read by the proof
script alone, never by the bench, synthesis or sign-off. The two
accumulator macros stay black boxes, compared at their pins.

.. code-block:: text

   MUTANT PROOF PASS label_parent_bit0_low: cls_resolver equal at its ports; [eqcheck] Verdict: EQUIVALENT (exit 0):
   the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: test_mode=0; the run starts from a reset, 4 ticks of clk: rst_n=0; ...; boxes, compared
   at their pins alone: 2

The proof took 15 s. The same proof on bit 8 (tail bit 0,
``label_tail_bit0_low.patch``) fails in about a minute with
``NOT-EQUIVALENT (exit 1)``, first at ``close_entry[64]``.

The specification (section 4) now says why the table keeps a field
that no output depends on: the requirements fix a 256x16 table of
union-find parent pointers, and the field is the reference of the
resolver's check that every read returns the label's own number.

2.2 Labeler continuation relabel (survivor 105)
-----------------------------------------------

The mutation sets ``op_valid`` at every continuation pixel while the
relabel's labels keep their defaults, so the mutant adds relabels of
the empty label to itself. The window entries take no part in them,
because the relabel names none of their positions. Their only effect
is through ``late_valid``: one cycle later, entries 2 to 133 that hold
the empty label have their flag cleared. No read of a flag goes
without a check that its label is not empty.

The equivalence checker gave no answer on ``cls_labeler``:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 557 s; no-proof
   no relation between the registers was found; with registers paired by name or by a guess, late_valid[0] differs
   whatever value an x takes, in a state that the candidate can come to, ...

A second run with ``unset_registers: chosen_after_reset`` and 900 s
ended the same way at 836 s. The miter of the two copies without an
invariant was also undecided by ABC after 95 s. The proof was then
given the invariant ``tests/proofs/labeler_empty_flags.svh``, proved in
the same run as the outputs: every register is equal on both sides
except ``late_valid``, ``row_flag`` and ``nw_flag``, flags are equal
wherever the label is not empty, a pending relabel never names the
empty label, and a late relabel that only one side makes, or that
names the empty label, leaves it empty.

.. code-block:: text

   MUTANT PROOF PASS labeler_continuation_relabel: cls_labeler equal at its ports, by induction with labeler_empty_flags.svh

It takes about 20 s and holds for any input sequence at the labeler's
ports. With ``labeler_fold_always.patch``, which makes the whole
continuation branch unconditional, the proof fails and the miter of
the outputs alone fails in its first cycle (``Output 1 of miter
"outputs" was asserted in frame 1``).

3 Tests
=======

Survivor 27 leaves the kept label out of the labeler's lower bound of
a cluster's size, so a run that keeps a label stores one more entry
past 32. The specification gives that bound exactly (section 2.7), so
the latency case gained, in rows 756 and 757 of every strip, a cluster
of 43 pixels: a bar of 3, one pixel under its start, a gap and a run of
39 that keeps the row's label. By the bound it stores 3 + 1 + 31 = 35
entries, and the resolver's own count cannot act, since the cluster
has 4 pixels before the run. The clusters of the latency case never
share a strip's pixel list, so the model now predicts ``LIST_MIN_FREE``
there as 256 less the most entries one cluster stores (221). The
latency run passes in Verilator and in the simulator with the figure
unchanged (``record_latency_cycles`` 305). On a copy of the RTL with
survivor 27 applied it fails:

.. code-block:: text

   BENCH ERROR at 677128700 ns: strip 0 LIST_MIN_FREE reads 220, expected 221
   BENCH ERROR at 678728700 ns: strip 1 LIST_MIN_FREE reads 220, expected 221

No test was found for the other survivors, which are judged below not
to reach the ports.

4 Results
=========

The checks were run again on the branch with the new latency case
(commit 77772af). The results of both runs are listed below.

=========================== ====================== ======================
Check                       Main at 811b78e        With the latency case
=========================== ====================== ======================
Bench items                 16 of 16               16 of 16
Bench run time              78 s                   70 s
Lines covered               100% (1,322)           100% (1,322)
Branches covered            99.0% (497 of 502)     99.0% (497 of 502)
Mutants caught              26 of 30               27 of 30
Control mutants caught      18 of 20               18 of 20
record_latency_cycles       305                    305
electrons_per_100_pixels    1.03                   1.03
=========================== ====================== ======================

Sign-off does not read the project's proofs, so survivors 19 and 105
are still counted as survivors. The verdict on each survivor is listed
below.

========= ================================== ================================================
Survivor  Mutation                           Verdict
========= ================================== ================================================
2         frame parity at the ``pix_sof``    open, see below
          sample
16        ``LIST_FREE`` pipe of strip 0      open, see below
          never reset
19        label table parent bit 0           proved equal at ``cls_resolver``'s ports
27        kept label left out of the size    caught by the latency case
          bound
96        scratch slot 18 takes every        open, see below
          broadcast as a later one
105       relabel of the empty label at      proved equal at ``cls_labeler``'s ports, by
          continuations                      induction
========= ================================== ================================================

5 Open survivors
================

Three survivors are judged from the RTL not to reach the ports, and
none of them has a proof. Each was tried with ``scripts/mutant_proof.sh``
and its patch in ``tests/cases``.

Survivor 2 leaves the old frame parity on the ``pix_sof`` sample for one
cycle. The labeler registers each pixel's parity and puts it only into
closure events. The one closure that can take the wrong value is that
of a frame cut right after its ``pix_sof`` sample, whose only pixel lies
in lane column 0. Its cluster gives no record, because its peak and the
centre of its box lie in a halo column (Bauru-CLS Specification,
section 2.4). The comparison of ``cls_strip``, with its four macros as
black boxes, ended ``NOT-EQUIVALENT (exit 1)`` at ``rec_data[60]``, the
record's parity, in frame 62 of its trace. In that trace ``rec_valid``
stays low, and the two sides first differ at the fifth rising edge of
``clk``. The strip's record queue shows an entry that is not valid,
and the skid buffer after the strip loads only valid records, so this
difference cannot reach the block's ``rec_data``. A comparison at the block's ports, with models of all
four macros, was not run.

Survivor 16 leaves the ``LIST_FREE`` pipe stage of strip 0 without its
reset. The stage loads the strip's ``LIST_FREE`` in every cycle, and
that count is held at 256 while the core is in reset. The reset
synchronizer and the region's reset stage keep the core in reset for
at least three ``clk`` edges after ``rst_n`` rises, so the stage holds
256 at the release, as its reset would give. The comparison of
``bauru_cls`` with both clocks and both resets ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 837 s;
   no-proof no relation between the registers was found

Survivor 96 makes scratch slot 18 mark itself latched on its own turn
of the assignment sweep. The flag is read at slot 18's own turn, and by
its ascent when a slot before 18 is broadcast. After its turn the sweep
only moves on, and the next cluster's accept clears the flag. The
comparison of ``cls_peak_split`` gave no answer in 600 s
(``INCONCLUSIVE (exit 2)`` at 554 s), nor in 900 s with
``unset_registers: chosen_after_reset``. The miter of the unit and its
mutant, with its clock gates taken as enables, was undecided by ABC
after 194 s. At the unit's ports the walk grant is a free input, and a
grant without a request can insert a pixel during the sweep and start
it again. A last attempt therefore assumed the pixel list's grant rule
(a grant only with a request) and gave an invariant of the sweep (turn
order, walked count, reads in flight). ABC was still undecided after
335 s, with most registers of the two sides not matched, and the files
of that attempt were not kept.

6 Not run
=========

The gate-level runs (``gatesim``) and the whole sign-off were not run.
The label table proof holds ``test_mode`` at 0 and starts from a reset,
so scan mode is not covered. The labeler proof starts from registers
at zero, as the mutant check's own proofs do. The bench still takes
70 s against its 40 s.

The specification's lower bound of a cluster's size (section 2.7)
names the run's pixels, the folded labels and a kept label. The RTL
also stops storing once the resolver reports 32 pixels for the
cluster, a few cycles after the events that carry them. The new
latency cluster keeps clear of that case, and the model refuses a
cluster in which the resolver could act.
