==================================
Release 1.2: bench and rebuild
==================================

Release 1.2 puts release 1.1's counter into the sources and builds the block
again from RTL to GDS with release 1.0's floorplan, pin order, grid, clock
plan and scripts. The RTL is release 1.1's patched RTL, file for file, and
``signoff lock`` passes on it. Before the rebuild the bench was made to
catch, or the proofs to cover, the survivors of the review draws of mutants
(seeds 2 to 7).

Bench and proofs
================

Run m3 drew seeds 2 to 7 on the folded RTL (``signoff run
signoff/djc_top.toml --only mutants --seed N``, each with its own
``--out``), with the bench as folded. It left the same 23 survivors as the
draws on release 1.1's patched RTL, and seed 7 again caught only 24 of 30.
Each survivor then got a bench test written from the specification or a
proof in ``make proofs`` (specification, section "Equivalence proofs"; run
record "Equivalence proofs of mutants"). Run m4 drew seeds 2 to 10 again
after that work.

The bench work added three things:

- The run ``datapath`` follows ``ties`` in one simulation. It writes, reads
  back and hits lane-table entries whose indices differ in one address bit,
  puts cones on the limits of every threshold entry and one unit above the
  energy limit, ties every pair of cones at 4095 and then sets them one unit
  apart, sends four hits to one cone in a cycle for every cone, and ends
  with cones that show every bit of D's carry-save pair that can change a
  reported variance. It is 412 stream cycles.
- The bench's port model keeps its timing through a compute reset, so it
  predicts the exact ``cfg_ack`` edge of an access after ``rst_n`` and after
  a test-mode ``rst_n`` pulse inside an access. A ``JET_COUNT`` read in the
  first cycle after ``rst_n`` is checked against exactly 0, and the run fails
  without one.
- ``cfg_rst_n`` can be driven from the stream vectors, so ``config_reset``
  knows the crossing at which ``LOAD`` stops the frames.

The interface specification now states three edges that the RTL already
had and the tests needed: a request raised just after ``rst_n`` falls, the
last crossing that still sends a frame after ``cfg_rst_n`` falls, and a
test-mode ``rst_n`` pulse inside an access. The ``workload`` run and its
vectors are unchanged.

.. list-table:: Survivors of seeds 2 to 7 (run m3)
   :header-rows: 1
   :widths: 6 8 40 46

   * - seed
     - mutant
     - module, signal and change
     - caught by
   * - 2
     - 3
     - ``djc_crossing``, ``last_phase`` never reset
     - open: no test and no proof (below)
   * - 2
     - 96
     - ``djc_lane`` of lane 1, ``cal_accept`` never reset
     - proofs ``lane_cal_accept`` and ``weight_reset_accept``
   * - 3
     - 90
     - ``djc_cone`` of cone 1, ``acc_enable`` stuck at 1
     - proof ``cone_acc_enable``, with ``crossing_clear_rules``
   * - 3
     - 108
     - ``djc_cfg_port``, ``compute_ready`` stuck at 1 in ``ack_set``
     - proof ``ack_set_proof`` (``formal/ports``), under the specified
       clock ratio
   * - 4
     - 5
     - ``djc_lane`` of lane 2, ``sram_address[4]`` stuck at 1
     - ``datapath``: entries that differ in address bit 4 are written and
       read back (``read of 1400 returned 00004a02, expected 000001d5``)
   * - 4
     - 98
     - ``djc_cone`` of cone 2, ``xb_hit`` stuck at 1 in ``acc_enable``
     - proof ``cone_acc_enable``
   * - 5
     - 25
     - ``djc_moment``, ``reciprocal_square_two_m3[17]`` stuck at 0 in a
       term of ``variance_rows``
     - proof ``formal/moment``: the moment unit's frame word as a function
       of its inputs, with no assumption
   * - 5
     - 90
     - ``djc_reset_sync`` in ``djc_cfg_port``, ``test_mode`` inverted: the
       configuration side's copy of ``rst_n`` skips its synchronizer
     - ``compute_reset`` and ``test_mode``: the first capture after
       ``rst_n`` (``cfg_ack rose at 10869.818 ns, expected at 10894.818
       ns``)
   * - 5
     - 98
     - ``djc_crossing``, ``phase[0]`` inverted in the load of
       ``shift_lookup``
     - open: proofs ``shift_copy_proof`` and ``frame_fields_proof`` cover
       the parts, their composition is argued (below)
   * - 5
     - 103
     - ``djc_lane`` of lane 2, ``cal_accept`` never reset
     - proofs ``lane_cal_accept`` and ``weight_reset_accept``
   * - 6
     - 6
     - ``djc_clock_gate`` of ``THRESHOLD[0]``'s row, clock inverted
     - proofs ``regs_threshold_gate`` and ``moment_threshold``
   * - 6
     - 14
     - ``djc_moment``, ``spread_carry_m2[22]`` stuck at 0
     - ``ties`` and ``datapath``: cones chosen for D's carry-save bits
       (``expected ... df2ffdacffe0, got ... df2001acffe0``)
   * - 6
     - 25
     - ``djc_moment``, ``(energy >> (q + 1)) == 0`` stuck at 0 in
       ``at_most_m2``
     - open: proved only under S1 <= 255 E at the moment unit's input
       (below)
   * - 6
     - 95
     - ``djc_cone`` of cone 1, ``clear[3]`` stuck at 1 in ``acc_enable``
     - proof ``cone_acc_enable``
   * - 6
     - 104
     - ``djc_cone`` of cone 0, ``xb_hit`` stuck at 1
     - proof ``cone_acc_enable``
   * - 7
     - 0
     - ``djc_rank``, a bit of cone 0's compare copy stuck at 0
     - ``datapath``: cones 0 and 7 tied, the lower id must win
   * - 7
     - 4
     - ``djc_cone`` of cone 6, ``energy_y[2]`` stuck at 0 in
       ``xb_energy_carry``
     - ``datapath``: four lanes hit one cone in one cycle
   * - 7
     - 6
     - ``djc_cfg_port``, ``~request`` stuck at 1 in ``request_low``
     - ``compute_reset`` and ``jet_count``: a capture one edge early after
       a short ``rst_n``
   * - 7
     - 8
     - ``djc_sync`` ``regs.request_sync``, ``q`` never reset
     - ``test_mode``: a ``rst_n`` pulse inside a lane-table access, done
       three edges late
   * - 7
     - 16
     - ``djc_moment``, bit 12 of the constant in ``at_most_m2`` inverted
     - open: proved only under S1 <= 255 E at the moment unit's input
       (below)
   * - 7
     - 24
     - ``djc_regs``, ``threshold_select[3]`` stuck at 0 for bit 22 of the
       threshold word
     - ``datapath``: a cone on the energy limit of entry 3 and one unit
       above it
   * - 7
     - 101
     - ``djc_crossing``, ``last_read`` never reset
     - proof ``crossing_last_read``
   * - 7
     - 102
     - ``djc_reset_sync`` ``regs.config_reset_sync``, ``second_stage``
       never reset
     - ``config_reset``: ``cfg_rst_n`` four cycles ahead of a marker, the
       crossing must send no frame

Each test was seen to catch its mutant on a bench built against that
draw's mutated RTL (``+signoff_mutant=N``), and every run passes with no
mutant. Each proof file that must fail (a mutant the ports do see, a
widened clock, a wrong edge) ends in a counterexample.

Open survivors
--------------

- **Seed 2, mutant 3** (``last_phase`` never reset). The crossing control
  alone is not equivalent: with no marker after reset, ``region_clear``
  pulses one cycle later in the mutant. The difference lasts until the first
  marker plus eight cycles and sits in the cones, the region sum and the
  ranking, where no crossing is functional. A proof needs those units and
  the moment unit in both copies, and was not run.
- **Seed 5, mutant 98** (``shift_lookup`` loaded on the other phase). Two
  copies of ``djc_regs``, ``djc_crossing`` and ``djc_region`` are proved
  equal wherever a frame uses their pileup and threshold, and the moment
  unit is proved to take those fields only from the word they come with.
  The step that joins the two, and a netlist cone query, are not a tool
  proof, so the mutant stays a survivor.
- **Seed 6, mutant 25, and seed 7, mutant 16** (``at_most_m2`` terms). Each
  term matters only where the scaled mean of a small cone could reach a bit
  that times of at most 255 never reach. The moment-unit miter proves both
  under the bound S1 <= 255 E at the unit's input and finds a difference
  without it. ``formal/moment/run.sh`` proves the bound from reset in steps,
  each assuming only the steps before it, but the register steps of the
  crossbar pair, the accumulator and the snapshot time out, so the bound is
  still an assumption and the driver fails (run f4).

Seeds 8 to 10
-------------

Run m4 drew seeds 8 to 10 once, after the work above, and nothing was
written for them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - seed
     - caught
     - survivors
   * - 8
     - 30 of 30, 19 of 20
     - 94 (control): ``djc_weight`` of lane 1, ``w1_accept`` never reset
   * - 9
     - 28 of 30, 19 of 20
     - 2: ``crossing.first_crossbar`` inverted; 10:
       ``region.region_sum[11]`` stuck at 0 in ``overflow_window``; 93
       (control): ``phase[0]`` inverted in the load of ``shift_lookup``,
       the mutant 98 of seed 5
   * - 10
     - 27 of 30, 18 of 20
     - 0: a term of ``variance_rows`` stuck at 0; 29: cone 0's
       ``lane_moment2[31]`` stuck at 1 in cone 7's ``moment2_in``; 31:
       ``regs.threshold_entry[12].row`` never reset; 100 (control):
       ``first_read`` inverted in the load of ``shift_calibrate``; 104
       (control): the mutant 98 of seed 5 again

.. list-table:: Draws before and after (runs m3 and m4)
   :header-rows: 1

   * - seed
     - m3, all modules
     - m3, control
     - m4, all modules
     - m4, control
   * - 2
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - 3
     - 30 of 30
     - 18 of 20
     - 30 of 30
     - 18 of 20
   * - 4
     - 29 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
   * - 5
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
   * - 6
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - 7
     - 24 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20

The proved survivors still count as survivors in a draw, since the tool's
own proof of each stops after about a minute. Sign-off's own draw (s7)
caught 30 of 30 and 20 of 20.

Rebuild
=======

Run r6 built the folded RTL from synthesis to the views with release 1.0's
scripts. The floorplan script sized the die from the netlist at 53%
utilization, so the counter's cells moved it one 1.68 um step, to 1800.96 x
900.48 um, and every pin of the abstract moved. The script now keeps the
outline fixed at RTL freeze, 1797.60 x 898.80 um, and reports the die that
53% would give. Release 1.2 starts at 53.4% utilization.

Run r7 rebuilt from the floorplan. Its abstract differed from release 1.0's
in one way: the obstruction on every layer ended at the core edge, x =
1777.44 um, where release 1.0's reached 1778.065 um because one net
(``moment.variance_low_m4[5]``) ran on Metal4 in the east margin. The views
stage now checks that every obstruction lies inside the area that release
1.0's abstract reserves and writes that area (``flow/abstract.tcl``). The LEF
is then release 1.0's byte for byte, and a ``[[fault]]`` that widens the
obstruction sees the check fail.

Run s6 signed off r7 and failed one check::

   FAIL  electrical   19 of 28 items passed, 115 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_cfg_clk/X 16 (at most 8)

The configuration-domain flip-flops of r7's placement lie within 216 x 106
um, so the H-tree put no buffer on its upper levels and the root of
``cfg_clk`` drove all 16 lower buffers. The tree stage now gives every clock
net over 8 loads one buffer of its driver's cell for each group of up to 8
loads, west to east. Run r8 rebuilt from the tree: only the ``cfg_clk`` root
was split, into two nets of 8, and the tree took four delay cells at its
root instead of five. Run s7 (``signoff run signoff/djc_top.toml --record``)
then passed on r8::

   PASS  electrical   28 of 28 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 383 s
   PASS  faults       7 of 7 items passed, 62 s
   SIGNOFF PASS djc_top: 31 passed; not applicable: frozen, levels, record

.. list-table:: Flow's own timing, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - run
     - after the tree
     - global route
     - detailed route
     - after the ECO stage
   * - r6
     - +0.001, +0.042
     - -0.623, +0.050
     - +0.180, +0.012
     - +0.180, +0.050
   * - r8
     - -0.031, +0.047
     - -0.374, +0.047
     - +0.339, +0.015
     - +0.336, +0.050

The worst setup path of s7 runs from ``regs.access_addr[7]`` into the
counter's top bit, a ``JET_COUNT`` write. In releases 1.0 and 1.1 it was the
accumulator carry chain of cone 3. The worst functional hold path at the
fast corner ends on the scan input of a cone's carry-save register, where
release 1.1's was an SRAM address pin.

Release runs
============

Run c6 is ``make signoff`` in a fresh clone of commit 1474658 beside the
locked files, with an empty build folder, on 8 threads. It built every
stage to GDS and the views, ran the sign-off command and the seven final
checks, in 59 minutes 47 seconds::

   PASS  drc          3 of 3 items passed, 1374 s
   PASS  faults       7 of 7 items passed, 66 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels
   final checks: 7 passed, 0 failed

Every figure equalled s7's, and every final check gave the figures of the
same checks on r8. Run c7 is ``signoff run signoff/djc_top.toml --release``
on c6's build::

   PASS  drc          3 of 3 items passed, 466 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels

It took 9 minutes and gave the same figures. As for every release of over
10,000 cells, it left out the kit's extra DRC rules, which c6's sign-off ran
and passed.

The proofs were run apart from the build. Run f3 is ``make proofs`` at the
same commit, with the register-port driver: ``proofs: 9 passed, 0 failed``
in 24 minutes 39 seconds. Run f4 is the moment-unit driver, added later, on
its own: 21 checks passed and the three register steps of the bound timed
out at 600 s, so ``make proofs`` now ends with one failed driver.


.. list-table:: Release 1.1 (c5, c4) against release 1.2 (s7 and its final checks)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow / typical / fast (ns)
     - +0.0595 / +3.175 / +4.147
     - +0.336 / +3.343 / +3.932
   * - hold slack, slow / typical / fast (ns)
     - +0.220 / +0.116 / +0.0256
     - +0.220 / +0.116 / +0.048
   * - logic cells, cells placed
     - 33,360, 46,390
     - 33,360, 46,310
   * - cell area (um2)
     - 807,080
     - 802,525
   * - utilization
     - 65.8%
     - 65.5%
   * - wire length (um), vias
     - 2,254,441, 314,237
     - 2,206,478, 311,150
   * - power on the workload (mW), of it the clock network
     - 42.98, 22.04
     - 42.84, 21.97
   * - ``clk`` registers, slow: mean insertion, skew (ns)
     - 2.135, 0.443
     - 2.216, 0.463
   * - ``clk`` registers, fast: mean insertion, skew (ns)
     - not recorded
     - 0.967, 0.196
   * - ``cfg_clk`` registers, slow: mean insertion, skew (ns)
     - 2.182, 0.022
     - 2.180, 0.014
   * - register fanout
     - 24
     - 23
   * - scan chains
     - 736 (six) and 737 (one), 94 on ``cfg_clk``
     - 736 (six) and 737 (one), 94 on ``cfg_clk``
   * - static IR drop, grid currents
     - 0.101%, 14.9% of the limit
     - 0.084%, 15.8% of the limit
   * - view check
     - within 15.0 ps
     - within 15.4 ps

Release 1.1's typical and fast figures are from c5's slack items, and
release 1.2's hold at the fast corner is sign-off's figure over all modes.

Not checked
===========

- c7 left out the kit's extra DRC rules; c6 ran them.
- Density was not checked by either run, as in earlier releases.

- Equivalence between release 1.2's netlist and release 1.1's ECO netlist
  was not run. Both are proved equal to the same RTL by sign-off's equiv
  check.
- The proofs model the clocks as the specification states them. The
  register-port proof assumes at most four ``clk`` edges between two
  ``cfg_clk`` edges.
