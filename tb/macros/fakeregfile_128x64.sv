// Simulation model of the kit's fakeregfile_128x64 two-port register file

module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        rclk,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [6:0]  waddr_in,
    input  logic [6:0]  raddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [128];

    // Both enables are active high, as the Liberty's write power condition
    // (wen_in) implies. The kit's Verilog model has the single-port pins of
    // the SRAMs and does not match the LEF.

    // Write port
    always_ff @(posedge wclk) begin
        if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
            for (int index = 0; index < 128; index++) begin
                memory[index] <= 'x;
            end
        end else if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // Read port
    // A read of the address written in the same clock returns the old word.
    always_ff @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
