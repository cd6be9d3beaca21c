// Invariants behind the moment unit inputs

// Each group is proved in its own run, with the groups before it taken as
// assumptions and the groups after it left out. The cone sums are split into
// small steps because a solver cannot add several of these bounds through a
// carry-save tree in one query.
`ifndef UPSTREAM_GROUP
`define UPSTREAM_GROUP 0
`endif

`define CHECK(group, property) if (`UPSTREAM_GROUP == group) assert (property); else if (`UPSTREAM_GROUP > group) assume (property);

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
  localparam int LANE_INPUTS = 3;
  localparam int LANE_PAIR = 4;
  localparam int LANE_TRIPLE = 5;
  localparam int LANE_SUM = 6;
  localparam int CROSSBAR = 7;
  localparam int ACCUMULATOR_ADD = 8;
  localparam int ACCUMULATOR = 9;
  localparam int SNAPSHOT = 10;
  localparam int ORDER = 11;
  localparam int SELECTION = 12;
  localparam int RANKING = 13;

  localparam int LANE_ENERGY = LANES * 1023;
  localparam int WINDOW_ENERGY = 3 * LANE_ENERGY;
  localparam int LEAVES = NUM_CONES * CLEAR_LEAVES;
  localparam int TRUNKS = (LEAVES + 15) / 16;
  localparam int WORD_WIDTH = 4 + SUM_E_WIDTH + SUM_T_WIDTH + SUM_T2_WIDTH;

  // Check S1 <= 255 * E without overflow
  // It is written as S1 + E <= 256 * E on 40-bit values, each widened where it
  // is read. A product by 255, or a sum formed narrower and then widened,
  // makes the sums of these bounds far harder for the solver.
  function automatic logic time_bounded(input logic [39:0] energy, input logic [39:0] sum_t);
    return sum_t + energy <= energy << 8;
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
        `CHECK(WEIGHTING, time_bounded(40'(djc_top.g_lane[lane].weight.w1_energy), 40'(djc_top.g_lane[lane].weight.w1_moment1)))
      end
      if (djc_top.g_lane[lane].weight.accept[0]) begin
        `CHECK(WEIGHTING, time_bounded(40'(djc_top.g_lane[lane].weight.energy[0]), 40'(djc_top.g_lane[lane].weight.moment1[0])))
      end
    end
  end

  // Cones: lane inputs, crossbar pair, accumulator and snapshot
  for (genvar cone = 0; cone < NUM_CONES; cone++) begin : g_sum
    logic [LANES-1:0][39:0] lane_energy;
    logic [LANES-1:0][39:0] lane_moment1;
    logic [39:0] lane_energy_sum;
    logic [39:0] lane_moment1_sum;
    logic [39:0] tree_energy;
    logic [39:0] tree_moment1;
    logic [39:0] crossbar_energy;
    logic [39:0] crossbar_moment1;
    logic [39:0] acc_energy;
    logic [39:0] acc_moment1;
    logic [39:0] snapshot_energy;
    logic [39:0] snapshot_moment1;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_energy[lane] = 40'(djc_top.g_cone[cone].accumulator.energy_in[lane]);
      assign lane_moment1[lane] = 40'(djc_top.g_cone[cone].accumulator.moment1_in[lane]);

      always_comb begin
        `CHECK(LANE_INPUTS, lane_energy[lane] <= 1023)
        `CHECK(LANE_INPUTS, time_bounded(lane_energy[lane], lane_moment1[lane]))
      end
    end

    assign lane_energy_sum = lane_energy[0] + lane_energy[1] + lane_energy[2] + lane_energy[3];
    assign lane_moment1_sum = lane_moment1[0] + lane_moment1[1] + lane_moment1[2] + lane_moment1[3];
    assign tree_energy = 40'(djc_top.g_cone[cone].accumulator.energy_x ^ djc_top.g_cone[cone].accumulator.energy_y ^ djc_top.g_cone[cone].accumulator.energy_z)
                         + 40'((djc_top.g_cone[cone].accumulator.energy_x & djc_top.g_cone[cone].accumulator.energy_y)
                               | (djc_top.g_cone[cone].accumulator.energy_x & djc_top.g_cone[cone].accumulator.energy_z)
                               | (djc_top.g_cone[cone].accumulator.energy_y & djc_top.g_cone[cone].accumulator.energy_z)) * 40'd2;
    assign tree_moment1 = 40'(djc_top.g_cone[cone].accumulator.moment1_x ^ djc_top.g_cone[cone].accumulator.moment1_y ^ djc_top.g_cone[cone].accumulator.moment1_z)
                          + 40'((djc_top.g_cone[cone].accumulator.moment1_x & djc_top.g_cone[cone].accumulator.moment1_y)
                                | (djc_top.g_cone[cone].accumulator.moment1_x & djc_top.g_cone[cone].accumulator.moment1_z)
                                | (djc_top.g_cone[cone].accumulator.moment1_y & djc_top.g_cone[cone].accumulator.moment1_z)) * 40'd2;
    assign crossbar_energy = 40'(djc_top.g_cone[cone].accumulator.xb_energy_sum) + 40'(djc_top.g_cone[cone].accumulator.xb_energy_carry) * 40'd2;
    assign crossbar_moment1 = 40'(djc_top.g_cone[cone].accumulator.xb_moment1_sum) + 40'(djc_top.g_cone[cone].accumulator.xb_moment1_carry) * 40'd2;
    assign acc_energy = 40'(djc_top.g_cone[cone].accumulator.acc_energy);
    assign acc_moment1 = 40'(djc_top.g_cone[cone].accumulator.acc_moment1);
    assign snapshot_energy = 40'(djc_top.g_cone[cone].accumulator.energy);
    assign snapshot_moment1 = 40'(djc_top.g_cone[cone].accumulator.sum_t);

    always_comb begin
      `CHECK(LANE_INPUTS, tree_energy == lane_energy_sum)
      `CHECK(LANE_INPUTS, tree_moment1 == lane_moment1_sum)
      `CHECK(LANE_INPUTS, (lane_energy_sum == 0 && lane_moment1_sum == 0) || |djc_top.g_cone[cone].accumulator.match)
      `CHECK(LANE_PAIR, time_bounded(lane_energy[0] + lane_energy[1], lane_moment1[0] + lane_moment1[1]))
      `CHECK(LANE_TRIPLE, time_bounded(lane_energy[0] + lane_energy[1] + lane_energy[2], lane_moment1[0] + lane_moment1[1] + lane_moment1[2]))
      `CHECK(LANE_SUM, time_bounded(lane_energy_sum, lane_moment1_sum))
      if (stepped) begin
        `CHECK(CROSSBAR, crossbar_energy <= LANE_ENERGY)
        `CHECK(CROSSBAR, time_bounded(crossbar_energy, crossbar_moment1))
        `CHECK(CROSSBAR, djc_top.g_cone[cone].accumulator.xb_hit || (crossbar_energy == 0 && crossbar_moment1 == 0))
      end
      `CHECK(ACCUMULATOR_ADD, djc_top.g_cone[cone].accumulator.next_energy == SUM_E_WIDTH'(40'(djc_top.g_cone[cone].accumulator.feedback_energy) + crossbar_energy))
      `CHECK(ACCUMULATOR_ADD, djc_top.g_cone[cone].accumulator.next_moment1 == SUM_T_WIDTH'(40'(djc_top.g_cone[cone].accumulator.feedback_moment1) + crossbar_moment1))
      if (started && since <= 3'd2) begin
        `CHECK(ACCUMULATOR, acc_energy <= LANE_ENERGY * since)
        `CHECK(ACCUMULATOR, time_bounded(acc_energy, acc_moment1))
      end
      if (snapped) begin
        `CHECK(SNAPSHOT, snapshot_energy <= WINDOW_ENERGY)
        `CHECK(SNAPSHOT, time_bounded(snapshot_energy, snapshot_moment1))
        `CHECK(SNAPSHOT, djc_top.g_cone[cone].accumulator.energy_compare[0] == djc_top.g_cone[cone].accumulator.energy)
        `CHECK(SNAPSHOT, djc_top.g_cone[cone].accumulator.energy_compare[1] == djc_top.g_cone[cone].accumulator.energy)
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
              `CHECK(ORDER, djc_top.rank.beaten_by[third_cone][first_cone])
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
        `CHECK(SELECTION, (select & (select - 1'b1)) == '0)
      end
      if (held) begin
        `CHECK(RANKING, time_bounded(40'(entry[4 +: SUM_E_WIDTH]), 40'(entry[4 + SUM_E_WIDTH +: SUM_T_WIDTH])))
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
      `CHECK(RANKING, time_bounded(40'(moment_energy), 40'(moment_sum_t)))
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
