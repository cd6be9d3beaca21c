=================================
SRAM pins through a compute reset
=================================

The lane SRAMs now have their own simulation model in the testbench
(``tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv``, named by the ``[[macro]]``
entry of ``signoff/djc_top.toml``). It reads and writes as the kit's model
does and raises ``$error`` when ``A_MEN``, ``A_WEN``, ``A_REN`` or ``A_ADDR``
(or ``A_DIN`` during a write) changes away from a rising ``A_CLK`` edge while
the macro is enabled. A change in the same time step as the edge counts as
launched by it, so the check also holds in sign-off's zero-delay gate
simulation.

The ``compute_reset`` run now asserts ``rst_n`` 33 more times, once in each
32nd of the ``clk`` period and once exactly at a rising edge, each time with
hits at the macros after a table load whose last access was a write. It fails
unless every eighth of the period, the rising edge and at least 16 such loaded
resets were reached.

Cause
-----

Before commit 29ade28, ``load_copy`` and ``in_valid`` in ``djc_lane`` and
``table_req`` in ``djc_regs`` were cleared by the asynchronous edge of the
synchronized reset, and ``table_write`` kept its last value. A reset between
two ``clk`` edges moved the macro enable, write select and address at once,
with the stale write select of the last table write at the pins.

On that RTL the run fails at its first reset in mid-traffic::

  FAIL  bench        14 of 16 items passed, 29 s
        fail run/test=compute_reset: %Error: RM_IHPSG13_1P_512x16_c2_bm_bist.sv:67: Assertion failed in djc_top_tb.dut.g_lane[0].lane_input.table_ram.macro: A_MEN A_WEN A_REN A_ADDR changed at 10631.343 ns, 6.653 ns after the last A_CLK rise, while the macro was enabled

With the error turned into a message in a scratch copy, 36 of the 65 resets
moved a pin away from an edge (135 messages over the four macros, 126 of them
with ``A_WEN``). Every reset with hits at the macros was flagged, except the
one that fell exactly on a rising edge.

Fix
---

The three registers take the synchronized reset as data and ``table_write``
clears when load mode ends (commit 29ade28). The same run passes::

  PASS  bench        16 of 16 items passed, 33 s
  compute resets by eighth of the clk period after a rise: 9 6 9 8 7 8 9 9, 1 at a rise, 33 with hits at the macros after a table write

.. list-table::
   :header-rows: 1

   * - RTL
     - ``compute_reset``
     - ``test_mode``
     - other runs
   * - before 29ade28
     - fails, first pin error at 10631.343 ns
     - fails, first pin error at 10506.544 ns
     - pass
   * - 29ade28
     - passes
     - passes
     - pass

Gate simulation with the model passes every run from three random starts and
from all ones, on the synthesized netlist and on the final netlist of 05:43.
The final netlist of 03:05, built from the old RTL at nine cones, failed
``compute_reset`` and ``test_mode`` with the same pin error, and the other runs
on the cone count.

Not checked
-----------

The model checks pin order in zero delay only. Setup and hold of the macro
pins against a real clock skew stay with sign-off's timing.
