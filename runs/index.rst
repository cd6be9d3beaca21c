====
Runs
====

Every run of the flow that decided something is listed here, newest last.
Timing is at the slow corner (1.08 V, 125 C) with the 5% derates and the 250
ps setup uncertainty of the functional constraints, and hold at the fast
corner. Before the clock tree, clocks are ideal and parasitics are estimated
from placement. Area is the standard-cell area without the four SRAMs (181,237
um2). An empty cell means the figure was not taken in that run. Rows p, r and
x give the flow's own timing, and rows s and c sign-off's. Rows e are the ECO
runs of release 1.1, with the flow's own timing. Rows m are mutant draws and
rows f runs of ``make proofs``. Row b is a power breakdown, and rows a the
runs of release 1.3's power measures, each judged by sign-off's power and
timing checks alone. Row g is a fault run, and rows q reports on finished
builds. Rows r9 to c11, r11 to s13, q1 and q2 are release 1.4's, rows b15 to c15 release 1.5's, rows f8 to s17 release 1.6's, rows s18 to c17 release 1.7's, and rows q8 to c19 release 1.8's. From run p7 on
the flow extracts and times its corners as sign-off does. Release 1.2 changed
the RTL once more, to release 1.1's function, which the lock holds.

The RTL is frozen from run s1 on: a later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Two changes came
after the freeze, both from the review of the as-built architecture (R15
and R16 in the design review): ``NUM_CONES`` from 9 to 8, and the synchronous
reset of the signals that reach the SRAM pins.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_CONES
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - s1 to s6
     - 8 to 14
     - synthesis
     -
     -
     -
     -
     -
     -
     - `NUM_CONES sweep <synth-cones.rst>`_
   * - p1
     - 8
     - placement
     - -1.461
     - -11.4
     -
     -
     -
     - 683,880
     - `Placement repair <place-repair.rst>`_
   * - p2
     - 8
     - placement
     - -1.267
     - -59.5
     -
     -
     -
     - 704,332
     - `Placement repair <place-repair.rst>`_
   * - p3
     - 8
     - placement
     - -0.024
     - -0.047
     - -0.066
     -
     -
     - 702,265
     - `Placement repair <place-repair.rst>`_
   * - p4
     - 8
     - placement
     - -0.181
     - -0.758
     - -0.095
     -
     -
     - 705,328
     - `Placement repair <place-repair.rst>`_
   * - p5
     - 8
     - placement
     - +0.074
     - 0
     - -0.095
     -
     -
     - 705,357
     - `Placement repair <place-repair.rst>`_
   * - p6
     - 9
     - placement
     - +0.067
     - 0
     - -0.089
     -
     -
     - 762,073
     - `NUM_CONES sweep <synth-cones.rst>`_
   * - x1
     - 9
     - placement
     - +0.061
     - 0
     - -0.073
     -
     -
     -
     - `Explicit prefix adders <prefix-adders.rst>`_
   * - r1
     - 9
     - detailed route
     - +0.052
     - 0
     - +0.009
     - 0
     - 0
     -
     - `First routed runs <route.rst>`_
   * - r2
     - 9
     - ECO, GDS
     - -0.264
     -
     - +0.030
     - 0
     - 0
     -
     - `First routed runs <route.rst>`_
   * - s1
     - 9
     - full sign-off of r2
     - +0.033
     - 0
     - +0.009
     - 0
     - 0
     - 871,378
     - `Full sign-off, run s1 <signoff-s1.rst>`_
   * - s2
     - 9
     - full sign-off of r2, with --record
     - +0.033
     - 0
     - +0.009
     - 0
     - 0
     - 871,378
     - `Full sign-off, run s1 <signoff-s1.rst>`_
   * - c1
     - 9
     - clean rebuild and full sign-off
     - +0.033
     - 0
     - +0.009
     - 0
     - 0
     - 871,378
     - `Full sign-off, run s1 <signoff-s1.rst>`_
   * - m1
     - 8
     - mutants, first draw: 30 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
     - `Mutants at eight cones <mutants.rst>`_
   * - m2
     - 8
     - mutants, --seed 2: 29 of 30, 19 of 20
     -
     -
     -
     -
     -
     -
     - `Mutants at eight cones <mutants.rst>`_
   * - p7
     - 8
     - placement
     - -0.708
     - -2.412
     - -0.069
     -
     -
     - 702,864
     - `Closure at eight cones <eight-cones.rst>`_
   * - p8
     - 8
     - placement
     - -0.008
     - -0.015
     - -0.069
     -
     -
     - 702,864
     - `Closure at eight cones <eight-cones.rst>`_
   * - x2a
     - 8
     - placement, ABC target 6,500 ps
     - -0.008
     - -0.015
     - -0.069
     -
     -
     - 702,610
     - `Closure at eight cones <eight-cones.rst>`_
   * - x2b
     - 8
     - placement, ABC target 4,500 ps
     - -0.201
     - -0.603
     - -0.075
     -
     -
     - 702,868
     - `Closure at eight cones <eight-cones.rst>`_
   * - r3
     - 8
     - ECO, GDS
     - -0.065
     - -0.129
     - +0.015
     - 0
     - 0
     -
     - `Closure at eight cones <eight-cones.rst>`_
   * - r4
     - 8
     - ECO, GDS
     - +0.060
     - 0
     - +0.026
     - 0
     - 0
     -
     - `Closure at eight cones <eight-cones.rst>`_
   * - s3
     - 8
     - full sign-off of r4, with --record
     - +0.060
     - 0
     - +0.026
     - 0
     - 0
     - 802,685
     - `Full sign-off, run s3 <signoff-s3.rst>`_
   * - s3b
     - 8
     - fault check of r4
     -
     -
     -
     -
     -
     -
     - `Full sign-off, run s3 <signoff-s3.rst>`_
   * - v1
     - 8
     - view check and clock figures of r4
     -
     -
     -
     -
     -
     -
     - `Hand-off views against the layout <views.rst>`_
   * - c2
     - 8
     - clean rebuild of release 1.0 (751b7dc) and full sign-off
     - +0.060
     - 0
     - +0.026
     - 0
     - 0
     - 802,685
     - `Release 1.0, run c2 <release.rst>`_
   * - c3
     - 8
     - signoff --release on c2's build
     - +0.060
     - 0
     - +0.026
     - 0
     - 0
     - 802,685
     - `Release 1.0, run c2 <release.rst>`_
   * - r5
     - 8
     - release 1.0 rebuilt to GDS and views in this checkout; views equal the committed ones
     - +0.060
     - 0
     - +0.026
     - 0
     - 0
     - 802,685
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - s4
     - 8
     - full sign-off of r5 (release 1.0): SIGNOFF PASS
     - +0.0597
     - 0
     - +0.0255
     - 0
     - 0
     - 802,685
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - e0
     - 8
     - release 1.1 patch stage on r5, chained group carries
     - +0.003
     - 0
     - +0.026
     - 0
     - 0
     -
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - e1
     - 8
     - release 1.1 ECO on r5 to GDS and views, lookahead carries
     - +0.060
     - 0
     - +0.026
     - 0
     - 0
     - 807,080
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - s5
     - 8
     - full sign-off of e1 (release 1.1): SIGNOFF PASS
     - +0.0595
     - 0
     - +0.0256
     - 0
     - 0
     - 807,080
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - c4
     - 8
     - clean rebuild of e8e01d0: release 1.0 and 1.1, both SIGNOFF PASS and final checks
     - +0.0595
     - 0
     - +0.0256
     - 0
     - 0
     - 807,080
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - c5
     - 8
     - signoff --release of release 1.1 on c4's build: SIGNOFF PASS
     - +0.0595
     - 0
     - +0.0256
     - 0
     - 0
     - 807,080
     - `Release 1.1 ECO <jet-count-eco.rst>`_
   * - f1
     - 8
     - equivalence proofs: 9 surviving mutants proved, 1 open
     -
     -
     -
     -
     -
     -
     - `Equivalence proofs of mutants <mutant-proofs.rst>`_
   * - f2
     - 8
     - equivalence proofs: 9 surviving mutants proved, the weight proof with ``moment2``, 1 open
     -
     -
     -
     -
     -
     -
     - `Equivalence proofs of mutants <mutant-proofs.rst>`_
   * - m3
     - 8
     - mutant draws of seeds 2 to 7 on the folded RTL: 23 survivors, seed 7 at 24 of 30
     -
     -
     -
     -
     -
     -
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - r6
     - 8
     - release 1.2 from synthesis to views; the die grew one step, abandoned
     - +0.180
     - 0
     - +0.050
     - 0
     - 0
     -
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - r7
     - 8
     - release 1.2 from the floorplan with release 1.0's outline, to views
     -
     -
     -
     - 0
     - 0
     -
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - s6
     - 8
     - full sign-off of r7: electrical failed (cfg_clk root fanout 16)
     - +0.397
     - 0
     - +0.043
     - 0
     - 0
     - 802,570
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - r8
     - 8
     - release 1.2 from the tree, clock nets over 8 loads split, to views
     - +0.336
     - 0
     - +0.050
     - 0
     - 0
     - 802,525
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - s7
     - 8
     - full sign-off of r8 with --record: SIGNOFF PASS
     - +0.336
     - 0
     - +0.048
     - 0
     - 0
     - 802,525
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - m4
     - 8
     - mutant draws of seeds 2 to 10 after the bench work
     -
     -
     -
     -
     -
     -
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - f3
     - 8
     - make proofs with the register-port driver: 9 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - c6
     - 8
     - clean rebuild of 1474658 (release 1.2): SIGNOFF PASS and final checks
     - +0.336
     - 0
     - +0.048
     - 0
     - 0
     - 802,525
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - c7
     - 8
     - signoff --release of release 1.2 on c6's build: SIGNOFF PASS
     - +0.336
     - 0
     - +0.048
     - 0
     - 0
     - 802,525
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - f4
     - 8
     - moment-unit proofs: 21 passed, 3 register steps of the S1 bound timed out
     -
     -
     -
     -
     -
     -
     - `Release 1.2: bench and rebuild <release-1.2.rst>`_
   * - b1
     - 8
     - power breakdown of release 1.2's layout: 42.842 mW, clock 21.969
     -
     -
     -
     -
     -
     -
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - f5
     - 8
     - make proofs on the gated RTL (54b4b9d), cone miters from free starts under PDR alone: ``cone_acc_enable`` 1,718 s of 1,800, stopped after the cone files
     -
     -
     -
     -
     -
     -
     - `Proofs of the release 1.3 clock gates <gate-proofs.rst>`_
   * - f6
     - 8
     - make proofs on the gated RTL with the new gate proofs: 13 passed, 1 failed (moment driver, three time-outs as in f4)
     -
     -
     -
     -
     -
     -
     - `Proofs of the release 1.3 clock gates <gate-proofs.rst>`_
   * - a1
     - 8
     - gated RTL, release 1.2's tree, to GDS; power 31.702 mW, clock 15.229 (sign-off --only)
     - +0.092
     - 0
     - +0.021
     - 0
     -
     -
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - a2
     - 8
     - gated RTL, buf_4 tree, to GDS; power 24.573 mW, clock 8.223
     - +0.052
     - 0
     - +0.050
     - 0
     -
     -
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - a3
     - 8
     - gated RTL, buf_4 tree with SRAM balancing, downsizing ECO; power 24.371 mW, clock 8.224
     - +0.291
     - 0
     - +0.045
     - 0
     -
     - 738,049
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - g1
     - 8
     - sign-off's bench and gate-level runs on the RTL without xb_hit's reset: gate-level runs fail from every seed
     -
     -
     -
     -
     -
     -
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - m5
     - 8
     - sign-off's coverage and mutants on the gated RTL: 100% lines and branches, 30 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - s8
     - 8
     - sign-off of ce8f02c with --record: SIGNOFF PASS, 31 checks, three goals met
     - +0.291
     - 0
     - +0.045
     - 0
     - 0
     - 738,049
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - c8
     - 8
     - make signoff in a fresh clone of ce8f02c: SIGNOFF PASS, 32 checks, final checks 7 of 7
     - +0.291
     - 0
     - +0.045
     - 0
     - 0
     - 738,049
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - c9
     - 8
     - signoff --release on c8's build: SIGNOFF PASS, 32 checks
     - +0.291
     - 0
     - +0.045
     - 0
     - 0
     - 738,049
     - `Release 1.3: power at the same clock <release-1.3.rst>`_
   * - r9
     - 8
     - flow of release 1.4 with buf_4 spare leaves and buf_4 balance cells, from RTL to GDS and views
     -
     -
     -
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - s9
     - 8
     - sign-off of r9: 30 checks passed, goals failed (25.107 mW, clock 8.852 mW); clk skew 0.249 ns
     - +0.254
     - 0
     - +0.048
     - 0
     - 0
     - 760,120
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - r10
     - 8
     - spares held at legalization, buf_1 balance cells, from the spare stage to GDS and views
     -
     -
     -
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - s10
     - 8
     - sign-off of r10: goals met (24.863 mW, clock 8.604 mW); faults failed, since the clock figures fail without the fault (clk skew 0.388 ns)
     - +0.315
     - 0
     - +0.045
     - 0
     - 0
     - 760,810
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - c10a
     - 8
     - r10 with each balance round legalized (d3ca57d); stopped after routing at clk skew 0.416 ns
     -
     -
     -
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - c10
     - 8
     - make signoff in a fresh clone of c6b6853 (buf_4 balance cells, buf_1 spare leaves): SIGNOFF PASS, 32 checks, goals 9 of 9, final checks 8 of 8; clk skew 0.289 ns
     - +0.279
     - 0
     - +0.048
     - 0
     - 0
     - 760,041
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - c11
     - 8
     - signoff --release on c10's build: SIGNOFF PASS, 32 checks
     - +0.279
     - 0
     - +0.048
     - 0
     - 0
     - 760,041
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - r11
     - 8
     - tree stage only, on c10's placement: latency chains and spare leaves made buf_4; 188 balance cells against 117, and the cells above the gates 0.146 mW more (scripts/tree_power.tcl); stopped
     -
     -
     -
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - q1
     - 8
     - scripts/spare_clock.tcl on c10's final layout: spare flip-flops clocked 1.274 to 2.588 ns (slow), registers 2.175 to 2.464 ns
     -
     -
     -
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - r12
     - 8
     - from c10's placement: buf_4 spare leaves, every buf_8 that drives registers alone made buf_4 (683); tree stage to final layout
     - +0.126
     -
     - +0.037
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - s12
     - 8
     - sign-off's power, slack, electrical and clocks on r12: 24.368 mW, clock 8.142 mW; clocks failed (slew 160 ps at 12 pins, typical corner); clk skew 0.436 ns
     - +0.126
     -
     - +0.037
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - r13
     - 8
     - as r12, but 310 of 683 leaves made buf_4, the rest kept buf_8 where slew would pass 0.095 ns (runs/patches/r13-leaf-buf4.diff)
     - +0.163
     -
     - +0.048
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - s13
     - 8
     - sign-off's power, slack, electrical and clocks on r13: all passed; 24.843 mW, clock 8.613 mW; clk skew 0.374 ns, over 0.35; not released
     - +0.163
     -
     - +0.048
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - q2
     - 8
     - scripts/branch_means.tcl on c10 and r13, tree stage and final layout: branch means move -0.19 to -0.01 ns from estimate to extraction
     -
     -
     -
     -
     -
     -
     - `Release 1.4: spare cells and the scan enable timed <release-1.4.rst>`_
   * - b15
     - 8
     - rebuild of release 1.4 from commit 5087c38's flow in a working build on a new machine; LEF, pin file and spare map equal to views/ byte for byte
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e0
     - 8
     - eco/jet_mask.tcl, first routed run: 1 antenna violation on the mask net left by jumper repair; stopped
     -
     -
     -
     -
     - 0
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e1
     - 8
     - eco/jet_mask.tcl with the spare diode repair: 11 spares used, 28 nets routed again, 0 markers; sign-off's frozen, equiv, slack, clocks, power and electrical: all passed but frozen (Metal1, 22 nets with no exception); 24.966 mW, clock 8.700 mW, 30 nets rerouted
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e3
     - 8
     - sign-off's frozen with a first exception list: 3 names matched no change, 2 tie nets missing; list corrected to 22
     -
     -
     -
     -
     -
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e6
     - 8
     - eco/jet_mask.tcl with a via-in-pin rule on Metal1 in detailed routing: no access point for nand4_1 pins (DRT-0073); stopped
     -
     -
     -
     -
     -
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e7
     - 8
     - eco/jet_mask.tcl keeping the wires of the 8 nets that only gain pins: the router routed them again, the same 14 Metal1 slivers as e1
     -
     -
     -
     -
     - 0
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e4
     - 8
     - full sign-off of release 1.5 on e1's rebuilt database in the working build
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e5
     - 8
     - sign-off record of release 1.5 (runs/signoff.csv rows djc_top_jet_mask), on e4's build
     -
     -
     -
     -
     -
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - p1
     - 8
     - make eco-paths on the working build: the change's paths at both corners, worst setup +2.478 ns, worst hold +0.071 ns
     -
     -
     -
     -
     -
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - c12
     - 8
     - make signoff in a fresh clone of 52d2420, pulled to ced83ad before the change's steps: release 1.4 SIGNOFF PASS (32 checks, record 19 of 19), eight final checks passed; the change rebuilt with a DEF equal to e1's
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - c13
     - 8
     - signoff --release of release 1.5 on c12's build: 32 checks passed, SIGNOFF FAIL on the open fault metal1_shape_added; 24.966 mW, clock 8.700 mW, 0 cells changed, 30 nets rerouted
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - c12x
     - 8
     - the change's nine final checks in c12's build: eight passed, the Metal1 check failed (0.1419 um2 in 14 slivers); clk skew 0.289 ns with the mask register
     -
     -
     -
     -
     -
     -
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - f7
     - 8
     - formal/run.sh on rank_entry_reset, rank_entry_exposed, moment_gate_idle and moment_threshold: release 1.5's two mutant survivors proved equivalent, the exposed miter fails as required
     -
     -
     -
     -
     -
     -
     - `Equivalence proofs of mutants <mutant-proofs.rst>`_
   * - e8
     - 8
     - eco/jet_mask_vias.py, first version, on e1's database in a scratch folder: 11 vias moved, merged Metal1 equal to release 1.4's; sign-off's routing and DRC failed on a 40 nm Metal2 notch at spare_g36_lo_1 (M2.b, 4 markers), antenna and LVS passed, frozen named 8 nets with no Metal1 change
     - 
     -
     - 
     -
     - 
     - 
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e9
     - 8
     - make eco-final with the own-net notch check (a patch at spare_g36_lo_1), then the Metal1 check (xor 0 um2, 14 nets clean) and a full sign-off: 32 checks passed, parasitics failed (the patched via's net partly unextracted)
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - e9b
     - 8
     - eco/jet_mask_vias.py with the path kept under the patch; sign-off's parasitics check passed
     - 
     -
     - 
     -
     - 
     - 
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - c14
     - 8
     - make signoff in a fresh clone of a2f7cf0, pulled to 7a2387c and 20600e5 before the steps they touch: release 1.4 SIGNOFF PASS (32 checks, record 19 of 19) and eight final checks passed; the change rebuilt with a DEF equal to e9b's, SIGNOFF PASS (33 checks, faults 4 of 4) and nine final checks passed, Metal1 xor 0 um2, clk skew 0.289 ns; 180 min
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - c15
     - 8
     - signoff --release of release 1.5 on c14's build: SIGNOFF PASS, 33 checks, faults 4 of 4 (metal1_shape_added included), frozen with 14 excepted nets; 24.966 mW, clock 8.700 mW, 0 cells changed, 30 nets rerouted
     - +0.279
     -
     - +0.048
     -
     - 0
     - 760,041
     - `Release 1.5: the delayed-jet mask, a metal-only change <release-1.5.rst>`_
   * - f8
     - 8
     - make proofs on the folded RTL (05ce417) with ``jet_mask`` connected in every scope and miter: 15 passed, 2 failed (``regs_threshold_gate`` timed out at 1,800 s, the moment driver's three time-outs as in f6); 4,856 s
     -
     -
     -
     -
     -
     -
     - `Equivalence proofs of mutants <mutant-proofs.rst>`_
   * - q3
     - 8
     - clock figures with the release 1.6 limits on release 1.4's final layout (c10): FAIL, clk skew 0.289 ns over 0.25 ns, 50 of 108 clk spare flip-flops and 4 of 4 cfg_clk spare flip-flops outside their ranges
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - r14
     - 8
     - flow/balance.tcl, first version, on release 1.4's routed database (scratch copy, 6 threads): round 1 late register spread 0.309 to 0.222 ns; round 2 0.222 to 0.284 ns, stopped by its skew check
     - 
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - r15
     - 8
     - flow/balance.tcl with in-place resizing and wide-gap adds only in round 2, same database: 0.309, 0.240, 0.222 ns; 0 markers
     - 
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - r16
     - 8
     - working build of release 1.6 (05ce417 and b6def8e), synthesis to detailed route: 297 of 685 register leaves buf_4, 56 spare gate leaves and 56 spare branch leaves buf_4, 295 balance cells; routed late register spread 0.338 ns
     - +0.224
     - 0.000
     - +0.026
     - 0
     - 0
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - r16a
     - 8
     - r16's balance rounds with b6def8e: round 1 0.338 to 0.229 ns; round 2 floor 2.605 ns from the register branch's hidden chain, stopped by hand
     - 
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - r16b
     - 8
     - balance with roots below the balance cells (854f169 without the margin block): rounds 0.338, 0.233, 0.233 ns late spread; the ECO's net14811 at x = 1778.4 um stopped the abstract
     - +0.195
     - 
     - +0.051
     - 
     - 0
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - r16c
     - 8
     - ECO with the east margin blocked (854f169): 2 nets routed again, final layout, views; LEF and pin file equal to views/
     - +0.195
     - 
     - +0.051
     - 
     - 0
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - q4
     - 8
     - final checks on r16c: floorplan, fanout, spares, scan shift, four-state, views (13.5 ps) and clock figures (clk skew 0.225 ns, spares inside the registers' range) passed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - q5
     - 8
     - scripts/tree_census.tcl, branch_means.tcl and tree_power.tcl on r16c's tree stage and final layout, clock figures after each balance round
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - s16
     - 8
     - signoff --record --only bench, size, placement, routing, power, slack, constrained and exceptions on r16c: 8 passed; 24.970 mW, clock 8.693 mW, 34,744 cells
     - +0.195
     - 
     - +0.012
     - 
     - 
     - 763,957
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - s17
     - 8
     - signoff --release on r16c at 1ec6070: SIGNOFF PASS, 32 checks, faults 14 of 14, record 19 of 19, goals 9 of 9; 24.970 mW, clock 8.693 mW, IR drop 0.073%, clk skew 0.225 ns, hold +0.012 ns (shift, fast), mutants 30 of 30 and 20 of 20 with 4 and 1 proved equivalent; 0 DRC markers, LVS clean; check-em 11.4% (q4)
     - +0.195
     -
     - +0.012
     -
     - 0
     - 763,957
     - `Release 1.6: the mask in the RTL, and the routed clock balance <release-1.6.rst>`_
   * - s18
     - 8
     - signoff --only lock,design,bench,coverage,mutants on the power-up mend (7181e61's RTL): 5 passed; 30 of 30 and 20 of 20 mutants, 99.7% of lines, 99.5% of branches
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - q6
     - 8
     - make power-up: 3 of 3 cases fail on release 1.6's djc_regs.sv (QUALITY_REJECT 0x1f, CONTROL 0x3) and pass on 7181e61's
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - r17
     - 8
     - working build, 7181e61 to f264141: balance 0.521, 0.237 ns, round 2 at 0.238 ns stopped, then dropped; ECO, final layout, views
     - +0.192
     - 
     - +0.052
     - 
     - 0
     - 763,222
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - s19
     - 8
     - signoff on r17 at f264141: 31 passed, rebuilt failed on the timing models and spare map of release 1.6; record 19 of 19, faults 14 of 14, goals 9 of 9
     - +0.192
     - 
     - +0.026
     - 
     - 0
     - 763,222
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - s20
     - 8
     - signoff --record --only bench, size, placement, routing, power, slack, constrained and exceptions on r17: 8 passed; 24.902 mW, 34,679 cells
     - +0.192
     - 
     - +0.026
     - 
     - 
     - 763,222
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - q7
     - 8
     - reports on r17: fanout at each stage (23 to 4_cts, 24 from 5_route, an antenna diode), clock figures (clk skew 0.233 ns), shift paths (crossing hold 0.026 and 0.207 ns fast), views (17.1 ps), check-em 11.2%, scan shift
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - f9
     - 8
     - make proofs on the power-up mend: 15 passed, 2 failed (ack_set_free_clocks proved where a counterexample was expected; the moment driver's three upstream time-outs); regs_threshold_gate in 836 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - f9b
     - 8
     - formal/ports/run.sh with ack_set_free_clocks expecting a proof: PROOFS PASSED
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - c16
     - 8
     - make THREADS=8 signoff in a fresh clone of bd8c411, 81 min: balance 0.521, 0.237 ns, round 2 dropped at 0.238 ns; signoff SIGNOFF PASS, 32 checks; final checks 9 passed, 0 failed (fanout 24 on the final layout, clk skew 0.233 ns, views 17.1 ps, check-em 11.2%, spares 91.51 um, power-up 3 of 3); then make shift-paths (crossing hold 0.026 and 0.207 ns, fast); timing models, spare map and clock figures equal to r17's
     - +0.192
     - 
     - +0.026
     - 
     - 0
     - 763,222
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - c17
     - 8
     - signoff --release on c16's build at f8fe31d: SIGNOFF PASS, 32 checks, faults 14 of 14, record 19 of 19, goals 9 of 9, rebuilt 6 of 6; 24.902 mW, clock 8.641 mW, IR drop 0.059%, clk skew 0.233 ns, hold +0.026 ns (shift, fast); mutants 30 of 30 and 20 of 20; coverage 99.7% of lines, 99.5% of branches; 0 DRC markers, LVS clean
     - +0.192
     - 
     - +0.026
     - 
     - 0
     - 763,222
     - `Release 1.7: the power-up mend and the final fanout check <release-1.7.rst>`_
   * - q8
     - 8
     - scripts/check_antenna_gds.py (stricter copy of the kit's antenna deck) on release 1.7's layout, rebuilt by make THREADS=8 gds at 317a8ee, 7.0 min: 4 gates over 200, all over 220: two inside the lane 0 SRAM at 258.3 (over 200 from Metal3), two inside the lane 1 SRAM at 232.3 on Metal4 (from Metal3)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
   * - q9
     - 8
     - the same deck copy with the Ant.b limit at 0 on the SRAM's own GDS, 18 s: an input's own wire gives its gates up to 122.0, all on Metal2; 24 gates over 40
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
   * - g2
     - 8
     - make antenna-fault: tests/faults/antenna_gate.py's layout, one gate at 461.5 from Metal1; the check fails, as required
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
   * - r18
     - 8
     - working build of the new flow (f6383c2's, comments aside) from release 1.7's 4_cts (attempts stopped at the route stage on 3 read-register diodes out of reach, and at the ECO on scan_en timing at -0.157 ns, both mended): 205 SRAM-pin diodes, 61 tie cells moved; balance 0.487, 0.267, 0.248 ns; ECO setup +0.241, hold +0.030 ns (flow); clk skew 0.236 ns; fanout 23; GDS antenna check: none over 200, 9.1 min
     - +0.241
     - 
     - +0.030
     - 
     - 0
     - 
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
   * - c18
     - 8
     - make THREADS=8 signoff in a fresh clone of f6383c2, 112 min: balance 0.487, 0.267, 0.248 ns; signoff SIGNOFF PASS, 32 checks, record 19 of 19; final checks 10 passed, 0 failed (fanout 23, clk skew 0.236 ns, views 17.4 ps, check-em 9.8%, spares 91.51 um, power-up 3 of 3, GDS antenna check 0 markers in 13.0 min); then make shift-paths (crossing hold 0.026 and 0.184 ns, fast) and the three pictures; timing models and spare map equal to r18's
     - +0.241
     - 
     - +0.026
     - 
     - 0
     - 764,459
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
   * - s21
     - 8
     - signoff --record --only bench,size,placement,routing,power,slack,constrained,exceptions on c18's build: wrote runs/signoff.csv (setup +0.241 ns, hold +0.026 ns, 24.912 mW)
     - +0.241
     - 
     - +0.026
     - 
     - 
     - 764,459
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
   * - c19
     - 8
     - signoff --release on c18's build at d1723a8: SIGNOFF PASS, 32 checks, faults 14 of 14, record 19 of 19, goals 9 of 9, rebuilt 6 of 6; 24.912 mW, clock 8.642 mW, IR drop 0.066%, clk skew 0.236 ns, hold +0.026 ns (shift, fast), +0.030 ns (func, fast); mutants 30 of 30 and 20 of 20; coverage 99.7% of lines, 99.5% of branches; 0 DRC markers, LVS clean
     - +0.241
     - 
     - +0.026
     - 
     - 0
     - 764,459
     - `Release 1.8: antenna diodes at the SRAM pins <release-1.8.rst>`_
