==============================================================
Release 1.5: the delayed-jet mask, a metal-only change
==============================================================

Release 1.5 adds ``CONTROL[1]`` ``JET_MASK``, which sends bit 39
(``delayed_jet``) of every frame word as 0 while it is 1. It is made on
release 1.4's final database with spare cells alone: no cell is added,
removed, moved or resized, and only Via1 to Metal5 change. Release 1.4's
RTL, bench, vectors, constraints and flow are unchanged. ``make`` rebuilds
release 1.4, applies ``eco/jet_mask.patch`` to a copy of the sources under
``build/djc_top_jet_mask/src``, synthesizes the copy for the equivalence
check, and runs ``eco/jet_mask.tcl`` on release 1.4's final database.

The runs of this record are b15, e0 to e7, p1, c12 and c13 of the run
index. Runs e0 to e7 and p1 were made in a working build of release 1.4 rebuilt from
commit 5087c38's flow (run b15), whose views equal the committed ones byte
for byte. Run c12 is ``make signoff`` in a fresh clone beside the locked
files, and c13 the release run on its build.

The change in cells
===================

The ECO script finds every net by query: register outputs by the
registers' RTL names, and ``select_control`` and ``return_data``, which
synthesis keeps. ``perform_write`` is absorbed by synthesis, so the write
term is rebuilt. For the ``CONTROL`` address an access is never load-only,
refused, stalled or sent to a lane table, so the write is performed at the
deciding cycle: ``busy & access_we & ~table_count[0] & ~table_count[1] &
select_control``.

Two terms use a multiplexer in place of an AND or an OR:

* frame bit 39 takes ``S ? 0 : D`` with ``A1`` left on its tie, one gate on
  the path.
* read data bit 1 takes ``S ? JET_MASK : D`` with ``S = select_control &
  return_data``, because bit 1 of the read mux is 0 whenever ``CONTROL`` is
  selected. Equivalence with the patched RTL, which ORs the term in, proves
  it.

.. list-table:: Used spares (run e1, from the release 1.5 spare map)
   :header-rows: 1
   :widths: 6 18 13 16 47

   * - group
     - instance
     - cell
     - function
     - nets in, and out
   * - 36
     - ``spare_g36_nand2_0``
     - ``nand2_2``
     - write term
     - ``regs.busy``, ``regs.access_we``; ``regs.jet_mask_busy_we_n``
   * - 36
     - ``spare_g36_nor2_0``
     - ``nor2_2``
     - write term
     - ``regs.table_count[0]``, ``regs.table_count[1]``;
       ``regs.jet_mask_idle``
   * - 36
     - ``spare_g36_nand2_1``
     - ``nand2_2``
     - write term
     - ``regs.jet_mask_idle``, ``regs.select_control``;
       ``regs.jet_mask_idle_select_n``
   * - 36
     - ``spare_g36_nor2_1``
     - ``nor2_2``
     - write term
     - the two terms above; ``regs.jet_mask_write``
   * - 36
     - ``spare_g36_gate``
     - ``slgcp_1``
     - mask register clock gate
     - ``GATE`` = ``regs.jet_mask_write`` (was tied low); ``CLK``, ``SCE``
       unchanged; ``GCLK`` = ``spare_g36_gclk``
   * - 36
     - ``spare_g36_flop_0``
     - ``sdfrbpq_1``
     - mask register
     - ``D`` = ``regs.access_data[1]``, ``RESET_B`` = ``net9490`` (the reset
       of ``regs.load``); ``Q`` = ``spare_g36_flop_0_Q``, also on its chain
   * - 52
     - ``spare_g52_mux2``
     - ``mux2_2``
     - frame bit 39
     - ``A0`` = ``_00100_`` (the old ``D`` of ``moment.frame_data_out[39]``),
       ``S`` = the mask; ``moment.frame_word_masked[39]``
   * - 06
     - ``spare_g06_nand2_0``
     - ``nand2_2``
     - read bit 1
     - ``regs.select_control``, ``regs.return_data``;
       ``regs.jet_mask_read_select_n``
   * - 06
     - ``spare_g06_inv_1``
     - ``inv_2``
     - read bit 1
     - ``regs.jet_mask_read_select_n``; ``regs.jet_mask_read_select``
   * - 06
     - ``spare_g06_mux2``
     - ``mux2_2``
     - read bit 1
     - ``A0`` = ``net14588`` (the old ``D`` of ``regs.done_rdata[1]``),
       ``A1`` = the mask; ``regs.read_word_masked[1]``
   * - 06
     - ``spare_g06_diode``
     - ``antennanp``
     - antenna diode
     - the mask net ``spare_g36_flop_0_Q``

Group 06 is on ``cfg_clk``, and gives only logic cells and its diode. The
mask register comes from a ``clk`` group.

The mask register's clock
=========================

The spare gates are outside the tree's balance, so the mask flip-flop is
chosen by the arrival that ``scripts/spare_clock.tcl`` reports on release
1.4's final layout at the slow corner. The window is the registers' range
widened by the 0.35 ns skew limit, less 0.03 ns for the change's own
wiring, and the nearest spare inside it to the change's registers is taken::

    jet_mask: clk registers arrive 2.175 to 2.464 ns, mask flip-flop window 2.144 to 2.495 ns
    jet_mask: mask register spare_g36_flop_0, clock arrival 2.421 ns at the slow corner

Routing and antennas
====================

The change moves pins on 28 nets: 8 new nets from spare outputs, 11
existing nets that gain or lose a pin, and 9 tie nets that lose the used
inputs. Their wires are removed and routed again on Metal2 to Metal5, the
flow's routing layers, with every other net kept. The router left no marker.
Sign-off counts 30 nets rerouted (run e1), under the goal of 84 that the
configuration derives from the patch.

After routing, the check found one antenna violation, on the mask net at the
read multiplexer's ``A1`` pin, where Metal4 reached a cumulative area ratio
of 353.55 against 200. ``repair_antennas -jumper_only`` left it. The script
then connected the spare diode of the nearest group, ``spare_g06_diode``,
and routed the net again::

    jet_mask: spare_g06_diode protects spare_g06_mux2/A1 on spare_g36_flop_0_Q
    jet_mask: 0 routing markers, 0 antenna violations

The frozen base layers
======================

With no exception, sign-off's frozen check failed on Metal1 alone (run e1)::

    fail layer/Metal1: 22 changes: _00100_ (Via1_XY new at 989.76 832.86),
      moment.frame_word_masked[39] (Via1_XY new at 990.72 811.86), net9490
      (Via1_XY new at 1148.64 519.96), ...

Each of the 22 nets adds a Via1 on a cell's Metal1 pin, or drops one that it
no longer needs, and sign-off counts a via as a shape on each of its layers.
They are named in ``frozen.except``. A first list of every changed net but
the tie nets that only lost vias (run e3) named three nets with no change
(``net14588``, ``regs.busy``, ``regs.table_count[0]``, which kept their
access points) and missed two tie nets that lost a via, so the list was
corrected to the 22. Ports, pins, pin order, outline, placement, base
layers and the clock tree showed 0 changes, and cells added, removed,
moved and resized are 0.

The Metal1 check (``scripts/check_metal1.py``) stands beside it. It holds
the merged Metal1 layer of release 1.5's GDS to release 1.4's, and the 22
nets to no Metal1 wire or patch. The second part passes, and the first
fails::

    metal1:      8/0     1542533     1542542      487973      487973     0.1419
    metal1 nets: PASS 22 excepted nets, 402 shapes, 81 Via1, no Metal1 wire or patch
    metal1: FAIL Metal1 8/0 differs by 0.1419 um2 in 14 shapes, first near (989.655, 99.855) um

The 14 differences are slivers of 0.001 to 0.028 um2 at Via1 sites, where
the via's Metal1 enclosure (0.29 by 0.21 um) stands out of the pin. Nine
are added by new vias: 5 at spare pins of groups 06 and 36, and 4 at the
access points of ``regs.access_we``, ``regs.table_count[1]`` and
``regs.select_control`` (two) on their drivers, which moved when those nets
were routed again. Five are removed with old vias of release 1.4 that stood
out in the same way, on ``regs.access_data[1]``, ``regs.select_control``
(two), ``_00100_`` and a tie net of group 36. The Metal1 mask therefore changes,
and the change is not metal-only in the strict sense of the plan. Two
further attempts did not remove them:

.. list-table:: Attempts at an unchanged Metal1 mask
   :header-rows: 1

   * - run
     - what was changed
     - result
   * - e1
     - the changed nets' wires removed and routed again
     - 14 slivers, 0.1419 um2
   * - e6
     - a via-in-pin rule on Metal1 for detailed routing
       (``-via_in_pin_bottom_layer Metal1``), so that every via lies inside
       its pin
     - stopped: ``[ERROR DRT-0073] No access point for _28323_/A
       (sg13g2_nand4_1)``. The rule holds for every instance's pins, and
       some kit pins have no access point inside them.
   * - e7
     - the 8 nets that only gain pins keep their wires, so that their old
       vias stay
     - the router routed those nets again all the same: the same 14
       slivers

Swapping a via for the kit's other Via1 enclosure (``Via1_X*`` against
``Via1_Y*``) was also worked out on e1's database without a run: at every
sliver the access point itself lies at the pin's edge, so neither enclosure
fits. A fix needs access points inside the pins for the new connections
alone, or the old vias kept where a net only gains a branch. The item stands
in ``signoff/pending`` with this figure and cause.

Timing of the new paths
=======================

Run p1 (``make eco-paths``) times every pin that a used spare drives, the
mask register's inputs, and the paths that start at the mask register, one
corner a session on the change's extraction:

.. list-table:: Worst slack of the change's paths, ns (run p1)
   :header-rows: 1

   * - path
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - to ``moment.frame_data_out[39]/D``
     - 3.647
     - 6.426
     - 1.049
     - 0.386
   * - to ``regs.done_rdata[1]/D``
     - 2.478
     - 5.980
     - 1.465
     - 0.511
   * - to ``spare_g36_flop_0/D``
     - 7.102
     - 7.692
     - 0.280
     - 0.071
   * - to ``spare_g36_flop_0/RESET_B`` (recovery, removal)
     - 4.940
     - 6.923
     - 2.590
     - 0.904
   * - to ``spare_g36_gate/GATE``
     - 4.236
     - 6.668
     - 0.557
     - 0.177
   * - from ``spare_g36_flop_0/CLK``
     - 5.756
     - 7.205
     - 1.135
     - 0.358

No path missed setup or hold, so no spare was spent on a hold or slew fix.
The thinnest is hold at the mask register's ``D`` at the fast corner, 0.071
ns, from ``regs.access_data[1]`` one cell away.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (c11)
     - release 1.5 (e1)
   * - power on the workload
     - 24.965 mW
     - 24.966 mW
   * - clock network power
     - 8.698 mW
     - 8.700 mW
   * - setup, slow corner
     - +0.279 ns
     - +0.279 ns
   * - hold, fast corner
     - +0.048 ns
     - +0.048 ns
   * - cells
     - 110,121 with fill
     - 110,121, none changed

Release runs
============

Run c12 was ``make signoff`` in a fresh clone of commit 52d2420 beside the
locked files, on 8 threads with an empty build folder. Two commits were
pulled into the clone while release 1.4 was being built, before any step of
release 1.5 ran: c786bd1 (the change's rows of ``runs/signoff.csv`` and
``signoff/pending``) and ced83ad (the four-state check on a netlist). Neither
touches an input of release 1.4's stages, whose stamps go by content.

* Release 1.4 rebuilt: SIGNOFF PASS on ``signoff/djc_top.toml``, 32 checks
  passed, record 19 of 19, faults 11 of 11, goals 9 of 9.
* The change, rebuilt on that database: its DEF equals the working build's
  byte for byte, and its abstract, pin file, models and spare map equal the
  committed views.

Run c13 was ``signoff run signoff/djc_top_jet_mask.toml --release`` on c12's
build, started once c12 had built the change, while c12 ran release 1.4's
sign-off. It took 29 minutes:

* 32 checks passed, among them frozen (9 of 9, no Metal1 change beyond the
  22 listed nets, no name without a change), equiv, crossings, slack,
  electrical, clocks, DRC, LVS, antenna, goals (13 of 13) and record (19
  of 19).
* The verdict was SIGNOFF FAIL: faults passed 3 of 4, and the fourth,
  ``metal1_shape_added``, is an open item, which a release run does not
  accept. The Metal1 check already fails on the change's clean layout, so
  the planted shape cannot turn a pass into a fail.
* Its mutant draw caught 29 of 30 and 19 of 20, above the bars. The two
  survivors are in release 1.4 logic: ``rank.entry_copy`` with no reset,
  and ``valid_m4`` stuck at 1 in ``moment.pipeline_busy``, the enable of
  the moment unit's clock gate. No test was added for them.

The project's checks on c12's layout of the change:

Run c12x is the nine final checks of the change, run by their make targets
(``make eco-check-floorplan`` and the rest) in c12's build after c12 had
built the change, while c12's own sign-off step of the change still ran.
The grid-current check read the current of c13's IR analysis.

.. list-table::
   :header-rows: 1

   * - check
     - result (run c12x)
   * - floorplan and scan rules
     - pass
   * - register fanout
     - pass, 23 sinks at worst
   * - spare rules, with the used spares from the release 1.5 map
     - pass: 11 spares in use, 11 listed, 0 unlisted; every unused group
       holds to release 1.4's rules
   * - Metal1 (``scripts/check_metal1.py``)
     - **fail**: 0.1419 um2 in 14 slivers; the 22 nets carry no Metal1 wire
   * - scan shift on the ECO netlist
     - pass
   * - four-state simulation on the ECO netlist
     - pass
   * - grid currents
     - pass, 11.7% of the limit at worst
   * - view check
     - pass, models within 11.2 ps of the flat timing
   * - clock figures with the used spares
     - pass: 5,154 register clock pins, ``clk`` mean 2.322 ns, skew 0.289 ns
       at the slow corner

Release 1.5 is not signed off: the Metal1 check fails, and with it the
fault that should show it failing.

What failed or went unchecked
=============================

* The Metal1 mask changes in 14 slivers (section "The frozen base
  layers"), so release 1.5 is not signed off and the fault
  ``metal1_shape_added`` cannot be judged. Both stand in
  ``signoff/pending``.
* c12's own sign-off step of the change and its final-check loop were still
  running when these records were written; c13 and c12x stand for them.
* Layer jumpers did not clear the one antenna violation, so the change used
  a spare diode.
* The frame register of bit 39 now captures through a multiplexer. No
  scan pattern set is made here, and the release 1.4 patterns miscompare
  at four flip-flops (integration notes, "Release 1.5").
* The bench checks the mask's edge with the port's timing, and the
  generator leaves bit 39 of 911 of the ``jet_mask`` run's 2,440 words to
  that check, because its host window is wide. A ``CONTROL`` write held
  through ``cfg_rst_n``, one cut by a short ``cfg_rst_n`` with bit 1 set,
  and the mask in test mode are not run.
* The mutant draws of the default seed drew no mutant inside the mask
  logic. A second seed (2) left three survivors, all lost resets in release
  1.4 logic.
