// Correlates the output snapshot of a block with the window's band snapshot
// during the following block. Band words are read at block offsets 0 to 255 and
// wait in a delay line for the output words, which are read seven clocks later
// from the other pair. Each clock the window select picks every tap's sample,
// and 2 x TAPS Booth multipliers add or subtract the products into 40-bit
// accumulators, the sign being the band's frequency-shift pattern at that tap.

module hfb_correlator
    import hfb_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic                                         clk,
    input  logic                                         rst,
    input  logic                                         test_enable,

    input  logic [7:0]                                   block_offset,
    input  logic                                         block_parity,

    input  logic                                         window_active,
    input  logic [1:0]                                   window_band,
    input  logic                                         correlate,
    input  logic                                         first_pass,

    input  logic [1:0]                                   window,
    input  logic [7:0]                                   align,
    input  logic [3:0]                                   cal_shift,

    output logic                                         band_read_enable,
    output logic [1:0]                                   band_read_band,
    output logic                                         band_read_half,
    output logic                                         output_read_enable,
    output logic                                         output_read_half,
    input  logic [WORD_BITS-1:0]                         band_read_data,
    input  logic [31:0]                                  output_read_data,

    output logic [1:0][TAPS-1:0][39:0]                   correlation
);

    localparam int CORRELATION_BITS = 40;
    localparam int OUTPUT_LAG = 7;
    localparam int SELECT_LAG = 10;
    localparam int DELAY_WORDS = 10;

    typedef logic [CORRELATION_BITS-1:0] wide_t;

    typedef struct packed {
        wide_t carry;
        wide_t sum;
    } wide_pair_t;

    function automatic wide_pair_t compress(input wide_t a, input wide_t b, input wide_t c);
        wide_pair_t result;

        result.sum = a ^ b ^ c;
        result.carry = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Read requests
    // The band half of the previous block is read at the current offset, and
    // the snapshot unit uses the same address for its writes and reads.
    typedef struct packed {
        logic half;
        logic first;
        logic no_previous;
        logic no_second;
    } request_t;

    logic                      request_valid;
    request_t                  request;
    logic [SELECT_LAG-1:0]     valid_delay;
    request_t [SELECT_LAG-1:0] request_delay;

    assign request_valid = window_active & correlate;
    assign request.half = ~block_parity;
    assign request.first = first_pass & (block_offset == 8'd0);
    assign request.no_previous = block_offset == 8'd0;
    assign request.no_second = block_offset <= 8'd1;

    assign band_read_enable = request_valid;
    assign band_read_band = window_band;
    assign band_read_half = request.half;

    always_ff @(posedge clk) begin
        if (rst || !window_active) begin
            valid_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[SELECT_LAG-2:0], request_valid};
        end
    end

    always_ff @(posedge clk) begin
        request_delay <= {request_delay[SELECT_LAG-2:0], request};
    end

    // The output word of an address is requested seven clocks after its band word.
    assign output_read_enable = valid_delay[OUTPUT_LAG-1];
    assign output_read_half = request_delay[OUTPUT_LAG-1].half;

    // Band delay line
    // Word a reaches stage 7 together with its output word, and stages 8 and
    // 9 then hold words a-1 and a-2 for the window select.
    logic [DELAY_WORDS-1:0][WORD_BITS-1:0] band_delay;
    logic [31:0]                           output_word;

    always_ff @(posedge clk) begin
        band_delay[0] <= band_read_data;
        for (int stage = 1; stage < DELAY_WORDS; stage++) begin
            band_delay[stage] <= band_delay[stage-1];
        end
        output_word <= output_read_data;
    end

    // Window select and shift sign
    // Samples before the block count as zero. The sign pattern of tap t
    // depends only on w - d - t mod 4, so it is fixed for the whole pass.
    request_t                                  select_request;
    logic [3*WORD_BITS-1:0]                    sample_window;
    logic [1:0]                                band_align;
    logic                                      quarter_shift;
    logic [TAPS-1:0][3:0]                      sample_index;
    logic [TAPS-1:0][SAMPLE_BITS-1:0]          sample_next;
    logic [TAPS-1:0]                           negate_next;

    assign select_request = request_delay[SELECT_LAG-1];
    assign band_align = align[2*window_band +: 2];
    assign quarter_shift = cal_shift[window_band];
    assign sample_window[2*WORD_BITS +: WORD_BITS] = band_delay[OUTPUT_LAG];
    assign sample_window[WORD_BITS +: WORD_BITS] = band_delay[OUTPUT_LAG+1] & {WORD_BITS{~select_request.no_previous}};
    assign sample_window[0 +: WORD_BITS] = band_delay[OUTPUT_LAG+2] & {WORD_BITS{~select_request.no_second}};

    for (genvar t = 0; t < TAPS; t++) begin : g_select
        assign sample_index[t] = 4'd8 + {2'd0, window} - {2'd0, band_align} - 4'(t);
        assign sample_next[t] = sample_window[SAMPLE_BITS*sample_index[t] +: SAMPLE_BITS];
        assign negate_next[t] = quarter_shift ? sample_index[t][1] : sample_index[t][0];
    end

    logic                                      select_valid;
    logic                                      select_first;
    logic [TAPS-1:0][SAMPLE_BITS-1:0]          sample;
    logic [TAPS-1:0]                           negate;
    logic [1:0][OUTPUT_BITS-1:0]               output_sample;

    always_ff @(posedge clk) begin
        if (rst || !window_active) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= valid_delay[SELECT_LAG-1];
        end
    end

    always_ff @(posedge clk) begin
        select_first <= select_request.first;
        sample <= sample_next;
        negate <= negate_next;
        output_sample <= output_word;
    end

    // Products in carry-save form
    // Rows are sign-extended to the accumulator width, so the pair adds to
    // the exact product modulo 2^40. Each Booth digit's negation adds one
    // in a seventh row.
    logic [1:0][TAPS-1:0] [CORRELATION_BITS-1:0] product_sum_next;
    logic [1:0][TAPS-1:0] [CORRELATION_BITS-1:0] product_carry_next;

    for (genvar p = 0; p < 2; p++) begin : g_phase
        for (genvar t = 0; t < TAPS; t++) begin : g_tap
            logic [BOOTH_BITS-1:0] digits;
            wide_t                 multiplicand;
            wide_t [BOOTH_DIGITS:0] rows;
            wide_pair_t            level_1a;
            wide_pair_t            level_1b;
            wide_pair_t            level_2;
            wide_pair_t            level_3;
            wide_pair_t            level_4;

            assign digits = booth_recode(sample[t]);
            assign multiplicand = wide_t'(signed'(output_sample[p]));

            always_comb begin
                rows[BOOTH_DIGITS] = '0;
                for (int k = 0; k < BOOTH_DIGITS; k++) begin
                    logic  negative;
                    logic  two;
                    logic  one;
                    wide_t magnitude;

                    {negative, two, one} = digits[DIGIT_BITS*k +: DIGIT_BITS];
                    magnitude = (multiplicand & {CORRELATION_BITS{one}}) | ((multiplicand << 1) & {CORRELATION_BITS{two}});
                    rows[k] = (magnitude ^ {CORRELATION_BITS{negative}}) << (2*k);
                    rows[BOOTH_DIGITS][2*k] = negative;
                end
            end

            assign level_1a = compress(rows[0], rows[1], rows[2]);
            assign level_1b = compress(rows[3], rows[4], rows[5]);
            assign level_2 = compress(level_1a.sum, level_1a.carry, level_1b.sum);
            assign level_3 = compress(level_2.sum, level_2.carry, level_1b.carry);
            assign level_4 = compress(level_3.sum, level_3.carry, rows[BOOTH_DIGITS]);
            assign product_sum_next[p][t] = level_4.sum;
            assign product_carry_next[p][t] = level_4.carry;
        end
    end

    logic                                        product_valid;
    logic                                        product_first;
    logic [TAPS-1:0]                             product_negate;
    logic [1:0][TAPS-1:0][CORRELATION_BITS-1:0]  product_sum;
    logic [1:0][TAPS-1:0][CORRELATION_BITS-1:0]  product_carry;

    always_ff @(posedge clk) begin
        if (rst || !window_active) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_first <= select_first;
        product_negate <= negate;
        product_sum <= product_sum_next;
        product_carry <= product_carry_next;
    end

    // Accumulators
    // A subtraction is done as ~(~acc + product), which keeps the product in
    // carry-save form up to the one carry-propagate add.
    logic accumulate_clk;

    hfb_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (accumulate_clk)
    );

    logic [1:0][TAPS-1:0][CORRELATION_BITS-1:0] correlation_next;

    for (genvar p = 0; p < 2; p++) begin : g_accumulate_phase
        for (genvar t = 0; t < TAPS; t++) begin : g_accumulate_tap
            wide_t      invert;
            wide_t      base;
            wide_pair_t merged;

            assign invert = {CORRELATION_BITS{product_negate[t]}};
            assign base = (correlation[p][t] & {CORRELATION_BITS{~product_first}}) ^ invert;
            assign merged = compress(base, product_sum[p][t], product_carry[p][t]);
            assign correlation_next[p][t] = (merged.sum + merged.carry) ^ invert;
        end
    end

    always_ff @(posedge accumulate_clk) begin
        correlation <= correlation_next;
    end

endmodule
