========================================
Release 1.1: the delayed-jet counter ECO
========================================

Runs e0, e1 and s5 made and signed off release 1.1 on release 1.0's final
database of run r5, which was rebuilt from the release 1.0 files in this
checkout at 8 threads. r5's hand-off views and supply feed points were
byte-identical to the committed ones, and its sign-off run s4 passed with
every figure equal to s3's (setup +0.059653 ns, hold +0.025532 ns,
42.647 mW).

The patch
=========

``eco/jet_count.tcl`` adds the counter to ``6_final.odb`` of r5 and routes
it, and release 1.0's own ECO, final, GDS and view stages then run on the
result (``make eco-final eco-gds eco-views``). The patch stage printed::

   jet_count: 5214 scan flip-flops in release 1.0
   jet_count: 183 logic cells and flip-flops added
   jet_count: new clock leaf jet_count_clock_buffer_0 for 8 pins, on clknet_6_40_0_clk_regs 144.6 um away
   jet_count: new clock leaf jet_count_clock_buffer_1 for 8 pins, on clknet_6_40_0_clk_regs 87.1 um away
   jet_count: new clock leaf jet_count_clock_buffer_2 for 8 pins, on clknet_6_40_0_clk_regs 39.7 um away
   jet_count: new clock leaf jet_count_clock_buffer_3 for 8 pins, on clknet_6_46_0_clk_regs 186.3 um away
   jet_count: new flip-flops per chain: 5 5 5 5 4 5 4
   jet_count: 298 nets to route
   jet_count: 0 routing markers, 0 antenna violations
   eco: setup 0.060 ns, hold 0.026 ns, 0 electrical violations
   eco: nothing to repair

No clock leaf within 60 um of the counter had a load to spare, so the
counter's 32 count registers and its event register got four new leaf
buffers of the tree's own cell (``sg13g2_buf_16``), on two nets one level
up. Each clock sink's arrival moved by at most 3 ps: the latest ``clk``
register arrival at the slow corner went from 2.480 to 2.483 ns.

e0: the first incrementer
=========================

The first version formed each group's carry in a chain of seven AND gates.
After the patch stage the flow read +0.003 ns at ``count[29]``, against
+0.060 ns for release 1.0's worst path::

   7.446   data arrival time (regs.jet_count_unit.count[29]$_DFF_PN0_/D)
   0.172   slack (MET), ideal clocks; +0.003 ns with the clock tree

The legalizer had spread the counter over about 420 um of height, because
the register file's area is full, so each chain gate drove a long wire
(0.28 to 0.36 ns each). The group carries were rebuilt as a lookahead of
at most two gates after the four-bit "all set" terms, and the event got a
buffer of its own for them. In e1 the counter's worst path is no longer
among the block's worst.

e1 and s5: sign-off
===================

The first sign-off of e1's layout failed only the frozen clock tree, which
had no exception yet::

   FAIL  frozen       5 of 6 items passed, 124 s
           fail clock_tree: 37 changes: jet_count_clock_buffer_0 (added), ... regs.jet_count_unit.count[0]$_DFF_PN0_ (added) and 32 more

The 37 changes are exactly the 33 new sinks and four new leaf buffers,
which ``signoff/djc_top_jet_count.toml`` now excepts by name, with the
reason. Run s5 (``signoff run signoff/djc_top_jet_count.toml --record``) on
the same layout then passed::

   PASS  frozen       7 of 7 items passed, 124 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS djc_top_jet_count: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (s4)
     - release 1.1 (s5)
   * - setup slack, slow (ns)
     - +0.059653
     - +0.059518
   * - hold slack, fast (ns)
     - +0.025532
     - +0.025584
   * - flow's setup, slow and fast (ns)
     - +0.060, +3.950
     - +0.060, +3.955
   * - flow's hold, slow and fast (ns)
     - +0.200, +0.026
     - +0.220, +0.026
   * - cells added, removed, resized, moved
     -
     - 190, 0, 0, 0
   * - nets rerouted
     -
     - 453
   * - logic cells
     - 33,174
     - 33,360
   * - cell area (um2)
     - 802,685
     - 807,080
   * - utilization
     - 65.5%
     - 65.8%
   * - wire length (um)
     - 2,226,485
     - 2,254,441
   * - power on the workload (mW)
     - 42.647
     - 42.979
   * - IR drop
     - 0.101%
     - 0.101%

Of the 453 nets rerouted, 191 are the patch's own, 108 are release 1.0
nets whose pins changed, and 155 are neighbours that the detailed router
moved. The plan's estimate of under 100 counted only the 32 nets into
``done_rdata``, the count event and the clock leaves. The project's goal is
500, derived in the configuration.

Power rose by 0.33 mW, against the plan's estimate of under 0.1 mW: 0.16 mW
in the clock network (four leaf buffers and their wires) and 0.17 mW in the
33 flip-flops, which are clocked every cycle because the counter holds its
value without a clock gate. A clock gate on the counter would save most of
the second part but add a gate to the frozen clock tree.

Clean rebuild and release: c4 and c5
====================================

Run c4 is ``make signoff`` in a fresh clone of commit e8e01d0 beside the
locked files, with an empty build folder, on 8 threads. It rebuilt release
1.0 to GDS and signed it off, ran the final checks on its layout, applied
the patch, made the ECO and its views, signed release 1.1 off and ran the
final checks on its layout, in 95 minutes::

   SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels
   final checks: 7 passed, 0 failed
   jet_count: 183 logic cells and flip-flops added
   eco: nothing to repair
   SIGNOFF PASS djc_top_jet_count: 32 passed; not applicable: levels, faults
   final checks on release 1.1: 7 passed, 0 failed

Every figure of both sign-offs equalled s4's and s5's, and the record check
passed for both. Run c5 is ``signoff run signoff/djc_top_jet_count.toml
--release`` on c4's build::

   PASS  frozen       7 of 7 items passed, 162 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS djc_top_jet_count: 32 passed; not applicable: levels, faults

The final checks on release 1.1's layout in c4 gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan rules
     - pass; compute chains of 736 (six) and 737 (one) flip-flops, 94 on
       ``cfg_clk``, none off the chains
   * - register fanout
     - 24, the limit
   * - scan shift
     - pass through all eight chains, 5,247 flip-flops, the 33 new ones
       among them
   * - four-state simulation of the patched RTL
     - pass
   * - grid currents
     - pass; worst segment at 14.9% of its limit on ``VDD``, 11.6% on
       ``VSS``
   * - view check
     - pass; the models are within 15.0 ps of the flat timing at every port
       group and port (limit 20 ps)
   * - clock figures, slow corner
     - ``clk`` registers 2.135 ns mean, 0.443 ns skew (release 1.0: 2.134
       and 0.441); ``cfg_clk`` 2.182 and 0.022 ns

Later commits changed only documents, records, CI's package list and the
picture's make rule, none of which the build reads.

Not checked
===========

- The detailed router's reroute of neighbouring nets was not held back;
  ``[frozen]`` keeps no routing layer.
- c5, as a release of over 10,000 cells, left out the kit's extra DRC
  rules; c4's sign-off ran them and passed.
- The ECO configuration lists no ``[[fault]]`` of its own. The final checks
  on release 1.1 are the project's release 1.0 scripts, each of which was
  seen to fail on a damaged release 1.0 database.
