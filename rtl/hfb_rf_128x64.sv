// Tap memory of one band and phase, 128 calibration states

module hfb_rf_128x64 (
    input  logic        clk,
    input  logic        rst,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Pin registers
    // As in the SRAM wrappers, write data is taken straight from the
    // caller's flop one clock after its request, and the registers are kept
    // apart from those of other macros. The write mask is tied high because
    // every write replaces the whole entry.
    logic       read_enable_pin;
    logic       write_enable_pin;
    logic [6:0] read_address_pin;
    logic [6:0] write_address_pin;

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable_pin <= 1'b0;
            write_enable_pin <= 1'b0;
        end else begin
            read_enable_pin <= read_enable;
            write_enable_pin <= write_enable;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        read_address_pin <= read_address;
        write_address_pin <= write_address;
    end

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (write_enable_pin),
        .ren_in    (read_enable_pin),
        .waddr_in  (write_address_pin),
        .raddr_in  (read_address_pin),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
