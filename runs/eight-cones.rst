=============================
Closure at eight cones
=============================

Runs p7 to r4 take the 8-cone netlist of the current RTL from synthesis to
the final layout, with the flow's timing correlated to sign-off's. Each ran
on 8 threads, except the experiments x2a and x2b (4 threads, placement only).

Correlation of the flow's timing with sign-off's
================================================

On the 9-cone layout the ECO stage of run r2 ended at -0.264 ns in the
flow's own figures, while sign-off read +0.033 ns on the same database. The
flow took the cells' Liberty from the kit's library folder and scaled the
resistance and the capacitance of its extraction by 1.11 (slow) and 0.89
(fast). Sign-off reads the flow platform's copy of the Liberty, which differs
from the kit's in its pin capacitances, extracts with the kit's OpenRCX rules
and the technology LEF's cut resistances, and scales only the capacitance,
by 1.12 at the slow corner and 0.88 at the fast one.

The flow now does the same at every stage, from the placement estimates to
the final extraction. A first version scaled each corner's capacitance from
the previous corner's, so the fast corner's came out at 0.786 of nominal
instead of 0.88; ``adjust_rc`` starts from nominal every time, and each
factor is now taken from nominal.

.. list-table::
   :header-rows: 1

   * - database
     - flow setup (ns)
     - sign-off setup (ns)
     - flow hold (ns)
     - sign-off hold (ns)
   * - r2, 9 cones, old extraction
     - -0.264
     - +0.033
     - +0.030
     - +0.009
   * - r3, 8 cones
     - -0.065
     - -0.0648
     - +0.015
     - +0.0131
   * - r4, 8 cones (final)
     - +0.060
     - +0.0597
     - +0.026
     - +0.0255

The flow's figures are the final stage's, on its own extraction of the
final database, and sign-off's are the worst over its modes at the slow
(setup) and fast (hold) corners. Run r4's sign-off figures are those of the
full run s3. Run r3's come from ``signoff run --only slack,clocks,electrical``
on its final database::

   FAIL  slack        61 of 63 items passed, 95 s
           fail setup/func/slow_1p08V_125C: -0.064776 ns (at least 0), crossing.clear_leaf[14]$_DFF_PN0_/Q to g_cone[3].accumulator.sum_t2[29]$_DFF_P_/D; 2 of 10602 endpoints miss, by 0.1286 ns in all

Placement: rebuffer chains (p7, p8)
===================================

The first placement at 8 cones (p7) ended at -0.708 ns. Its worst path,
``crossing.clear_leaf[14]`` to ``g_cone[3].accumulator.sum_t2[14]``, held 33
``rebuffer`` cells of ``sg13g2_buf_1`` in series, 4 ns of delay, although the
buffering pass had reported +0.019 ns before legalization spread them. The
placement repair now removes every rebuffer that drives or is driven by
another and runs the sizing pass again (p8)::

   repair: 37 rebuffers in chains
   worst setup slack:  -0.008 ns at the slow corner
   total negative:     -0.015 ns at the slow corner

ABC's delay target (x2a, x2b)
=============================

The worst path of every stage is the carry chain of a cone accumulator's
30-bit ``E*t*t`` sum, which ABC maps to a linear chain of ``nand3`` gates.
Synthesis gives ABC the clock period (8,316 ps) as its delay target, and ABC
reports its own worst path at 5,341 ps, so the target does not bind. A target
of 6,500 ps (x2a) gave the same netlist, and one of 4,500 ps (x2b) reached
4,770 ps in ABC but placed worse:

.. list-table::
   :header-rows: 1

   * - run
     - ABC target (ps)
     - WNS (ns)
     - TNS (ns)
     - cell area (um2)
   * - p8
     - 8,316
     - -0.008
     - -0.015
     - 702,864
   * - x2a
     - 6,500
     - -0.008
     - -0.015
     - 702,610
   * - x2b
     - 4,500
     - -0.201
     - -0.603
     - 702,868

The target stays at the period.

The cause of the chain's delay is the placement. The lanes' broadcast and
the rank unit's selects join equal bits of all eight cones, so the placer
lays the accumulators out in bit slices, and each cone's accumulator spans
about 900 um in x (cone 3's ``acc_moment2`` from x = 90 to 970 um). The
carry chain then crosses the block through single-size gates (``nand3_1``
and ``a221oi_1``) on long wires. A fence for each cone was not tried.

Routing and ECO (r3, r4)
========================

Routed and extracted, r3 had -0.065 ns. Its ECO sized cells only, and the
failing path was left as it was, because ``nand3`` exists in one size only
and the repairer's buffering fails on a routed database (RSZ-0074). The ECO
stage now buffers such drivers itself: on each path with less than 0.05 ns
of slack, every driver with an output slew above 0.25 ns and a load above
15 fF gets an ``sg13g2_buf_4`` beside it, and the stage stops with an error
when its own figures still fail after the repair. Run r4 also raised the
hold margin of every repair from 0.03 to 0.05 ns::

   eco: setup -0.085 ns, hold 0.026 ns, 0 electrical violations
   eco: buffered _36701_/Y (slew 0.409 ns, load 28.3 fF)
   eco: buffered _36702_/Y (slew 0.272 ns, load 17.0 fF)
   eco: buffered _36703_/Y (slew 0.331 ns, load 16.1 fF)
   eco: buffered _36710_/Y (slew 0.286 ns, load 18.8 fF)
   eco: 0 routing markers, 0 antenna violations
   eco: setup 0.060 ns, hold 0.026 ns after the repair

.. list-table::
   :header-rows: 1

   * - run
     - after the tree (ns)
     - global route (ns)
     - routed (ns)
     - after the ECO (ns)
     - hold after the ECO (ns)
   * - r3
     - -0.213
     - -0.902
     - -0.065
     - -0.065
     - +0.015
   * - r4
     - -0.213
     - -0.888
     - -0.085
     - +0.060
     - +0.026

The worst hold after the ECO is the hold check of an SRAM address pin
(``g_lane[1].lane_input.table_ram.macro/A_ADDR[6]``), which hold repair does
not change.
