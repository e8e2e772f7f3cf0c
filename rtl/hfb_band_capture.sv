// Band input register and two-word history

module hfb_band_capture
    import hfb_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 accept,
    input  logic [WORD_BITS-1:0] data_in,
    input  logic                 valid_in,
    output logic [WORD_BITS-1:0] word_now,
    output logic [WORD_BITS-1:0] word_prev,
    output logic [WORD_BITS-1:0] word_prev2,
    output logic                 valid_now,
    output logic                 valid_prev,
    output logic                 valid_prev2,
    output logic [WORD_BITS-1:0] snapshot_word
);

    logic [WORD_BITS-1:0] word_masked;

    assign word_masked = word_now & {WORD_BITS{valid_now}};

    // Input register and history
    always_ff @(posedge clk) begin
        word_now <= data_in;
        word_prev <= word_masked;
        word_prev2 <= word_prev;
    end

    // The snapshot copy has the same input as word_prev. It is kept apart so
    // that the macro write data comes from its own flop beside the macro.
    // Yosys merges identical flops, so synthesis has to be told to keep it.
    always_ff @(posedge clk) begin
        snapshot_word <= word_masked;
    end

    // Valids
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_now <= 1'b0;
            valid_prev <= 1'b0;
            valid_prev2 <= 1'b0;
        end else begin
            valid_now <= valid_in & accept;
            valid_prev <= valid_now;
            valid_prev2 <= valid_prev;
        end
    end

endmodule
