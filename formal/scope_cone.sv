// Cone accumulator under the clear rules of the crossing control

module scope_cone
  import djc_pkg::*;
#(
  parameter int CONE_ID = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANES-1:0]                    lane_accept,
  input  logic [LANES-1:0][3:0]               lane_cone,
  input  logic [LANES-1:0][ENERGY_WIDTH-1:0]  lane_energy,
  input  logic [LANES-1:0][MOMENT1_WIDTH-1:0] lane_moment1,
  input  logic [LANES-1:0][MOMENT2_WIDTH-1:0] lane_moment2,
  input  logic [CLEAR_LEAVES-1:0]             clear,
  input  logic                                snapshot,
  output logic [SUM_E_WIDTH-1:0]              energy,
  output logic [1:0][SUM_E_WIDTH-1:0]         energy_compare,
  output logic [SUM_T_WIDTH-1:0]              sum_t,
  output logic [SUM_T2_WIDTH-1:0]             sum_t2
);

  logic                        rst_n_sync;
  logic [SUM_E_WIDTH-1:0]      bank_energy;
  logic [1:0][SUM_E_WIDTH-1:0] bank_energy_compare;
  logic [SUM_T_WIDTH-1:0]      bank_sum_t;
  logic [SUM_T2_WIDTH-1:0]     bank_sum_t2;

  // Functional mode: test_mode is low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  // Assume what the crossing control lemma proves of its outputs
  cone_clear_rules #(
    .CHECK (0)
  ) rules (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .clear    (clear),
    .snapshot (snapshot)
  );

  // Functional mode: scan_en is low
  djc_cone #(
    .CONE_ID (CONE_ID)
  ) accumulator (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (1'b0),
    .lane_accept    (lane_accept),
    .lane_cone      (lane_cone),
    .lane_energy    (lane_energy),
    .lane_moment1   (lane_moment1),
    .lane_moment2   (lane_moment2),
    .clear          (clear),
    .snapshot       (snapshot),
    .energy         (bank_energy),
    .energy_compare (bank_energy_compare),
    .sum_t          (bank_sum_t),
    .sum_t2         (bank_sum_t2)
  );

  // Show the snapshot bank from its first write
  // The bank has no reset and holds its power-up value until the first
  // snapshot, and the ranking passes it on only at select_load, which
  // follows a snapshot. The outputs are 0 until then, so that a bank that
  // starts free in each copy of a miter is compared once it is written.
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    if (snapshot) begin
      written <= 1'b1;
    end
  end

  assign energy = bank_energy & {SUM_E_WIDTH{written}};
  assign energy_compare = bank_energy_compare & {2 * SUM_E_WIDTH{written}};
  assign sum_t = bank_sum_t & {SUM_T_WIDTH{written}};
  assign sum_t2 = bank_sum_t2 & {SUM_T2_WIDTH{written}};

endmodule
