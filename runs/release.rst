===================
Release 1.0, run c2
===================

Run c2 is ``make signoff`` in a fresh clone of commit 751b7dc, release 1.0,
with an empty build folder and nothing copied in, on 8 threads. It built
every stage to GDS, the views and their checks, ran the sign-off command and
the project's final checks, in 57 minutes 21 seconds::

   PASS  drc          3 of 3 items passed, 1192 s
   PASS  faults       6 of 6 items passed, 54 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS djc_top: 31 passed; not applicable: lock, frozen, levels
   final checks: 7 passed, 0 failed

Run c3 is ``signoff run signoff/djc_top.toml --release -j 8`` on the same
build, 8 minutes::

   SIGNOFF PASS djc_top: 31 passed; not applicable: lock, frozen, levels

Every figure equals run s3's: setup +0.059653 ns, hold +0.025532 ns, IR drop
0.101%, 42.647 mW, cell area 802,685 um2, 46,199 placed cells, die
1,615,683 um2, and the ECO stage repeated r4's lines (setup 0.060 ns, hold
0.026 ns). The view check's table is the same as run v1's.

Not checked in these runs
=========================

- The lock check was not applicable, because the clone stood outside the
  project's usual folder and found no locked limits to compare. The same
  check passes in the project's own checkout (CI runs it).
- In c3 sign-off left out the kit's extra DRC rules, as it does for a
  release of over 10,000 cells; c2 ran them (1,192 s) and passed.
