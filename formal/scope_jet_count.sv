// Delayed-jet word counter behind the compute reset synchronizer

module scope_jet_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_valid,
  input  logic        frame_delayed_jet,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] count
);

  logic rst_n_sync;

  // Functional mode: test_mode is low
  djc_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  // Functional mode: scan_en is low
  djc_jet_count counter (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (1'b0),
    .frame_valid       (frame_valid),
    .frame_delayed_jet (frame_delayed_jet),
    .write             (write),
    .write_data        (write_data),
    .count             (count)
  );

endmodule
