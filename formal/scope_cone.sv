// Cone accumulator under the clear rules of the crossing control

module scope_cone
  import djc_pkg::*;
#(
  parameter int CONE_ID = 0
) (
  input  logic                                clk,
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

  // Assume what the crossing control lemma proves of its outputs
  cone_clear_rules #(
    .CHECK (0)
  ) rules (
    .clk      (clk),
    .clear    (clear),
    .snapshot (snapshot)
  );

  // Functional mode: scan_en is low
  djc_cone #(
    .CONE_ID (CONE_ID)
  ) accumulator (
    .clk            (clk),
    .scan_en        (1'b0),
    .lane_accept    (lane_accept),
    .lane_cone      (lane_cone),
    .lane_energy    (lane_energy),
    .lane_moment1   (lane_moment1),
    .lane_moment2   (lane_moment2),
    .clear          (clear),
    .snapshot       (snapshot),
    .energy         (energy),
    .energy_compare (energy_compare),
    .sum_t          (sum_t),
    .sum_t2         (sum_t2)
  );

endmodule
