# Delayed-jet timing combiner

The delayed-jet timing combiner (`djc_top`) is the processing core of a
calorimeter Level-1 trigger-primitive chip. Each compute cycle it takes up to
four crystal hits from the link block to the north, calibrates their times
through per-lane SRAM tables, sums their energy moments into eight cones over
each 25 ns bunch crossing, ranks the three most energetic cones, computes their
mean time and time variance, applies pileup-dependent thresholds, and returns
one frame of three 48-bit words per crossing. It is hardened as one flat block
on IHP SG13G2 at 120.24 MHz, with four RM_IHPSG13_1P_512x16 SRAMs.

![Final layout](doc/layout.png)

The SRAM pairs sit at the north corners with their pins facing south, the hit
and frame pins fill the north edge between them, and the register port, clocks
and scan pins are on the south edge. The vertical lines are the TopMetal1
supply straps.

## Targets and results

Figures are from the full sign-off run s3 of `signoff run
signoff/djc_top.toml` on the final database, unless another run is named;
runs are listed in [runs/index.rst](runs/index.rst).

| target (requirements) | limit | measured | run |
|---|---|---|---|
| compute clock at the slow corner, 5% OCV | 120.24 MHz (8.316 ns) | setup slack +0.060 ns, func and load | s3 |
| hold at the slow and fast corners | no negative slack | +0.200 ns slow, +0.026 ns fast, in every mode | s3 |
| hit input delay | 3.3 ns | met in func and load | s3 |
| frame output delay | 3.7 ns | met in func and load | s3 |
| register port input and output delay | 12.5 ns on the 40 MHz clock | met in func and load | s3 |
| outline | die area at most 1,650,000 um2 | 1797.60 x 898.80 um, 1,615,683 um2 | s3 |
| starting utilization | 53% | 53.1% at the floorplan, 65.5% final | p8, s3 |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signal wire on Metal2 to Metal5 only; no wire on TopMetal2 | s3 |
| static IR drop | at most 1.5% per rail inside the block (half of the 3% at the cells) | 0.101% (1.21 mV), fed at the chip's TopMetal2 crossings | s3 |
| grid currents | DC limits of the technology LEF | worst segment at 14.9% of its limit | `scripts/check_em.tcl` on s3 |
| latency | at most 18 cycles, constant | 16 cycles, spread 0 | s3 (bench) |
| throughput | 4 hits per cycle, 1 frame per crossing | 4.0 and 1.0 | s3 (bench) |
| register fanout | at most 24 sinks | 24 | `scripts/check_fanout.tcl` on the final database |
| size | about 33,000 cells | 33,174 logic cells (8 cones); 46,199 cells placed | s3 |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | s3 |
| hand-off views | abstract and timing models usable as delivered | model against flat port slack within 15 ps | `scripts/check_views.tcl`, v1 |
| power on the workload | (no target) | 42.6 mW | s3 |
| clock insertion and skew, for the chip | (no target) | `clk` registers 2.134 ns mean, 0.441 ns skew; `cfg_clk` 2.181 ns, 0.022 ns (slow corner) | `scripts/clock_figures.tcl`, v1 |

Run s3 signed off the final database of run r4. The table of figures that
the record check holds later runs to is [runs/signoff.csv](runs/signoff.csv),
written by s3. The picture above is `doc/layout.png`, written by `make
layout-picture` from the final layout.

## Release 1.0

Release 1.0 is the block at eight cones. Its figures above come from runs
r4 and s3, built from the files of the release commit (tag `v1.0`). The
release run, `make signoff` in a clean clone of that commit followed by
`signoff run signoff/djc_top.toml --release`, is recorded in
[runs/release.rst](runs/release.rst). Both ended with SIGNOFF PASS
(31 checks passed; lock, frozen and levels not applicable), the seven final
checks passed, and every figure equalled s3's. The clean rebuild took 57
minutes on 8 threads.

Closed in this release:

- Eight cones, the planned size: 33,174 logic cells, die 1797.60 x 898.80 um
  within the outline goal of 1,650,000 um2. `frame_data[3]` is always 0 and
  is listed as an allowed constant output.
- Every SRAM pin changes only at a `clk` edge, also through a compute reset
  asserted between edges. The bench's SRAM model checks it in every run.
- The flow extracts and times its corners as sign-off does. On the final
  database its setup and hold slacks (+0.060 and +0.026 ns) are within 1 ps
  of sign-off's (+0.0597 and +0.0255 ns).
- The register port's timing is settled, and the bench catches 30 of 30 and
  20 of 20 mutants of the first draw. Coverage is 100% of lines and
  branches.
- The hand-off views are committed in `views/` and checked against the
  layout and the flat timing.

Open, none of which misses a target:

- Setup has 0.060 ns to spare, on cone 3's accumulator carry chain, which
  the placer spreads over the block in bit slices. Hold has 0.026 ns, at the
  hold check of an SRAM address pin at the fast corner.
- The register fanout is exactly at its limit of 24.
- Two mutants of the second draw survive (`crossing.last_phase` and lane
  1's `cal_accept`, each never reset). Each is argued not to reach an
  output, on a probe and on reading the RTL, not on a proof.
- Scan is checked by shifting a pattern through every chain; there is no
  test-pattern set.
- The bench's SRAM model checks the order of pin changes at zero delay
  only; setup and hold at the macro pins rest on sign-off's timing.

Nothing stands in `signoff/pending` or `tb/pending`.

## Building and testing

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; `signoff help` describes its
checks), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout with its Python module, and Python 3.11. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2` and the platform files from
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
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's checks on the final layout |

Each stage writes its database under `build/djc_top/` and reruns only when the
content of its inputs or settings changes. The thread count is a setting
(`THREADS`, default 8), so results repeat exactly at a fixed count; a different
count reruns the flow.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact Python reference model and its unit tests |
| `tb/`, `tests/cases/` | the self-checking bench with its SRAM model, and the vectors with their generator |
| `constraints/` | `func.sdc` (modes func and load) and `shift.sdc` |
| `flow/` | the Tcl flow, one script per stage, and its make rules |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits, the generated supply feed points |
| `views/` | the committed hand-off views, each written by the flow |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
