// Compute clock for the multiclock proofs

// The clock toggles at every solver step, so that each step is half a
// period and no step repeats the state without an edge.
module clock_toggle (
  input wire clk
);

  reg first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
    if (!first)
      assume (clk != $past(clk));
  end

endmodule
