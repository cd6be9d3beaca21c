=====================================
First routed runs, r1 and r2
=====================================

Runs r1 and r2 took the 9-cone placement through the clock trees, routing and
(r2) the ECO stage, fill and GDS. Both routed without overflow, router markers
or antenna violations.

r1
==

The flow's own timing after detailed routing met setup at the slow corner
with 0.052 ns and hold at the fast corner with 0.009 ns. Sign-off's timing
checks on the routed database (a scratch configuration pointing at
``5_route.odb``) passed slack, clocks, constraints and exceptions in every
mode, with 0.329 ns of setup slack and 0.017 ns of hold slack, and failed one
check:

::

   FAIL  electrical   22 of 28 items passed, 91 s
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
         g_lane[0].lane_input.table_ram.macro/A_DOUT[11] 73.04 fF (at most 64)

The placer had put the SRAM read registers up to 230 um from their data pins,
since each register's loads pull it into the core. The fix places every
register that an A_DOUT pin drives in the first two rows under the macro's
halo, right under its pin, before global placement (``flow/place.tcl``).
Every such net is now 37 um long.

r2
==

r2 is the run that was signed off. It rebuilt the clock trees and the routing
with the read registers held under the SRAM pins and with the back-end
scripts as committed. Lane 3's weighting stage W2 became the worst path after
routing (``g_lane[3].weight.w1_time[3]`` to ``moment2[24]``). The ECO stage
then resized 7 cells for the 12 setup endpoints and put 44 hold buffers on 45
hold endpoints, the scan inputs (SCD) of flip-flops, and rerouted only the
touched nets:

::

   eco: setup -0.319 ns, hold -0.001 ns, 1 electrical violations
   eco: 52 new or resized cells
   eco: 110 nets to route again
   eco: 0 routing markers, 0 antenna violations
   eco: setup -0.264 ns, hold 0.030 ns after the repair

A clean rebuild from the committed files repeated these five lines exactly.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - router markers
   * - r1
     - after the tree
     - -0.087
     - -0.245
     - +0.020
     - 
     - 
   * - r1
     - global route
     - -0.878
     - -29.0
     - +0.030
     - 0
     - 
   * - r1
     - detailed route
     - +0.052
     - 0
     - +0.009
     - 0
     - 0
   * - r2
     - detailed route
     - -0.319
     - -1.820
     - -0.001
     - 0
     - 0
   * - r2
     - after the ECO
     - -0.264
     - 
     - +0.030
     - 0
     - 0

These figures are the flow's own, on the platform's extraction rules scaled
by 1.11 for the slow corner. Sign-off's extraction reads about 0.3 ns better
on the same database, and its verdict on r2 is the full run s1.
