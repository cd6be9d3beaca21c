==========================
Full sign-off, run s3
==========================

Run s3 is ``signoff run signoff/djc_top.toml -j 8 --record`` on the final
database of run r4, at 8 cones. It took 26 minutes, most of it in the DRC
decks (1,207 s). Every check of the design passed. The one failure was the
fault check of the new timing-model check, whose command could not run in
sign-off's copy of the project::

   error model_arc_shifted: the command fails without the fault: Error: check_views.flat.tcl, 3 can't read "::env(THREADS)": no such variable
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL djc_top (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The view check's sub-sessions read the thread count from the environment,
which ``make`` sets and sign-off does not. ``scripts/check_views.tcl`` now
passes its own default on. Run s3b, ``signoff run --only faults``, then
passed all six faults::

   PASS  faults       6 of 6 items passed, 45 s

The main lines of s3:

::

   PASS  slack        63 of 63 items passed, 152 s
   PASS  clocks       24 of 24 items passed, 280 s
   PASS  ir           2 of 2 items passed, 328 s
   PASS  lvs          10 of 10 items passed, 355 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s

Why the figures moved
=====================

Run s3 wrote a new ``runs/signoff.csv``. Against the 9-cone record of run s2,
the figures moved as below. One cone fewer removes about 2,000 logic cells and
its share of the clock tree, so the area, the core, the die, the endpoints,
the wire and the power fall by 5 to 9%. The setup and hold margins grew
because the ECO stage now closes on figures that equal sign-off's, with a
hold margin of 0.05 ns instead of 0.03 ns, and buffers the single-size gates
of the worst path.

.. list-table::
   :header-rows: 1

   * - figure
     - s2 (9 cones)
     - s3 (8 cones)
   * - setup slack (ns)
     - +0.0327
     - +0.0597
   * - hold slack (ns)
     - +0.0093
     - +0.0255
   * - cell area (um2)
     - 871,378
     - 802,685
   * - die area (um2)
     - 1,713,767
     - 1,615,683
   * - synthesized cells
     - 36,976
     - 34,603
   * - timed endpoints
     - 37,937
     - 34,682
   * - wire length (m)
     - 2.355
     - 2.226
   * - power (mW)
     - 45.46
     - 42.65

Other figures of s3: static IR drop 0.101% (1.213 mV), worst grid segment at
14.9% of its DC limit (``scripts/check_em.tcl``), utilization 65.5%, 46,199
placed cells, clock skew 0.441 ns and port skew 0.229 ns, 0 DRC markers, 0
router markers, LVS clean, 100% of lines and branches covered and 30 of 30
and 20 of 20 mutants caught.

The setup path is ``crossing.clear_leaf[14]`` to
``g_cone[3].accumulator.sum_t2[29]`` at the slow corner, and the hold path
``regs.table_address[6]`` to the lane 2 SRAM's address pin at the fast
corner.
