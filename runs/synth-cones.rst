=======================================
NUM_CONES sweep at the first synthesis
=======================================

The requirements plan 12 cones and accept 8 to 14, and the specification
sets ``NUM_CONES`` once, at the first synthesis, to the value that comes
nearest 33,000 cells. The full RTL was synthesized with ``flow/synth.tcl``
for each value in ``rtl/djc_pkg.sv``. Logic cells leave out buffers, tie
cells and inverters that only feed inverters.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_CONES
     - logic cells
     - flip-flops
     - die from 53% (um)
   * - s1
     - 8
     - 33,219
     - 5,214
     - 1797.6 x 898.8
   * - s2
     - 9
     - 35,203
     - 5,476
     - 1834.6 x 917.3
   * - s3
     - 10
     - 37,152
     - 5,761
     - 1871.5 x 935.8
   * - s4
     - 12
     - 41,704
     - 6,334
     - 1948.8 x 974.4

Earlier counts of all cells, buffers included, from the same script before
the weighting stage's copies were added, gave 34,614 (8 cones), 36,721 (9),
38,819 (10), 41,526 (11), 43,565 (12) and 48,265 (14). A cone with its share
of the ranking costs about 2,000 cells, as the design review estimated.

Decision
========

Eight cones come nearest 33,000. ``NUM_CONES`` was first set to 9, on a rule
that the netlist may hold no constant output: at 8 cones ``frame_data[3]``,
the top bit of the cone id, is always 0. That rule was wrong, because
sign-off's structure check accepts a constant output that the sign-off
configuration lists with its reason, and the cone count is not raised to
avoid one. The 9-cone layout was signed off (runs s1, s2 and c1) and then
replaced: ``NUM_CONES`` is 8, and ``frame_data[3]`` is listed as an allowed
constant output.

Run p6 placed the 9-cone netlist:

::

   worst setup slack:  0.067 ns at the slow corner
   total negative:     0.000 ns at the slow corner
   standard cells:     46757
   cell area:          762073 um2
   utilization:        59.1 %

Run p8 placed the 8-cone netlist of the current RTL, with the flow's timing
correlated to sign-off's (see "Runs"):

::

   worst setup slack:  -0.008 ns at the slow corner
   total negative:     -0.015 ns at the slow corner
   standard cells:     43391
   cell area:          702864 um2
   utilization:        58.9 %

The netlist of the current RTL at 8 cones has 33,174 logic cells and 5,214
flip-flops, within 0.2% of the sweep's 8-cone row, and its die is
1797.60 x 898.80 um, 53.1% utilized at the floorplan.
The count for 11 and 14 cones was not repeated with the final script.
