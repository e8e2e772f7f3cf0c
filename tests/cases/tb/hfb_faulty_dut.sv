// Seille-HFB with one fault planted at its ports, to show that each testbench check can fail
module hfb_faulty_dut (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        core_rst_n,
    input  logic [47:0] band0_data,
    input  logic [47:0] band1_data,
    input  logic [47:0] band2_data,
    input  logic [47:0] band3_data,
    input  logic        band0_valid,
    input  logic        band1_valid,
    input  logic        band2_valid,
    input  logic        band3_valid,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

  string fault = "none";
  initial if (!$value$plusargs("fault=%s", fault)) fault = "none";

  logic inner_req;
  logic [31:0] inner_tdata;
  logic inner_tvalid;
  logic inner_ack;
  logic [31:0] inner_rdata;
  logic [47:0] band0_in;
  logic band1_valid_in;
  logic [31:0] wdata_in;

  seille_hfb design_under_fault (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .core_rst_n(core_rst_n),
    .band0_data(band0_in),
    .band1_data(band1_data),
    .band2_data(band2_data),
    .band3_data(band3_data),
    .band0_valid(band0_valid),
    .band1_valid(band1_valid_in),
    .band2_valid(band2_valid),
    .band3_valid(band3_valid),
    .m_axis_tdata(inner_tdata),
    .m_axis_tvalid(inner_tvalid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(inner_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(wdata_in),
    .cfg_ack(inner_ack),
    .cfg_rdata(inner_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Counters on clk_a, which is the core clock in full span
  int valid_words = 0;
  int clocks = 0;
  int low_run = 0;
  always @(posedge clk_a) begin
    clocks++;
    if (inner_tvalid) valid_words++;
    low_run = inner_tvalid ? 0 : low_run + 1;
  end

  logic [31:0] late_tdata = 32'h0;
  logic late_tvalid = 1'b0;
  always @(posedge clk_a) begin
    late_tdata <= inner_tdata;
    late_tvalid <= inner_tvalid;
  end

  // Counters on cfg_clk, of accesses that have ended
  int reads_ended = 0;
  int tap_low_writes = 0;
  int idle_cycles = 0;
  bit low_write_seen = 1'b0;
  bit read_seen = 1'b0;
  always @(posedge cfg_clk) begin
    if (read_seen && !cfg_req) reads_ended++;
    read_seen = cfg_req && !cfg_we;
    if (low_write_seen && !cfg_req) tap_low_writes++;
    low_write_seen = cfg_req && cfg_we && cfg_addr == 10'h021;
    idle_cycles = (cfg_req || inner_ack) ? 0 : idle_cycles + 1;
  end

  // clk_b edges seen during a RATE write, and cfg cycles since the last one
  int rate_b_edges = 0;
  int rate_b_quiet = 0;
  bit clk_b_moved = 1'b0;
  logic rate_write;
  assign rate_write = cfg_req && cfg_we && cfg_addr == 10'h002;
  always @(posedge clk_b) begin
    if (rate_write) rate_b_edges++;
    clk_b_moved = 1'b1;
  end
  always @(posedge cfg_clk) begin
    if (!rate_write) rate_b_edges = 0;
    rate_b_quiet = clk_b_moved ? 0 : rate_b_quiet + 1;
    clk_b_moved = 1'b0;
  end

  // Cycles in which the host has held cfg_req after cfg_ack. held_repeat lowers a write request
  // the design sees for two of them, so that it serves the access again, and keeps cfg_ack high.
  int held = 0;
  always @(posedge cfg_clk) held = (cfg_req && (inner_ack || held > 0)) ? held + 1 : 0;

  always_comb begin
    inner_req = cfg_req;
    if (fault == "held_repeat" && cfg_we && held >= 3 && held < 5) inner_req = 1'b0;
  end

  always_comb begin
    m_axis_tdata = inner_tdata;
    m_axis_tvalid = inner_tvalid;
    cfg_ack = inner_ack;
    cfg_rdata = inner_rdata;
    band0_in = band0_data;
    band1_valid_in = band1_valid;
    wdata_in = cfg_wdata;
    case (fault)
      "tdata_flip": if (valid_words == 500) m_axis_tdata = inner_tdata ^ 32'h0000_0008;
      "tvalid_drop": if (valid_words == 500) m_axis_tvalid = 1'b0;
      "tvalid_glitch": if (clocks > 3000 && low_run == 40) m_axis_tvalid = 1'b1;
      "latency": begin
        m_axis_tdata = late_tdata;
        m_axis_tvalid = late_tvalid;
      end
      "band_flip": if (valid_words == 700) band0_in = band0_data ^ 48'h1;
      "valid_flip": if (valid_words == 700) band1_valid_in = !band1_valid;
      "rdata_flip": if (reads_ended == 12 && inner_ack && cfg_req && !cfg_we) cfg_rdata = inner_rdata ^ 32'h1;
      "ack_spurious": if (clocks > 2000 && idle_cycles >= 3 && idle_cycles < 5) cfg_ack = 1'b1;
      "tap_write": if (tap_low_writes == 3 && cfg_req && cfg_we && cfg_addr == 10'h021) wdata_in = cfg_wdata ^ 32'h0010_0000;
      "step_write": if (cfg_req && cfg_we && cfg_addr == 10'h016) wdata_in = cfg_wdata ^ 32'h0000_0010;
      "threshold_nudge":
        if (cfg_req && cfg_we && cfg_addr == 10'h017 && cfg_wdata != 32'h0 && cfg_wdata != 32'h0280_0000)
          wdata_in = cfg_wdata + 32'd1;
      "rate_ack_early": if (rate_write && rate_b_edges == 2 && rate_b_quiet >= 4) cfg_ack = 1'b1;
      "held_ack_drop": if (held == 3) cfg_ack = 1'b0;
      "held_rdata": if (held == 3 && !cfg_we) cfg_rdata = inner_rdata ^ 32'h8000_0000;
      "held_repeat": if (held > 0) cfg_ack = 1'b1;
      default: ;
    endcase
  end

endmodule
