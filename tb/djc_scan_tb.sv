// Scan shift testbench

`timescale 1ns / 1ps

module djc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MIN_COMPARED = 256;
  localparam realtime HALF_PERIOD = 25ns;

  // Clocks and controls
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional ports
  logic [3:0] hit_valid = '0;
  logic [127:0] hit_data = '0;
  logic hit_crossing_start = 1'b0;
  logic frame_valid;
  logic frame_start;
  logic [47:0] frame_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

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

  // Run both clocks from one 20 MHz source
  initial begin
    #HALF_PERIOD;
    forever begin
      clk = ~clk;
      cfg_clk = ~cfg_clk;
      #HALF_PERIOD;
    end
  end

  // Advance a 32-bit xorshift generator
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [CHAINS-1:0] shifted_in [];
  logic [CHAINS-1:0] shifted_out [];
  logic [31:0] state [CHAINS];
  int shift_cycles;
  int lengths [CHAINS];
  int compared;
  int failures;
  bit match;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles < 2 * MIN_COMPARED) begin
      $display("SCAN FAIL: give +shift_cycles=N, at least %0d", 2 * MIN_COMPARED);
      $finish;
    end
    shifted_in = new[shift_cycles];
    shifted_out = new[shift_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    end
    $display("shifting %0d cycles into %0d chains, 50 ns period, scan_en and test_mode high", shift_cycles, CHAINS);

    // Shift a new bit into every chain each cycle
    // Sampling and driving happen on the falling edge, half a period away
    // from the rising edge that shifts, so a bit driven in cycle t shows at
    // scan_out in cycle t + length.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      shifted_out[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        shifted_in[cycle][chain] = state[chain][31];
      end
      scan_in = shifted_in[cycle];
      if (cycle % 256 == 0) begin
        $display("  cycle %0d", cycle);
      end
    end

    // Find each chain's delay from the first matching bit
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      for (int delay = 1; delay <= shift_cycles - MIN_COMPARED && lengths[chain] < 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < shift_cycles && match; cycle++) begin
          if (shifted_out[cycle][chain] !== shifted_in[cycle - delay][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          lengths[chain] = delay;
        end
      end
      if (lengths[chain] < 0) begin
        $display("MEASURED %0d NONE", chain);
        failures++;
      end else begin
        compared = shift_cycles - lengths[chain];
        $display("MEASURED %0d %0d %0d", chain, lengths[chain], compared);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFTED");
    end else begin
      $display("SCAN FAIL: %0d chains give back no delayed copy of their input", failures);
    end
    $finish;
  end

endmodule
