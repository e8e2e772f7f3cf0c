// Seille-HFB reference functions for the testbench, bit-exact with model/hfb_model.py
//
// filter_sum        S_p[n] of one phase, words[b][age] (age 0 is word n, invalid words zero), taps[b][t]
// round_saturate    output sample from S_p[n] and the output shift
// shift_sign        correlator sign c(m), +1 or -1, for one CAL_SHIFT bit
// correlation_term  one correlator term, the product added or subtracted by the sign
// lms_step          one 16-bit tap after its sign-LMS step
// window_valid      TVALID term of one band from the valids of words n, n-1 and n-2
// tap_age           word (0 is word n) that a tap reads, tap_lane the lane in it
// output_tdata      TDATA of both phases, taps[p][b][t]
// block_correlation one block's share of C_{p,t} from a band snapshot and an output snapshot
// lms_entry         a 64-bit tap memory entry after the update, upper taps unchanged
// saturated         the rounded sum lies outside the 16-bit range, so round_saturate gives a limit
// output_saturation saturated for both phases, bit p for phase p, taps[p][b][t]
// overrange_step    OVERRANGE after one core clock: the transfer entering it and the host's clears
//
// The constants carry a MODEL_ prefix so that a wildcard import beside the
// testbench's own package stays unambiguous.
package hfb_model_pkg;

  localparam int MODEL_TAPS = 4;
  localparam int MODEL_BANDS = 4;
  localparam int MODEL_BLOCK_CLOCKS = 256;

  function automatic int tap_age(input int tap, input int window, input int align_b);
    return (3 - (window - align_b - tap)) / 4;
  endfunction

  function automatic int tap_lane(input int tap, input int window, input int align_b);
    return window - align_b - tap + 4 * tap_age(tap, window, align_b);
  endfunction

  function automatic logic signed [11:0] sample_of(input logic [47:0] word, input int lane);
    return word[12 * lane +: 12];
  endfunction

  function automatic logic signed [27:0] filter_sum(input logic [47:0] words [4][3],
                                                    input logic signed [15:0] taps [4][4],
                                                    input int tap_count, input int window,
                                                    input logic [7:0] align);
    logic signed [27:0] total;
    logic signed [11:0] coefficient;
    logic signed [11:0] value;
    logic signed [23:0] product;
    int align_b;
    total = '0;
    for (int band = 0; band < MODEL_BANDS; band++) begin
      align_b = int'(align[2 * band +: 2]);
      for (int tap = 0; tap < tap_count; tap++) begin
        coefficient = taps[band][tap][15:4];
        value = sample_of(words[band][tap_age(tap, window, align_b)],
                          tap_lane(tap, window, align_b));
        product = coefficient * value;
        total = total + 28'(product);
      end
    end
    return total;
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic signed [27:0] sum,
                                                        input int shift);
    logic signed [28:0] value;
    value = 29'(sum);
    if (shift > 0) value = value + (29'sd1 <<< (shift - 1));
    value = value >>> shift;
    if (value > 29'sd32767) return 16'sh7fff;
    if (value < -29'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] output_tdata(input logic [47:0] words [4][3],
                                               input logic signed [15:0] taps [2][4][4],
                                               input int tap_count, input int window,
                                               input logic [7:0] align, input int shift);
    logic signed [15:0] phase_taps [4][4];
    logic [31:0] tdata;
    for (int phase = 0; phase < 2; phase++) begin
      phase_taps = taps[phase];
      tdata[16 * phase +: 16] = round_saturate(
          filter_sum(words, phase_taps, tap_count, window, align), shift);
    end
    return tdata;
  endfunction

  function automatic bit window_valid(input bit valids [3], input int tap_count,
                                      input int window, input int align_b);
    for (int tap = 0; tap < tap_count; tap++) begin
      if (!valids[tap_age(tap, window, align_b)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int shift_sign(input bit quarter, input int m);
    int lane;
    lane = ((m % 4) + 4) % 4;
    if (quarter) return lane < 2 ? 1 : -1;
    return lane % 2 == 0 ? 1 : -1;
  endfunction

  function automatic logic signed [39:0] correlation_term(input logic signed [15:0] output_sample,
                                                          input logic signed [11:0] input_sample,
                                                          input int sign);
    logic signed [39:0] product;
    product = output_sample * input_sample;
    return sign > 0 ? product : -product;
  endfunction

  function automatic logic signed [39:0] block_correlation(input logic [47:0] band_block [256],
                                                           input logic [31:0] output_block [256],
                                                           input int phase, input int tap,
                                                           input int window, input int align_b,
                                                           input bit quarter);
    logic signed [39:0] total;
    logic signed [15:0] output_sample;
    int index;
    total = '0;
    for (int address = 0; address < MODEL_BLOCK_CLOCKS; address++) begin
      index = 4 * address + window - align_b - tap;
      if (index >= 0) begin
        output_sample = output_block[address][16 * phase +: 16];
        total = total + correlation_term(output_sample,
                                         sample_of(band_block[index / 4], index % 4),
                                         shift_sign(quarter, index));
      end
    end
    return total;
  endfunction

  function automatic logic signed [15:0] lms_step(input logic signed [15:0] tap,
                                                  input logic signed [39:0] correlation,
                                                  input logic [7:0] step,
                                                  input logic [31:0] threshold);
    logic signed [40:0] magnitude;
    logic signed [40:0] limit;
    logic signed [17:0] value;
    if (correlation == 0) return tap;
    magnitude = 41'(correlation);
    if (magnitude < 0) magnitude = -magnitude;
    limit = $signed({1'b0, threshold, 8'd0});
    if (magnitude < limit) return tap;
    value = 18'(tap);
    if (correlation > 0) value = value - $signed({10'd0, step});
    else value = value + $signed({10'd0, step});
    if (value > 18'sd32767) return 16'sh7fff;
    if (value < -18'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic logic [63:0] lms_entry(input logic [63:0] entry,
                                            input logic signed [39:0] correlations [4],
                                            input int tap_count, input logic [7:0] step,
                                            input logic [31:0] threshold);
    logic [63:0] result;
    result = entry;
    for (int tap = 0; tap < tap_count; tap++) begin
      result[16 * tap +: 16] = lms_step(entry[16 * tap +: 16], correlations[tap], step, threshold);
    end
    return result;
  endfunction

  // Overrange register

  localparam int MODEL_COUNT_LIMIT = 65535;

  function automatic bit saturated(input logic signed [27:0] sum, input int shift);
    logic signed [28:0] value;
    value = 29'(sum);
    if (shift > 0) value = value + (29'sd1 <<< (shift - 1));
    value = value >>> shift;
    return value > 29'sd32767 || value < -29'sd32768;
  endfunction

  function automatic logic [1:0] output_saturation(input logic [47:0] words [4][3],
                                                   input logic signed [15:0] taps [2][4][4],
                                                   input int tap_count, input int window,
                                                   input logic [7:0] align, input int shift);
    logic signed [15:0] phase_taps [4][4];
    logic [1:0] clipped;
    for (int phase = 0; phase < 2; phase++) begin
      phase_taps = taps[phase];
      clipped[phase] = saturated(filter_sum(words, phase_taps, tap_count, window, align), shift);
    end
    return clipped;
  endfunction

  // A clear or a take in the clock in which a transfer enters acts first, so the transfer is kept
  function automatic logic [31:0] overrange_step(input logic [31:0] register, input logic [1:0] clipped,
                                                 input logic [1:0] clear_bits, input bit count_clear,
                                                 input bit take);
    logic [1:0] bits;
    int count;
    bits = register[1:0];
    count = int'(register[31:16]);
    if (take) begin
      bits = 2'b00;
      count = 0;
    end
    bits = bits & ~clear_bits;
    if (count_clear) count = 0;
    if (clipped != 2'b00) begin
      bits = bits | clipped;
      if (count < MODEL_COUNT_LIMIT) count++;
    end
    return {16'(count), 14'h0, bits};
  endfunction

endpackage
