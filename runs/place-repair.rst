=======================
Placement repair, p1-p5
=======================

Runs p1 to p5 placed the full block at 8 cones to find a repair order that
closes setup before the clock tree. All five use the same netlist and
floorplan: die 1797.60 x 898.80 um, 53.2% utilization at the floorplan, scan
flip-flops in.

p1 and p2
=========

In p1 the stock ``repair_timing`` strung about 45 buffers in series on the
critical paths, 5.3 ns of buffers in all, and then left an ``xor2_1`` driving
0.104 pF of wire. The worst path ran inside the lane 0 weighting unit
(``g_lane[0].weight.w1_moment1[4]`` to ``moment2[6]``) at -1.461 ns.

p2 forbade rebuffering. The placer's long nets then stayed on single-size
gates, and the cone accumulate loop became the worst path:

::

   crossing.clear_leaf[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)    0.500    0.500
   wire9740/X (sg13g2_buf_8)                                  0.216    0.716
   _37293_/Y (sg13g2_nand2b_2)                                0.231    0.946
   ...                                                  (18 x sg13g2_nand3_1)
   _51193_/Y (sg13g2_xnor2_1)                                 0.222    8.951
   g_cone[3].accumulator.acc_moment2[29]$_DFF_P_/D                    8.951
                                                         -1.267   slack (VIOLATED)

The 30-bit carry-propagate add of the loop is mapped as a linear chain of
about 20 ``nand3`` gates.

p3 to p5
========

p3 made global placement timing-driven and left ``scan_en`` and
``test_mode`` free inside the flow, so that the shift paths are repaired too.
p4 excluded the scan controls' paths into ``cfg_clk`` registers, which exist
only in the flow. p5 repairs in two passes: sizing, swaps, cloning and load
splitting first, then a short rebuffering pass of at most 20 passes. It added
5 buffers, built no chains, and left no slew, capacitance or fanout violation.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - standard cells
     - worst path
   * - p1
     - -1.461
     - -11.4
     - 41,907
     - weighting, W2
   * - p2
     - -1.267
     - -59.5
     - 42,953
     - cone accumulate
   * - p3
     - -0.024
     - -0.047
     - 43,434
     - cone accumulate
   * - p4
     - -0.181
     - -0.758
     - 43,753
     - cone accumulate
   * - p5
     - +0.074
     - 0
     - 43,756
     - cone accumulate

The worst path of p5 is ``crossing.clear_leaf[8]`` to
``g_cone[2].accumulator.acc_moment1[21]``: clock to Q 0.36 ns, clear select and
its buffer 0.27, feedback gate and 3:2 row 0.70, a carry chain of about 20
cells 6.32, setup 0.34, uncertainty 0.25. The loop meets with 0.07 ns, which
is too little for the clock tree's skew. The carry chains are the next RTL
change.

Not checked here: hold (ideal clocks), routing and parasitics.
