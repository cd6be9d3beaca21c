// Four-state reset testbench

`timescale 1ns / 1ps

module djc_fourstate_tb;

  localparam realtime CLK_HALF_PERIOD = 4.158ns;
  localparam realtime CFG_HALF_PERIOD = 12.5ns;
  localparam realtime CFG_OFFSET = 3.7ns;
  localparam realtime WATCHDOG = 400us;
  localparam int SETTLE_EDGES = 3;
  localparam int ACK_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int TABLE_ENTRIES = 8;

  // Clocks and resets
  // Both resets start unknown and fall at 0.5 ns, so that the asynchronous
  // resets see an edge as they would at power-up.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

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

  // Clocks
  initial begin
    #1ns;
    forever #CLK_HALF_PERIOD clk = ~clk;
  end

  initial begin
    #CFG_OFFSET;
    forever #CFG_HALF_PERIOD cfg_clk = ~cfg_clk;
  end

  // Error count
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("  error at %0t ps: %s", $time, message);
    end
  endtask

  // Count reset edges before checking
  // Checking starts once each domain has seen SETTLE_EDGES rising edges of its
  // clock under reset, which gives synchronous clears time to act.
  int clk_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit check_frames = 1'b0;
  bit check_port = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && cfg_rst_n === 1'b0 && clk_reset_edges < SETTLE_EDGES) begin
      clk_reset_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (rst_n === 1'b0 && cfg_rst_n === 1'b0 && cfg_reset_edges < SETTLE_EDGES) begin
      cfg_reset_edges++;
    end
  end

  // Check the compute side outputs in every cycle
  int frame_cycles = 0;
  int frame_starts = 0;
  int clk_checked = 0;

  always @(negedge clk) begin
    if (!check_frames && clk_reset_edges == SETTLE_EDGES && cfg_reset_edges == SETTLE_EDGES) begin
      check_frames = 1'b1;
      $display("checking frame and scan outputs from %0t ps", $time);
    end
    if (check_frames) begin
      clk_checked++;
      if ((^{frame_valid, frame_start}) === 1'bx) begin
        error($sformatf("frame_valid %b, frame_start %b", frame_valid, frame_start));
      end
      // On a layout's netlist each scan output is the last flip-flop of its
      // chain, which may be a data register with no reset, so only the RTL's
      // tied scan outputs are checked.
`ifndef NETLIST
      if ((^scan_out) === 1'bx) begin
        error($sformatf("scan_out %b", scan_out));
      end
`endif
      if (frame_valid === 1'b0 && frame_data !== '0) begin
        error($sformatf("frame_data %h while frame_valid is low", frame_data));
      end
      if (frame_valid === 1'b1 && (^frame_data) === 1'bx) begin
        error($sformatf("frame_data %h while frame_valid is high", frame_data));
      end
      if (frame_valid === 1'b1) begin
        frame_cycles++;
      end
      if (frame_start === 1'b1) begin
        frame_starts++;
      end
    end
  end

  // Check the register port outputs in every cycle
  int cfg_checked = 0;

  always @(negedge cfg_clk) begin
    if (!check_port && clk_reset_edges == SETTLE_EDGES && cfg_reset_edges == SETTLE_EDGES) begin
      check_port = 1'b1;
      $display("checking register port outputs from %0t ps", $time);
    end
    if (check_port) begin
      cfg_checked++;
      if ((^cfg_ack) === 1'bx) begin
        error($sformatf("cfg_ack %b", cfg_ack));
      end
      if (cfg_ack === 1'b0 && cfg_rdata !== '0) begin
        error($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      end
      if (cfg_ack === 1'b1 && (^cfg_rdata) === 1'bx) begin
        error($sformatf("cfg_rdata %h while cfg_ack is high", cfg_rdata));
      end
    end
  end

  // Drive hits and markers, with one stray marker
  // Hits use only the table entries that the host loads, so a frame word
  // that is unknown points at logic that was never initialized.
  int seed = 20240;
  int cycle = 0;
  logic [31:0] random_word;
  logic [31:0] lane_word;

  always @(negedge clk) begin
    cycle++;
    hit_crossing_start <= (cycle % 3 == 0) || (cycle == 400);
    for (int lane = 0; lane < 4; lane++) begin
      random_word = $random(seed);
      lane_word[8:0] = 9'(random_word[2:0]);
      lane_word[18:9] = random_word[12:3];
      lane_word[26:19] = random_word[20:13];
      lane_word[31:27] = random_word[25:21];
      hit_data[32*lane +: 32] <= lane_word;
      hit_valid[lane] <= random_word[31:30] != 2'b00;
    end
  end

  // Host accesses
  int accesses = 0;
  logic [31:0] read_value;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int count;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    count = 0;
    while (cfg_ack !== 1'b1 && count < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      count++;
    end
    if (count == ACK_TIMEOUT) begin
      error($sformatf("no cfg_ack for address %h, cfg_ack %b", address, cfg_ack));
    end
    read_value = cfg_rdata;
    cfg_req = 1'b0;
    count = 0;
    while (cfg_ack !== 1'b0 && count < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      count++;
    end
    if (count == ACK_TIMEOUT) begin
      error($sformatf("cfg_ack stays high after address %h", address));
    end
    accesses++;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Load the tables and leave load mode
  task automatic configure();
    logic [15:0] entry;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        entry[8:0] = 9'(index * 37 - 100);
        entry[12:9] = 4'((3 * index + lane) % 10);
        entry[13] = index == 5;
        entry[15:14] = 2'(lane);
        access(1'b1, 16'(16'h1000 + 16'h200 * lane + index), {16'd0, entry});
      end
    end
    for (int row = 0; row < 16; row++) begin
      access(1'b1, 16'(16'h0010 + row), {14'(100 + 40 * row), 10'(60 + row), 8'(90 + row)});
    end
    access(1'b1, 16'h0002, 32'h10);
    access(1'b1, 16'h0003, 32'h2);
    access(1'b0, 16'h1203, 32'h0);
    $display("  lane 1 entry 3 reads %h", read_value);
    access(1'b1, 16'h0000, 32'h0);
    $display("  load mode left after %0d accesses at %0t ps", accesses, $time);
  endtask

  int frames_before;

  initial begin
    $display("four-state run: clk 8.316 ns, cfg_clk 25 ns, registers start unknown");

    // Assert both resets for a few cycles of each clock
    #0.5ns;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait (clk_reset_edges == SETTLE_EDGES && cfg_reset_edges == SETTLE_EDGES);
    repeat (3) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released at %0t ps", $time);
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("cfg_rst_n released at %0t ps", $time);
    repeat (10) @(negedge cfg_clk);

    // Read the fixed registers
    access(1'b0, 16'h0004, 32'h0);
    $display("  INFO reads %h", read_value);
    access(1'b0, 16'h0001, 32'h0);
    $display("  STATUS reads %h", read_value);

    configure();
    wait_clk(200);
    access(1'b0, 16'h0001, 32'h0);
    $display("  STATUS reads %h, %0d frame cycles so far", read_value, frame_cycles);

    // Assert the compute reset alone in mid-traffic
    frames_before = frame_cycles;
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(6);
    rst_n = 1'b1;
    $display("rst_n pulsed at %0t ps", $time);
    wait_clk(40);
    access(1'b1, 16'h0000, 32'h0);
    wait_clk(200);
    if (frame_cycles == frames_before) begin
      error("no frames after the compute reset");
    end

    // Assert the configuration reset alone in mid-traffic
    frames_before = frame_cycles;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("cfg_rst_n pulsed at %0t ps", $time);
    repeat (10) @(negedge cfg_clk);
    access(1'b1, 16'h0000, 32'h0);
    wait_clk(200);
    access(1'b0, 16'h0001, 32'h0);
    $display("  STATUS reads %h", read_value);
    if (frame_cycles == frames_before) begin
      error("no frames after the configuration reset");
    end

    // Report
    $display("checked %0d clk and %0d cfg_clk cycles, %0d accesses, %0d frame words, %0d frame starts",
             clk_checked, cfg_checked, accesses, frame_cycles, frame_starts);
    if (frame_cycles == 0 || accesses == 0) begin
      error("the run carried no frames or no accesses");
    end
    if (errors == 0) begin
      $display("VERDICT PASS");
    end else begin
      $display("VERDICT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #WATCHDOG;
    $display("VERDICT FAIL: watchdog at %0t ps, %0d accesses", $time, accesses);
    $finish;
  end

endmodule
