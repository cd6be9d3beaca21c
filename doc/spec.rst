=============================================
Delayed-jet timing combiner: specification
=============================================

Design
======

The delayed-jet timing combiner (``djc_top``) is the processing core of a
calorimeter Level-1 trigger-primitive chip. One chip serves a region of 512
crystals, and a trigger card carries 36 of them. The block is hardened as one
flat level on IHP SG13G2 at 120.24 MHz, three compute cycles to each 25 ns
bunch crossing.

Every compute cycle the link block to the north delivers up to four hits,
one on each lane. Each lane looks its hit up in its own mapping table (an
SRAM), calibrates the hit time and forms the moments E, E*t and E*t*t. A
crossbar sums the moments of all lanes into ``NUM_CONES`` cone accumulators
over the three cycles of a crossing, while the region sum collects the ET of
every accepted hit. At the end of the crossing the accumulators are copied
into snapshot banks, the three most energetic cones are ranked, and a shared
moment unit computes each one's mean time and time variance, applies the
thresholds that the pileup index selects, and packs the frame word. One frame
of three 48-bit words goes back to the link block for every crossing. A host
loads the tables through a register port on a separate 40 MHz clock.

Formats, rounding, registers and port behaviour are given in the interface
specification (``doc/interface.rst``) and are not repeated here.

Units
=====

Each module is in its own file under ``rtl/``. ``NUM_CONES`` is set in
``rtl/djc_pkg.sv``. It is 12 until the first synthesis sets it to the value
that comes nearest 33,000 cells, in the range 8 to 14. The floorplan, the
ranking and the fanout plan hold for any value in that range.

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 52

   * - unit
     - module
     - instances
     - content
   * - lane input stage
     - ``djc_lane``
     - 4
     - input register, table SRAM, read register at the macro, time
       calibration, mask and quality reject, cone id
   * - weighting pipeline
     - ``djc_weight``
     - 4
     - E, E*t and E*t*t over two stages
   * - cone accumulator
     - ``djc_cone``
     - ``NUM_CONES``
     - cone-id match for each lane, 4-lane carry-save compression,
       14, 22 and 30-bit accumulators, snapshot bank
   * - region sum and pileup
     - ``djc_region``
     - 1
     - ET sum of accepted hits, pileup index, threshold-table read
   * - ranking
     - ``djc_rank``
     - 1
     - pairwise energy compares, top three, three selects into a 3-entry
       hold register
   * - moment unit
     - ``djc_moment``
     - 1
     - reciprocal table, Booth multipliers, mean and variance, saturation,
       thresholds, frame packing, one cone per cycle
   * - crossing control
     - ``djc_crossing``
     - 1
     - phase counter, marker checks, alignment, per-crossing copies of the
       mode and control fields, replicated phase and load selects
   * - register port
     - ``djc_cfg_port``
     - 1
     - four-phase handshake on ``cfg_clk``, holding registers, pending bit,
       ``cfg_ack`` and ``cfg_rdata`` registers
   * - register file
     - ``djc_regs``
     - 1
     - control and status registers, threshold table, table access sequencing
   * - wrappers
     - ``djc_sram_512x16``, ``djc_clock_gate``, ``djc_sync``,
       ``djc_reset_sync``
     -
     - SRAM macro, clock gate cell, two-flop synchronizer, reset
       synchronizer with ``test_mode`` bypass

Pipeline and latency
====================

The latency is 16 compute cycles, counted as the interface specification
states. The requirement is at most 18 and the same for every crossing, so two
stages are held in reserve for paths that fail at placement. A stage taken
from the reserve changes the latency for every crossing at once, and the
``LATENCY`` value in ``INFO`` with it.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - stage
     - name
     - work in the cycle before the register
   * - 1
     - IN
     - hit ports registered at the north edge, no logic in front
   * - 2
     - SRAM
     - table address to the macro, which registers it
   * - 3
     - RD
     - read data registered beside the macro
   * - 4
     - CAL
     - offset add, clamp, accept, cone id
   * - 5
     - W1
     - t*t and E*t
   * - 6
     - W2
     - E*t*t
   * - 7
     - XB
     - broadcast to the cones, cone-id match, compression to a carry-save pair
   * - 8
     - ACC
     - accumulate (phase 0 loads, phase 1 adds, phase 2 writes the snapshot)
   * - 9
     - R1
     - pairwise energy compares, ``NUM_CONES * (NUM_CONES - 1) / 2``
   * - 10
     - SEL
     - rank one-hots and three selects into the hold register
   * - 11
     - M1
     - reciprocal lookup
   * - 12 to 14
     - M2 to M4
     - multiplies, carry-propagate adds and the variance difference
   * - 15
     - M5
     - saturation, thresholds and packing
   * - 16
     - OUT
     - frame word registered at the north edge, words 1 and 2 in the next
       two cycles

The stage boundaries were placed with minimum-area retiming in mind, as
described in the reference document "Minimum-area retiming" (sections "The
problem" and "When to use it"). With the period fixed, a boundary inside a
unit can move to the cut with the fewest register bits that still meets the
period, as long as the stage count stays at 16. The boundaries at IN, RD, ACC,
SEL and OUT stay where they are, because ports, the macro, the accumulate
loop and the hold register fix them. Note that the register count that method
minimises would merge the kept replicas of the fanout plan, so those are
never moved, and that moved registers need new reset values (section
"Pitfalls"), which is one more reason for the datapath registers to have no
reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 16 16 26

   * - clock
     - frequency
     - period
     - setup uncertainty
     - hold uncertainty
     - relation
   * - ``clk``
     - 120.24 MHz
     - 8.316 ns
     - 250 ps
     - 50 ps
     - three cycles per crossing
   * - ``cfg_clk``
     - 40 MHz
     - 25.0 ns
     - 750 ps
     - 50 ps
     - asynchronous to ``clk``
   * - both, in ``shift``
     - 20 MHz
     - 50.0 ns
     - 250 ps
     - 50 ps
     - scan shift

Setup is signed off at the slow corner (1.08 V, 125 C) with maximum RC, and
hold at the slow corner and at the fast corner with minimum RC. Every corner
carries a 5% OCV derate and extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mode
     - settings
     - constraints
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``CONTROL.LOAD`` = 0
     - clocks as above, port budgets as under `Timing budgets`_
   * - ``load``
     - as ``func`` with ``CONTROL.LOAD`` = 1
     - the ``func`` constraints, because the clocks and budgets are the same
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both clocks at 20 MHz, every port at 20% of the period

Clock-domain crossings and resets
=================================

Apart from the resets, the only traffic between the domains is the register
port. The configuration side captures the address, write flag and data into
holding registers, which have no reset, sets a pending bit and raises a
request flag. The compute side performs the access, holds its read data and
raises a done flag. On the ``cfg_clk`` edge where the returned done rises
while the pending bit is set, ``cfg_rdata`` is loaded and ``cfg_ack`` is set.
Both are ``cfg_clk`` registers, so the port's outputs are timed against
``cfg_clk`` and keep their hold checks.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - signal
     - from
     - to
     - scheme
   * - request flag
     - ``cfg_clk``
     - ``clk``
     - ``djc_sync``
   * - holding registers (write flag, address, data)
     - ``cfg_clk``
     - ``clk``
     - stable while the request is high, read only after the synchronized
       request
   * - done flag
     - ``clk``
     - ``cfg_clk``
     - ``djc_sync``
   * - read data
     - ``clk``
     - ``cfg_clk``
     - held while done is high, loaded into ``cfg_rdata`` after the
       synchronized done
   * - ``rst_n``
     - port
     - ``clk``
     - ``djc_reset_sync``
   * - ``cfg_rst_n``
     - port
     - ``cfg_clk``
     - ``djc_reset_sync``
   * - ``rst_n``
     - port
     - ``cfg_clk``
     - ``djc_reset_sync``, then two plain flip-flops, used only synchronously
   * - ``cfg_rst_n``
     - port
     - ``clk``
     - ``djc_reset_sync``, then two plain flip-flops, used only to hold
       ``CONTROL.LOAD`` at 1

The multi-bit paths between the holding registers and their readers are
bounded by a maximum delay and never cut. A reset is never used as an
asynchronous reset in the other domain, because it would change ``cfg_ack``
inside the host's setup window or set the load bit at an arbitrary point of a
running compute cycle. The outcome of each reset alone is given under Resets
in the interface specification.

Inside the compute domain, datapath registers have no reset wherever the
outputs stay defined without one. This keeps the reset tree small at 120 MHz.
Recovery and removal are checked on every register that has a reset. The
reset synchronizer outputs are the only registers exempt from the fanout
limit.

Clock gating
============

Every gate is a ``djc_clock_gate`` (``sg13g2_slgcp_1``), whose test enable is
``scan_en``, so it passes the clock in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gated registers
     - enable
   * - lane payload registers, each lane
     - the incoming hit valid
   * - cone accumulator, each cone
     - phase 0, or a hit for that cone
   * - cone snapshot bank, each cone
     - phase 2
   * - threshold table
     - a write to the table
   * - moment unit stages
     - a word of a sent frame entering the stage

The lane valid and accept flags are never gated, so they clear in idle
cycles. The SRAM read enable comes from the ungated valid.

Memories
========

Each lane has one ``RM_IHPSG13_1P_512x16_c2_bm_bist`` macro behind
``djc_sram_512x16``, with ``A_DLY`` tied to 1, the bit mask all ones and the
BIST inputs tied off. In functional mode a macro is read only when its lane
holds a valid hit. In load mode the lane's registered copy of
``LOAD_ACTIVE`` steers the macro to the register file. The output holds
until the next read. At the slow corner the kit's Liberty gives a clock to
output of 6.25 ns at the lightest load and slew, and an input hold of up to
0.85 ns.

The reciprocal table (128 x 32 bits) is constant logic in the moment unit.
The threshold table is 16 words of flip-flops in the register file, cleared
by ``rst_n``.

Fanout plan
===========

No register other than the reset synchronizers may drive more than 24 sinks
after placement-based repair, where a sink is a cell input reached through
buffers and inverters alone. Every broadcast that would exceed it is split in
the RTL rather than left to the repairer. Each replica carries ``(* keep *)``
and its own name so that synthesis does not merge it.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - register
     - load without the plan
     - replica or change
   * - phase selects to the cones
     - the phase-0 clear selects 66 accumulator bits in each cone
     - a register tree from the phase counter, sized by the data selects,
       with at least three kept leaves for each cone
   * - lane cone id
     - a registered one-hot bit would gate all 54 moment bits of its cone
     - each lane sends its 4-bit id, one sink a bit in each cone, and each
       cone decodes its own match
   * - hold-register entry select
     - about 70 mux inputs
     - three kept copies
   * - S1 in the moment unit
     - 22 for S1*S1 and 9 to 18 for S1*r on every bit
     - two kept copies, one for each product
   * - E and r*r in the moment unit
     - 30 gates in S2*E and 44 in D*r*r
     - both Booth-recoded, which also keeps every bit of S2 and D under 24
   * - pileup index
     - a 16:1 mux tree gives bit 0 up to 256 selects
     - kept as a 4-bit register and decoded by gates, so each bit reaches
       at most 16 decoder inputs, and each decoder output (a gate) selects
       its 32-bit row
   * - lane ``LOAD_ACTIVE`` copy
     - one bit would steer 48 SRAM input selects
     - one kept copy for each lane
   * - configuration write data
     - the threshold rows, the control registers and four SRAMs
     - replicated by destination
   * - energy snapshot
     - every pairwise compare and the rank selects
     - copied as needed for ``NUM_CONES``

The register fanout script checks the placed and repaired database from the
first placement on.

Floorplan
=========

The outline is a 2:1 rectangle whose long north edge faces the link block.

* The four SRAMs sit at the north corners in pairs, lanes 0 and 1 at the
  north-west and lanes 2 and 3 at the north-east, with lanes 0 and 3 at the
  outer corners. Each macro is flush with the core edge, with its pin edge
  facing south into the core. Each pair has a blocked gap between its macros
  and a placement halo of about 20 um.
* The hit and frame pins fill the north edge between the pairs, in the order
  and at the positions of the interface specification.
* Each lane's input, read and weighting logic sits below its SRAM. The cones
  fill the centre. The ranking, the moment unit and the output registers sit
  in the north centre, under the frame pins.
* The register port, clocks, resets and scan pins are on the south edge, with
  the configuration-side logic behind them. ``clk`` enters the tree from the
  south.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4 over
their whole area, so the north pins lie only between the pairs, and no route
from them has to cross a macro.

The power grid uses Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps. The TopMetal1 straps are the block's supply pins, and
Metal5 straps cross the macros' Metal4 supply pins. TopMetal2 is left to the
chip. The grid is fed where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, at the pitch that the integration notes state. The static
drops of the block and the chip add, so the limit of 3% per rail is shared
out with the chip level. The block's analysis measures only the drop inside
the block, from those feed points, and holds it to 3%. The drop of the chip's
grid above the feed points is the chip level's share. The grid currents are
held to the technology LEF's DC current densities.

The clock tree has at most 8 sinks on a leaf. Registers on port paths stay
within 500 ps of the mean arrival. The SRAM clock pins may be clocked earlier
than the registers around them, where the timing reports show that this
helps the read path and the macro input hold.

Sizes and margins
=================

The outline is fixed from the first synthesized netlist with scan, and it
becomes a limit at RTL freeze. Until then the figures below are estimates,
derived from the cell count and the kit's cell areas. Whoever runs the first
synthesis enters the measured figures, and the outline follows from the same
formulas.

.. list-table::
   :header-rows: 1
   :widths: 22 42 20 16

   * - quantity
     - formula
     - estimate
     - first synthesis
   * - cells N
     - from synthesis, with scan
     - 33,000
     - not yet run
   * - flip-flops F
     - from synthesis
     - about 6,000
     - not yet run
   * - standard-cell area A_std
     - F x 63.5 um2 + (N - F) x a, with a about 10 um2
     - about 650,000 um2
     - not yet run
   * - macro area A_mac
     - 4 x 236.8 x 191.34 um
     - 181,237 um2
     - 181,237 um2
   * - core area A_core
     - (A_std + A_mac) / 0.53
     - about 1.57 mm2
     - not yet run
   * - core height h
     - solves (2h + 2m) x h = A_core, core margin m = 20 um
     - about 876 um
     - not yet run
   * - die (outline)
     - (2h + 4m) x (h + 2m), exactly 2:1
     - about 1,831 x 916 um
     - not yet run

The flip-flop area is that of ``sg13g2_sdfrbpq_1`` (63.5 um2), and the mean
of the other cells (a) lies between ``sg13g2_nand2_1`` (7.3 um2) and
``sg13g2_xor2_1`` (14.5 um2). SG13G2 has no full-adder cell, so the adders
are built from XOR2 gates, which pulls the mean up. At 12 cones the units add
up to 37,000 to 40,000 cells, and each cone with its share of the ranking
accounts for about 2,000, so 33,000 cells is expected near 9 or 10 cones.
Without a core margin the same area gives a 2:1 core of about 1,770 x 885 um.

The north edge sets a second lower bound on the die width. The 183 pins span
182 x 4.0 = 728 um around the centre line. Each side also needs the core
margin m, two macros of 236.8 um, the gap g between them and the 20 um halo,
so the die must be at least 728 + 2 x (m + 473.6 + g + 20) um wide. With m and
g at 20 um that is 1,795 um, which leaves 36 um at the estimated width. If
the first synthesis gives a smaller die, this bound sets the width and the
utilization falls below 53%.

Timing budgets
==============

The port budgets are external delays against the clock at the pin. The
figure left is what remains of the period after the budget and the setup
uncertainty, before the OCV derate, the setup time of the capturing element
and any clock skew.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - path
     - clock
     - budget
     - left of the period
   * - ``hit_*`` pin to IN register
     - ``clk``
     - 3.3 ns input delay
     - 4.766 ns of 8.316 ns
   * - OUT register to ``frame_*`` pin
     - ``clk``
     - 3.7 ns output delay
     - 4.366 ns of 8.316 ns
   * - SRAM clock to RD register
     - ``clk``
     - 6.25 ns clock to output
     - 1.816 ns of 8.316 ns
   * - ``cfg_*`` pins to and from registers
     - ``cfg_clk``
     - 12.5 ns input and output delay
     - 11.75 ns of 25.0 ns
   * - scan and test ports, and every port in ``shift``
     - both
     - 20% of the period
     -

The SRAM read leaves the least, so the RD register sits at the macro's pin
edge with no logic before it. The hit and frame budgets leave room for the
wire from the pin to a register at the north edge, but not for logic between
them. The accumulate loop must close in one cycle, which is why the lanes
arrive at ACC as a carry-save pair and the loop is one 3:2 level and a 30-bit
carry-propagate adder. The crossbar broadcast spans about 700 um, so it has
the whole XB stage. The moment-unit multipliers (up to 44 x 16 bits) are
split over M2 to M4 and are checked at placement at the slow corner.

Scan and test
=============

The design has full scan with eight chains, stitched after global
placement. No chain mixes clock domains, and no chain ends on the first stage
of a synchronizer. ``test_mode`` bypasses every reset synchronizer, and every
clock gate passes the clock while ``scan_en`` is high. The SRAMs are not
scanned. Scan flip-flops and clock gates are in the netlist from the first
placement, because they cost about 0.2 ns on each path and 11 to 13% of the
area.

Verification
============

The reference model in ``model/`` defines every bit. The testbench
(``tb/djc_top_tb.sv``) replays vectors that the model generates, from
``tests/cases/``, and compares every output in every cycle. Each run is
selected by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=workload``
     - all four lanes valid in every cycle, and the figures
       ``hits_per_cycle``, ``frames_per_crossing``, ``latency_cycles`` and
       ``latency_spread_cycles``
   * - ``+test=sparse``
     - single hits between idle cycles on every lane, sparse traffic, masks
       and quality reject
   * - ``+test=ties``
     - equal energies, empty cones, no hits, cone ids at or above
       ``NUM_CONES``
   * - ``+test=saturation``
     - saturation of m and v, E above 256, the largest sums
   * - ``+test=thresholds``
     - every threshold entry and ``PILEUP_SHIFT`` value, each pass bit
   * - ``+test=markers``
     - a single stray marker, a missing marker, a lasting slip and the
       realignment
   * - ``+test=load_mode``
     - load mode entry and exit under full traffic, table write and
       read-back, load-only writes refused in functional mode
   * - ``+test=compute_reset``
     - ``rst_n`` alone in mid-traffic and in mid-access, and an access in the
       first cycle after it ends
   * - ``+test=config_reset``
     - ``cfg_rst_n`` alone in mid-traffic and in mid-access, and an access in
       the first cycle after it ends
   * - ``+test=random``
     - random tables, settings and traffic

The limits hold ``hits_per_cycle`` at 4.0 or more, ``frames_per_crossing``
at exactly 1.0, ``latency_cycles`` at 18 or less and
``latency_spread_cycles`` at 0.

Besides sign-off, the project's own scripts check the register fanout, the
utilization and floorplan rules, the north-edge pin order, scan shift through
every chain, a four-state simulation in which no control output is unknown
after reset, and the electromigration limits on the grid currents.
