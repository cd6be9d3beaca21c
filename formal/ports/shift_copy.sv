// Crossing copy of PILEUP_SHIFT, original against mutant

module shift_copy_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         hit_crossing_start,
  input  logic         request,
  input  logic         hold_we,
  input  logic [15:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  input  logic [63:0]  table_rdata,
  input  logic         frame_valid,
  input  logic         frame_delayed_jet,
  input  logic [3:0]   cal_accept,
  input  logic [39:0]  cal_energy
);

  (* anyconst *) logic test_mode;

  // Compute reset as at the top level
  logic rst_n_sync;

  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // Original register file, crossing control and region sum
  logic        done_original;
  logic [31:0] done_rdata_original;
  logic        load_mode_original;
  logic        jet_mask_original;
  logic [4:0]  quality_reject_original;
  logic [3:0]  pileup_shift_original;
  logic [15:0] threshold_select_original;
  logic [31:0] threshold_word_original;
  logic [3:0]  table_req_original;
  logic [3:0]  table_we_original;
  logic [35:0] table_index_original;
  logic [63:0] table_wdata_original;

  logic                                   aligned_original;
  logic                                   marker_error_original;
  logic                                   realigned_original;
  logic                                   load_active_original;
  logic                                   lane_functional_original;
  logic [4:0]                             lane_quality_reject_original;
  logic                                   region_clear_original;
  logic                                   region_index_load_original;
  logic [15:0]                            region_shift_select_original;
  logic [31:0]                            cone_clear_original;
  logic                                   cone_snapshot_original;
  logic                                   select_load_original;
  logic                                   frame_functional_original;
  logic [1:0]                             frame_count_original;

  logic [3:0]  pileup_original;
  logic [31:0] threshold_original;

  djc_regs regs_original (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (1'b0),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .done              (done_original),
    .done_rdata        (done_rdata_original),
    .load_mode         (load_mode_original),
    .jet_mask          (jet_mask_original),
    .quality_reject    (quality_reject_original),
    .pileup_shift      (pileup_shift_original),
    .load_active       (load_active_original),
    .aligned           (aligned_original),
    .marker_error      (marker_error_original),
    .realigned         (realigned_original),
    .threshold_select  (threshold_select_original),
    .threshold_word    (threshold_word_original),
    .table_req         (table_req_original),
    .table_we          (table_we_original),
    .table_index       (table_index_original),
    .table_wdata       (table_wdata_original),
    .table_rdata       (table_rdata),
    .frame_valid       (frame_valid),
    .frame_delayed_jet (frame_delayed_jet)
  );

  djc_crossing crossing_original (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .hit_crossing_start  (hit_crossing_start),
    .load_mode           (load_mode_original),
    .quality_reject      (quality_reject_original),
    .pileup_shift        (pileup_shift_original),
    .aligned             (aligned_original),
    .marker_error        (marker_error_original),
    .realigned           (realigned_original),
    .load_active         (load_active_original),
    .lane_functional     (lane_functional_original),
    .lane_quality_reject (lane_quality_reject_original),
    .region_clear        (region_clear_original),
    .region_index_load   (region_index_load_original),
    .region_shift_select (region_shift_select_original),
    .cone_clear          (cone_clear_original),
    .cone_snapshot       (cone_snapshot_original),
    .select_load         (select_load_original),
    .frame_functional    (frame_functional_original),
    .frame_count         (frame_count_original)
  );

  djc_region region_original (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (1'b0),
    .cal_accept          (cal_accept),
    .cal_energy          (cal_energy),
    .region_clear        (region_clear_original),
    .region_index_load   (region_index_load_original),
    .region_shift_select (region_shift_select_original),
    .select_load         (select_load_original),
    .threshold_select    (threshold_select_original),
    .threshold_word      (threshold_word_original),
    .pileup              (pileup_original),
    .threshold           (threshold_original)
  );

  // Mutant copies
  logic        done_mutant;
  logic [31:0] done_rdata_mutant;
  logic        load_mode_mutant;
  logic        jet_mask_mutant;
  logic [4:0]  quality_reject_mutant;
  logic [3:0]  pileup_shift_mutant;
  logic [15:0] threshold_select_mutant;
  logic [31:0] threshold_word_mutant;
  logic [3:0]  table_req_mutant;
  logic [3:0]  table_we_mutant;
  logic [35:0] table_index_mutant;
  logic [63:0] table_wdata_mutant;

  logic                                   aligned_mutant;
  logic                                   marker_error_mutant;
  logic                                   realigned_mutant;
  logic                                   load_active_mutant;
  logic                                   lane_functional_mutant;
  logic [4:0]                             lane_quality_reject_mutant;
  logic                                   region_clear_mutant;
  logic                                   region_index_load_mutant;
  logic [15:0]                            region_shift_select_mutant;
  logic [31:0]                            cone_clear_mutant;
  logic                                   cone_snapshot_mutant;
  logic                                   select_load_mutant;
  logic                                   frame_functional_mutant;
  logic [1:0]                             frame_count_mutant;

  logic [3:0]  pileup_mutant;
  logic [31:0] threshold_mutant;

  djc_regs regs_mutant (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (1'b0),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .done              (done_mutant),
    .done_rdata        (done_rdata_mutant),
    .load_mode         (load_mode_mutant),
    .jet_mask          (jet_mask_mutant),
    .quality_reject    (quality_reject_mutant),
    .pileup_shift      (pileup_shift_mutant),
    .load_active       (load_active_mutant),
    .aligned           (aligned_mutant),
    .marker_error      (marker_error_mutant),
    .realigned         (realigned_mutant),
    .threshold_select  (threshold_select_mutant),
    .threshold_word    (threshold_word_mutant),
    .table_req         (table_req_mutant),
    .table_we          (table_we_mutant),
    .table_index       (table_index_mutant),
    .table_wdata       (table_wdata_mutant),
    .table_rdata       (table_rdata),
    .frame_valid       (frame_valid),
    .frame_delayed_jet (frame_delayed_jet)
  );

  djc_crossing_mutant crossing_mutant (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .hit_crossing_start  (hit_crossing_start),
    .load_mode           (load_mode_mutant),
    .quality_reject      (quality_reject_mutant),
    .pileup_shift        (pileup_shift_mutant),
    .aligned             (aligned_mutant),
    .marker_error        (marker_error_mutant),
    .realigned           (realigned_mutant),
    .load_active         (load_active_mutant),
    .lane_functional     (lane_functional_mutant),
    .lane_quality_reject (lane_quality_reject_mutant),
    .region_clear        (region_clear_mutant),
    .region_index_load   (region_index_load_mutant),
    .region_shift_select (region_shift_select_mutant),
    .cone_clear          (cone_clear_mutant),
    .cone_snapshot       (cone_snapshot_mutant),
    .select_load         (select_load_mutant),
    .frame_functional    (frame_functional_mutant),
    .frame_count         (frame_count_mutant)
  );

  djc_region region_mutant (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (1'b0),
    .cal_accept          (cal_accept),
    .cal_energy          (cal_energy),
    .region_clear        (region_clear_mutant),
    .region_index_load   (region_index_load_mutant),
    .region_shift_select (region_shift_select_mutant),
    .select_load         (select_load_mutant),
    .threshold_select    (threshold_select_mutant),
    .threshold_word      (threshold_word_mutant),
    .pileup              (pileup_mutant),
    .threshold           (threshold_mutant)
  );

  // Frame valid as the ranking drives it into the moment unit
  logic moment_valid;

  djc_rank rank (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (1'b0),
    .energy           ('0),
    .energy_compare   ('0),
    .sum_t            ('0),
    .sum_t2           ('0),
    .select_load      (select_load_original),
    .frame_functional (frame_functional_original),
    .out_valid        (moment_valid),
    .out_start        (),
    .out_cone         (),
    .out_rank         (),
    .out_energy       (),
    .out_sum_t        (),
    .out_sum_t2       ()
  );

  // Start in reset from an arbitrary state
  always_comb begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // Note the first clk edge, which loads the table request
  logic clk_last;
  logic clk_seen = 1'b0;

  always @($global_clock) begin
    clk_last <= clk;
    if (!$initstate && clk && !clk_last) begin
      clk_seen <= 1'b1;
    end
  end

  // Compare every output that leaves the composition
  always_comb begin
    if (!$initstate) begin
      assert (aligned_mutant == aligned_original);
      assert (marker_error_mutant == marker_error_original);
      assert (realigned_mutant == realigned_original);
      assert (load_active_mutant == load_active_original);
      assert (lane_functional_mutant == lane_functional_original);
      assert (lane_quality_reject_mutant == lane_quality_reject_original);
      assert (region_clear_mutant == region_clear_original);
      assert (region_index_load_mutant == region_index_load_original);
      assert (cone_clear_mutant == cone_clear_original);
      assert (cone_snapshot_mutant == cone_snapshot_original);
      assert (select_load_mutant == select_load_original);
      assert (frame_functional_mutant == frame_functional_original);
      assert (frame_count_mutant == frame_count_original);
      assert (load_mode_mutant == load_mode_original);
      assert (jet_mask_mutant == jet_mask_original);
      assert (quality_reject_mutant == quality_reject_original);
      assert (done_mutant == done_original);
      if (done_original) begin
        assert (done_rdata_mutant == done_rdata_original);
      end
      if (clk_seen) begin
        assert (table_req_mutant == table_req_original);
      end
      if (clk_seen && table_req_original != 4'b0000) begin
        assert (table_we_mutant == table_we_original);
        assert (table_index_mutant == table_index_original);
        assert (table_wdata_mutant == table_wdata_original);
      end

      // Pileup index and threshold of every frame sent
      if (moment_valid) begin
        assert (pileup_mutant == pileup_original);
        assert (threshold_mutant == threshold_original);
      end
    end
  end

endmodule
