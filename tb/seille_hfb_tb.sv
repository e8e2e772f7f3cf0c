// Self-checking top-level testbench of Seille-HFB
`timescale 1ns/1ps

// The fault runner in tests/cases/tb puts a wrapper with planted faults in place of the design
`ifndef HFB_DUT
`define HFB_DUT seille_hfb
`endif

module seille_hfb_tb;
  import hfb_model_pkg::*;
  import hfb_tb_pkg::*;

  localparam real CLK_B_PERIOD = 1.25;
  localparam real SCAN_PERIOD = 10.0;
  localparam int HISTORY = 1024;

  // cfg_clk runs 0.5% slow so that its edges drift across the core clock phases
  localparam real CFG_PERIOD = 20.1;

  // Ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [47:0] band_data [4] = '{default: 48'h0};
  logic [3:0] band_valid = 4'h0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [9:0] cfg_addr = 10'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  `HFB_DUT dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .core_rst_n(core_rst_n),
    .band0_data(band_data[0]),
    .band1_data(band_data[1]),
    .band2_data(band_data[2]),
    .band3_data(band_data[3]),
    .band0_valid(band_valid[0]),
    .band1_valid(band_valid[1]),
    .band2_valid(band_valid[2]),
    .band3_valid(band_valid[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  string test_name = "";
  int errors = 0;
  int checks_tdata = 0;
  int checks_tvalid = 0;
  int checks_access = 0;
  int checks_register = 0;
  int checks_tap_entry = 0;
  int checks_event = 0;
  real watchdog_ns = 200000.0;

  // ------------------------------------------------------------------
  // Clocks

  typedef enum int {CLOCK_RUN, CLOCK_HOLD_HIGH, CLOCK_PARK_LOW, CLOCK_STEPPED} clock_mode_t;

  clock_mode_t clk_a_mode = CLOCK_RUN;
  clock_mode_t clk_b_mode = CLOCK_RUN;
  bit scan_clk_run = 1'b0;
  real period_a = 1.0;

  // ------------------------------------------------------------------
  // Core clock followed by the bench

  typedef enum int {CORE_A, CORE_B, CORE_SCAN, CORE_NONE} core_clock_t;

  core_clock_t core_clock = CORE_A;
  core_clock_t phy_clock = CORE_A;
  longint edge_count = 0;

  // ------------------------------------------------------------------
  // Block phase

  typedef enum int {PHASE_UNKNOWN, PHASE_ESTIMATED, PHASE_LOCKED} phase_state_t;

  phase_state_t phase_state = PHASE_UNKNOWN;
  longint phase_base = 0;

  // ------------------------------------------------------------------
  // Band words

  typedef enum int {BAND_RANDOM, BAND_ZERO, BAND_NEGATIVE, BAND_EDGES, BAND_SMALL, BAND_PERIODIC} band_pattern_t;

  band_pattern_t band_pattern [4] = '{default: BAND_RANDOM};

  // One fixed block of words per band, repeated every block
  logic [47:0] periodic_word [4][256];
  int valid_drop_permille = 0;
  bit impulse_request = 1'b0;
  logic [47:0] impulse_word [4] = '{default: 48'h0};
  longint impulse_launch_edge = -10;

  // ------------------------------------------------------------------
  // Word history, taps in use and settings in use

  logic [47:0] history_word [HISTORY][4];
  bit history_valid [HISTORY][4];
  logic signed [15:0] history_taps [HISTORY][4][2][4];
  logic [31:0] history_output [HISTORY];
  logic signed [15:0] active_taps [4][2][4];

  int window_in_use = 0;
  logic [7:0] align_in_use = 8'h0;
  int shift_in_use = 0;

  // ------------------------------------------------------------------
  // Expected TVALID

  typedef enum int {STREAM_OFF, STREAM_ON, STREAM_FALL, STREAM_RELOAD, STREAM_GAP} tvalid_state_t;

  tvalid_state_t tvalid_state = STREAM_OFF;
  bit tvalid_checking = 1'b0;

  tvalid_state_t fall_next = STREAM_OFF;
  longint fall_deadline = 0;
  longint fall_observed_edge = -1;

  longint reload_request_edge = 0;
  bit reload_bounded = 1'b0;
  longint reload_last_edge = 0;
  int reload_state = 0;
  logic signed [15:0] reload_taps [4][2][4];
  longint reload_boundary = -1;
  int reload_count = 0;

  bit gap_open = 1'b0;
  int gap_count = 0;
  longint gap_request_edge = 0;
  longint gap_deadline = 0;
  longint gap_start_edge = 0;
  int gap_window = 0;
  logic [7:0] gap_align = 8'h0;
  int gap_shift = 0;
  int gap_seen = 0;

  // Latency probe
  bit probe_armed = 1'b0;
  longint probe_capture_edge = -1;
  int probe_result = -1;

  // Throughput window
  bit throughput_window_on = 1'b0;
  longint throughput_clocks = 0;
  longint throughput_valid = 0;

  // Tap swap watch
  bit swap_watch = 1'b0;
  longint swap_word = 0;
  int swap_band = 0;
  logic signed [15:0] swap_old [2][4];
  logic signed [15:0] swap_new [2][4];
  longint swap_last_old = -1;
  longint swap_first_new = -1;
  longint swap_seen [8];
  int swap_seen_count = 0;

  // ------------------------------------------------------------------
  // Tap memory mirror

  logic [63:0] tap_mem [4][2][128];
  bit tap_known [4][2][128];
  logic [63:0] tap_prev [4][2][128];
  longint tap_change_first [4][2][128];
  longint tap_change_last [4][2][128];

  // Entries whose content depends on when an access met the LMS unit
  localparam int UNCERTAIN_SLOTS = 4;
  bit uncertain_live [UNCERTAIN_SLOTS];
  int uncertain_band [UNCERTAIN_SLOTS];
  int uncertain_state [UNCERTAIN_SLOTS];
  bit uncertain_phase [UNCERTAIN_SLOTS][2];
  int uncertain_cases [UNCERTAIN_SLOTS];
  bit uncertain_alive [UNCERTAIN_SLOTS][3];
  logic [63:0] uncertain_entry [UNCERTAIN_SLOTS][3][2];
  bit uncertain_loads [UNCERTAIN_SLOTS][3][2];
  logic [63:0] uncertain_active [UNCERTAIN_SLOTS][3][2];
  string uncertain_label [UNCERTAIN_SLOTS][3];
  int uncertain_created = 0;
  int uncertain_settled_count = 0;

  // Active taps of one band that depend on such an entry
  bit hypothesis_on = 1'b0;
  int hypothesis_slot = 0;
  int hypothesis_band = 0;
  longint hypothesis_from = 0;
  logic signed [15:0] hypothesis_taps [3][2][4];

  // TAP_DATA_LOW and TAP_DATA_HIGH after a tap read
  int tap_data_count = 1;
  logic [63:0] tap_data_value [3];
  int tap_data_slot [3];
  int tap_data_case [3];

  // ------------------------------------------------------------------
  // Calibration engine

  typedef enum int {CAL_IDLE, CAL_RUN, CAL_LOST} cal_mode_t;

  cal_mode_t cal_mode = CAL_IDLE;
  longint window_start = 0;
  int window_band = 0;
  int window_state = 0;
  int window_blocks = 14;
  logic signed [39:0] correlation [2][4];
  logic signed [39:0] first_block_correlation [2][4];
  longint correlation_next = 0;
  longint last_checked = -1;
  logic [63:0] lms_result [2];
  bit lms_read_done = 1'b0;
  bit written_back [2];
  bit shadow_loaded [2];
  bit write_back_decided [2];
  int window_uncertain = -1;
  int windows_started = 0;
  int windows_swapped = 0;

  bit cal_start_pending = 1'b0;
  longint cal_start_request = 0;
  bit cal_start_latest_known = 1'b0;
  longint cal_start_latest = 0;
  bit cal_start_linked = 1'b0;
  int cal_start_band = 0;

  bit drop_in_flight = 1'b0;
  longint drop_request = 0;
  bit drop_met_write_back = 1'b0;

  bit tap_write_in_flight = 1'b0;
  int tap_write_band = 0;
  int tap_write_phase = 0;
  int tap_write_state = 0;
  logic [63:0] tap_write_value = 64'h0;
  longint tap_write_request = 0;
  bit tap_write_met_read = 1'b0;
  bit tap_write_met_write_back = 1'b0;
  bit tap_write_after_read = 1'b0;
  logic [63:0] tap_write_original = 64'h0;
  logic [63:0] tap_write_stepped = 64'h0;

  // CAL_STATUS
  int cal_status_band = 0;
  bit cal_status_dropped = 1'b0;
  int windows_written = 0;
  int windows_completed = 0;
  int cal_status_previous_band = 0;
  bit cal_status_previous_dropped = 1'b0;
  int previous_windows_written = 0;
  int previous_windows_completed = 0;
  longint cal_status_change_edge = -100000;

  // ------------------------------------------------------------------
  // Register mirror

  logic [31:0] core_register [256];
  bit rate_select = 1'b0;
  logic [1:0] active_bits = 2'b01;
  bit status_seen = 1'b0;
  bit status_seen_unknown = 1'b1;
  bit status_dropped = 1'b0;
  bit status_dropped_unknown = 1'b1;

  // ------------------------------------------------------------------
  // Host

  typedef enum int {VIEW_OUT, VIEW_IN, VIEW_UNSURE} core_view_t;

  bit host_on_scan = 1'b0;
  bit host_busy = 1'b0;
  bit host_read = 1'b0;
  bit host_abort = 1'b0;
  bit hooks_on = 1'b1;
  bit auto_check = 1'b1;
  bit access_disturbed = 1'b0;
  bit access_aborted = 1'b0;
  core_view_t access_view = VIEW_OUT;
  longint access_request_edge = 0;
  longint access_ack_edge = 0;
  realtime access_request_time = 0;
  realtime access_ack_time = 0;
  int access_cycles = 0;
  int core_cycles_min = 1000;
  int core_cycles_max = 0;
  int host_edges_since_core_reset = 0;
  int host_edges_since_cfg_reset = 100;
  bit cfg_monitor_on = 1'b0;
  longint cfg_fall_ps = -100000;
  longint scan_fall_ps = -100000;
  longint core_reset_edge = 0;

  wire host_clock = host_on_scan ? scan_clk : cfg_clk;

  // ------------------------------------------------------------------
  // Replay of the directed arithmetic cases

  localparam int ARITH_CASES = 64;
  localparam int ARITH_REGISTERS = 2048;
  localparam int ARITH_TAPS = 512;
  localparam int ARITH_CLOCKS = 4096;

  logic [111:0] arith_case [ARITH_CASES];
  logic [47:0] arith_register [ARITH_REGISTERS];
  logic [79:0] arith_tap [ARITH_TAPS];
  logic [195:0] arith_word [ARITH_CLOCKS];
  logic [35:0] arith_expected [ARITH_CLOCKS];

  bit replay_on = 1'b0;
  bit replay_idle = 1'b0;
  int replay_next = 0;
  int replay_last = -1;
  int replay_first_record = 0;
  int replay_count = 0;
  longint replay_first_word = 0;
  int arith_checked = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("MISMATCH at %0.3f ns (core edge %0d): %s", $realtime, edge_count, message);
  endfunction

  function automatic void expect_true(input bit condition, input string message);
    checks_event++;
    if (!condition) fail(message);
  endfunction

  // ------------------------------------------------------------------
  // Clock sources

  initial begin : clock_a_source
    if (!$value$plusargs("period_ns=%f", period_a)) period_a = 1.0;
    forever begin
      #(period_a / 2.0);
      case (clk_a_mode)
        CLOCK_RUN: clk_a = ~clk_a;
        CLOCK_HOLD_HIGH: clk_a = 1'b1;
        default: clk_a = 1'b0;
      endcase
    end
  end

  // clk_b edges are offset so that they never meet clk_a or cfg_clk edges
  initial begin : clock_b_source
    #0.21;
    forever begin
      case (clk_b_mode)
        CLOCK_RUN: clk_b = ~clk_b;
        CLOCK_HOLD_HIGH: clk_b = 1'b1;
        CLOCK_STEPPED: ;
        default: clk_b = 1'b0;
      endcase
      #(CLK_B_PERIOD / 2.0);
    end
  end

  // The falling-edge times let the host tell whether it stands on a falling edge. A test can
  // lengthen one low phase once (cfg_shift_ns), which moves every later edge against the core clock.
  real cfg_shift_ns = 0.0;

  initial begin : cfg_clock_source
    #3.003;
    forever begin
      if (cfg_clk) cfg_fall_ps = now_ps();
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2.0);
      if (!cfg_clk && cfg_shift_ns > 0.0) begin
        #(cfg_shift_ns);
        cfg_shift_ns = 0.0;
      end
    end
  end

  initial begin : scan_clock_source
    forever begin
      wait (scan_clk_run);
      #(SCAN_PERIOD / 2.0);
      if (scan_clk) scan_fall_ps = now_ps();
      if (scan_clk_run) scan_clk = ~scan_clk;
      else scan_clk = 1'b0;
    end
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // Start-up values of the bench's own state

  initial begin : clear_state
    for (int i = 0; i < HISTORY; i++) begin
      history_output[i] = 32'h0;
      for (int b = 0; b < 4; b++) begin
        history_word[i][b] = 48'h0;
        history_valid[i][b] = 1'b0;
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 4; t++) history_taps[i][b][p][t] = 16'sh0;
      end
    end
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < 4; t++) begin
          active_taps[b][p][t] = 16'sh0;
          reload_taps[b][p][t] = 16'sh0;
        end
        for (int s = 0; s < 128; s++) begin
          tap_mem[b][p][s] = 64'h0;
          tap_prev[b][p][s] = 64'h0;
          tap_known[b][p][s] = 1'b0;
          tap_change_first[b][p][s] = -1000;
          tap_change_last[b][p][s] = -1000;
        end
      end
    for (int p = 0; p < 2; p++) begin
      lms_result[p] = 64'h0;
      written_back[p] = 1'b0;
      shadow_loaded[p] = 1'b0;
      write_back_decided[p] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        correlation[p][t] = 40'sh0;
        swap_old[p][t] = 16'sh0;
        swap_new[p][t] = 16'sh0;
      end
    end
    for (int u = 0; u < UNCERTAIN_SLOTS; u++) begin
      uncertain_live[u] = 1'b0;
      uncertain_band[u] = 0;
      uncertain_state[u] = 0;
      uncertain_cases[u] = 0;
      for (int c = 0; c < 3; c++) begin
        uncertain_alive[u][c] = 1'b0;
        for (int p = 0; p < 2; p++) begin
          uncertain_entry[u][c][p] = 64'h0;
          uncertain_loads[u][c][p] = 1'b0;
          uncertain_active[u][c][p] = 64'h0;
        end
      end
      for (int p = 0; p < 2; p++) uncertain_phase[u][p] = 1'b0;
    end
    for (int c = 0; c < 3; c++) begin
      tap_data_value[c] = 64'h0;
      tap_data_slot[c] = -1;
      tap_data_case[c] = -1;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) hypothesis_taps[c][p][t] = 16'sh0;
    end
    for (int i = 0; i < 8; i++) swap_seen[i] = 0;
    for (int a = 0; a < 256; a++) core_register[a] = core_reset_value(10'(a));
  end

  // ------------------------------------------------------------------
  // Small helpers

  // The time goes in as an argument, because Verilator 5.046 gives $realtime * 1000.0 in whole
  // nanoseconds inside a cast
  function automatic longint time_ps(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic longint now_ps();
    return time_ps($realtime);
  endfunction

  function automatic real core_period();
    case (core_clock)
      CORE_B: return CLK_B_PERIOD;
      CORE_SCAN: return SCAN_PERIOD;
      default: return period_a;
    endcase
  endfunction

  // Core clocks in one register-port clock: a write acknowledged at edge E reached the core
  // before E minus this many edges, because the acknowledge crosses back through two flops.
  function automatic longint host_cycle_edges();
    real host_period;
    host_period = host_on_scan ? SCAN_PERIOD : CFG_PERIOD;
    return longint'($floor(host_period / core_period()));
  endfunction

  function automatic int history_index(input longint word);
    return int'(positive_mod(word, HISTORY));
  endfunction

  function automatic int block_address(input longint word);
    return int'(positive_mod(word - phase_base, BLOCK_CLOCKS));
  endfunction

  function automatic int block_distance(input longint word);
    int address;
    address = block_address(word);
    return (address < BLOCK_CLOCKS - address) ? address : BLOCK_CLOCKS - address;
  endfunction

  // First word at block address 0 at or after the given word
  function automatic longint boundary_at_or_after(input longint word);
    return word + positive_mod(phase_base - word, BLOCK_CLOCKS);
  endfunction

  function automatic logic [47:0] random_word();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  function automatic logic [63:0] random_entry();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [7:0] align_packed(input int d0, input int d1, input int d2, input int d3);
    return {2'(d3), 2'(d2), 2'(d1), 2'(d0)};
  endfunction

  // ------------------------------------------------------------------
  // Prediction

  function automatic logic [31:0] output_from(input logic [47:0] words [4][3],
      input logic signed [15:0] taps [4][2][4], input int window, input logic [7:0] align, input int shift);
    logic signed [15:0] phase_taps [4][4];
    logic [31:0] result;
    result = 32'h0;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++)
        for (int t = 0; t < 4; t++) phase_taps[b][t] = (t < TAPS) ? taps[b][p][t] : 16'sh0;
      result[16*p +: 16] = round_saturate(filter_sum(words, phase_taps, TAPS, window, align), shift);
    end
    return result;
  endfunction

  // Output of word n from the history, with one band's taps replaced when override_band is 0 to 3
  function automatic logic [31:0] predict_with(input longint n, input int override_band,
      input logic signed [15:0] override_taps [2][4]);
    logic [47:0] words [4][3];
    logic signed [15:0] taps [4][2][4];
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 3; j++)
        words[b][j] = history_valid[history_index(n - j)][b] ? history_word[history_index(n - j)][b] : 48'h0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++)
          taps[b][p][t] = (b == override_band) ? override_taps[p][t] : history_taps[history_index(n)][b][p][t];
    end
    return output_from(words, taps, window_in_use, align_in_use, shift_in_use);
  endfunction

  function automatic logic [31:0] predict(input longint n);
    logic signed [15:0] none [2][4];
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 4; t++) none[p][t] = 16'sh0;
    return predict_with(n, -1, none);
  endfunction

  function automatic string valids_text(input longint n);
    string text;
    text = "";
    for (int j = 0; j < 3; j++)
      text = {text, $sformatf(" %b%b%b%b", history_valid[history_index(n - j)][3],
                              history_valid[history_index(n - j)][2], history_valid[history_index(n - j)][1],
                              history_valid[history_index(n - j)][0])};
    return text;
  endfunction

  function automatic bit valid_rule(input longint n);
    bit ok;
    bit valids [3];
    ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 3; j++) valids[j] = history_valid[history_index(n - j)][b];
      ok &= window_valid(valids, TAPS, window_in_use, int'(align_in_use[2*b +: 2]));
    end
    return ok;
  endfunction

  function automatic logic signed [15:0] entry_tap_used(input logic [63:0] entry, input int tap);
    return (tap < TAPS) ? entry_tap(entry, tap) : 16'sh0;
  endfunction

  function automatic void set_band_taps(input int band, input int phase, input logic [63:0] entry);
    for (int t = 0; t < 4; t++) active_taps[band][phase][t] = entry_tap_used(entry, t);
  endfunction

  // Copy the taps in use into the history from word first to the newest word
  function automatic void patch_history_taps(input longint first);
    for (longint m = first; m <= edge_count; m++)
      for (int b = 0; b < 4; b++)
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 4; t++) history_taps[history_index(m)][b][p][t] = active_taps[b][p][t];
  endfunction

  function automatic void repredict(input longint first, input longint last);
    for (longint m = first; m <= last; m++) history_output[history_index(m)] = predict(m);
  endfunction

  // ------------------------------------------------------------------
  // Tap memory mirror

  function automatic void tap_set(input int band, input int phase, input int state, input logic [63:0] value,
      input longint first, input longint last);
    tap_prev[band][phase][state] = tap_mem[band][phase][state];
    tap_mem[band][phase][state] = value;
    tap_known[band][phase][state] = 1'b1;
    tap_change_first[band][phase][state] = first;
    tap_change_last[band][phase][state] = last;
  endfunction

  function automatic int uncertain_find(input int band, input int state);
    for (int u = 0; u < UNCERTAIN_SLOTS; u++)
      if (uncertain_live[u] && uncertain_band[u] == band && uncertain_state[u] == state) return u;
    return -1;
  endfunction

  function automatic int uncertain_new(input int band, input int state);
    for (int u = 0; u < UNCERTAIN_SLOTS; u++)
      if (!uncertain_live[u]) begin
        uncertain_live[u] = 1'b1;
        uncertain_band[u] = band;
        uncertain_state[u] = state;
        uncertain_cases[u] = 0;
        for (int c = 0; c < 3; c++) uncertain_alive[u][c] = 1'b0;
        for (int p = 0; p < 2; p++) uncertain_phase[u][p] = 1'b0;
        uncertain_created++;
        return u;
      end
    fail("bench: too many tap entries of uncertain content");
    return 0;
  endfunction

  function automatic int uncertain_add_case(input int u, input string label, input logic [63:0] mem0,
      input logic [63:0] mem1, input bit loads0, input bit loads1, input logic [63:0] act0, input logic [63:0] act1);
    int c;
    c = uncertain_cases[u];
    uncertain_label[u][c] = label;
    uncertain_alive[u][c] = 1'b1;
    uncertain_entry[u][c][0] = mem0;
    uncertain_entry[u][c][1] = mem1;
    uncertain_loads[u][c][0] = loads0;
    uncertain_loads[u][c][1] = loads1;
    uncertain_active[u][c][0] = act0;
    uncertain_active[u][c][1] = act1;
    uncertain_cases[u] = c + 1;
    return c;
  endfunction

  function automatic void uncertain_add_phase_case(input int u, input string label, input int phase,
      input logic [63:0] entry, input bit loads, input logic [63:0] active);
    int c;
    c = uncertain_add_case(u, label, 64'h0, 64'h0, 1'b0, 1'b0, 64'h0, 64'h0);
    uncertain_entry[u][c][phase] = entry;
    uncertain_loads[u][c][phase] = loads;
    uncertain_active[u][c][phase] = active;
  endfunction

  function automatic int uncertain_alive_count(input int u);
    int count;
    count = 0;
    for (int c = 0; c < uncertain_cases[u]; c++) count += uncertain_alive[u][c];
    return count;
  endfunction

  // Entries of one case agree with every other live case, so nothing is left to decide
  function automatic bit uncertain_settled(input int u);
    int first;
    first = -1;
    for (int c = 0; c < uncertain_cases[u]; c++)
      if (uncertain_alive[u][c]) begin
        if (first < 0) first = c;
        else
          for (int p = 0; p < 2; p++)
            if (uncertain_phase[u][p] && uncertain_entry[u][c][p] != uncertain_entry[u][first][p]) return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void uncertain_commit(input int u);
    int chosen;
    chosen = -1;
    for (int c = 0; c < uncertain_cases[u]; c++)
      if (uncertain_alive[u][c] && chosen < 0) chosen = c;
    if (chosen < 0) chosen = 0;
    if (uncertain_cases[u] > 1)
      $display("NOTE entry of band %0d state %0d settled: %s", uncertain_band[u], uncertain_state[u],
               uncertain_label[u][chosen]);
    for (int p = 0; p < 2; p++)
      if (uncertain_phase[u][p])
        tap_set(uncertain_band[u], p, uncertain_state[u], uncertain_entry[u][chosen][p], edge_count, edge_count);
    uncertain_settle_window(u, chosen);
    uncertain_live[u] = 1'b0;
    uncertain_settled_count++;
  endfunction

  function automatic void uncertain_eliminate(input int u, input int c);
    if (u < 0 || !uncertain_live[u]) return;
    uncertain_alive[u][c] = 1'b0;
    if (uncertain_alive_count(u) == 0) begin
      fail($sformatf("tap entry band %0d state %0d matches none of the outcomes the specification allows",
                     uncertain_band[u], uncertain_state[u]));
      uncertain_alive[u][c] = 1'b1;
      uncertain_commit(u);
    end else if (uncertain_alive_count(u) == 1) begin
      uncertain_commit(u);
    end
  endfunction

  // Entry value and possible alternatives as a register-port read sees them
  function automatic void tap_read_candidates(input int band, input int phase, input int state,
      input longint first, input longint last);
    int u;
    tap_data_count = 0;
    u = uncertain_find(band, state);
    if (u >= 0 && uncertain_phase[u][phase]) begin
      for (int c = 0; c < uncertain_cases[u]; c++)
        if (uncertain_alive[u][c] && tap_data_count < 3) begin
          tap_data_value[tap_data_count] = uncertain_entry[u][c][phase];
          tap_data_slot[tap_data_count] = u;
          tap_data_case[tap_data_count] = c;
          tap_data_count++;
        end
      return;
    end
    if (!tap_known[band][phase][state])
      fail($sformatf("bench: tap entry band %0d phase %0d state %0d read before it was loaded", band, phase, state));
    tap_data_value[0] = tap_mem[band][phase][state];
    tap_data_slot[0] = -1;
    tap_data_case[0] = -1;
    tap_data_count = 1;
    if (tap_change_last[band][phase][state] >= first && tap_change_first[band][phase][state] <= last) begin
      tap_data_value[1] = tap_prev[band][phase][state];
      tap_data_slot[1] = -1;
      tap_data_case[1] = -1;
      tap_data_count = 2;
    end
  endfunction

  // ------------------------------------------------------------------
  // Band drive and capture

  function automatic logic [47:0] pattern_word(input band_pattern_t pattern, input int address);
    logic [47:0] word;
    case (pattern)
      BAND_ZERO: word = 48'h0;
      BAND_NEGATIVE: begin
        // Full-scale negative samples with one random word in four
        if ($urandom_range(3) == 0) word = random_word();
        else word = {4{12'h800}};
      end
      BAND_EDGES: begin
        if (address >= 248 || address < 8) word = random_word();
        else word = 48'h0;
      end
      BAND_SMALL: begin
        word = 48'h0;
        for (int i = 0; i < 4; i++) word[12*i +: 12] = 12'($urandom_range(64)) - 12'd32;
      end
      default: word = random_word();
    endcase
    return word;
  endfunction

  task automatic band_drive();
    int address;
    address = (phase_state == PHASE_UNKNOWN) ? 0 : block_address(edge_count + 1);
    if (replay_on && replay_next <= replay_last) begin
      if (replay_next == replay_first_record) replay_first_word = edge_count + 1;
      band_valid = arith_word[replay_next][195:192];
      for (int b = 0; b < 4; b++) band_data[b] = arith_word[replay_next][48*b +: 48];
      replay_next++;
    end else if (replay_idle) begin
      band_valid = 4'h0;
      for (int b = 0; b < 4; b++) band_data[b] = random_word();
    end else if (impulse_request) begin
      for (int b = 0; b < 4; b++) begin
        band_data[b] = impulse_word[b];
        band_valid[b] = 1'b1;
      end
      impulse_request = 1'b0;
      impulse_launch_edge = edge_count;
    end else begin
      for (int b = 0; b < 4; b++) begin
        band_data[b] = (band_pattern[b] == BAND_PERIODIC) ? periodic_word[b][address] :
                       pattern_word(band_pattern[b], address);
        band_valid[b] = (valid_drop_permille == 0) ? 1'b1 : ($urandom_range(999) >= valid_drop_permille);
      end
    end
  endtask

  realtime last_edge_time = 0;

  // Band words taken by the core. A test that follows the stream while it is off clears this,
  // and names the edge from which words are taken again.
  bit stream_taking = 1'b1;
  longint taking_from = -1;

  task automatic core_capture();
    int index;
    edge_count++;
    last_edge_time = $realtime;
    if (taking_from >= 0 && edge_count >= taking_from) begin
      stream_taking = 1'b1;
      taking_from = -1;
    end
    index = history_index(edge_count);
    for (int b = 0; b < 4; b++) begin
      history_word[index][b] = band_data[b];
      history_valid[index][b] = band_valid[b] & stream_taking;
    end
    if (edge_count == impulse_launch_edge + 1) probe_capture_edge = edge_count;
    cal_boundary(edge_count);
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) history_taps[index][b][p][t] = active_taps[b][p][t];
    cal_offsets(edge_count);
  endtask

  // ------------------------------------------------------------------
  // Capture and check on the clock the bench follows

  event core_rise_event;
  event core_fall_event;
  event phy_fall_event;

  always @(posedge clk_a) if (core_clock == CORE_A) -> core_rise_event;
  always @(posedge clk_b) if (core_clock == CORE_B) -> core_rise_event;
  always @(posedge scan_clk) if (core_clock == CORE_SCAN) -> core_rise_event;

  always @(negedge clk_a) begin
    if (core_clock == CORE_A) -> core_fall_event;
    if (phy_clock == CORE_A) -> phy_fall_event;
  end

  always @(negedge clk_b) begin
    if (core_clock == CORE_B) -> core_fall_event;
    if (phy_clock == CORE_B) -> phy_fall_event;
  end

  always @(negedge scan_clk) begin
    if (core_clock == CORE_SCAN) -> core_fall_event;
    if (phy_clock == CORE_SCAN) -> phy_fall_event;
  end

  // TVALID may not even glitch high while the stream is off, on any clock edge
  always @(posedge m_axis_tvalid)
    if (tvalid_checking && tvalid_state == STREAM_OFF) fail("TVALID rose while the stream must be off");

  always @(core_rise_event) core_capture();
  always @(core_fall_event) core_check();
  always @(phy_fall_event) band_drive();

  // ------------------------------------------------------------------
  // Output check, once per core clock

  function automatic void check_data(input longint n, input logic [31:0] observed);
    logic [31:0] expected;
    checks_tdata++;
    if (hypothesis_on && n >= hypothesis_from) begin
      int alive;
      int last_alive;
      alive = 0;
      last_alive = -1;
      for (int c = 0; c < uncertain_cases[hypothesis_slot]; c++)
        if (uncertain_alive[hypothesis_slot][c]) begin
          if (predict_with(n, hypothesis_band, hypothesis_taps[c]) != observed)
            uncertain_alive[hypothesis_slot][c] = 1'b0;
          else begin
            alive++;
            last_alive = c;
          end
        end
      if (alive == 0) begin
        fail($sformatf("TDATA %08h of word %0d matches none of the tap sets band %0d may hold",
                       observed, n, hypothesis_band));
        hypothesis_resolve(0);
      end else if (alive == 1) begin
        hypothesis_resolve(last_alive);
      end
      return;
    end
    expected = predict(n);
    if (observed !== expected)
      fail($sformatf("TDATA %08h, expected %08h for word %0d (block address %0d)", observed, expected, n,
                     block_address(n)));
  endfunction

  function automatic void hypothesis_resolve(input int c);
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 4; t++) active_taps[hypothesis_band][p][t] = hypothesis_taps[c][p][t];
    for (longint m = hypothesis_from; m <= edge_count; m++)
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) history_taps[history_index(m)][hypothesis_band][p][t] = hypothesis_taps[c][p][t];
    for (int k = 0; k < uncertain_cases[hypothesis_slot]; k++) uncertain_alive[hypothesis_slot][k] = (k == c);
    if (uncertain_live[hypothesis_slot]) uncertain_commit(hypothesis_slot);
    hypothesis_on = 1'b0;
    repredict(hypothesis_from, last_checked);
  endfunction

  function automatic void hypothesis_start(input int u, input int band, input longint first);
    if (hypothesis_on) fail("bench: two tap sets of uncertain content in use at once");
    hypothesis_on = 1'b1;
    hypothesis_slot = u;
    hypothesis_band = band;
    hypothesis_from = first;
    for (int c = 0; c < 3; c++)
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) hypothesis_taps[c][p][t] = active_taps[band][p][t];
  endfunction

  // Outcomes that leave the same upper 12 bits in every tap cannot be told apart in the stream.
  // Their entries are settled by the read-back.
  function automatic void hypothesis_check_trivial();
    int first;
    bit same;
    first = -1;
    same = 1'b1;
    for (int c = 0; c < uncertain_cases[hypothesis_slot]; c++)
      if (uncertain_alive[hypothesis_slot][c]) begin
        if (first < 0) first = c;
        else
          for (int p = 0; p < 2; p++)
            for (int t = 0; t < 4; t++)
              if (hypothesis_taps[c][p][t][15:4] != hypothesis_taps[first][p][t][15:4]) same = 1'b0;
      end
    if (!same || first < 0) return;
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 4; t++) active_taps[hypothesis_band][p][t] = hypothesis_taps[first][p][t];
    for (longint m = hypothesis_from; m <= edge_count; m++)
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++)
          history_taps[history_index(m)][hypothesis_band][p][t] = hypothesis_taps[first][p][t];
    hypothesis_on = 1'b0;
  endfunction

  function automatic bit reload_candidate(input longint n);
    if (n < reload_request_edge + 4) return 1'b0;
    if (reload_bounded && n > reload_last_edge) return 1'b0;
    case (phase_state)
      PHASE_LOCKED: return block_address(n) == 0;
      PHASE_ESTIMATED: return block_distance(n) <= 2;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void reload_bound(input longint latest);
    reload_bounded = 1'b1;
    case (phase_state)
      PHASE_LOCKED: reload_last_edge = boundary_at_or_after(latest + 4);
      PHASE_ESTIMATED: reload_last_edge = boundary_at_or_after(latest + 4) + 2;
      default: reload_last_edge = latest + 4 + BLOCK_CLOCKS - 1;
    endcase
  endfunction

  function automatic void reload_resolve(input longint boundary);
    int u;
    if (phase_state == PHASE_ESTIMATED) begin
      if (block_address(boundary) != 0)
        $display("NOTE block address 0 found %0d clocks from the estimate made at the core reset",
                 (block_address(boundary) > 128) ? block_address(boundary) - 256 : block_address(boundary));
    end
    phase_base = boundary;
    phase_state = PHASE_LOCKED;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) active_taps[b][p][t] = reload_taps[b][p][t];
    patch_history_taps(boundary);
    reload_boundary = boundary;
    reload_count++;
    checks_event++;
    for (int b = 0; b < 4; b++) begin
      u = uncertain_find(b, reload_state);
      if (u >= 0) begin
        hypothesis_start(u, b, boundary);
        for (int c = 0; c < uncertain_cases[u]; c++)
          for (int p = 0; p < 2; p++)
            if (uncertain_phase[u][p])
              for (int t = 0; t < 4; t++) hypothesis_taps[c][p][t] = entry_tap_used(uncertain_entry[u][c][p], t);
        hypothesis_check_trivial();
      end
    end
    if (cal_start_pending && cal_start_linked) cal_try_start();
  endfunction

  function automatic void enter_state(input tvalid_state_t next);
    tvalid_state = next;
    if (next == STREAM_RELOAD && reload_bounded && reload_last_edge < edge_count - LATENCY)
      fail("bench: reload window closed before the stream fell");
  endfunction

  task automatic core_check();
    longint n;
    bit observed_valid;
    logic [31:0] observed_data;
    bit rule;
    n = edge_count - LATENCY;
    observed_valid = m_axis_tvalid;
    observed_data = m_axis_tdata;
    if (!tvalid_checking) return;
    rule = valid_rule(n);
    checks_tvalid++;
    case (tvalid_state)
      STREAM_OFF: begin
        if (observed_valid) fail($sformatf("TVALID high for word %0d while the stream must be off", n));
      end
      STREAM_ON: begin
        if (observed_valid != rule)
          fail($sformatf("TVALID %0d, expected %0d for word %0d (band valids of words n to n-2: %s)",
                         observed_valid, rule, n, valids_text(n)));
        else if (rule) check_data(n, observed_data);
      end
      STREAM_FALL: begin
        if (observed_valid) begin
          if (edge_count > fall_deadline) begin
            fail($sformatf("TVALID still high at edge %0d, it must be low from edge %0d", edge_count,
                           fall_deadline + 1));
            enter_state(fall_next);
          end else if (!rule) fail($sformatf("TVALID high for word %0d that uses an invalid band word", n));
          else check_data(n, observed_data);
        end else if (rule || edge_count > fall_deadline) begin
          if (rule) fall_observed_edge = edge_count;
          enter_state(fall_next);
        end
      end
      STREAM_RELOAD: begin
        if (reload_candidate(n)) begin
          if (observed_valid) begin
            if (!rule) fail($sformatf("TVALID high for word %0d that uses an invalid band word", n));
            reload_resolve(n);
            tvalid_state = STREAM_ON;
            check_data(n, observed_data);
          end else if (rule && reload_bounded && n >= reload_last_edge) begin
            fail($sformatf("TVALID still low at word %0d, the last block boundary the reload allows", n));
            tvalid_state = STREAM_OFF;
          end
        end else if (observed_valid) begin
          fail($sformatf("TVALID high for word %0d (block address %0d) before the reload boundary", n,
                         block_address(n)));
        end else if (reload_bounded && n > reload_last_edge) begin
          // Every output at the possible boundaries used invalid words, so the reload ended unseen
          for (int b = 0; b < 4; b++)
            for (int p = 0; p < 2; p++)
              for (int t = 0; t < 4; t++) active_taps[b][p][t] = reload_taps[b][p][t];
          patch_history_taps(n);
          reload_count++;
          tvalid_state = STREAM_ON;
        end
      end
      STREAM_GAP: begin
        if (!gap_open) begin
          if (observed_valid) begin
            if (edge_count > gap_deadline) begin
              fail("TVALID did not drop after a settings write");
              window_in_use = gap_window;
              align_in_use = gap_align;
              shift_in_use = gap_shift;
              tvalid_state = STREAM_ON;
            end else if (!rule) fail($sformatf("TVALID high for word %0d that uses an invalid band word", n));
            else check_data(n, observed_data);
          end else begin
            if (!rule) fail("bench: band valid low during a settings write");
            gap_open = 1'b1;
            gap_count = 1;
            gap_start_edge = edge_count;
            if (edge_count <= gap_request_edge)
              fail("TVALID dropped before the settings write was requested");
          end
        end else begin
          if (observed_valid) begin
            if (gap_count != 8)
              fail($sformatf("TVALID low for %0d outputs after a settings write, expected 8", gap_count));
            window_in_use = gap_window;
            align_in_use = gap_align;
            shift_in_use = gap_shift;
            tvalid_state = STREAM_ON;
            gap_seen++;
            checks_event++;
            rule = valid_rule(n);
            if (!rule) fail($sformatf("TVALID high for word %0d that uses an invalid band word", n));
            else check_data(n, observed_data);
          end else begin
            gap_count++;
            if (gap_count == 9) fail("TVALID low for more than 8 outputs after a settings write");
            if (gap_count > 40) begin
              window_in_use = gap_window;
              align_in_use = gap_align;
              shift_in_use = gap_shift;
              tvalid_state = STREAM_ON;
            end
          end
        end
      end
      default: ;
    endcase

    history_output[history_index(n)] = predict(n);
    last_checked = n;

    // Figures
    if (throughput_window_on) begin
      throughput_clocks++;
      if (observed_valid) throughput_valid++;
    end
    if (probe_armed && probe_capture_edge >= 0 && observed_valid && observed_data != 32'h0 &&
        edge_count > probe_capture_edge) begin
      probe_result = int'(edge_count - probe_capture_edge);
      probe_armed = 1'b0;
    end
    if (swap_watch) swap_observe(n, observed_valid, observed_data);
    if (replay_on && n >= replay_first_word && n < replay_first_word + replay_count) begin
      int record;
      record = replay_first_record + int'(n - replay_first_word);
      arith_checked++;
      if (observed_valid != arith_expected[record][32])
        fail($sformatf("arith record %0d: TVALID %0d, expected.hex gives %0d", record, observed_valid,
                       arith_expected[record][32]));
      else if (observed_valid && observed_data != arith_expected[record][31:0])
        fail($sformatf("arith record %0d: TDATA %08h, expected.hex gives %08h", record, observed_data,
                       arith_expected[record][31:0]));
    end

    overrange_observe(n, observed_valid, observed_data);
    cal_correlate();
  endtask

  // Which taps the stream shows around a calibration swap
  function automatic void swap_observe(input longint n, input bit observed_valid, input logic [31:0] observed);
    logic [31:0] with_old;
    logic [31:0] with_new;
    if (n < swap_word - 12) return;
    if (n > swap_word + 12) begin
      swap_watch = 1'b0;
      if (swap_first_new < 0) fail($sformatf("the tap swap of band %0d is not visible in the stream", swap_band));
      else begin
        if (swap_last_old >= swap_first_new) fail("the stream mixes old and new taps at a swap");
        if (swap_seen_count < 8) swap_seen[swap_seen_count] = swap_first_new;
        swap_seen_count++;
        $display("NOTE band %0d taps swap at word %0d (resolution %0d words)", swap_band, swap_first_new,
                 swap_first_new - swap_last_old);
      end
      return;
    end
    if (!observed_valid) return;
    with_old = predict_with(n, swap_band, swap_old);
    with_new = predict_with(n, swap_band, swap_new);
    if (with_old == with_new) return;
    if (observed == with_new) begin
      if (swap_first_new < 0) swap_first_new = n;
    end else if (observed == with_old) begin
      swap_last_old = n;
    end
  endfunction

  // ------------------------------------------------------------------
  // Calibration engine

  function automatic logic [63:0] lms_entry(input logic [63:0] entry, input int phase);
    logic [63:0] result;
    result = entry;
    for (int t = 0; t < TAPS; t++)
      result[16*t +: 16] = lms_step(entry_tap(entry, t), correlation[phase][t],
                                    core_register[ADDR_CAL_STEP[7:0]][7:0], core_register[ADDR_CAL_THRESHOLD[7:0]]);
    return result;
  endfunction

  function automatic longint lms_read_edge();
    return window_start + longint'(BLOCK_CLOCKS) * (window_blocks + 1) + 16;
  endfunction

  function automatic longint lms_write_edge();
    return window_start + longint'(BLOCK_CLOCKS) * (window_blocks + 1) + 24;
  endfunction

  function automatic void cal_status_change();
    cal_status_previous_band = cal_status_band;
    cal_status_previous_dropped = cal_status_dropped;
    previous_windows_written = windows_written;
    previous_windows_completed = windows_completed;
    cal_status_change_edge = edge_count;
  endfunction

  bit cal_status_count_unknown = 1'b0;

  function automatic void cal_begin_window(input longint start, input int band, input int state);
    cal_mode = CAL_RUN;
    window_start = start;
    window_band = band;
    window_state = state;
    window_blocks = blocks_in_use(core_register[ADDR_CAL_BLOCKS[7:0]][3:0]);
    correlation_next = start;
    lms_read_done = 1'b0;
    window_uncertain = -1;
    for (int p = 0; p < 2; p++) begin
      written_back[p] = 1'b0;
      shadow_loaded[p] = 1'b0;
      write_back_decided[p] = 1'b0;
      for (int t = 0; t < 4; t++) correlation[p][t] = 40'sh0;
    end
    windows_started++;
    cal_status_band = band;
  endfunction

  task automatic cal_boundary(input longint e);
    logic signed [15:0] previous [2][4];
    bit changed;
    bit any_wb;
    if (cal_mode != CAL_RUN || e != window_start + WINDOW_CLOCKS) return;
    // A drop in flight at the window end may land on either window. That only matters when the
    // swap would change the taps in use.
    if (tap_write_in_flight) fail("bench: a calibration window ended while a tap write was in flight");
    if (drop_in_flight)
      for (int p = 0; p < 2; p++)
        if (shadow_loaded[p])
          for (int t = 0; t < TAPS; t++)
            if (entry_tap_used(lms_result[p], t) != active_taps[window_band][p][t])
              fail("bench: a calibration window ended with new taps while an access that drops it was in flight");
    cal_status_change();
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 4; t++) previous[p][t] = active_taps[window_band][p][t];
    if (window_uncertain >= 0 && uncertain_live[window_uncertain]) begin
      hypothesis_start(window_uncertain, window_band, e);
      for (int c = 0; c < uncertain_cases[window_uncertain]; c++)
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 4; t++) begin
            if (uncertain_phase[window_uncertain][p])
              hypothesis_taps[c][p][t] = uncertain_loads[window_uncertain][c][p] ?
                                         entry_tap_used(uncertain_active[window_uncertain][c][p], t) : previous[p][t];
            else
              hypothesis_taps[c][p][t] = shadow_loaded[p] ? entry_tap_used(lms_result[p], t) : previous[p][t];
          end
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) active_taps[window_band][p][t] = hypothesis_taps[0][p][t];
      hypothesis_check_trivial();
      cal_status_count_unknown = 1'b1;
    end else begin
      for (int p = 0; p < 2; p++)
        if (shadow_loaded[p]) set_band_taps(window_band, p, lms_result[p]);
      changed = 1'b0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) if (active_taps[window_band][p][t] != previous[p][t]) changed = 1'b1;
      if (changed && !swap_watch && tvalid_state == STREAM_ON) begin
        swap_watch = 1'b1;
        swap_word = e;
        swap_band = window_band;
        swap_last_old = -1;
        swap_first_new = -1;
        for (int p = 0; p < 2; p++)
          for (int t = 0; t < 4; t++) begin
            swap_old[p][t] = previous[p][t];
            swap_new[p][t] = active_taps[window_band][p][t];
          end
      end
    end
    any_wb = written_back[0] || written_back[1] || (window_uncertain >= 0);
    if (any_wb) windows_completed++;
    cal_status_dropped = 1'b0;
    windows_swapped++;
    cal_begin_window(e, (window_band + 1) % 4, int'(core_register[ADDR_CAL_STATE[7:0]][6:0]));
    // A window that starts on a stopped stream correlates words the bench does not follow
    if (stream_off_in_window) begin
      cal_mode = CAL_LOST;
      cal_status_unknown = 1'b1;
      stream_off_in_window = 1'b0;
    end
  endtask

  task automatic cal_offsets(input longint e);
    if (cal_mode != CAL_RUN) return;
    if (e == lms_read_edge()) lms_read();
    if (e == lms_write_edge()) lms_writeback(e);
  endtask

  function automatic bit tap_write_meets(input int phase);
    return tap_write_in_flight && tap_write_band == window_band && tap_write_phase == phase &&
           tap_write_state == window_state;
  endfunction

  function automatic void lms_read();
    logic [63:0] entry;
    int stepped;
    longint smallest;
    longint largest;
    stepped = 0;
    smallest = 64'sh7FFF_FFFF_FFFF_FFFF;
    largest = -64'sh7FFF_FFFF_FFFF_FFFF;
    if (correlation_next != window_start + longint'(BLOCK_CLOCKS) * window_blocks)
      fail("bench: correlation incomplete at the LMS read");
    if (uncertain_find(window_band, window_state) >= 0)
      fail("bench: the LMS unit reads an entry of uncertain content");
    for (int p = 0; p < 2; p++) begin
      if (!tap_known[window_band][p][window_state])
        fail($sformatf("bench: LMS reads entry band %0d phase %0d state %0d that the bench never loaded",
                       window_band, p, window_state));
      entry = tap_mem[window_band][p][window_state];
      if (tap_write_meets(p)) begin
        tap_write_met_read = 1'b1;
        tap_write_original = entry;
        tap_write_stepped = lms_entry(tap_write_value, p);
      end
      lms_result[p] = lms_entry(entry, p);
      for (int t = 0; t < TAPS; t++) begin
        stepped += (lms_result[p][16*t +: 16] != entry[16*t +: 16]);
        if (correlation[p][t] < smallest) smallest = correlation[p][t];
        if (correlation[p][t] > largest) largest = correlation[p][t];
      end
    end
    lms_read_done = 1'b1;
    $display("NOTE LMS update of band %0d state %0d from %0d blocks steps %0d of %0d taps (C from %0d to %0d)",
             window_band, window_state, window_blocks, stepped, 2 * TAPS, smallest, largest);
  endfunction

  function automatic void lms_writeback(input longint e);
    bit any;
    any = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (tap_write_meets(p)) begin
        tap_write_met_write_back = 1'b1;
        write_back_decided[p] = 1'b1;
      end else if (!write_back_decided[p]) begin
        if (drop_in_flight) drop_met_write_back = 1'b1;
        else begin
          tap_set(window_band, p, window_state, lms_result[p], e, e);
          written_back[p] = 1'b1;
          shadow_loaded[p] = 1'b1;
          any = 1'b1;
        end
      end
    end
    if (any) begin
      cal_status_change();
      windows_written++;
    end
    // A reload that a stream enable requested and that has not swapped yet ends with the written
    // entries in this band's shadow taps, whether its read came before the write-back or after it
    if (reload_from_enable && reload_state == window_state &&
        (tvalid_state == STREAM_RELOAD || (tvalid_state == STREAM_FALL && fall_next == STREAM_RELOAD)))
      for (int p = 0; p < 2; p++)
        if (shadow_loaded[p])
          for (int t = 0; t < 4; t++) reload_taps[window_band][p][t] = entry_tap_used(lms_result[p], t);
  endfunction

  function automatic void accumulate(input longint n);
    longint k;
    longint first;
    int address;
    int d;
    int m;
    int sign;
    logic signed [11:0] sample;
    logic signed [15:0] y [2];
    k = (n - window_start) / BLOCK_CLOCKS;
    first = window_start + k * BLOCK_CLOCKS;
    address = int'(n - first);
    d = int'(align_in_use[2*window_band +: 2]);
    y[0] = history_output[history_index(n)][15:0];
    y[1] = history_output[history_index(n)][31:16];
    for (int t = 0; t < TAPS; t++) begin
      m = 4 * address + window_in_use - d - t;
      if (m >= 0) begin
        sample = history_valid[history_index(first + (m >> 2))][window_band] ?
                 history_word[history_index(first + (m >> 2))][window_band][12*(m & 3) +: 12] : 12'sh0;
        sign = shift_sign(core_register[ADDR_CAL_SHIFT[7:0]][window_band], m);
        for (int p = 0; p < 2; p++) correlation[p][t] += correlation_term(y[p], sample, sign);
      end
    end
  endfunction

  function automatic void cal_correlate();
    longint limit;
    if (cal_mode != CAL_RUN) return;
    limit = window_start + longint'(BLOCK_CLOCKS) * window_blocks - 1;
    while (correlation_next <= last_checked && correlation_next <= limit) begin
      if (hypothesis_on && correlation_next >= hypothesis_from) break;
      accumulate(correlation_next);
      correlation_next++;
      if (correlation_next == window_start + BLOCK_CLOCKS) first_block_correlation = correlation;
    end
  endfunction

  bit cal_start_reload_seen = 1'b0;

  function automatic void cal_try_start();
    longint lo;
    longint hi;
    longint first;
    longint last;
    if (!cal_start_pending || !cal_start_latest_known) return;
    lo = fall_bound_low(cal_start_request, cal_start_request);
    hi = fall_bound_high(cal_start_request, cal_start_latest);
    if (cal_start_linked) begin
      if (reload_boundary < cal_start_request) return;
      if (lo < reload_boundary - BLOCK_CLOCKS - 3) lo = reload_boundary - BLOCK_CLOCKS - 3;
      if (hi > reload_boundary - 4) hi = reload_boundary - 4;
      if (lo > hi)
        fail($sformatf("reload at word %0d does not fit a request between edges %0d and %0d (TVALID fell at %0d)",
                       reload_boundary, cal_start_request, cal_start_latest, fall_observed_edge));
    end
    cal_start_pending = 1'b0;
    if (phase_state != PHASE_LOCKED) begin
      fail("bench: calibration started with an unknown block phase");
      cal_mode = CAL_LOST;
      return;
    end
    first = boundary_at_or_after(lo + 1);
    last = boundary_at_or_after(hi + 1);
    if (first != last) begin
      fail($sformatf("bench: calibration window start is ambiguous (words %0d or %0d, request %0d to %0d)",
                     first, last, cal_start_request, cal_start_latest));
      cal_mode = CAL_LOST;
      return;
    end
    cal_status_change();
    cal_begin_window(first, cal_start_band, int'(core_register[ADDR_CAL_STATE[7:0]][6:0]));
    if (lms_read_edge() <= edge_count) fail("bench: calibration start known too late");
  endfunction

  function automatic void drop_begin();
    if (cal_mode != CAL_RUN) return;
    drop_in_flight = 1'b1;
    drop_request = edge_count;
    drop_met_write_back = 1'b0;
  endfunction

  // A write that makes TVALID fall reached the core at most LATENCY + 2 clocks before the first low
  // output, because the outputs of words taken before the request may still leave as valid.
  function automatic longint fall_bound_low(input longint request, input longint low);
    if (fall_observed_edge > request && fall_observed_edge - LATENCY - 2 > low)
      return fall_observed_edge - LATENCY - 2;
    return low;
  endfunction

  function automatic longint fall_bound_high(input longint request, input longint high);
    if (fall_observed_edge > request && fall_observed_edge - 1 < high) return fall_observed_edge - 1;
    return high;
  endfunction

  function automatic void drop_resolve(input longint latest);
    bit done_ok;
    bit skip_ok;
    int u;
    longint low;
    longint high;
    string outcome;
    if (!drop_in_flight) return;
    drop_in_flight = 1'b0;
    low = fall_bound_low(drop_request, drop_request);
    high = fall_bound_high(drop_request, latest);
    if (!drop_met_write_back) outcome = written_back[0] ? "after the write-back" : "before the write-back";
    else if (high < lms_write_edge()) outcome = "before the write-back";
    else if (low > lms_write_edge()) outcome = "after the write-back";
    else outcome = "around the write-back";
    $display("NOTE window of band %0d dropped at offsets %0d to %0d (LMS read at %0d, write-back at %0d): %s",
             window_band, low - window_start, high - window_start, lms_read_edge() - window_start,
             lms_write_edge() - window_start, outcome);
    if (drop_met_write_back) begin
      done_ok = fall_bound_high(drop_request, latest) >= lms_write_edge();
      skip_ok = fall_bound_low(drop_request, drop_request) <= lms_write_edge();
      if (done_ok && skip_ok) begin
        u = uncertain_new(window_band, window_state);
        for (int p = 0; p < 2; p++) uncertain_phase[u][p] = !write_back_decided[p];
        void'(uncertain_add_case(u, "written back before the drop", lms_result[0], lms_result[1],
                                 1'b0, 1'b0, 64'h0, 64'h0));
        void'(uncertain_add_case(u, "dropped before the write-back", tap_mem[window_band][0][window_state],
                                 tap_mem[window_band][1][window_state], 1'b0, 1'b0, 64'h0, 64'h0));
        if (uncertain_settled(u)) uncertain_commit(u);
        cal_status_count_unknown = 1'b1;
      end else if (done_ok) begin
        for (int p = 0; p < 2; p++)
          if (!write_back_decided[p])
            tap_set(window_band, p, window_state, lms_result[p], lms_write_edge(), lms_write_edge());
        windows_written++;
      end
    end
    cal_status_change();
    cal_status_dropped = 1'b1;
    cal_mode = CAL_IDLE;
  endfunction

  // Clocks from a request to the core's register update, for writes timed by write_at_edge. A tap
  // write then reaches its memory pins one clock after that update.
  int access_lead = -1;

  function automatic void tap_write_begin();
    logic [31:0] select;
    select = core_register[ADDR_TAP_SELECT[7:0]];
    tap_write_in_flight = 1'b1;
    tap_write_state = int'(select[6:0]);
    tap_write_phase = int'(select[8]);
    tap_write_band = int'(select[11:10]);
    tap_write_value = {core_register[ADDR_TAP_DATA_HIGH[7:0]], core_register[ADDR_TAP_DATA_LOW[7:0]]};
    tap_write_request = (access_lead >= 0) ? edge_count + access_lead + 1 : edge_count;
    tap_write_met_read = 1'b0;
    tap_write_met_write_back = 1'b0;
    tap_write_after_read = cal_mode == CAL_RUN && tap_write_band == window_band && tap_write_state == window_state &&
                       lms_read_done && !written_back[tap_write_phase] && !write_back_decided[tap_write_phase];
    if (tap_write_after_read) begin
      tap_write_original = tap_mem[tap_write_band][tap_write_phase][tap_write_state];
      tap_write_stepped = lms_entry(tap_write_value, tap_write_phase);
    end
  endfunction

  // Register-port tap write against the LMS read and write-back of the same entry
  function automatic void tap_write_end(input longint ack);
    longint r;
    longint w;
    bit case_a;
    bit case_b;
    bit case_c;
    int count;
    int u;
    int p;
    logic [63:0] lms_orig;
    tap_write_in_flight = 1'b0;
    p = tap_write_phase;
    if (!tap_write_met_read && !tap_write_met_write_back && !tap_write_after_read) begin
      tap_set(tap_write_band, p, tap_write_state, tap_write_value, tap_write_request, ack);
      return;
    end
    checks_event++;
    r = lms_read_edge();
    w = lms_write_edge();
    lms_orig = lms_result[p];
    if (access_lead >= 0) ack = tap_write_request;
    case_a = tap_write_met_read && tap_write_request <= r;
    case_b = (tap_write_met_read || tap_write_after_read) && tap_write_request < w && ack >= r;
    case_c = tap_write_met_write_back && ack >= w;
    count = int'(case_a) + int'(case_b) + int'(case_c);
    write_back_decided[p] = 1'b1;
    if (count == 1) begin
      if (case_a) begin
        lms_result[p] = tap_write_stepped;
        if (tap_write_met_write_back) begin
          tap_set(tap_write_band, p, tap_write_state, tap_write_stepped, w, w);
          written_back[p] = 1'b1;
          shadow_loaded[p] = 1'b1;
        end else begin
          write_back_decided[p] = 1'b0;
        end
      end else if (case_b) begin
        tap_set(tap_write_band, p, tap_write_state, tap_write_value, tap_write_request, ack);
        shadow_loaded[p] = 1'b0;
      end else begin
        tap_set(tap_write_band, p, tap_write_state, tap_write_value, tap_write_request, ack);
        written_back[p] = 1'b1;
        shadow_loaded[p] = 1'b1;
      end
      return;
    end
    u = uncertain_new(tap_write_band, tap_write_state);
    uncertain_phase[u][p] = 1'b1;
    if (case_a) uncertain_add_phase_case(u, "register write before the LMS read", p, tap_write_stepped, 1'b1,
                                         tap_write_stepped);
    if (case_b) uncertain_add_phase_case(u, "register write between the LMS read and write-back", p, tap_write_value,
                                         1'b0, 64'h0);
    if (case_c) uncertain_add_phase_case(u, "register write after the write-back", p, tap_write_value, 1'b1, lms_orig);
    window_uncertain = u;
    $display("NOTE register tap write met the LMS update of band %0d phase %0d state %0d (outcomes A%0d B%0d C%0d)",
             tap_write_band, p, tap_write_state, case_a, case_b, case_c);
  endfunction

  // When an entry of the running window settles, its shadow load follows from the chosen outcome
  function automatic void uncertain_settle_window(input int u, input int c);
    if (u != window_uncertain || cal_mode != CAL_RUN) return;
    for (int p = 0; p < 2; p++)
      if (uncertain_phase[u][p]) begin
        shadow_loaded[p] = uncertain_loads[u][c][p];
        if (uncertain_loads[u][c][p]) begin
          lms_result[p] = uncertain_active[u][c][p];
          written_back[p] = 1'b1;
        end
      end
    window_uncertain = -1;
  endfunction

  // ------------------------------------------------------------------
  // Register port host

  always @(posedge host_clock) begin
    if (host_edges_since_core_reset < 1000) host_edges_since_core_reset++;
    if (host_edges_since_cfg_reset < 1000) host_edges_since_cfg_reset++;
  end

  // Protocol of the port in every host clock
  always @(negedge host_clock) begin
    if (cfg_monitor_on && host_edges_since_cfg_reset >= 3) begin
      if (!cfg_rst_n && (cfg_ack || cfg_rdata != 32'h0))
        fail($sformatf("cfg_ack %0d, cfg_rdata %08h while the port is in reset (%0d cycles into it)", cfg_ack,
                       cfg_rdata, host_edges_since_cfg_reset));
      else if (cfg_ack && !host_busy) fail("cfg_ack high without a request");
      else if (cfg_rdata != 32'h0 && !(cfg_ack && host_read))
        fail($sformatf("cfg_rdata %08h outside the acknowledge of a read", cfg_rdata));
    end
  end

  // Waits run on delays rather than on events: every inlined event wait costs the scheduler
  // time in every time step, which made the runs several times slower.
  function automatic longint host_period_ps();
    return host_on_scan ? time_ps(SCAN_PERIOD) : time_ps(CFG_PERIOD);
  endfunction

  // On a falling edge or 1 ps after it, whether or not the clock source has run in this step
  function automatic bit on_host_fall();
    longint since;
    since = now_ps() - (host_on_scan ? scan_fall_ps : cfg_fall_ps);
    return since == 0 || since == 1 || since == host_period_ps() || since == host_period_ps() + 1;
  endfunction

  // The client side wakes 1 ps after a falling edge, when an access that ended on it has been
  // counted, so that the next request can still go out in that cycle.
  task automatic host_after_fall();
    longint next;
    next = (host_on_scan ? scan_fall_ps : cfg_fall_ps) + host_period_ps() + 1;
    while (next <= now_ps()) next += host_period_ps();
    #(real'(next - now_ps()) / 1000.0);
  endtask

  task automatic host_edge();
    longint next;
    next = (host_on_scan ? scan_fall_ps : cfg_fall_ps) + host_period_ps();
    while (next <= now_ps()) next += host_period_ps();
    #(real'(next - now_ps()) / 1000.0);
  endtask

  function automatic core_view_t core_reset_view();
    if (!core_rst_n && host_edges_since_core_reset >= 3) return VIEW_IN;
    if (core_rst_n && host_edges_since_core_reset >= 4) return VIEW_OUT;
    return VIEW_UNSURE;
  endfunction

  core_view_t access_reset_view = VIEW_OUT;
  bit expect_slow = 1'b0;
  bit trace_access = 1'b0;
  int access_after_cfg_reset = 100;

  // Host cycles for which cfg_req stays high after cfg_ack has risen
  int request_hold = 0;
  int held_cycles = 0;

  // The port lowers cfg_ack only after the request falls, and read data stays valid while cfg_ack is high
  task automatic hold_after_ack(input bit we, input logic [9:0] addr, input logic [31:0] rdata);
    string access;
    if (we) access = "the write to";
    else access = "the read of";
    for (int k = 1; k <= request_hold && !host_abort; k++) begin
      host_edge();
      held_cycles++;
      checks_access++;
      if (!cfg_ack) begin
        fail($sformatf("cfg_ack fell %0d cycles after %s %03h was acknowledged, with cfg_req still high", k,
                       access, addr));
        break;
      end
      if (cfg_rdata !== (we ? 32'h0 : rdata)) begin
        fail($sformatf("cfg_rdata %08h %0d cycles after %s %03h was acknowledged, expected %08h", cfg_rdata, k,
                       access, addr, we ? 32'h0 : rdata));
        break;
      end
    end
  endtask

  task automatic cfg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int limit;
    int waited;
    limit = (addr == ADDR_RATE) ? 400 : 40;
    rdata = 32'h0;
    if (!on_host_fall()) host_edge();
    waited = 0;
    while (cfg_ack) begin
      host_edge();
      waited++;
      if (waited > limit) begin
        fail("cfg_ack stays high with no request");
        break;
      end
    end
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = we ? wdata : $urandom;
    host_busy = 1'b1;
    host_read = !we;
    access_aborted = 1'b0;
    access_disturbed = 1'b0;
    access_request_edge = edge_count;
    access_request_time = $realtime;
    access_reset_view = core_reset_view();
    access_after_cfg_reset = cfg_rst_n ? host_edges_since_cfg_reset : 0;
    access_view = is_core_address(addr) ? access_reset_view : VIEW_OUT;
    access_begin(we, addr, wdata);
    access_cycles = 0;
    forever begin
      host_edge();
      access_cycles++;
      if (host_abort) begin
        access_aborted = 1'b1;
        break;
      end
      if (cfg_ack) break;
      if (access_cycles >= limit) begin
        fail($sformatf("no acknowledge within %0d cycles for %s of address %03h", limit,
                       we ? "a write" : "a read", addr));
        access_aborted = 1'b1;
        break;
      end
    end
    rdata = access_aborted ? 32'h0 : cfg_rdata;
    access_ack_edge = edge_count;
    access_ack_time = $realtime;
    if (trace_access)
      $display("ACCESS %0.1f ns edge %0d: %s %03h data %08h rdata %08h, %0d cycles%s", access_request_time,
               access_request_edge, we ? "write" : "read", addr, wdata, rdata, access_cycles,
               access_aborted ? ", aborted" : "");
    if (!access_aborted) access_end(we, addr, wdata, rdata);
    if (!access_aborted && request_hold > 0) hold_after_ack(we, addr, rdata);
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    while (cfg_ack && !host_abort) begin
      host_edge();
      waited++;
      if (waited > limit) begin
        fail("cfg_ack does not fall after the request is withdrawn");
        break;
      end
    end
    host_busy = 1'b0;
    host_read = 1'b0;
  endtask

  // Every access goes through one host process, so that its code stands once
  int host_ticket = 0;
  int host_served = 0;
  bit host_cmd_we = 1'b0;
  logic [9:0] host_cmd_addr = 10'h0;
  logic [31:0] host_cmd_data = 32'h0;
  logic [31:0] host_cmd_rdata = 32'h0;

  initial begin : host_server
    forever begin
      wait (host_ticket != host_served);
      cfg_access(host_cmd_we, host_cmd_addr, host_cmd_data, host_cmd_rdata);
      host_served++;
    end
  end

  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int ticket;
    while (host_served != host_ticket) host_after_fall();
    host_cmd_we = we;
    host_cmd_addr = addr;
    host_cmd_data = data;
    host_ticket++;
    ticket = host_ticket;
    while (host_served != ticket) host_after_fall();
    rdata = host_cmd_rdata;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_check(input logic [9:0] addr);
    logic [31:0] unused;
    reg_access(1'b0, addr, 32'h0, unused);
  endtask

  // ------------------------------------------------------------------
  // Effects of register writes on the core model

  bit control_reload = 1'b0;
  bit control_disable = 1'b0;
  bit control_cal_on = 1'b0;
  bit control_cal_off = 1'b0;
  bit state_write_reload = 1'b0;
  bit rate_in_flight = 1'b0;
  bit rate_core_in_reset = 1'b0;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  task automatic access_begin(input bit we, input logic [9:0] addr, input logic [31:0] wdata);
    if (!hooks_on || !we) return;
    if (addr == ADDR_RATE) begin
      rate_begin(wdata[0]);
      return;
    end
    if (!is_core_address(addr) || access_view != VIEW_OUT) return;
    case (addr)
      ADDR_CONTROL: control_begin(wdata[1:0]);
      ADDR_WINDOW, ADDR_ALIGN, ADDR_OUTPUT_SHIFT: settings_begin(addr, wdata);
      ADDR_CAL_STATE: cal_state_begin(int'(wdata[6:0]));
      ADDR_TAP_COMMAND: if (wdata[1:0] == 2'd2) tap_write_begin();
      default: ;
    endcase
  endtask

  task automatic access_end(input bit we, input logic [9:0] addr, input logic [31:0] wdata, input logic [31:0] rdata);
    bit core;
    core = is_core_address(addr);
    checks_access++;
    if (access_disturbed) return;
    if (expect_slow) return;
    if (!core && addr != ADDR_RATE && access_cycles > 2 && access_after_cfg_reset >= 4)
      fail($sformatf("port register %03h took %0d cycles, expected 2", addr, access_cycles));
    if (core && access_view == VIEW_IN && access_cycles > 3 && access_after_cfg_reset >= 4)
      fail($sformatf("core register %03h took %0d cycles while the core is in reset", addr, access_cycles));
    if (core && access_view == VIEW_OUT) begin
      if (access_cycles < core_cycles_min) core_cycles_min = access_cycles;
      if (access_cycles > core_cycles_max) core_cycles_max = access_cycles;
      if (access_cycles > 16) fail($sformatf("core register %03h took %0d cycles", addr, access_cycles));
    end
    if (!hooks_on) return;
    if (core && access_view == VIEW_IN) begin
      status_dropped = 1'b1;
      if (!we && auto_check) begin
        checks_register++;
        if (rdata != 32'h0) fail($sformatf("read of %03h returned %08h while the core is in reset", addr, rdata));
      end
      return;
    end
    if (core && access_view == VIEW_UNSURE) begin
      status_dropped_unknown = 1'b1;
      if (we) fail("bench: core write issued while the port may be seeing a core reset edge");
      return;
    end
    if (we) write_end(addr, wdata);
    else read_check(addr, rdata);
  endtask

  function automatic void write_end(input logic [9:0] addr, input logic [31:0] wdata);
    longint latest;
    latest = access_ack_edge - host_cycle_edges();
    if (is_core_address(addr)) core_register[addr[7:0]] = wdata & writable_mask(addr);
    case (addr)
      ADDR_STATUS: begin
        if (wdata[STATUS_CORE_RESET_SEEN]) begin
          status_seen = 1'b0;
          status_seen_unknown = !core_rst_n;
        end
        if (wdata[STATUS_ACCESS_DROPPED]) begin
          status_dropped = 1'b0;
          status_dropped_unknown = 1'b0;
        end
      end
      ADDR_RATE: rate_end(wdata[0], latest);
      ADDR_CONTROL: control_end(latest);
      ADDR_WINDOW, ADDR_ALIGN, ADDR_OUTPUT_SHIFT: settings_end(latest);
      ADDR_CAL_STATE: cal_state_end(latest);
      ADDR_TAP_DATA_LOW, ADDR_TAP_DATA_HIGH: begin
        tap_data_count = 1;
        tap_data_value[0] = {core_register[ADDR_TAP_DATA_HIGH[7:0]], core_register[ADDR_TAP_DATA_LOW[7:0]]};
        tap_data_slot[0] = -1;
        tap_data_case[0] = -1;
      end
      ADDR_TAP_COMMAND: begin
        if (wdata[1:0] == 2'd1) tap_read_end();
        else if (wdata[1:0] == 2'd2) tap_write_end(access_ack_edge);
      end
      default: ;
    endcase
  endfunction

  function automatic void tap_read_end();
    logic [31:0] select;
    select = core_register[ADDR_TAP_SELECT[7:0]];
    tap_read_candidates(int'(select[11:10]), int'(select[8]), int'(select[6:0]), access_request_edge, access_ack_edge);
    core_register[ADDR_TAP_DATA_LOW[7:0]] = tap_data_value[0][31:0];
    core_register[ADDR_TAP_DATA_HIGH[7:0]] = tap_data_value[0][63:32];
  endfunction

  function automatic void tap_data_check(input int half, input logic [31:0] rdata);
    int kept;
    kept = 0;
    checks_tap_entry += half;
    for (int i = 0; i < tap_data_count; i++) begin
      if (tap_data_value[i][32*half +: 32] == rdata) begin
        tap_data_value[kept] = tap_data_value[i];
        tap_data_slot[kept] = tap_data_slot[i];
        tap_data_case[kept] = tap_data_case[i];
        kept++;
      end else if (tap_data_slot[i] >= 0) begin
        uncertain_eliminate(tap_data_slot[i], tap_data_case[i]);
      end
    end
    if (kept == 0) begin
      fail($sformatf("TAP_DATA_%s %08h, expected %08h", half ? "HIGH" : "LOW", rdata,
                     tap_data_value[0][32*half +: 32]));
      tap_data_value[0][32*half +: 32] = rdata;
      kept = 1;
    end
    tap_data_count = kept;
    core_register[ADDR_TAP_DATA_LOW[7:0]] = tap_data_value[0][31:0];
    core_register[ADDR_TAP_DATA_HIGH[7:0]] = tap_data_value[0][63:32];
  endfunction

  function automatic bit cal_status_matches(input logic [31:0] value, input int band, input bit dropped,
      input int count);
    return value[1:0] == 2'(band) && value[2] == dropped && value[15:3] == 13'h0 &&
           (cal_status_count_unknown || value[31:16] == 16'(count));
  endfunction

  bit cal_status_unknown = 1'b0;

  function automatic void cal_status_check(input logic [31:0] rdata);
    bit ok;
    if (cal_status_unknown) return;
    ok = cal_status_matches(rdata, cal_status_band, cal_status_dropped, windows_written) ||
         cal_status_matches(rdata, cal_status_band, cal_status_dropped, windows_completed);
    if (!ok && cal_status_change_edge >= access_request_edge - 2)
      ok = cal_status_matches(rdata, cal_status_previous_band, cal_status_previous_dropped,
                              previous_windows_written) ||
           cal_status_matches(rdata, cal_status_previous_band, cal_status_previous_dropped,
                              previous_windows_completed);
    if (!ok)
      fail($sformatf("CAL_STATUS %08h, expected band %0d, dropped %0d, count %0d or %0d", rdata, cal_status_band,
                     cal_status_dropped, windows_written, windows_completed));
  endfunction

  function automatic void read_check(input logic [9:0] addr, input logic [31:0] rdata);
    logic [31:0] expected;
    if (!auto_check) return;
    checks_register++;
    case (addr)
      ADDR_ID: expected = ID_VALUE;
      ADDR_STATUS: begin
        expected = 32'h0;
        expected[STATUS_CORE_RESET_SEEN] = status_seen;
        expected[STATUS_ACCESS_DROPPED] = status_dropped;
        expected[STATUS_CORE_IN_RESET] = (access_reset_view == VIEW_IN);
        if (status_seen_unknown || access_reset_view == VIEW_UNSURE) begin
          expected[STATUS_CORE_RESET_SEEN] = rdata[STATUS_CORE_RESET_SEEN];
          status_seen = rdata[STATUS_CORE_RESET_SEEN];
        end
        if (status_dropped_unknown) begin
          expected[STATUS_ACCESS_DROPPED] = rdata[STATUS_ACCESS_DROPPED];
          status_dropped = rdata[STATUS_ACCESS_DROPPED];
        end
        if (access_reset_view == VIEW_UNSURE) expected[STATUS_CORE_IN_RESET] = rdata[STATUS_CORE_IN_RESET];
      end
      ADDR_RATE: expected = {22'h0, active_bits, 7'h0, rate_select};
      ADDR_CAL_STATUS: begin
        cal_status_check(rdata);
        return;
      end
      ADDR_TAP_DATA_LOW: begin
        tap_data_check(0, rdata);
        return;
      end
      ADDR_TAP_DATA_HIGH: begin
        tap_data_check(1, rdata);
        return;
      end
      default: expected = is_core_address(addr) ? (core_register[addr[7:0]] & writable_mask(addr)) : 32'h0;
    endcase
    if (rdata !== expected) fail($sformatf("register %03h reads %08h, expected %08h", addr, rdata, expected));
  endfunction

  // ------------------------------------------------------------------
  // Stream and calibration side of register writes

  bit reload_from_enable = 1'b0;

  // A test that knows when the stream stops and starts can follow windows on a stopped stream
  bit follow_quiet_calibration = 1'b0;
  bit stream_off_in_window = 1'b0;

  function automatic void start_reload(input int state);
    reload_request_edge = edge_count;
    reload_from_enable = 1'b0;
    reload_bounded = 1'b0;
    reload_state = state;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) begin
        if (!tap_known[b][p][state] && uncertain_find(b, state) < 0)
          fail($sformatf("bench: reload of state %0d, whose band %0d phase %0d entry the bench never loaded",
                         state, b, p));
        for (int t = 0; t < 4; t++) reload_taps[b][p][t] = entry_tap_used(tap_mem[b][p][state], t);
      end
    case (tvalid_state)
      STREAM_ON, STREAM_GAP: begin
        tvalid_state = STREAM_FALL;
        fall_next = STREAM_RELOAD;
        fall_deadline = NEVER;
      end
      STREAM_FALL: fall_next = STREAM_RELOAD;
      default: tvalid_state = STREAM_RELOAD;
    endcase
  endfunction

  function automatic void control_begin(input logic [1:0] value);
    logic [1:0] old;
    old = core_register[ADDR_CONTROL[7:0]][1:0];
    control_reload = value[0] && !old[0];
    control_disable = !value[0] && old[0];
    control_cal_on = value[1] && !old[1];
    control_cal_off = !value[1] && old[1];
    if (control_reload) start_reload(int'(core_register[ADDR_CAL_STATE[7:0]][6:0]));
    if (control_disable) begin
      if (tvalid_state == STREAM_RELOAD || tvalid_state == STREAM_OFF) tvalid_state = STREAM_OFF;
      else begin
        tvalid_state = STREAM_FALL;
        fall_next = STREAM_OFF;
        fall_deadline = NEVER;
      end
      // Once the correlated blocks and their outputs are in the snapshots, the stream can stop until
      // the window ends without changing the update
      if (cal_mode == CAL_RUN && !control_cal_off) begin
        if (edge_count >= window_start + longint'(BLOCK_CLOCKS) * window_blocks + 16) stream_off_in_window = 1'b1;
        else cal_mode = CAL_LOST;
      end
    end
    if (control_reload) begin
      reload_from_enable = 1'b1;
      stream_off_in_window = 1'b0;
    end
    if (control_cal_off) drop_begin();
    if (control_cal_on && !value[0] && !follow_quiet_calibration) begin
      // Windows run on a disabled stream, where every output is zero and no tap moves
      control_cal_on = 1'b0;
      cal_mode = CAL_LOST;
      cal_status_unknown = 1'b1;
    end
    if (control_cal_on) begin
      if (cal_start_pending) fail("bench: calibration enabled again before its start was resolved");
      cal_start_pending = 1'b1;
      cal_start_request = edge_count;
      cal_start_latest_known = 1'b0;
      cal_start_linked = control_reload;
      cal_start_band = 0;
    end
  endfunction

  function automatic void control_end(input longint latest);
    if (control_reload) begin
      reload_bound(latest);
      if (tvalid_state == STREAM_FALL && fall_next == STREAM_RELOAD) fall_deadline = latest + LATENCY + 2;
    end
    if (control_disable && tvalid_state == STREAM_FALL) fall_deadline = latest + LATENCY + 2;
    if (control_cal_off) drop_resolve(latest);
    if (control_cal_on) begin
      cal_start_latest = latest;
      cal_start_latest_known = 1'b1;
      cal_try_start();
    end
  endfunction

  function automatic void settings_begin(input logic [9:0] addr, input logic [31:0] value);
    gap_window = window_in_use;
    gap_align = align_in_use;
    gap_shift = shift_in_use;
    case (addr)
      ADDR_WINDOW: gap_window = int'(value[1:0]);
      ADDR_ALIGN: gap_align = value[7:0];
      default: gap_shift = int'(value[3:0]);
    endcase
    if (tvalid_state == STREAM_ON) begin
      tvalid_state = STREAM_GAP;
      gap_open = 1'b0;
      gap_request_edge = edge_count;
      gap_deadline = NEVER;
    end else if (tvalid_state != STREAM_OFF) begin
      fail("bench: settings written while the stream changes state");
    end
  endfunction

  function automatic void settings_end(input longint latest);
    if (tvalid_state == STREAM_GAP && !gap_open) gap_deadline = latest + 4;
    else if (tvalid_state == STREAM_OFF) begin
      window_in_use = gap_window;
      align_in_use = gap_align;
      shift_in_use = gap_shift;
    end
  endfunction

  function automatic void cal_state_begin(input int state);
    state_write_reload = core_register[ADDR_CONTROL[7:0]][0];
    if (state_write_reload) start_reload(state);
    if (cal_mode == CAL_RUN) begin
      if (cal_start_pending) fail("bench: state written before the calibration start was resolved");
      drop_begin();
      cal_start_pending = 1'b1;
      cal_start_request = edge_count;
      cal_start_latest_known = 1'b0;
      cal_start_linked = state_write_reload;
      cal_start_band = window_band;
    end
  endfunction

  function automatic void cal_state_end(input longint latest);
    if (state_write_reload) begin
      reload_bound(latest);
      if (tvalid_state == STREAM_FALL && fall_next == STREAM_RELOAD) fall_deadline = latest + LATENCY + 2;
    end
    drop_resolve(latest);
    if (cal_start_pending) begin
      cal_start_latest = latest;
      cal_start_latest_known = 1'b1;
      cal_try_start();
    end
  endfunction

  function automatic void rate_begin(input bit select);
    rate_in_flight = 1'b1;
    rate_core_in_reset = !core_rst_n;
    if (rate_core_in_reset) return;
    case (tvalid_state)
      STREAM_ON, STREAM_GAP, STREAM_FALL: begin
        tvalid_state = STREAM_FALL;
        fall_next = STREAM_OFF;
        fall_deadline = NEVER;
      end
      default: tvalid_state = STREAM_OFF;
    endcase
    if (cal_mode == CAL_RUN) drop_begin();
    if (cal_start_pending) fail("bench: rate switch before the calibration start was resolved");
  endfunction

  function automatic void rate_end(input bit select, input longint latest);
    rate_in_flight = 0;
    rate_select = select;
    active_bits = select ? 2'b10 : 2'b01;
    core_clock = select ? CORE_B : CORE_A;
    phy_clock = core_clock;
    phase_state = PHASE_UNKNOWN;
    if (rate_core_in_reset) return;
    if (tvalid_state != STREAM_OFF) tvalid_state = STREAM_OFF;
    drop_resolve(latest);
    core_register[ADDR_CONTROL[7:0]][0] = 1'b0;
    if (core_register[ADDR_CONTROL[7:0]][1]) begin
      // Calibration resumes with band 0 at the restarted block counter, which the bench cannot see
      cal_mode = CAL_LOST;
      cal_status_change();
      cal_status_band = 0;
      cal_status_count_unknown = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Resets

  function automatic void core_registers_reset();
    for (int a = 0; a < 256; a++) core_register[a] = core_reset_value(10'(a));
    cal_status_band = 0;
    cal_status_dropped = 1'b0;
    windows_written = 0;
    windows_completed = 0;
    cal_status_count_unknown = 1'b0;
    cal_status_unknown = 1'b0;
    cal_status_change_edge = -100000;
    tap_data_count = 1;
    tap_data_value[0] = 64'h0;
    tap_data_slot[0] = -1;
    tap_data_case[0] = -1;
  endfunction

  task automatic core_reset_assert();
    if (host_busy) access_disturbed = 1'b1;
    core_rst_n = 1'b0;
    host_edges_since_core_reset = 0;
    core_reset_edge = edge_count;
    if (tvalid_checking) begin
      if (tvalid_state == STREAM_OFF || tvalid_state == STREAM_RELOAD) tvalid_state = STREAM_OFF;
      else begin
        tvalid_state = STREAM_FALL;
        fall_next = STREAM_OFF;
        fall_deadline = edge_count + 2;
      end
    end
    if (cal_mode == CAL_RUN) begin
      drop_begin();
      drop_resolve(edge_count + 3);
    end
    cal_mode = CAL_IDLE;
    cal_start_pending = 1'b0;
    stream_off_in_window = 1'b0;
    gap_open = 1'b0;
    hypothesis_on = 1'b0;
    core_registers_reset();
    status_seen = 1'b1;
    status_seen_unknown = 1'b0;
    phase_state = PHASE_UNKNOWN;
  endtask

  task automatic core_reset_release();
    if (host_busy) access_disturbed = 1'b1;
    core_rst_n = 1'b1;
    host_edges_since_core_reset = 0;
    phase_state = PHASE_ESTIMATED;
    phase_base = edge_count + 2;
    window_in_use = 0;
    align_in_use = 8'h0;
    shift_in_use = 0;
  endtask

  task automatic cfg_reset_assert();
    if (host_busy) begin
      access_disturbed = 1'b1;
      host_abort = 1'b1;
    end
    cfg_rst_n = 1'b0;
    host_edges_since_cfg_reset = 0;
    status_seen = 1'b0;
    status_seen_unknown = !core_rst_n;
    status_dropped = 1'b0;
    status_dropped_unknown = 1'b0;
  endtask

  task automatic cfg_reset_release();
    cfg_rst_n = 1'b1;
    host_edges_since_cfg_reset = 0;
    host_abort = 1'b0;
  endtask

  // Both resets together also return the rate select to clk_a
  task automatic both_reset_assert();
    core_reset_assert();
    cfg_reset_assert();
    rate_select = 1'b0;
    active_bits = 2'b01;
    status_seen_unknown = 1'b1;
  endtask

  task automatic both_reset_release();
    core_clock = CORE_A;
    phy_clock = CORE_A;
    core_reset_release();
    cfg_reset_release();
  endtask

  // Reset held for exactly the minimum length of 8 cfg_clk periods
  task automatic core_reset_pulse();
    core_reset_assert();
    #(8 * CFG_PERIOD);
    core_reset_release();
  endtask

  task automatic cfg_reset_pulse();
    cfg_reset_assert();
    #(8 * CFG_PERIOD);
    cfg_reset_release();
  endtask

  task automatic both_reset_pulse();
    both_reset_assert();
    #(8 * CFG_PERIOD);
    both_reset_release();
  endtask

  // ------------------------------------------------------------------
  // Test steps

  task automatic wait_until_edge(input longint target);
    while (edge_count < target) #(core_period() * (target - edge_count) - 0.1);
  endtask

  task automatic wait_edges(input int count);
    wait_until_edge(edge_count + count);
  endtask

  task automatic wait_block_offset(input int offset);
    longint target;
    if (phase_state == PHASE_UNKNOWN) fail("bench: waiting for a block offset with an unknown block phase");
    target = edge_count + 1 + positive_mod(offset - block_address(edge_count + 1), BLOCK_CLOCKS);
    wait_until_edge(target);
  endtask

  task automatic wait_stream_on();
    longint start;
    start = edge_count;
    while (tvalid_state != STREAM_ON && edge_count - start < 1500) #(core_period());
    if (tvalid_state != STREAM_ON) fail("TVALID did not rise after the stream was enabled");
  endtask

  task automatic host_cycles(input int count);
    repeat (count) host_edge();
  endtask

  // A reset edge placed in cycle k of an access that starts at this falling edge. It comes 1 ps
  // after the edge, so that in cycle 0 the request is already up when the reset arrives.
  task automatic reset_edge_in_cycle(input int k);
    host_cycles(k);
    #0.001;
  endtask

  task automatic power_up();
    // Both resets are low from time zero. A second test in the same run asserts them again.
    if (core_rst_n || cfg_rst_n) both_reset_assert();
    host_cycles(10);
    both_reset_release();
    tvalid_checking = 1'b1;
    cfg_monitor_on = 1'b1;
    status_seen_unknown = 1'b1;
    status_dropped = 1'b0;
    status_dropped_unknown = 1'b0;
    host_cycles(5);
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, 32'h3);
    reg_check(ADDR_STATUS);
  endtask

  task automatic tap_write_entry(input int band, input int phase, input int state, input logic [63:0] value);
    reg_write(ADDR_TAP_SELECT, tap_select_word(band, phase, state));
    reg_write(ADDR_TAP_DATA_LOW, value[31:0]);
    reg_write(ADDR_TAP_DATA_HIGH, value[63:32]);
    reg_write(ADDR_TAP_COMMAND, 32'h2);
  endtask

  task automatic tap_check_entry(input int band, input int phase, input int state);
    reg_write(ADDR_TAP_SELECT, tap_select_word(band, phase, state));
    reg_write(ADDR_TAP_COMMAND, 32'h1);
    reg_check(ADDR_TAP_DATA_LOW);
    reg_check(ADDR_TAP_DATA_HIGH);
  endtask

  task automatic load_state(input int state);
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) tap_write_entry(b, p, state, random_entry());
  endtask

  task automatic configure(input int window, input logic [7:0] align, input int shift);
    reg_write(ADDR_WINDOW, window);
    reg_write(ADDR_ALIGN, {24'h0, align});
    reg_write(ADDR_OUTPUT_SHIFT, shift);
  endtask

  task automatic calibration_settings(input int state, input int blocks, input int step, input logic [31:0] threshold,
      input logic [3:0] shift_select);
    reg_write(ADDR_CAL_STATE, state);
    reg_write(ADDR_CAL_BLOCKS, blocks);
    reg_write(ADDR_CAL_STEP, step);
    reg_write(ADDR_CAL_THRESHOLD, threshold);
    reg_write(ADDR_CAL_SHIFT, {28'h0, shift_select});
  endtask

  task automatic enable_stream(input bit calibration);
    reg_write(ADDR_CONTROL, {30'h0, calibration, 1'b1});
    wait_stream_on();
  endtask

  task automatic read_all_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_RATE);
    for (int a = 'h010; a <= 'h023; a++) reg_check(10'(a));
  endtask

  task automatic measure_latency(output int latency);
    logic [47:0] words [4][3];
    logic [31:0] first;
    logic [31:0] second;
    band_pattern_t saved [4];
    int tries;
    for (int b = 0; b < 4; b++) begin
      saved[b] = band_pattern[b];
      band_pattern[b] = BAND_ZERO;
    end
    wait_edges(12);

    // Pick an impulse whose first output is not rounded away
    tries = 0;
    do begin
      for (int b = 0; b < 4; b++) begin
        impulse_word[b] = random_word();
        words[b][0] = impulse_word[b];
        words[b][1] = 48'h0;
        words[b][2] = 48'h0;
      end
      first = output_from(words, active_taps, window_in_use, align_in_use, shift_in_use);
      for (int b = 0; b < 4; b++) begin
        words[b][0] = 48'h0;
        words[b][1] = impulse_word[b];
      end
      second = output_from(words, active_taps, window_in_use, align_in_use, shift_in_use);
      tries++;
    end while (first == 32'h0 && second == 32'h0 && tries < 20);

    probe_capture_edge = -1;
    probe_result = -1;
    probe_armed = 1'b1;
    impulse_request = 1'b1;
    wait_edges(24);
    probe_armed = 1'b0;
    for (int b = 0; b < 4; b++) band_pattern[b] = saved[b];
    latency = probe_result;
    checks_event++;
    if (latency < 0) fail("latency probe: no output used the impulse word");
  endtask

  task automatic finish_test();
    for (int u = 0; u < UNCERTAIN_SLOTS; u++)
      if (uncertain_live[u] && !uncertain_settled(u))
        fail($sformatf("tap entry band %0d state %0d was never read back to settle its outcome", uncertain_band[u],
                       uncertain_state[u]));
    $display("CHECKS %s: %0d TVALID, %0d TDATA, %0d register-port accesses, %0d register values, %0d tap entries, ",
             test_name, checks_tvalid, checks_tdata, checks_access, checks_register, checks_tap_entry,
             $sformatf("%0d events", checks_event));
    $display("NOTE core-register accesses took %0d to %0d cfg cycles; %0d reloads, %0d calibration windows, ",
             core_cycles_min, core_cycles_max, reload_count, windows_started,
             $sformatf("%0d uncertain outcomes settled, %0d settings gaps", uncertain_settled_count, gap_seen));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Run: workload

  task automatic test_workload();
    int latency;
    longint start;
    longint samples_per_kclk;
    watchdog_ns = $realtime + 60000.0;
    $display("TEST workload: full span, calibration on, w = 0, every alignment 3. Every TVALID and ",
             "TDATA against the model, the write-back of two windows, CAL_STATUS and the tap entries ",
             "read back; throughput, tap refresh and latency.");
    power_up();
    clear_status();
    load_state(5);

    // A tap at each end of the range, so that the step saturates
    tap_write_entry(0, 0, 5, {16'h1234, 16'h8009, 16'h7FF0, 16'h0155});
    configure(0, 8'hFF, 9);
    calibration_settings(5, 15, 48, 32'h0, 4'b1010);
    enable_stream(1'b0);
    measure_latency(latency);
    $display("FIGURE latency_clocks %0d", latency);

    wait_edges(64);
    wait_block_offset(4);
    reg_write(ADDR_CONTROL, 32'h3);
    expect_true(cal_mode == CAL_RUN, "calibration window did not start");
    start = window_start;

    wait_until_edge(start + LATENCY);
    throughput_clocks = 0;
    throughput_valid = 0;
    throughput_window_on = 1'b1;
    wait_until_edge(start + 2 * WINDOW_CLOCKS + LATENCY);
    throughput_window_on = 1'b0;
    samples_per_kclk = (throughput_valid * 2 * 1000) / ((throughput_clocks > 0) ? throughput_clocks : 1);
    $display("FIGURE output_samples_per_kclk %0d", samples_per_kclk);

    wait_until_edge(start + 2 * WINDOW_CLOCKS + 4);
    reg_check(ADDR_CAL_STATUS);
    wait_until_edge(start + 2 * WINDOW_CLOCKS + 40);
    if (swap_seen_count >= 2) $display("FIGURE tap_refresh_cycles %0d", swap_seen[1] - swap_seen[0]);
    else fail("fewer than two tap swaps seen in the stream");

    for (int b = 0; b < 2; b++)
      for (int p = 0; p < 2; p++) tap_check_entry(b, p, 5);
    read_all_registers();
    wait_edges(100);
  endtask

  // ------------------------------------------------------------------
  // Run: alternate rate

  task automatic test_alt_rate();
    int latency;
    longint window_end;
    watchdog_ns = $realtime + 60000.0;
    $display("TEST alt_rate: switch to clk_b by the RATE sequence mid-stream, re-enable, stream with ",
             "calibration and a tap swap, then a cfg reset alone mid-stream. Every TVALID and TDATA; ",
             "latency at w = 0, d = 3.");
    power_up();
    clear_status();
    load_state(9);
    configure(0, 8'hFF, 9);
    calibration_settings(9, 1, 32, 32'h0, 4'b0101);
    enable_stream(1'b0);
    wait_edges(300);

    reg_write(ADDR_RATE, 32'h1);
    reg_check(ADDR_RATE);
    reg_check(ADDR_CONTROL);
    wait_edges(200);
    enable_stream(1'b0);
    measure_latency(latency);
    $display("FIGURE latency_clocks %0d", latency);

    wait_edges(100);
    wait_block_offset(4);
    reg_write(ADDR_CONTROL, 32'h3);
    expect_true(cal_mode == CAL_RUN, "calibration window did not start");
    wait_until_edge(window_start + 4);
    reg_check(ADDR_CAL_STATUS);
    window_end = window_start + WINDOW_CLOCKS;
    wait_until_edge(window_end - 600);

    // Register-port reset alone mid-stream on clk_b
    cfg_reset_pulse();
    reg_check(ADDR_RATE);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CAL_THRESHOLD);
    wait_until_edge(window_end + 40);
    expect_true(swap_seen_count >= 1, "no tap swap seen on clk_b");
    tap_check_entry(0, 0, 9);
    tap_check_entry(0, 1, 9);
    wait_edges(200);
  endtask

  // ------------------------------------------------------------------
  // Run: calibration through all four bands

  task automatic test_calibration();
    int blocks [4] = '{0, 2, 3, 15};
    logic [31:0] thresholds [4] = '{32'h0, 32'h0, 32'h0, 32'h0280_0000};
    band_pattern_t patterns [4] = '{BAND_RANDOM, BAND_EDGES, BAND_NEGATIVE, BAND_RANDOM};
    longint next_start;
    int band;
    longint predicted;
    longint magnitude;
    logic [31:0] threshold;
    watchdog_ns = $realtime + 100000.0;
    $display("TEST calibration: one window per band with 1, 2, 3 and 14 blocks, band data at the block",
             " edges, full-scale negative samples with the quarter-rate shift, and a threshold, then eight ",
             "windows of repeating band data with the threshold on either side of C(1,0). Every ",
             "correlation's effect (written-back entries and the taps after each swap) against the ",
             "model.");
    power_up();
    clear_status();
    load_state(3);
    configure(1, align_packed(0, 1, 2, 3), 9);
    calibration_settings(3, blocks[0], 32, thresholds[0], 4'b0010);
    band_pattern[0] = patterns[0];

    wait_block_offset(8);
    enable_stream(1'b1);
    expect_true(cal_mode == CAL_RUN, "calibration window did not start");
    for (int k = 0; k < 4; k++) begin
      band = window_band;
      wait_until_edge(lms_write_edge() + 30);
      if (k == 3)
        for (int b = 0; b < 4; b++) begin
          for (int a = 0; a < 256; a++) periodic_word[b][a] = random_word();
          band_pattern[b] = BAND_PERIODIC;
        end
      tap_check_entry(band, 0, 3);
      tap_check_entry(band, 1, 3);
      next_start = window_start + WINDOW_CLOCKS;
      if (k < 3) begin
        reg_write(ADDR_CAL_BLOCKS, blocks[k + 1]);
        reg_write(ADDR_CAL_THRESHOLD, thresholds[k + 1]);
        if (k == 1) reg_write(ADDR_CAL_SHIFT, 32'b0110);
        band_pattern[band] = BAND_RANDOM;
        band_pattern[(band + 1) % 4] = patterns[k + 1];
      end
      wait_until_edge(next_start + 4);
      reg_check(ADDR_CAL_STATUS);
    end
    wait_until_edge(next_start + 40);
    expect_true(swap_seen_count >= 3, "fewer than three tap swaps seen");

    // Threshold on the edge of C(1,0). Every band's tap steps in one window and is held in its next,
    // so that a change of C(1,0) by 256 or more in either direction changes a written-back tap.
    for (int k = 0; k < 8; k++) begin
      if (edge_count > window_start + 8 * BLOCK_CLOCKS) wait_until_edge(window_start + WINDOW_CLOCKS + 1);
      band = window_band;
      wait_until_edge(window_start + BLOCK_CLOCKS + 64);
      expect_true(correlation_next > window_start + BLOCK_CLOCKS, "bench: first block not correlated yet");
      predicted = longint'(window_blocks) * longint'(first_block_correlation[1][0]);
      magnitude = (predicted < 0) ? -predicted : predicted;
      threshold = 32'(magnitude >> 8) + 32'(k / 4);
      reg_write(ADDR_CAL_THRESHOLD, threshold);
      wait_until_edge(lms_write_edge() + 30);
      $display("NOTE band %0d: C(1,0) %0d against 256 x %0d", band, correlation[1][0], threshold);
      expect_true(longint'(correlation[1][0]) == predicted,
                  "bench: the periodic band data did not repeat the correlation of the first block");
      tap_check_entry(band, 0, 3);
      tap_check_entry(band, 1, 3);
    end
    wait_until_edge(window_start + 40);
  endtask

  // ------------------------------------------------------------------
  // Run: meetings with the LMS unit

  task automatic fire_at(input longint target, input logic [9:0] addr, input logic [31:0] data);
    if (target <= edge_count) fail("bench: a timed access was scheduled in the past");
    wait_until_edge(target);
    reg_write(addr, data);
  endtask

  task automatic test_cal_meetings();
    int lead;
    int targets [16] = '{100, 300, 516, 518, 520, 522, 524, 526, 528, 530, 532, 534, 536, 560, 700, 3500};
    int deltas [10] = '{-40, -12, -10, -8, -6, -4, -2, 0, 2, 40};
    int state;
    int band;
    int phase;
    longint next_start;
    watchdog_ns = $realtime + 250000.0;
    $display("TEST cal_meetings: CAL_STATE written across every phase of an update window, tap writes ",
             "and reads meeting the LMS read and write-back, a write to another entry, and CAL_ENABLE ",
             "cleared mid-window. Tap memory and the taps in use checked against the model.");
    power_up();
    clear_status();
    load_state(20);
    load_state(21);
    configure(0, align_packed(1, 1, 1, 1), 9);
    calibration_settings(20, 1, 64, 32'h0, 4'b0000);
    wait_block_offset(8);
    enable_stream(1'b1);
    expect_true(cal_mode == CAL_RUN, "calibration window did not start");

    // State writes landing in every phase of a window of band 0
    lead = 45;
    for (int i = 0; i < 16; i++) begin
      state = (window_state == 20) ? 21 : 20;
      fire_at(window_start + targets[i] - lead, ADDR_CAL_STATE, state);
      if (fall_observed_edge > access_request_edge + 4)
        lead = int'(fall_observed_edge - access_request_edge) - LATENCY;
      wait_stream_on();
      if (i < 15 && targets[i + 1] > 400) begin
        wait_until_edge(window_start + 4);
        reg_check(ADDR_CAL_STATUS);
      end
    end
    $display("NOTE state writes took effect about %0d clocks after the request", lead);

    // CAL_ENABLE cleared before the LMS read: no write-back, no swap, no reload
    fire_at(window_start + 300 - lead, ADDR_CONTROL, 32'h1);
    next_start = window_start + WINDOW_CLOCKS;
    wait_until_edge(next_start + 40);
    reg_check(ADDR_CAL_STATUS);
    wait_block_offset(8);
    reg_write(ADDR_CONTROL, 32'h3);
    expect_true(cal_mode == CAL_RUN, "calibration did not restart");

    // Register tap write against the LMS update of the same entry
    for (int j = 0; j < 10; j++) begin
      band = (window_band + 1) % 4;
      phase = j % 2;
      state = int'(core_register[ADDR_CAL_STATE[7:0]][6:0]);
      reg_write(ADDR_TAP_SELECT, tap_select_word(band, phase, state));
      reg_write(ADDR_TAP_DATA_LOW, $urandom);
      reg_write(ADDR_TAP_DATA_HIGH, $urandom);
      next_start = window_start + WINDOW_CLOCKS;
      fire_at(next_start + BLOCK_CLOCKS * 2 + 16 + deltas[j] - lead, ADDR_TAP_COMMAND, 32'h2);
      wait_until_edge(next_start + WINDOW_CLOCKS + 40);
      tap_check_entry(band, phase, state);
      tap_check_entry(band, 1 - phase, state);
    end

    // Register tap write to another entry of the band under update
    band = (window_band + 1) % 4;
    state = int'(core_register[ADDR_CAL_STATE[7:0]][6:0]);
    reg_write(ADDR_TAP_SELECT, tap_select_word(band, 0, 22));
    reg_write(ADDR_TAP_DATA_LOW, $urandom);
    reg_write(ADDR_TAP_DATA_HIGH, $urandom);
    next_start = window_start + WINDOW_CLOCKS;
    fire_at(next_start + BLOCK_CLOCKS * 2 + 24 - lead, ADDR_TAP_COMMAND, 32'h2);
    wait_until_edge(next_start + BLOCK_CLOCKS * 3);
    tap_check_entry(band, 0, 22);
    tap_check_entry(band, 0, state);

    // Register tap read against the write-back of the same entry
    band = (window_band + 1) % 4;
    reg_write(ADDR_TAP_SELECT, tap_select_word(band, 1, state));
    next_start = window_start + WINDOW_CLOCKS;
    fire_at(next_start + BLOCK_CLOCKS * 2 + 24 - lead, ADDR_TAP_COMMAND, 32'h1);
    reg_check(ADDR_TAP_DATA_LOW);
    reg_check(ADDR_TAP_DATA_HIGH);
    tap_check_entry(band, 1, state);

    // Register tap read timed for the reload that a state write requests
    state = (int'(core_register[ADDR_CAL_STATE[7:0]][6:0]) == 20) ? 21 : 20;
    reg_write(ADDR_TAP_SELECT, tap_select_word(2, 0, state));
    wait_block_offset(20);
    reg_write(ADDR_CAL_STATE, state);
    fire_at(boundary_at_or_after(edge_count) - 4 - lead, ADDR_TAP_COMMAND, 32'h1);
    reg_check(ADDR_TAP_DATA_LOW);
    reg_check(ADDR_TAP_DATA_HIGH);
    wait_stream_on();

    // Settle the entries of band 0 that the state writes left open
    for (int s = 20; s <= 21; s++)
      for (int p = 0; p < 2; p++) tap_check_entry(0, p, s);
  endtask

  // ------------------------------------------------------------------
  // Run: calibration holds a designed tap set

  // Upper 12 bits of each tap, band by phase by tap. Phase 1 is phase 0 reversed, as for the
  // two polyphase components of a linear-phase filter.
  function automatic logic [63:0] designed_entry(input int band, input int phase);
    int taps [4][4] = '{'{-180, 1392, 410, -150}, '{260, -1104, 520, -210}, '{-230, 688, 330, -120},
                        '{170, -540, 260, -150}};
    logic [63:0] entry;
    int h;
    for (int t = 0; t < 4; t++) begin
      h = (phase == 0) ? taps[band][t] : taps[band][3 - t];
      entry[16*t +: 16] = 16'(h * 16);
    end
    return entry;
  endfunction

  task automatic test_calibration_hold();
    int state;
    bit disabled;
    longint start;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] loaded;
    logic [63:0] entry;
    int move;
    int moved [4][2];
    int moved_total;
    int largest;
    string largest_text;
    string counts;
    string mode;
    state = 5;
    disabled = $test$plusargs("calibration_hold_disabled");
    mode = disabled ? "calibration disabled" : "calibration on";
    watchdog_ns = $realtime + 60000.0;
    $display("TEST calibration_hold: a designed tap set in state %0d, white bands on every word, ", state,
             "%s with N = 14, step 16 and threshold 0 for one window per band, then every entry of the ", mode,
             "state read back against what was loaded.");
    power_up();
    clear_status();
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) tap_write_entry(b, p, state, designed_entry(b, p));
    configure(0, 8'h00, 8);
    calibration_settings(state, 14, 16, 32'h0, 4'b0000);
    for (int b = 0; b < 4; b++) band_pattern[b] = BAND_RANDOM;
    valid_drop_permille = 0;

    // One window per band
    wait_block_offset(8);
    enable_stream(!disabled);
    if (disabled) start = boundary_at_or_after(edge_count);
    else begin
      expect_true(cal_mode == CAL_RUN, "calibration window did not start");
      start = window_start;
    end
    wait_until_edge(start + 4 * WINDOW_CLOCKS + 64);
    reg_read(ADDR_CAL_STATUS, status);
    if (int'(status[31:16]) != (disabled ? 0 : 4))
      fail($sformatf("CAL_STATUS %08h counts %0d windows with a write-back, expected %0d", status, status[31:16],
                     disabled ? 0 : 4));

    // Band 0's next window is stopped so that no write-back lands while the entries are read
    if (!disabled) reg_write(ADDR_CONTROL, 32'h1);

    // Read-back against the loaded set
    moved_total = 0;
    largest = 0;
    largest_text = "";
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) begin
        reg_write(ADDR_TAP_SELECT, tap_select_word(b, p, state));
        reg_write(ADDR_TAP_COMMAND, 32'h1);
        reg_read(ADDR_TAP_DATA_LOW, low);
        reg_read(ADDR_TAP_DATA_HIGH, high);
        entry = {high, low};
        loaded = designed_entry(b, p);
        moved[b][p] = 0;
        for (int t = 0; t < TAPS; t++) begin
          move = int'(entry_tap(entry, t)) - int'(entry_tap(loaded, t));
          if (move < 0) move = -move;
          if (move != 0) moved[b][p]++;
          if (move > largest) begin
            largest = move;
            largest_text = $sformatf("band %0d phase %0d tap %0d from %0d to %0d", b, p, t, entry_tap(loaded, t),
                                     entry_tap(entry, t));
          end
        end
        moved_total += moved[b][p];
      end
    $display("FIGURE calibration_hold_moved_taps %0d", moved_total);
    $display("FIGURE calibration_hold_largest_move %0d", largest);
    if (moved_total != 0) begin
      counts = "";
      for (int b = 0; b < 4; b++)
        for (int p = 0; p < 2; p++)
          counts = {counts, (counts == "") ? "" : ", ", $sformatf("band %0d phase %0d: %0d", b, p, moved[b][p])};
      fail($sformatf("calibration moved %0d of %0d designed taps of state %0d (%s), largest move %0d, %s",
                     moved_total, 8 * TAPS, state, counts, largest, largest_text));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic wait_port_out_of_reset();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (value[STATUS_CORE_IN_RESET] && polls < 10);
    expect_true(!value[STATUS_CORE_IN_RESET], "STATUS shows the core in reset long after it ended");
  endtask

  // First core access after a core reset: either served or completed without effect
  task automatic first_core_read(input logic [9:0] addr, input logic [31:0] served, output bit dropped);
    logic [31:0] value;
    auto_check = 1'b0;
    reg_read(addr, value);
    auto_check = 1'b1;
    checks_register++;
    dropped = (value == 32'h0);
    if (value != served && value != 32'h0)
      fail($sformatf("first read of %03h after the reset returned %08h, expected %08h or zero", addr, value, served));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] step_before;
    bit dropped;
    bit read_dropped;
    bit is_read;
    int length;
    watchdog_ns = $realtime + 80000.0;
    $display("TEST core_reset: core reset alone mid-stream at its minimum length, in each cycle of a ",
             "core-register handshake, and with a reload pending; an access in the first cycle after ",
             "each. TVALID every clock, STATUS, register reset values and the kept tap memory.");
    power_up();
    clear_status();
    load_state(0);
    configure(0, 8'hFF, 9);
    calibration_settings(0, 1, 32, 32'hFFFF_FFFF, 4'b0000);
    enable_stream(1'b1);
    wait_edges(300);

    // Mid-stream
    wait_block_offset(100);
    core_reset_pulse();
    first_core_read(ADDR_CAL_BLOCKS, 32'd14, dropped);
    status_dropped = dropped;
    status_dropped_unknown = 1'b0;
    wait_port_out_of_reset();
    reg_check(ADDR_STATUS);
    clear_status();
    read_all_registers();
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) tap_check_entry(b, p, 0);
    configure(0, 8'hFF, 9);
    wait_edges(400);
    enable_stream(1'b0);
    wait_edges(300);

    // In each cycle of a core-register handshake
    reg_write(ADDR_CAL_STEP, 32'h40);
    length = access_cycles;
    step_before = 32'h40;
    for (int k = 0; k <= length + 1; k++) begin
      is_read = k[0];
      value = 32'h0;
      hooks_on = 1'b0;
      fork
        begin
          if (is_read) reg_read(ADDR_CAL_STEP, value);
          else reg_write(ADDR_CAL_STEP, 32'h40 + k);
        end
        begin
          reset_edge_in_cycle(k);
          core_reset_pulse();
        end
      join
      hooks_on = 1'b1;
      first_core_read(ADDR_CAL_BLOCKS, 32'd14, dropped);
      read_dropped = 1'b0;
      if (is_read) begin
        checks_register++;
        read_dropped = (value == 32'h0);
        if (value != step_before && value != 32'h0)
          fail($sformatf("read of CAL_STEP met by a core reset returned %08h", value));
      end
      status_seen = 1'b1;
      status_seen_unknown = 1'b0;
      status_dropped = dropped || read_dropped;
      status_dropped_unknown = !status_dropped && !is_read;
      wait_port_out_of_reset();
      reg_check(ADDR_STATUS);
      clear_status();
      reg_check(ADDR_CAL_STEP);
      step_before = 32'd16;
    end

    // With a reload pending
    wait_block_offset(254);
    reg_write(ADDR_CONTROL, 32'h1);
    expect_true(tvalid_state == STREAM_RELOAD, "bench: the reload finished before the core reset could meet it");
    core_reset_pulse();
    reg_check(ADDR_ID);
    wait_port_out_of_reset();
    reg_check(ADDR_CONTROL);
    wait_edges(600);
    enable_stream(1'b0);
    wait_edges(200);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit held;
    int length;
    watchdog_ns = $realtime + 80000.0;
    $display("TEST cfg_reset: register-port reset alone mid-stream at its minimum length, in each ",
             "cycle of a core-register handshake (with a request held across its end), and mid-stream ",
             "on clk_b. Every TVALID and TDATA, and an access in the first cycle after each.");
    power_up();
    clear_status();
    load_state(0);
    configure(0, 8'hFF, 9);
    calibration_settings(0, 1, 32, 32'hFFFF_FFFF, 4'b0000);
    enable_stream(1'b1);
    wait_edges(300);

    // Mid-stream
    cfg_reset_pulse();
    reg_check(ADDR_CAL_THRESHOLD);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_RATE);

    // In each cycle of a core-register handshake
    reg_write(ADDR_TAP_DATA_LOW, 32'h1111_1111);
    length = access_cycles;
    for (int k = 0; k <= length + 1; k++) begin
      old_value = core_register[ADDR_TAP_DATA_LOW[7:0]];
      new_value = $urandom;
      held = 1'b0;
      hooks_on = 1'b0;
      fork
        begin
          reg_write(ADDR_TAP_DATA_LOW, new_value);
          if (k[0] && !cfg_rst_n) begin
            // A request held across the end of the reset is served after it
            host_abort = 1'b0;
            host_cycles(2);
            expect_slow = 1'b1;
            auto_check = 1'b0;
            reg_read(ADDR_TAP_DATA_LOW, value);
            auto_check = 1'b1;
            expect_slow = 1'b0;
            held = 1'b1;
          end
        end
        begin
          reset_edge_in_cycle(k);
          cfg_reset_pulse();
        end
      join
      hooks_on = 1'b1;
      if (!held) begin
        auto_check = 1'b0;
        reg_read(ADDR_TAP_DATA_LOW, value);
        auto_check = 1'b1;
      end
      checks_register++;
      if (value != old_value && value != new_value)
        fail($sformatf("TAP_DATA_LOW reads %08h after a write met by a cfg reset, expected %08h or %08h", value,
                       old_value, new_value));
      core_register[ADDR_TAP_DATA_LOW[7:0]] = value;
      tap_data_count = 1;
      tap_data_value[0] = {core_register[ADDR_TAP_DATA_HIGH[7:0]], value};
      tap_data_slot[0] = -1;
      reg_check(ADDR_STATUS);
    end

    // Mid-stream on clk_b: the core clock must not move
    reg_write(ADDR_RATE, 32'h1);
    enable_stream(1'b1);
    wait_edges(300);
    cfg_reset_pulse();
    reg_check(ADDR_RATE);
    reg_check(ADDR_STATUS);
    wait_edges(600);
    reg_check(ADDR_CONTROL);
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    bit dropped;
    int length;
    int latency;
    watchdog_ns = $realtime + 80000.0;
    $display("TEST both_resets: both resets together mid-stream at the minimum length, in each cycle ",
             "of a core-register handshake, and from clk_b. The rate select returns to clk_a; TVALID ",
             "every clock and an access in the first cycle after each.");
    power_up();
    clear_status();
    load_state(0);
    configure(0, 8'hFF, 9);
    enable_stream(1'b0);
    wait_edges(300);

    both_reset_pulse();
    reg_check(ADDR_RATE);
    wait_port_out_of_reset();
    clear_status();
    read_all_registers();

    reg_write(ADDR_CAL_STEP, 32'h40);
    length = access_cycles;
    for (int k = 0; k <= length + 1; k++) begin
      hooks_on = 1'b0;
      fork
        begin
          if (k[0]) reg_read(ADDR_CAL_BLOCKS, value);
          else reg_write(ADDR_CAL_STEP, 32'h40 + k);
        end
        begin
          reset_edge_in_cycle(k);
          both_reset_pulse();
        end
      join
      hooks_on = 1'b1;
      if (k[0]) reg_check(ADDR_ID);
      else first_core_read(ADDR_CAL_BLOCKS, 32'd14, dropped);
      status_dropped_unknown = 1'b1;
      wait_port_out_of_reset();
      clear_status();
      reg_check(ADDR_CAL_STEP);
      reg_check(ADDR_RATE);
    end

    // From clk_b
    reg_write(ADDR_RATE, 32'h1);
    configure(0, 8'hFF, 9);
    enable_stream(1'b0);
    wait_edges(300);
    both_reset_pulse();
    reg_check(ADDR_RATE);
    wait_port_out_of_reset();
    configure(0, 8'hFF, 9);
    enable_stream(1'b0);
    wait_edges(200);
    measure_latency(latency);
    expect_true(latency == 8, $sformatf("latency %0d clocks after both resets, expected 8", latency));
    wait_edges(200);
  endtask

  // ------------------------------------------------------------------
  // Run: rate switches

  task automatic test_rate_switch();
    int latency_a;
    int latency_b;
    int steps;
    watchdog_ns = $realtime + 80000.0;
    $display("TEST rate_switch: switches each way mid-stream, a RATE write with the select it already ",
             "has, switches with the stream off, one to a stopped clk_b stepped slowly, and a RATE write ",
             "while the core is in reset. TVALID ",
             "low through each switch, stream disabled after it, latency unchanged.");
    power_up();
    clear_status();
    load_state(0);
    configure(0, 8'hFF, 9);
    calibration_settings(0, 14, 32, 32'hFFFF_FFFF, 4'b0000);
    enable_stream(1'b1);
    wait_edges(500);

    // clk_a to clk_b
    reg_write(ADDR_RATE, 32'h1);
    reg_check(ADDR_RATE);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_CAL_STATUS);
    wait_edges(400);
    enable_stream(1'b1);
    measure_latency(latency_b);
    wait_edges(300);

    // clk_b to clk_a
    reg_write(ADDR_RATE, 32'h0);
    reg_check(ADDR_RATE);
    reg_check(ADDR_CONTROL);
    wait_edges(400);
    enable_stream(1'b1);
    measure_latency(latency_a);
    $display("NOTE latency %0d clocks on clk_a and %0d on clk_b", latency_a, latency_b);
    expect_true(latency_a == latency_b, "latency differs between the rates");
    wait_edges(300);

    // The select it already has: the sequence runs without moving the clock
    reg_write(ADDR_RATE, 32'h0);
    reg_check(ADDR_RATE);
    reg_check(ADDR_CONTROL);
    enable_stream(1'b1);
    wait_edges(300);

    // With the stream off
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_RATE, 32'h1);
    reg_check(ADDR_RATE);
    reg_write(ADDR_RATE, 32'h0);
    reg_check(ADDR_RATE);

    // clk_b stopped, then stepped once every 10 cfg cycles. The core's first pulse on clk_b comes at
    // the third edge after the select changes, and it must lower its hold acknowledge on that clock
    // before the write is acknowledged.
    clk_b_mode = CLOCK_STEPPED;
    clk_b = 1'b0;
    steps = 0;
    fork
      reg_write(ADDR_RATE, 32'h1);
      begin
        host_cycles(40);
        while (host_busy && !cfg_ack && steps < 20) begin
          #1.0;
          clk_b = 1'b1;
          steps++;
          host_cycles(5);
          #1.0;
          clk_b = 1'b0;
          host_cycles(5);
        end
      end
    join
    clk_b_mode = CLOCK_RUN;
    $display("NOTE RATE write acknowledged after %0d single clk_b edges", steps);
    checks_event++;
    if (steps < 3)
      fail($sformatf("RATE write acknowledged after %0d clk_b edges, before the core ran on clk_b", steps));
    reg_check(ADDR_RATE);
    reg_write(ADDR_RATE, 32'h0);
    reg_check(ADDR_RATE);

    // While the core is in reset
    core_reset_assert();
    host_cycles(4);
    reg_write(ADDR_RATE, 32'h1);
    host_cycles(4);
    core_reset_release();
    reg_check(ADDR_RATE);
    wait_port_out_of_reset();
    clear_status();
    configure(0, 8'hFF, 9);
    enable_stream(1'b0);
    measure_latency(latency_b);
    expect_true(latency_b == latency_a, "latency differs after a switch during a core reset");
    wait_edges(300);
  endtask

  task automatic wait_active_clock(input bit select);
    logic [31:0] value;
    int polls;
    polls = 0;
    auto_check = 1'b0;
    do begin
      reg_read(ADDR_RATE, value);
      polls++;
    end while (value[9:8] != (select ? 2'b10 : 2'b01) && polls < 20);
    auto_check = 1'b1;
    checks_register++;
    if (value[9:8] != (select ? 2'b10 : 2'b01) || value[0] != select)
      fail($sformatf("RATE reads %08h, the clock switch did not settle on clk_%s", value, select ? "b" : "a"));
    rate_select = select;
    active_bits = select ? 2'b10 : 2'b01;
    core_clock = select ? CORE_B : CORE_A;
    phy_clock = core_clock;
    phase_state = PHASE_UNKNOWN;
  endtask

  task automatic test_switch_resets();
    logic [31:0] value;
    bit old_select;
    bit new_select;
    int length;
    int iteration;
    string kind_name [3] = '{"core", "cfg", "both"};
    watchdog_ns = $realtime + 120000.0;
    $display("TEST switch_resets: core reset, cfg reset and both together in each cycle of the ",
             "rate-switch sequence, both ways, each at its minimum length with an access in the first ",
             "cycle after. RATE, the active clock, TVALID and the stream afterwards.");
    power_up();
    clear_status();
    load_state(0);
    reg_write(ADDR_RATE, 32'h1);
    length = access_cycles;
    reg_write(ADDR_RATE, 32'h0);
    if (access_cycles > length) length = access_cycles;
    $display("NOTE a rate switch takes %0d cfg cycles", length);
    iteration = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k <= length + 1; k++) begin
        old_select = rate_select;
        new_select = !rate_select;
        hooks_on = 1'b0;
        fork
          reg_write(ADDR_RATE, {31'h0, new_select});
          begin
            reset_edge_in_cycle(k);
            case (kind)
              0: core_reset_pulse();
              1: cfg_reset_pulse();
              default: both_reset_pulse();
            endcase
          end
        join
        hooks_on = 1'b1;
        auto_check = 1'b0;
        reg_read(ADDR_RATE, value);
        auto_check = 1'b1;
        checks_register++;
        case (kind)
          0: if (value[0] != new_select)
            fail($sformatf("%s reset in cycle %0d of a switch: RATE %08h", kind_name[kind], k, value));
          1: if (value[0] != new_select && value[0] != old_select) fail("RATE lost its value");
          default: if (value[0] != 1'b0)
            fail($sformatf("both resets in cycle %0d of a switch: RATE %08h, expected clk_a", k, value));
        endcase
        if (value[31:10] != 0 || value[7:1] != 0) fail($sformatf("RATE reads %08h", value));
        wait_active_clock(value[0]);
        if (kind != 1) wait_port_out_of_reset();
        clear_status();
        if (iteration % 3 == 2) begin
          enable_stream(1'b0);
          wait_edges(40);
          reg_write(ADDR_CONTROL, 32'h0);
        end
        iteration++;
      end
    enable_stream(1'b0);
    wait_edges(100);
  endtask

  // ------------------------------------------------------------------
  // Run: registers, settings and band valids

  task automatic test_registers();
    logic [9:0] rw [11] = '{ADDR_WINDOW, ADDR_ALIGN, ADDR_OUTPUT_SHIFT, ADDR_CAL_STATE, ADDR_CAL_BLOCKS,
                           ADDR_CAL_STEP, ADDR_CAL_THRESHOLD, ADDR_CAL_SHIFT, ADDR_TAP_SELECT,
                           ADDR_TAP_DATA_LOW, ADDR_TAP_DATA_HIGH};
    logic [9:0] unmapped [12] = '{10'h003, 10'h00F, 10'h01A, 10'h01F, 10'h024, 10'h07F, 10'h0FF, 10'h100,
                                 10'h155, 10'h2AA, 10'h3F0, 10'h3FF};
    logic [7:0] aligns [10] = '{8'h00, 8'h55, 8'hAA, 8'hFF, 8'hE4, 8'h1B, 8'h9C, 8'h63, 8'hC6, 8'h39};
    logic [63:0] entry;
    watchdog_ns = $realtime + 90000.0;
    $display("TEST registers: reset values, writable bits, unmapped and read-only addresses, STATUS, ",
             "tap entries through the port, settings changed mid-stream over every window, alignment ",
             "and shift, band valids dropped, stream disable and a state change. Every TVALID and ",
             "TDATA against the model.");
    power_up();
    read_all_registers();
    clear_status();

    // Writable bits
    foreach (rw[i]) begin
      reg_write(rw[i], 32'hFFFF_FFFF);
      reg_check(rw[i]);
      reg_write(rw[i], 32'h0);
      reg_check(rw[i]);
      reg_write(rw[i], $urandom);
      reg_check(rw[i]);
    end
    reg_write(ADDR_CONTROL, 32'h2);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL);

    // Read-only and unmapped
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_check(unmapped[i]);
    end
    reg_write(ADDR_ID, $urandom);
    reg_check(ADDR_ID);
    reg_write(ADDR_CAL_STATUS, $urandom);
    reg_check(ADDR_CAL_STATUS);
    reg_check(ADDR_TAP_COMMAND);

    // STATUS bits around a core reset
    core_reset_assert();
    host_cycles(4);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CAL_STEP);
    reg_write(ADDR_CAL_STEP, 32'h77);
    reg_check(ADDR_STATUS);
    host_cycles(2);
    core_reset_release();
    host_cycles(5);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CAL_STEP);

    // Tap entries through the port
    tap_write_entry(0, 0, 0, random_entry());
    tap_write_entry(3, 1, 127, random_entry());
    tap_write_entry(2, 0, 64, random_entry());
    tap_write_entry(1, 1, 1, random_entry());
    tap_check_entry(3, 1, 127);
    tap_check_entry(0, 0, 0);
    tap_check_entry(2, 0, 64);
    tap_check_entry(1, 1, 1);
    reg_write(ADDR_TAP_SELECT, tap_select_word(2, 0, 64));
    reg_write(ADDR_TAP_DATA_LOW, $urandom);
    reg_write(ADDR_TAP_DATA_HIGH, $urandom);
    reg_write(ADDR_TAP_COMMAND, 32'h0);
    reg_check(ADDR_TAP_DATA_LOW);
    reg_write(ADDR_TAP_COMMAND, 32'h3);
    reg_check(ADDR_TAP_DATA_HIGH);
    tap_check_entry(2, 0, 64);

    // Stream with settings changed mid-stream
    load_state(7);
    configure(0, 8'h00, 9);
    reg_write(ADDR_CAL_STATE, 7);
    enable_stream(1'b0);
    wait_edges(100);
    for (int w = 0; w < 4; w++) begin
      reg_write(ADDR_WINDOW, w);
      wait_edges(40);
      reg_write(ADDR_ALIGN, aligns[w]);
      wait_edges(40);
    end
    foreach (aligns[i]) begin
      reg_write(ADDR_ALIGN, aligns[i]);
      wait_edges(30);
    end
    for (int s = 0; s < 16; s++) begin
      reg_write(ADDR_OUTPUT_SHIFT, s);
      wait_edges(30);
    end
    reg_write(ADDR_WINDOW, 2);
    reg_write(ADDR_ALIGN, 8'h1B);
    reg_write(ADDR_OUTPUT_SHIFT, 4);
    for (int b = 0; b < 4; b++) band_pattern[b] = BAND_SMALL;
    wait_edges(200);
    for (int b = 0; b < 4; b++) band_pattern[b] = BAND_RANDOM;
    reg_write(ADDR_OUTPUT_SHIFT, 9);
    wait_edges(50);

    // Band valids
    valid_drop_permille = 60;
    wait_edges(800);
    valid_drop_permille = 0;
    wait_edges(20);

    // Disable, enable, and a state change while streaming
    reg_write(ADDR_CONTROL, 32'h0);
    wait_edges(300);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_stream_on();
    reg_write(ADDR_CONTROL, 32'h1);
    wait_edges(100);
    load_state(8);
    reg_write(ADDR_CAL_STATE, 8);
    wait_stream_on();
    wait_edges(200);
    read_all_registers();
  endtask

  // ------------------------------------------------------------------
  // Run: scan entry with clk_a stopped high

  task automatic test_scan();
    logic [31:0] value;
    logic [31:0] held_data;
    bit held_valid;
    int cycles;
    watchdog_ns = $realtime + 60000.0;
    $display("TEST scan: scan entry with clk_a stopped high, then the register port, a core register ",
             "and the stream on scan_clk. Checks the port and core move only with scan_clk edges, ",
             "TVALID and TDATA on scan_clk.");
    power_up();
    clear_status();
    load_state(0);
    configure(2, align_packed(1, 1, 1, 1), 9);
    reg_write(ADDR_CAL_THRESHOLD, 32'h1234_5678);

    // Entry: clk_a stops high, scan_mode rises, clk_a gets one long low phase and parks low
    core_clock = CORE_NONE;
    phy_clock = CORE_NONE;
    clk_a_mode = CLOCK_HOLD_HIGH;
    wait (clk_a == 1'b1);
    #2.0;
    scan_mode = 1'b1;
    #3.0;
    clk_a_mode = CLOCK_PARK_LOW;
    #2.0;
    clk_b_mode = CLOCK_PARK_LOW;
    #3.0;
    expect_true(clk_a == 1'b0 && clk_b == 1'b0, "bench: PLL clocks did not park low");
    phase_state = PHASE_UNKNOWN;
    host_on_scan = 1'b1;
    core_clock = CORE_SCAN;
    phy_clock = CORE_SCAN;
    scan_clk_run = 1'b1;
    host_cycles(4);

    reg_check(ADDR_ID);

    // With scan_clk stopped a request waits, although cfg_clk runs
    scan_clk_run = 1'b0;
    #(2 * SCAN_PERIOD);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_ID;
    host_busy = 1'b1;
    host_read = 1'b1;
    repeat (10) @(negedge cfg_clk);
    expect_true(cfg_ack == 1'b0, "the register port acknowledged on cfg_clk in scan mode");
    scan_clk_run = 1'b1;
    cycles = 0;
    do begin
      @(negedge scan_clk);
      cycles++;
    end while (!cfg_ack && cycles < 5);
    expect_true(cfg_ack && cfg_rdata == ID_VALUE && cycles <= 2,
                $sformatf("ID read on scan_clk: ack %0d after %0d cycles, data %08h", cfg_ack, cycles, cfg_rdata));
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge scan_clk);
    host_busy = 1'b0;
    host_read = 1'b0;

    // Core register through the handshake on scan_clk
    reg_check(ADDR_CAL_THRESHOLD);
    reg_write(ADDR_CAL_THRESHOLD, 32'h0BAD_F00D);
    reg_check(ADDR_CAL_THRESHOLD);

    // Stream on scan_clk
    enable_stream(1'b0);
    wait_edges(60);

    // Nothing moves while scan_clk is stopped
    scan_clk_run = 1'b0;
    @(negedge scan_clk);
    held_data = m_axis_tdata;
    held_valid = m_axis_tvalid;
    repeat (5) @(negedge cfg_clk);
    expect_true(m_axis_tdata == held_data && m_axis_tvalid == held_valid, "the stream moved without scan_clk");
    scan_clk_run = 1'b1;
    wait_edges(40);
  endtask

  // ------------------------------------------------------------------
  // Run: directed arithmetic cases of the reference model

  task automatic test_arith();
    int cases;
    int first_register;
    int register_count;
    int first_tap;
    int tap_count;
    int first_clock;
    int clock_count;
    int total_clocks;
    logic [79:0] tap_record;
    string expected_file;
    watchdog_ns = $realtime + 250000.0;
    $display("TEST arith: replays the directed cases in tests/cases/arith (every shift, window and ",
             "alignment, rounding, saturation, full-scale negative samples, dropped valids). TVALID ",
             "and TDATA of every replayed clock against expected.hex and the bench's own prediction.");
    for (int i = 0; i < ARITH_CASES; i++) arith_case[i] = '1;
    $readmemh("tests/cases/arith/cases.hex", arith_case);
    $readmemh("tests/cases/arith/registers.hex", arith_register);
    $readmemh("tests/cases/arith/taps.hex", arith_tap);
    $readmemh("tests/cases/arith/words.hex", arith_word);
    if (!$value$plusargs("arith_expected=%s", expected_file)) expected_file = "tests/cases/arith/expected.hex";
    $readmemh(expected_file, arith_expected);
    power_up();
    clear_status();
    replay_idle = 1'b1;
    cases = 0;
    total_clocks = 0;
    while (cases < ARITH_CASES && arith_case[cases] != '1) begin
      first_register = int'(arith_case[cases][95:80]);
      register_count = int'(arith_case[cases][79:64]);
      first_tap = int'(arith_case[cases][63:48]);
      tap_count = int'(arith_case[cases][47:32]);
      first_clock = int'(arith_case[cases][31:16]);
      clock_count = int'(arith_case[cases][15:0]);
      if (register_count == 0 || clock_count == 0 || first_clock + clock_count > ARITH_CLOCKS ||
          first_register + register_count > ARITH_REGISTERS)
        fail($sformatf("arith: case %0d has an unusable record %028h", cases, arith_case[cases]));
      for (int r = first_register; r < first_register + register_count; r++)
        reg_write(arith_register[r][41:32], arith_register[r][31:0]);
      wait_edges(300);
      replay_first_record = first_clock;
      replay_count = clock_count;
      replay_next = first_clock;
      replay_last = first_clock + clock_count - 1;
      replay_first_word = NEVER;
      replay_on = 1'b1;
      while (replay_next <= replay_last) #(core_period());
      wait_edges(LATENCY + 4);
      replay_on = 1'b0;
      total_clocks += clock_count;
      if (tap_count > 0) begin
        tap_record = arith_tap[first_tap];
        if (tap_mem[tap_record[77:76]][tap_record[72]][tap_record[70:64]] != tap_record[63:0])
          fail($sformatf("arith: case %0d writes an entry that differs from taps.hex", cases));
        tap_check_entry(int'(tap_record[79:76]), int'(tap_record[75:72]), int'(tap_record[71:64]));
      end
      cases++;
    end
    if (cases == 0) fail("arith: no cases read from tests/cases/arith/cases.hex");
    if (arith_checked != total_clocks)
      fail($sformatf("arith: %0d of %0d replayed clocks were checked", arith_checked, total_clocks));
    $display("NOTE replayed %0d cases, %0d clocks checked against expected.hex", cases, arith_checked);
  endtask

  // ------------------------------------------------------------------
  // Run: the host holds cfg_req after cfg_ack

  task automatic test_held_request();
    int holds [4] = '{1, 2, 7, 30};
    watchdog_ns = $realtime + 80000.0;
    $display("TEST held_request: the host holds cfg_req high for 1 to 50 cycles after cfg_ack on port ",
             "registers, core registers, tap commands and rate switches, with the stream running. ",
             "cfg_ack and cfg_rdata in every held cycle, and each access taking effect once: a held ",
             "CAL_STATE write reloads once, and a held STATUS clear or core write is not repeated after ",
             "a core reset during the hold.");
    power_up();
    clear_status();
    load_state(4);
    configure(0, 8'hFF, 9);
    reg_write(ADDR_CAL_STATE, 4);
    enable_stream(1'b0);

    // Each kind of access held, then one that is not
    foreach (holds[i]) begin
      request_hold = holds[i];
      reg_check(ADDR_ID);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_CAL_THRESHOLD, $urandom);
      reg_check(ADDR_CAL_THRESHOLD);
      reg_write(ADDR_TAP_SELECT, tap_select_word(i, i % 2, 4));
      reg_write(ADDR_TAP_COMMAND, 32'h1);
      reg_check(ADDR_TAP_DATA_LOW);
      reg_check(ADDR_TAP_DATA_HIGH);
      reg_write(ADDR_TAP_DATA_LOW, $urandom);
      reg_write(ADDR_TAP_COMMAND, 32'h2);
      request_hold = 0;
      reg_check(ADDR_CAL_THRESHOLD);
      tap_check_entry(i, i % 2, 4);
    end

    // CAL_STATE held past the swap of its reload, so that a second write would drop TVALID again
    load_state(5);
    request_hold = 50;
    reg_write(ADDR_CAL_STATE, 5);
    request_hold = 0;
    expect_true(tvalid_state == STREAM_ON, "TVALID did not rise again during a held CAL_STATE write");
    wait_edges(300);

    // STATUS clear held across a core reset: CORE_RESET_SEEN must stay set
    clear_status();
    request_hold = 24;
    fork
      reg_write(ADDR_STATUS, 32'h3);
      begin
        wait (cfg_ack);
        host_cycles(2);
        core_reset_pulse();
      end
    join
    request_hold = 0;
    wait_port_out_of_reset();
    reg_check(ADDR_STATUS);

    // Core write held across a core reset: neither dropped nor done again after the reset
    request_hold = 24;
    fork
      reg_write(ADDR_CAL_STEP, 32'h5A);
      begin
        wait (cfg_ack);
        host_cycles(2);
        core_reset_pulse();
      end
    join
    request_hold = 0;
    wait_port_out_of_reset();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CAL_STEP);
    clear_status();

    // Rate switches held
    request_hold = 10;
    reg_write(ADDR_RATE, 32'h1);
    reg_check(ADDR_RATE);
    reg_write(ADDR_RATE, 32'h0);
    request_hold = 0;
    reg_check(ADDR_RATE);
    configure(0, 8'hFF, 9);
    reg_write(ADDR_CAL_STATE, 5);
    enable_stream(1'b0);
    wait_edges(200);
    $display("NOTE cfg_req held for %0d cycles after an acknowledge in all", held_cycles);
  endtask

  // ------------------------------------------------------------------
  // Run: a core reset meeting an access that the core has acknowledged

  localparam logic [31:0] MEETING_THRESHOLD = 32'hDEAD_BEEF;

  // Core clocks swept beyond each end of the two cfg_clk cycles
  localparam int MEETING_MARGIN = 6;

  int meeting_reads_served = 0;
  int meeting_reads_dropped = 0;
  int meeting_writes_done = 0;
  int meeting_writes_flagged_done = 0;
  int meeting_writes_flagged_lost = 0;

  function automatic string meeting_position(input real offset);
    if (offset < 0.0) return $sformatf("%0.1f ns before", -offset);
    return $sformatf("%0.1f ns after", offset);
  endfunction

  // The request rises 1 ps after a falling edge, and the core reset starts `delay` ns after it
  task automatic access_meets_core_reset(input bit we, input logic [9:0] addr, input logic [31:0] data,
      input real delay, output logic [31:0] rdata);
    realtime start;
    host_after_fall();
    start = $realtime;
    if (delay < 0.0) fail("bench: a core reset timed before the request it should meet");
    fork
      reg_access(we, addr, data, rdata);
      begin
        #(delay);
        core_reset_pulse();
      end
    join
    if (access_request_time != start) fail("bench: the met access did not start on the falling edge it was timed from");
  endtask

  task automatic meeting_status(output bit dropped);
    logic [31:0] status;
    wait_port_out_of_reset();
    reg_read(ADDR_STATUS, status);
    dropped = status[STATUS_ACCESS_DROPPED];
    expect_true(status[STATUS_CORE_RESET_SEEN], $sformatf("STATUS %08h after a core reset, CORE_RESET_SEEN clear",
                                                          status));

    // Both sticky bits are write-1-to-clear
    reg_write(ADDR_STATUS, 32'h3);
    reg_read(ADDR_STATUS, status);
    expect_true(status[1:0] == 2'b00, $sformatf("STATUS %08h after a write of 3, the sticky bits stay set", status));
  endtask

  task automatic test_reset_meeting();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] select;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] entry;
    bit dropped;
    real take;
    real offset;
    int span;
    string read_outcomes;
    string write_outcomes;
    watchdog_ns = $realtime + 400000.0;
    $display("TEST reset_meeting: a core reset of the minimum length starting in each core clock of the two ",
             "cfg_clk cycles before the port takes the acknowledge of a CAL_THRESHOLD read, and of a tap ",
             "memory write. The read returns the register, or zero with ACCESS_DROPPED; the write is done, or ",
             "flagged and either done or not.");
    power_up();
    clear_status();
    span = int'($ceil(2.0 * CFG_PERIOD / core_period()));
    select = tap_select_word(2, 1, 37);
    read_outcomes = "";
    write_outcomes = "";

    // The mirrors cannot tell which side of the meeting a case falls on, so each outcome is
    // checked here and the mirrors are put back in step after a last reset.
    hooks_on = 1'b0;

    // Reads
    for (int k = -MEETING_MARGIN; k < span + MEETING_MARGIN; k++) begin
      reg_write(ADDR_CAL_THRESHOLD, MEETING_THRESHOLD);

      // The reference access waits one idle cycle, as the met access does, because a request
      // straight after another takes a cycle longer while the last acknowledge falls.
      host_after_fall();
      reg_read(ADDR_CAL_THRESHOLD, value);
      checks_register++;
      if (value != MEETING_THRESHOLD)
        fail($sformatf("CAL_THRESHOLD reads %08h before the reset, expected %08h", value, MEETING_THRESHOLD));

      // The port takes the acknowledge half a cycle before the falling edge at which cfg_ack is seen
      take = (access_cycles - 0.5) * CFG_PERIOD - 0.001;
      offset = k * core_period() - 2.0 * CFG_PERIOD;
      access_meets_core_reset(1'b0, ADDR_CAL_THRESHOLD, 32'h0, take + offset, value);
      meeting_status(dropped);
      checks_register++;
      if (value == MEETING_THRESHOLD && !dropped) begin
        meeting_reads_served++;
        read_outcomes = {read_outcomes, "v"};
      end else if (value == 32'h0 && dropped) begin
        meeting_reads_dropped++;
        read_outcomes = {read_outcomes, "d"};
      end else begin
        read_outcomes = {read_outcomes, "x"};
        fail({$sformatf("read of CAL_THRESHOLD with a core reset from %s the port takes the acknowledge ",
                        meeting_position(offset)),
              $sformatf("returned %08h with ACCESS_DROPPED %0d, expected %08h with it clear or zero with it set",
                        value, dropped, MEETING_THRESHOLD)});
      end
    end

    // Tap memory writes
    old_entry = random_entry();
    for (int k = -MEETING_MARGIN; k < span + MEETING_MARGIN; k++) begin
      do new_entry = random_entry();
      while (new_entry[31:0] == old_entry[31:0] || new_entry[63:32] == old_entry[63:32]);
      reg_write(ADDR_TAP_SELECT, select);
      reg_write(ADDR_TAP_DATA_LOW, old_entry[31:0]);
      reg_write(ADDR_TAP_DATA_HIGH, old_entry[63:32]);
      host_after_fall();
      reg_write(ADDR_TAP_COMMAND, 32'h2);
      take = (access_cycles - 0.5) * CFG_PERIOD - 0.001;
      reg_write(ADDR_TAP_DATA_LOW, new_entry[31:0]);
      reg_write(ADDR_TAP_DATA_HIGH, new_entry[63:32]);
      offset = k * core_period() - 2.0 * CFG_PERIOD;
      access_meets_core_reset(1'b1, ADDR_TAP_COMMAND, 32'h2, take + offset, value);
      meeting_status(dropped);

      reg_write(ADDR_TAP_SELECT, select);
      reg_write(ADDR_TAP_COMMAND, 32'h1);
      reg_read(ADDR_TAP_DATA_LOW, low);
      reg_read(ADDR_TAP_DATA_HIGH, high);
      entry = {high, low};
      checks_tap_entry++;
      if (entry == new_entry && !dropped) begin
        meeting_writes_done++;
        write_outcomes = {write_outcomes, "w"};
      end else if (entry == new_entry) begin
        meeting_writes_flagged_done++;
        write_outcomes = {write_outcomes, "f"};
      end else if (entry == old_entry && dropped) begin
        meeting_writes_flagged_lost++;
        write_outcomes = {write_outcomes, "l"};
      end else if (!dropped) begin
        write_outcomes = {write_outcomes, "x"};
        fail({$sformatf("tap write with a core reset from %s the port takes the acknowledge left ",
                        meeting_position(offset)),
              $sformatf("ACCESS_DROPPED clear, but the entry holds %016h, expected %016h", entry, new_entry)});
      end else begin
        write_outcomes = {write_outcomes, "x"};
        fail({$sformatf("flagged tap write with a core reset from %s the port takes the acknowledge left ",
                        meeting_position(offset)),
              $sformatf("the entry at %016h, expected the written %016h or the old %016h", entry, new_entry,
                        old_entry)});
      end
      tap_set(2, 1, 37, entry, edge_count, edge_count);
    end
    hooks_on = 1'b1;

    $display("NOTE reset_meeting reads: %0d returned CAL_THRESHOLD, %0d returned zero with ACCESS_DROPPED",
             meeting_reads_served, meeting_reads_dropped);
    $display("NOTE reset_meeting tap writes: %0d done, %0d flagged and done, %0d flagged and not done",
             meeting_writes_done, meeting_writes_flagged_done, meeting_writes_flagged_lost);
    $display("NOTE reset_meeting outcomes by core clock from %s the acknowledge is taken: reads %s, writes %s",
             meeting_position(-MEETING_MARGIN * core_period() - 2.0 * CFG_PERIOD), read_outcomes, write_outcomes);
    checks_event++;
    if (meeting_reads_served == 0 || meeting_reads_dropped == 0)
      fail($sformatf("the core-reset sweep over a read gave %0d reads of the register and %0d dropped reads, %s",
                     meeting_reads_served, meeting_reads_dropped, "so it missed one side of the acknowledge"));

    // Mirrors back in step
    status_dropped = 1'b0;
    status_dropped_unknown = 1'b0;
    core_reset_pulse();
    wait_port_out_of_reset();
    clear_status();
    read_all_registers();
    tap_check_entry(2, 1, 37);
  endtask

  // ------------------------------------------------------------------
  // Run: a reload read granted late

  function automatic realtime edge_time(input longint n);
    return last_edge_time + (n - edge_count) * core_period();
  endfunction

  // A write whose request rises 0.3 ns after core edge `request`. One low phase of cfg_clk is
  // lengthened first, so that a falling edge lands there.
  task automatic write_at_edge(input longint request, input logic [9:0] addr, input logic [31:0] data);
    realtime target;
    realtime next_fall;
    real shift;
    host_after_fall();
    target = edge_time(request) + 0.3;
    next_fall = real'(cfg_fall_ps) / 1000.0 + CFG_PERIOD;
    if (target < next_fall + 2 * CFG_PERIOD) begin
      fail($sformatf("bench: a write timed for core edge %0d was scheduled too soon", request));
      reg_write(addr, data);
      return;
    end
    shift = (target - next_fall) - CFG_PERIOD * $floor((target - next_fall) / CFG_PERIOD);
    cfg_shift_ns = shift;
    #(CFG_PERIOD + shift + 0.01);
    #(target - $realtime - 0.5);
    reg_write(addr, data);
    if (access_request_edge != request)
      fail($sformatf("bench: timed write raised at core edge %0d, aimed at %0d", access_request_edge, request));
  endtask

  task automatic test_late_reload();
    int offsets [4] = '{15, 23, 22, 16};
    int state;
    int band;
    int lead = 0;
    longint update;
    watchdog_ns = $realtime + 120000.0;
    $display("TEST late_reload: calibration on, the stream stopped after the correlated blocks and ",
             "enabled again in the update block, so that its reload request meets the LMS read (offset ",
             "15), the write-back (23), the clock before it (22, both shadow loads in one clock) and the ",
             "clock after the read (16). Every TVALID and TDATA against the model: the first valid word ",
             "is at block address 0, the band under update shows its written taps and the other bands ",
             "the entries written just before.");
    power_up();
    clear_status();
    state = 12;
    load_state(state);
    configure(0, align_packed(1, 1, 1, 1), 9);
    calibration_settings(state, 2, 64, 32'h0, 4'b0000);
    wait_block_offset(8);
    enable_stream(1'b1);
    expect_true(cal_mode == CAL_RUN, "calibration window did not start");

    foreach (offsets[k]) begin
      // New entries for every band but the next window's, so that the reload changes their taps
      band = (window_band + 1) % 4;
      wait_until_edge(lms_write_edge() + 40);
      for (int b = 0; b < 4; b++)
        if (b != band) tap_write_entry(b, k % 2, state, random_entry());
      wait_until_edge(window_start + WINDOW_CLOCKS + 8);
      expect_true(cal_mode == CAL_RUN && window_band == band, "calibration lost its window");

      // Stream off once the correlated blocks and their outputs are in the snapshots
      write_at_edge(window_start + longint'(BLOCK_CLOCKS) * window_blocks + 20, ADDR_CONTROL, 32'h2);
      if (fall_observed_edge <= access_request_edge) fail("TVALID did not fall after the stream was disabled");
      else lead = int'(fall_observed_edge - 1 - access_request_edge);

      // Stream on, with its reload request in the chosen clock of the update block
      update = window_start + longint'(BLOCK_CLOCKS) * (window_blocks + 1);
      write_at_edge(update + offsets[k] - lead, ADDR_CONTROL, 32'h3);
      $display("NOTE band %0d: reload requested at offset %0d of its update block (CONTROL writes take %0d clocks)",
               band, offsets[k], lead);
      wait_stream_on();
      expect_true(reload_boundary == update + BLOCK_CLOCKS, "the reload did not swap at the end of the update block");
    end

    // Written-back entries
    wait_until_edge(lms_write_edge() + 40);
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) tap_check_entry(b, p, state);
  endtask

  // ------------------------------------------------------------------
  // Run part: shadow taps across a core reset

  task automatic test_reset_shadow();
    int lead = 0;
    int swaps;
    longint update;
    longint request;
    watchdog_ns = $realtime + 60000.0;
    $display("TEST reset_shadow: a core reset after a reload of state 9, then calibration of state 0 ",
             "on a stopped stream, a tap write between the LMS read and write-back of band 0 phase 1, ",
             "and the stream enabled inside the first correlated block of band 1, whose samples are ",
             "band 0's. The outputs of that block, computed with the band 0 taps that the reset left ",
             "in the shadow set, set the signs of band 1's update: its written-back entries and every ",
             "TVALID and TDATA after its swap against the model.");
    power_up();
    clear_status();
    load_state(0);
    load_state(9);

    // Band 1 sees band 0's samples, and band 0's phase 1 taps are large and of opposite signs in
    // states 9 and 0, so the sign of band 1's phase 1 correlation follows the band 0 taps in use
    for (int a = 0; a < 256; a++) begin
      periodic_word[0][a] = random_word();
      periodic_word[1][a] = periodic_word[0][a];
    end
    band_pattern[0] = BAND_PERIODIC;
    band_pattern[1] = BAND_PERIODIC;
    tap_write_entry(0, 1, 9, {4{16'h7000}});
    tap_write_entry(0, 1, 0, {4{16'h9000}});
    tap_write_entry(1, 0, 0, {4{16'h0100}});
    tap_write_entry(1, 1, 0, {4{16'h0100}});
    configure(0, align_packed(1, 1, 1, 1), 9);
    reg_write(ADDR_CAL_STATE, 9);
    enable_stream(1'b0);

    // Clocks from a CONTROL request to its effect, from the fall of TVALID
    wait_edges(100);
    write_at_edge(edge_count + 120, ADDR_CONTROL, 32'h0);
    if (fall_observed_edge <= access_request_edge) fail("TVALID did not fall after the stream was disabled");
    else lead = int'(fall_observed_edge - 1 - access_request_edge);

    // Core reset. CAL_STATE keeps its reset value 0, since a write to it would reload.
    core_reset_pulse();
    stream_taking = 1'b0;
    wait_port_out_of_reset();
    clear_status();
    phase_state = PHASE_LOCKED;
    configure(0, align_packed(1, 1, 1, 1), 9);
    reg_write(ADDR_CAL_BLOCKS, 1);
    reg_write(ADDR_CAL_STEP, 64);

    // Calibration alone, with a tap write that drops the shadow load of band 0 phase 1
    follow_quiet_calibration = 1'b1;
    wait_block_offset(20);
    reg_write(ADDR_CONTROL, 32'h2);
    expect_true(cal_mode == CAL_RUN && window_band == 0, "calibration window did not start");
    reg_write(ADDR_TAP_SELECT, tap_select_word(0, 1, 0));
    reg_write(ADDR_TAP_DATA_LOW, $urandom);
    reg_write(ADDR_TAP_DATA_HIGH, $urandom);
    update = window_start + longint'(BLOCK_CLOCKS) * (window_blocks + 1);
    access_lead = lead;
    write_at_edge(update + 19 - lead, ADDR_TAP_COMMAND, 32'h2);
    access_lead = -1;

    // Stream on in block 0 of band 1's window
    wait_until_edge(window_start + WINDOW_CLOCKS + 8);
    expect_true(cal_mode == CAL_RUN && window_band == 1, "calibration lost its window");
    request = window_start + 120 - lead;
    taking_from = request + lead + 1;
    write_at_edge(request, ADDR_CONTROL, 32'h3);
    wait_stream_on();
    follow_quiet_calibration = 1'b0;

    // Band 1's update and swap
    swaps = swap_seen_count;
    wait_until_edge(lms_write_edge() + 40);
    tap_check_entry(1, 0, 0);
    tap_check_entry(1, 1, 0);
    wait_until_edge(window_start + WINDOW_CLOCKS + 300);
    expect_true(swap_seen_count > swaps, "the tap swap of band 1 was not seen");
    band_pattern[0] = BAND_RANDOM;
    band_pattern[1] = BAND_RANDOM;
  endtask

  // ------------------------------------------------------------------
  // Overrange register

  // The mirror logs the register as it stands in every core clock, so that a read can be matched
  // with the clock that took it. An access whose clock the bench cannot pin down leaves one outcome
  // for each clock it may have taken, and later reads weed them out.
  localparam int OVERRANGE_LOG = 4096;
  localparam int OVERRANGE_OUTCOMES = 16;
  localparam int OVERRANGE_STATE = 99;

  typedef enum int {OVERRANGE_READ, OVERRANGE_TAKE_READ, OVERRANGE_WRITE} overrange_access_t;

  logic [1:0] overrange_flags [OVERRANGE_LOG];
  logic [31:0] overrange_log [2][OVERRANGE_OUTCOMES][OVERRANGE_LOG];
  int overrange_bank = 0;
  int overrange_outcomes = 1;
  longint overrange_edge = 0;
  bit overrange_lost = 1'b0;
  longint overrange_timed = -1;
  bit overrange_replay_flags = 1'b0;

  // Planted wrong expectations (+overrange_fault=NAME), so that each check is seen to fail
  string overrange_fault = "none";

  // Figures
  int overrange_reads = 0;
  int overrange_writes = 0;
  int overrange_mismatches = 0;
  longint overrange_counted = 0;
  longint overrange_exact_words = 0;
  longint overrange_low_words = 0;
  int overrange_most_outcomes = 1;

  initial begin : overrange_start
    for (int e = 0; e < OVERRANGE_LOG; e++) begin
      overrange_flags[e] = 2'b00;
      for (int k = 0; k < OVERRANGE_OUTCOMES; k++) begin
        overrange_log[0][k][e] = 32'h0;
        overrange_log[1][k][e] = 32'h0;
      end
    end
    if (!$value$plusargs("overrange_fault=%s", overrange_fault)) overrange_fault = "none";
  end

  function automatic int overrange_at(input longint e);
    return int'(positive_mod(e, OVERRANGE_LOG));
  endfunction

  function automatic logic [31:0] overrange_value();
    return overrange_log[overrange_bank][0][overrange_at(overrange_edge)];
  endfunction

  function automatic logic [31:0] overrange_next(input logic [31:0] value, input logic [1:0] clipped,
      input logic [1:0] clear_bits, input bit count_clear, input bit take);
    logic [31:0] next;
    next = overrange_step(value, clipped, clear_bits, count_clear, take);
    if (overrange_fault == "count_wraps" && clipped != 2'b00 && next[31:16] == 16'hFFFF && value[31:16] == 16'hFFFF)
      next[31:16] = 16'h0;
    return next;
  endfunction

  function automatic void overrange_lose(input string reason);
    if (!overrange_lost) $display("NOTE overrange mirror stops at core edge %0d: %s", edge_count, reason);
    overrange_lost = 1'b1;
  endfunction

  // Core reset: the register is clear once the reset ends, and TVALID is low until the host
  // enables the stream again
  function automatic void overrange_clear_mirror();
    overrange_outcomes = 1;
    for (int e = 0; e < OVERRANGE_LOG; e++) overrange_log[overrange_bank][0][e] = 32'h0;
    overrange_lost = 1'b0;
  endfunction

  always @(posedge core_rst_n) if (overrange_fault != "core_reset_keeps") overrange_clear_mirror();
  always @(posedge cfg_rst_n) if (overrange_fault == "cfg_reset_clears") overrange_clear_mirror();

  // Saturation of both phases of word n, from the same history as the TDATA prediction
  function automatic logic [1:0] overrange_clips_with(input longint n, input int override_band,
      input logic signed [15:0] override_taps [2][4]);
    logic [47:0] words [4][3];
    logic signed [15:0] taps [2][4][4];
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 3; j++)
        words[b][j] = history_valid[history_index(n - j)][b] ? history_word[history_index(n - j)][b] : 48'h0;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++)
          taps[p][b][t] = (t >= TAPS) ? 16'sh0 :
                          (b == override_band) ? override_taps[p][t] : history_taps[history_index(n)][b][p][t];
    end
    return output_saturation(words, taps, TAPS, window_in_use, align_in_use, shift_in_use);
  endfunction

  function automatic logic [1:0] overrange_clips(input longint n);
    logic signed [15:0] none [2][4];
    logic [1:0] clipped;
    logic [1:0] other;
    bit found;
    found = 1'b0;
    clipped = 2'b00;
    if (hypothesis_on && n >= hypothesis_from) begin
      for (int c = 0; c < uncertain_cases[hypothesis_slot]; c++)
        if (uncertain_alive[hypothesis_slot][c]) begin
          other = overrange_clips_with(n, hypothesis_band, hypothesis_taps[c]);
          if (!found) clipped = other;
          else if (other != clipped)
            overrange_lose($sformatf("the saturation of word %0d depends on taps the stream has not settled", n));
          found = 1'b1;
        end
      if (found) return clipped;
    end
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 4; t++) none[p][t] = 16'sh0;
    return overrange_clips_with(n, -1, none);
  endfunction

  function automatic void overrange_advance(input logic [1:0] clipped);
    overrange_flags[overrange_at(overrange_edge)] = clipped;
    for (int k = 0; k < overrange_outcomes; k++)
      overrange_log[overrange_bank][k][overrange_at(overrange_edge + 1)] =
        overrange_next(overrange_log[overrange_bank][k][overrange_at(overrange_edge)], clipped, 2'b00, 1'b0, 1'b0);
    overrange_edge++;
  endfunction

  // Called once per core clock from the output check. The transfer launched at this edge is in
  // the register from the next clock on.
  function automatic void overrange_observe(input longint n, input bit observed_valid, input logic [31:0] observed);
    logic [1:0] clipped;
    int record;
    while (overrange_edge < edge_count) overrange_advance(2'b00);
    if (overrange_edge > edge_count) return;
    clipped = overrange_clips(n);
    for (int p = 0; p < 2; p++)
      if (observed_valid && !clipped[p] && (observed[16*p +: 16] == 16'h7FFF || observed[16*p +: 16] == 16'h8000)) begin
        overrange_exact_words++;
        if (overrange_fault == "limit_counts") clipped[p] = 1'b1;
      end
    if (!observed_valid && clipped != 2'b00) overrange_low_words++;
    if (overrange_replay_flags && replay_on && n >= replay_first_word && n < replay_first_word + replay_count) begin
      record = replay_first_record + int'(n - replay_first_word);
      checks_event++;
      if (clipped != arith_expected[record][34:33])
        fail($sformatf("overrange record %0d: saturation %b, the case file gives %b", record, clipped,
                       arith_expected[record][34:33]));
    end
    if (observed_valid || overrange_fault == "tvalid_low_counts") begin
      if (clipped != 2'b00) overrange_counted++;
      if (overrange_fault == "count_extra" && clipped != 2'b00 && overrange_counted == 1) overrange_advance(clipped);
      overrange_advance(clipped);
    end else begin
      overrange_advance(2'b00);
    end
  endfunction

  // Outcome slot k of the next bank, taken from outcome `from` with the access done in clock c
  // (c < 0 leaves it as it was). Returns 0 when an earlier slot already holds the same outcome.
  function automatic bit overrange_branch(input int k, input int from, input longint c, input logic [1:0] clear_bits,
      input bit count_clear, input bit take);
    int next_bank;
    logic [1:0] met;
    logic [31:0] value;
    next_bank = 1 - overrange_bank;
    for (int e = 0; e < OVERRANGE_LOG; e++) overrange_log[next_bank][k][e] = overrange_log[overrange_bank][from][e];
    if (c >= 0) begin
      met = overrange_flags[overrange_at(c - 1)];
      if (overrange_fault == "clear_wins") met = 2'b00;
      value = overrange_next(overrange_log[overrange_bank][from][overrange_at(c - 1)], met, clear_bits, count_clear,
                             take);
      overrange_log[next_bank][k][overrange_at(c)] = value;
      for (longint e = c + 1; e <= overrange_edge; e++) begin
        value = overrange_next(value, overrange_flags[overrange_at(e - 1)], 2'b00, 1'b0, 1'b0);
        overrange_log[next_bank][k][overrange_at(e)] = value;
      end
    end
    for (int j = 0; j < k; j++)
      if (overrange_log[next_bank][j][overrange_at(overrange_edge)] == overrange_log[next_bank][k][overrange_at(overrange_edge)] &&
          overrange_log[next_bank][j][overrange_at(overrange_edge - 1)] ==
          overrange_log[next_bank][k][overrange_at(overrange_edge - 1)])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string overrange_name(input overrange_access_t kind);
    case (kind)
      OVERRANGE_READ: return "OVERRANGE";
      OVERRANGE_TAKE_READ: return "OVERRANGE_TAKE";
      default: return "OVERRANGE write";
    endcase
  endfunction

  // An access that takes effect in one core clock from low to high. A read must match the register
  // in the clock before it in some outcome. With may_drop an access completed without effect is
  // also allowed.
  function automatic void overrange_apply(input overrange_access_t kind, input logic [31:0] wdata,
      input logic [31:0] rdata, input bit value_known, input bit may_drop, input longint low_edge,
      input longint high_edge, input string label);
    logic [1:0] clear_bits;
    bit count_clear;
    bit take;
    bit changes;
    bit matched;
    bit kept;
    int made;
    longint low;
    longint high;
    logic [31:0] previous;
    logic [31:0] first_value;
    logic [31:0] last_value;
    if (kind == OVERRANGE_WRITE) overrange_writes++;
    else overrange_reads++;
    if (overrange_lost) return;
    high = (high_edge > overrange_edge) ? overrange_edge : high_edge;
    low = (low_edge > high) ? high : low_edge;
    clear_bits = (kind == OVERRANGE_WRITE) ? wdata[1:0] : 2'b00;
    count_clear = (kind == OVERRANGE_WRITE) && wdata[8];
    take = kind == OVERRANGE_TAKE_READ;
    changes = take || clear_bits != 2'b00 || count_clear;
    made = 0;
    matched = 1'b0;
    first_value = overrange_log[overrange_bank][0][overrange_at(low - 1)];
    last_value = overrange_log[overrange_bank][0][overrange_at(high - 1)];
    for (int k = 0; k < overrange_outcomes && !overrange_lost; k++) begin
      kept = 1'b0;
      if (may_drop && (!value_known || rdata == 32'h0)) begin
        matched = 1'b1;
        kept = 1'b1;
        if (overrange_branch(made, k, -1, 2'b00, 1'b0, 1'b0)) made++;
      end
      for (longint c = low; c <= high && !overrange_lost; c++) begin
        previous = overrange_log[overrange_bank][k][overrange_at(c - 1)];
        if (kind != OVERRANGE_WRITE && value_known && previous != rdata) continue;
        matched = 1'b1;
        if (!changes) begin
          if (!kept && overrange_branch(made, k, -1, 2'b00, 1'b0, 1'b0)) made++;
          break;
        end
        if (made == OVERRANGE_OUTCOMES) begin
          overrange_lose($sformatf("%s %s left more than %0d outcomes", overrange_name(kind), label,
                                   OVERRANGE_OUTCOMES));
          break;
        end
        if (overrange_branch(made, k, c, clear_bits, count_clear, take)) made++;
      end
    end
    if (overrange_lost) return;
    if (!matched) begin
      overrange_mismatches++;
      if (first_value == last_value)
        fail($sformatf("%s reads %08h %s, expected %08h", overrange_name(kind), rdata, label, first_value));
      else
        fail($sformatf("%s reads %08h %s, expected a value from %08h to %08h (core clocks %0d to %0d)",
                       overrange_name(kind), rdata, label, first_value, last_value, low, high));

      // Carry on from what was read, as if the core took it in the last clock it could
      overrange_outcomes = 1;
      overrange_log[overrange_bank][0][overrange_at(high - 1)] = rdata;
      for (longint e = high; e <= overrange_edge; e++)
        overrange_log[overrange_bank][0][overrange_at(e)] =
          overrange_next((take && e == high) ? 32'h0 : overrange_log[overrange_bank][0][overrange_at(e - 1)],
                         overrange_flags[overrange_at(e - 1)], 2'b00, 1'b0, 1'b0);
      return;
    end
    overrange_bank = 1 - overrange_bank;
    overrange_outcomes = made;
    if (made > overrange_most_outcomes) overrange_most_outcomes = made;
  endfunction

  // Bookkeeping of a finished access. A timed access names its core clock in overrange_timed.
  function automatic void overrange_account(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
      input logic [31:0] rdata, input string label);
    overrange_access_t kind;
    longint low;
    longint high;
    if (addr != ADDR_OVERRANGE && addr != ADDR_OVERRANGE_TAKE) return;
    if (we && addr == ADDR_OVERRANGE_TAKE) return;
    kind = we ? OVERRANGE_WRITE : (addr == ADDR_OVERRANGE_TAKE) ? OVERRANGE_TAKE_READ : OVERRANGE_READ;
    if (access_view == VIEW_IN && !access_disturbed) begin
      if (!we) begin
        checks_register++;
        if ((rdata != 32'h0) != (overrange_fault == "in_reset_read"))
          fail($sformatf("%s reads %08h %s while the core is in reset", overrange_name(kind), rdata, label));
      end
      return;
    end
    low = access_request_edge + 1;
    high = access_ack_edge;
    if (overrange_timed >= 0) begin
      low = overrange_timed;
      high = overrange_timed;
    end
    checks_register += !we;
    overrange_apply(kind, wdata, rdata, !we && !access_aborted, access_view != VIEW_OUT || access_disturbed ||
                    access_aborted, low, high, label);
  endfunction

  task automatic overrange_access(input bit we, input logic [9:0] addr, input logic [31:0] data,
      output logic [31:0] rdata, input string label);
    bit saved;
    saved = auto_check;
    auto_check = 1'b0;
    reg_access(we, addr, data, rdata);
    auto_check = saved;
    overrange_account(we, addr, data, rdata, label);
  endtask

  task automatic overrange_read(input logic [9:0] addr, output logic [31:0] value, input string label);
    overrange_access(1'b0, addr, 32'h0, value, label);
  endtask

  task automatic overrange_check(input string label);
    logic [31:0] unused;
    overrange_access(1'b0, ADDR_OVERRANGE, 32'h0, unused, label);
  endtask

  task automatic overrange_take(input string label);
    logic [31:0] unused;
    overrange_access(1'b0, ADDR_OVERRANGE_TAKE, 32'h0, unused, label);
  endtask

  task automatic overrange_write(input logic [31:0] data, input string label);
    logic [31:0] unused;
    overrange_access(1'b1, ADDR_OVERRANGE, data, unused, label);
  endtask

  // An access whose request rises 0.3 ns after core edge `request`, as write_at_edge does for writes
  task automatic access_at_edge(input longint request, input bit we, input logic [9:0] addr, input logic [31:0] data,
      output logic [31:0] rdata);
    realtime target;
    realtime next_fall;
    real shift;
    host_after_fall();
    target = edge_time(request) + 0.3;
    next_fall = real'(cfg_fall_ps) / 1000.0 + CFG_PERIOD;
    if (target < next_fall + 2 * CFG_PERIOD) fail($sformatf("bench: an access timed for core edge %0d was scheduled too soon", request));
    shift = (target - next_fall) - CFG_PERIOD * $floor((target - next_fall) / CFG_PERIOD);
    cfg_shift_ns = shift;
    #(CFG_PERIOD + shift + 0.01);
    #(target - $realtime - 0.5);
    reg_access(we, addr, data, rdata);
    if (access_request_edge != request)
      fail($sformatf("bench: timed access raised at core edge %0d, aimed at %0d", access_request_edge, request));
  endtask

  // A timed access that the core takes in clock request + lead
  task automatic overrange_timed_access(input longint request, input int lead, input bit we, input logic [9:0] addr,
      input logic [31:0] data, output logic [31:0] rdata, input string label);
    bit saved;
    saved = auto_check;
    auto_check = 1'b0;
    access_at_edge(request, we, addr, data, rdata);
    auto_check = saved;
    overrange_timed = request + lead;
    overrange_account(we, addr, data, rdata, label);
    overrange_timed = -1;
  endtask

  // ------------------------------------------------------------------
  // Overrange stimulus

  // One band word per sample set, lane 0 of each band, in the clock after the next falling edge
  function automatic void overrange_load_impulse(input int band0, input int band1, input int band2, input int band3);
    impulse_word[0] = {36'h0, 12'(band0)};
    impulse_word[1] = {36'h0, 12'(band1)};
    impulse_word[2] = {36'h0, 12'(band2)};
    impulse_word[3] = {36'h0, 12'(band3)};
  endfunction

  // An impulse whose output is launched at core edge `launch` (window 0, every alignment 0)
  task automatic overrange_impulse_at(input longint launch, input int band0, input int band1, input int band2,
      input int band3);
    longint capture;
    capture = launch - LATENCY;
    if (capture - 2 <= edge_count) fail("bench: an impulse was scheduled in the past");
    wait_until_edge(capture - 2);
    #(edge_time(capture - 1) + 0.1 - $realtime);
    overrange_load_impulse(band0, band1, band2, band3);
    impulse_request = 1'b1;
    wait_until_edge(capture);
    if (impulse_launch_edge != capture - 1)
      fail($sformatf("bench: impulse captured at core edge %0d, aimed at %0d", impulse_launch_edge + 1, capture));
  endtask

  // One transfer with the given samples, then the stream quiet again
  task automatic overrange_pulse(input int band0, input int band1, input int band2, input int band3,
      input string label);
    overrange_load_impulse(band0, band1, band2, band3);
    impulse_request = 1'b1;
    wait_edges(LATENCY + 6);
    overrange_check(label);
  endtask

  task automatic overrange_quiet();
    for (int b = 0; b < 4; b++) band_pattern[b] = BAND_ZERO;
    valid_drop_permille = 0;
    wait_edges(LATENCY + 8);
  endtask

  task automatic overrange_noisy();
    for (int b = 0; b < 4; b++) band_pattern[b] = BAND_RANDOM;
  endtask

  // Tap 0 of one band per phase and sign, every other tap zero, so that lane 0 of a band word alone
  // sets the output. At shift 6 a sample of 1057 gives exactly 32,767 through h = 1984 and 1058
  // saturates, and 1024 gives exactly -32,768 through h = -2048 and 1025 saturates.
  task automatic overrange_kit_taps();
    reg_write(ADDR_CONTROL, 32'h0);
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++)
        tap_write_entry(b, p, OVERRANGE_STATE, (p != b % 2) ? 64'h0 : (b < 2) ? 64'h7C00 : 64'h8000);
  endtask

  task automatic overrange_kit_enable(input int shift);
    reg_write(ADDR_CONTROL, 32'h0);
    configure(0, 8'h00, shift);
    reg_write(ADDR_CAL_STATE, OVERRANGE_STATE);
    for (int b = 0; b < 4; b++) band_pattern[b] = BAND_ZERO;
    valid_drop_permille = 0;
    enable_stream(1'b0);
  endtask

  task automatic overrange_kit(input int shift);
    overrange_kit_taps();
    overrange_kit_enable(shift);
  endtask

  // Register left by the earlier test, read, taken and read again on a quiet stream
  task automatic overrange_settle(input string label);
    overrange_quiet();
    overrange_check(label);
    overrange_take(label);
    overrange_check({label, ", after the take"});
  endtask

  // ------------------------------------------------------------------
  // Overrange tests

  // Fields and clears, one transfer at a time
  task automatic overrange_fields();
    logic [9:0] neighbours [10] = '{10'h02F, 10'h032, 10'h033, 10'h038, 10'h070, 10'h0B0, 10'h0F0, 10'h130, 10'h230,
                                   10'h330};
    logic [31:0] unused;
    overrange_kit(6);
    overrange_take("on the quiet stream");

    // Each phase at both limits
    overrange_pulse(1058, 0, 0, 0, "after phase 0 saturated high through band 0");
    overrange_pulse(-1058, 0, 0, 0, "after phase 0 saturated low through band 0");
    overrange_pulse(0, 0, 1025, 0, "after phase 0 saturated low through band 2");
    overrange_pulse(0, 0, -1025, 0, "after phase 0 saturated high through band 2");
    overrange_take("after four phase 0 clips");
    overrange_pulse(0, 1058, 0, 0, "after phase 1 saturated high through band 1");
    overrange_pulse(0, -1058, 0, 0, "after phase 1 saturated low through band 1");
    overrange_pulse(0, 0, 0, 1025, "after phase 1 saturated low through band 3");
    overrange_pulse(0, 0, 0, -1025, "after phase 1 saturated high through band 3");
    overrange_take("after four phase 1 clips");
    overrange_pulse(2047, -2048, 0, 0, "after both phases saturated in one transfer");

    // Exactly at a limit without saturating, alone and beside a clip of the other phase
    overrange_pulse(1057, 0, 0, 0, "after phase 0 at exactly 32,767");
    overrange_pulse(0, 0, 1024, 0, "after phase 0 at exactly -32,768");
    overrange_pulse(0, 1057, 0, 0, "after phase 1 at exactly 32,767");
    overrange_pulse(0, 0, 0, 1024, "after phase 1 at exactly -32,768");
    overrange_pulse(1057, 0, 0, 1024, "after both phases exactly at a limit");
    overrange_take("after the exact limits");
    overrange_pulse(1057, 1058, 0, 0, "after phase 0 at 32,767 and phase 1 saturated");
    overrange_pulse(0, 0, 1024, -1025, "after phase 0 at -32,768 and phase 1 saturated");

    // W1C of each bit, COUNT_CLEAR, ignored bits and the take alias
    overrange_pulse(-1058, 0, 0, 0, "after a third clip");
    overrange_write(32'h0000_0001, "after clearing PHASE0_CLIPPED");
    overrange_check("after clearing PHASE0_CLIPPED");
    overrange_write(32'h0000_0002, "after clearing PHASE1_CLIPPED");
    overrange_check("after clearing PHASE1_CLIPPED");
    overrange_pulse(1058, -1058, 0, 0, "after both bits set again");
    overrange_write(32'hFFFF_FEFC, "after a write of every other bit");
    overrange_check("after a write of every other bit");
    overrange_write(32'h0000_0100, "after COUNT_CLEAR alone");
    overrange_check("after COUNT_CLEAR alone");
    overrange_pulse(0, 0, -1025, 0, "after a clip that follows COUNT_CLEAR");
    overrange_write(32'hFFFF_FFFF, "after a write of all ones");
    overrange_check("after a write of all ones");
    overrange_write(32'h0000_0103, "before writes to the take alias");
    overrange_pulse(1058, 0, 0, 1025, "before writes to the take alias");
    overrange_access(1'b1, ADDR_OVERRANGE_TAKE, 32'hFFFF_FFFF, unused, "");
    overrange_check("after a write of all ones to OVERRANGE_TAKE");
    overrange_take("after the writes");
    overrange_take("after a take");

    // Neighbours of the two addresses stay unmapped and leave the register alone
    overrange_pulse(0, 1058, 1025, 0, "before the neighbouring addresses");
    foreach (neighbours[i]) begin
      reg_write(neighbours[i], 32'hFFFF_FFFF);
      reg_check(neighbours[i]);
    end
    overrange_check("after writes and reads of the neighbouring addresses");
  endtask

  // Transfers with TVALID low never count. Each case puts saturating words on TDATA while TVALID
  // is low for one reason: a stopped stream, a reload, a settings write, dropped band valids and a
  // state change.
  task automatic overrange_low_transfers();
    overrange_kit(6);
    overrange_take("before the TVALID low cases");

    reg_write(ADDR_CONTROL, 32'h0);
    overrange_noisy();
    wait_edges(300);
    overrange_quiet();
    overrange_check("after saturating words with the stream disabled");

    overrange_noisy();
    reg_write(ADDR_CONTROL, 32'h1);
    wait_stream_on();
    wait_edges(40);
    overrange_quiet();
    overrange_check("after saturating words through a reload");

    overrange_noisy();
    wait_edges(50);
    reg_write(ADDR_OUTPUT_SHIFT, 32'd6);
    wait_edges(50);
    reg_write(ADDR_WINDOW, 32'd0);
    wait_edges(50);
    overrange_quiet();
    overrange_check("after saturating words through two settings writes");

    overrange_noisy();
    valid_drop_permille = 150;
    wait_edges(400);
    overrange_quiet();
    overrange_check("after saturating words with band valids dropped");

    overrange_noisy();
    reg_write(ADDR_CAL_STATE, OVERRANGE_STATE);
    wait_stream_on();
    wait_edges(40);
    overrange_quiet();
    overrange_check("after saturating words through a state change");
    $display("NOTE overrange: %0d words exactly at a limit and %0d saturated words with TVALID low so far",
             overrange_exact_words, overrange_low_words);
  endtask

  // Clock from a CONTROL request to its register update, from the fall of TVALID
  task automatic overrange_lead(output int lead);
    write_at_edge(edge_count + 150, ADDR_CONTROL, 32'h0);
    lead = 0;
    if (fall_observed_edge <= access_request_edge) fail("TVALID did not fall after the stream was disabled");
    else lead = int'(fall_observed_edge - 1 - access_request_edge);
    enable_stream(1'b0);
  endtask

  // Each kind of access swept across the clocks around a counted transfer. Transfer B is launched
  // at core edge c - 1 + offset, where c is the clock in which a like CONTROL write changes its
  // register, so at offset 0 B enters the register in the access's own clock.
  task automatic overrange_meetings();
    string kinds [5] = '{"W1C of PHASE0_CLIPPED", "W1C of PHASE1_CLIPPED", "COUNT_CLEAR", "OVERRANGE_TAKE",
                         "OVERRANGE read"};
    int lead;
    longint request;
    longint c;
    logic [31:0] during;
    logic [31:0] after;
    logic [31:0] wdata;
    logic [9:0] addr;
    bit we;
    bit outcome [7];
    string row;
    int phase_a;
    int phase_b;
    int expected_total;
    overrange_kit(6);
    overrange_lead(lead);
    $display("NOTE overrange: a CONTROL write takes effect %0d core clocks after its request on clk_%s", lead,
             (core_clock == CORE_B) ? "b" : "a");
    for (int kind = 0; kind < 5; kind++) begin
      row = "";
      for (int offset = -3; offset <= 3; offset++) begin
        overrange_take($sformatf("before the %s sweep", kinds[kind]));
        we = kind < 3;
        addr = (kind == 3) ? ADDR_OVERRANGE_TAKE : ADDR_OVERRANGE;
        wdata = (kind == 0) ? 32'h1 : (kind == 1) ? 32'h2 : (kind == 2) ? 32'h100 : 32'h0;
        phase_a = (kind == 1) ? 1 : (kind == 3) ? 1 : 0;
        phase_b = (kind == 1) ? 1 : 0;
        request = edge_count + 220;
        c = request + lead;
        fork
          overrange_timed_access(request, lead, we, addr, wdata, during,
                                 $sformatf("in the %s sweep at offset %0d", kinds[kind], offset));
          begin
            overrange_impulse_at(c - 40, phase_a ? 0 : 1058, phase_a ? -1058 : 0, 0, 0);
            overrange_impulse_at(c - 1 + offset, phase_b ? 0 : -1058, phase_b ? 1058 : 0, 0, 0);
          end
        join
        if (edge_count < c + 8) wait_until_edge(c + 8);
        overrange_read(ADDR_OVERRANGE_TAKE, after, $sformatf("after the %s sweep at offset %0d", kinds[kind], offset));
        case (kind)
          0, 1: outcome[offset + 3] = after[phase_b];
          4: outcome[offset + 3] = during[31:16] == 16'd1;
          default: outcome[offset + 3] = after[31:16] == 16'd1;
        endcase
        if (overrange_fault == "sweep_order") outcome[offset + 3] = !outcome[offset + 3];
        row = {row, $sformatf(" %0d", outcome[offset + 3])};

        // Lead-free checks: the take sees B exactly once, and no outcome comes back once it has changed
        if (kind == 3) begin
          expected_total = (overrange_fault == "take_once") ? 3 : 2;
          checks_event++;
          if (int'(during[31:16]) + int'(after[31:16]) != expected_total || !during[phase_a] ||
              !(during[phase_b] || after[phase_b]))
            fail($sformatf("OVERRANGE_TAKE at offset %0d returned %08h and left %08h: transfer B lost or counted twice",
                           offset, during, after));
        end
        if (offset > -3) begin
          checks_event++;
          if (outcome[offset + 2] && !outcome[offset + 3])
            fail($sformatf("%s sweep: the outcome at offset %0d goes back on that at offset %0d", kinds[kind], offset,
                           offset - 1));
        end
      end
      $display("NOTE overrange %s sweep on clk_%s, B outside the access at offsets -3 to 3:%s", kinds[kind],
               (core_clock == CORE_B) ? "b" : "a", row);
    end
  endtask

  // A take with cfg_req held: served once, so clips during the hold stay in the register
  task automatic overrange_held_take();
    int holds [3] = '{1, 7, 30};
    overrange_kit(6);
    overrange_take("before the held take");
    overrange_noisy();
    wait_edges(100);
    foreach (holds[i]) begin
      request_hold = holds[i];
      overrange_take($sformatf("held for %0d cycles", holds[i]));
      request_hold = 0;
      overrange_check($sformatf("after a take held for %0d cycles", holds[i]));
    end
    overrange_quiet();
    overrange_check("after the held takes");
    request_hold = 30;
    overrange_write(32'h0000_0103, "held for 30 cycles");
    request_hold = 0;
    overrange_pulse(1058, 0, 0, 0, "after a held clear");
  endtask

  // Count held at 65,535 after more than 65,536 counted transfers
  task automatic overrange_count_limit();
    logic [31:0] value;
    longint start;
    overrange_kit(0);
    overrange_take("before the count limit");
    start = overrange_counted;
    overrange_noisy();
    // Nearly every transfer saturates at shift 0, so the count follows the clocks
    while (overrange_counted - start < 64000) wait_edges(1000);
    while (overrange_counted - start < 65200) wait_edges(100);
    overrange_quiet();
    overrange_read(ADDR_OVERRANGE, value, "just under the count limit");
    $display("NOTE overrange: OVERRANGE reads %08h just under the count limit", value);
    overrange_noisy();
    while (overrange_counted - start < 66000) wait_edges(500);
    overrange_quiet();
    $display("NOTE overrange: %0d transfers counted since the take", overrange_counted - start);
    overrange_read(ADDR_OVERRANGE, value, "after more than 65,536 counted transfers");
    $display("NOTE overrange: OVERRANGE reads %08h after more than 65,536 counted transfers", value);
    overrange_write(32'h0000_0001, "at the count limit");
    overrange_check("after clearing PHASE0_CLIPPED at the count limit");
    overrange_pulse(-2048, 0, 0, 0, "after one more clip at the count limit");
    overrange_take("at the count limit");
    overrange_check("after the take at the count limit");
    overrange_pulse(0, 2047, 0, 0, "after the first clip once the count is cleared");
  endtask

  // Core reset alone and both resets together, mid-traffic with the register set, each at its
  // minimum length and followed by an access to each address in the first cycle after it
  task automatic overrange_first_access(input bit take, input string label);
    logic [31:0] value;
    hooks_on = 1'b0;
    overrange_read(take ? ADDR_OVERRANGE_TAKE : ADDR_OVERRANGE, value, label);
    overrange_read(take ? ADDR_OVERRANGE : ADDR_OVERRANGE_TAKE, value, {label, ", second access"});
    hooks_on = 1'b1;
    status_dropped_unknown = 1'b1;
  endtask

  task automatic overrange_core_resets();
    overrange_kit(6);
    for (int k = 0; k < 4; k++) begin
      overrange_noisy();
      wait_edges(200);
      overrange_check($sformatf("before reset %0d", k));
      if (k < 2) core_reset_pulse();
      else both_reset_pulse();
      overrange_first_access(k[0], $sformatf("in the first cycle after %s", (k < 2) ? "a core reset" :
                                             "both resets"));
      overrange_quiet();
      wait_port_out_of_reset();
      clear_status();
      overrange_kit_enable(6);
    end

    // Accesses while the core is in reset are dropped and flagged
    overrange_pulse(1058, 1058, 0, 0, "before accesses during a core reset");
    core_reset_assert();
    host_cycles(4);
    overrange_check("during a core reset");
    overrange_take("during a core reset");
    overrange_write(32'h0000_0103, "during a core reset");
    reg_check(ADDR_STATUS);
    host_cycles(4);
    core_reset_release();
    wait_port_out_of_reset();
    reg_check(ADDR_STATUS);
    clear_status();
    overrange_check("after the core reset");
    overrange_kit_enable(6);
    overrange_pulse(0, 0, 1025, 1025, "after the core reset and a clip");
  endtask

  // A cfg reset alone keeps the register, and a take met by one is either done or not done
  task automatic overrange_cfg_resets();
    logic [31:0] value;
    longint request;
    int length;
    overrange_kit(6);
    overrange_take("before the cfg resets");
    for (int k = 0; k < 2; k++) begin
      overrange_noisy();
      wait_edges(200);
      fork
        cfg_reset_pulse();
        begin
          #(8 * CFG_PERIOD - 40.0);
          for (int b = 0; b < 4; b++) band_pattern[b] = BAND_ZERO;
        end
      join
      if (k == 0) overrange_check("in the first cycle after a cfg reset");
      else overrange_take("in the first cycle after a cfg reset");
      reg_check(ADDR_STATUS);
      overrange_check("after a cfg reset");
    end

    overrange_take("before the cfg resets during a take");
    length = access_cycles;
    for (int k = 0; k <= length + 1; k++) begin
      overrange_pulse((k % 2) ? 1058 : 0, (k % 2) ? 0 : -1058, 0, 0, "before a take met by a cfg reset");
      value = 32'h0;
      hooks_on = 1'b0;
      auto_check = 1'b0;
      fork
        reg_read(ADDR_OVERRANGE_TAKE, value);
        begin
          reset_edge_in_cycle(k);
          cfg_reset_pulse();
        end
      join
      auto_check = 1'b1;
      hooks_on = 1'b1;
      request = access_request_edge;
      overrange_apply(OVERRANGE_TAKE_READ, 32'h0, value, !access_aborted, access_aborted, request + 1,
                      access_aborted ? edge_count : access_ack_edge, $sformatf("met by a cfg reset in cycle %0d", k));
      overrange_check($sformatf("after a take met by a cfg reset in cycle %0d", k));
      reg_check(ADDR_STATUS);
    end
    $display("NOTE overrange: takes met by a cfg reset in cycles 0 to %0d", length + 1);
  endtask

  // A rate switch each way keeps the register; counts checked in both modes
  task automatic overrange_rate_switch();
    overrange_kit(6);
    overrange_take("before the rate switches");
    for (int k = 0; k < 2; k++) begin
      overrange_noisy();
      wait_edges(300);
      overrange_quiet();
      overrange_check($sformatf("after clipping traffic on clk_%s", k ? "b" : "a"));
      overrange_noisy();
      wait_edges(100);
      reg_write(ADDR_RATE, k ? 32'h0 : 32'h1);
      if (overrange_fault == "rate_switch_clears") overrange_clear_mirror();
      overrange_check($sformatf("after a switch to clk_%s", k ? "a" : "b"));
      overrange_quiet();
      enable_stream(1'b0);
      overrange_check($sformatf("after the stream is enabled on clk_%s", k ? "a" : "b"));
      overrange_pulse(0, 1058, 0, 0, $sformatf("after a clip on clk_%s", k ? "a" : "b"));
    end
    overrange_take("after the rate switches");
  endtask

  // Directed cases of the model with exact limits, clips of every phase and sign, and saturated
  // words with TVALID low, at every shift that can saturate
  task automatic overrange_replay();
    logic [31:0] expected_register [ARITH_CASES];
    logic [31:0] value;
    string expected_file;
    string register_file;
    int cases;
    int first_register;
    int register_count;
    int first_clock;
    int clock_count;
    if (!$value$plusargs("overrange_expected=%s", expected_file))
      expected_file = "tests/cases/overrange/expected.hex";
    if (!$value$plusargs("overrange_register=%s", register_file))
      register_file = "tests/cases/overrange/overrange.hex";
    for (int i = 0; i < ARITH_CASES; i++) arith_case[i] = '1;
    $readmemh("tests/cases/overrange/cases.hex", arith_case);
    $readmemh("tests/cases/overrange/registers.hex", arith_register);
    $readmemh("tests/cases/overrange/taps.hex", arith_tap);
    $readmemh("tests/cases/overrange/words.hex", arith_word);
    $readmemh(expected_file, arith_expected);
    $readmemh(register_file, expected_register);
    replay_idle = 1'b1;
    overrange_replay_flags = 1'b1;
    cases = 0;
    while (cases < ARITH_CASES && arith_case[cases] != '1) begin
      first_register = int'(arith_case[cases][95:80]);
      register_count = int'(arith_case[cases][79:64]);
      first_clock = int'(arith_case[cases][31:16]);
      clock_count = int'(arith_case[cases][15:0]);
      for (int r = first_register; r < first_register + register_count; r++)
        reg_write(arith_register[r][41:32], arith_register[r][31:0]);
      wait_edges(300);
      overrange_take($sformatf("before case %0d", cases));
      replay_first_record = first_clock;
      replay_count = clock_count;
      replay_next = first_clock;
      replay_last = first_clock + clock_count - 1;
      replay_first_word = NEVER;
      replay_on = 1'b1;
      while (replay_next <= replay_last) #(core_period());
      wait_edges(LATENCY + 4);
      replay_on = 1'b0;
      overrange_read(ADDR_OVERRANGE_TAKE, value, $sformatf("after case %0d", cases));
      checks_register++;
      if (value != expected_register[cases])
        fail($sformatf("overrange case %0d: OVERRANGE_TAKE reads %08h, the case file gives %08h", cases, value,
                       expected_register[cases]));
      cases++;
    end
    overrange_replay_flags = 1'b0;
    if (cases == 0) fail("overrange: no cases read from tests/cases/overrange/cases.hex");
    $display("NOTE overrange: replayed %0d cases, %0d words exactly at a limit and %0d saturated words with TVALID low",
             cases, overrange_exact_words, overrange_low_words);
  endtask

  // Clear and take on scan_clk with the stream's own traffic
  task automatic overrange_scan();
    overrange_noisy();
    wait_edges(60);
    overrange_write(32'h0000_0002, "on scan_clk");
    overrange_quiet();
    overrange_check("after a clear on scan_clk");
    overrange_take("on scan_clk");
  endtask

  task automatic overrange_run();
    watchdog_ns = $realtime + 150000.0;
    $display("TEST overrange: OVERRANGE and OVERRANGE_TAKE after the %s test, read on a quiet stream against the ",
             test_name, "model's count of its clipped transfers, then the overrange cases of this run.");
    overrange_settle($sformatf("after the %s test", test_name));
    case (test_name)
      "workload": overrange_count_limit();
      "alt_rate": overrange_meetings();
      "registers": begin
        overrange_fields();
        overrange_low_transfers();
      end
      "held_request": begin
        overrange_meetings();
        overrange_held_take();
      end
      "core_reset": overrange_core_resets();
      "cfg_reset": overrange_cfg_resets();
      "rate_switch": overrange_rate_switch();
      "arith": overrange_replay();
      "scan": overrange_scan();
      default: ;
    endcase
    $display("NOTE overrange: %0d reads and %0d writes checked, %0d transfers counted, %0d words exactly at a limit, ",
             overrange_reads, overrange_writes, overrange_counted, overrange_exact_words,
             $sformatf("%0d saturated words with TVALID low, at most %0d outcomes open%s", overrange_low_words,
                       overrange_most_outcomes, overrange_lost ? ", mirror stopped" : ""));
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin : main
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_access = $test$plusargs("trace");
    case (test_name)
      "workload": test_workload();
      "alt_rate": test_alt_rate();
      "calibration": test_calibration();
      "cal_meetings": test_cal_meetings();
      "calibration_hold": test_calibration_hold();
      "core_reset": begin
        test_core_reset();
        test_both_resets();
        test_reset_meeting();
      end
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "rate_switch": begin
        test_rate_switch();
        test_switch_resets();
      end
      "switch_resets": test_switch_resets();
      "held_request": test_held_request();
      "reset_meeting": test_reset_meeting();
      "late_reload": begin
        test_late_reload();
        test_reset_shadow();
      end
      "reset_shadow": test_reset_shadow();
      "registers": test_registers();
      "scan": test_scan();
      "arith": test_arith();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE main_test_end_ns %0d", longint'($realtime / 1ns));
    overrange_run();
    finish_test();
  end

endmodule
