==============================================================
Release 1.6: the mask in the RTL, and the routed clock balance
==============================================================

Release 1.6 holds release 1.5's function in the RTL: ``CONTROL[1]``
``JET_MASK`` and the AND of frame bit 39 with its inverse are part of
``rtl/djc_regs.sv``, ``rtl/djc_moment.sv`` and ``rtl/djc_top.sv``, and the
bench runs ``jet_mask`` behind ``sparse``. The block is built again from
RTL to GDS with release 1.4's floorplan, pin order, grid, spare grid, scan
plan and abstract. The clock tree changes in three ways: short register
leaves are ``buf_4`` where their slew allows, every spare branch is
balanced below its gate, and a new stage after detailed routing balances
the branches again on the extracted layout (``flow/balance.tcl``).

The runs of this record are r14 to r16c, q3 to q5, s16, s17 and f8 of the
run index. r16 is the working build in ``build/djc_top``, made on 8 threads
from the commits named in the index; its flow files equal those of 1ec6070,
at which s17 signed it off. A ``make signoff`` in a fresh clone at one
commit has not been run for release 1.6 yet.

The tree stage
==============

The tree builder's own ``buf_8`` that drives 1 to 8 registers alone becomes
a ``buf_4``, and goes back to ``buf_8`` where the ``buf_4`` leaf's
slow-corner slew would exceed 0.095 ns (as run r13 of release 1.4): 297 of
685 such leaves became ``buf_4`` in r16.

A spare gate's leaf first hung beside the nearest register leaf, as in
release 1.4. With a ``buf_4`` leaf below the gate, that made the spare
branches 0.45 to 0.6 ns later than the net they hang on, and up to 0.56 ns
later than the latest register branch (3.09 against 2.53 ns by placement
estimate), which no cell below the gate can take back. The gate's leaf now
hangs on the nearest ungated tree net, with room for a load, that the clock
reaches at least 0.65 ns before the latest register or gate branch. The
wires to those nets are 26 to 176 um long. The balance then adds delay
below the gate, between ``GCLK`` and the branch's leaf.

.. list-table:: Clock tree cells, ``scripts/tree_census.tcl``
   :header-rows: 1

   * - cells
     - tree stage (r16, ``4_1_cts``)
     - final layout (r16c)
   * - register leaves below the gates
     - 367 ``buf_4``, 374 ``buf_8``
     - 367 ``buf_4``, 373 ``buf_8``
   * - register leaves above the gates
     - 42 ``buf_4``
     - 42 ``buf_4``
   * - spare gate leaves
     - 56 ``buf_4``
     - 56 ``buf_4``
   * - spare branch leaves, below the gates
     - 56 ``buf_4``
     - 56 ``buf_4``
   * - balance cells above the gates
     - 159 ``buf_4``, 1 ``dlygate4sd3_1``
     - 3 ``buf_1``, 9 ``buf_2``, 123 ``buf_4``, 15 ``dlygate4sd1_1``,
       1 ``dlygate4sd3_1``
   * - balance cells below the spare gates
     - 49 ``buf_4``, 19 ``dlygate4sd1_1``, 28 ``dlygate4sd2_1``,
       39 ``dlygate4sd3_1``
     - 10 ``buf_1``, 9 ``buf_2``, 32 ``buf_4``, 30 ``dlygate4sd1_1``,
       29 ``dlygate4sd2_1``, 39 ``dlygate4sd3_1``
   * - ``cfg_clk`` delay
     - 4 ``buf_4``, 2 ``dlygate4sd3_1``
     - unchanged

The placement moved the ``cfg_clk`` flip-flops, so by the spare rule only
group 06 is on ``cfg_clk`` now (group 05 takes ``clk``): 55 spare branches
of ``clk`` and one of ``cfg_clk``.

The balance on the routed layout
================================

``flow/balance.tcl`` runs twice after detailed routing, as the stages
``5_balance_1`` and ``5_balance_2``. Each round opens the stage before it
with that stage's extraction, measures every ``clk`` branch's mean late
arrival at the slow corner, and picks a common target. A branch with no
balance cell cannot come earlier, so the target is at least its mean. Among
the targets above that floor it takes the one that leaves the fewest
branches without a cell early (those need a new cell), then the fewest
branches more than 0.03 ns off. Each branch off the target then gets up to
four edits at its root: a balance cell resized to a kind no wider than
itself, a balance cell removed, or a new cell added (in the second round
only for a gap of 0.06 ns or more). Every option is timed on the extracted
wires before one is kept. Only the changed cells are legalized, the
changed clock nets are routed again with every other net kept, the
database is saved, and then the round extracts, measures again and stops
with an error if the register spread grew.

Two versions were tried first on release 1.4's routed database (runs r14
and r15):

* r14 let legalization place new cells where it found room, 10 to 170 um
  from their roots. The first round took the late register spread from
  0.309 to 0.222 ns. In the second, the new cells read up to 0.1 ns later
  than their trial, and one cell on the root net of the ungated register
  branch moved every branch by +0.04 ns. The spread grew to 0.284 ns, and
  the round stopped with its error.
* r15 resizes only within the cell's own sites, chooses the lowest target
  that needs few new cells, and adds cells in the second round only for
  wide gaps: 0.309, 0.240 and 0.222 ns.

In r16a the ungated register branch's root moved up to the balance cell that
the tree stage had put above it, which hid that cell from the second round
and raised its floor to 2.605 ns against 2.523 ns in the first. The round
was stopped by hand. Roots are now taken below every balance cell (r16b).

.. list-table:: Branch means of ``clk``, slow corner, ns (r16b; 1 register, 71 gate, 4 SRAM and 55 spare branches)
   :header-rows: 1

   * - when
     - register and gate branches
     - SRAM pins
     - spare branches
     - spread of register, gate and SRAM means
   * - tree stage, placement estimate
     - 2.550 to 2.704
     - 2.651 to 2.657
     - 2.554 to 2.755
     - 0.154
   * - routed, extracted, before the balance
     - 2.447 to 2.701
     - 2.537 to 2.581
     - 2.359 to 2.719
     - 0.254
   * - after round 1 (target 2.551)
     - 2.501 to 2.638
     - 2.537 to 2.580
     - 2.505 to 2.616
     - 0.137
   * - after round 2 (target 2.555)
     - 2.496 to 2.609
     - 2.537 to 2.580
     - 2.520 to 2.616
     - 0.113

From estimate to extraction the register and gate branches moved by -0.176
to +0.022 ns (median -0.061 ns), and the spare branches by -0.240 to
+0.013 ns, much as in release 1.4. Round 1 corrected 80 branches: 22 cells
added, 15 removed and 37 resized, 138 clock nets routed again, none of them
a data net, in 11 minutes. Round 2 corrected 8 of the 38 branches still
off: 2 cells removed and 6 resized, 13 nets routed again, in 8 minutes.
Both rounds left 0 routing markers and 0 antenna violations. The ungated
register branch stays 0.044 ns below the target, because no cell kind
that fits closes that gap.

.. list-table:: ``clk`` register arrival, slow corner, ``scripts/clock_figures.tcl`` (midway between early and late)
   :header-rows: 1

   * - layout
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
     - spare flip-flops (ns)
   * - routed, before the balance (``5_route``)
     - 2.285
     - 2.417
     - 2.607
     - 0.322
     - 2.247 to 2.590
   * - after round 1
     - 2.327
     - 2.431
     - 2.549
     - 0.222
     - 2.386 to 2.491
   * - after round 2
     - 2.327
     - 2.434
     - 2.549
     - 0.222
     - 2.400 to 2.491
   * - final layout, after the ECO (q4)
     - 2.327
     - 2.437
     - 2.551
     - 0.225
     - 2.403 to 2.494
   * - release 1.4 final layout (c10)
     - 2.175
     - 2.322
     - 2.464
     - 0.289
     - 1.274 to 2.588

The skew is within the 0.25 ns target, and every spare flip-flop lies inside
the registers' own range, well within the range widened by 0.1 ns. The
insertion delay is 0.115 ns later on average than release 1.4's. The two
``cfg_clk`` spare flip-flops arrive at 2.566 ns, inside that clock's
registers (2.530 to 2.590 ns).

The east margin
===============

The ECO stage of r16b stopped at the abstract: the route had run
``net14811`` on Metal2 at x = 1778.4 um, 0.48 um past the reserved
obstruction that the chip's floorplan is built on (release 1.0's, 1778.065
um). The ECO stage now blocks the margin past 1778.2 um on Metal1 to Metal5
while it routes, and routes again every net with a wire point past
1777.8 um (``net14811`` and ``net15434``), r16c. The LEF then equals
``views/djc_top.lef`` byte for byte.

Power and timing
================

.. list-table:: Workload power and slack, sign-off
   :header-rows: 1

   * - run
     - power (mW)
     - clock network (mW)
     - setup (ns)
     - hold (ns)
   * - c11, release 1.4
     - 24.965
     - 8.698
     - +0.279
     - +0.048
   * - s13, release 1.4 with r13's leaves (not released)
     - 24.843
     - 8.613
     - +0.163
     - +0.048
   * - s16, release 1.6
     - 24.970
     - 8.693
     - +0.195
     - +0.012

The ``buf_4`` spare leaves and the longer wires to their earlier nets cost
about what the ``buf_4`` register leaves save. The routed balance saves
power: at the flow's default activity (``scripts/tree_power.tcl``) the
tree stage's 295 balance cells draw 0.953 mW and the final 280 draw
0.849 mW, and the 20 cells that the balance added draw 0.032 mW, some of
them below spare gates, where they are counted at the clock's rate but
stand still in functional use. Power stays 0.030 mW under its goal and the
clock network 0.107 mW under its own.

Sign-off with the release bars on the same build (run s17) passed 32
checks with nothing open: hold is +0.051 ns in the functional and load modes
and +0.012 ns in the shift mode at the fast corner (+0.187 ns at the slow
corner in every mode), against +0.048 ns in release 1.4. The static IR drop
is 0.073%, DRC has no marker and LVS is clean.

Verification
============

Run f8 (``make proofs`` on the folded RTL) is in "Runs of make proofs",
and the mutant draws are sign-off's, in run s17. The final checks on r16c
(run q4) all passed:

* floorplan: seven compute chains of 752 flip-flops and a configuration
  chain of 96, 5,360 in all, every spare on a chain of its own domain;
* fanout: worst register output 23 sinks, limit 24;
* spares: 56 groups of 21 cells, none used, every cell within 88.79 um of a
  group;
* scan shift through every chain of the final netlist, and the four-state
  run;
* views: every port group within 13.5 ps of the flat timing;
* clock figures: ``clk`` skew 0.225 ns, 110 spare flip-flops of ``clk``
  and 2 of ``cfg_clk`` inside their ranges;
* grid currents: the worst segment at 11.4% of its DC limit.

Sign-off's mutant draws on the folded RTL (s17) caught 30 of 30 and 20 of
20, with 4 and 1 more proved equivalent by sign-off itself, and line and
branch coverage are 100%. Its faults, 14 of 14, include the two mask faults
on the main-line RTL and the new ``spare_branch_early``, which clocks
``spare_g00``'s flip-flops straight from ``GCLK`` and makes the clock
figures fail.

The clock figures failed as they should on release 1.4's final layout (run
q3): ``clk`` register skew 0.289 ns over 0.25 ns, 50 of 108 spare
flip-flops of ``clk`` outside 2.075 to 2.564 ns by up to 0.800 ns, and the
4 spare flip-flops of ``cfg_clk`` outside by up to 0.067 ns.

What failed or went unchecked
=============================

* No ``make signoff`` in a fresh clone at one commit has been run for
  release 1.6. The sign-off figures come from the working build.
* ``make proofs`` ended with 15 passed and 2 failed in f8:
  ``regs_threshold_gate`` timed out at its 1,800 s limit on a loaded
  machine (it proved in 1,058 to 1,888 s with a longer limit), and the
  moment driver keeps the three upstream time-outs of f6.
* The balance stage's spacing and placement are judged by the router and
  by sign-off's checks, not by a check of its own.
* The ungated register branch stays 0.044 ns below the common target.
