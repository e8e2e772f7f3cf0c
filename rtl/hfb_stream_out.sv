// Output stream register and its copy for the output snapshot
// Each phase's saturation flag travels with its word through the
// output register, qualified by the word's TVALID, for the overrange status.

module hfb_stream_out
    import hfb_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,
    input  logic [OUTPUT_BITS-1:0] sample_p0,
    input  logic [OUTPUT_BITS-1:0] sample_p1,
    input  logic                   saturated_p0,
    input  logic                   saturated_p1,
    input  logic                   valid,
    output logic [31:0]            m_axis_tdata,
    output logic                   m_axis_tvalid,
    output logic [31:0]            snapshot_data,
    output logic [1:0]             clipped
);

    always_ff @(posedge clk) begin
        m_axis_tdata <= {sample_p1, sample_p0};
        snapshot_data <= m_axis_tdata;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= valid;
        end
    end

    // clipped[p] is high in the clock in which a transfer with a saturated
    // phase p word is on the port.
    always_ff @(posedge clk) begin
        if (rst) begin
            clipped <= 2'b00;
        end else begin
            clipped <= {saturated_p1, saturated_p0} & {2{valid}};
        end
    end

endmodule
