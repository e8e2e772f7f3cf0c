// Holds the tap memories and the taps the lanes multiply by. Every band and
// phase has a shadow set, recoded to Booth digits as it loads, and an active set
// that copies it at a block boundary. A reload reads the current state's entry
// of all eight memories into the shadow sets and swaps them in at the first
// boundary at least 4 clocks after its request, while the LMS unit loads and
// swaps one band at a time. The memory ports are arbitrated in hfb_lms.

module hfb_tap_bank
    import hfb_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        test_enable,
    input  logic                                        block_last,

    input  logic                                        reload_request,
    output logic                                        reload_read_request,
    input  logic                                        reload_read_grant,

    input  logic [1:0]                                  lms_band,
    input  logic [1:0]                                  lms_load,
    input  logic [1:0][63:0]                            lms_entry,
    input  logic                                        lms_swap,

    input  logic [3:0][1:0]                             memory_read_enable,
    input  logic [3:0][1:0][6:0]                        memory_read_address,
    input  logic [3:0][1:0]                             memory_write_enable,
    input  logic [3:0][1:0][6:0]                        memory_write_address,
    input  logic [1:0][63:0]                            memory_write_data,
    output logic [3:0][1:0][63:0]                       memory_read_data,

    output logic                                        taps_ready,
    output logic [3:0][1:0][TAPS-1:0][BOOTH_BITS-1:0]   booth_taps
);

    // Reload sequence
    // A new request abandons the read of an earlier one that is still in
    // flight, so the shadow sets end with the latest state.
    logic       reload_pending;
    logic       reload_waiting;
    logic       reload_loaded;
    logic [2:0] reload_age;
    logic [1:0] reload_data_delay;
    logic       reload_load;
    logic       reload_swap;
    logic       ready;

    assign reload_read_request = reload_request | reload_waiting;
    assign reload_load = reload_data_delay[1] & ~reload_request;
    assign reload_swap = block_last & reload_pending & reload_loaded & (reload_age == 3'd4) & ~reload_request;

    always_ff @(posedge clk) begin
        if (rst) begin
            reload_pending <= 1'b0;
            reload_waiting <= 1'b0;
            reload_loaded <= 1'b0;
            reload_age <= '0;
            reload_data_delay <= '0;
            ready <= 1'b0;
        end else begin
            reload_data_delay[0] <= reload_read_grant;
            reload_data_delay[1] <= reload_data_delay[0] & ~reload_request;

            if (reload_request) begin
                reload_pending <= 1'b1;
                reload_waiting <= ~reload_read_grant;
                reload_loaded <= 1'b0;
                reload_age <= 3'd1;
                ready <= 1'b0;
            end else begin
                if (reload_read_grant) begin
                    reload_waiting <= 1'b0;
                end
                if (reload_load) begin
                    reload_loaded <= 1'b1;
                end
                if (reload_pending && reload_age != 3'd4) begin
                    reload_age <= reload_age + 3'd1;
                end
                if (reload_swap) begin
                    reload_pending <= 1'b0;
                    ready <= 1'b1;
                end
            end
        end
    end

    // The word in the input register during the request clock still uses
    // the old taps, so ready falls in that clock already.
    assign taps_ready = ready & ~reload_request;

    for (genvar b = 0; b < 4; b++) begin : g_band
        logic [1:0][TAPS-1:0][BOOTH_BITS-1:0] active;

        for (genvar p = 0; p < 2; p++) begin : g_phase
            hfb_rf_128x64 u_memory (
                .clk           (clk),
                .rst           (rst),
                .read_enable   (memory_read_enable[b][p]),
                .read_address  (memory_read_address[b][p]),
                .write_enable  (memory_write_enable[b][p]),
                .write_address (memory_write_address[b][p]),
                .write_data    (memory_write_data[p]),
                .read_data     (memory_read_data[b][p])
            );

            // Shadow set
            // An LMS load wins over a reload landing in the same clock,
            // because the reload's read was then made before the write-back.
            logic                                 lms_here;
            logic                                 shadow_enable;
            logic                                 shadow_clk;
            logic [63:0]                          entry;
            logic [TAPS-1:0][BOOTH_BITS-1:0]      recoded;
            logic [TAPS-1:0][BOOTH_BITS-1:0]      shadow;

            assign lms_here = lms_load[p] & (lms_band == b);
            assign shadow_enable = reload_load | lms_here;
            assign entry = lms_here ? lms_entry[p] : memory_read_data[b][p];

            for (genvar t = 0; t < TAPS; t++) begin : g_tap
                assign recoded[t] = booth_recode(entry[16*t+4 +: SAMPLE_BITS]);
            end

            hfb_clock_gate u_shadow_gate (
                .clk         (clk),
                .enable      (shadow_enable),
                .test_enable (test_enable),
                .gated_clk   (shadow_clk)
            );

            always_ff @(posedge shadow_clk) begin
                shadow <= recoded;
            end
        end

        // Active set
        logic active_enable;
        logic active_clk;

        assign active_enable = reload_swap | (lms_swap & (lms_band == b));

        hfb_clock_gate u_active_gate (
            .clk         (clk),
            .enable      (active_enable),
            .test_enable (test_enable),
            .gated_clk   (active_clk)
        );

        always_ff @(posedge active_clk) begin
            active <= {g_phase[1].shadow, g_phase[0].shadow};
        end

        assign booth_taps[b] = active;
    end

endmodule
