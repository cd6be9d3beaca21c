// Cone clear and snapshot rules

// Every leaf of a cone's clear is equal, no snapshot is taken before the
// first clear since power-up, unless it is taken with that clear, and
// neither is raised while the compute reset is asserted. CHECK selects
// whether the rules are asserted or assumed.
module cone_clear_rules #(
  parameter bit CHECK = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] clear,
  input logic       snapshot
);

  logic cleared = 1'b0;

  always_ff @(posedge clk) begin
    if (clear[3]) begin
      cleared <= 1'b1;
    end
  end

  always_comb begin
    if (CHECK) begin
      assert (clear == 4'b0000 || clear == 4'b1111);
      assert (!snapshot || cleared || clear[3]);
      assert (rst_n || (clear == 4'b0000 && !snapshot));
    end else begin
      assume (clear == 4'b0000 || clear == 4'b1111);
      assume (!snapshot || cleared || clear[3]);
      assume (rst_n || (clear == 4'b0000 && !snapshot));
    end
  end

endmodule
