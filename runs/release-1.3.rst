=====================================
Release 1.3: power at the same clock
=====================================

Release 1.3 lowers the block's power at release 1.2's function, clock,
latency, ports, pin order, outline, floorplan, grid and abstract. This record
starts with the breakdown of release 1.2's power, taken before any change.

Breakdown of release 1.2 (run b1)
=================================

Run b1 is sign-off's power check alone on release 1.2's layout (the build of
commit 1474658), with its own output folder::

    signoff run signoff/djc_top.toml --only power -j 8 --out <folder>
    PASS  power        4 of 4 items passed, 101 s
    figures: power_mw=42.842

The figure equals run c7's. ``scripts/power_breakdown.py`` sums the run's
``power/instances.tsv`` by unit and by register group, and reads each clock
gate's enable rate from the workload's activity. ``scripts/clock_census.tcl``
counts the tree cells at each level of the final database.

.. list-table:: Sign-off's groups, typical corner, workload (b1)
   :header-rows: 1

   * - group
     - mW
   * - all
     - 42.842
   * - clock (tree buffers, balancing loads, clock gates)
     - 21.969
   * - sequential (flip-flops, clock pins included)
     - 14.087
   * - combinational
     - 3.967
   * - SRAM macros
     - 2.819
   * - leakage (within the above)
     - 0.012

The clock tree is built from ``sg13g2_buf_16`` alone: 1,807 of them carry
20.81 mW, and 343 balancing loads (37 ``buf_16``, 53 ``buf_8`` and 253
inverters that drive nothing) another 0.92 mW. The 62 clock gates take 0.24
mW. Register clock pins sit 15 to 19 buffers below the ``clk`` port.

.. list-table:: Clock tree census of release 1.2 (b1, final database)
   :header-rows: 1

   * - clock
     - levels
     - tree cells
     - balancing loads
     - sinks
   * - ``clk``
     - 1 to 14
     - 469 ``buf_16``, 62 clock gates (levels 6 to 15)
     - 5
     - none
   * - ``clk``
     - 15 to 19
     - 1,319 ``buf_16``
     - 336 (36 ``buf_16``, 51 ``buf_8``, 249 inverters)
     - 5,153 register pins (levels 15 to 19), 4 SRAMs (19 and 20)
   * - ``cfg_clk``
     - 1 to 7
     - 2 ``buf_4``, 2 ``dlygate4sd3_1``, 19 ``buf_16``
     - 2 ``inv_1``
     - 94 register pins (level 8)

.. list-table:: Largest units (b1, instances.tsv; logic cells carry no unit name)
   :header-rows: 1

   * - unit
     - cells
     - mW
   * - clock tree buffers
     - 1,811
     - 20.816
   * - logic and repair buffers
     - 38,847
     - 3.967
   * - SRAM macros
     - 4
     - 2.819
   * - moment unit registers
     - 922
     - 2.189
   * - crossing registers
     - 137
     - 0.960
   * - each cone's registers (8 cones)
     - 272 each
     - 0.890 to 0.928, 7.274 in all
   * - clock tree balancing loads
     - 343
     - 0.919
   * - ranking registers
     - 250
     - 0.720

.. list-table:: Largest register groups (b1, all cones together)
   :header-rows: 1

   * - group
     - flip-flops
     - mW
     - clock
   * - XB ``xb_moment2_sum``, ``xb_moment2_carry``
     - 424
     - 2.262
     - ``clk``, every edge
   * - XB ``xb_moment1_sum``, ``xb_moment1_carry``
     - 296
     - 1.573
     - ``clk``, every edge
   * - XB ``xb_energy_sum``, ``xb_energy_carry``
     - 168
     - 0.896
     - ``clk``, every edge
   * - ``acc_moment2``
     - 240
     - 0.483
     - ``acc_gate``, 34 to 37%
   * - ``sum_t2``
     - 240
     - 0.460
     - ``snapshot_gate``, 33%
   * - ``rank.hold``
     - 207
     - 0.427
     - ``hold_gate``, 33%
   * - ``crossing.clear_leaf``
     - 32
     - 0.323
     - ``clk``, every edge
   * - ``jet_count_unit.count``
     - 32
     - 0.163
     - ``clk``, every edge

The 888 XB flip-flops take 4.73 mW, a third of the sequential power, at
about 5.3 uW each against about 2 uW for a flip-flop behind a gate.

Enable rates on the workload
----------------------------

The rate is the gated clock's edges for each ``clk`` edge. The candidate
enables are computed from the registered event (``xb_hit`` and the counter's
``counted``): an enable that is true in the cycle of an event or in the cycle
after it is the event's duty plus its falling edges per cycle.

.. list-table:: Gated groups of release 1.2 (b1)
   :header-rows: 1

   * - gate
     - enable rate
   * - cone ``acc_gate`` (8)
     - 34.4 to 36.6%
   * - cone ``snapshot_gate`` (8)
     - 33.2%
   * - lane ``in``, ``lookup``, ``rd`` and ``cal`` gates (16)
     - 29.9%
   * - weighting ``w1_gate`` and ``w2_gate`` (8)
     - 13.7 to 14.9%
   * - ``moment.pipeline_gate``
     - 30.5%
   * - ``rank.hold_gate``, ``region.output_gate``
     - 33.2%
   * - ``regs.access_gate``, ``result_gate``, ``table_gate``
     - 2.4 to 2.9%
   * - ``regs.threshold_entry`` row gates (16)
     - 0.02%

.. list-table:: Candidate enables (b1)
   :header-rows: 1

   * - group
     - event
     - event or the cycle after
   * - XB pair of cones 0 to 7 (``xb_hit``)
     - 1.70 to 4.89%
     - 3.34 to 9.02%, 6.3% on average
   * - ``JET_COUNT`` (``counted``; writes are rarer)
     - 1.12%
     - 2.12%

Against the plan's estimates
----------------------------

The estimates are those of "Delayed-jet timing combiner: architecture plan",
section "Release 1.3: power recovery at the same clock, outline and pins".

The clock tree (estimate about 12 mW in leaf internal power and 8 mW in
clock nets) measures 21.97 mW, the counter's flip-flops 0.163 mW against
0.17, and the SRAMs 2.82 mW against 2.8. These agree.

The XB enable disagrees by more than a third. The plan has a cone with no
hit in about 89% of cycles and the pair gated in about 79%. The workload
gives each cone a hit in 1.7 to 4.9% of cycles (about 1,160 matching hits
over 4,011 cycles and 8 cones), so the pair is gated in 91 to 97% of cycles.
The measure stands and is worth more than planned: with the XB flip-flops
and their share of the leaves stopped in about 94% of cycles, the estimate
is about 4.4 mW of sequential power and some of the leaves' 20.8 mW.

No other ungated group of 32 or more flip-flops is worth 0.3 mW. The one
above 0.3 mW, ``crossing.clear_leaf`` (32 flip-flops, 0.323 mW), changes in
two cycles of three, so a gate would save nothing. The remaining ungated
flip-flops (1,214 with the XB pairs) take 6.76 mW, of which the XB pairs
take 4.73 and the counter 0.16. The counter's gate is kept as the plan's
stated exception.

The revised measures are, in order of their worth: the tree's buffer list
(the ``buf_16`` leaves and balancing loads), the XB gates, and the counter's
gate.

Gating alone (run a1)
=====================

Run a1 rebuilt the block from the gated RTL with release 1.2's scripts
except for the gates' lead at placement: the tree was still built from
``buf_16`` alone. Sign-off's power, slack, clocks and electrical checks ran
on its final database (``--only``, own output folder).

After the tree stage every new enable has 1.8 ns or more of setup slack at
the slow corner, and the gates' clock pins arrive 0.9 to 1.0 ns ahead of the
registers' mean (1.39 to 1.67 ns against 2.43 ns), more than the 0.71 ns
modelled at placement, because the tree's cells are larger than the plan
assumed.

The XB flip-flops fell from 4.731 mW to 0.443 mW, and the counter's from
0.163 mW to 0.002 mW. The leaves and upper levels behind the XB gates now
switch in 3.6 to 9.3% of cycles, so the clock group fell by 6.74 mW.

.. list-table:: Gating alone (sign-off, typical corner, workload)
   :header-rows: 1

   * - figure
     - b1 (release 1.2)
     - a1
   * - power
     - 42.842 mW
     - 31.702 mW
   * - clock
     - 21.969 mW
     - 15.229 mW
   * - sequential
     - 14.087 mW
     - 9.672 mW
   * - combinational
     - 3.967 mW
     - 3.982 mW
   * - setup, slow corner
     - +0.336 ns (c7)
     - +0.092 ns
   * - hold, fast corner
     - +0.048 ns (c7)
     - +0.021 ns

The setup slack fell because the XB flip-flops now launch from behind their
gate: the accumulate paths start up to 0.2 ns later. The ECO stage's repair
aimed at a margin of 0.02 ns and stopped at +0.092 ns.

Tree from a buffer list (run a2)
================================

The tree stage was judged first on release 1.2's placed database, with the
tree's cells counted by level and the clock group estimated at the typical
corner from placement parasitics and the workload's activity. Release 1.2's
own tree gave 22.08 mW there, within 0.5% of sign-off's 21.97 mW.

- ``buf_4`` leaves under a ``buf_8`` trunk (``-buf_list``, ``-root_buf``,
  ``-tree_buf``, ``-sink_clustering_buffer``) halved the estimate to 10.67
  mW, but the spread of ``clk`` at the slow corner rose from 0.458 to 0.700
  ns. The tree builder's own balancing left the gated branches up to 0.66 ns
  apart. A list of ``buf_4`` alone did not change that (0.711 ns).
- Two steps after the tree fixed it. Registers that a trunk net drives
  directly get a ``buf_4`` leaf of their own (23 nets), and each early branch
  (a clock gate, or the topmost buffer over registers alone) gets ``buf_4``
  or delay cells at its root until its mean late arrival reaches the latest
  branch's. The spread fell to 0.281 ns for an estimate of 11.21 mW.
- The SRAM clock pins joined the balancing, which keeps them at the
  registers' mean as in release 1.2 (0.276 ns, 11.25 mW).

The leaf size and spacing follow from the leaf's slew at the slow corner,
0.035 ns plus 1.46 ns/pF with clock wire at 0.162 fF/um. Held to 0.095 ns, a
``buf_4`` drives 41 fF, of which 8 clock pins take 22 fF, so a cluster spans
60 um. At the same slew a ``buf_4`` drives 230 um of trunk, so trunk
buffers stand 200 um apart.

Run a2 rebuilt from the tree stage with the gated RTL and the tree without
the SRAM step. Sign-off's checks as in a1:

.. list-table:: Gating and the new tree (sign-off, typical corner, workload)
   :header-rows: 1

   * - figure
     - a1
     - a2
   * - power
     - 31.702 mW
     - 24.573 mW
   * - clock
     - 15.229 mW
     - 8.223 mW
   * - sequential
     - 9.672 mW
     - 9.640 mW
   * - combinational
     - 3.982 mW
     - 3.891 mW
   * - clock tree cells
     - 1,821 ``buf_16``, 71 gates, 241 loads
     - 1,255 ``buf_8``, 358 ``buf_4``, 71 gates, 250 loads
   * - ``clk`` spread, slow, after the tree / after the ECO
     - 0.423 / 0.494 ns
     - 0.269 / 0.348 ns
   * - setup, slow corner
     - +0.092 ns
     - +0.052 ns
   * - hold, fast corner
     - +0.021 ns
     - +0.050 ns

The tree alone is worth 7.0 mW of clock power. The worst setup path before
the ECO (-0.317 ns) runs from ``crossing.clear_leaf[14]`` to cone 3's
``acc_moment2``: the launching register sits 0.04 ns after the mean and the
capturing branch 0.19 ns before it once the tree is routed, against a
balance made on placement parasitics. The ECO's sizing stopped at +0.052 ns,
below the goal of +0.10 ns.

Downsizing in the ECO stage (run a3)
====================================

The ECO stage now recovers power after its timing repair. It downsizes each
cell to the smallest size of its function that keeps the worst path through
it 0.4 ns plus 3 ps for each fF of load above the setup floor of +0.10 ns,
with every pin of its output net under 0.4 ns of slew, and checks every kept
size again once the delays are updated. Flip-flops, clock gates, tie cells,
antenna diodes, delay cells, fill, the SRAMs and every cell on a clock net
keep their size. Hold repair then runs with the floor as its setup margin.
Setup repair before it aims at 0.3 ns, so that the rerouted nets leave the
floor standing.

The step was first tried on release 1.2's routed database: 1,783 cells
downsized for 0.243 mW (42.842 to 42.599 mW, combinational 3.967 to 3.733
mW), with setup at +0.166 ns. On the gated design two runs failed and showed
why:

- With a guard of 50 ps the stage downsized the two buffers that it had just
  inserted itself on the worst path (``eco_buffer_*``), whose nets had no
  wire yet, and setup after routing was -0.101 ns against +0.159 ns
  predicted.
- With a guard of 0.4 ns the same happened to a buffer driving 104 fF
  (-0.364 ns against +0.334 ns predicted).

Cells added in the stage, and cells on a net that the stage changed, are now
left alone. Run a3 then downsized 1,437 cells (736 ``buf_4`` to ``buf_1``,
204 ``buf_4`` to ``buf_2``, 263 ``buf_2`` to ``buf_1``, 197 ``buf_8`` to
``buf_1`` or ``buf_2``, 37 logic gates) and rerouted 2,598 nets with no
marker. The stage took 9 minutes::

    eco: 1437 cells downsized, functional setup 0.334 ns at the slow corner
    eco: 0 routing markers, 0 antenna violations
    eco: setup 0.291 ns, hold 0.045 ns after the repair

.. list-table:: Each measure (sign-off, typical corner, workload)
   :header-rows: 1

   * - figure
     - b1 (release 1.2)
     - a1 (gates)
     - a2 (and tree)
     - a3 (and downsizing)
   * - power
     - 42.842 mW
     - 31.702 mW
     - 24.573 mW
     - 24.371 mW
   * - clock
     - 21.969
     - 15.229
     - 8.223
     - 8.224
   * - sequential
     - 14.087
     - 9.672
     - 9.640
     - 9.635
   * - combinational
     - 3.967
     - 3.982
     - 3.891
     - 3.693
   * - SRAM macros
     - 2.819
     - 2.818
     - 2.819
     - 2.819
   * - setup, slow corner
     - +0.336 ns
     - +0.092 ns
     - +0.052 ns
     - +0.291 ns
   * - hold, fast corner
     - +0.048 ns
     - +0.021 ns
     - +0.050 ns
     - +0.045 ns

The gates alone save 11.14 mW (the XB flip-flops 4.29 mW, the counter's
0.161 mW, the rest in the gated leaves), the tree 7.13 mW and the downsizing
0.20 mW. a2 and a3 share the tree stage, so the last column's change is the
ECO stage's alone.

Bench, mutants and proofs
=========================

The locked bench passes on the gated RTL (16 of 16 runs). Run m5, sign-off's
coverage and mutants alone on the gated RTL, gave 100% of lines and branches
and 30 of 30 and 20 of 20 mutants caught. One mutant of the draw hit the new
enable (``g_cone[2].accumulator.xb_enable`` stuck at 0) and was caught. No
new survivor was left.

The proofs of the gates are recorded in `Proofs of the release 1.3 clock
gates <gate-proofs.rst>`_ (runs f5 and f6).

.. list-table:: Largest units before and after (b1 and a3, instances.tsv)
   :header-rows: 1

   * - unit
     - b1 (mW)
     - a3 (mW)
   * - clock tree buffers
     - 20.816
     - 7.829
   * - logic and repair buffers
     - 3.967
     - 3.693
   * - SRAM macros
     - 2.819
     - 2.819
   * - moment unit registers
     - 2.189
     - 2.178
   * - crossing registers
     - 0.960
     - 0.949
   * - the 8 cones' registers
     - 7.274
     - 2.994
   * - ranking registers
     - 0.720
     - 0.723

The layout of the release is ``doc/layout.png``, taken from run a3's final
database, which c8 rebuilt exactly.

Sign-off of the rebuilt block (run s8)
======================================

The commit ce8f02c was built from RTL to GDS at 8 threads in the main build
folder and judged by ``signoff run signoff/djc_top.toml -j 8 --record``::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 321 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS djc_top: 31 passed; not applicable: frozen, levels, record

The worst setup path at the slow corner (+0.291 ns) runs inside the moment
unit, from ``moment.mean_sum_m2[0]`` to ``moment.mean_m3[7]``, both behind
``pipeline_gate``. The worst hold path (+0.045 ns at the fast corner, in
every mode) runs from ``moment.variance_limit_m1[6]`` to
``regs.threshold_entry[12].row[14]``, as in release 1.2. The view check
holds the Liberty models within 12.8 ps of the flat timing, and the clock
figures give ``clk`` registers a mean of 2.228 ns and a skew of 0.296 ns at
the slow corner.

The fault ``xb_hit_unreset`` takes the reset of ``xb_hit`` away. Run g1
showed it on its own: sign-off's gate-level runs of the synthesized netlist
failed in every run from every random start, 13 mismatches in the workload,
while the RTL bench passed. In s8 it is one of the 8 faults caught.

While s8 ran, a make target called with ``THREADS=4`` rebuilt the main
build's stages up to the tree by mistake, and was stopped in routing. The
final database, GDS and views that s8 judges were not touched, and its
faults check used the rebuilt placement only as input to the damaged
copies. Run c8 below repeats the whole build in a fresh clone.

Release runs (c8 and c9)
========================

Run c8 was ``make signoff`` in a fresh clone of ce8f02c beside the locked
files, on 8 threads, with an empty build folder. While it built, s8 wrote
the sign-off figures, and the clone took that records-only commit (1724d36,
``runs/signoff.csv`` and the layout picture) by fast-forward before its
sign-off step, so that the record check compares against them. No build
input changed. The flow repeated a3 exactly (the ECO stage again downsized
1,437 cells and ended at +0.291 ns)::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 257 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels
    final checks: 7 passed, 0 failed

The seven final checks: floorplan and scan rules (53.38% at the floorplan),
register fanout 23 of 24, scan shift through all 8 chains, the four-state
run, grid currents (worst segment at 9.9% of its limit, on ``VDD`` Metal1),
the view check (LEF and pins equal, models within 12.8 ps) and the clock
figures (``clk`` registers 2.228 ns mean, 0.296 ns skew at the slow
corner). The built Liberty equals the committed one.

Run c9 was ``signoff run signoff/djc_top.toml --release -j 8`` on c8's
build, in 15 minutes. It ran the kit's DRC deck without its extra rules, as
sign-off does for a release of over 10,000 cells; c8 ran them and they
passed. Density was not checked::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 319 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels

Not run for this release: ``make proofs`` on the final commit (run f6 ran it
on the gated RTL, which is unchanged since), scan test patterns, and a
density check.
