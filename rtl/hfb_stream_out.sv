// Output stream register and its copy for the output snapshot

module hfb_stream_out
    import hfb_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,
    input  logic [OUTPUT_BITS-1:0] sample_p0,
    input  logic [OUTPUT_BITS-1:0] sample_p1,
    input  logic                   valid,
    output logic [31:0]            m_axis_tdata,
    output logic                   m_axis_tvalid,
    output logic [31:0]            snapshot_data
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

endmodule
