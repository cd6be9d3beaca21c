// Crossing control behind its reset synchronizer

module scope_crossing
  import djc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                hit_crossing_start,
  input  logic                                load_mode,
  input  logic [4:0]                          quality_reject,
  input  logic [3:0]                          pileup_shift,
  output logic                                aligned,
  output logic                                marker_error,
  output logic                                realigned,
  output logic                                load_active,
  output logic                                lane_functional,
  output logic [4:0]                          lane_quality_reject,
  output logic                                region_clear,
  output logic                                region_index_load,
  output logic [15:0]                         region_shift_select,
  output logic [NUM_CONES-1:0][CLEAR_LEAVES-1:0] cone_clear,
  output logic                                cone_snapshot,
  output logic                                select_load,
  output logic                                frame_functional,
  output logic [1:0]                          frame_count
);

  logic rst_n_sync;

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
    .aligned             (aligned),
    .marker_error        (marker_error),
    .realigned           (realigned),
    .load_active         (load_active),
    .lane_functional     (lane_functional),
    .lane_quality_reject (lane_quality_reject),
    .region_clear        (region_clear),
    .region_index_load   (region_index_load),
    .region_shift_select (region_shift_select),
    .cone_clear          (cone_clear),
    .cone_snapshot       (cone_snapshot),
    .select_load         (select_load),
    .frame_functional    (frame_functional),
    .frame_count         (frame_count)
  );

endmodule
