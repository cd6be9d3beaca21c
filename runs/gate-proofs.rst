======================================
Proofs of the release 1.3 clock gates
======================================

Commit 54b4b9d gates each cone's XB pair through ``xb_gate`` (enable
``|match | xb_hit``) and the ``JET_COUNT`` counter through ``count_gate``
(enable ``counted | write``). The compute reset now sets ``xb_hit``, so the
pair, which has no reset, loads on every edge while ``rst_n`` is low. Run f6
is ``make proofs`` on that RTL with the proof changes below. Run f5 was the
same with PDR alone on the cone files, and was stopped after them.

Results
=======

Every proof runs on one core. Times are those of f6, wall clock, including
Yosys, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 24

   * - proof
     - what changed
     - time
     - result
   * - ``crossing_clear_rules``
     - no clear or snapshot while the synchronized reset is low
     - 1 s
     - proved
   * - ``cone_acc_enable``
     - from reset, every unreset register free
     - 207 s
     - proved, four tasks
   * - ``cone_xb_enable``
     - new: the pair clocked on every edge, cones 0 and 7
     - 147 s
     - proved, two tasks
   * - ``jet_count_enable``
     - new: the counter clocked on every edge
     - 1 s
     - proved
   * - ``cone_xb_gate_faults``
     - new: ``xb_hit`` reset to 0 against the RTL and against itself, the
       pair gated by ``|match`` alone
     - 5 s
     - a counterexample in each of three tasks, as required
   * - ``jet_count_gate_faults``
     - new: the counter's gate without its write term, then without its
       event term
     - 3 s
     - a counterexample in both tasks, as required
   * - other files in ``formal/``
     - none
     - 1,393 s
     - as in f3, ``regs_threshold_gate`` 1,365 s of it
   * - ``formal/ports/run.sh``
     - none
     - 587 s
     - every check as expected
   * - ``formal/moment/run.sh``
     - none
     - about 11 min
     - 21 passed, the same three register steps timed out at 600 s as in f4

The last lines of f6, 3,018 s in all::

   FAIL: 3 of the checks above did not pass
   proofs: 13 passed, 1 failed

Cause and fix
=============

On the new RTL the four tasks of ``cone_acc_enable`` ended in
counterexamples at steps 3 to 5 within 35 s. The cone scope left the new
``rst_n`` input open, so the cone's reset was free, and the mutation of
``xb_hit_cone0`` matched only the old unreset assignment of ``xb_hit``. The
scope now takes the raw reset through ``djc_reset_sync``, as the other
scopes do, and the mutation renames both assignments.

Before this release the two copies of a miter started from one state, and
Yosys merged the registers that the copies share. A gated register that keeps
its power-up value then showed the same value in both copies, so no proof
could see it. With ``-unreset free`` the cone proofs keep every flip-flop
without a reset apart in each copy (XB pair, accumulator, snapshot bank,
compare copies) and leave it free. Two facts of the block then enter the
proof. The crossing control raises no clear and no snapshot while the
synchronized reset is low, which the clear rules now state and
``crossing_clear_rules`` proves. The snapshot bank holds its power-up value
until its first write in the block too, so the scope compares it from then
on. The lemma was seen to fail on a copy of the crossing control whose clear
leaves reset to 1, at the new assertion.

The first run of the R23 case against the RTL ended in a proof in 2 s.
``pair_state.py`` had paired ``xb_hit`` of the two copies, both flip-flops of
one kind, while their reset values differ. In the first step each shows its
reset value, so the assumption that the pair is equal left no trace at all.
Pairs now need equal reset values, and the case fails as it should::

   pair_state: left free: gold.accumulator.xb_hit[0] resets to (('AD', '1'),), its twin to (('AD', '0'),)
   summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_61 at  step 6

No other proof had such a pair, and their ``pair_state`` lines are unchanged.
The counter's registers all have a reset, so its proofs need no free start.

With the free copies, PDR alone needed 1,718 s of the file's 1,800 s for
``cone_acc_enable`` in f5, 1,361 s of it in ``xb_hit_or_cone2``. SymbiYosys
counts the limit from the start of the file, across its tasks. The two cone
files now have ABC retime the miter and merge the registers that induction
proves equal before PDR (``dretime; scorr -F 2; dc2``), and each task closes
in 47 to 80 s of PDR. The transformations keep the outputs of the miter, and
the same set-up still finds the counterexample of the ``|match`` gate at
step 6. The files that must fail keep PDR alone.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before
     - after
   * - ``cone_acc_enable`` on 54b4b9d
     - 4 counterexamples, 35 s (old proofs)
     - 4 proofs, 1,718 s (f5), 207 s (f6)
   * - ``cone_xb_enable``
     - none
     - 494 s (f5), 147 s (f6)
   * - ``xb_hit`` reset to 0 against the RTL
     - proof in 2 s (vacuous)
     - counterexample at step 6
   * - ``xb_hit`` reset to 0 against itself
     - proof in 15 s, copies from one state
     - counterexample at step 8, copies free

The third and fourth rows' "before" were run once outside the repository, the
fourth with the old start of the copies, to show that the free start is what
finds the case.

Not proved or not run
=====================

- The proofs hold ``scan_en`` at 0. Scan shift, and the pair's reload after a
  shift once reset is applied, are left to the scan shift simulation.
- ``upstream_crossbar`` of the moment driver carries the invariant that an
  idle pair holds zeros (``xb_hit`` or a zero pair). It timed out as in f4,
  so the bound S1 <= 255 E stays an assumption, and the driver fails.
- Sign-off's gate-level runs from random starts were not run here.
- ``regs_threshold_gate`` took 1,365 s in f6 (561 s in an earlier run of the
  same files), close to its limit on a loaded machine. Its proof and the RTL
  under it did not change.
