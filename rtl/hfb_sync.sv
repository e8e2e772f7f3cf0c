// Two-flop synchroniser

module hfb_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] meta;
    logic [WIDTH-1:0] sync;

    always_ff @(posedge clk) begin
        meta <= data_in;
        sync <= meta;
    end

    assign data_out = sync;

endmodule
