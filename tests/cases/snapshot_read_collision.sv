// Bad input for the snapshot assertions: the reads target the half being written,
// so both assertions in hfb_snapshot must fail. From the repository root:
//   tests/cases/snapshot_read_collision.sh
`timescale 1ns/1ps

module snapshot_read_collision;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [7:0]  block_offset;
    logic        block_last;
    logic        block_parity;
    logic [47:0] band_read_data;
    logic [31:0] output_read_data;

    always #0.5 clk = ~clk;

    hfb_snapshot u_snapshot (
        .clk                (clk),
        .rst                (rst),
        .hold_release       (1'b0),
        .block_offset       (block_offset),
        .block_last         (block_last),
        .block_parity       (block_parity),
        .snapshot_word      ('0),
        .snapshot_data      ('0),
        .band_read_enable   (~rst),
        .band_read_band     (2'd1),
        .band_read_half     (block_parity),
        .output_read_enable (~rst),
        .output_read_half   (block_parity ^ (block_offset < 8'd7)),
        .band_read_data     (band_read_data),
        .output_read_data   (output_read_data)
    );

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (300) @(posedge clk);
        $display("no assertion fired");
        $finish;
    end

endmodule
