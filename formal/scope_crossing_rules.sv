// Clear rules at the outputs of the crossing control

module scope_crossing_rules
  import djc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hit_crossing_start,
  input  logic       load_mode,
  input  logic [4:0] quality_reject,
  input  logic [3:0] pileup_shift
);

  logic                                   rst_n_sync;
  logic [NUM_CONES-1:0][CLEAR_LEAVES-1:0] cone_clear;
  logic                                   cone_snapshot;

  // Functional mode: test_mode is low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  djc_crossing crossing (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .hit_crossing_start  (hit_crossing_start),
    .load_mode           (load_mode),
    .quality_reject      (quality_reject),
    .pileup_shift        (pileup_shift),
    .aligned             (),
    .marker_error        (),
    .realigned           (),
    .load_active         (),
    .lane_functional     (),
    .lane_quality_reject (),
    .region_clear        (),
    .region_index_load   (),
    .region_shift_select (),
    .cone_clear          (cone_clear),
    .cone_snapshot       (cone_snapshot),
    .select_load         (),
    .frame_functional    (),
    .frame_count         ()
  );

  // Check the rules for every cone
  for (genvar cone = 0; cone < NUM_CONES; cone++) begin : g_cone
    cone_clear_rules #(
      .CHECK (1)
    ) rules (
      .clk      (clk),
      .rst_n    (rst_n_sync),
      .clear    (cone_clear[cone]),
      .snapshot (cone_snapshot)
    );
  end

endmodule
