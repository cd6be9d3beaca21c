// Acknowledge term of the register port

module ack_set_check (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        load_active,
  input  logic        aligned,
  input  logic        marker_error,
  input  logic        realigned,
  input  logic [15:0] threshold_select,
  input  logic [63:0] table_rdata,
  input  logic        frame_valid,
  input  logic        frame_delayed_jet
);

  (* anyconst *) logic test_mode;

  logic        rst_n_sync;
  logic        request;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done;
  logic [31:0] done_rdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        pending;
  logic        done_synced;
  logic        compute_ready;

  // Compute reset as at the top level
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  djc_cfg_port cfg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .done          (done),
    .done_rdata    (done_rdata),
    .pending       (pending),
    .done_synced   (done_synced),
    .compute_ready (compute_ready)
  );

  djc_regs regs (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (1'b0),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .done              (done),
    .done_rdata        (done_rdata),
    .load_mode         (),
    .jet_mask          (),
    .quality_reject    (),
    .pileup_shift      (),
    .load_active       (load_active),
    .aligned           (aligned),
    .marker_error      (marker_error),
    .realigned         (realigned),
    .threshold_select  (threshold_select),
    .threshold_word    (),
    .table_req         (),
    .table_we          (),
    .table_index       (),
    .table_wdata       (),
    .table_rdata       (table_rdata),
    .frame_valid       (frame_valid),
    .frame_delayed_jet (frame_delayed_jet)
  );

  // Find the rising edges of both clocks
  logic clk_last;
  logic cfg_clk_last;
  logic clk_rise;
  logic cfg_clk_rise;

  always @($global_clock) begin
    clk_last <= clk;
    cfg_clk_last <= cfg_clk;
  end

  assign clk_rise = clk & !clk_last;
  assign cfg_clk_rise = cfg_clk & !cfg_clk_last;

  // Allow at most four clk edges strictly between two cfg_clk edges
  // A clk edge in the same step as a cfg_clk edge is not counted, so five
  // clk edges can fall into one cfg_clk period here. The real clocks give
  // three or four.
  logic [2:0] clk_edges = 3'd0;

  always @($global_clock) begin
    if (cfg_clk_rise) begin
      clk_edges <= 3'd0;
    end else if (clk_rise) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

`ifndef FREE_CLOCKS
  always_comb begin
    if (clk_rise && !cfg_clk_rise) begin
      assume (clk_edges < 3'd4);
    end
  end
`endif

  // Start in reset from an arbitrary state
  always_comb begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!cfg_rst_n);
    end
  end

  // Check the values that a cfg_clk edge samples
  always @($global_clock) begin
    if (!$initstate && cfg_clk_rise) begin
`ifdef ACK_CLEAR_MUTANT
      // Stuck compute_ready in ack_clear keeps cfg_ack high
      assert (!($past(cfg_ack) && $past(cfg_req) && !$past(compute_ready)
                && !($past(pending) && $past(done_synced) && $past(compute_ready))));
`else
      // Stuck compute_ready in ack_set raises cfg_ack
      assert (!($past(pending) && $past(done_synced) && !$past(compute_ready)));
`endif
    end
  end

`ifdef COVER
  // Reach both halves of the term and a full answer
  always @($global_clock) begin
    if (!$initstate && cfg_clk_rise) begin
      cover ($past(pending) && $past(done_synced) && $past(compute_ready));
      cover ($past(pending) && !$past(compute_ready));
      cover ($past(cfg_ack) && $past(cfg_rdata) == 32'h0000_1008);
    end
  end
`endif

endmodule
