====
Runs
====

Every run of the flow that decided something is listed here, newest last.
Timing is at the slow corner (1.08 V, 125 C) with the 5% derates and the
250 ps setup uncertainty of the functional constraints, and hold at the fast
corner. Before the clock tree, clocks are ideal and parasitics are estimated
from placement. Area is the standard-cell area without the four SRAMs
(181,237 um2). A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_CONES
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - s1 to s6
     - 8 to 14
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - `NUM_CONES sweep <synth-cones.rst>`_
   * - p1
     - 8
     - placement
     - -1.461
     - -11.4
     - 
     - 
     - 
     - 683,880
     - `Placement repair <place-repair.rst>`_
   * - p2
     - 8
     - placement
     - -1.267
     - -59.5
     - 
     - 
     - 
     - 704,332
     - `Placement repair <place-repair.rst>`_
   * - p3
     - 8
     - placement
     - -0.024
     - -0.047
     - -0.066
     - 
     - 
     - 702,265
     - `Placement repair <place-repair.rst>`_
   * - p4
     - 8
     - placement
     - -0.181
     - -0.758
     - -0.095
     - 
     - 
     - 705,328
     - `Placement repair <place-repair.rst>`_
   * - p5
     - 8
     - placement
     - +0.074
     - 0
     - -0.095
     - 
     - 
     - 705,357
     - `Placement repair <place-repair.rst>`_
   * - p6
     - 9
     - placement
     - +0.067
     - 0
     - -0.089
     - 
     - 
     - 762,073
     - `NUM_CONES sweep <synth-cones.rst>`_
