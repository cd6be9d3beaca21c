# Delayed-jet timing combiner

The delayed-jet timing combiner (`djc_top`) is the processing core of a
calorimeter Level-1 trigger-primitive chip. Each compute cycle it takes up to
four crystal hits from the link block to the north, calibrates their times
through per-lane SRAM tables, sums their energy moments into eight cones over
each 25 ns bunch crossing, ranks the three most energetic cones, computes their
mean time and time variance, applies pileup-dependent thresholds, and returns
one frame of three 48-bit words per crossing. A register, `JET_COUNT`, counts
the frame words sent with the delayed-jet flag set. The block is hardened as
one flat level on IHP SG13G2 at 120.24 MHz, with four RM_IHPSG13_1P_512x16
SRAMs.

![Final layout](doc/layout.png)

The SRAM pairs sit at the north corners with their pins facing south, the hit
and frame pins fill the north edge between them, and the register port, clocks
and scan pins are on the south edge. The vertical lines are the TopMetal1
supply straps. The picture is `doc/layout.png`, written by `make
layout-picture` from release 1.3's final layout.

## Releases

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.0 | 751b7dc | the block at eight cones, from RTL to GDS | `make signoff` in a clean clone of 751b7dc ([runs/release.rst](runs/release.rst)) |
| 1.1 | 8fe687e | `JET_COUNT` added as a functional ECO on release 1.0's routed database | `make signoff` in a clean clone of 8fe687e, which rebuilds release 1.0 and then makes the ECO ([runs/jet-count-eco.rst](runs/jet-count-eco.rst)) |
| 1.2 | 1474658 | release 1.1's function in the RTL, rebuilt from RTL to GDS with release 1.0's floorplan, pin order, grid, clock plan and scripts, and a stronger bench | `make signoff` in a clean clone of 1474658 ([runs/release-1.2.rst](runs/release-1.2.rst)); its records, the moment-unit proofs and the documents followed in later commits |
| 1.4 | c6b6853 | release 1.3 with 56 spare-cell groups for metal-only changes and `scan_en` timed in the shift mode; 24.965 mW, setup +0.279 ns, hold +0.048 ns, `clk` skew 0.289 ns (runs c10, c11) | `make signoff` in a clean clone of c6b6853, with the record and views of bab35dc ([runs/release-1.4.rst](runs/release-1.4.rst)) |
| 1.3 | ce8f02c | release 1.2's function at 57% of its power: clock gates on each cone's XB pair and on `JET_COUNT`, a clock tree of `buf_4` leaves under a `buf_8` trunk, and downsizing in the ECO stage, with release 1.0's floorplan, pin order, grid and abstract | `make signoff` in a clean clone of ce8f02c ([runs/release-1.3.rst](runs/release-1.3.rst)); its sign-off figures, records and documents followed in later commits |

Each clone must sit beside the locked files of its own time: the lock check
of release 1.0 or 1.1 fails against release 1.2's locked RTL, which holds the
counter. The abstract `views/djc_top.lef` is the same file in all four
releases, so the chip's floorplan takes any of them unchanged.

## Targets and results, release 1.3

Figures are from run c9, `signoff run signoff/djc_top.toml --release` on the
build of run c8, unless another run is named. Run c8 was `make signoff` in a
fresh clone of commit ce8f02c beside the locked files, on 8 threads, with an
empty build folder: it built every stage to GDS and the views, gave SIGNOFF
PASS (lock and record included) and passed the seven final checks. Run s8,
the first sign-off of the same layout, wrote `runs/signoff.csv` with the same
figures. Runs are listed in [runs/index.rst](runs/index.rst).

| target (requirements, release plan) | limit | measured | run |
|---|---|---|---|
| compute clock at the slow corner, 5% OCV | 120.24 MHz (8.316 ns) | setup slack +0.291 ns, func and load | c9 |
| setup floor of release 1.3 (goal `setup_slack_ns`) | at least +0.10 ns | +0.291 ns | c9 |
| hold at the slow and fast corners | no negative slack | +0.182 ns slow, +0.045 ns fast, in every mode | c9 |
| power on the workload (goal `power_mw`) | at most 35.0 mW | 24.37 mW | c9 |
| clock network power (goal `clock_power_mw`) | at most 13.0 mW | 8.22 mW | c9 |
| `clk` skew at the slow corner | at most 0.463 ns (release 1.2's) | 0.296 ns | `scripts/clock_figures.tcl`, c8 |
| hit input delay | 3.3 ns | met in func and load | c9 |
| frame output delay | 3.7 ns | met in func and load | c9 |
| register port input and output delay | 12.5 ns on the 40 MHz clock | met in func and load | c9 |
| outline | die area at most 1,650,000 um2 | 1797.60 x 898.80 um, 1,615,683 um2, release 1.0's | c9 |
| starting utilization | 53% | 53.4% at the floorplan, 61.2% final | c8 (floorplan), c9 |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signal wire on Metal2 to Metal5 only; no wire on TopMetal2 | c9 |
| static IR drop | at most 1.5% per rail inside the block | 0.071% (0.85 mV), fed at the chip's TopMetal2 crossings | c9 |
| grid currents | DC limits of the technology LEF | worst segment at 9.9% of its limit | `scripts/check_em.tcl`, c8 |
| latency | at most 18 cycles, constant | 16 cycles, spread 0 | c9 (bench) |
| throughput | 4 hits per cycle, 1 frame per crossing | 4.0 and 1.0 | c9 (bench) |
| register fanout | at most 24 sinks | 23 | `scripts/check_fanout.tcl`, c8 |
| size | about 33,000 cells | 33,303 logic cells; 45,500 cells placed | c9 |
| scan | full scan, chains balanced | 5,247 flip-flops on 8 chains; compute chains 736 (six) and 737 (one) | `scripts/scan_shift/run.sh` and the floorplan check, c8 |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | c9 |
| bench, coverage and mutants | every run; 90%; 26 of 30 and 14 of 20 | 12 entries (14 runs) pass on RTL and netlists; 100% of lines and branches; 30 of 30, 20 of 20 | c9 |
| hand-off views | the abstract equal to release 1.0's; models within 20 ps of the flat timing | LEF and pin file unchanged (rebuilt check); models within 12.8 ps | c9, `scripts/check_views.tcl` in c8 |
| clock insertion, for the chip | (no target) | `clk` registers 2.228 ns mean; `cfg_clk` 2.265 ns, 0.011 ns skew (slow corner) | `scripts/clock_figures.tcl`, c8 |

The table of figures that the record check holds later runs to is
[runs/signoff.csv](runs/signoff.csv), written by run s8 on the same layout.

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
checks (floorplan and scan rules, register fanout, scan shift, four-state
simulation).

| target | what it does |
|---|---|
| `make report` | synthesis, floorplan, scan, power grid, placement and repair, with reports |
| `make route` | clock trees, repair after the tree, global and detailed routing |
| `make gds` | ECO on the routed database, fill, final database and GDS |
| `make views pin-order` | LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC, north-edge pin file |
| `make views-commit` | copies the LEF, the slow and fast Liberty and the pin file into `views/` |
| `make check-views clock-figures` | the view check and the clock insertion and skew figures |
| `make proofs` | the equivalence proofs of mutants that no port can see, and of the clock gates (not in CI; about 50 minutes) |
| `make signoff` | everything above but the proofs, from a clean checkout: the build, `signoff run signoff/djc_top.toml` and the seven final checks |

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits, the generated supply feed points |
| `views/` | the committed hand-off views, each written by the flow |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
