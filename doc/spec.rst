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
crossbar sums the moments of all lanes into eight cone accumulators over the
three cycles of a crossing, while the region sum collects the ET of every
accepted hit. At the end of the crossing the accumulators are copied into
snapshot banks, the three most energetic cones are ranked, and a shared
moment unit computes each one's mean time and time variance, applies the
thresholds that the pileup index selects, and packs the frame word. One frame
of three 48-bit words goes back to the link block for every crossing. A host
loads the tables through a register port on a separate 40 MHz clock.

Formats, rounding, registers and the behaviour at the ports are given in the
document "Delayed-jet timing combiner: ports and registers" (the interface
specification) and are not repeated here.

Units
=====

Each module is in its own file under ``rtl/``. ``NUM_CONES`` is set in
``rtl/djc_pkg.sv`` and is 8, the size nearest 33,000 cells at the first
synthesis (see `Sizes and margins`_). The RTL is parameterized for 8 to 14
cones, and the fanout plan below has been checked at 8 and 9.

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
     - input register, table SRAM, read register beside the macro, time
       calibration, mask and quality reject, cone id, the lane's copy of
       ``LOAD_ACTIVE``
   * - weighting pipeline
     - ``djc_weight``
     - 4
     - E*t in W1, E*t*t formed as (E*t)*t in W2, one output copy for every
       eight cones or part of eight (one at 8 cones)
   * - cone accumulator
     - ``djc_cone``
     - 8
     - cone-id match for each lane, 4-lane carry-save compression, 14, 22
       and 30-bit accumulators, snapshot bank with two compare copies of
       the energy
   * - region sum and pileup
     - ``djc_region``
     - 1
     - ET sum of accepted hits, pileup index, threshold select decode,
       per-frame copy of the index and threshold word
   * - ranking
     - ``djc_rank``
     - 1
     - pairwise energy compares, top three, three selects into a 3-entry
       hold register, one word a cycle to the moment unit
   * - moment unit
     - ``djc_moment``
     - 1
     - reciprocal table, Booth multipliers, mean and variance, saturation,
       thresholds, frame packing and the output register, one cone per
       cycle
   * - crossing control
     - ``djc_crossing``
     - 1
     - marker register, phase counter, marker checks, alignment and
       realignment, ``LOAD_ACTIVE``, per-crossing copies of the mode and
       control fields, cone clear tree
   * - register port
     - ``djc_cfg_port``
     - 1
     - four-phase handshake on ``cfg_clk``, holding registers, request
       flag, pending bit, ``cfg_ack`` and ``cfg_rdata`` registers, both reset
       synchronizers on ``cfg_clk``
   * - register file
     - ``djc_regs``
     - 1
     - control and status registers, threshold table, access sequencing,
       lane-table port, ``cfg_rst_n`` synchronizer on ``clk``
   * - delayed-jet counter
     - ``djc_jet_count``
     - 1
     - event register fed from the frame output registers, 32-bit wrapping
       counter, load on a ``JET_COUNT`` write
   * - wrappers
     - ``djc_sram_512x16``, ``djc_clock_gate``, ``djc_sync``,
       ``djc_reset_sync``
     -
     - SRAM macro, clock gate cell, two-flop synchronizer, reset
       synchronizer with ``test_mode`` bypass

Pipeline and latency
====================

The latency is 16 compute cycles, counted as the interface specification
states under "Frame timing and latency". The requirement is at most 18 and
the same for every crossing, so two stages are held in reserve for paths that
fail at placement. A stage taken from the reserve changes the latency for
every crossing at once, and the ``LATENCY`` value in ``INFO`` with it.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - stage
     - name
     - work in the cycle before the register
   * - 1
     - IN
     - hit ports and marker registered at the north edge, no logic in front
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
     - E*t, and the region sum of the four lanes
   * - 6
     - W2
     - (E*t)*t, and the running region sum
   * - 7
     - XB
     - broadcast to the cones, cone-id match, compression to a carry-save
       pair, pileup index
   * - 8
     - ACC
     - accumulate (phase 0 loads, phase 1 adds, phase 2 writes the snapshot)
   * - 9
     - R1
     - pairwise energy compares, ``NUM_CONES * (NUM_CONES - 1) / 2`` (28)
   * - 10
     - SEL
     - rank one-hots and three selects into the hold register
   * - 11
     - M1
     - reciprocal lookup, Booth recoding of E and R, S1*S1 to a carry-save
       pair, energy threshold
   * - 12
     - M2
     - S2*E - S1*S1 and S1*R to carry-save pairs with their low 15 bits
       resolved, leading-one position of E
   * - 13
     - M3
     - carry-propagate adds of D and of the mean, mean shift and
       saturation, Booth recoding of Q
   * - 14
     - M4
     - D*Q to a carry-save pair with its low 30 bits resolved, delay
       threshold
   * - 15
     - M5
     - variance add, shift by 2p, overflow
   * - 16
     - OUT
     - variance saturation and threshold, delayed-jet flag, packing, frame
       word registered at the north edge, words 1 and 2 in the next two
       cycles

The first and last flags of each crossing, its functional flag and its count
travel beside the words in register chains of their own in the crossing
control. Stage boundaries inside a unit may be moved with minimum-area
retiming, as described in the reference document "Minimum-area retiming"
(sections "The problem" and "When to use it"), as long as the stage count
stays at 16. The boundaries at IN, RD, ACC, SEL and OUT are fixed by the
ports, the macro, the accumulate loop and the hold register. The register
count that method minimises would merge the kept replicas of the fanout plan,
so those are never moved, and moved registers would need new reset values
(section "Pitfalls"), which is one more reason for the datapath registers to
have no reset.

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
holding registers, which have no reset, and sets a pending bit and a request
flag. The compute side copies the holding registers under the synchronized
request, performs the access, holds its read data and raises a done flag. On
the ``cfg_clk`` edge where the returned done is seen while the pending bit is
set, ``cfg_rdata`` is loaded and ``cfg_ack`` is set. Both are ``cfg_clk``
registers, so the port's outputs are timed against ``cfg_clk`` and keep their
hold checks.

The request flag falls when the returned done is seen, or synchronously while
the configuration side sees the compute domain in reset, and in no other
case. ``cfg_rst_n`` clears the pending bit, ``cfg_ack`` and ``cfg_rdata`` but
not the request flag. An access that was captured before ``cfg_rst_n`` is
therefore always performed, and its answer is dropped because the pending bit
is gone. A new access is captured only after the request flag has been low at
three successive ``cfg_clk`` edges. After a compute reset withdraws the
request, the compute side can still raise done for it until its synchronizer
sees the fall, and the wait makes sure that such a late done either blocks
the capture or has already gone.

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
     - stable while the request is high, copied only under the
       synchronized request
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

The paths from the holding registers, the request, done and read data
registers and the reset ports into the other domain are bounded by a maximum
delay of one ``clk`` period (8.316 ns) and never cut. A reset is never used
as an asynchronous reset in the other domain, because it would change
``cfg_ack`` inside the host's setup window or set the load bit at an
arbitrary point of a running compute cycle. The outcome of each reset alone
is given under "Resets" in the interface specification.

The crossing control applies ``CONTROL.LOAD`` two cycles late, once every
lane's copy of the load state has followed it, so that a crossing that
starts functional gets all its table lookups. The host cannot see the delay,
because the register port's latency is not fixed.

Inside the compute domain, datapath registers have no reset wherever the
outputs stay defined without one. This keeps the reset tree small at 120 MHz.
Recovery and removal are checked on every register that has a reset. The
reset synchronizer outputs are the only registers exempt from the fanout
limit.

Clock gating
============

Every gate is a ``djc_clock_gate`` (``sg13g2_slgcp_1``), whose test enable is
``scan_en``, so it passes the clock in scan shift. The netlist holds 71 of
them at 8 cones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gated registers
     - enable
   * - lane payload at IN, SRAM, RD and CAL, each lane
     - the valid flag entering the stage (at RD, a table read)
   * - weighting payload at W1 and W2, each lane
     - the accept flag entering the stage
   * - cone XB carry-save pair, each cone
     - a hit for that cone (``|match``), or ``xb_hit``, so the pair loads
       once more after the last hit and holds zeros. The compute reset sets
       ``xb_hit``, because the pair has no reset.
   * - cone accumulator, each cone
     - phase 0 (the cone's last clear leaf), or a hit for that cone
   * - cone snapshot bank, each cone
     - phase 2 at XB
   * - rank hold register, region output copy
     - the crossing's compares at R1, once per crossing
   * - moment unit, M1 to OUT
     - a word of a sent frame in the unit, or ``frame_valid``
   * - register file access copy, lane-table port, read data
     - the start of an access, a lane-table access, the end of an access
   * - threshold table, each row
     - a write to the row
   * - ``JET_COUNT``
     - a counted word (the event register) or a write

The lane valid and accept flags are never gated, so they clear in idle
cycles. The SRAM read enable comes from the ungated valid. The moment unit's
enable includes ``frame_valid`` so that the output register loads zeros after
the last word.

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
buffers, inverters and delay cells alone. Every broadcast that would exceed
it is split in the RTL rather than left to the repairer. The table gives the
design as built at 8 cones.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - register
     - load without the plan
     - as built
   * - cone clear
     - the phase-0 clear selects 66 accumulator bits in each cone
     - a register tree from the crossing's W1 flag, kept trunks at W2 with
       at most 16 leaves each (two trunks for the 32 leaves at 8 cones),
       and four kept leaves per cone at XB, each clearing about 17 feedback
       bits (the fourth also enables the accumulator clock gate)
   * - region clear
     - shared with the cone clear
     - a kept register of its own
   * - lane cone id
     - a registered one-hot bit would gate all 54 moment bits of its cone
     - each lane sends its 4-bit id, one sink a bit in each cone, and each
       cone decodes its own match
   * - t in W2
     - every bit of t selects a row of all 18 bits of E*t
     - t kept in two copies at W1, one for the low 8 bits of E*t and one
       for the high 10
   * - W2 outputs
     - one copy per lane would reach every cone
     - one kept copy for every eight cones or part of eight, so one at 8
       cones (two from 9 cones on)
   * - energy snapshot
     - every pairwise compare and the rank selects
     - a main copy for the rank selects and two kept copies for the
       compares, each serving the compares with cones of one parity
   * - hold-register entry select
     - about 70 mux inputs for each of three entries
     - four kept data copies, each selecting 18 bits of the word, and one
       control copy for valid, start and rank
   * - pileup index
     - a 16:1 mux tree gives bit 0 up to 256 selects
     - a registered 4-bit index at XB, decoded by gates in two 2-to-4
       halves, so each index bit drives four gates, and each decoder output
       (a gate) selects its 32-bit row
   * - ``PILEUP_SHIFT``
     - a 4-bit shift amount steering a 16-way window of the region sum
     - the crossing's copy decoded into a registered one-hot (16 bits), each
       bit driving five gates
   * - lane ``LOAD_ACTIVE`` copy
     - one bit would steer 48 SRAM input selects
     - one kept copy for each lane
   * - configuration write data
     - the threshold rows, the control registers and four SRAMs
     - a register copy for the control registers and threshold rows, and a
       lane-table port register (write flag, index, data) for the SRAMs
   * - Booth selects in the moment unit
     - each select of E, R and Q drives a row of 23 to 45 partial-product
       bits
     - every select registered in kept copies, E and R at M1 (two or three
       copies each) and Q at M3 (three copies each), sized to stay within
       the limit with the scan input
   * - S1 in the moment unit
     - S1*S1 and S1*R on every bit
     - S1*S1 is formed in M1 from the hold register's word, so S1 is
       registered once, for S1*R

Synthesis keeps the replicas through their ``(* keep *)`` attribute. A keep
on a wire alone did not stop Yosys from merging equal registers, so the
synthesis script also puts the attribute on every cell that drives a kept
wire. The synthesis report at 8 cones counts 889 kept registers. The register
fanout script (``scripts/check_fanout.tcl``) checks the placed and repaired
database, as listed under `Verification`_.

Floorplan
=========

The outline is a 2:1 rectangle whose long north edge faces the link block.

* The four SRAMs sit at the north corners in pairs, lanes 0 and 1 at the
  north-west and lanes 2 and 3 at the north-east, with lanes 0 and 3 at the
  outer corners. Each macro is flush with the core edge, with its pin edge
  facing south into the core. Each pair has a 20 um blocked gap between its
  macros and a placement halo of 20 um.
* The hit and frame pins fill the north edge between the pairs, in the order
  and at the positions of the interface specification.
* Each lane's input, read and weighting logic sits below its SRAM. The cones
  fill the centre. The ranking, the moment unit and the output registers sit
  in the north centre, under the frame pins.
* The read registers (RD) are placed by the flow before global placement, in
  the first two rows below their macro's halo, each under the ``A_DOUT`` pin
  that drives it. Neighbouring bits alternate between the two rows, because
  the pins are closer together than a scan flip-flop is wide. An ``A_DOUT``
  pin may drive at most 64 fF. When the placer chose their positions, the
  first routed database had five pins over that limit (worst 73.04 fF at the
  slow corner).
* The register port, clocks, resets and scan pins are on the south edge, with
  the configuration-side logic behind them. ``clk`` enters the tree from the
  south.
* Every SRAM input has an antenna diode (``antennanp``) or, where it is
  tied, its own tie cell in the rows below its macro's halo, within 45 um of
  the pin, and every gate that an ``A_DOUT`` pin drives (the read registers)
  has a diode beside it, within 12 um of its input. The route stage puts
  them there before global routing, holding the read registers in place,
  and each later stage that adds a cell on such a net adds its diode
  (``flow/diodes.tcl``). The SRAMs' abstracts give their pins antenna
  areas far from the layout's, so the router's antenna check cannot judge
  these nets; ``make check-antenna-gds`` measures them on the final GDS
  (section "Antennas").

Signals route no higher than Metal5. The SRAMs block Metal1 to Metal4 over
their whole area, so the north pins lie only between the pairs, and no route
from them has to cross a macro.

The power grid uses Metal1 rails and vertical TopMetal1 straps, 2.2 um wide
and 75.6 um apart for each net, which are also the block's supply pins. Each
Metal1 rail reaches every TopMetal1 strap of its net through a via stack.
Metal5 straps every 30.24 um run only across the macros, where they join the
macros' Metal4 supply pins to the TopMetal1 straps. TopMetal2 is left to the
chip.

The chip feeds the block from TopMetal2 straps that run east to west every
50 um, alternating ``VSS`` and ``VDD``, so each rail is fed every 100 um. The
IR-drop analysis feeds the grid where such a strap crosses a TopMetal1 strap
of its own net. The static drops of the block and the chip add at the cells,
so the requirement of 3% per rail is split in two equal shares. The block's
analysis measures only the drop inside the block, from those feed points,
and holds it to 1.5% per rail. The chip's grid, from its supply pads to the
feed points, must keep its own drop within the other 1.5%. The grid currents
are held to the technology LEF's DC current densities.

The clock tree has at most 8 loads on any net, leaves and trunk alike. The
tree builder leaves out the buffers of upper levels that are short, so a net
that it leaves with more loads is split by the flow into groups of 8 with a
buffer of the same cell each. Registers on port paths stay
within 500 ps of the mean arrival. The SRAM clock pins may be clocked earlier
than the registers around them, where the timing reports show that this
helps the read path and the macro input hold.

Antennas
========

The kit's antenna rule holds the metal area on each layer and below, over
the gate area that it joins, to 200 where no diode is joined. Sign-off's
antenna check and the router's ``check_antennas`` judge each net from the
abstracts: the standard cells' LEF gives their gate and diffusion areas,
but the SRAM abstract gives each pin a gate and metal area far from its
layout's. An SRAM input's own Metal2 wire, inside the macro, gives its
gates a ratio of up to 122 (run q9).

The flow therefore puts a diode beside every SRAM input, or its own tie
cell where the input is tied, and beside every gate that an SRAM output
drives (section "Floorplan"), so that the router joins each of those gates
to a diffusion on Metal1 or Metal2 near the pin.

``make check-antenna-gds`` (``scripts/check_antenna_gds.py``, in the final
checks) measures the final GDS, with the macros' gates and wires merged,
with a copy of the kit's KLayout antenna deck made at run time. Where the
kit's deck takes a gate as protected by any diffusion on its net, however
high the metal that joins it, the copy counts each layer's metal until a
diffusion of more than 0.16 um2 is joined on that layer or below. The check
lists each gate over 200, and fails on one over 220 or on any marker of the
deck's other rules. ``make antenna-fault`` (in CI) shows it failing on a
small layout with one gate at a ratio of 461.5. Release 1.8's layout has no
gate over 200 (run c18); release 1.7's had four, two inside each of the
lane 0 and lane 1 SRAMs, at 258.3 and 232.3 (run q8).

Sizes and margins
=================

The outline was derived at RTL freeze from the synthesized netlist with
scan, by the formulas below. The estimates are the plan's, made before any
synthesis. The measured column is read from the synthesis and floorplan
reports of release 1.0 at 8 cones. Logic cells are the standard cells
less buffers, tie cells and inverters that only feed other inverters.

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - quantity
     - formula
     - estimate
     - measured
   * - logic cells N
     - from synthesis
     - 33,000
     - 33,174
   * - flip-flops F
     - from synthesis
     - about 6,000
     - 5,214
   * - standard-cell area A_std
     - F x 63.5 um2 + (N - F) x a
     - about 650,000 um2
     - 616,422 um2 (a = 10.2 um2)
   * - macro area A_mac
     - 4 x 236.8 x 191.34 um
     - 181,237 um2
     - 181,237 um2
   * - core area A_core
     - (A_std + A_mac) / 0.53
     - about 1.57 mm2
     - 1,505,017 um2
   * - core height h
     - solves (2h + 2m) x h = A_core, core margin m = 20 um
     - about 876 um
     - 857.5 um
   * - die (outline)
     - (2h + 4m) x (h + 2m), height rounded up to 1.68 um, exactly 2:1
     - about 1,831 x 916 um
     - 1,797.60 x 898.80 um
   * - core as placed
     - die less the margin m, each edge moved inward onto the 0.48 um site
       and 3.78 um row grid
     -
     - (20.16, 22.68) to (1,777.44, 876.96) um, 1,501,209 um2, 226 rows
   * - utilization
     - (A_std + A_mac) / core as placed
     - 53%
     - 53.1% at the floorplan, 58.9% after placement (43,391 standard
       cells, run p8)

The flip-flop area is that of ``sg13g2_sdfrbpq_1`` (63.5 um2), which the
floorplan script also counts for plain flip-flops, because scan replacement
follows the floorplan. The mean a of the other cells lies between
``sg13g2_nand2_1`` (7.3 um2) and ``sg13g2_xor2_1`` (14.5 um2). SG13G2 has no
full-adder cell, so the adders are built from XOR2 gates, which pulls the
mean up. The die height is rounded to 1.68 um so that both die edges fall on
the 0.48 um and 0.42 um routing track grids.

The locked limits hold the outline as a goal on ``die_area_um2`` of at most
1,650,000 um2: the 2:1 die that 53% starting utilization gives at 8 cones in
the first synthesis (about 1,798 x 899 um), with about 2% for the netlist's
growth. The die of 1,797.60 x 898.80 um covers 1,615,682.88 um2, 2.1% below
the goal.

The floorplan script now keeps that outline and no longer sizes a new one,
because the chip's floorplan takes the block's abstract as it is. Release
1.2's netlist, with the delayed-jet counter, has 33,360 logic cells, 5,247
flip-flops and 620,273 um2 of standard cells with scan. The formulas would
give a die of 1,800.96 x 900.48 um for it, and in the fixed outline its
starting utilization is 53.4% (run r7). The floorplan check holds the
starting utilization within one point of 53%.

``NUM_CONES`` was set at the first synthesis. The counts below are the
run record "NUM_CONES sweep at the first synthesis" (runs s1 to s4), made
with the flow's synthesis script and counted in the same way.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``NUM_CONES``
     - logic cells
     - against 33,000
     - flip-flops
     - die from 53%
   * - 8
     - 33,219
     - +0.7%
     - 5,214
     - 1,797.6 x 898.8 um
   * - 9
     - 35,203
     - +6.7%
     - 5,476
     - 1,834.6 x 917.3 um
   * - 10
     - 37,152
     - +12.6%
     - 5,761
     - 1,871.5 x 935.8 um
   * - 12
     - 41,704
     - +26.4%
     - 6,334
     - 1,948.8 x 974.4 um

Each cone adds about 1,950 to 2,300 logic cells, against the plan's estimate
of about 2,000 for a cone with its share of the ranking. ``NUM_CONES`` is 8,
the count nearest 33,000 cells and the smallest that the requirements accept.
No cone id then reaches 8, so the top bit of the cone id (``frame_data[3]``)
is always 0. Sign-off's structure check accepts this constant output because
it is listed in the sign-off configuration with that reason. The cone count
is never raised only to avoid a constant output. The current RTL at 8 cones
synthesizes to 33,174 logic cells and 5,214 flip-flops, within 0.2% of the
sweep's count, and the die above is sized from it.

The north edge sets a second lower bound on the die width. The 183 pins span
182 x 4.0 = 728 um around the centre line. Each side also needs the core
margin m, two macros of 236.8 um, the gap g between them and the 20 um halo,
so the die must be at least 728 + 2 x (m + 473.6 + g + 20) um wide. With m and
g at 20 um that is 1,795.2 um, which leaves 2.4 um at the measured width. If
the cell area shrinks further, this bound sets the width and the utilization
falls below 53%.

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

The SRAM read leaves the least, so the RD register sits under its data pin
(see `Floorplan`_) with no logic before it. The hit and frame budgets leave
room for the wire from the pin to a register at the north edge, but not for
logic between them. The accumulate loop must close in one cycle, which is
why the lanes arrive at ACC as a carry-save pair and the loop is one 3:2
level and a 30-bit carry-propagate adder. The crossbar broadcast spans about 700 um, so it has
the whole XB stage. The moment-unit products (up to 44 x 16 bits) are reduced
to carry-save form in M1, M2 and M4 and resolved in the stage after, and are
checked at placement at the slow corner.

Scan and test
=============

The design has full scan with eight chains, stitched after global
placement. Chains 0 to 6 hold the ``clk`` flip-flops in vertical strips of
equal count, and chain 7 holds the ``cfg_clk`` flip-flops. No chain mixes
clock domains, and no chain ends on the first stage of a synchronizer.
``test_mode`` bypasses every reset synchronizer, and every clock gate passes
the clock while ``scan_en`` is high. The SRAMs are not scanned. Scan
flip-flops and clock gates are in the netlist from the first placement,
because they cost about 0.2 ns on each path and 11 to 13% of the area. The
spare flip-flops (see the integration notes) are on the chains of their
clock domain. The integration notes (section "Scan") give the chain
lengths of the current release.

The shift mode (``constraints/shift.sdc``) runs both clocks at 20 MHz as
related clocks and holds only ``test_mode`` at 1. ``scan_en`` is free and has
the scan ports' budget of 20% of the period, so the mode times shift, the
shift entry and exit, and the capture one period after the last shift edge.
Setup, hold and the clock gates' checks must be met in it at both corners,
from ``scan_en`` to every ``SCE`` pin, on the functional paths and on the
crossings. The timer takes a clock gate whose ``GATE`` pin is tied low for
closed whatever ``SCE`` holds, so the mode opens the spare gates by case
analysis on their ``GATE`` pins, as ``scan_en`` does during the shift.

Verification
============

The reference model in ``model/`` defines every bit. Its unit tests
(``model/test_djc_model.py``, 36 tests) check the table ends, the reciprocal
never falling below 1/E, the exact single-hit results, the error bounds that
the interface specification states, and the register and crossing rules.

Testbench runs
--------------

The testbench (``tb/djc_top_tb.sv``) replays vectors that the model
generates (``tests/cases/generate.py`` and its output in ``tests/cases/``).
Each run is selected by a plusarg. Sign-off allows twelve bench entries, so
``jet_count`` follows ``withdrawn`` and ``datapath`` follows ``ties`` in one
simulation each, after both resets (``+next``). The fourteen runs together
simulate in under a second (``rtl_simulation_s`` 0.61 in run s7). The lane
SRAMs are simulated by the bench's own model
(``tb/models/``), which reads and writes as the kit's model does and raises
an error when an enable, write, read or address pin changes away from a
rising ``A_CLK`` edge while the macro is enabled.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=workload``
     - all four lanes valid in every cycle for at least 300 crossings, and
       the figures ``hits_per_cycle``, ``frames_per_crossing``,
       ``latency_cycles`` and ``latency_spread_cycles``
   * - ``+test=sparse``
     - hits ahead of the first marker, single hits between idle crossings on
       every lane, masked entries, rejected quality bits, sparse traffic
   * - ``+test=ties +next=datapath``
     - no hits, ties of two to four cones, empty cones ranked by id, cone
       ids at or above ``NUM_CONES``, zero-energy hits. The run
       ``datapath`` follows in the same simulation, after both resets. It
       writes, reads back and hits lane-table entries whose indices differ
       in one address bit, and puts cones on the three limits of every
       threshold entry and one unit above the energy limit. It ties every
       pair of cones and then sets each pair one unit apart, and sends four
       hits to one cone in a cycle so that every column of the lane
       compressors sees each input combination. Its last cones show every
       bit value of the carry-save pair of D that can change a reported
       variance.
   * - ``+test=saturation``
     - the largest sums, saturation of m and v, E above 256, times near the
       clamps, cones chosen to reach the partial products of D*Q
   * - ``+test=thresholds``
     - every threshold entry at every ``PILEUP_SHIFT`` value, each pass bit
   * - ``+test=markers``
     - stray markers in phases 1 and 2, a missing marker, strays in
       different phases that must not realign, lasting slips by one and two
       cycles, a slip back
   * - ``+test=load_mode``
     - a load-only write refused under traffic, load mode entry and exit
       under full traffic, table writes and read-back, back-to-back entry
       and exit
   * - ``+test=compute_reset``
     - ``rst_n`` alone in mid-traffic, during a frame and with ``cfg_ack``
       high, writes and reads held through a reset, a short pulse, a
       request raised as the reset ends, an access in the first cycle after
       it, and ``rst_n`` asserted in every 32nd of the ``clk`` period with
       hits at the macros after a table write, and table writes cut at 16
       delays
   * - ``+test=config_reset``
     - ``cfg_rst_n`` alone in mid-traffic and at each point of the
       handshake, a load-only write waiting for ``LOAD_ACTIVE``, a
       lane-table read handed over just before the reset, an access in the
       first cycle after it, and ``cfg_rst_n`` driven from the vectors so
       that the last crossing with a frame is known exactly
   * - ``+test=random``
     - random tables, settings and traffic, reloaded twice
   * - ``+test=withdrawn +next=jet_count``
     - register requests lowered before and after their capture edge, and a
       new request raised before the old answer ends; then, after both
       resets, ``JET_COUNT`` under full four-lane traffic: reads in
       mid-count, writes and reads with a delayed-jet word at P-2 and P-3,
       presets near 0xFFFFFFFF and reads across the wrap, each reset alone
       in mid-count with a write held through ``cfg_rst_n``, and an access
       in the first cycle after each reset
   * - ``+test=test_mode``
     - ``test_mode`` at 1, with ``rst_n`` and ``cfg_rst_n`` acting on the
       registers directly, their release timing, the ``cfg_ack`` edges after
       each reset, a CONTROL write cut by a short ``cfg_rst_n``, and
       lane-table reads restarted by a ``rst_n`` pulse that only the compute
       side sees

Every run makes these checks:

* The frame outputs are compared with the model's expectation in every
  ``clk`` cycle, and the register port outputs are checked in every
  ``cfg_clk`` cycle as below. Around a change of ``LOAD`` the model cannot
  know in which crossing the change lands, so there a frame may be present
  or absent, but the switch must happen once and in the right direction.
* Read data are compared with the model. Where the order of two events is
  open, either of the two stated values is accepted.
* The handshake is checked in every ``cfg_clk`` cycle. ``cfg_rdata`` is 0
  while ``cfg_ack`` is low and does not change while it is high, and
  ``cfg_ack`` never rises without a request, never falls while ``cfg_req``
  is high (except within three edges of a reset), is low during
  ``cfg_rst_n`` and is low from the fourth ``cfg_clk`` cycle of a compute
  reset.
* For each access that the vectors time, the bench predicts the
  ``cfg_clk`` edge at which ``cfg_ack`` rises from the handshake timing of
  the interface specification, also across a reset of either domain alone.
  Where an edge coincides with an event of the other clock, both edges are
  accepted. Where the bench cannot follow a compute reset (both resets at
  once, or an answer in its first edges), it times accesses again from the
  first answer 250 ns after ``rst_n`` rises.
* Each output changes only at a rising edge of its own clock, or when its
  own domain's reset is asserted.
* The frame outputs are 0 at once when ``rst_n`` falls, and ``cfg_ack`` and
  ``cfg_rdata`` are 0 at once when ``cfg_rst_n`` falls.

``compute_reset`` also fails unless it has asserted ``rst_n`` away from both
clocks' edges once during a frame and once with ``cfg_ack`` high, in every
eighth of the ``clk`` period, and at least 16 times with hits at the macros
after a table write. The limits
hold ``hits_per_cycle`` at 4.0 or more, ``frames_per_crossing`` at exactly
1.0, ``latency_cycles`` at 18 or less and ``latency_spread_cycles`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result on the current RTL at 8 cones
   * - ``signoff run signoff/djc_top.toml --only
       lock,design,bench,coverage,mutants``, as in CI
     - every bench run passes, ``hits_per_cycle`` 4.0,
       ``frames_per_crossing`` 1.0, ``latency_cycles`` 16,
       ``latency_spread_cycles`` 0. 30 of 30 mutants caught over all
       modules and 20 of 20 in control logic, 99.7% of lines and 99.5% of
       branches covered (run c17); the one line not reached is under
       "Weaknesses and open points".
   * - ``--only mutants`` with ``--seed 2`` to ``--seed 10`` (run m4)
     - 27 to 30 of 30 over all modules and 18 to 19 of 20 in control
       logic. The survivors of seeds 2 to 7 are each caught by a test or
       proved in ``make proofs``, except those listed below. Seeds 8 to 10
       were drawn once and are recorded as they came out (run record
       "Release 1.2: bench and rebuild").

Project scripts
---------------

The project's own scripts cover what ``signoff`` does not measure. Each fails
on a missing tool, file or report section. ``make checks`` runs the floorplan,
fanout, spare and scan shift checks on the current placed database, and the
four-state and power-up simulations on the RTL. ``make signoff`` runs the
sign-off command and then ``make final-checks``, which repeats them with the
fanout, spare and scan shift checks on the final layout, and adds the grid
current check, the view check and the clock figures. Sign-off's fault check
damages copies of the database and the views with the scripts in
``tests/faults/`` (merged replicas, a turned macro, two swapped north pins, a
moved abstract pin, a widened abstract obstruction and a shifted timing arc)
and requires the fanout, floorplan, pin order, abstract and view checks to
fail on them. The README's table "Targets and results" gives each script's
figures on the current release, with the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - covers
   * - ``scripts/check_fanout.tcl``
     - sinks of every register output through buffers, inverters and delay
       cells, against the limit of 24, with the reset synchronizers listed
       apart; on the placed database in CI and ``make checks``, and on the
       final database in ``make final-checks``
   * - ``scripts/check_floorplan.tcl``
     - utilization setting and value at the floorplan, 2:1 outline, macro
       orientation, corners and order, keep-outs and cells inside them,
       north-edge pin order and positions, pin sides, top routing layer,
       every flip-flop a scan flip-flop, eight chains of one domain each,
       chain ends, flip-flops off the chains
   * - ``scripts/fourstate.sh``
     - an Icarus simulation of the RTL with the kit's SRAM and clock gate
       models from an all-unknown start, with table loading, traffic, a
       stray marker and a pulse of each reset, in which no control output
       (``frame_valid``, ``frame_start``, ``cfg_ack``, ``scan_out``) is
       unknown after reset and no data output is unknown while valid
   * - ``scripts/power_up.sh``
     - an Icarus simulation of the RTL (``tb/djc_power_up_tb.sv``) that
       starts the register port's unreset request flag, compute-reset
       copies and holding registers as a pending write (to
       ``QUALITY_REJECT`` with either first copy, and to ``CONTROL`` with
       bit 1), holds both resets for three cycles of their own clock, and
       reads every register back against its reset value with no
       ``cfg_ack`` outside the host's reads
   * - ``scripts/scan_shift/run.sh``
     - the netlist simulated in Verilator, a pattern shifted through all
       eight chains at 20 MHz, each chain's measured length compared with
       the database, no inversion and one clock per chain
   * - ``scripts/check_em.tcl``
     - every grid segment current of sign-off's IR-drop analysis against
       the technology LEF's ``DCCURRENTDENSITY``, each wire taken at the
       narrowest width of its rail on that layer and each via at the fewest
       cuts of its rail on that cut layer, so no limit is larger than the
       real one
   * - ``scripts/pin_order_file.tcl``
     - the north-edge pin order file of the hand-off, read from the final
       layout, with every pin checked against the order, the 4.0 um pitch,
       the north edge and Metal4
   * - ``scripts/power_sources.tcl``
     - the IR-drop feed points, generated from the floorplan where the
       chip's TopMetal2 straps (every 50 um, alternating ``VSS`` and
       ``VDD``, so 100 um for each rail) cross the block's TopMetal1 straps
       of the same net, written to ``signoff/djc_top.power.toml``
   * - ``scripts/check_views.tcl``
     - the hand-off abstract's pins, sides, layers, order and obstructions
       against the final layout, and the slow and fast timing models, each
       in a chip-level context with the specified port budgets, against the
       block's flat timing at that corner, per port group, within 20 ps
   * - ``flow/abstract.tcl``
     - every obstruction of the written abstract against the area that
       release 1.0's abstract reserves (x from 20.16 to 1778.065 um, the
       full height, on every layer), then that area in its place
   * - ``scripts/clock_figures.tcl``
     - insertion delay and skew of the ``clk`` and ``cfg_clk`` trees at the
       slow and fast corners, registers, spare flip-flops and SRAM clock
       pins apart, failing above 0.25 ns of ``clk`` skew or on a spare
       flip-flop outside its clock's register range widened by 0.1 ns

The design is one flat level, so no flat timing script across a hierarchy is
needed.

Equivalence proofs
------------------

Some mutants of the sign-off draws change state that no port can see, so no
bench test can catch them, and the same holds for a clock gate that only saves
power. For these, ``make proofs`` proves that the mutated RTL, or the RTL
with a gate's enable tied to 1, gives the same outputs as the RTL under every
input sequence. It is not part of CI. The files in ``formal/`` take 16 to
30 minutes on one core, most of it in ``regs_threshold_gate``, and the two
drivers below about 20 minutes more. Each file in ``formal/`` applies one
mutant with ``sed`` to a copy of the RTL under
``build/formal/``, builds a miter of the two copies with Yosys and proves it
with ABC's PDR through SymbiYosys (``formal/run.sh NAME`` runs one file). An
entry passes only when PDR ends in a proof. A counterexample, an undecided
result, a tool error or the time limit of 30 minutes fails the target. The
entries of ``PROOF_COUNTEREXAMPLES`` apply changes that the ports do see, and
every task in them must end in a counterexample:

* ``crossing_phase_stuck``: ``last_phase`` stuck at 3'b111.
* ``cone_xb_gate_faults``: ``xb_hit`` reset to 0, against the RTL and against
  itself, and the XB pair gated by ``|match`` alone.
* ``jet_count_gate_faults``: the counter's gate without its write term, and
  without its event term.

The proof model is built as follows:

* Every flip-flop, latch and asynchronous reset is put on one global time
  step (``clk2fflogic``). ``clk``, ``cfg_clk`` and the resets are free inputs,
  so any input can change at any time relative to the clock edges.
* The kit's clock gate ``sg13g2_slgcp_1`` is modelled by its function in
  ``formal/sg13g2_slgcp_1.v``: a latch that is open while CLK is low holds
  GATE | SCE, and GCLK is CLK AND the latch.
* Both copies start from one arbitrary state with ``rst_n`` low. Logic that
  is the same in both copies and does not depend on the mutant is merged,
  and every other flip-flop is paired by name and assumed equal in the first
  step. A flip-flop whose reset the mutant removes, or whose reset value it
  changes, starts free in the mutant, and the clock-gate latches start free
  in both copies. Pairing two different reset values would contradict the
  reset in the first step and prove the miter vacuously.
* The cone proofs (option ``-unreset free`` of ``formal/equivalence.tcl``)
  leave every flip-flop that has no reset free and independent in each
  copy: the XB pair, the accumulator, the snapshot bank and the compare
  copies. Neither copy can then rely on a power-up value, so a gated
  register that keeps one gives a difference. The cone scope shows the
  snapshot bank from its first write and 0 before it, because the bank
  holds its power-up value until then in the block as well, and the ranking
  passes it on only at ``select_load``, which follows a snapshot. Before
  PDR, ABC retimes these miters and merges the registers that induction
  proves equal (``dretime``, ``scorr``, ``dc2``). PDR alone took up to 23
  minutes for one task. The files that must fail run PDR alone.
* ``test_mode`` and ``scan_en`` are 0, as in functional use, and the raw
  reset enters through ``djc_reset_sync``, so the logic under proof leaves
  reset as it does in the block.
* The lane SRAM macros are cut out. Both copies read one macro, and every
  macro pin of the two copies is compared.

A proof of a part of the block holds for the block, because the rest of the
design is the same in both copies. Where a proof assumes something of its
inputs, another proof in the table shows it. Each scope that holds the
moment unit drives its ``jet_mask`` from a free input of the scope, which
both copies of a miter share, so the proof covers the mask set and clear and
every change of it between words.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - proof
     - mutants
     - what is proved
   * - ``crossing_last_read``
     - 101 of seed 7
     - ``djc_crossing`` behind its reset synchronizer, every output
   * - ``lane_cal_accept``
     - 96 of seed 2, 103 of seed 5
     - one lane (task per lane 1 and 2) with the region sum: every lane and
       region output, and ``cal_accept`` whenever the synchronized reset is
       high
   * - ``weight_reset_accept``
     - 96 of seed 2, 103 of seed 5
     - two ``djc_weight`` copies whose ``cal_accept`` differs only while the
       synchronized reset is low: every output, equal ``w1_accept``, and
       equal W1 registers whenever ``w1_accept`` is high
   * - ``crossing_clear_rules``
     - (lemma)
     - every cone's four clear leaves are equal, no snapshot comes before
       the first clear since power-up unless with it, and neither is raised
       while the synchronized reset is low
   * - ``cone_acc_enable``
     - 90 of seed 3, 95 and 104 of seed 6, 98 of seed 4
     - ``djc_cone`` of the mutated cone, every output, under the clear rules,
       from reset with every unreset register free
   * - ``cone_xb_enable``
     - XB pair gate
     - ``djc_cone`` against the same cone with its pair clocked on every edge,
       cones 0 and 7, as above
   * - ``jet_count_enable``
     - ``JET_COUNT`` gate
     - ``djc_jet_count`` against the same counter clocked on every edge,
       ``count`` from reset
   * - ``regs_threshold_gate``
     - 6 of seed 6
     - ``djc_regs``, ``djc_crossing`` and ``djc_region``: every output, and
       the region threshold whenever ``frame_functional`` is high
   * - ``moment_threshold``
     - 6 of seed 6
     - two ``djc_moment`` copies whose threshold differs only while
       ``in_valid`` is low, with one ``jet_mask`` input: equal frame outputs

The lane mutants make ``cal_accept`` load at a ``clk`` edge that coincides
with the fall of ``rst_n``. The weighting pipeline then loads its W1
registers in one copy only, and the region adds one word that the reset
discards. The weight proof compares every output of ``djc_weight``,
``moment2`` included. With a 26-bit E*t^2 multiplier in each copy, PDR
stalls, so the proof keeps only the gold copy's. The gate copy's product is
driven from a free input of the scope (option ``-drive`` of
``formal/equivalence.tcl``), which is assumed equal to the gold copy's
product whenever the two copies' ``w1_moment1`` and ``w1_time`` registers
are equal, and is left free otherwise. Both copies form the product from these
registers with the same logic, so the RTL meets the assumption at every
step, not only when the W2 clock gate loads, and the free input only adds
behaviour.

The threshold mutant clocks row 0 of the threshold table on the falling edge
of ``clk``, half a cycle early. A threshold write needs ``LOAD_ACTIVE``, so no
functional frame reads the row then. The moment proof cuts the mean and
variance registers (``mean_m3``, ``variance_window_m5``,
``variance_overflow_m5``), which are shared by the two copies, and leaves them
free, which only adds behaviour.

The cone mutants set the accumulator's clock enable to 1. The accumulator
then adds a zero carry-save pair where it would hold. In the same way, a pair
clocked on every edge loads zeros in the cycles where the gated pair holds
the zeros of its last load. Both proofs rest on the compute reset setting
``xb_hit``: the pair then loads on every edge while ``rst_n`` is low, and the
first clear, which cannot come during reset, finds no power-up value in it
(R23 in the design review). With ``xb_hit`` reset to 0,
``cone_xb_gate_faults`` finds that case against the RTL, and against the
mutant itself, where only the independent start of the two pairs tells the
copies apart.

Two more drivers run from ``make proofs``, each with its own notes in its
folder:

* ``formal/ports/run.sh`` works in SymbiYosys's multiclock mode, with the
  resets free to change between any two edges and ``test_mode`` a free
  constant. It proves that no ``cfg_clk`` edge samples ``pending`` and
  ``done_synced`` high with ``compute_ready`` low, so forcing
  ``compute_ready`` to 1 in ``ack_set`` (mutant 108 of seed 3) never changes
  ``cfg_ack`` or ``cfg_rdata``. The proof assumes what the specified clocks
  give: at most four ``clk`` edges between two ``cfg_clk`` edges. With free
  clocks the claim is proved as well, because the compute side takes no
  request after ``rst_n`` until it has sampled the request flag low, and
  ``compute_ready`` stuck at 1 in ``ack_clear`` gives a counterexample, as
  it should. For ``shift_lookup``
  loaded on the other phase (mutant 98 of seed 5) it proves the parts, and
  their composition is argued.
* ``formal/moment/run.sh`` turns the moment unit's data registers into wires,
  after a structure check that they form a balanced five-stage pipeline
  with no enable or feedback, in which ``jet_mask`` enters the frame word at
  bit 39 alone, and a proof that every word that reaches
  ``frame_data`` came from a valid input, and compares the frame word of the
  two copies as a function of the unit's inputs. It proves mutant 25 of seed
  5 with no assumption. Mutants 25 of seed 6 and 16 of seed 7 hold only if
  S1 <= 255 E at the unit's input, which follows from times of at most 255.
  The driver proves that bound from reset in steps through the weighting,
  the accumulators, the snapshot and the ranking, but three register steps
  (crossbar pair, accumulator, snapshot) time out, so the driver fails and
  those two mutants stay survivors.

Weaknesses and open points
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - status
   * - mutant 3 of seed 2: ``crossing.last_phase`` never reset
     - The register matters only while the phase counter is not aligned,
       when no crossing is functional, and alignment loads it with the
       same value in both designs (run record "Mutants at eight cones").
       It has no proof. The crossing control alone is not equivalent,
       because its clear, snapshot and select strobes run on another phase
       until the first marker after a reset (run record "Equivalence
       proofs of mutants").
   * - mutant 98 of seed 5 (93 of seed 9, 104 of seed 10):
       ``shift_lookup`` loaded on the other phase
     - The copies are proved equal wherever a frame uses them, and the
       moment unit is proved to take the pileup fields only from their own
       word (``formal/ports``). The step that joins the two proofs is
       argued, so the mutant stays a survivor.
   * - mutants 25 of seed 6 and 16 of seed 7: ``at_most_m2`` terms
     - Proved only under the bound S1 <= 255 E at the moment unit's input.
       Three steps of the bound's proof time out, so ``make proofs`` fails
       on ``formal/moment/run.sh``.
   * - survivors of seeds 8 to 10
     - Seven mutants, recorded and not answered: ``w1_accept`` never reset,
       ``first_crossbar`` inverted, a bit of the region overflow window, a
       term of the variance rows, a cone's ``moment2`` input bit,
       ``THRESHOLD[12]``'s row never reset, and ``first_read`` in the load
       of ``shift_calibrate``, besides the ``shift_lookup`` mutant above,
       drawn twice.
   * - cone accumulator placement
     - The placer spreads each cone's accumulator over about 900 um in
       bit slices, because the lanes' broadcast and the rank unit's
       selects join equal bits of all cones. The carry chain of the 30-bit
       ``E*t*t`` sum then crosses the block. In release 1.8 it is the worst
       setup path again: from ``crossing.clear_leaf[2]`` into
       ``g_cone[0].accumulator.sum_t2[29]``, the sum's output register,
       with 0.241 ns to spare (run c18).
   * - register fanout
     - 23 on release 1.8's placed and final layouts, against the limit of 24
       (run c18). The check counts an antenna diode like any input pin, and
       routing may add one to a net of 23 sinks, as it did in release 1.7
       (24 on its final layout), so the final layout keeps one sink of
       margin at most.
   * - the lost-request branch of ``djc_regs``
     - A request flag can fall while the compute side is busy with it in
       test mode, after a ``rst_n`` pulse that the configuration side sees,
       and also outside test mode, for a lane-table access captured at the
       second ``cfg_clk`` edge after a short ``rst_n`` falls. No bench run
       makes either case, so the branch that notes the lost request is the
       one line and branch that coverage leaves unreached (run c17).
   * - antennas at the SRAM pins
     - The GDS antenna check (section "Antennas") reads no gate over 200 on
       release 1.8's layout, but it reports no margin below 200, and it names
       each marker by its instance, not its net. The SRAM's own wire gives an
       input's gates up to 122 (run q9). The diodes at the SRAM pins pushed
       66 spare cells of 10 groups aside, by up to 47.48 um (run c18).
   * - test-mode power-up
     - In test mode the compute side takes the request flag as it stands
       after ``rst_n``, so after a power-up in test mode the port's unreset
       state can start an access that no host made, until the scan tester
       has set it by shift.

Delayed-jet counter
===================

``JET_COUNT`` at 0x0008 counts the frame words sent with ``delayed_jet`` set,
so that the trigger system can watch each chip's rate of delayed-jet flags
without reading every frame at the link block. Its read and write rules, its
wrap and its behaviour under each reset are given in the interface
specification (section "Delayed-jet count").

The counter is a module of its own, ``djc_jet_count``, under ``djc_regs``.
An event register takes ``frame_valid`` and ``frame_data[39]`` from the frame
output registers, so the counter counts exactly the words sent, and the
32-bit counter adds the event one edge later. A write loads the written
value and the event of the same edge is added to it. The counter is clocked
through a gate that opens only on an event or a write, since with neither it
would add zero. The counter's read
data is ORed after the read mux of the other registers, ahead of the
``done_rdata`` registers, and that mux gives 0 for this address. Its 33
flip-flops are scan flip-flops on the compute chains.

Releases
========

The README's table "Releases" lists every release with its commit, what it
holds and how it is rebuilt. Each release is rebuilt from its own commit
with ``make signoff`` in a clean clone beside the locked files. The abstract
(``views/djc_top.lef``) has been the same file since release 1.0, so the
chip's floorplan takes any release unchanged.
