# Delayed-jet timing combiner

The delayed-jet timing combiner (`djc_top`) is the processing core of a
calorimeter Level-1 trigger-primitive chip. Each compute cycle it takes up to
four crystal hits from the link block to the north, calibrates their times
through per-lane SRAM tables, sums their energy moments into eight cones over
each 25 ns bunch crossing, ranks the three most energetic cones, computes their
mean time and time variance, applies pileup-dependent thresholds, and returns
one frame of three 48-bit words per crossing. A register, `JET_COUNT`, counts
the frame words sent with the delayed-jet flag set, and from release 1.5 on a
control bit, `JET_MASK`, sends that flag as 0 for the whole region. The block is hardened as
one flat level on IHP SG13G2 at 120.24 MHz, with four RM_IHPSG13_1P_512x16
SRAMs.

![Final layout](doc/layout.png)

The SRAM pairs sit at the north corners with their pins facing south, the hit
and frame pins fill the north edge between them, and the register port, clocks
and scan pins are on the south edge. The vertical lines are the TopMetal1
supply straps. The picture is `doc/layout.png`, written by `make
layout-picture` from release 1.8's final layout (run c18).
[doc/spares.png](doc/spares.png) marks the 56 spare-cell groups on the same
layout (`make spare-picture`).

## Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.0 | 751b7dc | the block at eight cones, from RTL to GDS | `make signoff` in a clean clone of 751b7dc ([runs/release.rst](runs/release.rst)) |
| 1.1 | 8fe687e | `JET_COUNT` added as a functional ECO on release 1.0's routed database | `make signoff` in a clean clone of 8fe687e, which rebuilds release 1.0 and then makes the ECO ([runs/jet-count-eco.rst](runs/jet-count-eco.rst)) |
| 1.2 | 1474658 | release 1.1's function in the RTL, rebuilt from RTL to GDS with release 1.0's floorplan, pin order, grid, clock plan and scripts, and a stronger bench | `make signoff` in a clean clone of 1474658 ([runs/release-1.2.rst](runs/release-1.2.rst)); its records, the moment-unit proofs and the documents followed in later commits |
| 1.3 | ce8f02c | release 1.2's function at 57% of its power: clock gates on each cone's XB pair and on `JET_COUNT`, a clock tree of `buf_4` leaves under a `buf_8` trunk, and downsizing in the ECO stage, with release 1.0's floorplan, pin order, grid and abstract | `make signoff` in a clean clone of ce8f02c ([runs/release-1.3.rst](runs/release-1.3.rst)); its sign-off figures, records and documents followed in later commits |
| 1.4 | c6b6853 | release 1.3 with 56 spare-cell groups for metal-only changes and `scan_en` timed in the shift mode; 24.965 mW, setup +0.279 ns, hold +0.048 ns, `clk` skew 0.289 ns (runs c10, c11) | `make signoff` in a clean clone of c6b6853, with the record and views of bab35dc ([runs/release-1.4.rst](runs/release-1.4.rst)); its records, documents and two report scripts followed in later commits |
| 1.5 | 20600e5 | `CONTROL[1]` `JET_MASK` as a metal-only change on release 1.4's final database: 11 spares rewired, no cell added, removed, moved or resized, Via1 to Metal5 changed and the merged Metal1 layer unchanged; 24.966 mW, setup +0.279 ns, hold +0.048 ns, `clk` skew 0.289 ns with the mask register (runs c14, c15) | `make signoff` in a clean clone of 20600e5, which builds release 1.4, signs it off, and then makes and signs off the change ([runs/release-1.5.rst](runs/release-1.5.rst)); its records and documents followed in later commits |
| 1.6 (not released) | 1ec6070 | release 1.5's function in the RTL, rebuilt from RTL to GDS with release 1.4's floorplan, pin order, grid, spare grid, scan plan and abstract; `buf_4` leaves where slew allows, spare branches balanced below their gates, and the `clk` branches balanced again on the routed layout; signed off on a working build only (runs r16c, s17) | not released: no `make signoff` in a fresh clone was run, and release 1.7 takes its place ([runs/release-1.6.rst](runs/release-1.6.rst)) |
| 1.7 | bd8c411 | release 1.6 with the register port's power-up mend: the compute side takes no access after `rst_n` until it has seen the request flag low; the fanout check on the final layout, and no gate cloning after placement; 24.902 mW, setup +0.192 ns, hold +0.026 ns, `clk` skew 0.233 ns (runs c16, c17) | `make signoff` in a clean clone of bd8c411 ([runs/release-1.7.rst](runs/release-1.7.rst)); its records and documents followed in later commits |
| 1.8 | f6383c2 | release 1.7 with an antenna diode beside every SRAM input and every gate that an SRAM output drives, and an antenna check on the final GDS that reads the SRAMs' own gates and wires; 24.912 mW, setup +0.241 ns, hold +0.026 ns, `clk` skew 0.236 ns (runs c18, c19) | `make signoff` in a clean clone of f6383c2 ([runs/release-1.8.rst](runs/release-1.8.rst)); its records and documents followed in later commits |

Each clone must sit beside the locked files of its own time: the lock check
of release 1.0 or 1.1 fails against release 1.2's locked RTL, which holds the
counter. The abstract `views/djc_top.lef` is the same file in every
release, so the chip's floorplan takes any of them unchanged. Release 1.4
changes the scan chain lengths, so the chip's scan test must take its new
shift counts (integration notes, section "Scan"). Release 1.5 keeps them,
but changes what four flip-flops capture, so the chip's scan patterns must
be made again from its netlist (integration notes, section "Release 1.5").
Release 1.7 is a new full mask set with the same abstract and pin file, and
new timing models, spare map and chain lengths (integration notes, section
"Release 1.7"). Release 1.8 is again a new full mask set, with release
1.7's abstract, pin file and chain lengths and new timing models and spare
map (integration notes, section "Release 1.8").

## Targets and results, release 1.8

Figures are from run c19, `signoff run signoff/djc_top.toml --release` on
the build of run c18, and from c18's final checks, unless another run is
named. c18 is `make THREADS=8 signoff` in a fresh clone of f6383c2 beside
the locked files, with nothing changed while it ran.

| target (requirements, release plan) | limit | measured | run |
|---|---|---|---|
| setup, slow corner (goal `setup_slack_ns`) | at least +0.10 ns | +0.241 ns, func and load | c19 |
| hold, both corners | no negative slack, in every mode | +0.030 ns fast in func and load, +0.026 ns fast in shift, +0.106 ns slow in shift | c19 |
| power on the workload (goal `power_mw`) | at most 25.0 mW | 24.912 mW | c19 |
| clock network power (goal `clock_power_mw`) | at most 8.8 mW | 8.642 mW | c19 |
| `clk` skew over every register, slow corner | at most 0.25 ns | 0.236 ns over 5,157 register clock pins | `scripts/clock_figures.tcl`, c18 |
| spare flip-flop clock arrival, slow corner | within the registers' range widened by 0.1 ns | 106 on `clk` at 2.538 to 2.690 ns (registers 2.490 to 2.726 ns), 6 on `cfg_clk` at 2.460 to 2.467 ns (registers 2.437 to 2.528 ns) | c18 |
| latency, throughput | 16 cycles constant; 4 hits a cycle; one frame a crossing | 16, spread 0; 4; 1 | c19 |
| bench, coverage and mutants | every run; 90%; 85% and 70% | 16 of 16 items on the RTL, 24 of 24 on both netlists; 99.7% of lines and 99.5% of branches; 30 of 30 and 20 of 20 caught, 4 and 1 more proved equivalent | c19 |
| power-up with the shortest resets (`make power-up`) | no access that the host did not make; every register at its reset value | 3 of 3 cases pass | c18 |
| register fanout, placed and final layout | at most 24 sinks | 23 placed, 23 final | `scripts/check_fanout.tcl`, c18 |
| die, pins, abstract | release 1.0's outline; LEF and pin file equal to `views/` byte for byte | equal (rebuilt check) | c19 |
| timing models | within 20 ps of the flat timing | within 17.4 ps | `scripts/check_views.tcl`, c18 |
| spares | 56 groups of 21 cells on release 1.4's grid, none used; every cell within 120 um | 56 groups, none used; 91.51 um at worst | `scripts/check_spares.tcl`, c18 |
| scan | every flip-flop on the 8 chains; compute chains within one flip-flop | 5,363 on chains; compute chains of 751 and 752, configuration chain of 100 | c18 |
| IR drop, grid currents | 1.5% per rail; DC current limits | 0.066%; worst segment at 9.8% | c19; `scripts/check_em.tcl`, c18 |
| DRC, LVS, antennas | no marker, no waiver | 0 markers; LVS clean; antennas clean | c19 |
| antennas on the GDS, SRAM gates and wires included (`make check-antenna-gds`) | no gate over the kit's ratio of 200 | none over 200 (0 markers, 13.0 minutes) | `scripts/check_antenna_gds.py`, c18 |
| `make proofs` | every proof ends as listed | not run again: release 1.8's RTL is release 1.7's, where 15 passed and 2 failed: the ports driver on an expectation that release 1.7 changed, which passes when run again with it (f9b), and the moment driver's three upstream time-outs | f9, f9b |

## Release 1.8

Release 1.8 is release 1.7 with antenna diodes at the SRAM pins, rebuilt
from RTL to GDS with release 1.4's floorplan, pin order, grid, spare grid,
scan plan and abstract. The RTL is release 1.7's.

- Sign-off's antenna check and the router's `check_antennas` read the
  SRAMs' abstracts, whose pin areas are far from the layout's. On release
  1.7's layout, rebuilt at 317a8ee, the kit's antenna deck in the stricter
  copy described below finds four gates, two inside each of the lane 0 and
  lane 1 SRAMs, at ratios of 258.3 from Metal3 and 232.3 on Metal4, against
  the limit of 200 (run q8).
- The route stage now puts an `antennanp` in the rows below the halo within
  45 um of every driven SRAM input (116), moves each tied input's own tie
  cell within the same reach (252 tie cells, 61 moved), and puts an
  `antennanp` within 12 um of each of the 64 read registers that an
  `A_DOUT` pin drives, with the read registers held in their places
  (`flow/diodes.tcl`). Later stages add a diode for any new gate on such a
  net, and each stage stops if a pin is out of reach.
- The ECO's `repair_design` uses `buf_4` or larger, since its buffers
  drive wires that are not routed yet.
- `make check-antenna-gds` (`scripts/check_antenna_gds.py`), one of the
  final checks, runs a copy of the kit's KLayout antenna deck, made at run
  time, on the final GDS with the macros merged, in which each layer's metal
  counts until a diffusion is joined on that layer or below. It lists gates
  over 200 and fails on one over 220 or on a marker of another rule. `make
  antenna-fault`, in CI, shows it failing on a small layout with one gate
  at 461.5. Release 1.8's layout has no gate over 200 (run c18).

![Lane 0's SRAM edge](doc/sram_diodes.png)

`doc/sram_diodes.png` (`make diode-picture`, from run c18's final layout)
shows lane 0's SRAM at the top, its 20 um halo, and the rows below with the
diodes and tie cells of its pins boxed in red.

| figure | release 1.7 (c17, c16) | release 1.8 (c19, c18) |
|---|---|---|
| SRAM-pin diodes / all `antennanp` cells | 0 / 75 (on the rebuild at 317a8ee) | 205 / 273 (c18) |
| gates over 200 on the GDS antenna check | 4 (run q8, on the rebuild at 317a8ee) | 0 |
| power on the workload | 24.902 mW | 24.912 mW |
| clock network | 8.641 mW | 8.642 mW |
| setup, slow corner / hold, fast corner | +0.192 / +0.026 ns | +0.241 / +0.026 ns |
| hold, fast corner, func and load | +0.052 ns | +0.030 ns |
| `clk` skew, slow | 0.233 ns | 0.236 ns |
| mean `clk` insertion, slow | 2.606 ns | 2.575 ns |
| register fanout, final layout | 24 | 23 |
| cell area | 763,222 um2 | 764,459 um2 |
| IR drop, worst grid segment | 0.059%, 11.2% | 0.066%, 9.8% |

The run record is [runs/release-1.8.rst](runs/release-1.8.rst).

Open:

- The GDS antenna check names each marker by the instance that holds it,
  not by its net. It reports no margin below 200: the SRAM's own wire gives
  an input's gates up to 122 (run q9), which leaves 78 for any route to the
  pin on layers below the one where its diode is joined.
- The check's copy of the kit's deck depends on four lines of the kit's
  deck; a new kit version that changes them stops the check, by design.
- The diodes at the SRAM pins pushed 66 spare cells of 10 groups aside, by
  up to 47.48 um (group 47); the spare rules still hold (c18), and the map
  in `views/` gives their places.
- `clk` skew 0.236 ns leaves 0.014 ns to the 0.25 ns bar, and in shift and
  capture `clk` may lag `cfg_clk` by only 0.026 ns at the pins (integration
  notes, "Scan").
- `make proofs`: the moment driver keeps its three upstream time-outs, so
  its bound on the moment sums stays an assumption.
- Test mode: after a power-up in test mode the port's unreset state can
  still start an access until the scan tester sets it by shift.
- The branch of `djc_regs` that notes a request lost while busy is reached
  in test mode after a `rst_n` pulse that the configuration side sees, and
  also outside test mode, by a lane-table access captured at the second
  `cfg_clk` edge after a short `rst_n` falls; no bench run makes it.
- No scan pattern set is made; the chip must make its patterns from the
  release 1.8 netlist.
- The bench gaps of release 1.6 stand: the mask's edge in 911 of the
  `jet_mask` run's words is left to the bench's port-timing check, and a
  `CONTROL` write held through `cfg_rst_n` with bit 1 set, and the mask in
  test mode, are not run.

Nothing stands in `signoff/pending` or `tb/pending`.

## Targets and results, release 1.7

Figures are from run c17, `signoff run signoff/djc_top.toml --release` on
the build of run c16, and from c16's final checks, unless another run is
named. c16 is `make THREADS=8 signoff` in a fresh clone of bd8c411 beside
the locked files, with nothing changed while it ran.

| target (requirements, release plan) | limit | measured | run |
|---|---|---|---|
| setup, slow corner (goal `setup_slack_ns`) | at least +0.10 ns | +0.192 ns, func and load | c17 |
| hold, both corners | no negative slack, in every mode | +0.052 ns fast in func and load, +0.026 ns fast in shift, +0.107 ns slow in shift | c17 |
| power on the workload (goal `power_mw`) | at most 25.0 mW | 24.902 mW | c17 |
| clock network power (goal `clock_power_mw`) | at most 8.8 mW | 8.641 mW | c17 |
| `clk` skew over every register, slow corner | at most 0.25 ns | 0.233 ns over 5,157 register clock pins | `scripts/clock_figures.tcl`, c16 |
| spare flip-flop clock arrival, slow corner | within the registers' range widened by 0.1 ns | 106 on `clk` at 2.556 to 2.694 ns (registers 2.490 to 2.723 ns), 6 on `cfg_clk` at 2.452 to 2.462 ns (registers 2.433 to 2.516 ns) | c16 |
| latency, throughput | 16 cycles constant; 4 hits a cycle; one frame a crossing | 16, spread 0; 4; 1 | c17 |
| bench, coverage and mutants | every run; 90%; 85% and 70% | 16 of 16 items on the RTL, 24 of 24 on both netlists; 99.7% of lines and 99.5% of branches; 30 of 30 and 20 of 20 caught, 4 and 1 more proved equivalent | c17 |
| power-up with the shortest resets (`make power-up`) | no access that the host did not make; every register at its reset value | 3 of 3 cases pass; all 3 fail on release 1.6's RTL | c16; q6 |
| register fanout, placed and final layout | at most 24 sinks | 23 placed, 24 final (an antenna diode is the 24th sink) | `scripts/check_fanout.tcl`, c16 |
| die, pins, abstract | release 1.0's outline; LEF and pin file equal to `views/` byte for byte | equal (rebuilt check) | c17 |
| timing models | within 20 ps of the flat timing | within 17.1 ps | `scripts/check_views.tcl`, c16 |
| spares | 56 groups of 21 cells on release 1.4's grid, none used; every cell within 120 um | 56 groups, none used; 91.51 um at worst | `scripts/check_spares.tcl`, c16 |
| scan | every flip-flop on the 8 chains; compute chains within one flip-flop | 5,363 on chains; compute chains of 751 and 752, configuration chain of 100 | c16 |
| IR drop, grid currents | 1.5% per rail; DC current limits | 0.059%; worst segment at 11.2% | c17; `scripts/check_em.tcl`, c16 |
| DRC, LVS, antennas | no marker, no waiver | 0 markers; LVS clean; antennas clean | c17 |
| `make proofs` | every proof ends as listed | 15 passed, 2 failed: the ports driver on an expectation that this release changes, which passes when run again with it (f9b), and the moment driver's three upstream time-outs | f9, f9b |

## Release 1.7

Release 1.7 is release 1.6 with two mends, rebuilt from RTL to GDS with
release 1.4's floorplan, pin order, grid, spare grid, scan plan and
abstract.

- Power-up (`rtl/djc_regs.sv`): the register port's request flag, its two
  copies of the compute reset and its holding registers have no reset, and
  a `rst_n` of three `clk` cycles ends before the configuration side clears
  the flag. The compute side then took a flag that powered up high and
  performed what the holding registers held. It now takes a request only
  once its synchronizer has sampled the flag low since `rst_n` (three
  flip-flops); in test mode it takes the flag as it stands, as the
  documented `rst_n` pulse between two `cfg_clk` edges requires. The
  interface specification gives the new outcome under "Compute reset" and
  "Test mode". `make power-up` (`tb/djc_power_up_tb.sv`) forces that
  power-up state and reads every register back; it fails on release 1.6's
  RTL (q6) and runs in CI and in the final checks.
- Fanout: the final checks run the fanout check on the final database, and
  CI keeps the placed one. The setup repairs of the tree stage and of global
  routing no longer clone gates, since a clone gives each register that
  drives the copied gate one more sink. The final layout's worst is 24, one
  of them an antenna diode.
- Balance: a round after the first that leaves the skew no smaller is
  dropped, and its input is handed on. In c16 round 1 took the skew from
  0.521 to 0.237 ns and round 2 was dropped at 0.238 ns.
- `formal/ports`: the `ack_set` claim is now proved with free clocks too.

| figure | release 1.6 (working build, s17, q4) | release 1.7 (c17, c16) |
|---|---|---|
| power on the workload | 24.970 mW | 24.902 mW |
| clock network | 8.693 mW | 8.641 mW |
| setup, slow corner / hold, fast corner | +0.195 / +0.012 ns | +0.192 / +0.026 ns |
| `clk` skew, slow | 0.225 ns | 0.233 ns |
| mean `clk` insertion, slow | 2.437 ns | 2.606 ns |
| register fanout, final layout | not checked | 24 |

The run record is [runs/release-1.7.rst](runs/release-1.7.rst).

Open:

- `make proofs`: the moment driver keeps its three upstream time-outs, so
  its bound on the moment sums stays an assumption.
- Test mode: after a power-up in test mode the port's unreset state can
  still start an access until the scan tester sets it by shift.
- The branch of `djc_regs` that notes a request lost while busy is reached
  in test mode after a `rst_n` pulse that the configuration side sees, and
  also outside test mode, by a lane-table access captured at the second
  `cfg_clk` edge after a short `rst_n` falls; no bench run makes it
  (coverage 99.7% of lines, 99.5% of branches).
- The final fanout is at the limit of 24, with an antenna diode counted.
- `clk` skew 0.233 ns leaves 0.017 ns to the 0.25 ns bar, and in shift and
  capture `clk` may lag `cfg_clk` by only 0.026 ns at the pins (integration
  notes, "Scan").
- No scan pattern set is made; the chip must make its patterns from the
  release 1.7 netlist.
- The bench gaps of release 1.6 stand: the mask's edge in 911 of the
  `jet_mask` run's words is left to the bench's port-timing check, and a
  `CONTROL` write held through `cfg_rst_n` with bit 1 set, and the mask in
  test mode, are not run.

Nothing stands in `signoff/pending` or `tb/pending`.

## Release 1.6

Release 1.6 holds release 1.5's function in the RTL, and the block is
rebuilt from RTL to GDS with release 1.4's floorplan, pin order, grid,
spare grid, scan plan and abstract.

- The RTL, bench, SRAM model and vectors are release 1.5's patched ones,
  as the lock holds them. `design.json` chains run `jet_mask` behind
  `sparse`, and the interface specification and the model hold `JET_MASK`
  from release 1.5 on. Every formal scope and miter that holds the moment
  unit drives its `jet_mask` from one free input (run f8). Release 1.6
  builds without release 1.5's ECO files; release 1.5 is rebuilt from
  20600e5.
- Tree stage (`flow/cts.tcl`): register leaves of `buf_8` are `buf_4`
  where the slow-corner slew stays within 0.095 ns (297 of 685). Each spare
  gate has a `buf_4` leaf on an ungated tree net that the clock reaches
  0.65 ns before the balance target, and drives its flip-flops through a
  `buf_4` leaf, with the branch's balance cells between the gate and that
  leaf.
- Routed balance (`flow/balance.tcl`, `make balance`): two rounds after
  detailed routing, each in its own session on the stage before it and its
  extraction. Each measures every `clk` branch's mean late arrival, resizes,
  removes or adds balance cells at the branch roots, legalizes only those,
  routes the changed clock nets with every other net kept, saves, extracts
  and measures again, and stops if skew grows. In r16 the spread of the
  branch means went from 0.254 ns extracted to 0.137 and 0.113 ns, and the
  `clk` skew from 0.322 to 0.222 ns.
- The ECO stage blocks the east margin while it routes, because the route
  had run one net past the abstract's obstruction.
- The clock figures count every spare flip-flop and fail above 0.25 ns of
  `clk` skew or on a spare outside the registers' range widened by 0.1 ns
  (seen to fail on release 1.4's layout, run q3, and by the fault
  `spare_branch_early`).

| figure | release 1.4 (c11, c10) | release 1.6 (s17, q4) |
|---|---|---|
| power on the workload | 24.965 mW | 24.970 mW |
| clock network | 8.698 mW | 8.693 mW |
| setup, slow corner / hold, fast corner | +0.279 / +0.048 ns | +0.195 / +0.012 ns |
| `clk` skew, slow | 0.289 ns | 0.225 ns |
| spare flip-flops, slow | 1.274 to 2.588 ns | 2.403 to 2.494 ns |
| mean `clk` insertion, slow | 2.322 ns | 2.437 ns |

The run record is [runs/release-1.6.rst](runs/release-1.6.rst).

Open:

- No `make signoff` in a fresh clone at one commit has been run for release
  1.6, and no `signoff --release` on such a build. The figures above are the
  working build's.
- `make proofs` (f8) ends with 2 failures: `regs_threshold_gate` timed out
  at its 1,800 s limit on a loaded machine (it proved in 1,058 to 1,888 s
  with a longer limit), and the moment driver keeps its three upstream
  time-outs (since f4), so its bound on the moment sums stays an assumption.
- Hold in the shift mode has 0.012 ns to spare at the fast corner.
- The ungated register branch stays 0.044 ns below the balance target, and
  the balance stage's placement and spacing are judged by the router and
  sign-off, not by a check of its own.
- No scan pattern set is made; the chip must make its patterns from the
  release 1.6 netlist.
- The bench leaves the mask's edge in 911 of the `jet_mask` run's 2,440
  words to its own port-timing check, and does not run a `CONTROL` write held
  through `cfg_rst_n` with bit 1 set, or the mask in test mode. The proof of
  `entry_copy` leaves test mode out.
- The Metal1 check and the Via1 step stay at release 1.5's commit; a later
  metal-only change must take them into its own flow (integration notes,
  "Making a metal-only change").

Nothing stands in `signoff/pending` or `tb/pending`.

## Targets and results, release 1.5

Release 1.5 is a metal-only change on release 1.4, so every figure of
release 1.4's layout that the change does not touch stays as in the next
section. Figures are from run c15, `signoff run
signoff/djc_top_jet_mask.toml --release` on the build of run c14, unless
another run is named. Run c14 was `make signoff` in a fresh clone beside the
locked files, on 8 threads with an empty build folder: it rebuilt release
1.4 and signed it off, made the change, signed it off and ran the final
checks of both. It was cloned from a2f7cf0 and pulled to 20600e5 before the
change's Via1 step ran (runs/release-1.5.rst, "Release runs").

c14 gave SIGNOFF PASS on release 1.4 (32 checks, record 19 of 19, faults
11 of 11, goals 9 of 9) and on the change (33 checks, frozen, equivalence,
DRC, LVS, goals 13 of 13, faults 4 of 4 and record 19 of 19 included), and
passed release 1.4's eight final checks and the change's nine, the Metal1
check among them. It took 180 minutes. Run c15 gave SIGNOFF PASS on the
change with nothing open.

| target (requirements, release plan) | limit | measured | run |
|---|---|---|---|
| cells added, removed, moved, resized (goals) | 0 | 0, 0, 0, 0 | c15 |
| base layers, placement, pins, outline, clock tree (`[frozen]`) | unchanged | unchanged; Metal1 changed only by the 14 listed nets' Via1 | c15 |
| Metal1 mask (`scripts/check_metal1.py`) | merged Metal1 equal to release 1.4's | equal, xor 0 um2; the 14 nets carry no Metal1 wire or patch | c14 |
| nets routed again (goal) | at most 84, from the patch | 30 | c15 |
| setup, slow corner (goal `setup_slack_ns`) | at least +0.10 ns | +0.279 ns, func and load | c15 |
| hold at the slow and fast corners | no negative slack, in every mode | +0.168 ns slow, +0.048 ns fast, in func, load and shift | c15 |
| the change's own paths | setup and hold met at both corners | setup +2.478 ns, hold +0.071 ns at worst | `make eco-paths`, p1 |
| power on the workload (goal `power_mw`) | at most 25.0 mW | 24.966 mW | c15 |
| clock network power (goal `clock_power_mw`) | at most 8.8 mW | 8.700 mW | c15 |
| `clk` skew at the slow corner, the mask register counted | at most 0.35 ns | 0.289 ns over 5,154 register clock pins, the mask register among them | `scripts/clock_figures.tcl`, c14 |
| mask register clock arrival | inside 2.144 to 2.495 ns (slow) | 2.421 ns (`spare_g36_flop_0`) | c14 (ECO log) |
| antennas | no violation, repaired in metal only | 1 after routing, repaired with the spare diode of group 06; 0 | c15 |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | c15 |
| bench, coverage and mutants on the patched RTL | every run; 90%; 85% and 70% | bench 16 of 16 items on the RTL, gate-level 24 of 24 on both netlists; 100% of 749 lines and 199 branches; 30 of 30 and 20 of 20 caught, 4 and 1 more proved equivalent by sign-off | c15 |
| equivalence | the ECO netlist equal to the resynthesized patched RTL | proved | c15 |
| hand-off views | abstract and pin file equal to release 1.4's; models within 20 ps of the flat timing | LEF, pin file, models and spare map equal to the committed views (rebuilt check); models within 11.2 ps | c15, `scripts/check_views.tcl` in c14 |
| spare rules | unused groups as in release 1.4; used spares listed in the map | the 56 groups hold to release 1.4's rules; 11 spares in use, 11 listed, 0 unlisted | `scripts/check_spares.tcl`, c14 |

## Release 1.5

Release 1.5 adds `CONTROL[1]` `JET_MASK`. While it is 1, bit 39
(`delayed_jet`) of every frame word is sent as 0, bits 36 to 38 are sent
unchanged, and `JET_COUNT` counts the words as sent. It is made on release
1.4's final database with spare cells alone. The RTL holds the mask from
release 1.6 on. The files named below are in the tree, where section
"Repository" lists them, except `views/release_1.5/`, which is at release
1.5's commit, 20600e5, only:

- `eco/jet_mask.patch` holds the change to the RTL, the interface
  specification, the model, the generator with its `jet_mask` vectors and the
  bench (run `jet_mask`, chained behind `sparse`). `make` applies it to a copy
  under `build/djc_top_jet_mask/src` and synthesizes the copy for the
  equivalence check. None of the release 1.4 vectors writes `CONTROL` with
  bit 1 set, and every release 1.4 run passes unchanged on the ECO netlist.
- `eco/jet_mask.tcl` opens release 1.4's final database, takes the mask
  register `spare_g36_flop_0` from a `clk` group by its clock arrival, builds
  the write term from kept nets in four gates of group 36, masks frame bit 39
  with the multiplexer of group 52, adds the mask to read bit 1 with three
  cells of group 06, routes the 28 changed nets again on Metal2 to Metal5,
  and repairs the one antenna violation with group 06's diode. It adds,
  removes, moves and resizes no cell.
- `eco/jet_mask_vias.py` then puts back at release 1.4's place every Via1
  whose Metal1 enclosure the router had moved out of a pin, or moves it
  inside a pin that had none, with a Metal2 jog (11 vias on 9 nets), so
  that the Metal1 mask stays release 1.4's. `eco/jet_mask_final.tcl` checks
  antennas again, extracts, and writes the database, DEF, netlist and SPEF.
- `signoff/djc_top_jet_mask.toml` holds release 1.4's limits and goals, the
  cell and rerouted-net goals, the `[frozen]` table against release 1.4's
  final database, and four faults: the mask not applied, the mask not
  cleared by `rst_n`, a used spare missing from the map, and a Metal1 shape
  added.
- Own checks on the ECO layout: the Metal1 check, the spare check with the
  used spares from the release 1.5 map, the clock figures with the mask
  register counted, and the scan shift, four-state (on the netlist), fanout
  and view checks. `views/release_1.5/` holds the models, the pin file and
  the spare map with a function column.

| figure | release 1.4 (c11, c10) | release 1.5 (c15, c14) |
|---|---|---|
| power on the workload | 24.965 mW | 24.966 mW |
| clock network | 8.698 mW | 8.700 mW |
| setup, slow corner / hold, fast corner | +0.279 / +0.048 ns | +0.279 / +0.048 ns |
| `clk` skew, slow | 0.289 ns | 0.289 ns |
| cells | 46,895 placed, 110,121 with fill | unchanged |
| spares used | 0 | 11 of 1,176 |

The run record is [runs/release-1.5.rst](runs/release-1.5.rst).

Open:

- No scan pattern set is made; the chip must make its patterns again.
- The bench leaves the mask's edge in 911 of the `jet_mask` run's 2,440
  words to its own port-timing check, and does not run a `CONTROL` write held
  through `cfg_rst_n` with bit 1 set, or the mask in test mode.
- Run c14 was cloned from a2f7cf0 and pulled twice: to 7a2387c (the
  pending list emptied, two mutant proofs) while release 1.4 was built, and
  to 20600e5 (a path kept under one via's Metal2 patch) while the change
  was routed, before its Via1 step ran. Release 1.4's inputs did not change.
- The two survivors of release 1.5's first mutant draw (run c13) are
  equivalent mutants, proved in run f7 ([runs/mutant-proofs.rst](runs/mutant-proofs.rst));
  the proof of `entry_copy` leaves test mode out.
- Release 1.4's open items stand.

Nothing stands in `signoff/pending` or `tb/pending`.

## Targets and results, release 1.4

Figures are from run c11, `signoff run signoff/djc_top.toml --release` on the
build of run c10, unless another run is named. Run c10 was `make signoff` in a
fresh clone of commit c6b6853 beside the locked files, on 8 threads, with an
empty build folder: it built every stage to GDS and the views, gave SIGNOFF
PASS (lock and record included, goals 9 of 9, faults 11 of 11) and passed the
eight final checks. Sign-off's record of the same layout, taken in c10's
build before its sign-off step, wrote `runs/signoff.csv`. Runs are listed in
[runs/index.rst](runs/index.rst).

| target (requirements, release plan) | limit | measured | run |
|---|---|---|---|
| compute clock at the slow corner, 5% OCV | 120.24 MHz (8.316 ns) | setup slack +0.279 ns, func and load | c11 |
| setup floor (goal `setup_slack_ns`) | at least +0.10 ns | +0.279 ns | c11 |
| hold at the slow and fast corners | no negative slack, in every mode | +0.168 ns slow, +0.048 ns fast, in func, load and shift | c11 |
| power on the workload (goal `power_mw`) | at most 25.0 mW | 24.965 mW | c11 |
| clock network power (goal `clock_power_mw`) | at most 8.8 mW | 8.698 mW | c11 |
| `clk` skew at the slow corner | at most 0.35 ns | 0.289 ns | `scripts/clock_figures.tcl`, c10 |
| `scan_en` in the shift mode | 20% of the 50 ns shift period, to every `SCE` pin | setup +33.704 ns (slow); hold +1.341 ns slow, +0.423 ns fast | c11 (setup), `make shift-paths` in c10 (hold) |
| hit input delay | 3.3 ns | met in func and load | c11 |
| frame output delay | 3.7 ns | met in func and load | c11 |
| register port input and output delay | 12.5 ns on the 40 MHz clock | met in func and load | c11 |
| outline | die area at most 1,650,000 um2 | 1797.60 x 898.80 um, 1,615,683 um2, release 1.0's | c11 |
| starting utilization | 53% | 53.38% at the floorplan, 62.7% final | c10 (floorplan), c11 |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signal wire on Metal2 to Metal5 only; no wire on TopMetal2 | c11 |
| static IR drop | at most 1.5% per rail inside the block | 0.074% (0.889 mV), fed at the chip's TopMetal2 crossings | c11 |
| grid currents | DC limits of the technology LEF | worst segment at 11.7% of its limit | `scripts/check_em.tcl`, c10 |
| latency | at most 18 cycles, constant | 16 cycles, spread 0 | c11 (bench) |
| throughput | 4 hits per cycle, 1 frame per crossing | 4.0 and 1.0 | c11 (bench) |
| register fanout | at most 24 sinks | 23 | `scripts/check_fanout.tcl`, c10 |
| size | about 33,000 cells | 33,303 logic cells; 46,895 cells placed, spares included | c11 |
| scan | full scan, chains balanced, spares on their domain's chains | 5,359 flip-flops on 8 chains; compute chains 751 and 752, configuration chain 98 | `scripts/scan_shift/run.sh` and the floorplan check, c10 |
| spare cells | about 56 groups of 21 cells; every standard cell within 120 um of a group | 56 groups, 1,176 cells, 19,305 um2; worst distance 92.08 um | `scripts/check_spares.tcl`, c10 |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | c11 |
| bench, coverage and mutants | every run; 90%; 85% and 70% | 12 entries (14 runs) pass on RTL and both netlists; 100% of lines and branches; 30 of 30, 20 of 20 | c11 |
| hand-off views | the abstract and pin file equal to release 1.0's; models within 20 ps of the flat timing | LEF and pin file unchanged (rebuilt check); models within 11.3 ps | c11, `scripts/check_views.tcl` in c10 |
| clock insertion, for the chip | (no target) | `clk` registers 2.322 ns mean; `cfg_clk` 2.394 ns, 0.010 ns skew (slow corner) | `scripts/clock_figures.tcl`, c10 |

The table of figures that the record check holds later runs to is
[runs/signoff.csv](runs/signoff.csv), written from c10's layout.

## Release 1.4

Release 1.4 has release 1.3's RTL, function, clock, latency, ports, pin
order, outline, floorplan, grid and abstract. It adds spare cells, so that a
later change can be made in the metal and via layers alone, and times the
scan enable. What changed:

- A spare stage after global placement (`flow/spares.tcl`) puts 56 groups of
  21 cells (1,176 cells, 19,305 um2 in run c10) on a 10 by 6 grid over the
  core, less the points on the SRAM pairs, plus one group at each pair's
  inner corner. Each group holds 2 `inv_2`, 2 `nand2_2`, 2 `nor2_2`,
  `a21oi_2`, `o21ai_1`, `xor2_1`, `xnor2_1`, `mux2_2`, `buf_4`, two
  `sdfrbpq_1` behind an `slgcp_1`, an `antennanp`, and 4 `tielo` and a
  `tiehi` with at most 7 pins each (c10). The read registers under the SRAM
  data pins are held FIRM while the stage legalizes. The combinational
  spares and ties are dont_touch, and the ECO's downsizing leaves every
  spare at its size.
- Each spare gate's `GATE` is tied low and its `SCE` takes `scan_en`; the
  spare flip-flops have `D` low and `RESET_B` high and are stitched into the
  chains of their domain (groups 05 and 06 on `cfg_clk`).
- The tree stage takes the spare gates off the clocks while the tree is
  built, then gives each a `buf_1` leaf of its own, and the balance stops
  with an error when a register clock pin of `clk` is in no branch (R27 in
  the design review).
- `constraints/shift.sdc` holds only `test_mode` at 1, so the shift mode
  times `scan_en` to every `SCE` pin, with shift entry, exit and capture at
  20 MHz.
- `views/djc_top_spares.csv` (the spare map, a rebuilt view) and
  `scripts/check_spares.tcl`, in CI on the placed design and in the final
  checks on the routed one. The clock figures now fail above 0.35 ns of
  `clk` skew.

| figure | release 1.3 (c9, c8) | release 1.4 (c11, c10) |
|---|---|---|
| power on the workload | 24.371 mW | 24.965 mW |
| clock / sequential / combinational / SRAM | 8.224 / 9.635 / 3.693 / 2.819 mW | 8.698 / 9.633 / 3.815 / 2.819 mW |
| setup, slow corner | +0.291 ns | +0.279 ns |
| hold, fast corner | +0.045 ns | +0.048 ns |
| `clk` mean / skew, slow | 2.228 / 0.296 ns | 2.322 / 0.289 ns |
| logic / placed cells | 33,303 / 45,500 | 33,303 / 46,895 |
| cell area, utilization | 738,049 um2, 61.2% | 760,041 um2, 62.7% |
| wire length | 2.209 m | 2.249 m |
| IR drop | 0.071% | 0.074% |
| scan flip-flops | 5,247 | 5,359 |
| view check | within 12.8 ps | within 11.3 ps |

The spares add 0.59 mW, 0.47 mW of it in the clock network: the spare
gates' clock pins and their leaves, and the 40 balance cells more than
release 1.3's tree needed. The run record is
[runs/release-1.4.rst](runs/release-1.4.rst).

Open, none of which misses a target:

- The spare leaves are `buf_1`, where the release plan asks for `buf_4`.
  With `buf_4` leaves (run r9) the block drew 25.107 mW and 8.852 mW of
  clock, over both goals. `buf_1` balance cells to pay for them (r10, c10a)
  missed the skew limit (0.388 and 0.416 ns), and `buf_4` latency chains
  (r11) cost more tree power than they saved. `buf_4` in place of the
  `buf_8` cells that drive registers alone below the clock gates (r13, s13)
  met both power goals with `buf_4` spare leaves (24.843 and 8.613 mW), but
  gave 0.374 ns of skew: the balance works from placement estimates, which
  differ from the extracted branch means by up to 0.19 ns (run q2).
  Balancing again on the routed layout is left for a later release.
- Power is 0.035 mW and clock power 0.102 mW under their goals (c11).
- The timer holds a clock gate's output at 0 when `GATE` is constant, even
  with `SCE` at 1, so the shift mode and the flow open the spare gates by
  case analysis on `GATE`. This also times the spare flip-flops as clocked in
  capture, where they stand still.
- The spare branches are not balanced: the spare flip-flops' clock arrives
  1.274 to 2.588 ns at the slow corner (run q1), against 2.175 to 2.464 ns
  at the registers. A later change that uses one must time its paths. No
  check holds their arrival.
- The metal-only change procedure of the integration notes has not been
  tried on this layout, and no antenna check of a later change was run.
- `make proofs` was not run for this release; the RTL is release 1.3's.
- From release 1.3: `formal/moment/run.sh` fails on three time-outs, four
  review survivors and nine of seeds 8 to 10 stay unanswered, there is no
  scan test-pattern set, the bench's SRAM model checks pin order at zero
  delay only, density was not checked (c11), and hold has 0.048 ns to spare
  at the fast corner (c11). The scan enable is now timed.

Nothing stands in `signoff/pending` or `tb/pending`.

## Release 1.3

Release 1.3 has release 1.2's function, clock, latency, ports, pin order,
outline, floorplan, grid and abstract, and draws 24.37 mW on the workload
instead of 42.84 mW. A breakdown of release 1.2's power (run b1) showed 21.97
mW in a clock tree built from `sg13g2_buf_16` alone and 4.73 mW in the
cones' XB flip-flops, which were clocked on every edge but load a hit in
only 1.7 to 4.9% of cycles. What changed:

- Each cone's XB carry-save pair is clocked through a gate of its own, on a
  hit and once after the last one, so an idle pair holds zeros. The compute
  reset sets `xb_hit`, so the pair, which has no reset, loads zeros on every
  edge while `rst_n` is low (R23 in the design review).
- `JET_COUNT` is clocked only on a counted word or a write.
- The clock tree takes `buf_4` leaves under a `buf_8` trunk, and delay cells
  at the root of each early branch balance the gated branches and the SRAM
  clock pins to one mean arrival.
- The ECO stage downsizes cells with slack after its timing repair, and
  stops at 0.4 ns over the setup floor of +0.10 ns.
- While clocks are ideal, the new gates' clock pins carry their lead over
  their registers (0.71 ns) as a latency.
- `make proofs` starts the cone miters from reset with every register that
  has no reset free in each copy, and proves each new gate against the
  register clocked on every edge.

| figure | release 1.2 (c7, c6) | release 1.3 (c9, c8) |
|---|---|---|
| power on the workload | 42.84 mW | 24.37 mW |
| clock / sequential / combinational / SRAM | 21.97 / 14.09 / 3.97 / 2.82 mW | 8.22 / 9.63 / 3.69 / 2.82 mW |
| setup, slow corner | +0.336 ns | +0.291 ns |
| hold, fast corner | +0.048 ns | +0.045 ns |
| `clk` mean / skew, slow | 2.216 / 0.463 ns | 2.228 / 0.296 ns |
| clock tree cells | 1,807 `buf_16`, 62 gates | 1,255 `buf_8`, 361 `buf_4`, 71 gates |
| logic / placed cells | 33,360 / 46,310 | 33,303 / 45,500 |
| cell area, utilization | 802,525 um2, 65.5% | 738,049 um2, 61.2% |
| wire length | 2.206 m | 2.209 m |
| IR drop | 0.084% | 0.071% |
| view check | within 15.4 ps | within 12.8 ps |

Of the 18.47 mW saved, the gates give 11.14 mW, the tree 7.13 mW and the
downsizing 0.20 mW, each measured alone by sign-off's power check in runs
a1 to a3 ([runs/release-1.3.rst](runs/release-1.3.rst)).

Open, none of which misses a target:

- The proofs hold `scan_en` at 0, so the pair's reload after a scan shift
  rests on the scan shift simulation and the gate-level runs.
- `make proofs` fails on `formal/moment/run.sh` as in release 1.2: three
  register steps of the bound S1 <= 255 E time out at 600 s (run f6: 13
  passed, 1 failed). Of these, `upstream_crossbar` now also carries the
  invariant that an idle XB pair holds zeros.
- `regs_threshold_gate` took 1,365 s of its 1,800 s limit in f6 on a loaded
  machine.
- Four survivors of release 1.2's review draws stay neither caught nor
  proved, and seeds 8 to 10 leave nine survivors (below, under release 1.2).
  Sign-off's own draw catches 30 of 30 and 20 of 20.
- With `scan_en` free, the flow's own setup on the scan enable to the clock
  gates' `SCE` pins is thin. Sign-off holds `scan_en` constant in every
  mode, so the shift-entry timing of that net is not judged.
- The plan modelled the gates' lead at 0.71 ns. After the tree the new
  gates' clock pins lead their registers by 0.9 to 1.0 ns, and every new
  enable still has 1.8 ns or more of slack (run a1).
- Hold has 0.045 ns to spare at the fast corner.
- There is no scan test-pattern set, the bench's SRAM model checks pin order
  at zero delay only, and density was not checked.

Nothing stands in `signoff/pending` or `tb/pending`.

## Release 1.2

Release 1.2 has no change of function, ports, pins, outline or floorplan
against release 1.1. What changed:

- The sources hold the counter (`rtl/djc_jet_count.sv` and the changed
  `djc_regs` and `djc_top`), equal to the locked RTL. The model, the bench
  and the vectors of the `jet_count` run are part of the main line, and
  `eco/` with its configuration left it.
- The floorplan keeps release 1.0's outline instead of sizing a new one from
  the netlist, which would have grown the die by one 1.68 um step.
- The abstract's obstruction is held to the area that release 1.0's
  abstract reserves, after a check that the layout lies inside it, so the
  LEF is release 1.0's byte for byte.
- The tree stage splits any clock net over the kit's fanout limit of 8. The
  rebuilt placement left the `cfg_clk` root driving 16 buffers.
- The bench gained the run `datapath`, exact `cfg_ack` edges across a
  compute reset, an exact `JET_COUNT` read after `rst_n`, and `cfg_rst_n`
  driven from the vectors. `make proofs` proves mutants that no port can
  see.

Of the 23 survivors of the review draws (seeds 2 to 7), 9 are now caught by
bench tests and 10 are proved by `make proofs`. Four stay open (below). The
table is in the run record [runs/release-1.2.rst](runs/release-1.2.rst),
with seeds 8 to 10, drawn once afterwards: 30 of 30 and 19 of 20, 28 of 30
and 19 of 20, 27 of 30 and 18 of 20.

Open, none of which misses a target:

- Four survivors of seeds 2 to 7 are neither caught nor proved:
  `crossing.last_phase` never reset (no proof), `shift_lookup` loaded on the
  other phase (its parts are proved, their composition is argued; seeds 9
  and 10 drew it again), and two `at_most_m2` terms of the moment unit
  (proved only under the bound S1 <= 255 E at its input, whose proof has
  three steps that time out, so `make proofs` fails on
  `formal/moment/run.sh`).
- Seeds 8 to 10 leave nine survivors, seven of them new, recorded and not
  answered.
- The register-port proof of mutant 108 of seed 3 rests on the specified
  clocks: at most four `clk` edges between two `cfg_clk` edges.
- The `clk` tree's mean insertion at the slow corner is 2.216 ns, 0.08 ns
  more than release 1.1's, with 0.463 ns of skew. The chip takes it from the
  new timing models.
- Hold has 0.048 ns to spare at the fast corner. The counter holds its value
  without a clock gate, and power is 0.19 mW above release 1.0's.
- Scan is checked by shifting a pattern through every chain; there is no
  test-pattern set.
- The bench's SRAM model checks the order of pin changes at zero delay
  only; setup and hold at the macro pins rest on sign-off's timing.

## Building and testing

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; `signoff help` describes its
checks), OpenROAD, Yosys with `read_slang`, SymbiYosys with ABC and Yices (for
`make proofs`), Verilator 5, Icarus Verilog 13, KLayout with its Python
module, and Python 3.11. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the repository.

The test command is `make ci`. It runs the model's unit tests, checks that the
bench vectors are current, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through placement, runs
`signoff run --early` on the placed database, and runs the project's own
checks (floorplan and scan rules, register fanout, spare rules, scan shift,
four-state simulation, power-up simulation), and the GDS antenna check on a
small layout with one gate over the ratio limit, which it must fail
(`make antenna-fault`).

| target | what it does |
|---|---|
| `make report` | synthesis, floorplan, scan, power grid, placement and repair, with reports |
| `make route` | clock trees, repair after the tree, global and detailed routing |
| `make balance` | the two rounds of the clock balance on the routed layout (`flow/balance.tcl`) |
| `make gds` | ECO on the routed database, fill, final database and GDS |
| `make views pin-order` | LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC, north-edge pin file |
| `make views-commit` | copies the LEF, the slow and fast Liberty and the pin file into `views/` |
| `make check-views clock-figures` | the view check and the clock insertion and skew figures (fails above 0.25 ns of `clk` skew, or on a spare flip-flop outside the registers' range widened by 0.1 ns) |
| `make spare-map check-spares-final` | the spare map from the final layout, and the spare rules on it (`make check-spares` holds the placed design to them) |
| `make shift-paths spare-clock` | reports: the worst shift-mode paths, and the spare flip-flops' clock arrival |
| `make tree-power branch-means` | reports: the tree cells' power by kind at the tree stage, for comparing attempts before routing, and each `clk` branch's mean arrival by estimate and extracted; `scripts/tree_census.tcl` counts the tree's cells by role |
| `make spare-picture layout-picture` | `doc/spares.png` and `doc/layout.png` from the final layout |
| `make proofs` | the equivalence proofs of mutants that no port can see, and of the clock gates (not in CI; about 50 minutes) |
| `make power-up` | the power-up simulation of the register port's unreset state (`tb/djc_power_up_tb.sv`, Icarus) |
| `make check-antenna-gds` | the antenna check on the final GDS, with the SRAMs' own gates and wires (`scripts/check_antenna_gds.py`, about 7 minutes); `make antenna-fault` shows it failing on a small faulty layout |
| `make diode-picture` | `doc/sram_diodes.png`, lane 0's SRAM edge with its antenna diodes and tie cells marked |
| `make signoff` | the build to GDS, views, pin file and spare map, `signoff run signoff/djc_top.toml`, then the ten final checks (floorplan and scan rules, register fanout on the final layout, spare rules, scan shift, four-state and power-up simulations, grid currents, view check, clock figures, antennas on the GDS); not the proofs or the reports |

Each stage writes its database under `build/djc_top/` and reruns only when
the content of its inputs or settings changes. The thread count is a setting
(`THREADS`, default 8), so results repeat exactly at a fixed count; a
different count reruns the flow.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact Python reference model and its unit tests |
| `tb/`, `tests/cases/` | the self-checking bench with its SRAM model, and the vectors with their generator |
| `formal/` | the equivalence proofs of mutants, with their models of the clock gate and the SRAM |
| `constraints/` | `func.sdc` (modes func and load) and `shift.sdc` |
| `flow/` | the Tcl flow, one script per stage, and its make rules |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits, the generated supply feed points |
| `views/` | the committed hand-off views, each written by the flow |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/`, `scripts/check_metal1.py`, `scripts/check_metal1_nets.tcl`, `signoff/djc_top_jet_mask.toml`, `tests/faults/add_metal1_shape.py` | release 1.5's metal-only change: its patch, ECO and Via1 scripts, Metal1 check, sign-off configuration and fault. Outside the build and CI; they run at 20600e5, whose Makefile includes `eco/jet_mask.mk` |
