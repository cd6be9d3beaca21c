// Frame word of two moment units, D left free

module variance_miter (
  input wire        in_valid,
  input wire        in_start,
  input wire [3:0]  in_cone,
  input wire [1:0]  in_rank,
  input wire [13:0] in_energy,
  input wire [21:0] in_sum_t,
  input wire [29:0] in_sum_t2,
  input wire [3:0]  in_pileup,
  input wire [31:0] in_threshold,
  input wire [1:0]  in_count,
  input wire        jet_mask,
  input wire [43:0] spread
);

  wire [47:0] gold_word;
  wire [47:0] mutant_word;

  moment_gold gold (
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
    .spread_m3    (spread),
    .frame_word   (gold_word)
  );

  moment_mutant mutant (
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
    .spread_m3    (spread),
    .frame_word   (mutant_word)
  );

  always @*
    assert (gold_word == mutant_word);

endmodule
