// Block with the clock constraint

module upstream (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire [3:0]   hit_valid,
  input  wire [127:0] hit_data,
  input  wire         hit_crossing_start,
  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [15:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in
);

  clock_toggle clock (
    .clk (clk)
  );

  djc_top block (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .hit_valid          (hit_valid),
    .hit_data           (hit_data),
    .hit_crossing_start (hit_crossing_start),
    .frame_valid        (),
    .frame_start        (),
    .frame_data         (),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (),
    .cfg_rdata          (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           ()
  );

endmodule
