// Block counter and the ping-pong snapshot memories. Band word n is written at
// its block address into the half of its block, one clock after it sat in the
// input register, and the output word of the same block address follows seven
// clocks later from the register behind the output register. The correlator
// reads the other half of each pair at the same address as the writes, so a
// half is only ever read while its partner is written.

module hfb_snapshot
    import hfb_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          hold_release,

    output logic [7:0]                    block_offset,
    output logic                          block_last,
    output logic                          block_parity,

    input  logic [3:0][WORD_BITS-1:0]     snapshot_word,
    input  logic [31:0]                   snapshot_data,

    input  logic                          band_read_enable,
    input  logic [1:0]                    band_read_band,
    input  logic                          band_read_half,
    input  logic                          output_read_enable,
    input  logic                          output_read_half,
    output logic [WORD_BITS-1:0]          band_read_data,
    output logic [31:0]                   output_read_data
);

    // Output words reach their memory this many clocks after the band word
    // of the same block address reaches its own.
    localparam logic [7:0] OUTPUT_LAG = 8'd7;

    // Block counter
    always_ff @(posedge clk) begin
        if (rst || hold_release) begin
            block_offset <= '0;
            block_parity <= 1'b0;
        end else begin
            block_offset <= block_offset + 8'd1;
            if (block_last) begin
                block_parity <= ~block_parity;
            end
        end
    end

    assign block_last = block_offset == 8'd255;

    // Output block address and half
    logic [7:0] output_address;
    logic       output_parity;

    assign output_address = block_offset - OUTPUT_LAG;
    assign output_parity = block_parity ^ (block_offset < OUTPUT_LAG);

    // Band pairs
    logic [3:0][1:0]                band_write;
    logic [3:0][1:0]                band_read;
    logic [63:0]                    band_memory_data [8];

    for (genvar b = 0; b < 4; b++) begin : g_band
        for (genvar h = 0; h < 2; h++) begin : g_half
            assign band_write[b][h] = block_parity == h;
            assign band_read[b][h] = band_read_enable & (band_read_band == b) & (band_read_half == h);

            hfb_sram_256x64 u_memory (
                .clk        (clk),
                .rst        (rst),
                .enable     (band_write[b][h] | band_read[b][h]),
                .write      (band_write[b][h]),
                .address    (block_offset),
                .write_data ({16'd0, snapshot_word[b]}),
                .read_data  (band_memory_data[2*b+h])
            );

            // R1: the correlator never reads a half in a clock in which capture writes it
            band_half_free: assert property (@(posedge clk) disable iff (rst) !(band_write[b][h] && band_read[b][h]));
        end
    end

    // Output pair
    logic [1:0]       output_write;
    logic [1:0]       output_read;
    logic [31:0]      output_memory_data [2];

    for (genvar h = 0; h < 2; h++) begin : g_half
        assign output_write[h] = output_parity == h;
        assign output_read[h] = output_read_enable & (output_read_half == h);

        hfb_sram_256x32 u_output_memory (
            .clk        (clk),
            .rst        (rst),
            .enable     (output_write[h] | output_read[h]),
            .write      (output_write[h]),
            .address    (output_address),
            .write_data (snapshot_data),
            .read_data  (output_memory_data[h])
        );

        // R1 for the output pair
        output_half_free: assert property (@(posedge clk) disable iff (rst) !(output_write[h] && output_read[h]));
    end

    // Read data select
    // Read data leaves a macro two clocks after its request, so the selects
    // are delayed to match.
    logic [1:0][1:0] band_select_delay;
    logic [1:0]      band_half_delay;
    logic [1:0]      output_half_delay;

    always_ff @(posedge clk) begin
        band_select_delay <= {band_select_delay[0], band_read_band};
        band_half_delay <= {band_half_delay[0], band_read_half};
        output_half_delay <= {output_half_delay[0], output_read_half};
    end

    logic [63:0] band_selected;

    assign band_selected = band_memory_data[{band_select_delay[1], band_half_delay[1]}];
    assign band_read_data = band_selected[WORD_BITS-1:0];
    assign output_read_data = output_memory_data[output_half_delay[1]];

endmodule
