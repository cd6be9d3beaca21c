// Two weighting pipelines whose accept differs only in reset

module scope_weight_reset
  import djc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cal_accept,
  input  logic        other_accept,
  input  logic [9:0]  cal_energy,
  input  logic [7:0]  cal_time,
  input  logic [3:0]  cal_cone,
  input  logic [25:0] other_product
);

  logic rst_n_sync;

  // Functional mode: test_mode and scan_en are low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  logic [BROADCAST_COPIES-1:0]       gold_accept;
  logic [BROADCAST_COPIES-1:0][9:0]  gold_energy;
  logic [BROADCAST_COPIES-1:0][17:0] gold_moment1;
  logic [BROADCAST_COPIES-1:0][25:0] gold_moment2;
  logic [BROADCAST_COPIES-1:0][3:0]  gold_cone;
  logic [BROADCAST_COPIES-1:0]       gate_accept;
  logic [BROADCAST_COPIES-1:0][9:0]  gate_energy;
  logic [BROADCAST_COPIES-1:0][17:0] gate_moment1;
  logic [BROADCAST_COPIES-1:0][25:0] gate_moment2;
  logic [BROADCAST_COPIES-1:0][3:0]  gate_cone;

  djc_weight gold (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (1'b0),
    .cal_accept (cal_accept),
    .cal_energy (cal_energy),
    .cal_time   (cal_time),
    .cal_cone   (cal_cone),
    .accept     (gold_accept),
    .energy     (gold_energy),
    .moment1    (gold_moment1),
    .moment2    (gold_moment2),
    .cone       (gold_cone)
  );

  djc_weight gate (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (1'b0),
    .cal_accept (other_accept),
    .cal_energy (cal_energy),
    .cal_time   (cal_time),
    .cal_cone   (cal_cone),
    .accept     (gate_accept),
    .energy     (gate_energy),
    .moment1    (gate_moment1),
    .moment2    (gate_moment2),
    .cone       (gate_cone)
  );

  // Assume what the lane proof shows, and require equal outputs
  always_comb begin
    assume (!rst_n_sync || cal_accept == other_accept);
    assert (gold_accept == gate_accept);
    assert (gold_energy == gate_energy);
    assert (gold_moment1 == gate_moment1);
    assert (gold_moment2 == gate_moment2);
    assert (gold_cone == gate_cone);
    assert (gold.w1_accept == gate.w1_accept);
  end

  // Stage W2 loads E*t^2 from the W1 registers only while w1_accept is
  // high, so the registers are required equal whenever it is high.
  always_comb begin
    if (gold.w1_accept) begin
      assert (gold.w1_moment1 == gate.w1_moment1);
      assert (gold.w1_time == gate.w1_time);
    end
  end

  // The proof drives the gate copy's E*t^2 product from other_product, which
  // keeps one multiplier in the model. The copies form the product with the
  // same logic, so it is tied to the gold copy's whenever their W1 registers
  // are equal and left free otherwise, which only adds behaviour.
  always_comb begin
    if (gold.w1_moment1 == gate.w1_moment1 && gold.w1_time == gate.w1_time) begin
      assume (other_product == gold.product[1]);
    end
  end

endmodule
