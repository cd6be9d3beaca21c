=========================================================
Release 1.7: the power-up mend and the final fanout check
=========================================================

Release 1.7 is release 1.6 with two mends: the compute side takes no
register-port access after ``rst_n`` until it has sampled the port's
request flag low, and the register fanout is checked on the final layout,
with no gate cloning after placement. The block is built again from RTL to
GDS with release 1.4's floorplan, pin order, grid, spare grid, scan plan and
abstract.

The runs of this record are s18, q6, r17, s19, s20, q7, f9, f9b, c16 and
c17 of the run index. r17 is a working build made step by step while the
balance stage was mended (7181e61 to f264141); c16 is ``make THREADS=8
signoff`` in a fresh clone of bd8c411 beside the locked files, and c17 is
``signoff run signoff/djc_top.toml --release`` on c16's build. All runs are
on 8 threads.

The power-up fault
==================

``rtl/djc_cfg_port.sv`` keeps its request flag, the two flip-flops that
carry the compute reset into the ``cfg_clk`` domain and the holding
registers without reset, because the flag must survive ``cfg_rst_n``. The
flag is cleared only synchronously, at the third ``cfg_clk`` edge after
``rst_n`` falls. A ``rst_n`` of three ``clk`` cycles (25 ns) ends before that
edge (74 ns in the case below), the compute domain leaves reset at 38 ns,
its synchronizer sees a flag that powered up high, and ``djc_regs`` takes
and performs whatever the holding registers hold, with no ``cfg_ack``.

``djc_regs`` now keeps two flip-flops that mark when its request
synchronizer holds a real sample after ``rst_n``, and a third that is set
once that sample is low. ``take`` needs the third, or ``test_mode``: in test
mode a ``rst_n`` pulse between two ``cfg_clk`` edges is not seen by the
configuration side, the flag of a captured access stays high, and the
interface specification requires the compute side to take it again. The
configuration side is unchanged, so every documented outcome of each reset
alone stands, except that after a short ``rst_n`` the compute side no
longer performs a held request before the configuration side withdraws it.

q6: ``make power-up`` (``scripts/power_up.sh``, ``tb/djc_power_up_tb.sv``)
forces the flag and both reset copies to 1 (the first copy to 0 in the
case ``quality_ready``) and the holding registers to a write, releases them
0.2 ns later, lets both resets fall at 0.5 ns, raises ``rst_n`` after three
``clk`` edges (26.0 ns) and ``cfg_rst_n`` after three ``cfg_clk`` edges
(76.0 ns), and from 400 ns reads the 22 registers that have a reset or a
fixed value.

.. list-table:: q6, ``make power-up``
   :header-rows: 1

   * - case
     - release 1.6's RTL (``RTL_DIR`` holding djc_regs.sv of b72bb72)
     - release 1.7's RTL
   * - ``quality``: write of 0x1f to ``QUALITY_REJECT``
     - fail, ``QUALITY_REJECT`` reads 0x0000001f
     - pass, 22 registers at their reset values
   * - ``quality_ready``: the same, first reset copy 0
     - fail, ``QUALITY_REJECT`` reads 0x0000001f
     - pass
   * - ``control``: write of 0x2 to ``CONTROL``
     - fail, ``CONTROL`` reads 0x00000003
     - pass

s18 (``signoff run --only lock,design,bench,coverage,mutants`` on the new
RTL, before any layout): every bench run passes, and 30 of 30 and 20 of 20
mutants are caught, with 4 and 1 more proved equivalent. Coverage falls
from 100% to 99.7% of lines and 99.5% of branches: the branch of
``djc_regs`` that sets ``lost`` when the flag falls while the compute side is
busy is no longer reached. Outside test mode the flag can no longer fall
while the compute side is busy with it, and no bench run makes the
test-mode case.

The fanout check
================

``make signoff``'s final checks called ``check-fanout``, which reads
``3_place.odb``. The final checks now call ``check-fanout-final`` on
``6_final.odb``; CI and ``make checks`` keep the placed run. The setup
repairs of the tree stage (``flow/cts_repair.tcl``) and of global routing
(``flow/route.tcl``) no longer list ``clone`` in their move sequence.

q7, the check on each stage of r17: 23 sinks at worst on ``3_place``,
``4_1_cts`` and ``4_cts``, 24 on ``5_route``, ``5_eco`` and ``6_final``. The
sink that routing adds on ``g_lane[0].lane_input.cal_accept`` is
``ANTENNA_4``, an ``antennanp`` diode from the router's antenna repair. The
check counts every input pin, so the diode counts; the final layout is at
the limit, not above it.

The balance rounds
==================

In r17 round 1 took the register skew from 0.521 to 0.237 ns (75 branches
corrected: 23 cells added, 8 removed, 37 resized), and round 2 made 7 edits
and ended at 0.238 ns, so the skew check stopped the build. A round after the
first only refines branches that are already near the target, so such a
round is now dropped: its input database and extraction become its output,
and the log and the branch report say so. Skew that grows in round 1 still
stops the build. Two faults of that change were found in r17 and mended
before c16: the loop's pin variable ``input`` overwrote the input stage's
name (f264141), and Tcl's ``file copy`` kept the old modification time, so
every later make target ran round 2 again (bd8c411). c16 repeats r17's
rounds to the picosecond.

Proofs
======

f9 (``make proofs`` on the new RTL): 15 passed, 2 failed. ``regs_threshold_gate``
proved in 836 s. The moment driver keeps its three upstream time-outs
(``upstream_crossbar``, ``upstream_accumulator``, ``upstream_snapshot``, 600
s each). In the ports driver, ``ack_set_free_clocks``, which had to end in a
counterexample, was proved: the short ``rst_n`` pulse that let the compute
side raise done while ``compute_ready`` was low needs the compute side to
take a flag that it has not seen low. The task now expects a proof, and
``ack_set_ack_clear_mutant`` still ends in a counterexample. f9b, the ports
driver alone with the new expectation: PROOFS PASSED.

Sign-off
========

c16 (``make THREADS=8 signoff`` in a fresh clone of bd8c411, 81 min): the
sign-off step gave SIGNOFF PASS with 32 checks, and the final checks 9
passed, 0 failed. Its timing models, spare map, clock figures and view check
equal r17's byte for byte. Its GDS has r17's size and differs in 1,266
of its 50,523,490 bytes; those bytes were not examined further.
c17 (``--release`` on c16's build, from a clone of f8fe31d): SIGNOFF PASS,
32 checks, faults 14 of 14, record 19 of 19, goals 9 of 9, rebuilt 6 of 6.

s19 (``signoff run`` on r17 at f264141): 31 passed, ``rebuilt`` failed on the
two timing models and the spare map, which were still release 1.6's. s20
(``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on r17) wrote ``runs/signoff.csv``, and the models and the spare map were
copied into ``views/`` (c1d61b5).

.. list-table:: Release 1.7 against release 1.6's working build
   :header-rows: 1

   * - figure
     - release 1.6 (r16c, s17, q4)
     - release 1.7 (c16, c17)
   * - power on the workload / clock network
     - 24.970 / 8.693 mW
     - 24.902 / 8.641 mW
   * - setup, slow corner
     - +0.195 ns
     - +0.192 ns
   * - hold, fast corner: func and load / shift
     - +0.051 / +0.012 ns
     - +0.052 / +0.026 ns
   * - ``clk`` register skew and mean, slow corner
     - 0.225 ns, 2.437 ns
     - 0.233 ns, 2.606 ns
   * - cells placed, synthesized
     - 34,744 synthesized
     - 47,369 placed, 34,679 synthesized
   * - IR drop, worst grid segment
     - 0.073%, 11.4%
     - 0.059%, 11.2%
   * - timing models against the flat timing
     - within 13.5 ps
     - within 17.1 ps
   * - scan chains
     - 7 of 752, 1 of 96
     - 1 of 751, 6 of 752, 1 of 100
   * - spares on ``cfg_clk``
     - group 06
     - groups 05, 06 and 07
   * - worst distance to a spare group
     - 88.79 um
     - 91.51 um

The worst setup path is the cone accumulator's ``E*t*t`` carry chain, from
``crossing.clear_leaf[26]`` into ``g_cone[6].accumulator.acc_moment2[29]``.
The worst hold in shift is the crossing from ``cfg_port.hold_wdata[16]`` to
``regs.access_data[16]`` at the fast corner (``make shift-paths``), which
the integration notes give as the largest lag of ``clk`` behind
``cfg_clk`` at the pins in shift and capture.
