# Delayed-jet timing combiner

The delayed-jet timing combiner (`djc_top`) is the processing core of a
calorimeter Level-1 trigger-primitive chip. Each compute cycle it takes up to
four crystal hits from the link block to the north, calibrates their times
through per-lane SRAM tables, sums their energy moments into eight cones over
each 25 ns bunch crossing, ranks the three most energetic cones, computes their
mean time and time variance, applies pileup-dependent thresholds, and returns
one frame of three 48-bit words per crossing. It is hardened as one flat block
on IHP SG13G2 at 120.24 MHz, with four RM_IHPSG13_1P_512x16 SRAMs.

Release 1.1 adds a register that counts the frame words sent with the
delayed-jet flag set. It is made as a functional ECO on release 1.0's routed
layout, and release 1.0 stays buildable from the same checkout.

![Final layout](doc/layout.png)

The SRAM pairs sit at the north corners with their pins facing south, the hit
and frame pins fill the north edge between them, and the register port, clocks
and scan pins are on the south edge. The vertical lines are the TopMetal1
supply straps.

## Targets and results, release 1.0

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
r4 and s3, built from the files of the release commit 751b7dc (its records
were added in cc6bb4f). The
release run, `make signoff` in a clean clone of that commit followed by
`signoff run signoff/djc_top.toml --release`, is recorded in
[runs/release.rst](runs/release.rst). Both ended with SIGNOFF PASS
(31 checks passed; lock, frozen and levels not applicable), the seven final
checks passed, and every figure equalled s3's. The clean rebuild took 57
minutes on 8 threads. Run c4 rebuilt release 1.0 again from a later commit
with the release 1.1 files beside it and gave the same figures, with the
lock check included this time.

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

## Release 1.1

Release 1.1 adds `JET_COUNT` at 0x0008, a 32-bit count of the frame words
sent with `delayed_jet` set, which wraps at 2^32 and is read and written
through the register port in every mode. The interface specification gives
its timing and reset rules, and the specification's section "Release 1.1:
delayed-jet counter" describes the change and how the ECO was made.

Release 1.0's RTL, bench, vectors, constraints and flow are unchanged, so
`make` still rebuilds release 1.0 with the figures of its record. The RTL,
model, bench and vector change is `eco/jet_count.patch`, which `make`
applies to a copy in `build/djc_top_jet_count/src`. `eco/jet_count.tcl`
writes the counter by hand on release 1.0's final database, places and
routes it, and release 1.0's own ECO, final, GDS and view stages finish it.
Its sign-off configuration is `signoff/djc_top_jet_count.toml`, with the
same locked limits, a `[frozen]` table against release 1.0's final database
and goals of its own on the size of the patch.

![Release 1.1's patch](doc/eco_layout.png)

The picture shows the register-file area of release 1.1's layout, with the
patch's 183 cells in green and its seven new clock and reset leaf buffers in a
second colour; the signal wires are hidden. The event gate sits
near the frame output registers at the top. It is written by `make
eco-picture` from the ECO's final layout.

Figures are from run c5, `signoff run signoff/djc_top_jet_count.toml
--release` on the build of run c4, unless another run is named. Run c4 was
`make signoff` in a fresh clone of commit e8e01d0: it rebuilt and signed off
release 1.0 (SIGNOFF PASS, 32 checks, every figure within its record), ran
the seven final checks on its layout, made the ECO, signed off release 1.1
(SIGNOFF PASS, 32 checks) and ran the seven final checks on release 1.1's
layout, all passing, in 95 minutes on 8 threads. Later commits change only
documents, records, CI's package list and the picture's make rule. Run s5,
the first sign-off of the same layout, gave the same figures. The run record
is [runs/jet-count-eco.rst](runs/jet-count-eco.rst).

| target | limit | measured | run |
|---|---|---|---|
| compute clock at the slow corner, 5% OCV | 120.24 MHz (8.316 ns) | setup slack +0.0595 ns | c5 |
| hold at the slow and fast corners | no negative slack | +0.0256 ns | c5 |
| port delays (hit, frame, register port) | as release 1.0 | met in func and load | c5 |
| outline, pins, pin order, abstract | release 1.0's | unchanged; the LEF equals release 1.0's | c5 (frozen, rebuilt) |
| kept cells and clock tree | release 1.0's, new sinks and leaves excepted | 0 cells removed, resized or moved; 4 new clock leaf buffers | c5 (frozen) |
| cells added | at most 250 (project goal) | 190 | c5 |
| nets rerouted | at most 500 (project goal) | 453 | c5 |
| static IR drop | at most 1.5% per rail | 0.101% | c5 |
| register fanout | at most 24 sinks | 24 | `scripts/check_fanout.tcl` on the 1.1 layout, c4 |
| scan | full scan, chains balanced | 5,247 flip-flops on 8 chains, compute chains 736 or 737 | `scripts/scan_shift/run.sh` on the 1.1 layout, c4 |
| equivalence with the patched RTL | proved | proved, register by register | c5 |
| latency and throughput | as release 1.0 | 16 cycles, spread 0; 4.0 hits per cycle, 1.0 frame per crossing | c5 (bench) |
| bench on RTL and on the netlist | every release 1.0 run and `jet_count` | 12 bench entries (13 runs) pass on RTL, synthesis and final netlists | c5 |
| coverage and mutants on the patched RTL | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 30 of 30, 20 of 20 | c5 |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | c5 (kit's extra rules in c4) |
| power on the workload | (no target) | 42.98 mW, 0.33 mW more than release 1.0 | c5 |
| hand-off views | models within 20 ps of the flat timing | within 15.0 ps at every port group and port | `scripts/check_views.tcl` on the 1.1 layout, c4 |
| clock insertion and skew, for the chip | (no target) | `clk` registers 2.135 ns mean, 0.443 ns skew; `cfg_clk` 2.182 ns, 0.022 ns (slow corner) | `scripts/clock_figures.tcl`, c4 |
| grid currents | DC limits of the technology LEF | worst segment at 14.9% of its limit | `scripts/check_em.tcl`, c4 |

Open in release 1.1, none of which misses a target:

- Power rose by 0.33 mW, against the plan's estimate of under 0.1 mW,
  because the counter's 33 flip-flops and four new clock leaves run every
  cycle.
- 453 nets were rerouted, against the plan's estimate of under 100, which
  left out the patch's own 191 nets, the write-data taps and the neighbours
  that the detailed router moves.
- In release 1.1's bench, `jet_count` runs after `withdrawn` in one
  simulation, since sign-off allows twelve runs and release 1.0 has twelve.
- Mutants of other draws than sign-off's (seeds 2 to 7) leave survivors in
  release 1.0 logic; seed 7 reached 24 of 30. None is in the counter.

## Building and testing

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; `signoff help` describes its
checks), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout with its Python module, and Python 3.11. The IHP SG13G2 kit is read
from `$PDK_ROOT/ihp-sg13g2` and the platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`; no kit file is copied into the repository.

The test command is `make ci`. It runs the model's unit tests, checks that the
bench vectors are current, runs `signoff run --only
lock,design,bench,coverage,mutants` on release 1.0 and, after applying the
patch to its copy, on release 1.1, takes the flow through placement, runs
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
| `make eco-source eco-synth` | release 1.1: the patched copy of the sources, and its synthesis for the equivalence check |
| `make eco-final eco-gds eco-views eco-pin-order` | release 1.1: the ECO on release 1.0's final database, its GDS and hand-off views |
| `make eco-views-commit` | copies release 1.1's LEF, Liberty and pin file into `views/release_1.1/` |
| `make signoff` | everything above from a clean checkout: release 1.0's sign-off and final checks, then the ECO, release 1.1's sign-off and the final checks on its layout |

Each stage writes its database under `build/djc_top/` (release 1.1 under
`build/djc_top_jet_count/`) and reruns only when the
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
| `eco/` | release 1.1: the patch, the ECO script and its make rules |
| `views/` | the committed hand-off views, each written by the flow; release 1.1's in `views/release_1.1/` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
