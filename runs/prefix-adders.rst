==========================================
Explicit prefix adders in the carry chains
==========================================

Run x1 tried to take the carry chains off the critical paths. The placement
of p6 showed the cone accumulate loop, the weighting stage W2 and the moment
unit's M3 and M4 adds all within 0.1 ns of the period, each ending in a linear
chain of about 20 ``nand3`` gates, although synthesis builds Han-Carlson
adders first: ABC maps them back to ripple carry.

The experiment wrote those adds as a Sklansky adder whose generate and
propagate nodes are kept wires, used in the accumulators, in W1 and in the
moment unit. W2 was left out, because with it the time-select registers of
W1 and CAL rose to 26 and 28 sinks and the fanout check failed.

.. list-table::
   :header-rows: 1

   * - stage
     - p6 arrival (ns)
     - x1 arrival (ns)
   * - ACC, clear leaf to accumulator
     - 7.609
     - 6.056
   * - W1
     - 6.937
     - 5.944
   * - W2
     - 7.578
     - 7.634
   * - M3
     - 7.590
     - 5.962
   * - M4
     - 7.595
     - 6.555
   * - M5
     - 7.545
     - 4.817

The worst slack after placement stayed at +0.061 ns (now in W2), while
synthesis grew from 36,980 to 39,205 cells (+6%). ABC also left 462 kept-wire
drivers without loads, which would need a clean-up step in synthesis.

Decision
========

The change was not taken. Run r1, the routed database of the unchanged RTL,
already meets setup with 0.329 ns and hold with 0.017 ns in sign-off's own
timing, in every mode at every corner, so the adders would buy margin on
paths that are not the worst, for 2,200 cells. The patch is not kept in the
repository.
