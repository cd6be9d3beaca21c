=============================
Equivalence proofs of mutants
=============================

Run f1 is ``make proofs`` on the RTL at 8 cones. It proves, for nine
surviving mutants of the draws with seeds 2 to 7, that the mutated RTL gives
the same outputs as the RTL under every input sequence. The specification's
section "Equivalence proofs" describes the proof model and the files. One
survivor, ``crossing.last_phase`` never reset (mutant 3 of seed 2), is still
open.

Results
=======

Every proof uses ABC's PDR (``abc pdr`` in SymbiYosys) on one core, with no
depth bound. Times are wall clock, including Yosys.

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
     - 1 s
     - proved, without ``moment2`` (below)
   * - ``crossing_clear_rules``
     - lemma for the cone proofs
     - 1 s
     - proved
   * - ``cone_acc_enable``
     - 90 (3), 98 (4), 95 and 104 (6)
     - 52 s
     - proved, four tasks
   * - ``regs_threshold_gate``
     - 6 (6)
     - 672 s
     - proved
   * - ``moment_threshold``
     - 6 (6)
     - 3 s
     - proved
   * - ``crossing_phase_stuck``
     - ``last_phase`` stuck at 3'b111, seen at the ports
     - 2 s
     - counterexample, as required

The tool's lines for the threshold proof::

   Property proved.  Time =   668.93 sec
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
in both copies from their own W1 registers. The proof now requires the W1
registers equal whenever ``w1_accept`` is high, which closes in 1 s, and
``moment2`` follows because it loads one function of those registers through
a clock gate whose enable is proved equal.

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
- The step from the W1 registers to ``moment2`` in the weighting pipeline is
  argued from the RTL as above, not checked by the tool.
