=======================
Full sign-off, run s1
=======================

Run s1 is ``signoff run signoff/djc_top.toml`` on the final database of r2
(``build/djc_top/6_final.odb``) and its GDS, in every mode (func, load,
shift) at the slow, typical and fast corners. It took 25 minutes, most of it
in DRC with the kit's extra rules.

::

   PASS  slack        63 of 63 items passed, 127 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  lvs          10 of 10 items passed, 412 s
   PASS  faults       4 of 4 items passed, 34 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for djc_top: run once with
         --record, and commit it
   SIGNOFF FAIL djc_top (not signed off): 31 passed; failed: record;
         not applicable: frozen, levels

Every check of the design passed. The one error is the record check, which
had no earlier figures to compare with; ``runs/signoff.csv`` was written by
the following run, s2, made with ``--record``. ``frozen`` is not applicable
(no ECO baseline is frozen yet) and ``levels`` too (the design is one level).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and load, slow corner
     - +0.033 ns
   * - hold slack, func, slow / fast
     - +0.215 / +0.050 ns
   * - hold slack, shift, fast
     - +0.009 ns
   * - static IR drop, worst rail
     - 0.119% (1.42 mV)
   * - power on the workload run
     - 45.5 mW (clock 23.1 mW, SRAMs 2.8 mW)
   * - synthesized cells / logic cells / registers
     - 36,976 / 35,585 / 5,744
   * - placed cells, utilization
     - 49,675, 66.0%
   * - die
     - 1851.36 x 925.68 um
   * - signal wire
     - 2.35 m on Metal2 to Metal5, none above
   * - router markers, DRC markers
     - 0, 0
   * - mutants caught, all / control
     - 96.7% / 95%
   * - coverage, lines / branches
     - 99.7% / 98.9%

The project's own checks on the same layout, run by hand: the grid currents
(``scripts/check_em.tcl``) peak at 15.2% of their DC limit on a Metal1 rail
segment of VSS and 13.6% on VDD; the register fanout on the final database is
24 sinks at most, at the limit; the north-edge pin file agrees with the
specified order. The scan shift check first failed on the final netlist:

::

   CHAIN 7 FLOPS 94 INVERTED 0 CLOCK sg13g2_dlygate4sd3_1
   scan_shift: chain 7 is clocked from sg13g2_dlygate4sd3_1
   SCAN SHIFT FAIL

Its clock tracer stopped at the delay cells that the clock tree puts at
``cfg_clk``'s root. With the tracer following delay cells, all eight chains
shift their pattern through, and each chain's measured length (807 or 808 on
``clk``, 94 on ``cfg_clk``) equals the database's.

Setup at the slow corner has 0.033 ns to spare, on lane 3's weighting stage
(``g_lane[3].weight.w1_moment1[4]`` to ``moment2[24]``), and the worst hold
is 0.009 ns: the removal check of ``rst_n`` at the configuration side's
compute-reset synchronizer in shift mode at the fast corner, where both clocks
are timed as one. Both margins are thin, and are recorded here for the next
change.

Runs s2 and c1
==============

Run s2 repeated s1 with ``--record`` and wrote ``runs/signoff.csv``:

::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS djc_top: 31 passed; not applicable: frozen, levels, record

Run c1 is ``make signoff`` in a fresh clone of the repository, with an empty
build folder. The clone was taken at the commit that closed the back end.
The scan check's tracer fix and ``runs/signoff.csv``, both committed
shortly after, were copied into it before the run reached them. The run
covers synthesis to GDS, the hand-off views, the sign-off command and
the project's checks on the final layout. It took 68 minutes on 8 threads,
repeated the ECO lines of r2 exactly, and gave the same figures as s2:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS djc_top: 32 passed; not applicable: frozen, levels
   final checks: 5 passed, 0 failed
