// Output snapshot memory, one half of the output ping-pong pair

module hfb_sram_256x32 (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // Pin registers
    // Enable, write and address are registered here beside the macro. Write
    // data goes to the pins as it arrives, so it must come from a flop and
    // follow its request by one clock. The keep attribute stops synthesis from
    // merging the registers of macros that share an address.
    logic       enable_pin;
    logic       write_pin;
    logic [7:0] address_pin;

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_pin <= 1'b0;
            write_pin <= 1'b0;
        end else begin
            enable_pin <= enable;
            write_pin <= write;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        address_pin <= address;
    end

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable_pin),
        .we_in   (write_pin),
        .addr_in (address_pin),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
