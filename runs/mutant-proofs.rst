=============================
Equivalence proofs of mutants
=============================

Run f1 is ``make proofs`` on the RTL at 8 cones. It proves, for nine
surviving mutants of the draws with seeds 2 to 7, that the mutated RTL gives
the same outputs as the RTL under every input sequence, except for the last
step of the lane mutants, from the W1 registers to ``moment2``, which f1
left to an argument. Run f2 repeats ``make proofs`` with that step in the
weight proof. The specification's section "Equivalence proofs" describes the
proof model and the files. One survivor, ``crossing.last_phase`` never reset
(mutant 3 of seed 2), is still open.

Results
=======

Every proof uses ABC's PDR (``abc pdr`` in SymbiYosys) on one core, with no
depth bound. Times are those of run f2, wall clock, including Yosys.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - proof
     - mutants (seed)
     - time
     - result
   * - ``crossing_last_read``
     - 101 (7)
     - 7 s
     - proved
   * - ``lane_cal_accept``
     - 96 (2) as lane 1, 103 (5) as lane 2
     - 6 s
     - proved, both tasks
   * - ``weight_reset_accept``
     - 96 (2), 103 (5)
     - 3 s
     - proved, every output
   * - ``crossing_clear_rules``
     - lemma for the cone proofs
     - under 1 s
     - proved
   * - ``cone_acc_enable``
     - 90 (3), 98 (4), 95 and 104 (6)
     - 50 s
     - proved, four tasks
   * - ``regs_threshold_gate``
     - 6 (6)
     - 954 s
     - proved
   * - ``moment_threshold``
     - 6 (6)
     - 4 s
     - proved
   * - ``crossing_phase_stuck``
     - ``last_phase`` stuck at 3'b111, seen at the ports
     - 2 s
     - counterexample, as required

The threshold proof took 672 s in f1 and 954 s in f2, with no change to
that proof or to the RTL. The tool's lines for the weight proof in f2::

   Property proved.  Time =     2.20 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

and the last line of ``make proofs``::

   proofs: 8 passed, 0 failed

Cause and fix
=============

The first lane proof took the lane alone and failed at step 12. Its
counterexample asserts ``rst_n`` at the same step as a rising ``clk`` edge.
The mutant's ``cal_accept`` then loads 1 at that edge while the RTL's is
cleared, so the lane's output differs until the next edge. The proof was
widened to the region sum, which is held in reset then, and a second proof
covers the weighting pipeline. With ``moment2`` compared, that proof stopped
at frame 5 of PDR for over 30 minutes, since the 26-bit product is computed
in both copies from their own W1 registers. In f1 the proof left out
``moment2`` and required the W1 registers equal whenever ``w1_accept`` is
high, which closed in 1 s. ``moment2`` was then argued to follow, because it
loads one function of those registers through a clock gate whose enable is
proved equal.

For f2 the gate copy's product is driven from a free input of the scope,
which removes its multiplier from the model. The input is assumed equal to
the gold copy's product whenever both copies' ``w1_moment1`` and ``w1_time``
are equal, and is free otherwise. The RTL meets this at every step, because
both copies form the product with the same logic from those registers, so
the model contains every behaviour of the RTL. The proof then compares
``moment2`` as well and closes in 3 s.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - run
     - weight proof compares
     - time
     - result
   * - f1
     - ``accept``, ``energy``, ``moment1``, ``cone``
     - 1 s
     - proved, ``moment2`` argued
   * - f2
     - every output, ``moment2`` included
     - 3 s
     - proved

To see that the new check can fail, two altered copies of the scope were run
outside the repository. With the assumption removed, PDR finds a
counterexample on ``moment2`` at step 8. With the assumption kept, the gate
copy's ``cal_time`` taken from a free input and only ``moment2`` compared, it
finds one at step 9.

The moment proof stopped at frame 14 for over 5 minutes while it carried the
mean and variance arithmetic, which is shared by the two copies. Cutting the
registers ``mean_m3``, ``variance_window_m5`` and ``variance_overflow_m5``
closes it in 5 s. A cut only adds behaviour, so the proof still holds for the
RTL.

The first pairing of the initial state compared register outputs in the first
step, where a register in reset already shows its reset value. It forced the
mutant's unreset register to that value too. Pairs are now made only between
flip-flops of one kind, and latches start free. Every proof was run again
with this rule.

Not proved
==========

- Mutant 3 of seed 2, ``crossing.last_phase`` never reset. The crossing
  control alone is not equivalent. Its counterexample releases ``rst_n`` and
  sends no marker, and ``region_clear`` pulses one cycle later in the mutant,
  whose ``last_phase`` turned during the reset. The difference lasts until the first marker and the eight cycles after it,
  and it reaches the cones, the region sum and the ranking, which hold it in
  state that the first functional crossing overwrites. A proof of the frame
  outputs needs those three units and the moment unit in both copies, where
  the moment unit's products then differ between the copies while no word is
  valid. It was not run.

Release 1.5's draw
==================

The release run of release 1.5 (run c13) left two survivors in release 1.4
logic. Both are equivalent mutants, so no test can catch them. Run f7 is
``formal/run.sh`` on the three new proof files and on ``moment_threshold``,
beside the new scopes.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - proof
     - mutant
     - time
     - result
   * - ``rank_entry_reset``
     - ``rank.entry_copy`` with no reset
     - 34 s
     - proved, both tasks
   * - ``rank_entry_exposed``
     - the same, data compared in every cycle
     - 7 s
     - counterexample, as required
   * - ``moment_gate_idle``
     - ``valid_m4`` stuck at 1 in ``moment.pipeline_busy``
     - 11 s
     - proved
   * - ``moment_threshold``
     - 6 (6), again beside the new scopes
     - 13 s
     - proved

``entry_copy`` only selects which held word drives the moment unit's data
inputs, and ``word_entry`` keeps its reset. Away from reset both registers
load 001 on ``select_load`` and shift otherwise, so they differ only while
``word_entry`` is 0, where ``out_valid`` is 0. The moment unit ANDs each word
with masks equal to ``valid_m5``, so such a word leaves as 0. The miter in
``rank_entry_reset`` puts the rank unit behind its reset synchronizer, with
``select_load`` and ``frame_functional`` free. It compares valid, start and
rank in every cycle and the data while ``out_valid`` is 1, in one task from
the mutant's register alone starting free and in the other with every
unreset flip-flop free. ``rank_entry_exposed`` compares the data in every
cycle and fails in frame 0, so the pass rests on the valid mask. Test mode,
where the synchronizer is bypassed, is not in the proof.

A stuck ``valid_m4`` keeps the moment unit's pipeline clock open. Every edge
that moves a valid word is open in the RTL as well, and each stage reads only
the stage before it, so a valid word arrives with the same data.
``moment_gate_idle`` proves that whenever the gate is closed, ``valid_m4``,
the three frame masks and ``frame_data_out`` are 0, so the extra loads of
the mutant write 0 over 0. With ``frame_valid`` taken out of the gate's
enable, in a copy outside the repository, the same proof fails at step 16.
A direct miter of the whole moment unit against the mutant stalled at frame
12 of PDR after 11 minutes, with the multipliers in both copies, and was
stopped.

Release 1.6: the mask in the moment unit
========================================

Release 1.6 folds release 1.5's mask into the RTL. ``djc_moment`` has a new
input ``jet_mask``, which the frame register takes in with each word, and
bit 39 of the frame word is ``delayed_jet & ~jet_mask``. ``djc_regs`` drives
it from ``CONTROL[1]``. The proofs were written for the unit without the
input. Run f8 is ``make proofs`` on commit 05ce417 with the changes below.

Each scope, miter and check that holds the moment unit now drives
``jet_mask`` from a free input of its own. In a miter both copies read that
one input, so the proof covers every value of the mask and every change of
it between two edges.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - change
   * - ``scope_moment_threshold.sv``, ``moment/mean_miter.v``,
       ``moment/variance_miter.v``
     - one ``jet_mask`` input shared by both copies
   * - ``scope_moment_idle.sv``, ``moment/alignment.v``
     - ``jet_mask`` a free input
   * - ``ports/frame_fields.sv``
     - ``jet_mask`` a free input, and bit 39 must equal the three threshold
       results ANDed with the inverted mask of the edge that loaded the word
   * - ``scope_register_path.sv``, ``ports/shift_copy.sv``
     - ``jet_mask`` of ``djc_regs`` is an output of the scope, compared
       between the copies like every other output that leaves the register
       file
   * - ``ports/ack_set.sv``
     - ``jet_mask`` left open, since the check reads only the port
   * - ``moment/pipeline_check.py``
     - the frame word may read ``jet_mask``, at bit 39 alone, and nothing
       else beside the last stage
   * - ``moment/*.patch``
     - hunks moved down one line, so that they apply without an offset

``upstream.v`` holds the whole block, where the mask is internal and beyond
the cut frame outputs, so it needed no change.

Results
=======

Every proof runs on one core, and the upstream steps of the moment driver
two at a time (``JOBS=2``). The machine ran another build on 8 to 10 cores
at the same time. Times are wall clock.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - proof
     - time
     - result
   * - ``crossing_last_read``
     - 13 s
     - proved
   * - ``crossing_clear_rules``
     - 2 s
     - proved
   * - ``lane_cal_accept``
     - 18 s
     - proved, both tasks
   * - ``weight_reset_accept``
     - 7 s
     - proved
   * - ``cone_acc_enable``
     - 401 s
     - proved, four tasks
   * - ``cone_xb_enable``
     - 171 s
     - proved, two tasks
   * - ``jet_count_enable``
     - 2 s
     - proved
   * - ``regs_threshold_gate``
     - 1,802 s
     - time-out at the limit of 1,800 s, failed
   * - ``moment_threshold``
     - 14 s
     - proved
   * - ``moment_gate_idle``
     - 16 s
     - proved
   * - ``rank_entry_reset``
     - 38 s
     - proved, both tasks
   * - ``crossing_phase_stuck``, ``cone_xb_gate_faults``,
       ``jet_count_gate_faults``, ``rank_entry_exposed``
     - 5, 11, 4, 9 s
     - a counterexample in every task, as required
   * - ``formal/ports/run.sh``
     - about 18 min
     - every check as expected, ``shift_copy_proof`` 890 s,
       ``frame_fields_proof`` 3 s, ``frame_fields_wrong_edge`` 2 s
   * - ``formal/moment/run.sh``
     - about 21 min
     - five structure checks, three miters, ``forced_at_most`` and both
       alignment tasks as expected, ten upstream steps proved, and
       ``upstream_crossbar``, ``upstream_accumulator`` and
       ``upstream_snapshot`` timed out at 600 s as in f4 and f6

The last lines of f8, 4,856 s in all::

   FAIL: 3 of the checks above did not pass
   proofs: 15 passed, 2 failed

The new structure check reports::

   PASS   structure_gold               90 registers in stages of [29, 17, 19, 14, 11], one gated clock, control free of data

A missing connection fails
==========================

With the formal files of 05ce417, before these changes, each copy's open
``jet_mask`` becomes a free input of its own, because SymbiYosys drives
undriven wires with ``$anyseq``. The proofs of the moment unit then fail:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result with ``jet_mask`` open
   * - ``moment_threshold``
     - counterexample at step 16 on ``gold_frame_data == gate_frame_data``
       (9 s)
   * - ``frame_fields_proof``
     - counterexample at step 12 on the bit 39 assertion (3 s)
   * - ``seed5_variance``, ``seed6_at_most``, ``seed7_at_most``
     - counterexamples in 5 to 7 s
   * - structure checks
     - ``frame word reads inputs ['jet_mask']``, all five variants
   * - ``moment_gate_idle``, ``alignment``
     - proved, since neither reads bit 39

After the changes, three altered copies were run outside the repository and
then discarded. ``scope_moment_threshold.sv`` with two separate mask
inputs, one per copy, fails at step 16 in 8 s::

   summary:   failed assertion proof._witness_.assert_9009 at scope_moment_threshold.sv:83.5-83.49 step 16

``frame_fields.sv`` with the unit's ``jet_mask`` left open fails at step 12
on the bit 39 assertion, and so does the assertion written with the current
``jet_mask`` instead of the one sampled at the load edge. The structure
check fails on the RTL before the fold (``jet_mask reaches no frame word
bit``) and on a copy that also masks bit 38 (``jet_mask reaches frame word
bits [38, 39]``).

``shift_copy_proof`` took 964 s with ``jet_mask`` compared and 1,046 s
without it on the folded RTL, in two runs of the same hour, so the new
assertion costs nothing that can be measured.

The register path proof
=======================

``regs_threshold_gate`` holds ``djc_regs``, whose mask register and
``CONTROL`` read path came with the fold. It took 954 s in f2 and 1,365 s in
f6 on the RTL before the fold. Its run time varies by more than a factor
of two between runs of the same files:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL and scope
     - limit
     - result
   * - folded, ``jet_mask`` compared (f8)
     - 1,800 s
     - time-out
   * - folded, ``jet_mask`` compared, an earlier run
     - 1,800 s
     - time-out
   * - folded, ``jet_mask`` compared
     - 5,400 s
     - proved in 1,531 s
   * - folded, scope as in 05ce417
     - 5,400 s
     - proved in 1,888 s
   * - folded, ``jet_mask`` compared, ABC's ``dretime; scorr -F 2; dc2``
       before PDR
     - 1,800 s
     - proved in 1,794 s
   * - before the fold (05ce417's parent)
     - 5,400 s
     - proved in 1,209 s
   * - folded, ``jet_mask`` compared, started beside the next row
     - 5,400 s
     - proved in 1,058 s
   * - before the fold, started beside the previous row
     - 5,400 s
     - proved in 2,621 s

The runs with the longer limit were made outside the repository. Neither the
new compared output nor the folded RTL is the cause, because the RTL before
the fold also went over the limit in the last pair of runs. The proof holds
when given the time, but PDR's run time on this scope scatters around the
limit on a loaded machine, and ``make proofs`` fails on it. The limit was not
raised. The preprocessing that the cone files use did not help, and the file
keeps PDR alone.

Not proved or not run
=====================

- ``regs_threshold_gate`` fails f8 on its time limit, as above.
- The three upstream steps of the moment driver time out as before, so the
  bound S1 <= 255 E stays an assumption.
- ``frame_cones`` is unchanged. That ``jet_mask`` reaches bit 39 alone is
  held by the moment driver's structure check, not by the cone lists.
- The proofs hold ``scan_en`` at 0 and ``test_mode`` at 0 outside
  ``formal/ports``, as before.
