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

Eight cones come nearest 33,000, but they leave ``frame_data[3]``, the top bit
of the cone id, constant at 0, and the netlist may hold no constant output.
``NUM_CONES`` is therefore 9, the nearest size without one. Run p6 placed it:

::

   worst setup slack:  0.067 ns at the slow corner
   total negative:     0.000 ns at the slow corner
   standard cells:     46757
   cell area:          762073 um2
   utilization:        59.1 %

The sweep's 9-cone row predates the second kept copy of the weighting
stage's outputs, which the fanout plan needs from 9 cones on. The netlist of
the RTL as signed off has 35,585 logic cells and 5,744 flip-flops, and its die
is 1851.36 x 925.68 um, 53.3% utilized at the floorplan.
The count for 11 and 14 cones was not repeated with the final script.
