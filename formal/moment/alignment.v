// Frame mask alignment

// One bit in each third of the word carries a tag, high for a word loaded
// without in_valid: cone bit 3, energy bit 13 and count bit 1. These bits
// pass the pipeline unchanged, so an unmasked output word with a tag set
// would have come from such a cycle. Each third has its own mask register.
module alignment #(
  parameter INVERT = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        in_valid,
  input wire        in_start,
  input wire [3:0]  in_cone,
  input wire [1:0]  in_rank,
  input wire [13:0] in_energy,
  input wire [21:0] in_sum_t,
  input wire [29:0] in_sum_t2,
  input wire [3:0]  in_pileup,
  input wire [31:0] in_threshold,
  input wire [1:0]  in_count,
  input wire        jet_mask
);

  wire        frame_valid;
  wire        frame_start;
  wire [47:0] frame_data;

  djc_moment moment (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // Toggle the clock every step, starting in reset
  reg first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
    if (!first)
      assume (clk != $past(clk));
  end

  always @* begin
    if (first)
      assume (!rst_n);
    assume (in_cone[3] == (INVERT ? in_valid : !in_valid));
    assume (in_energy[13] == !in_valid);
    assume (in_count[1] == !in_valid);
    assert (frame_data[3] == 1'b0);
    assert (frame_data[17] == 1'b0);
    assert (frame_data[47] == 1'b0);
  end

endmodule
