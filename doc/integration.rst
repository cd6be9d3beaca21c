=====================================================
Delayed-jet timing combiner: integration notes
=====================================================

The block is hardened as one flat level, ``djc_top``, and is placed on the
chip with its long north edge against the link block. These notes give what
you need to place, supply, clock and time it at the chip level. The ports
and registers are specified in "Delayed-jet timing combiner: ports and
registers", and the design itself in "Delayed-jet timing combiner:
specification".

Hand-off views
==============

The views below are written from the final database
(``build/djc_top/6_final.odb``). The LEF, the slow and fast timing models and
the north-edge pin file and the spare map are also committed in ``views/``,
each with a first line that names its generator, and sign-off's rebuilt check holds the
committed copies to the build (the timing models within 1%). The layout,
netlist and parasitics stay build products.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - view
     - file
     - made by
   * - layout
     - ``build/djc_top/6_final.gds``, with the kit's cell and SRAM layouts
       merged in
     - ``make gds``
   * - abstract
     - ``views/djc_top.lef``
     - ``make views views-commit``
   * - timing models
     - ``views/djc_top_slow.lib``, ``views/djc_top_fast.lib``, and
       ``build/djc_top/views/djc_top_typical.lib``
     - ``make views views-commit``, one openroad session a corner
   * - netlist
     - ``build/djc_top/views/djc_top.v``
     - ``make views``
   * - parasitics
     - ``build/djc_top/views/djc_top_{slow,typical,fast}.spef``
     - ``make views``
   * - constraints
     - ``build/djc_top/views/djc_top.sdc``
     - ``make views``
   * - north-edge pin order
     - ``views/djc_top_north_pins.csv``
     - ``make pin-order views-commit``, checked against the specified order
       by ``scripts/pin_order_file.tcl``
   * - spare map
     - ``views/djc_top_spares.csv``
     - ``make spare-map views-commit``, from ``scripts/spare_map.tcl``

The abstract has every pin of the layout on its edge and layer, in the same
order, and one obstruction over the core on each layer from Metal1 to
TopMetal1. TopMetal2 is free.

Each timing model is written with only its own corner loaded, from the
final layout's extracted parasitics. The inputs keep the slew of their
specified driver (``sg13g2_buf_4``) but not its delay, and the outputs are
written without the block's own 20 fF load, so that you add your real
drivers and loads at the chip level. The setup and hold arcs of the inputs
carry the block's 5% derates. The clock-to-output arcs are nominal and take
your own derates, like any cell.

``make check-views`` checks the views as the chip uses them. It compares the
abstract's pins and obstructions with the final layout, and it times each
model in a small chip-level context that drives the ports with the budgets
of the specification, against the block's own flat timing at the same
corner. In run c18, on release 1.8's final layout, the worst paths of each
port group agree within 17.3 ps, and every port within 17.4 ps
(``hit_data[88]`` and ``scan_in[4]``, slow-corner hold):

.. list-table::
   :header-rows: 1

   * - port group
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - hit inputs
     - +15.7
     - -17.3
     - +13.2
     - -14.7
   * - frame outputs
     - -17.0
     - +15.5
     - -14.2
     - +13.1
   * - register-port inputs
     - +0.1
     - -0.1
     - +0.1
     - -0.1
   * - register-port outputs
     - +0.0
     - -0.1
     - +0.2
     - -0.4
   * - scan inputs and outputs
     - +15.6
     - -17.3
     - +13.3
     - -14.8

The differences are model slack less flat slack. The ``clk`` ports carry
an offset of 13 to 17 ps, mostly because the context lumps the clock port's
load into one capacitance.

Outline and pins
================

The die is a 2:1 rectangle sized from 53% starting utilization of the
synthesized netlist with scan flip-flops and the four SRAMs. At eight cones
it is 1797.60 x 898.80 um (1,615,683 um2), with the core 20.16 um in from the
east and west edges and 22.68 um in from the north and south edges.

The 183 hit and frame pins sit on the north edge on Metal4, 0.74 um wide and
1.0 um deep, at a pitch of 4.0 um, centred on the die. Pin i, counted from
the west from 0, has its centre at x = 898.80 + (i - 91) x 4.0 um and
y = 898.30 um, so the pins run from x = 534.80 to 1262.80 um. The order is
lane 0 (``hit_valid[0]``, then ``hit_data[0]`` to ``hit_data[31]``), lane 1,
``hit_crossing_start``, ``frame_valid``, ``frame_start``, ``frame_data[0]``
to ``frame_data[47]``, lane 2 and lane 3. ``views/djc_top_north_pins.csv``
lists every pin with its coordinates, and the link block's abutment follows
it. ``frame_data[3]`` is tied to 0 at 8 cones.

Every other pin is on the south edge, also on Metal4 at 4.0 um, with its
centre at y = 0.50 um: ``clk`` at x = 898.80 um, the scan and test pins and
``rst_n`` to the west of it, and ``cfg_clk``, ``cfg_rst_n`` and the register
port to the east. No pin is on the east or west edge. The abstract gives
every pin's shape.

Routing and power
=================

Signals use Metal1 to Metal5. TopMetal1 carries only the block's supply
straps, and TopMetal2 is left free for the chip.

The block's supply pins are its TopMetal1 straps: ``VDD`` and ``VSS`` each
2.2 um wide, running north to south every 75.6 um, the two nets 37.8 um
apart. Metal1 rails reach them through via stacks, and Metal5 straps every
30.24 um join each SRAM's Metal4 supply pins to them.

Feed the block from chip TopMetal2 straps that run east to west across it,
every 50 um, alternating ``VSS`` and ``VDD`` (so 100 um for each rail, the
first ``VSS`` strap 25 um above the south edge), with TopVia2 arrays at every
crossing with a TopMetal1 strap of the same net. The block's IR-drop analysis
feeds the grid at exactly those crossings (``signoff/djc_top.power.toml``,
generated by ``scripts/power_sources.tcl``), and the block's static drop is
counted from them. The requirement of 3% per rail at the cells is split in
two: the block holds its own drop, from the crossings to the cells, within
1.5% per rail, and the chip's grid, from its supply pads to the crossings,
must hold its drop within the other 1.5%. Release 1.8's sign-off reads a
static drop of 0.066% (0.793 mV) inside the block at the workload's power
of 24.91 mW (run c19), and the worst grid segment carries 9.8% of its DC
current limit (``scripts/check_em.tcl`` in run c18).

Clocks
======

``clk`` (120.24 MHz) and ``cfg_clk`` (40 MHz) enter at the south edge and are
asynchronous to each other. Each has its own tree inside the block.
``scripts/clock_figures.tcl`` (``make clock-figures``) measures the arrival
at every clock pin of the final layout from the clock port's edge, midway
between the early and late arrival, one corner a session, with the spare
gates open as in shift. Run c18 gives, on release 1.8's final layout:

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - corner
     - pins
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ``clk`` registers
     - slow
     - 5,157
     - 2.490
     - 2.575
     - 2.726
     - 0.236
   * - ``clk`` spare flip-flops
     - slow
     - 106
     - 2.538
     - 2.580
     - 2.690
     - 0.152
   * - ``clk`` SRAM ``A_CLK``
     - slow
     - 4
     - 2.587
     - 2.608
     - 2.631
     - 0.044
   * - ``cfg_clk`` registers
     - slow
     - 94
     - 2.437
     - 2.491
     - 2.528
     - 0.091
   * - ``cfg_clk`` spare flip-flops
     - slow
     - 6
     - 2.460
     - 2.464
     - 2.467
     - 0.007
   * - ``clk`` registers
     - fast
     - 5,157
     - 0.989
     - 1.034
     - 1.107
     - 0.118
   * - ``clk`` SRAM ``A_CLK``
     - fast
     - 4
     - 1.050
     - 1.054
     - 1.059
     - 0.009
   * - ``cfg_clk`` registers
     - fast
     - 94
     - 0.986
     - 1.005
     - 1.019
     - 0.033

4,859 of the ``clk`` registers are behind the block's 71 clock gates. The
tree's leaves are ``buf_4`` cells, and ``buf_8`` where a ``buf_4`` leaf's
slew would exceed 0.095 ns, under a ``buf_8`` trunk. Balance cells at the
root of each gated branch and of each SRAM clock pin bring them to one mean
arrival, first by placement estimate in the tree stage and then again on
the routed, extracted layout (``flow/balance.tcl``, two rounds). Each of the
56 spare gates (55 on ``clk``, 1 on ``cfg_clk``) has a ``buf_4`` leaf of its
own on an ungated net of the tree, and drives its two flip-flops through a
``buf_4`` leaf with balance cells above it, below the gate, so those cells
switch only while ``scan_en`` is 1. Every spare flip-flop is clocked within
the registers' range at the slow corner. Release 1.8's ``clk`` registers
arrive 0.253 ns later on average than release 1.4's (2.575 against
2.322 ns at the slow corner).

Port budgets (hit inputs 3.3 ns, frame outputs 3.7 ns, register port 12.5 ns
on ``cfg_clk``) count from the mean clock arrival at the block's registers.
The timing models carry the insertion delay of the block's trees, so balance
the chip's clocks against the models' arcs, not against the pins.

Resets
======

Both resets are asynchronous and active low, and each is released through a
reset synchronizer on its own clock. Hold each for at least three cycles of
its own clock. Each domain can be reset alone:

* ``rst_n`` alone resets the compute domain. The frame outputs are 0 at
  once, the block returns to load mode, and the lane tables keep their
  content. A lane-table write already at the macros completes whole, and
  every SRAM pin changes only at a ``clk`` edge. The configuration side
  drops ``cfg_ack`` from the third ``cfg_clk`` edge and captures nothing
  until the fifth edge after ``rst_n`` rises. The compute domain takes no
  register-port access after ``rst_n`` until it has seen the port's request
  flag low, so the port's unreset state performs nothing after a power-up
  with the shortest resets (``make power-up``).
* ``cfg_rst_n`` alone resets the register port. ``cfg_ack`` and
  ``cfg_rdata`` are 0 at once, the compute domain keeps running, and
  ``CONTROL.LOAD`` is set, so no frame follows until you clear it.

The exact edges are in the interface specification's section "Resets".
``test_mode`` at 1 bypasses every reset synchronizer, for the scan tester.

Scan
====

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold
the ``clk`` registers and chain 7 the ``cfg_clk`` registers, so no chain mixes
clock domains. Shift at 20 MHz on both clocks with ``test_mode`` at 1 and
``scan_en`` at 1. The SRAMs are not scanned. Every spare flip-flop is on the
chains of its clock domain (``make check-floorplan`` on the placed design,
and the scan shift simulation through every chain of the final layout). The
figures are release 1.8's, from run c18:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0
     - ``clk``
     - 751
   * - 1 to 6
     - ``clk``
     - 752
   * - 7
     - ``cfg_clk``
     - 100

The chains hold 5,363 flip-flops in all. Of them, 106 spares are on chains
0 to 6 and 6 on chain 7. Update the chip's shift counts to these lengths.
A spare flip-flop shifts like any other. In capture, ``GATE`` and ``SCE`` of
its gate are both low, so the gate is closed and the flip-flop keeps the
value shifted into it, which your patterns must expect there after a
capture. The mask register ``regs.jet_mask`` is an ordinary compute register
on a compute chain.

In shift and capture, bring ``clk`` and ``cfg_clk`` in phase from one source.
The shift constraints time the two clocks as related clocks, so the register
port's crossings are synchronous paths in that mode, and the hand-off timing
models cover the functional modes only. At the block's pins ``clk`` may lag
``cfg_clk`` by at most 0.026 ns and ``cfg_clk`` may lag ``clk`` by at most
0.184 ns: these are the hold slacks of the crossing paths at the fast corner
in release 1.8's shift-mode sign-off, ``cfg_port.hold_wdata[16]`` to
``regs.access_data[16]`` and ``regs.done_rdata[5]`` to
``cfg_port.cfg_rdata[5]`` (``make shift-paths`` in run c18), after the
0.05 ns hold uncertainty of the shift constraints.

The shift mode times ``scan_en`` like the other scan inputs, with 20% of the
50 ns shift period counted from the mean clock arrival, to every ``SCE`` pin
of the flip-flops and clock gates. ``scan_en`` may therefore change one shift
period before the capture edge and one period after it. The scan input and
output budgets are 20% of the shift period as well.

Spare cells
===========

The block holds 56 spare groups for later metal-only changes, on a grid of
10 columns by 6 rows over the core (about 176 um by 143 um apart). The grid
points that fall on an SRAM pair or its halo are dropped, and one group stands
at the inner corner of each SRAM pair at the north edge. Every standard cell
lies within 120 um of a group (91.51 um at worst in run c18). Each group
holds 21 cells:

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - 2 ``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``
     - inversion and two-input logic
   * - 1 ``a21oi_2``, 1 ``o21ai_1``
     - three-input logic in one level
   * - 1 ``xor2_1``, 1 ``xnor2_1``
     - comparison and parity
   * - 1 ``mux2_2``, 1 ``buf_4``
     - selection and long nets
   * - 2 ``sdfrbpq_1`` behind 1 ``slgcp_1``
     - state, on the scan chains
   * - 1 ``antennanp``
     - antenna repair of the change's new nets
   * - 4 ``tielo``, 1 ``tiehi``
     - the held inputs, at most 7 pins on one tie cell (run c10)

Every logic input, both ``D`` pins and the gate's ``GATE`` pin are tied low,
and both ``RESET_B`` pins high. The gate's ``SCE`` pin takes ``scan_en`` and its
``GCLK`` clocks the group's two flip-flops, so they stand still in
functional use and shift in scan. A group takes ``cfg_clk`` where the
grid cell around its point holds at least a tenth of the ``cfg_clk``
flip-flops. In release 1.8 those are groups 05, 06 and 07, and the others
are on ``clk``. The combinational spares
and the ties are dont_touch in the flow.

The spare map ``views/djc_top_spares.csv`` has one line for each spare: its
group, instance, cell, lower-left corner in um, orientation and clock. The
flow writes it from the final layout (``make spare-map``), and sign-off's
rebuilt check holds the committed copy to the build. ``scripts/check_spares.tcl``
(``make check-spares`` on the placed design, ``make check-spares-final`` on
the final one) holds a layout to the group contents, ties, clocking, distance
and chain rules.

Making a metal-only change
--------------------------

A change keeps the base layers, which are every layer up to and including
Metal1 (active, poly, implants, contacts and Metal1). It may use Via1 to
Metal5 and their vias. TopMetal1 and TopMetal2 carry the grid and stay free
for the chip. Every spare pin is reachable from Metal2, because no spare
stands under a blockage that covers its pins.

#. Pick the cells from the map, in the group nearest the logic that you
   change. A change that needs more cells takes the neighbouring groups.
#. Disconnect each spare input that you use from its tie cell, and connect
   it to the new logic. Leave the unused spares tied.
#. To take a spare flip-flop into use, tie its gate's ``GATE`` pin high (or
   to an enable), and rewire its ``D`` and ``RESET_B`` pins. The flip-flop is
   already on its chain and its gate already takes ``scan_en``. From
   release 1.6 on, each spare branch is balanced with the registers: every
   spare flip-flop's clock arrives within the registers' range widened by
   0.1 ns at the slow corner (section "Clocks"), so a used spare needs no
   hold repair for an early clock. Time the new paths in the change's
   sign-off all the same.
#. Route the changed nets on Metal2 to Metal5 only. The flow's antenna repair
   adds diodes, which are base-layer cells, so repair antennas with layer
   jumpers (``repair_antennas -jumper_only``) or with the spare diodes of the
   groups that you use.
#. Keep the Metal1 mask. The router may place a Via1 whose Metal1
   enclosure stands out of its pin, and a net that is routed again may move
   or drop such a via, so the Metal1 mask changes although no wire is drawn
   on Metal1. Release 1.5's route changed it in 14 slivers this way. Its
   ECO put each such via back at the base release's place on its pin, or
   inside a pin that had none, and joined it with a Metal2 jog, then
   compared the merged Metal1 of the two GDS files. Both scripts,
   ``eco/jet_mask_vias.py`` and ``scripts/check_metal1.py``, are in the
   tree with the rest of release 1.5's change and the fault that fails the
   Metal1 check, outside the build and CI; they run at release 1.5's commit
   (20600e5). Take them into the change's own flow, with its sign-off
   configuration's excepted nets.
#. Sign the change off as a new release, with the frozen base layers and the
   antenna check.

Releases 1.1 and 1.2
====================

Release 1.1 added the register ``JET_COUNT`` (0x0008), the count of frame
words sent with ``delayed_jet`` set, as an ECO on release 1.0's layout.
Release 1.2 has the same function, built again from RTL to GDS. For the
chip, both are release 1.0's block with new timing models.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.1 against release 1.0
     - release 1.2 against release 1.0
   * - abstract (LEF), outline, pins and pin order
     - unchanged; the LEF equals release 1.0's byte for byte
     - unchanged; the LEF equals release 1.0's byte for byte, and the pin
       file too
   * - supply grid and feed points
     - unchanged, 216 ``VSS`` and 207 ``VDD`` feed points; IR drop 0.101%
     - unchanged feed points; IR drop 0.084%
   * - GDS, netlist, SPEF
     - 190 cells added, none removed or moved, 453 nets rerouted
     - new throughout: placed, clocked and routed again
   * - timing models
     - new; port timing moves by under 1 ps
     - new, in ``views/``, within 15.4 ps of the flat timing
   * - clock insertion, slow corner
     - ``clk`` registers 2.135 ns mean, 0.443 ns skew
     - ``clk`` registers 2.216 ns mean, 0.463 ns skew; ``cfg_clk`` 2.180 ns,
       0.014 ns. The models carry the new latencies, so your tree's balance
       to the block follows from them.
   * - scan
     - the same eight chains and ports; compute chains of 736 or 737
       flip-flops, so a full shift takes 737 cycles
     - as release 1.1
   * - power on the workload
     - 42.98 mW
     - 42.84 mW
   * - register map
     - ``JET_COUNT`` at 0x0008, read and write in every mode. Your host
       takes differences between reads modulo 2^32 and must read it at
       least once every 35 s. In release 1.0 the address reads 0.
     - as release 1.1

Release 1.3
===========

Release 1.3 has release 1.2's function, register map, ports, pin order,
outline, grid and abstract, and lowers the block's power. For the chip it
is release 1.0's block with new timing models.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.2
     - release 1.3
   * - abstract (LEF), pin file
     - release 1.0's, byte for byte
     - unchanged
   * - supply grid and feed points
     - IR drop 0.084%
     - unchanged feed points; IR drop 0.071%
   * - timing models
     - within 15.4 ps of the flat timing
     - new, in ``views/``, within 12.8 ps of the flat timing
   * - clock insertion, slow corner
     - ``clk`` registers 2.216 ns mean, 0.463 ns skew; ``cfg_clk`` 2.180 ns
     - ``clk`` registers 2.228 ns mean, 0.296 ns skew; ``cfg_clk`` 2.265 ns,
       0.011 ns. Balance your tree to the new models' arcs.
   * - power on the workload
     - 42.84 mW
     - 24.37 mW, of which the clock network takes 8.22 mW
   * - scan
     - eight chains; compute chains of 736 or 737 flip-flops
     - as release 1.2. The new clock gates pass the clock while ``scan_en``
       is 1. After a shift, apply ``rst_n`` before functional use, as
       before: the reset sets each cone's ``xb_hit``, so the gated pairs
       reload zeros.

Release 1.4
===========

Release 1.4 has release 1.3's function, register map, ports, pin order,
outline, grid and abstract, and adds 56 spare-cell groups for later
metal-only changes. For the chip it is release 1.0's block with new timing
models and longer scan chains. Figures are from runs c10 and c11.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.3
     - release 1.4
   * - abstract (LEF), pin file
     - release 1.0's, byte for byte
     - unchanged (sign-off's rebuilt check)
   * - supply grid and feed points
     - IR drop 0.071%
     - unchanged feed points; IR drop 0.074%
   * - timing models
     - within 12.8 ps of the flat timing
     - new, in ``views/``, within 11.3 ps of the flat timing
   * - clock insertion, slow corner
     - ``clk`` registers 2.228 ns mean, 0.296 ns skew; ``cfg_clk`` 2.265 ns,
       0.011 ns
     - ``clk`` registers 2.322 ns mean, 0.289 ns skew; ``cfg_clk`` 2.394 ns,
       0.010 ns. Balance your tree to the new models' arcs.
   * - power on the workload
     - 24.37 mW, of which the clock network takes 8.22 mW
     - 24.96 mW, of which the clock network takes 8.70 mW
   * - scan
     - compute chains of 736 or 737 flip-flops, configuration chain of 94;
       5,247 in all
     - compute chains of 751 or 752 flip-flops, configuration chain of 98;
       5,359 in all. Update the shift counts; spare flip-flops keep their
       shifted-in value in capture.
       ``scan_en`` is timed in the shift mode (section "Scan").
   * - spare cells
     - none
     - 56 groups of 21 cells; map in ``views/djc_top_spares.csv`` (section
       "Spare cells")

Release 1.5
-----------

Release 1.5 adds ``CONTROL[1]`` ``JET_MASK`` (interface specification of
release 1.5, section "Delayed-jet mask") as a metal-only change on release
1.4. It is meant to be taken as new Via1 to Metal5 masks on release 1.4's base
layers, with active, poly, implants, contacts, Metal1, TopMetal1 and
TopMetal2 as in release 1.4. The cells, their places and the merged Metal1
layer are release 1.4's (Metal1 check, xor 0 um2, run c14). The abstract, pins, pin file,
grid and scan chain lengths are release 1.4's. The timing models and the
spare map are new, in ``views/release_1.5/``, and ``make`` builds the
netlist, SPEF and SDC under ``build/djc_top_jet_mask/views``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.4
     - release 1.5
   * - base layers (up to Metal1), cells and places
     - as built
     - unchanged: 0 cells added, removed, moved or resized (run c15);
       merged Metal1 equal to release 1.4's (Metal1 check, run c14)
   * - Via1 to Metal5
     - as built
     - 30 nets routed again
   * - abstract (LEF), pin file
     - release 1.0's, byte for byte
     - unchanged (sign-off's rebuilt check)
   * - timing models
     - ``views/``
     - ``views/release_1.5/``, within 11.2 ps of the flat timing (run c14)
   * - power on the workload
     - 24.965 mW, clock network 8.698 mW
     - 24.966 mW, clock network 8.700 mW (run c15)
   * - spare cells
     - 56 groups, none used
     - 11 spares of groups 36, 52 and 06 used; map in
       ``views/release_1.5/djc_top_spares.csv`` with a function column
   * - scan
     - 8 chains, 5,359 flip-flops
     - unchanged lengths; the capture of four flip-flops changes

The change alters what four flip-flops capture, so the release 1.4 patterns
miscompare there. Make the chip's scan patterns again from the release 1.5
netlist. The four are:

* The mask register ``spare_g36_flop_0`` captures ``regs.access_data[1]``
  when the write term is 1, because its gate then opens, and ``rst_n``
  clears it in test mode as well.
* Its partner ``spare_g36_flop_1`` captures 0 from its tied ``D`` whenever
  the gate opens.
* ``moment.frame_data_out[39]`` captures the masked term, 0 while the mask
  register holds 1.
* ``regs.done_rdata[1]`` captures the mask while ``select_control`` and
  ``return_data`` are 1.

In shift, the gate of group 36 opens on ``scan_en`` as before, and the
shift mode's case analysis holds its ``GATE`` open as for every spare gate.

Release 1.6
-----------

Release 1.6 has release 1.5's function, register map, ports, pin order,
outline, grid and abstract, with ``JET_MASK`` in the RTL. For the chip it is
a new full mask set: every layer is new, while the abstract and the pin
file are release 1.0's byte for byte. The timing models, the spare map and
the chain lengths are new, in ``views/``. Figures are from runs q4, s16 and
s17, on the working build r16c.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.5
     - release 1.6
   * - layers
     - release 1.4's base layers, new Via1 to Metal5
     - all new: placed, clocked and routed again
   * - abstract (LEF), pin file
     - release 1.0's, byte for byte
     - unchanged (compared byte for byte in run r16c)
   * - supply grid and feed points
     - release 1.4's; IR drop 0.074%
     - unchanged feed points; IR drop 0.073%
   * - timing models
     - ``views/release_1.5/``, within 11.2 ps of the flat timing
     - new, in ``views/``, within 13.5 ps of the flat timing
   * - clock insertion, slow corner
     - ``clk`` registers 2.322 ns mean, 0.289 ns skew; spare flip-flops
       1.274 to 2.588 ns
     - ``clk`` registers 2.437 ns mean, 0.225 ns skew; spare flip-flops
       2.403 to 2.494 ns; ``cfg_clk`` 2.576 ns, 0.060 ns. Balance your tree
       to the new models' arcs.
   * - power on the workload
     - 24.966 mW, clock network 8.700 mW
     - 24.970 mW, clock network 8.693 mW
   * - scan
     - compute chains of 751 or 752, configuration chain of 98; 5,359 in all
     - compute chains of 752, configuration chain of 96; 5,360 in all.
       Update the shift counts, and make the patterns from the release 1.6
       netlist.
   * - spare cells
     - 11 spares of groups 36, 52 and 06 used
     - 56 groups, none used, on release 1.4's grid at new places; group 06
       alone on ``cfg_clk``; map in ``views/djc_top_spares.csv``

Release 1.7
-----------

Release 1.7 has release 1.6's function, register map, ports, pin order,
outline, grid and abstract. The compute side takes no register-port access
after ``rst_n`` until it has seen the port's request flag low (section
"Resets"), which adds three ``clk`` flip-flops. For the chip it is a new
full mask set: every layer is new, while the abstract and the pin file are
release 1.0's byte for byte. The timing models, the spare map and the chain
lengths are new, in ``views/``. Release 1.6 was signed off on a working
build only and not released; release 1.7 takes its place. Figures are from
runs c16 and c17.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.6 (working build)
     - release 1.7
   * - layers
     - all new
     - all new: placed, clocked and routed again
   * - abstract (LEF), pin file
     - release 1.0's, byte for byte
     - unchanged (rebuilt check, run c17)
   * - supply grid and feed points
     - release 1.4's; IR drop 0.073%
     - unchanged feed points; IR drop 0.059%
   * - timing models
     - within 13.5 ps of the flat timing
     - new, in ``views/``, within 17.1 ps of the flat timing
   * - clock insertion, slow corner
     - ``clk`` registers 2.437 ns mean, 0.225 ns skew
     - ``clk`` registers 2.606 ns mean, 0.233 ns skew; spare flip-flops
       2.556 to 2.694 ns; ``cfg_clk`` 2.483 ns, 0.083 ns. Balance your tree
       to the new models' arcs.
   * - power on the workload
     - 24.970 mW, clock network 8.693 mW
     - 24.902 mW, clock network 8.641 mW
   * - scan
     - compute chains of 752, configuration chain of 96; 5,360 in all
     - compute chains of 751 and 752, configuration chain of 100; 5,363 in
       all. Update the shift counts, and make the patterns from the release
       1.7 netlist.
   * - spare cells
     - 56 groups, none used; group 06 on ``cfg_clk``
     - 56 groups, none used, at new places; groups 05, 06 and 07 on
       ``cfg_clk``; map in ``views/djc_top_spares.csv``

Release 1.8
-----------

Release 1.8 has release 1.7's RTL, function, register map, ports, pin
order, outline, grid and abstract. Every SRAM input has an antenna diode,
or its own tie cell where it is tied, in the rows below its macro's halo,
and every read register that an ``A_DOUT`` pin drives has a diode beside
it, so that the kit's antenna rule holds on the final GDS with the SRAMs'
own gates and wires counted (``make check-antenna-gds``). For the chip it
is a new full mask set: every layer is new, while the abstract, the pin
file and the chain lengths are release 1.7's. The timing models and the
spare map are new, in ``views/``. Figures are from runs c18 and c19.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.7
     - release 1.8
   * - layers
     - all new
     - all new: placed, clocked and routed again, with 205 diodes at the
       SRAM pins and 61 tie cells moved to theirs
   * - antennas on the GDS, SRAM gates counted
     - four gates over the limit of 200, inside the lane 0 and lane 1
       SRAMs (run q8)
     - none over 200
   * - abstract (LEF), pin file
     - release 1.0's, byte for byte
     - unchanged (rebuilt check, run c19)
   * - supply grid and feed points
     - unchanged; IR drop 0.059%
     - unchanged; IR drop 0.066%
   * - timing models
     - within 17.1 ps of the flat timing
     - new, in ``views/``, within 17.4 ps of the flat timing
   * - clock insertion, slow corner
     - ``clk`` registers 2.606 ns mean, 0.233 ns skew
     - ``clk`` registers 2.575 ns mean, 0.236 ns skew; spare flip-flops
       2.538 to 2.690 ns; ``cfg_clk`` 2.491 ns, 0.091 ns. Balance your tree
       to the new models' arcs.
   * - power on the workload
     - 24.902 mW, clock network 8.641 mW
     - 24.912 mW, clock network 8.642 mW
   * - scan
     - compute chains of 751 and 752, configuration chain of 100
     - unchanged; make the patterns from the release 1.8 netlist
   * - spare cells
     - 56 groups, none used; groups 05, 06 and 07 on ``cfg_clk``
     - 56 groups, none used; 66 cells of 10 groups moved, by up to
       47.48 um (group 47, below the lane 2 and 3 SRAMs), as the diodes at
       the SRAM pins pushed them aside; groups 05, 06 and 07 on
       ``cfg_clk``; map in ``views/djc_top_spares.csv``

Each release is built from its own commit, as the table of releases in the README gives.
