# Delayed-jet timing combiner

The delayed-jet timing combiner (`djc_top`) is the processing core of a
calorimeter Level-1 trigger-primitive chip. Each compute cycle it takes up to
four crystal hits from the link block to the north, calibrates their times
through per-lane SRAM tables, sums their energy moments into nine cones over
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

Figures are from the full sign-off run s1 of `signoff run signoff/djc_top.toml`
on the final database, unless another run is named; runs are listed in
[runs/index.rst](runs/index.rst).

| target (requirements) | limit | measured | run |
|---|---|---|---|
| compute clock at the slow corner, 5% OCV | 120.24 MHz (8.316 ns) | setup slack +0.033 ns, func and load | s1 |
| hold at the slow and fast corners | no negative slack | +0.215 ns slow, +0.050 ns fast (func); +0.009 ns (shift, fast) | s1 |
| hit input delay | 3.3 ns | met in func and load | s1 |
| frame output delay | 3.7 ns | met in func and load | s1 |
| register port input and output delay | 12.5 ns on the 40 MHz clock | met in func and load | s1 |
| starting utilization | 53% | 53.3% at the floorplan, 66.0% final | p6, s1 |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | signal wire on Metal2 to Metal5 only; no wire on TopMetal2 | s1 |
| static IR drop | at most 3% per rail | 0.119% (1.42 mV), fed at the chip's TopMetal2 crossings | s1 |
| grid currents | DC limits of the technology LEF | worst segment at 15.2% of its limit | `scripts/check_em.tcl` on s1 |
| latency | at most 18 cycles, constant | 16 cycles, spread 0 | s1 (bench) |
| throughput | 4 hits per cycle, 1 frame per crossing | 4.0 and 1.0 | s1 (bench) |
| register fanout | at most 24 sinks | 24 | `scripts/check_fanout.tcl` on the final database |
| size | about 33,000 cells | 35,585 logic cells (9 cones); 49,675 placed | s1 |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | s1 |
| power on the workload | (no target) | 45.5 mW | s1 |

## Status

The design is signed off. Run s2, `signoff run signoff/djc_top.toml
--record` on the final database of r2, ended with SIGNOFF PASS: 31 checks
passed in the func, load and shift modes at the slow, typical and fast
corners, and frozen, levels and record were not applicable (s2 wrote
`runs/signoff.csv`, which later runs are held to). Run s1, the same run
before the record existed, passed every other check. The project's own
checks pass on the same layout: floorplan and scan rules, register fanout,
scan shift through all eight chains, the four-state simulation, the grid
currents and the north-edge pin file. Run c1, `make signoff` in a fresh clone of the
repository, rebuilt everything from the committed files in 68 minutes on 8
threads and ended with SIGNOFF PASS, 32 checks passed (the record check among
them, every figure equal to s2's), and all five of the project's final checks
passed.

The RTL is frozen from run s1 on.

Open points, none of which misses a target:

- The margins are thin: setup 0.033 ns on lane 3's weighting stage W2, hold
  0.009 ns at a reset synchronizer's removal check in shift mode, and a
  register fanout of exactly 24.
- Two mutants of the first draw survive. At the ports each only moves the
  time of an acknowledge or of a load-mode release by one edge, which the
  specification leaves open; two survivors of a second draw are not yet
  analysed.
- Simulation never reaches the register-file branch for a request withdrawn
  before its answer, nor the `test_mode` bypass of the reset synchronizers.
- Scan is checked by shifting a pattern through every chain; there is no
  test-pattern set.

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
simulation). It takes about six minutes.

| target | what it does |
|---|---|
| `make report` | synthesis, floorplan, scan, power grid, placement and repair, with reports |
| `make route` | clock trees, repair after the tree, global and detailed routing |
| `make gds` | ECO on the routed database, fill, final database and GDS |
| `make views pin-order` | LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC, north-edge pin file |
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
| `tb/`, `tests/cases/` | the self-checking bench, and the vectors with their generator |
| `constraints/` | `func.sdc` (modes func and load) and `shift.sdc` |
| `flow/` | the Tcl flow, one script per stage, and its make rules |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits, the generated supply feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

The design is one flat level, so flat timing across a hierarchy does not
apply.
