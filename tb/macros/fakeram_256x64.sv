// Simulation model of the kit's fakeram_256x64 single-port SRAM

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [256];

    // A write replaces the word, where the kit's own model ORs it in. The
    // output is unknown after a write or a disabled clock, so that any use of
    // data that was not read shows up in a four-state simulation.
    always_ff @(posedge clk) begin
        if (ce_in !== 1'b0 && ce_in !== 1'b1) begin
            rd_out <= 'x;
            for (int index = 0; index < 256; index++) begin
                memory[index] <= 'x;
            end
        end else if (ce_in) begin
            if (we_in !== 1'b0 && (we_in !== 1'b1 || ^addr_in === 1'bx)) begin
                rd_out <= 'x;
                for (int index = 0; index < 256; index++) begin
                    memory[index] <= 'x;
                end
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= 'x;
            end else if (^addr_in === 1'bx) begin
                rd_out <= 'x;
            end else begin
                rd_out <= memory[addr_in];
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
