// Frame mask alignment

// The cone field carries a tag, bit 3 high for a word loaded without
// in_valid. Bit 3 of an output word then shows whether an unmasked word
// ever came from such a cycle.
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
  input wire [1:0]  in_count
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
    assert (frame_data[3] == 1'b0);
  end

endmodule
