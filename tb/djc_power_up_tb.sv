// Power-up testbench of the register port
//
// The register port's request flag, the two flip-flops that carry the
// compute reset into the cfg_clk domain and the holding registers have no
// reset. This bench gives them the state of a pending write at power-up,
// applies both resets for three cycles of their own clock, makes no host
// request until every reset has ended, and then reads every register back
// against its reset value (interface specification, "Register map").
//
// +case=NAME selects the state:
//   quality        flag, both reset copies 1, write of 0x1f to QUALITY_REJECT
//   quality_ready  as quality with the first reset copy 0
//   control        flag, both reset copies 1, write of 0x2 to CONTROL

`timescale 1ns / 1ps

module djc_power_up_tb;

  localparam realtime CLK_HALF_PERIOD = 4.158ns;
  localparam realtime CFG_HALF_PERIOD = 12.5ns;
  localparam realtime CFG_OFFSET = 11.5ns;
  localparam realtime RESET_FALL = 0.5ns;
  localparam realtime STATE_HOLD = 0.2ns;
  localparam realtime HOST_START = 400ns;
  localparam realtime WATCHDOG = 20us;
  localparam int ACK_TIMEOUT = 40;
  localparam int RESET_CYCLES = 3;

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] QUALITY_ADDRESS = 16'h0002;

  // Clocks and resets
  // clk rises at 5.158 ns and every 8.316 ns, cfg_clk at 24 ns and every
  // 25 ns. Both resets fall at 0.5 ns.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Hit and frame ports
  logic [3:0] hit_valid = '0;
  logic [127:0] hit_data = '0;
  logic hit_crossing_start = 1'b0;
  logic frame_valid;
  logic frame_start;
  logic [47:0] frame_data;

  // Register port
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Scan ports, held for functional use
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  djc_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .hit_valid          (hit_valid),
    .hit_data           (hit_data),
    .hit_crossing_start (hit_crossing_start),
    .frame_valid        (frame_valid),
    .frame_start        (frame_start),
    .frame_data         (frame_data),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    #1ns;
    forever #CLK_HALF_PERIOD clk = ~clk;
  end

  initial begin
    #CFG_OFFSET;
    forever #CFG_HALF_PERIOD cfg_clk = ~cfg_clk;
  end

  int errors = 0;
  bit host_active = 1'b0;

  task automatic error(input string message);
    errors++;
    $display("  error at %0t ps: %s", $time, message);
  endtask

  // Power-up state of the unreset flip-flops
  string case_name;
  logic state_delayed;
  logic state_we;
  logic [15:0] state_addr;
  logic [31:0] state_wdata;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    state_we = 1'b1;
    if (case_name == "quality") begin
      state_delayed = 1'b1;
      state_addr = QUALITY_ADDRESS;
      state_wdata = 32'h0000_001f;
    end else if (case_name == "quality_ready") begin
      state_delayed = 1'b0;
      state_addr = QUALITY_ADDRESS;
      state_wdata = 32'h0000_001f;
    end else if (case_name == "control") begin
      state_delayed = 1'b1;
      state_addr = CONTROL_ADDRESS;
      state_wdata = 32'h0000_0002;
    end else begin
      $display("power-up: unknown case '%s'", case_name);
      $display("VERDICT FAIL");
      $finish;
    end
    force dut.cfg_port.request = 1'b1;
    force dut.cfg_port.compute_rst_n_delayed = state_delayed;
    force dut.cfg_port.compute_ready = 1'b1;
    force dut.cfg_port.hold_we = state_we;
    force dut.cfg_port.hold_addr = state_addr;
    force dut.cfg_port.hold_wdata = state_wdata;
    #STATE_HOLD;
    release dut.cfg_port.request;
    release dut.cfg_port.compute_rst_n_delayed;
    release dut.cfg_port.compute_ready;
    release dut.cfg_port.hold_we;
    release dut.cfg_port.hold_addr;
    release dut.cfg_port.hold_wdata;
    $display("power-up: case %s, request flag 1, reset copies %b and 1, held %s of %h to %h",
             case_name, state_delayed, state_we ? "write" : "read", state_wdata, state_addr);
    if (dut.cfg_port.request !== 1'b1 || dut.cfg_port.hold_addr !== state_addr) begin
      error("the power-up state did not stay after release");
    end
  end

  // Both resets for three cycles of their own clock
  int clk_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
    end
  end

  initial begin
    #RESET_FALL;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    #RESET_FALL;
    wait (clk_reset_edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    $display("power-up: rst_n rises at %0t ps after %0d clk edges", $time, clk_reset_edges);
  end

  initial begin
    #RESET_FALL;
    wait (cfg_reset_edges == RESET_CYCLES);
    #1.5ns;
    cfg_rst_n = 1'b1;
    $display("power-up: cfg_rst_n rises at %0t ps after %0d cfg_clk edges", $time, cfg_reset_edges);
  end

  // No cfg_ack without a host request
  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && !host_active) begin
      error("cfg_ack without a host request");
    end
  end

  // Host reads
  int reads = 0;

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    int count;
    logic [31:0] value;
    @(negedge cfg_clk);
    host_active = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    count = 0;
    while (cfg_ack !== 1'b1 && count < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      count++;
    end
    value = cfg_rdata;
    cfg_req = 1'b0;
    if (count == ACK_TIMEOUT) begin
      error($sformatf("no cfg_ack for the read of %s", name));
    end else if (value !== expected) begin
      error($sformatf("%s reads %h, reset value %h", name, value, expected));
    end
    count = 0;
    while (cfg_ack !== 1'b0 && count < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      count++;
    end
    if (count == ACK_TIMEOUT) begin
      error($sformatf("cfg_ack stays high after the read of %s", name));
    end
    @(negedge cfg_clk);
    host_active = 1'b0;
    reads++;
  endtask

  initial begin
    #HOST_START;
    if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
      error("a reset is still low when the host starts");
    end
    read_check(16'h0002, 32'h0000_0000, "QUALITY_REJECT");
    read_check(16'h0000, 32'h0000_0001, "CONTROL");
    read_check(16'h0001, 32'h0000_0010, "STATUS");
    read_check(16'h0003, 32'h0000_0000, "PILEUP_SHIFT");
    read_check(16'h0004, 32'h0000_1008, "INFO");
    read_check(16'h0008, 32'h0000_0000, "JET_COUNT");
    for (int r = 0; r < 16; r++) begin
      read_check(16'h0010 + 16'(r), 32'h0000_0000, $sformatf("THRESHOLD[%0d]", r));
    end
    $display("power-up: %0d registers read, %0d errors", reads, errors);
    if (reads == 22 && errors == 0) begin
      $display("VERDICT PASS");
    end else begin
      $display("VERDICT FAIL");
    end
    $finish;
  end

  initial begin
    #WATCHDOG;
    $display("power-up: watchdog at %0t ps", $time);
    $display("VERDICT FAIL");
    $finish;
  end

endmodule
