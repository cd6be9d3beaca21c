// Pileup and threshold fields of the frame word

module frame_fields_check (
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
  input  logic        jet_mask
);

  logic        frame_valid;
  logic        frame_start;
  logic [47:0] frame_data;
  logic        frame_mask_low_m5;
  logic        frame_mask_middle_m5;
  logic        frame_mask_high_m5;
  logic        valid_m5;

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
    .frame_data   (frame_data),
    .frame_mask_low_m5    (frame_mask_low_m5),
    .frame_mask_middle_m5 (frame_mask_middle_m5),
    .frame_mask_high_m5   (frame_mask_high_m5),
    .valid_m5             (valid_m5)
  );

  // Keep the pileup and threshold of every valid input word for six edges
  logic [6:1]       valid_history;
  logic [6:1][3:0]  pileup_history;
  logic [6:1][31:0] threshold_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[5:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    pileup_history <= {pileup_history[5:1], in_pileup};
    threshold_history <= {threshold_history[5:1], in_threshold};
  end

  // Keep the mask of the last edge, at which the frame register loaded
  logic mask_loaded;

  always_ff @(posedge clk) begin
    mask_loaded <= jet_mask;
  end

  // Toggle the clock at every step
  // The unit has one clock, and its inputs count only at the rising edge
  // and, for the clock gate, in the low phase before it.
  logic clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  always_comb begin
    if (!$initstate) begin
      assume (clk != clk_last);
    end
  end

  // Start in reset from an arbitrary state
  always_comb begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // Check each word against its own pileup and threshold
  logic [3:0]  pileup;
  logic [31:0] threshold;
  logic        delay_pass;
  logic        variance_pass;
  logic        energy_pass;

  assign pileup = pileup_history[6];
  assign threshold = threshold_history[6];
  assign delay_pass = frame_data[25:18] > threshold[7:0];
  assign variance_pass = frame_data[35:26] <= threshold[17:8];
  assign energy_pass = frame_data[17:4] > threshold[31:18];

  always_comb begin
    if (!$initstate) begin
      // The output masks follow the last valid stage, also across a stall
      assert (frame_mask_low_m5 == valid_m5);
      assert (frame_mask_middle_m5 == valid_m5);
      assert (frame_mask_high_m5 == valid_m5);

      assert (frame_valid == valid_history[6]);
      if (frame_valid) begin
        assert (frame_data[43:40] == pileup);
        assert (frame_data[36] == delay_pass);
        assert (frame_data[37] == variance_pass);
        assert (frame_data[38] == energy_pass);
        assert (frame_data[39] == (delay_pass & variance_pass & energy_pass & ~mask_loaded));
      end else begin
        assert (frame_data == 48'd0);
      end
`ifdef WRONG_EDGE
      // Claim a pileup field from one edge too late
      if (valid_history[5]) begin
        assert (frame_data[43:40] == 4'd0 || pileup_history[5] == pileup_history[6]);
      end
`endif
    end
  end

endmodule
