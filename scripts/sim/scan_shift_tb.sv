// Scan shift through every chain of the stitched gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = LONGEST_CHAIN + 256;
  localparam int SHIFT_CYCLES = PATTERN_BITS + LONGEST_CHAIN;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic [47:0] band0_data = '0;
  logic [47:0] band1_data = '0;
  logic [47:0] band2_data = '0;
  logic [47:0] band3_data = '0;
  logic        band0_valid = 1'b0;
  logic        band1_valid = 1'b0;
  logic        band2_valid = 1'b0;
  logic        band3_valid = 1'b0;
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
`include "ports.svh"
  );

  // Clocks
  // Each clock stops after a falling edge, so a parked clock stays low.
  bit pll_run = 1'b1;
  bit cfg_run = 1'b1;
  bit scan_run = 1'b0;

  initial while (pll_run) begin
    #0.5 clk_a = 1'b1;
    #0.5 clk_a = 1'b0;
  end

  initial begin
    #0.2;
    while (pll_run) begin
      #0.625 clk_b = 1'b1;
      #0.625 clk_b = 1'b0;
    end
  end

  initial while (cfg_run) begin
    #10 cfg_clk = 1'b1;
    #10 cfg_clk = 1'b0;
  end

  initial begin
    wait (scan_run);
    while (scan_run) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  end

  // Patterns
  // Every chain gets its own pattern: a walking 1 and a walking 0 at a place
  // that differs per chain, 0011 pairs, then an LFSR seeded by the chain
  // number, so that a chain fed from the wrong scan_in is told apart.
  logic [PATTERN_BITS-1:0] pattern [CHAIN_COUNT];
  logic [SHIFT_CYCLES-1:0] observed [CHAIN_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'(chain + 1) * 16'h9e37;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (index < 64) begin
          pattern[chain][index] = index == 8 + 3 * chain;
        end else if (index < 128) begin
          pattern[chain][index] = index != 72 + 3 * chain;
        end else if (index < 384) begin
          pattern[chain][index] = (index / 2) % 2;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][index] = lfsr[0];
        end
      end
    end
  end

  // Expected scan_out after a shift edge, for a chain of the given length
  function automatic logic expected_bit(input int source, input int length, input int edge_index);
    int index;
    index = edge_index - length + 1;
    if (index < 0 || index >= PATTERN_BITS) return 1'bx;
    return pattern[source][index] ^ length[0];
  endfunction

  // Scan entry and shift
  int errors = 0;
  int checked_bits = 0;

  initial begin
    #20 scan_mode = 1'b1;

    // Each PLL clock and cfg_clk gets whole low phases after scan_mode
    // rises, then parks low, so that every gate latch closes.
    #40 pll_run = 1'b0;
    cfg_run = 1'b0;
    #40;
    if (clk_a !== 1'b0 || clk_b !== 1'b0 || cfg_clk !== 1'b0) begin
      $display("scan shift: a functional clock did not park low");
      errors++;
    end
    scan_en = 1'b1;
    #20 scan_run = 1'b1;

    for (int edge_index = 0; edge_index < SHIFT_CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
      end
    end
    scan_run = 1'b0;

    // Compare
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int mismatches;
      int first_mismatch;
      length = chain_length(chain);
      mismatches = 0;
      first_mismatch = -1;
      for (int edge_index = length - 1; edge_index < length - 1 + PATTERN_BITS; edge_index++) begin
        checked_bits++;
        if (observed[chain][edge_index] !== expected_bit(chain, length, edge_index)) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = edge_index;
        end
      end
      if (mismatches == 0) begin
        if (length[0]) $display("chain %0d: %0d flops, %0d bits back inverted", chain, length, PATTERN_BITS);
        else $display("chain %0d: %0d flops, %0d bits back", chain, length, PATTERN_BITS);
      end else begin
        int source;
        int found_length;
        errors++;
        $display("chain %0d: %0d of %0d bits wrong at length %0d, first after shift edge %0d (got %b, expected %b)",
                 chain, mismatches, PATTERN_BITS, length, first_mismatch, observed[chain][first_mismatch],
                 expected_bit(chain, length, first_mismatch));
        diagnose(chain, source, found_length);
        if (source < 0) begin
          $display("chain %0d: scan_out[%0d] matches no scan_in at any length", chain, chain);
        end else begin
          $display("chain %0d: scan_out[%0d] carries scan_in[%0d] after %0d flops", chain, chain, source, found_length);
        end
      end
    end

    $display("scan shift: %0d chains, %0d shift cycles, %0d bits compared, %0d chains wrong",
             CHAIN_COUNT, SHIFT_CYCLES, checked_bits, errors);
    $display("SCAN_SHIFT_SIM %s", errors ? "FAIL" : "PASS");
    $finish;
  end

  // Diagnosis of a wrong chain
  // Look for the scan_in and the length whose first 128 pattern bits
  // scan_out does show. A task, because Icarus fails on a string function
  // that returns from inside a loop.
  task automatic diagnose(input int chain, output int found_source, output int found_length);
    found_source = -1;
    found_length = 0;
    for (int source = 0; source < CHAIN_COUNT && found_source < 0; source++) begin
      for (int length = 1; length <= SHIFT_CYCLES - 128 && found_source < 0; length++) begin
        bit matched;
        matched = 1'b1;
        for (int index = 0; index < 128 && matched; index++) begin
          if (observed[chain][length - 1 + index] !== (pattern[source][index] ^ length[0])) matched = 1'b0;
        end
        if (matched) begin
          found_source = source;
          found_length = length;
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    #((SHIFT_CYCLES + 100) * 10 + 1000);
    $display("scan shift: time-out");
    $display("SCAN_SHIFT_SIM FAIL");
    $finish;
  end

endmodule
