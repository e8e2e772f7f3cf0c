// Reset synchroniser, raw active-low reset in, synchronous active-high reset out

module hfb_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    // The raw reset is sampled as data, so both flops are plain scan flops
    // and the reset asserts and releases at the second clock edge.
    logic meta;
    logic sync;

    always_ff @(posedge clk) begin
        meta <= ~reset_n;
        sync <= meta;
    end

    assign reset = sync;

endmodule
