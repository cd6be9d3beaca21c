// Two moment units whose threshold differs outside valid words

module scope_moment_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [3:0]  in_cone,
  input  logic [1:0]  in_rank,
  input  logic [13:0] in_energy,
  input  logic [21:0] in_sum_t,
  input  logic [29:0] in_sum_t2,
  input  logic [3:0]  in_pileup,
  input  logic [31:0] in_threshold,
  input  logic [31:0] other_threshold,
  input  logic [1:0]  in_count,
  input  logic        jet_mask
);

  logic rst_n_sync;

  // Functional mode: test_mode and scan_en are low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  logic        gold_frame_valid;
  logic        gold_frame_start;
  logic [47:0] gold_frame_data;
  logic        gate_frame_valid;
  logic        gate_frame_start;
  logic [47:0] gate_frame_data;

  djc_moment gold (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_cone      (in_cone),
    .in_rank      (in_rank),
    .in_energy    (in_energy),
    .in_sum_t     (in_sum_t),
    .in_sum_t2    (in_sum_t2),
    .in_pileup    (in_pileup),
    .in_threshold (in_threshold),
    .in_count     (in_count),
    .jet_mask     (jet_mask),
    .frame_valid  (gold_frame_valid),
    .frame_start  (gold_frame_start),
    .frame_data   (gold_frame_data)
  );

  djc_moment gate (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_cone      (in_cone),
    .in_rank      (in_rank),
    .in_energy    (in_energy),
    .in_sum_t     (in_sum_t),
    .in_sum_t2    (in_sum_t2),
    .in_pileup    (in_pileup),
    .in_threshold (other_threshold),
    .in_count     (in_count),
    .jet_mask     (jet_mask),
    .frame_valid  (gate_frame_valid),
    .frame_start  (gate_frame_start),
    .frame_data   (gate_frame_data)
  );

  // Assume what the register path proof shows, and require equal frames
  always_comb begin
    assume (!in_valid || in_threshold == other_threshold);
    assert (gold_frame_valid == gate_frame_valid);
    assert (gold_frame_start == gate_frame_start);
    assert (gold_frame_data == gate_frame_data);
  end

endmodule
