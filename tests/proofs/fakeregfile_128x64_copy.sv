// The mutated copy's tap memories. Each reads the design copy's memory of the same band and
// phase, which holds the same words as long as both copies write alike, and that is checked
// here in every clock.

module fakeregfile_128x64_copy #(
    parameter int BAND = 0,
    parameter int PHASE = 0
) (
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

    always_comb begin
        assert (wen_in == mutant_miter.g_copy[0].g_tap_bank.u_tap_bank.g_band[BAND].g_phase[PHASE].u_memory.u_macro.wen_in);
        if (wen_in) begin
            assert (waddr_in == mutant_miter.g_copy[0].g_tap_bank.u_tap_bank.g_band[BAND].g_phase[PHASE].u_memory.u_macro.waddr_in);
            assert (wdata_in == mutant_miter.g_copy[0].g_tap_bank.u_tap_bank.g_band[BAND].g_phase[PHASE].u_memory.u_macro.wdata_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mutant_miter.g_copy[0].g_tap_bank.u_tap_bank.g_band[BAND].g_phase[PHASE].u_memory.u_macro.memory[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
