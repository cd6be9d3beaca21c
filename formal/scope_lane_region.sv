// One lane with the region sum

module scope_lane_region
  import djc_pkg::*;
#(
  parameter int LANE = 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hit_valid,
  input  logic [31:0]                        hit_data,
  input  logic                               load_active,
  input  logic                               table_req,
  input  logic                               table_we,
  input  logic [8:0]                         table_index,
  input  logic [15:0]                        table_wdata,
  output logic [15:0]                        table_rdata,
  input  logic                               functional,
  input  logic [4:0]                         quality_reject,
  output logic                               running_accept,
  output logic [9:0]                         cal_energy,
  output logic [7:0]                         cal_time,
  output logic [3:0]                         cal_cone,
  input  logic [LANES-1:0]                   other_accept,
  input  logic [LANES-1:0][ENERGY_WIDTH-1:0] other_energy,
  input  logic                               region_clear,
  input  logic                               region_index_load,
  input  logic [15:0]                        region_shift_select,
  input  logic                               select_load,
  output logic [15:0]                        threshold_select,
  input  logic [31:0]                        threshold_word,
  output logic [3:0]                         pileup,
  output logic [31:0]                        threshold
);

  logic rst_n_sync;

  // Functional mode: test_mode and scan_en are low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  logic cal_accept;

  djc_lane lane_input (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (1'b0),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .load_active    (load_active),
    .table_req      (table_req),
    .table_we       (table_we),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata),
    .functional     (functional),
    .quality_reject (quality_reject),
    .cal_accept     (cal_accept),
    .cal_energy     (cal_energy),
    .cal_time       (cal_time),
    .cal_cone       (cal_cone)
  );

  // The weighting pipeline takes cal_accept and is reset with the lane, so
  // cal_accept is compared only while the synchronized reset is released.
  assign running_accept = cal_accept & rst_n_sync;

  // Place this lane among the other three at the region sum
  logic [LANES-1:0]                   region_accept;
  logic [LANES-1:0][ENERGY_WIDTH-1:0] region_energy;

  always_comb begin
    region_accept = other_accept;
    region_energy = other_energy;
    region_accept[LANE] = cal_accept;
    region_energy[LANE] = cal_energy;
  end

  djc_region region (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (1'b0),
    .cal_accept          (region_accept),
    .cal_energy          (region_energy),
    .region_clear        (region_clear),
    .region_index_load   (region_index_load),
    .region_shift_select (region_shift_select),
    .select_load         (select_load),
    .threshold_select    (threshold_select),
    .threshold_word      (threshold_word),
    .pileup              (pileup),
    .threshold           (threshold)
  );

endmodule
