// Data path widths and arithmetic shared by the lanes, the summation and the tap bank

package hfb_pkg;

    localparam int SAMPLE_BITS = 12;
    localparam int WORD_SAMPLES = 4;
    localparam int WORD_BITS = SAMPLE_BITS * WORD_SAMPLES;
    localparam int TAP_BITS = 16;
    localparam int SUM_BITS = 28;
    localparam int OUTPUT_BITS = 16;
    localparam int BOOTH_DIGITS = 6;
    localparam int DIGIT_BITS = 3;
    localparam int BOOTH_BITS = BOOTH_DIGITS * DIGIT_BITS;

    typedef logic [SUM_BITS-1:0] row_t;

    typedef struct packed {
        row_t carry;
        row_t sum;
    } carry_save_t;

    // Radix-4 Booth digits, {neg, two, one} each
    function automatic logic [BOOTH_BITS-1:0] booth_recode(input logic signed [SAMPLE_BITS-1:0] multiplier);
        logic [SAMPLE_BITS:0] extended;
        logic [2:0] triple;
        logic [BOOTH_BITS-1:0] digits;

        extended = {multiplier, 1'b0};
        for (int k = 0; k < BOOTH_DIGITS; k++) begin
            triple = extended[2*k +: 3];
            digits[DIGIT_BITS*k + 2] = triple[2];
            digits[DIGIT_BITS*k + 1] = (triple == 3'b011) || (triple == 3'b100);
            digits[DIGIT_BITS*k] = triple[1] ^ triple[0];
        end
        return digits;
    endfunction

    // 3:2 compressor over whole rows
    function automatic carry_save_t add_3to2(input row_t a, input row_t b, input row_t c);
        carry_save_t result;

        result.sum = a ^ b ^ c;
        result.carry = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // 4:2 compressor over whole rows
    function automatic carry_save_t add_4to2(input row_t a, input row_t b, input row_t c, input row_t d);
        row_t partial;
        row_t column_carry;
        row_t select;
        carry_save_t result;

        // The column carry depends on a, b and c alone, so it never ripples,
        // and the slowest input to either output passes three XORs.
        partial = a ^ b ^ c;
        column_carry = ((a & b) | (a & c) | (b & c)) << 1;
        select = partial ^ d;
        result.sum = select ^ column_carry;
        result.carry = ((select & column_carry) | (~select & d)) << 1;
        return result;
    endfunction

endpackage
