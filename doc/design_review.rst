=============
Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. R1 to R12 come from the first
review, R13 and R14 from a second review of the plan, R15 to R17 from a
review of the architecture as built, R18 to R22 from the review of
release 1.1's delayed-jet counter, made as an ECO, R23 to R26 from the
review of release 1.3's power plan, R27 to R31 from the review of
release 1.4's spare cells and scan-enable timing, R32 to R36 from the
review of release 1.5's delayed-jet mask, made in metal only, R37 to
R39 from the review of release 1.6, which folds the mask into the RTL and
balances the clock tree again on the routed layout, and R40 and R41 from
the review of release 1.6's reset and fanout rules, mended in release 1.7. Each fix is in the
documents "Delayed-jet timing combiner: specification" and "Delayed-jet
timing combiner: ports and registers", in the form in which it was built.

The bench runs named below are those of ``tb/djc_top_tb.sv``, and every one
of them passes on the current RTL at 8 cones. The project's scripts pass on
the placed and the final databases. The sign-off checks named below are
those of the full sign-off run s3 on the final layout at 8 cones. For R18 to
R22 they are those of run s5, the sign-off of release 1.1's ECO, and the run
``jet_count`` is the one that release 1.1's patch adds to the bench. For R23 to R26 they are
those of run c8, the release run of release 1.3, for R27 to R31 those of
run c10, the release run of release 1.4, for R32 to R36 those of run
c12, the release run of release 1.5, whose patch adds the bench run
``jet_mask``, for R37 to R39 those of run s17, sign-off with the release
bars on release 1.6's working build, and for R40 and R41 those of the
release run of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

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
     - bench run ``sparse`` (single hits between idle crossings on every
       lane), with every output compared in every cycle
   * - R2
     - ``cfg_rdata`` came from a compute-side register but is budgeted on
       ``cfg_clk``. Timed as one path it missed by about 12 ns as the two
       clocks drift, and cut as a crossing it lost its hold check.
     - high
     - ``cfg_rdata`` and ``cfg_ack`` are ``cfg_clk`` registers, loaded on the
       edge where the returned done is seen.
     - bench runs ``load_mode``, ``random`` and ``config_reset`` (read-back),
       and the output-timing check of every run. Sign-off timing of run s3
       meets setup and hold in ``func`` and ``load`` at every corner, with
       the ``cfg_*`` ports held to their 12.5 ns budgets.
   * - R3
     - ``cfg_ack`` followed the returned done. With ``rst_n`` asserted just
       after done rose, a read completed while the compute domain was in
       reset. After a one-cycle ``cfg_rst_n``, the old done acknowledged the
       next request, and its read returned the previous data.
     - high
     - A pending bit, set at capture and cleared by ``cfg_rst_n`` or by the
       configuration side's copy of ``rst_n``, qualifies the ack, and nothing
       is captured while that copy shows the compute reset. The copy lags by
       two or three ``cfg_clk`` edges, so an access finished before ``rst_n``
       fell can still be acknowledged in that time, with the data read
       before the reset.
     - bench runs ``compute_reset`` and ``config_reset`` (each reset alone in
       mid-access, with ``cfg_ack`` high, and an access in the first cycle
       after it), and the handshake check of every run
   * - R4
     - Moment-unit operands exceeded 24 sinks in any multiplier form. Each S1
       bit fed S1*S1 (22) and S1*r (9 to 18), E fed 30 gates in S2*E, and
       r*r fed 44 in D*r*r.
     - high
     - S1*S1 is formed in M1 from the hold register's word, so S1 is
       registered once. E and the table's R and Q (r and r*r) are
       Booth-recoded, with every select registered in kept copies.
     - ``scripts/check_fanout.tcl`` on the placed, repaired database and
       on the final database of run r4 (24 sinks at most).
   * - R5
     - Mode and control fields applied to each hit split a crossing. A switch
       to load mode, or a ``QUALITY_REJECT`` write, landed in a cycle set by
       the synchronizer, so a crossing kept, for example, 4 of its 12 hits,
       and the model could not predict which.
     - medium
     - The mode, the alignment, ``QUALITY_REJECT`` and ``PILEUP_SHIFT`` are
       copied once per crossing at phase 0. The last two are written only in
       load mode.
     - bench run ``load_mode`` (entry and exit under full traffic, compared
       bit-exactly), and ``random``
   * - R6
     - Markers that slipped one cycle late for good were never followed.
       Every later frame mixed two link crossings until a reset.
     - medium
     - Two stray markers in the same phase on consecutive crossings realign
       the counter. The cut crossing sends no frame, and ``REALIGNED``
       records the event.
     - bench run ``markers`` (single stray and missing markers, strays in
       different phases, slips by one and two cycles, a slip back)
   * - R7
     - The block left reset in functional mode and sent frames built from
       unloaded tables, with arbitrary cone ids, masks and thresholds, and
       unknown frame data in a four-state simulation.
     - medium
     - Either reset sets load mode. Frames start once the host clears it.
     - bench runs ``compute_reset`` and ``config_reset``,
       ``scripts/fourstate.sh``
   * - R8
     - Phase-driven data selects exceeded 24 sinks. The phase-0 clear selects
       66 bits in each cone, and the hold-register entry select drove about 70
       mux inputs.
     - medium
     - A clear tree of kept trunks with four kept leaves per cone, and the
       entry select in four kept data copies and one control copy.
     - ``scripts/check_fanout.tcl`` on the placed and final databases
       (24 sinks at most).
   * - R9
     - The threshold read and the mode bit were missing from the fanout plan.
       A 16:1 mux tree gave pileup index bit 0 up to 256 selects, and one mode
       bit steered 48 SRAM input selects.
     - medium
     - The registered index is decoded by gates in two halves (four gates a
       bit), and each lane has its own copy of ``LOAD_ACTIVE``.
     - ``scripts/check_fanout.tcl`` on the placed and final databases
       (24 sinks at most).
   * - R10
     - The cell estimate was 10 to 20% low. SG13G2 has no full adder, the
       moment unit needs 7,000 to 9,600 cells and a cone with its share of
       the ranking about 2,000, so 12 cones give 37,000 to 40,000 cells.
     - medium
     - The estimate is corrected. ``NUM_CONES`` is 8, the count nearest
       33,000 cells (33,219 logic cells in the first synthesis, 33,174 for
       the current RTL). The RTL is parameterized for 8 to 14.
     - the run record "NUM_CONES sweep at the first synthesis" (runs s1 to
       s4), and its counts under "Sizes and margins" in the
       specification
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
       ``saturation``
   * - R12
     - The frame fields added up to 46 of the 48 bits, which left two
       constant outputs.
     - low
     - The crossing count modulo 4 fills bits [47:46]. At 8 cones the top
       bit of the cone id ([3]) is always 0. It is listed as an allowed
       constant output with that reason, and the cone count is not raised
       to avoid it.
     - every bench run compares bits [47:46], and the runs that send table
       words naming cones 8 to 15 check that those hits are dropped.
       Sign-off's structure check passes on the final netlist of run s3
       with ``frame_data[3]`` as the one listed constant output.
   * - R13
     - ``rst_n`` acting asynchronously inside the running configuration
       domain cleared ``cfg_ack`` at an arbitrary time, so it could change
       inside the host's setup window.
     - high
     - ``rst_n`` reaches the configuration side through a reset synchronizer
       followed by two plain flip-flops on ``cfg_clk``, and is used only
       synchronously.
     - the output-timing check of every bench run (each output changes only
       at a rising edge of its own clock or at its own domain's reset), with
       ``compute_reset`` asserting ``rst_n`` away from both clocks' edges
       while ``cfg_ack`` is high. The sign-off crossings check passes on
       the final netlist of run s3.
   * - R14
     - ``cfg_rst_n`` acting asynchronously inside the running compute domain
       set the load bit at an arbitrary point of a cycle, so its readers
       could disagree about the mode of one crossing.
     - high
     - ``cfg_rst_n`` reaches the compute side through a reset synchronizer
       followed by two plain flip-flops on ``clk``, and only sets the load
       bit synchronously.
     - bench run ``config_reset``, and the output-timing check of every run.
       The sign-off crossings check passes on the final netlist of run
       s3.
   * - R15
     - A compute reset in mid-traffic could write into a lane table. After a
       table load whose last access was a write, the write select stayed at
       1. A ``rst_n`` falling between ``clk`` edges set the lanes' load copy
       and cleared their input valid and the table request at once, through
       their asynchronous resets, so each macro's enable, write and address
       pins switched away from a clock edge, in all four lanes together.
     - high
     - The load copy, the input valid and the table request take the
       synchronized reset as data, and the write select clears when load
       mode ends. Every macro pin changes only at a ``clk`` edge.
     - bench run ``compute_reset``, which asserts ``rst_n`` in every 32nd of
       the ``clk`` period with hits at the macros after a table write. The
       bench's SRAM model flags any pin change away from a rising ``A_CLK``
       edge while the macro is enabled. The run failed on the RTL before
       the fix, and passes in RTL and in gate simulation (run record
       "SRAM pins through a compute reset").
   * - R16
     - Figures and rules followed nine cones: the no-constant-output rule,
       the fanout plan, the IR feed points, the clock-gate and kept-register
       counts and the die. At 8 cones ``frame_data[3]`` has no launching
       register, so neither its output budget nor the port skew rule
       reaches it.
     - medium
     - ``frame_data[3]`` is listed as an allowed constant output, and the
       interface specification says that it is 0 at 8 cones. The feed
       points are generated again from the 8-cone floorplan, and every
       derived figure is taken again at 8 cones.
     - sign-off's structure and rebuilt checks in run s3, and
       ``scripts/check_fanout.tcl`` on the placed and final databases at 8
       cones (24 sinks at most)
   * - R17
     - The block's IR drop was held to the full 3% per rail from the chip's
       feed points, while the chip grid's own drop above them adds to it.
     - medium
     - The block's share is 1.5% per rail, counted from the feed points,
       and the chip's grid takes the other 1.5%. The specification and the
       integration notes state the split, and the locked limits hold the
       block to 1.5%.
     - sign-off's IR-drop check in run s3
   * - R18
     - The counter was first planned at 0x0005. The load-mode run writes
       0xFFFFFFFF to 0x0005 as an unlisted address and expects 0 back, so on
       the release 1.1 netlist it would read 0xFFFFFFFF and fail.
     - high
     - ``JET_COUNT`` is at 0x0008, which no release 1.0 vector touches.
     - every release 1.0 run on the patched RTL and, in gate simulation, on
       the ECO's netlist (sign-off's bench and gatesim checks, run s5)
   * - R19
     - Copying the fan-in cone of every changed register takes in the whole
       read mux (16 threshold rows, four lanes, control and status): about
       550 cells added, 400 removed and 580 nets rerouted, three times the
       budget, and the frozen placement check fails on the removed cells.
     - high
     - The patch adds one AND-OR cell for each read-data bit between the
       existing mux output and the D pin of each ``done_rdata`` register, and
       keeps the mux. Equivalence with the resynthesized patched RTL proves
       it.
     - sign-off's equiv and frozen checks and the goals on ``cells_added``
       and ``nets_rerouted`` (run s5)
   * - R20
     - The frozen clock tree excepted only the new sinks, but 33 new
       flip-flops need new clock cells (leaf buffers under the kit's fanout
       limit of 8), so the check fails.
     - high
     - Each new leaf buffer is excepted by name with its reason. The counter
       holds its value without an enable, since a count of zero adds
       nothing, so no clock gate is added.
     - sign-off's frozen check (run s5)
   * - R21
     - The counter was said to be left alone by ``cfg_rst_n``. But a write
       captured before the reset is still performed, and a request held
       through it is performed again after it, wiping the words counted in
       between. A saturating counter also forced the host to clear it,
       losing the words counted between its read and its write (about 21
       cycles).
     - medium
     - The counter wraps at 2^32 and the host takes differences between
       reads, so it never clears it. The repeated write through
       ``cfg_rst_n`` is listed as an outcome in the interface specification.
     - the ``jet_count`` run, which holds a write through ``cfg_rst_n``
   * - R22
     - A saturating 32-bit counter cannot be driven to its limit in
       simulation (2^32 words).
     - low
     - A write loads any value, so the run presets the counter near
       0xFFFFFFFF and checks the wrap.
     - the ``jet_count`` run and the mutants drawn on the patched RTL
   * - R23
     - The XB pair is gated by ``|match | xb_hit`` and reloaded once after
       the last hit, and neither the pair nor ``xb_hit`` has a reset. A cone
       whose ``xb_hit`` powers up at 0 with a non-zero pair sees no hit
       through reset, so the pair is never loaded, and the first phase-0
       clear puts the power-up value into the accumulator. An RTL run from
       zeroed registers passes.
     - high
     - The compute reset sets ``xb_hit``, so the pair loads zeros on every
       edge while ``rst_n`` is low.
     - sign-off's gate-level runs from random starts, held by the fault
       ``xb_hit_unreset`` (the reset taken away: every run fails from every
       seed, 13 mismatches in the workload, run g1); the cone proofs from
       reset in ``make proofs``
   * - R24
     - Masking the pair's outputs with ``xb_hit`` instead of gating its
       clock gives ``xb_hit`` 115 sinks against the fanout limit of 24, and
       its buffers lengthen the accumulate path.
     - medium
     - The pair is gated and reloaded (R23), so ``xb_hit`` drives the gate's
       enable and the accumulator's, and no mask.
     - ``scripts/check_fanout.tcl`` (worst register fanout 23, run c8)
   * - R25
     - A new gate's clock pin leads its registers by its own subtree (about
       0.7 ns at the slow corner), which ideal clocks at placement do not
       show.
     - low
     - The placement stages give the new gates' clock pins a latency of
       -0.71 ns and their registers 0. The enables are judged after the tree.
     - the gating slack after the tree stage (1.8 ns or more on every new
       enable, run a1) and sign-off's slack check, which times the gating
       checks
   * - R26
     - The plan drops measures worth under 0.3 mW, and the counter's gate is
       worth at most about 0.2 mW.
     - low
     - The counter's gate stays as a stated exception, since it closes an
       open item of release 1.1 for one gate cell.
     - the power breakdowns before and after, by instance (runs b1 and a1)
   * - R27
     - A spare gate drives only its two flip-flops, so the tree builder can
       cluster its clock pin with up to seven registers on one ``buf_4``
       leaf. The branch balance then descends into that leaf, keeps the
       gate's branch and drops the leaf's registers without a message, which
       leaves them at the tree builder's raw arrival.
     - high
     - The tree stage takes the spare gates off the clocks while the tree
       is built, then gives each a leaf of its own on the net that drives
       its nearest leaf with a sequential load. The leaf is a ``buf_1``, not
       the planned ``buf_4``, which put the block over its power goals (run
       r9). The balance stops with an error when a register clock pin of
       ``clk`` lies in no branch.
     - the fault ``gate_on_register_leaf`` (a gate moved onto a register
       leaf: 4 of 5,261 register clock pins in no branch), the branch census
       of the tree (0 outside every branch, release 1.3's tree also 0), and
       the clock figures' skew limit of 0.35 ns (fault
       ``clock_leaf_delayed``)
   * - R28
     - The nearest grid point to the ``hit_valid[0]`` register at the north
       edge is about 122 um away, and the row of points just below the SRAM
       halos falls within a few microns of the read registers.
     - low
     - One group stands at the inner corner of each SRAM pair. The read
       registers are held FIRM while the spares are legalized, and a group
       moves clear of held cells.
     - ``scripts/check_spares.tcl`` on the placed and final layouts (every
       cell within 120 um of a group)
   * - R29
     - Each group has 29 held pins, which at 8 pins a tie cell need four
       ``tielo`` cells and one ``tiehi``, not the three ties first planned.
     - low
     - Each group has 4 ``tielo`` and 1 ``tiehi`` cells, 21 cells and
       345 um2 with the diode.
     - ``scripts/check_spares.tcl`` (contents and tie loads, at most 7 on
       one tie cell)
   * - R30
     - The compute chains grow by the spare flip-flops, so the chip's shift
       counts change.
     - low
     - The integration notes give the new chain lengths (751 and 752 on
       ``clk``, 98 on ``cfg_clk``).
     - the scan shift simulation through every chain and the floorplan
       check's chain figures
   * - R31
     - A later metal-only change cannot repair an antenna with the flow's
       diodes, which are base-layer cells.
     - low
     - Each group holds one ``antennanp``, and the integration notes say to
       repair with layer jumpers or the spare diodes.
     - ``scripts/check_spares.tcl`` counts the diode in every group. The
       later change's own antenna check is not run here.
   * - R32
     - Release 1.4 leaves every combinational spare's output unconnected.
       A Via1 that lands on a spare's Metal1 pin counts in sign-off as a new
       Metal1 shape, and a moved access point as a shape gone, so the frozen
       check with ``layers = ["Metal1"]`` fails on about ten nets, although
       the via's enclosure lies inside the pin.
     - high
     - Metal1 stays in ``layers``. The 14 nets that add or drop such a via
       are named in ``frozen.except`` with that reason, and a project check
       (``scripts/check_metal1.py``) shows that the merged Metal1 layer of
       release 1.5's GDS equals release 1.4's and that those nets carry no
       Metal1 wire. The router's Via1 enclosures stood out of pins in 14
       slivers (0.1419 um2), so ``eco/jet_mask_vias.py`` puts each such via
       back at release 1.4's place on its pin, or inside a pin that had
       none, with a Metal2 jog.
     - sign-off's frozen check (0 cells added, removed, moved or resized,
       30 nets rerouted) and the Metal1 check, xor 0 um2 (runs e9, c14);
       the fault ``metal1_shape_added`` fails the Metal1 check (runs e9,
       c15).
   * - R33
     - ``perform_write`` has no keep attribute, so synthesis leaves no net
       of that name and a script that looks it up stops. Rebuilt from kept
       nets, the write term takes four gates, so the change needs two or
       three groups.
     - medium
     - The write term is rebuilt from ``busy``, ``access_we``,
       ``table_count[1:0]`` and ``select_control``, in two ``nand2`` and two
       ``nor2`` cells of group 36. The change takes 11 spares from groups 36,
       52 and 06.
     - sign-off's equivalence of the ECO netlist with the resynthesized
       patched RTL; the ``jet_mask`` run on both netlists
   * - R34
     - Groups 05 and 06, nearest the read registers, are on ``cfg_clk``. A
       mask flip-flop taken there makes the write data and the mask
       unsynchronized crossings.
     - medium
     - The ECO script takes the mask flip-flop from ``clk`` groups only
       (``spare_g36_flop_0``). Group 06 gives only logic cells and its
       diode.
     - sign-off's crossing and equivalence checks
   * - R35
     - The clock figures leave out every spare clock pin, so the mask
       register is never held to the 0.35 ns skew limit. A spare at 2.0 ns
       against registers at 2.175 to 2.464 ns gives 0.464 ns of skew.
     - medium
     - The ECO script chooses the mask flip-flop by its arrival, inside the
       registers' range widened by the limit less 0.03 ns (2.144 to
       2.495 ns; ``spare_g36_flop_0`` at 2.421 ns). The clock figures count
       the spares that the release 1.5 map marks as used.
     - the clock figures of release 1.5 (5,154 register clock pins, skew
       within 0.35 ns)
   * - R36
     - In capture, ``GATE`` and ``SCE`` are low, so a spare gate is closed
       and its flip-flops keep their shifted-in value, while the
       integration notes say they capture 0. In release 1.5 the mask
       register, its partner, the frame register of bit 39 and
       ``done_rdata[1]`` capture new terms.
     - medium
     - The integration notes correct the release 1.4 sentence, list the
       four capture changes and tell you to make the patterns again from
       the release 1.5 netlist.
     - the scan shift simulation on the ECO netlist; the patterns themselves
       are not made here
   * - R37
     - A spare gate drives its two flip-flops directly, about 0.5 ns sooner
       than a functional gate reaches its registers through a ``buf_4``
       level and a leaf. That delay put above the gate switches on every
       cycle, about 0.29 mW for one ``dlygate4sd3_1`` a gate, and would
       break both power goals. Hung below a functional gate, a spare gate
       falls inside that gate's branch, which its enable stops.
     - high
     - Each spare gate keeps a ``buf_4`` leaf of its own on an ungated net
       of the main tree. The branch gets a ``buf_4`` leaf below the gate
       and its balance cells above that leaf, where they switch only while
       the gate is open. The gate's leaf hangs on a tree net that the clock
       reaches at least 0.65 ns before the balance target, because a leaf
       beside a register leaf came out up to 0.56 ns late.
     - sign-off's power and clock-power goals; the clock figures, which
       count every spare flip-flop and hold each within the registers'
       range widened by 0.1 ns
   * - R38
     - The fold adds the input ``jet_mask`` to the moment unit, and no
       formal scope or miter connects it. An open input is a free signal,
       so the frame-field property fails with the mask at 1 and the
       whole-word miters, each copy with its own mask, give
       counterexamples.
     - low
     - Every formal instance of the moment unit connects ``jet_mask``, one
       shared input in a miter, and the frame-field property ANDs bit 39
       with ``~jet_mask``.
     - ``make proofs`` on release 1.6's RTL (run f8)
   * - R39
     - A routed clock correction that routes, extracts, measures and routes
       again in one session is refused by the detailed router after the
       extraction (DRT-1010), and extraction drops the router's patches.
     - low
     - Each balance round (``flow/balance.tcl``) opens the database and
       extraction of the stage before it in a session of its own, saves
       its database before it extracts, and the next round or the ECO
       reads that extraction.
     - the balance rounds' logs and sign-off's routing and parasitics
       checks (run s17)
   * - R40
     - The register port's request flag, its two copies of the compute
       reset and its holding registers have no reset, and the flag is
       cleared at the third ``cfg_clk`` edge after ``rst_n`` falls. A
       power-up with ``rst_n`` held for three ``clk`` cycles ends before
       that edge, so the compute side takes a flag that powered up high and
       performs whatever the holding registers hold, with no ``cfg_ack``:
       ``QUALITY_REJECT`` then reads 0x1f, or a ``CONTROL`` write sets
       ``JET_MASK`` while ``LOAD`` is held.
     - high
     - The compute side takes a request only once its synchronizer has
       sampled the flag low since ``rst_n``. In test mode it takes the flag
       as it stands, because a ``rst_n`` pulse between two ``cfg_clk``
       edges leaves a captured request high and must still be answered.
     - ``make power-up`` (``tb/djc_power_up_tb.sv``), which fails on
       release 1.6's RTL in all three cases; the bench runs
       ``compute_reset`` and ``test_mode``
   * - R41
     - The fanout check read the placed database only, while the clock-tree
       and global-route repairs cloned gates afterwards. A clone joins the
       input nets of the gate that it copies, so each register that drives
       that gate gains a sink, and a final layout above the limit of 24
       would pass.
     - medium
     - The final checks run the fanout check on the final database, and
       the repairs after placement no longer clone gates.
     - ``make check-fanout-final`` in the release run's final checks
