=============
Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. R1 to R12 come from the first
review, and R13 and R14 from a second review of the plan. Each fix is in the
specification (``doc/spec.rst`` and ``doc/interface.rst``).

The testbench, the reference model and most of the project's own scripts are
being written. Where the covering test or run does not exist yet, the table
says that it is planned. A script that exists but has not yet had a database
to run on is marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lane clock gate, enabled by the hit valid, also held the valid
       flag, so the flag never cleared. A single hit on lane 0 (ET 100, cone
       3) followed by idle cycles was added again in every later crossing.
     - high
     - Only the lane payload is gated. The valid and accept flags and the
       SRAM read enable stay ungated.
     - bench run ``sparse`` (planned)
   * - R2
     - ``cfg_rdata`` came from a compute-side register but is budgeted on
       ``cfg_clk``. Timed as one path it missed by about 12 ns as the two
       clocks drift, and cut as a crossing it lost its hold check.
     - high
     - ``cfg_rdata`` and ``cfg_ack`` are ``cfg_clk`` registers, loaded on the
       edge where the returned done rises.
     - sign-off timing of the ``cfg_*`` ports in ``func`` and ``load`` (not
       yet run), read-back in bench run ``load_mode`` (planned)
   * - R3
     - ``cfg_ack`` followed the returned done. With ``rst_n`` asserted just
       after done rose, a read completed while the compute domain was in
       reset. After a one-cycle ``cfg_rst_n``, the old done acknowledged the
       next request, and its read returned the previous data.
     - high
     - A pending bit, set at capture and cleared by either reset, qualifies
       the ack. The configuration side sees ``rst_n`` through its own
       synchronizer and captures nothing while the compute domain is in
       reset.
     - bench runs ``compute_reset`` and ``config_reset`` (planned)
   * - R4
     - Moment-unit operands exceeded 24 sinks in any multiplier form. Each S1
       bit fed S1*S1 (22) and S1*r (9 to 18), E fed 30 gates in S2*E, and
       r*r fed 44 in D*r*r.
     - high
     - S1 is kept in two copies, and E and r*r are Booth-recoded.
     - ``scripts/check_fanout.tcl`` on the placed, repaired database (not
       yet run)
   * - R5
     - Mode and control fields applied to each hit split a crossing. A switch
       to load mode, or a ``QUALITY_REJECT`` write, landed in a cycle set by
       the synchronizer, so a crossing kept, for example, 4 of its 12 hits,
       and the model could not predict which.
     - medium
     - The mode, the alignment, ``QUALITY_REJECT`` and ``PILEUP_SHIFT`` are
       copied once per crossing at phase 0. The last two are written only in
       load mode.
     - bench run ``load_mode`` (planned)
   * - R6
     - Markers that slipped one cycle late for good were never followed.
       Every later frame mixed two link crossings until a reset.
     - medium
     - Two stray markers in the same phase on consecutive crossings realign
       the counter. The cut crossing sends no frame, and ``REALIGNED``
       records the event.
     - bench run ``markers`` (planned)
   * - R7
     - The block left reset in functional mode and sent frames built from
       unloaded tables, with arbitrary cone ids, masks and thresholds, and
       unknown frame data in a four-state simulation.
     - medium
     - Either reset sets load mode. Frames start once the host clears it.
     - bench runs ``compute_reset`` and ``config_reset``, four-state
       simulation (planned)
   * - R8
     - Phase-driven data selects exceeded 24 sinks. The phase-0 clear selects
       66 bits in each cone, and the hold-register entry select drove about 70
       mux inputs.
     - medium
     - A phase register tree sized by the data selects, with at least three
       kept leaves per cone, and three kept copies of the entry select.
     - ``scripts/check_fanout.tcl`` (not yet run)
   * - R9
     - The threshold read and the mode bit were missing from the fanout plan.
       A 16:1 mux tree gave pileup index bit 0 up to 256 selects, and one mode
       bit steered 48 SRAM input selects.
     - medium
     - The index is decoded by gates (at most 16 inputs a bit), and each lane
       has its own copy of the mode bit.
     - ``scripts/check_fanout.tcl`` (not yet run)
   * - R10
     - The cell estimate was 10 to 20% low. SG13G2 has no full adder, the
       moment unit needs 7,000 to 9,600 cells and a cone with its share of
       the ranking about 2,000, so 12 cones give 37,000 to 40,000 cells.
     - medium
     - The estimate is corrected. The first synthesis sets ``NUM_CONES``,
       expected near 9 or 10, and the floorplan holds for 8 to 14.
     - first synthesis record in ``runs/`` (planned)
   * - R11
     - With round-to-nearest entries, the reciprocal table reported a single
       hit (ET 7, t 100) at m = 99, and E = 1031 read the entry for 1024
       (m = 120 instead of 119).
     - medium
     - Entries are rounded up, so the reciprocal is never below 1/E. Single
       hits below E = 256 are exact, and the error bound is stated. No Newton
       step, because the requirements prescribe the 128-entry table and the
       step would cost a stage and about 2,000 cells.
     - unit tests of the model's bounds, bench runs ``sparse`` and
       ``saturation`` (planned)
   * - R12
     - The frame fields added up to 46 of the 48 bits, which left two
       constant outputs.
     - low
     - The crossing count modulo 4 fills bits [47:46].
     - sign-off netlist structure check, no constant output (not yet run)
   * - R13
     - ``rst_n`` acting asynchronously inside the running configuration
       domain cleared ``cfg_ack`` at an arbitrary time, so it could change
       inside the host's setup window.
     - high
     - ``rst_n`` reaches the configuration side through a reset synchronizer
       followed by two plain flip-flops on ``cfg_clk``, and is used only
       synchronously.
     - bench run ``compute_reset`` (planned), sign-off crossings check (not
       yet run)
   * - R14
     - ``cfg_rst_n`` acting asynchronously inside the running compute domain
       set the load bit at an arbitrary point of a cycle, so its readers
       could disagree about the mode of one crossing.
     - high
     - ``cfg_rst_n`` reaches the compute side through a reset synchronizer
       followed by two plain flip-flops on ``clk``, and only sets the load
       bit synchronously.
     - bench run ``config_reset`` (planned), sign-off crossings check (not
       yet run)
