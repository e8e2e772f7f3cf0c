// Four-state run of the RTL: no control output unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] RATE_ADDRESS = 10'h002;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h010;
  localparam logic [9:0] OUTPUT_SHIFT_ADDRESS = 10'h013;
  localparam logic [9:0] CAL_BLOCKS_ADDRESS = 10'h015;
  localparam logic [9:0] CAL_THRESHOLD_ADDRESS = 10'h017;
  localparam logic [9:0] CAL_STATUS_ADDRESS = 10'h019;
  localparam logic [9:0] TAP_SELECT_ADDRESS = 10'h020;
  localparam logic [9:0] TAP_DATA_LOW_ADDRESS = 10'h021;
  localparam logic [9:0] TAP_DATA_HIGH_ADDRESS = 10'h022;
  localparam logic [9:0] TAP_COMMAND_ADDRESS = 10'h023;
  localparam logic [31:0] ID_VALUE = 32'h4846_0004;

  // Minimum reset: 8 cfg_clk periods, with 16 core clocks inside
  localparam real RESET_NS = 160.0;
  localparam int RESET_CORE_CLOCKS = 16;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [47:0] band_data [4];
  logic [3:0]  band_valid = '0;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  seille_hfb dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .core_rst_n    (core_rst_n),
    .band0_data    (band_data[0]),
    .band1_data    (band_data[1]),
    .band2_data    (band_data[2]),
    .band3_data    (band_data[3]),
    .band0_valid   (band_valid[0]),
    .band1_valid   (band_valid[1]),
    .band2_valid   (band_valid[2]),
    .band3_valid   (band_valid[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.5 clk_a = ~clk_a;
  initial begin
    #0.3;
    forever #0.625 clk_b = ~clk_b;
  end
  always #10 cfg_clk = ~cfg_clk;
  always #5 scan_clk = ~scan_clk;

  // Band words
  // Every band sends a defined, changing word with its valid high, timed on
  // whichever PLL clock the core runs on.
  bit rate_b = 1'b0;
  int word_count = 0;
  wire band_clock = rate_b ? clk_b : clk_a;

  initial begin
    for (int band = 0; band < 4; band++) begin
      band_data[band] = '0;
    end
  end

  always @(negedge band_clock) begin
    word_count++;
    for (int band = 0; band < 4; band++) begin
      for (int sample = 0; sample < 4; sample++) begin
        band_data[band][12 * sample +: 12] <= 12'((word_count * 4 + sample) * (band + 3) * 37);
      end
    end
    band_valid <= 4'hf;
  end

  // Output checks
  // Control outputs must be known at every sample after the first reset.
  // TDATA is a data output and is checked only while TVALID is high.
  bit checking = 1'b0;
  int errors = 0;
  int x_samples = 0;
  int samples = 0;
  int core_clocks = 0;
  int valid_clocks = 0;
  int cfg_clocks = 0;
  int accesses = 0;

  // Unknown samples per output: TVALID, TDATA while valid, cfg_ack, cfg_rdata, scan_out
  localparam int OUTPUTS = 5;
  string output_names [OUTPUTS];
  int unknown [OUTPUTS];

  initial begin
    output_names[0] = "m_axis_tvalid";
    output_names[1] = "m_axis_tdata while m_axis_tvalid is high";
    output_names[2] = "cfg_ack";
    output_names[3] = "cfg_rdata";
    output_names[4] = "scan_out";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
  end

  task automatic report_x(input int output_index);
    x_samples++;
    unknown[output_index]++;
    if (x_samples <= 10) $display("%0.3f ns: %s is unknown", $realtime, output_names[output_index]);
  endtask

  always @(negedge clk_a or negedge clk_b or negedge cfg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(m_axis_tvalid)) report_x(0);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report_x(1);
      if ($isunknown(cfg_ack)) report_x(2);
      if ($isunknown(cfg_rdata)) report_x(3);
      if ($isunknown(scan_out)) report_x(4);
    end
  end

  always @(posedge dut.core_clk) begin
    if (checking) begin
      core_clocks++;
      if (m_axis_tvalid === 1'b1) valid_clocks++;
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) cfg_clocks++;
  end

  task automatic fault(input string message);
    errors++;
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  // Register port
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int cycles;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 1000);
    result = cfg_rdata;
    cfg_req = 1'b0;
    if (cycles >= 1000) begin
      fault($sformatf("access to %03h got no acknowledge", address));
      result = 'x;
    end
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < 1000) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cycles >= 1000) fault($sformatf("access to %03h kept its acknowledge", address));
    accesses++;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
    if ($isunknown(data)) fault($sformatf("read of %03h returned %h", address, data));
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fault($sformatf("read of %03h returned %h, expected %h", address, data, expected));
  endtask

  // Resets
  // A core reset counts core clock edges inside it, so that both minimum
  // lengths are checked and not only assumed.
  int reset_edges = 0;

  always @(posedge dut.core_clk) begin
    if (!core_rst_n) reset_edges++;
  end

  task automatic core_reset(input bit with_cfg);
    reset_edges = 0;
    core_rst_n = 1'b0;
    if (with_cfg) cfg_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (reset_edges < RESET_CORE_CLOCKS) begin
      fault($sformatf("the core reset saw %0d core clocks, fewer than %0d", reset_edges, RESET_CORE_CLOCKS));
    end
  endtask

  task automatic cfg_reset();
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_clocks(input int count);
    repeat (count) @(posedge dut.core_clk);
  endtask

  task automatic wait_valid(input string after);
    int clocks;
    clocks = 0;
    while (m_axis_tvalid !== 1'b1 && clocks < 1200) begin
      @(posedge dut.core_clk);
      clocks++;
    end
    if (m_axis_tvalid !== 1'b1) fault($sformatf("TVALID did not rise after %s", after));
    else $display("%0.3f ns: TVALID high %0d core clocks after %s", $realtime, clocks, after);
  endtask

  // Run
  initial begin
    logic [31:0] data;

    // Both resets at power-up, at their minimum length
    #0.1;
    core_reset(1'b1);
    checking = 1'b1;
    $display("%0.3f ns: both resets released after %0d core clocks", $realtime, reset_edges);

    expect_register(ID_ADDRESS, ID_VALUE);
    read_register(STATUS_ADDRESS, data);
    expect_register(RATE_ADDRESS, 32'h0000_0100);
    expect_register(CONTROL_ADDRESS, 32'h0);
    expect_register(CAL_BLOCKS_ADDRESS, 32'd14);

    // Taps of calibration state 0 in every band and phase
    for (int band = 0; band < 4; band++) begin
      for (int phase = 0; phase < 2; phase++) begin
        write_register(TAP_SELECT_ADDRESS, {20'd0, 2'(band), 1'b0, 1'(phase), 8'd0});
        write_register(TAP_DATA_LOW_ADDRESS, {16'(16'h0200 + 16 * band), 16'(16'h1000 - 256 * phase)});
        write_register(TAP_DATA_HIGH_ADDRESS, {16'hff00, 16'(16'h0100 + 32 * phase)});
        write_register(TAP_COMMAND_ADDRESS, 32'd2);
      end
    end
    write_register(TAP_SELECT_ADDRESS, {20'd0, 2'd2, 1'b0, 1'b1, 8'd0});
    write_register(TAP_COMMAND_ADDRESS, 32'd1);
    expect_register(TAP_DATA_LOW_ADDRESS, {16'h0220, 16'h0f00});

    // Stream on clk_a
    write_register(OUTPUT_SHIFT_ADDRESS, 32'd8);
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_valid("the stream enable");
    wait_core_clocks(200);

    // One calibration window, with every tap stepped
    write_register(CAL_BLOCKS_ADDRESS, 32'd1);
    write_register(CAL_THRESHOLD_ADDRESS, 32'd0);
    write_register(CONTROL_ADDRESS, 32'h3);
    for (int tries = 0; tries < 40; tries++) begin
      read_register(CAL_STATUS_ADDRESS, data);
      if (data[31:16] !== 16'd0) break;
      wait_core_clocks(200);
    end
    if (data[31:16] === 16'd0) fault("no calibration window completed");
    wait_core_clocks(300);
    write_register(CONTROL_ADDRESS, 32'h1);

    // Rate switch to clk_b, stream on again
    write_register(RATE_ADDRESS, 32'h1);
    rate_b = 1'b1;
    expect_register(RATE_ADDRESS, 32'h0000_0201);
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_valid("the switch to clk_b");
    wait_core_clocks(200);

    // Core reset alone, mid-stream
    core_reset(1'b0);
    $display("%0.3f ns: core reset released after %0d core clocks", $realtime, reset_edges);
    wait_core_clocks(100);
    read_register(STATUS_ADDRESS, data);
    if (data[0] !== 1'b1) fault("CORE_RESET_SEEN is not set after a core reset");
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_valid("the core reset");
    wait_core_clocks(100);

    // Register-port reset alone, mid-stream
    cfg_reset();
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(RATE_ADDRESS, 32'h0000_0201);
    wait_core_clocks(200);

    // Back to clk_a
    write_register(RATE_ADDRESS, 32'h0);
    rate_b = 1'b0;
    expect_register(RATE_ADDRESS, 32'h0000_0100);
    write_register(CONTROL_ADDRESS, 32'h1);
    wait_valid("the switch to clk_a");
    wait_core_clocks(200);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) fault($sformatf("%s was unknown in %0d samples", output_names[index], unknown[index]));
    end
    $display("four-state: %0d core clocks and %0d cfg_clk cycles checked after reset, %0d output samples, %0d register accesses, TVALID high in %0d clocks",
             core_clocks, cfg_clocks, samples, accesses, valid_clocks);
    $display("FOUR_STATE_SIM %s", errors ? "FAIL" : "PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("four-state: time-out");
    $display("FOUR_STATE_SIM FAIL");
    $finish;
  end

endmodule
