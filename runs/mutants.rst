=======================
Mutants at eight cones
=======================

Runs m1 and m2 are ``signoff run signoff/djc_top.toml --only mutants`` on
the RTL at 8 cones, with the first draw and with ``--seed 2``. Before them,
the bench left two survivors in each draw. Each changed only the edge on
which ``cfg_ack`` or the release of the load bit appears after a reset,
which the interface specification left open.

Cause and fix
=============

The interface specification now gives the register port's timing exactly:
a request is captured, a register access completes on the fourth ``clk``
edge after capture (the seventh for a lane table), and ``cfg_ack`` rises on
the third ``cfg_clk`` edge after that. A CONTROL write captured before
``cfg_rst_n`` rises leaves LOAD at 1. The model gives the same edges, and
every bench run predicts and checks each answer. The ``test_mode`` and
``config_reset`` runs check the ``cfg_ack`` edges after each reset.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all modules
     - before, control logic
     - after, all modules
     - after, control logic
   * - first (m1)
     - 29 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
   * - second (m2, ``--seed 2``)
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20

The tool's lines for the second draw::

   PASS  mutants      2 of 2 items passed, 141 s
           note: survivor 3 (all): rtl/djc_crossing.sv:97: crossing.last_phase is never reset
           note: survivor 96 (control): rtl/djc_lane.sv:177: g_lane[1].lane_input.cal_accept is never reset

Survivors
=========

Both survivors of the second draw are exercised by the bench and never reach
an output. A probe in a scratch copy of the bench, which is not part of the
project, counted 65 synchronized resets in the ``compute_reset`` run: lane
1's ``cal_accept`` was high at 29 of them and ``last_phase`` differed from its
reset value at 35.

- **96, lane 1 ``cal_accept`` never reset.** Without its reset the flag keeps
  its old value only from the reset's fall to the next ``clk`` edge, where it
  loads 0 because ``rd_valid`` is held in reset. Its one control load,
  ``w1_accept``, is cleared by the same reset. That edge can load the W1
  payload registers through their clock gate, but the next accepted hit
  reloads them before ``w1_accept`` lets anything read them.
- **3, ``crossing.last_phase`` never reset.** The register matters only
  through the next phase. While the phase counter is not aligned, no
  crossing is functional, so no frame or STATUS bit changes, and alignment
  loads ``last_phase`` with the same value in both designs.

Not run
=======

No third draw was run. The survivors' arguments rest on the probe and on
reading the RTL, not on a proof.
