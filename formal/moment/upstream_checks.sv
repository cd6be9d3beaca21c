// Invariants behind the moment unit inputs

// Each group is proved in its own run, with the groups before it taken as
// assumptions and the groups after it left out. The order is crossing,
// weighting, cones, ranking, and the cones are proved one at a time.
`ifndef UPSTREAM_GROUP
`define UPSTREAM_GROUP 0
`endif

`ifndef UPSTREAM_CONE
`define UPSTREAM_CONE 0
`endif

`define CHECK(group, property) if (`UPSTREAM_GROUP == group) assert (property); else if (`UPSTREAM_GROUP > group) assume (property);
`define CHECK_CONE(cone, property) if (`UPSTREAM_GROUP == CONES && `UPSTREAM_CONE == cone) assert (property); else if (`UPSTREAM_GROUP > CONES) assume (property);

module upstream_checks
  import djc_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n_sync,
  input logic                   scan_en,
  input logic                   moment_valid,
  input logic [SUM_E_WIDTH-1:0] moment_energy,
  input logic [SUM_T_WIDTH-1:0] moment_sum_t
);

  localparam int CROSSING = 1;
  localparam int WEIGHTING = 2;
  localparam int CONES = 3;
  localparam int RANKING = 4;

  localparam int LANE_ENERGY = LANES * 1023;
  localparam int WINDOW_ENERGY = 3 * LANE_ENERGY;
  localparam int LEAVES = NUM_CONES * CLEAR_LEAVES;
  localparam int TRUNKS = (LEAVES + 15) / 16;
  localparam int WORD_WIDTH = 4 + SUM_E_WIDTH + SUM_T_WIDTH + SUM_T2_WIDTH;

  // Check S1 <= 255 * E without overflow
  // It is written as S1 + E <= 256 * E, because a shift keeps the sums of
  // these bounds easy for the solver where a product by 255 does not.
  function automatic logic time_bounded(input logic [31:0] energy, input logic [31:0] sum_t);
    return {8'd0, sum_t} + {8'd0, energy} <= {energy, 8'd0};
  endfunction

  // Record the clear and snapshot history
  logic       stepped = 1'b0;
  logic       started = 1'b0;
  logic [2:0] since = 3'd7;
  logic       snapped = 1'b0;
  logic       snapped_before = 1'b0;
  logic       held = 1'b0;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    if (djc_top.crossing.clear_leaf[0]) begin
      started <= 1'b1;
      since <= 3'd1;
    end else if (since != 3'd7) begin
      since <= since + 3'd1;
    end
    if (djc_top.crossing.last_crossbar) begin
      snapped <= 1'b1;
    end
    snapped_before <= snapped;
    if (djc_top.crossing.select_load) begin
      held <= 1'b1;
    end
  end

  // Start in reset, with scan shift off
  always_comb begin
    if (!stepped) begin
      assume (!rst_n_sync);
    end
    assume (!scan_en);
  end

  // Crossing control: phase, flag chains and clear tree
  logic [6:0] first;
  logic [6:0] last;

  assign first = {djc_top.crossing.first_accumulate, djc_top.crossing.first_crossbar, djc_top.crossing.first_weight2,
                  djc_top.crossing.first_weight1, djc_top.crossing.first_calibrate, djc_top.crossing.first_read,
                  djc_top.crossing.first_lookup};
  assign last = {djc_top.crossing.last_accumulate, djc_top.crossing.last_crossbar, djc_top.crossing.last_weight2,
                 djc_top.crossing.last_weight1, djc_top.crossing.last_calibrate, djc_top.crossing.last_read,
                 djc_top.crossing.last_lookup};

  always_comb begin
    `CHECK(CROSSING, djc_top.crossing.last_phase inside {3'b001, 3'b010, 3'b100})
    `CHECK(CROSSING, djc_top.crossing.last_phase[0] == first[0])
    `CHECK(CROSSING, !djc_top.crossing.last_phase[1] || first[1])
    `CHECK(CROSSING, djc_top.crossing.clear_trunk == {TRUNKS{first[4]}})
    `CHECK(CROSSING, djc_top.crossing.clear_leaf == {LEAVES{first[5]}})
    `CHECK(CROSSING, !last[4] || (started && since == 3'd1))
    `CHECK(CROSSING, !last[5] || (started && since == 3'd2))
    `CHECK(CROSSING, !last[6] || snapped)
    `CHECK(CROSSING, !djc_top.crossing.select_load || snapped_before)
  end

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage
    always_comb begin
      `CHECK(CROSSING, !last[stage] || !first[stage])
      if (stage < 6) begin
        `CHECK(CROSSING, !last[stage] || !first[stage + 1])
      end
      if (stage < 5) begin
        `CHECK(CROSSING, !last[stage] || first[stage + 2])
      end
    end
  end

  // Weighting: E*t never exceeds 255 * E
  for (genvar lane = 0; lane < LANES; lane++) begin : g_weight
    always_comb begin
      if (djc_top.g_lane[lane].weight.w1_accept) begin
        `CHECK(WEIGHTING, time_bounded(32'(djc_top.g_lane[lane].weight.w1_energy), 32'(djc_top.g_lane[lane].weight.w1_moment1)))
      end
      if (djc_top.g_lane[lane].weight.accept[0]) begin
        `CHECK(WEIGHTING, time_bounded(32'(djc_top.g_lane[lane].weight.energy[0]), 32'(djc_top.g_lane[lane].weight.moment1[0])))
      end
    end
  end

  // Cones: crossbar pair, accumulator window and snapshot
  for (genvar cone = 0; cone < NUM_CONES; cone++) begin : g_sum
    logic [31:0] crossbar_energy;
    logic [31:0] crossbar_moment1;
    logic [31:0] acc_energy;
    logic [31:0] acc_moment1;
    logic [31:0] snapshot_energy;
    logic [31:0] snapshot_moment1;

    assign crossbar_energy = 32'(djc_top.g_cone[cone].accumulator.xb_energy_sum) + 32'(djc_top.g_cone[cone].accumulator.xb_energy_carry) * 32'd2;
    assign crossbar_moment1 = 32'(djc_top.g_cone[cone].accumulator.xb_moment1_sum) + 32'(djc_top.g_cone[cone].accumulator.xb_moment1_carry) * 32'd2;
    assign acc_energy = 32'(djc_top.g_cone[cone].accumulator.acc_energy);
    assign acc_moment1 = 32'(djc_top.g_cone[cone].accumulator.acc_moment1);
    assign snapshot_energy = 32'(djc_top.g_cone[cone].accumulator.energy);
    assign snapshot_moment1 = 32'(djc_top.g_cone[cone].accumulator.sum_t);

    always_comb begin
      if (stepped) begin
        `CHECK_CONE(cone, crossbar_energy <= LANE_ENERGY)
        `CHECK_CONE(cone, time_bounded(crossbar_energy, crossbar_moment1))
        `CHECK_CONE(cone, djc_top.g_cone[cone].accumulator.xb_hit || (crossbar_energy == 0 && crossbar_moment1 == 0))
      end
      if (started && since <= 3'd2) begin
        `CHECK_CONE(cone, acc_energy <= LANE_ENERGY * since)
        `CHECK_CONE(cone, time_bounded(acc_energy, acc_moment1))
      end
      if (snapped) begin
        `CHECK_CONE(cone, snapshot_energy <= WINDOW_ENERGY)
        `CHECK_CONE(cone, time_bounded(snapshot_energy, snapshot_moment1))
        `CHECK_CONE(cone, djc_top.g_cone[cone].accumulator.energy_compare[0] == djc_top.g_cone[cone].accumulator.energy)
        `CHECK_CONE(cone, djc_top.g_cone[cone].accumulator.energy_compare[1] == djc_top.g_cone[cone].accumulator.energy)
      end
    end
  end

  // Ranking: a consistent order, one cone per position, and the entry pointer
  for (genvar first_cone = 0; first_cone < NUM_CONES; first_cone++) begin : g_first
    for (genvar second_cone = 0; second_cone < NUM_CONES; second_cone++) begin : g_second
      for (genvar third_cone = 0; third_cone < NUM_CONES; third_cone++) begin : g_third
        if (first_cone != second_cone && second_cone != third_cone && first_cone != third_cone) begin : g_order
          always_comb begin
            if (snapped_before && djc_top.rank.beaten_by[second_cone][first_cone] && djc_top.rank.beaten_by[third_cone][second_cone]) begin
              `CHECK(RANKING, djc_top.rank.beaten_by[third_cone][first_cone])
            end
          end
        end
      end
    end
  end

  for (genvar position = 0; position < 3; position++) begin : g_position
    logic [NUM_CONES-1:0] select;
    logic [WORD_WIDTH-1:0] entry;

    assign select = djc_top.rank.rank_select[position];
    assign entry = djc_top.rank.hold[position];

    always_comb begin
      if (snapped_before) begin
        `CHECK(RANKING, (select & (select - 1'b1)) == '0)
      end
      if (held) begin
        `CHECK(RANKING, time_bounded(32'(entry[4 +: SUM_E_WIDTH]), 32'(entry[4 + SUM_E_WIDTH +: SUM_T_WIDTH])))
      end
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_entry
    always_comb begin
      `CHECK(RANKING, djc_top.rank.entry_copy[copy] == djc_top.rank.word_entry)
    end
  end

  always_comb begin
    `CHECK(RANKING, djc_top.rank.word_entry inside {3'b000, 3'b001, 3'b010, 3'b100})
    `CHECK(RANKING, held || djc_top.rank.word_entry == 3'b000)
  end

  // Moment unit input: S1 <= 255 * E on every valid word
  always_comb begin
    if (moment_valid) begin
      `CHECK(RANKING, time_bounded(32'(moment_energy), 32'(moment_sum_t)))
    end
  end

endmodule

bind djc_top upstream_checks checks (
  .clk           (clk),
  .rst_n_sync    (rst_n_sync),
  .scan_en       (scan_en),
  .moment_valid  (moment_valid),
  .moment_energy (moment_energy),
  .moment_sum_t  (moment_sum_t)
);
