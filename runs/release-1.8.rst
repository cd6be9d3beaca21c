===============================================
Release 1.8: antenna diodes at the SRAM pins
===============================================

Release 1.8 is release 1.7 with an antenna diode beside every SRAM input
and beside every gate that an SRAM output drives, and with an antenna check
on the final GDS that reads the SRAMs' own gates and wires. Its RTL, pin
order, floorplan, grid, spare grid, scan plan and abstract are release
1.7's.

The runs of this record are q8, q9, g2, r18, c18, s21 and c19 of the run index. q8
measures release 1.7's layout, rebuilt by ``make THREADS=8 gds`` at 317a8ee
(release 1.7's flow with its documents of later commits); g2 is
``make antenna-fault``; r18 is the working build of the new flow, made step
by step; c18 is ``make THREADS=8 signoff`` in a fresh clone of f6383c2
beside the locked files, and c19 is ``signoff run signoff/djc_top.toml
--release`` on c18's build. All runs are on 8 threads.

The antenna check on the GDS
============================

Sign-off's antenna check and the router's ``check_antennas`` read each
macro's abstract. The SRAM abstract gives every input pin a gate area and a
metal area on Metal2, while in the GDS each input's own wire and gates lie
inside the macro. ``scripts/check_antenna_gds.py`` (``make
check-antenna-gds``) runs the kit's KLayout antenna deck on the final GDS,
with the macros' layouts merged, in a copy that it writes at run time into
``build/djc_top/antenna/``. The kit's deck counts a gate as protected as a
whole once its net holds more than 0.16 um2 of diffusion, however high the
metal that joins it. The copy reads each layer's metal with the diffusion
that the metal up to that layer joins, and adds a layer's ratio only while
none is joined, as the process sees the net while it etches the layers in
turn. The copy is made by four substitutions in the kit's deck, each of
which must match exactly once, or the check fails.

The kit's limit on the cumulative metal ratio without a diode is 200. The
check lists every gate over 200 and fails on one over 220, and on any marker
of the deck's other rules (poly, contact, vias): on this stricter measure a
ratio from 200 to 220 may stand, and is listed. No gate from 200 to 220
was found on either layout. It fails as well when
klayout is missing, ends with an error or writes no report, when the log
does not reach the deck's last rule, or when a marker holds a value that the
script does not read. With the final database, each marker is named by the
instance that holds it.

q8, release 1.7's layout (7.0 minutes):

.. list-table:: q8, ``scripts/check_antenna_gds.py`` on release 1.7's rebuilt layout
   :header-rows: 1

   * - gate at (um)
     - instance
     - worst ratio
     - first over 200
   * - (143.660, 724.790) and (143.660, 726.602)
     - ``g_lane[0].lane_input.table_ram.macro``
     - 258.3 on Metal3
     - Metal3
   * - (400.460, 729.237) and (400.460, 731.050)
     - ``g_lane[1].lane_input.table_ram.macro``
     - 232.3 on Metal4
     - Metal3

Each pair of gates lies inside an SRAM, 39 um north of its south edge and
within 1.5 um in x of its address pins ``A_ADDR[4]`` and ``A_ADDR[5]`` (lane
0 at x = 145.09 and 144.07 um, lane 1 at 401.89 and 400.87 um). The check
names the instance, not the net: which pin's net each pair is on was not
traced. Release 1.7's sign-off (c17) read its antennas clean on the same
flow.

q9, a probe of the SRAM's own share: the same copy with the limit of
Ant.b set to 0, run by hand on the kit's GDS of
``RM_IHPSG13_1P_512x16_c2_bm_bist`` alone (18 s), lists every gate with its
ratio. The gates whose nets hold no diffusion inside the macro, those of
its inputs, reach 122.0 at worst, all of it on Metal2 (a pair of gates at
(106.67, 55.88) um in the macro), and 24 gates are over 40. Any wire that
the route adds to such an input before a diffusion is joined comes on top.

g2 (``make antenna-fault``, in CI): ``tests/faults/antenna_gate.py`` draws a
layout of one gate of 0.13 um2 whose poly joins a 200 um Metal1 wire through
one contact, with no diffusion on the net. The check reads a ratio of 461.5
from Metal1 on and fails, as the target requires.

The diodes
==========

``flow/diodes.tcl`` guards two kinds of pin:

- each SRAM input. A driven input gets an ``antennanp`` in the rows below
  the macro's 20 um halo, under the pin and within 45 um of it. A tied input
  has a tie cell of its own on a two-pin net; the tie cell's output joins
  the net from Metal1 with 0.30 um2 (``tielo``) or 0.39 um2 (``tiehi``) of
  diffusion, over the deck's 0.16 um2, so the tie cell is moved within the
  same reach instead.
- each gate that an SRAM output drives, the 64 read registers, which get an
  ``antennanp`` within 12 um of their ``D`` pin.

The route stage places them before global routing. It holds the read
registers FIRM, so that they keep the places under their ``A_DOUT`` pins
that the floorplan gave them, puts each missing diode or tie cell on the
nearest site in reach that no fixed cell holds, holds it FIRM, and lets
detailed placement move aside the movable cells that it covers. It then
places the read registers' diodes the same way. After the repairs at
global route it does the same again for the cells that those repairs added
or moved, and each later stage that adds cells (the balance rounds, the
ECO) adds a diode for any new gate in front of an SRAM pin or behind an
SRAM output, on free sites only. Each stage stops if a pin is left without
its diode or tie cell in reach, and writes the distances to
``reports/STAGE_macro_diodes.txt``.

In r18 the route stage added 180 diodes and moved 61 of the 252 tie cells
before global routing, and 25 diodes after the repairs at global route,
where legalization had moved read registers away from their first diodes;
no later stage added one. On the final layout every driven SRAM input has
a diode within 29.9 um, every tied one its tie cell within 44.8 um, and
every read register a diode within 8.9 um. The final layout holds 205 such
diodes and 273 ``antennanp`` cells in all, against 75 in release 1.7.

The ECO's repair buffers
========================

In the first ECO of r18, ``repair_design`` split a scan-enable net that the
router's antenna diodes had taken to 9 loads against the fanout limit of 8,
with a ``buf_1`` that then drove the whole net of 149 fF; once routed, the
stage's own check with ``scan_en`` free read -0.157 ns at that buffer's clock
gates (0.93 ns of slew), and the stage stopped. The ECO now keeps ``buf_1``
and ``buf_2`` out of its ``repair_design``, as its weak-driver buffers are
``buf_4``, because the wires of the buffers that it adds are not routed while
it repairs. The ECO of r18 then ended at +0.241 ns of setup at the slow
corner, with ``scan_en`` free and held alike, and +0.030 ns of hold.

r18
===

.. list-table:: r18 against the rebuild of release 1.7 at 317a8ee
   :header-rows: 1

   * - figure
     - release 1.7 (rebuilt)
     - r18
   * - setup at global route before repair (flow)
     - -0.740 ns
     - -0.754 ns
   * - ``clk`` skew after the balance rounds
     - 0.521, 0.237 ns (round 2 dropped)
     - 0.487, 0.267, 0.248 ns
   * - setup / hold before the ECO (flow, ``scan_en`` free)
     - -0.030 / +0.018 ns
     - +0.075 / +0.040 ns
   * - setup / hold after the ECO (flow)
     - +0.192 ns
     - +0.241 / +0.030 ns
   * - SRAM pin slew over 0.595 ns before the ECO
     - none
     - 3 ``A_ADDR`` pins of lane 1, up to 0.65 ns; repaired by the ECO
   * - ``clk`` register skew, final (``scripts/clock_figures.tcl``)
     - 0.233 ns (c16)
     - 0.236 ns
   * - register fanout, final
     - 24
     - 23
   * - GDS antenna check
     - 4 gates over 200 (q8)
     - none over 200, 9.1 minutes

Sign-off
========

c18 (``make THREADS=8 signoff`` in a fresh clone of f6383c2, 112 min,
with the GDS antenna check's 13.0 min): the sign-off step gave SIGNOFF PASS
with 32 checks, record 19 of 19 against release 1.7's record, and the final
checks 10 passed, 0 failed. It repeats r18's route, balance and ECO figures
to the picosecond, and its timing models and spare map equal those that
r18 wrote into ``views/`` (rebuilt check). s21 (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on c18's
build) wrote ``runs/signoff.csv``. c19 (``--release`` on c18's build, from
a clone of d1723a8): SIGNOFF PASS, 32 checks, faults 14 of 14, record 19 of
19 against s21's record, goals 9 of 9, rebuilt 6 of 6, with the figures of
c18's sign-off step.

.. list-table:: Release 1.8 against release 1.7
   :header-rows: 1

   * - figure
     - release 1.7 (c16, c17)
     - release 1.8 (c18, c19)
   * - power on the workload / clock network
     - 24.902 / 8.641 mW
     - 24.912 / 8.642 mW
   * - setup, slow corner
     - +0.192 ns
     - +0.241 ns
   * - hold, fast corner: func and load / shift
     - +0.052 / +0.026 ns
     - +0.030 / +0.026 ns
   * - ``clk`` register skew and mean, slow corner
     - 0.233 ns, 2.606 ns
     - 0.236 ns, 2.575 ns
   * - cell area
     - 763,222 um2
     - 764,459 um2
   * - IR drop, worst grid segment
     - 0.059%, 11.2%
     - 0.066%, 9.8%
   * - timing models against the flat timing
     - within 17.1 ps
     - within 17.4 ps
   * - register fanout, final
     - 24
     - 23
   * - crossing hold in shift, fast: ``cfg_clk`` to ``clk`` / ``clk`` to ``cfg_clk``
     - 0.026 / 0.207 ns
     - 0.026 / 0.184 ns
   * - spare cells moved against the release before
     - at new places
     - 66 cells of 10 groups, up to 47.48 um (group 47)
   * - worst distance to a spare group
     - 91.51 um
     - 91.51 um

The worst setup path is still the cone accumulator's ``E*t*t`` carry
chain, from ``crossing.clear_leaf[2]`` into
``g_cone[0].accumulator.sum_t2[29]`` (+0.241 ns).
The diodes at the SRAM pins pushed cells aside in the rows below the
halos, spare cells among them, since the spares are not held there; the
spare rules hold (``scripts/check_spares.tcl`` in c18).

