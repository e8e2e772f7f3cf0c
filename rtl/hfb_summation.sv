// Cross-band summation for one output phase. The 4 x TAPS carry-save products from the lanes
// pass through two ranks of 4:2 and 3:2 compressors, which also take in half an output LSB for
// rounding, down to two rows for a prefix adder. The last rank shifts the sum right by the
// output shift and saturates it to 16 bits. All rows are modulo 2^28, which is exact because
// the sum never exceeds 2^26 in magnitude.
// The last rank also registers, beside each sample, whether it
// saturated the word (the sum lay outside the 16-bit range), for the output
// overrange status.

module hfb_summation
    import hfb_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 valid,
    input  logic [3:0][TAPS-1:0][SUM_BITS-1:0]   product_sum,
    input  logic [3:0][TAPS-1:0][SUM_BITS-1:0]   product_carry,
    input  logic [3:0]                           shift,
    output logic [OUTPUT_BITS-1:0]               sample,
    output logic                                 saturated,
    output logic                                 sample_valid
);

    localparam int PRODUCT_ROWS = 8 * TAPS;

    // Kogge-Stone adder
    function automatic row_t prefix_add(input row_t a, input row_t b);
        row_t propagate;
        row_t group_generate;
        row_t group_propagate;
        row_t next_generate;
        row_t next_propagate;

        propagate = a ^ b;
        group_generate = a & b;
        group_propagate = propagate;
        for (int distance = 1; distance < SUM_BITS; distance = distance * 2) begin
            next_generate = group_generate;
            next_propagate = group_propagate;
            for (int i = distance; i < SUM_BITS; i++) begin
                next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
                next_propagate[i] = group_propagate[i] & group_propagate[i - distance];
            end
            group_generate = next_generate;
            group_propagate = next_propagate;
        end
        return propagate ^ {group_generate[SUM_BITS-2:0], 1'b0};
    endfunction

    // Summation A, 8 x TAPS rows to 2 x TAPS
    row_t [PRODUCT_ROWS-1:0] product_rows;
    carry_save_t [2*TAPS-1:0] level_1;
    carry_save_t [TAPS-1:0] stage_a;

    assign product_rows = {product_carry, product_sum};

    always_comb begin
        for (int g = 0; g < 2 * TAPS; g++) begin
            level_1[g] = add_4to2(product_rows[4*g], product_rows[4*g + 1],
                                  product_rows[4*g + 2], product_rows[4*g + 3]);
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < TAPS; g++) begin
            stage_a[g] <= add_4to2(level_1[2*g].sum, level_1[2*g].carry,
                                   level_1[2*g + 1].sum, level_1[2*g + 1].carry);
        end
    end

    // Shift and valid travel with the rows
    logic [3:0] shift_a;
    logic [3:0] shift_b;
    logic [3:0] shift_total;

    always_ff @(posedge clk) begin
        shift_a <= shift;
        shift_b <= shift_a;
        shift_total <= shift_b;
    end

    logic valid_a;
    logic valid_b;
    logic valid_total;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_total <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            valid_a <= valid;
            valid_b <= valid_a;
            valid_total <= valid_b;
            sample_valid <= valid_total;
        end
    end

    // Summation B, each half to a pair, then both pairs and half an output LSB to one pair
    row_t [2*TAPS-1:0] stage_a_rows;
    carry_save_t [1:0] halves;
    carry_save_t stage_b;

    assign stage_a_rows = stage_a;

    for (genvar h = 0; h < 2; h++) begin : half
        localparam int BASE = TAPS * h;

        if (TAPS == 2) begin : pass
            assign halves[h] = {stage_a_rows[BASE + 1], stage_a_rows[BASE]};
        end else if (TAPS == 3) begin : full_add
            assign halves[h] = add_3to2(stage_a_rows[BASE], stage_a_rows[BASE + 1],
                                        stage_a_rows[BASE + 2]);
        end else begin : compress
            assign halves[h] = add_4to2(stage_a_rows[BASE], stage_a_rows[BASE + 1],
                                        stage_a_rows[BASE + 2], stage_a_rows[BASE + 3]);
        end
    end

    row_t half_lsb;
    carry_save_t rounding;

    assign half_lsb = (row_t'(1) << shift_a) >> 1;
    assign rounding = add_3to2(halves[0].sum, halves[0].carry, half_lsb);

    always_ff @(posedge clk) begin
        stage_b <= add_4to2(rounding.sum, rounding.carry, halves[1].sum, halves[1].carry);
    end

    // Sum
    logic signed [SUM_BITS-1:0] total;

    always_ff @(posedge clk) begin
        total <= prefix_add(stage_b.sum, stage_b.carry);
    end

    // Shift and saturate
    logic signed [SUM_BITS-1:0] scaled;
    logic overflow;

    assign scaled = total >>> shift_total;
    assign overflow = scaled[SUM_BITS-1:OUTPUT_BITS-1] != {(SUM_BITS-OUTPUT_BITS+1){scaled[SUM_BITS-1]}};

    always_ff @(posedge clk) begin
        if (overflow) begin
            sample <= {scaled[SUM_BITS-1], {(OUTPUT_BITS-1){~scaled[SUM_BITS-1]}}};
        end else begin
            sample <= scaled[OUTPUT_BITS-1:0];
        end
    end

    // A word exactly at a limit is not saturated: overflow is set only for
    // sums outside -2^15 to 2^15 - 1.
    always_ff @(posedge clk) begin
        saturated <= overflow;
    end

endmodule
