// Register file with the crossing control and the region threshold

module scope_register_path
  import djc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   cfg_rst_n,
  input  logic                                   request,
  input  logic                                   hold_we,
  input  logic [15:0]                            hold_addr,
  input  logic [31:0]                            hold_wdata,
  output logic                                   done,
  output logic [31:0]                            done_rdata,
  output logic [3:0]                             table_req,
  output logic [3:0]                             table_we,
  output logic [35:0]                            table_index,
  output logic [63:0]                            table_wdata,
  input  logic [63:0]                            table_rdata,
  input  logic                                   frame_valid,
  input  logic                                   frame_delayed_jet,
  input  logic                                   hit_crossing_start,
  input  logic [LANES-1:0]                       cal_accept,
  input  logic [LANES-1:0][ENERGY_WIDTH-1:0]     cal_energy,
  output logic                                   load_active,
  output logic                                   lane_functional,
  output logic [4:0]                             lane_quality_reject,
  output logic [NUM_CONES-1:0][CLEAR_LEAVES-1:0] cone_clear,
  output logic                                   cone_snapshot,
  output logic                                   select_load,
  output logic                                   frame_functional,
  output logic [1:0]                             frame_count,
  output logic                                   jet_mask,
  output logic [3:0]                             pileup,
  output logic [31:0]                            functional_threshold
);

  logic        rst_n_sync;
  logic        load_mode;
  logic [4:0]  quality_reject;
  logic [3:0]  pileup_shift;
  logic        aligned;
  logic        marker_error;
  logic        realigned;
  logic [15:0] threshold_select;
  logic [31:0] threshold_word;
  logic        region_clear;
  logic        region_index_load;
  logic [15:0] region_shift_select;
  logic [31:0] threshold;

  // Functional mode: test_mode and scan_en are low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  djc_regs regs (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .cfg_rst_n         (cfg_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .request           (request),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .done              (done),
    .done_rdata        (done_rdata),
    .load_mode         (load_mode),
    .jet_mask          (jet_mask),
    .quality_reject    (quality_reject),
    .pileup_shift      (pileup_shift),
    .load_active       (load_active),
    .aligned           (aligned),
    .marker_error      (marker_error),
    .realigned         (realigned),
    .threshold_select  (threshold_select),
    .threshold_word    (threshold_word),
    .table_req         (table_req),
    .table_we          (table_we),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .frame_valid       (frame_valid),
    .frame_delayed_jet (frame_delayed_jet)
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

  djc_region region (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (1'b0),
    .cal_accept          (cal_accept),
    .cal_energy          (cal_energy),
    .region_clear        (region_clear),
    .region_index_load   (region_index_load),
    .region_shift_select (region_shift_select),
    .select_load         (select_load),
    .threshold_select    (threshold_select),
    .threshold_word      (threshold_word),
    .pileup              (pileup),
    .threshold           (threshold)
  );

  // The moment unit reads the threshold only for the words of a functional
  // frame, so it is compared only while frame_functional is high.
  assign functional_threshold = threshold & {32{frame_functional}};

endmodule
