// Moment unit state while its clock gate is closed

module moment_idle_rules (
  input logic clk,
  input logic pipeline_busy,
  input logic valid_m4,
  input logic frame_mask_low_m5,
  input logic frame_mask_middle_m5,
  input logic frame_mask_high_m5,
  input logic [47:0] frame_data_out
);

  // Require that a closed gate only skips loads of the values held
  always_comb begin
    if (!pipeline_busy) begin
      assert (!valid_m4);
      assert (!frame_mask_low_m5 && !frame_mask_middle_m5 && !frame_mask_high_m5);
      assert (frame_data_out == '0);
    end
  end

endmodule

module scope_moment_idle (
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
  input  logic [1:0]  in_count,
  input  logic        jet_mask,
  output logic        frame_valid,
  output logic        frame_start,
  output logic [47:0] frame_data
);

  logic rst_n_sync;

  // Functional mode: test_mode is low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  // Functional mode: scan_en is low
  djc_moment moment (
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
    .frame_valid  (frame_valid),
    .frame_start  (frame_start),
    .frame_data   (frame_data)
  );

  // Bind the rules to this instance alone, since every proof reads the scopes
  bind moment moment_idle_rules idle_rules (.*);

endmodule
