=================================================================
Release 1.4: spare cells and the scan enable timed
=================================================================

Release 1.4 rebuilds release 1.3 with 56 spare-cell groups spread over the
core, so that a later change can be made in the metal and via layers alone,
and times ``scan_en`` in the shift mode. The RTL, function, clock, latency,
ports, pin order, outline, floorplan, grid and abstract are release 1.3's.
The release build is run c10, a fresh clone of commit c6b6853 beside the
locked files, on 8 threads with an empty build folder.

Spare census (run c10)
======================

The spare stage (``flow/spares.tcl``, database ``3_2_spares.odb``) follows
global placement. It reads the core and macro boxes, drops the 6 grid points
of the 10 by 6 grid that fall on an SRAM pair or its 20 um halo, and adds one
point at each pair's inner corner on the north edge::

    spares: 4 macros in 2 pairs
    spares: 54 grid points and 2 corner points
    spares: 56 groups, 1176 cells, 19305 um2

.. list-table:: Spares by kind (56 groups)
   :header-rows: 1

   * - cell
     - each group
     - in all
   * - ``inv_2``, ``nand2_2``, ``nor2_2``
     - 2 each
     - 336
   * - ``a21oi_2``, ``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``mux2_2``, ``buf_4``
     - 1 each
     - 336
   * - ``sdfrbpq_1``
     - 2
     - 112
   * - ``slgcp_1``
     - 1
     - 56
   * - ``antennanp``
     - 1
     - 56
   * - ``tielo``, ``tiehi``
     - 4 and 1
     - 280
   * - all
     - 21 (345 um2)
     - 1,176 (19,305 um2, 2.5% of the cell area)

The row of points just below the SRAM halos moved 15.12 um south, clear of
the read registers, which are held FIRM while the stage legalizes. The two
corner groups moved 25.16 um off the halo edge. Groups 05 and 06 hold a
tenth or more of the ``cfg_clk`` flip-flops in their grid cell and take
``cfg_clk``; the other 54 take ``clk``. ``scripts/check_spares.tcl`` on the
final layout (c10's final checks) gives:

.. code-block:: text

   pass  group count: 56 groups, specified 56 (00 to 55)
   pass  tie loads: 280 tie cells, most loads 7 on spare_g00_tielo_0, limit 8
   pass  distance: 108941 cells, worst 92.08 um at FILLER_37_1835, limit 120 um
   pass  chain balance: compute chains 751 to 752 flip-flops, configuration chain 98
   PASS: spare rules hold for 56 groups of 21 cells

A first layout legalized the spares with the logic, and one group (47,
beside the east SRAM pair) spread over 141 um. Holding the spares while
legalizing kept every group within its box, but the build that did so (run
r10) also changed the balance cells and missed the skew limit, so release
1.4 went back to the first placement (below). Every group keeps the 120 um
bound either way.

Tree and the branch census
==========================

The tree builder first took the spare gates as sinks and balanced each
short spare branch with strings of ``buf_8`` delay cells: 146 of them for 56
gates, and the mean ``clk`` arrival at the registers rose from 2.502 to
2.652 ns (slow corner, placement estimates). The tree stage now takes the
spare gates off the clocks while the tree is built and gives each one a leaf
of its own on the net that drives its nearest register leaf.

The branch census (``scripts/branch_census.tcl``, which runs the balance's
own check) counts, for ``clk``, the branches and the register clock pins
outside every branch:

.. list-table:: Branch census of ``clk``
   :header-rows: 1

   * - tree
     - branches (register, gate, spare, SRAM)
     - register clock pins
     - outside every branch
   * - release 1.3, final layout (c8's build)
     - 76 (1, 71, 0, 4)
     - 5,153
     - 0
   * - new placement, release 1.3's tree stage
     - 130 (1, 71, 54, 4)
     - 5,261
     - 0
   * - new placement, release 1.4's tree stage (c10)
     - 130 (1, 71, 54, 4)
     - 5,261
     - 0

Release 1.3's own tree had no register outside every branch. On the new
placement the tree builder put no spare gate on a register leaf, so the
case of R27 did not arise there; release 1.3's tree stage failed instead,
because the timer took the spare branches for unclocked and the balance
added a delay cell to each of them in every round. The fault
``gate_on_register_leaf`` moves a gate's clock pin onto a register leaf,
and the stage's check then stops::

    branches: 4 of 5261 register clock pins of clk are in no branch,
    first regs.lost$_DFFE_PN0P_/CLK

In c10 the balance put 117 ``buf_4`` and delay cells at the roots of the
76 functional branches, and left the 54 spare branches of ``clk`` as built::

    cts: 56 spare gates on buf_1 leaves of their own
    cts: 76 branches of clk to balance, 54 spare branches left as built
    cts: round 0, 76 branches from 1.913 to 2.518 ns, target 2.518 ns, 73 cells added
    cts: 117 cells balance the branches of clk

Power and skew attempts
=======================

.. list-table:: Runs toward the goals (sign-off's power check, clock figures)
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - clock (mW)
     - ``clk`` skew, slow (ns)
   * - r9, s9
     - ``buf_4`` spare leaves, ``buf_4`` balance cells
     - 25.107
     - 8.852
     - 0.249
   * - r10, s10
     - spares held at legalization, ``buf_1`` balance cells
     - 24.863
     - 8.604
     - 0.388
   * - c10a
     - as r10, each balance round legalized (stopped after routing)
     -
     -
     - 0.416 (routed)
   * - c10
     - r9's flow with ``buf_1`` spare leaves
     - 24.965
     - 8.698
     - 0.289
   * - r11
     - c10's placement; latency chains and spare leaves ``buf_4`` (tree
       stage only, stopped)
     -
     -
     -
   * - r12, s12
     - c10's placement; ``buf_4`` spare leaves, and every ``buf_8`` that
       drives registers alone made ``buf_4``
     - 24.368
     - 8.142
     - 0.436
   * - r13, s13
     - as r12, but a leaf keeps ``buf_8`` where its slew would exceed
       0.095 ns
     - 24.843
     - 8.613
     - 0.374

In r9 the 56 ``buf_4`` spare leaves took 0.298 mW and the 116 ``buf_4``
balance cells 0.630 mW. ``buf_1`` balance cells (0.352 mW for 147) met both
goals, but a chain of six of them before lane 3's read gate spread along its
row at legalization and read 0.26 ns late once extracted. Legalizing each
round did not cure it. The release therefore keeps release 1.3's ``buf_4``
balance cells and makes the spare leaves ``buf_1``, since each drives one
clock pin that never clocks in functional use. The plan asked for ``buf_4``
spare leaves; the release departs from it for the power goal. Power stays
0.035 mW under its goal.

Run r11 looked for the 0.154 mW that ``buf_4`` spare leaves cost elsewhere
in the tree. The tree builder delays the branches with a short insertion
delay by chains of its tree buffer: 71 ``buf_8`` cells drew 0.975 mW in c10
(sign-off's power, by instance), 11% of the clock power. r11 rebuilt the
tree stage alone from c10's placement with those cells swapped to ``buf_4``
and ``buf_4`` spare leaves. The chains became slower, the latest branch
moved from 2.518 to 2.970 ns (placement estimates), and the balance added
188 cells instead of 117. ``scripts/tree_power.tcl``, which sums the tree
cells' power at the tree stage with the flow's default activity, gave:

.. list-table:: Tree cells above the clock gates, tree stage (slow corner, default activity)
   :header-rows: 1

   * - cells
     - c10
     - r11
   * - latency chains (71)
     - 0.788 mW
     - 0.515 mW
   * - balance cells
     - 0.494 mW (117)
     - 0.792 mW (188)
   * - spare leaves (56)
     - 0.110 mW (``buf_1``)
     - 0.230 mW (``buf_4``)
   * - register-trunk leaves, ``cfg_clk`` delay, spare gates
     - 0.291 mW
     - 0.292 mW
   * - sum
     - 1.683 mW
     - 1.829 mW

That is 0.146 mW more, so r11 was stopped at the tree stage and not routed.

Runs r12 and r13 looked below the clock gates instead. There the H-tree
often ends on the tree builder's own ``buf_8``: in c10's final layout 657
``buf_8`` cells drive registers alone, most of them 4 to 8 clock pins, the
load that the clustered leaves carry on a ``buf_4``. Both runs rebuilt from
c10's placement (tree stage to final layout, then sign-off's power, slack,
electrical and clock checks, and the clock figures), with ``buf_4`` spare
leaves. The change is kept in ``runs/patches/r13-leaf-buf4.diff``.

* r12 made all 683 such cells ``buf_4``. Power fell to 24.368 mW and the
  clock to 8.142 mW, with the ``buf_4`` spare leaves. But the widest leaves
  read 0.25 ns of slew, sign-off's clock check failed (160 ps against 150
  ps at 12 clock pins, typical corner), ``clk`` skew was 0.436 ns and setup
  +0.126 ns (s12).
* r13 kept ``buf_8`` wherever the ``buf_4`` leaf's slew at the slow corner
  exceeded 0.095 ns, the leaves' target: 310 of 683 cells became ``buf_4``.
  s13 passed the clock, electrical and slack checks (setup +0.163 ns, hold
  +0.048 ns) and drew 24.843 mW, 8.613 mW of clock, with ``buf_4`` spare
  leaves. ``clk`` skew was 0.374 ns, over the limit of 0.35 ns.

In r13 the latest registers are those of the ungated register branch (294
registers). ``scripts/branch_means.tcl`` (run q2) gives each branch's mean
late arrival at the slow corner, by placement estimate at the tree stage and
extracted on the final layout. The register branch stood at 2.578 ns by the
estimate, 0.037 ns past the balance target of 2.541 ns, after a second
``buf_4`` had gone in for a gap of about 0.09 ns; extracted, it was 2.546 ns,
against 2.412 ns in c10, where it had one cell. From estimate to extraction
the branches move by -0.190 to -0.008 ns (c10) and -0.158 to -0.013 ns
(r13), median -0.06 ns, the largest branch, ``moment.pipeline_gate`` with 910
registers, moving most in both. The balance works from estimates alone, so its error stays in the
final skew. Balancing again on the routed, extracted layout would remove it,
and is left for a later release; with it, r13's leaves would give the
``buf_4`` spare leaves about 0.16 mW of power margin. Release 1.4 stays on
c10.

Shift mode with ``scan_en`` free
================================

``constraints/shift.sdc`` holds only ``test_mode`` at 1. The timer derives a
clock gate's output from ``GATE`` alone: with ``GATE`` tied low and ``SCE`` at
1 it reports ``GCLK`` constant 0 (``report_constant``: GATE 0, SCE 1, GCLK 0),
so the spare flip-flops had no clock in any mode and the sign-off check
``constrained`` found 93 endpoints untimed on the placed design. The shift
mode therefore opens the spare gates by case analysis on their ``GATE``
pins. This times the spare flip-flops as clocked in capture as well, where
the real gates stay closed, which adds paths and takes none away.

``make shift-paths`` on c10's final layout gives the worst paths (slack in
ns, one corner a session):

.. list-table:: Shift mode, c10
   :header-rows: 1

   * - group
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``scan_en`` to any pin
     - 35.938
     - 1.341
     - 38.343
     - 0.423
   * - ``scan_en`` to spare gates' ``SCE``
     - 36.755
     - 1.939
     - 38.661
     - 0.659
   * - ``scan_en`` to other gates' ``SCE``
     - 33.704
     - 2.806
     - 37.555
     - 1.002
   * - ``clk`` to ``cfg_clk`` registers
     - 48.377
     - 0.373
     - 49.232
     - 0.104
   * - ``cfg_clk`` to ``clk`` registers
     - 47.756
     - 0.392
     - 49.015
     - 0.126
   * - into spare flip-flops
     - 48.709
     - 0.491
     - 49.337
     - 0.170
   * - all paths
     - 34.846
     - 0.486
     - 37.938
     - 0.111

The worst ``scan_en`` hold path ends at ``cfg_port.hold_addr[3]`` (SCE) at the
fast corner, and the worst crossing hold path runs from
``regs.done_rdata[15]`` to ``cfg_port.cfg_rdata[15]``.

Before and after
================

.. list-table:: Release 1.3 (c9, c8) against release 1.4 (c11, c10)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power on the workload
     - 24.371 mW
     - 24.965 mW
   * - clock / sequential / combinational / SRAM
     - 8.224 / 9.635 / 3.693 / 2.819 mW
     - 8.698 / 9.633 / 3.815 / 2.819 mW
   * - setup slow / hold fast
     - +0.291 / +0.045 ns
     - +0.279 / +0.048 ns
   * - ``clk`` mean / skew, slow
     - 2.228 / 0.296 ns
     - 2.322 / 0.289 ns
   * - placed cells, spares included
     - 45,500
     - 46,895
   * - cell area
     - 738,049 um2
     - 760,040 um2
   * - wire length
     - 2.209 m
     - 2.249 m
   * - IR drop
     - 0.071%
     - 0.074%
   * - scan flip-flops
     - 5,247
     - 5,359
   * - view check
     - within 12.8 ps
     - within 11.3 ps (``make check-views``, c10)

The spares add 0.59 mW: 0.26 mW in the 56 spare leaves and the spare cells
(almost all of it in the gates' clock pins), and the rest in the 40 balance
cells more than release 1.3 needed (0.635 mW for 117) and in longer wires
around the groups.

Release runs
============

Run c10 built every stage in the fresh clone. Sign-off's own record on that
layout (``--only bench,size,slack,power,constrained,exceptions,sdc,routing``
and ``--only placement,design``, each with ``--record``) wrote
``runs/signoff.csv``, committed as bab35dc, which the clone then took by
fast-forward before ``make signoff``; no build input changed.

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels
   final checks: 8 passed, 0 failed

Run c11 was ``signoff run signoff/djc_top.toml --release`` on c10's build:

.. code-block:: text

   SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels

Spare clock arrival
===================

The spare branches are left out of the balance. ``scripts/spare_clock.tcl``
on c10's final layout (run q1), with the spare gates opened by case analysis
as in the flow, gives the spare flip-flops' clock arrival, midway between
early and late as the clock figures count it:

.. code-block:: text

   spare clock slow: 112 spare flip-flops, arrival 1.274 to 2.588 ns (earliest spare_g22_flop_1/CLK)
   spare clock fast: 112 spare flip-flops, arrival 0.510 to 1.054 ns (earliest spare_g22_flop_1/CLK)

At the slow corner 38 of them arrive before 2.0 ns, against 2.175 to 2.464
ns at the registers. The tree stage hangs each spare leaf on the net that
drives the nearest leaf with a sequential load, and many such leaves drive
the functional clock gates, whose registers arrive through the gate and its
subtree about 1 ns later. ``spare_g22``'s leaf, for one, hangs on
``clknet_2_0_0_clk``, the output of a second-level trunk buffer. It costs
nothing in functional use or in shift, where sign-off's hold is met, but a
later change that takes such a flip-flop into use must time its paths; the
integration notes say so.

What failed or went unchecked
=============================

* Runs r10 and c10a missed the skew limit (0.388 and 0.416 ns), r9 the
  power goals (25.107 and 8.852 mW). None of them is released.
* The spare leaves are ``buf_1``, not the plan's ``buf_4``. Five attempts
  to afford ``buf_4`` leaves missed: r9 (power goals), r10 and c10a (skew
  limit, with ``buf_1`` balance cells), r11 (more tree power at the tree
  stage), r12 (clock slew and skew) and r13 (skew 0.374 ns, with both power
  goals met).
* The tree's balance works from placement estimates, which differ from the
  extracted branch means by up to 0.19 ns (c10, r13).
* The spare flip-flops are clocked up to 1.05 ns before the registers' mean
  at the slow corner (q1). No check holds their arrival.
* The spare gates are opened by case analysis in the shift mode, because
  the timer ignores ``SCE`` when ``GATE`` is constant.
* The metal-only change procedure in the integration notes has not been
  tried on this layout, and no antenna check of a later change was run.
* ``make proofs`` was not run for this release; the RTL is unchanged.
