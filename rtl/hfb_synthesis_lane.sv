// One band lane of the synthesis array. Each clock we pick TAPS samples out of the last three
// band words, at the position set by the window select and the band's alignment, and multiply
// each by its phase 0 and phase 1 tap. The taps arrive as radix-4 Booth digits, so the first
// rank holds six selected partial products per multiplier and the second compresses them into
// a carry-save pair whose sum is the product modulo 2^28.

module hfb_synthesis_lane
    import hfb_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 valid,
    input  logic [WORD_BITS-1:0]                 word_now,
    input  logic [WORD_BITS-1:0]                 word_prev,
    input  logic [WORD_BITS-1:0]                 word_prev2,
    input  logic                                 valid_now,
    input  logic                                 valid_prev,
    input  logic                                 valid_prev2,
    input  logic [1:0]                           window,
    input  logic [1:0]                           align,
    input  logic [TAPS-1:0][BOOTH_BITS-1:0]      booth_p0,
    input  logic [TAPS-1:0][BOOTH_BITS-1:0]      booth_p1,
    output logic [TAPS-1:0][SUM_BITS-1:0]        product_sum_p0,
    output logic [TAPS-1:0][SUM_BITS-1:0]        product_carry_p0,
    output logic [TAPS-1:0][SUM_BITS-1:0]        product_sum_p1,
    output logic [TAPS-1:0][SUM_BITS-1:0]        product_carry_p1,
    output logic                                 window_valid
);

    typedef struct packed {
        logic [BOOTH_DIGITS-1:0][SAMPLE_BITS:0] rows;
        logic [BOOTH_DIGITS-1:0]                negative;
    } partial_products_t;

    // Each row's sign bit is stored inverted, which adds 2^(12+2k) to row k
    // and saves its sign extension. The correction takes all six back off.
    localparam row_t SIGN_CORRECTION = -row_t'(24'h555000);

    // Booth partial products
    function automatic partial_products_t booth_select(input logic [SAMPLE_BITS-1:0] sample,
                                                       input logic [BOOTH_BITS-1:0] digits);
        logic [SAMPLE_BITS:0] single;
        logic [SAMPLE_BITS:0] double;
        logic [SAMPLE_BITS:0] magnitude;
        logic [SAMPLE_BITS:0] selected;
        logic [BOOTH_DIGITS-1:0][SAMPLE_BITS:0] rows;
        logic [BOOTH_DIGITS-1:0] negative;
        logic two;
        logic one;

        single = {sample[SAMPLE_BITS-1], sample};
        double = {sample, 1'b0};
        for (int k = 0; k < BOOTH_DIGITS; k++) begin
            {negative[k], two, one} = digits[DIGIT_BITS*k +: DIGIT_BITS];
            magnitude = (single & {(SAMPLE_BITS+1){one}}) | (double & {(SAMPLE_BITS+1){two}});
            selected = magnitude ^ {(SAMPLE_BITS+1){negative[k]}};
            rows[k] = {~selected[SAMPLE_BITS], selected[SAMPLE_BITS-1:0]};
        end
        return {rows, negative};
    endfunction

    // Product compression, seven rows to two
    function automatic carry_save_t compress(input partial_products_t partial);
        logic [BOOTH_DIGITS-1:0][SAMPLE_BITS:0] selected;
        logic [BOOTH_DIGITS-1:0] negative;
        row_t [BOOTH_DIGITS-1:0] rows;
        row_t correction;
        carry_save_t low;
        carry_save_t high;

        {selected, negative} = partial;
        correction = SIGN_CORRECTION;
        for (int k = 0; k < BOOTH_DIGITS; k++) begin
            rows[k] = row_t'(selected[k]) << (2 * k);
            correction[2*k] = negative[k];
        end
        low = add_4to2(rows[0], rows[1], rows[2], rows[3]);
        high = add_3to2(rows[4], rows[5], correction);
        return add_4to2(low.sum, low.carry, high.sum, high.carry);
    endfunction

    // Twelve samples, oldest first
    logic [WORD_BITS-1:0] word_masked;
    logic [3*WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] history;

    assign word_masked = word_now & {WORD_BITS{valid_now}};
    assign history = {word_masked, word_prev, word_prev2};

    // Window position, one-hot in window - align + 3. It is registered in the
    // lane because it steers every sample mux, so word n uses the settings
    // held before its own capture edge.
    logic [6:0] position;

    always_ff @(posedge clk) begin
        position <= 7'b1 << ({1'b0, window} + 3'd3 - {1'b0, align});
    end

    // Words that the window reaches
    logic window_complete;

    always_comb begin
        window_complete = 1'b0;
        for (int j = 0; j < 7; j++) begin
            window_complete |= position[j]
                             & (valid_now || j < 3)
                             & (valid_prev || j > TAPS + 1)
                             & (valid_prev2 || j > TAPS - 3);
        end
    end

    // Partial products
    partial_products_t [TAPS-1:0] partial_p0;
    partial_products_t [TAPS-1:0] partial_p1;
    logic [TAPS-1:0][SAMPLE_BITS-1:0] sample;

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            sample[t] = '0;
            for (int j = 0; j < 7; j++) begin
                sample[t] |= history[j + 5 - t] & {SAMPLE_BITS{position[j]}};
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < TAPS; t++) begin
            partial_p0[t] <= booth_select(sample[t], booth_p0[t]);
            partial_p1[t] <= booth_select(sample[t], booth_p1[t]);
        end
    end

    // Products
    carry_save_t [TAPS-1:0] product_p0;
    carry_save_t [TAPS-1:0] product_p1;

    always_ff @(posedge clk) begin
        for (int t = 0; t < TAPS; t++) begin
            product_p0[t] <= compress(partial_p0[t]);
            product_p1[t] <= compress(partial_p1[t]);
        end
    end

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            product_sum_p0[t] = product_p0[t].sum;
            product_carry_p0[t] = product_p0[t].carry;
            product_sum_p1[t] = product_p1[t].sum;
            product_carry_p1[t] = product_p1[t].carry;
        end
    end

    // Valid, one flop per rank
    logic valid_partial;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_partial <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            valid_partial <= valid & window_complete;
            window_valid <= valid_partial;
        end
    end

endmodule
