// Output overrange status: the OVERRANGE register's two sticky
// phase bits and its count of clipped transfers, on the core clock.
// clipped[p] is high in the clock in which a transfer with a saturated
// phase p word is on the stream port, so a transfer is in the register from
// the next clock. A write clears the bits that its data selects and, with bit
// 8, the count; a take clears both. A transfer in the same clock as a clear
// is kept, so that no clip is lost.

module hfb_overrange (
    input  logic        clk,
    input  logic        reset,
    input  logic [1:0]  clipped,
    input  logic        write,
    input  logic [1:0]  write_clear,
    input  logic        write_count_clear,
    input  logic        take,
    output logic [31:0] value
);

    localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

    logic [1:0]  phase_clipped;
    logic [15:0] clipped_transfers;
    logic [1:0]  bit_clear;
    logic        count_clear;
    logic        counted;

    assign bit_clear = {2{take}} | ({2{write}} & write_clear);
    assign count_clear = take | (write & write_count_clear);
    assign counted = |clipped;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase_clipped <= 2'b00;
        end else begin
            phase_clipped <= (phase_clipped & ~bit_clear) | clipped;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            clipped_transfers <= '0;
        end else if (count_clear) begin
            clipped_transfers <= {15'd0, counted};
        end else if (counted && clipped_transfers != COUNT_LIMIT) begin
            clipped_transfers <= clipped_transfers + 16'd1;
        end
    end

    assign value = {clipped_transfers, 14'd0, phase_clipped};

endmodule
