// Calibration windows and the sign-LMS update. Windows of 16 blocks run over
// the bands in turn, each latching the calibration state at its start. After
// the correlated blocks we read the band's two tap entries at offset 16 of the
// next block, step every tap against the sign of its correlation and write the
// entries back at offset 24, loading the band's shadow taps on the way. This
// unit also arbitrates both ports of every tap memory between the update, the
// reload and the register port.

module hfb_lms
    import hfb_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          test_enable,

    input  logic                          cal_enable,
    input  logic [6:0]                    cal_state,
    input  logic [3:0]                    cal_blocks,
    input  logic [7:0]                    cal_step,
    input  logic [31:0]                   cal_threshold,
    input  logic                          state_written,
    input  logic                          core_hold,
    input  logic                          hold_release,

    input  logic [7:0]                    block_offset,
    input  logic                          block_last,

    output logic                          window_active,
    output logic [1:0]                    window_band,
    output logic                          correlate,
    output logic                          first_pass,
    input  logic [1:0][TAPS-1:0][39:0]    correlation,

    input  logic                          reload_read_request,
    output logic                          reload_read_grant,
    output logic [1:0]                    lms_load,
    output logic [1:0][63:0]              lms_entry,
    output logic                          lms_swap,

    output logic [3:0][1:0]               memory_read_enable,
    output logic [3:0][1:0][6:0]          memory_read_address,
    output logic [3:0][1:0]               memory_write_enable,
    output logic [3:0][1:0][6:0]          memory_write_address,
    output logic [1:0][63:0]              memory_write_data,
    input  logic [3:0][1:0][63:0]         memory_read_data,

    input  logic                          tap_request,
    input  logic                          tap_write,
    input  logic [1:0]                    tap_band,
    input  logic                          tap_phase,
    input  logic [6:0]                    tap_state,
    input  logic [63:0]                   tap_wdata,
    output logic                          tap_done,
    output logic [63:0]                   tap_rdata,

    output logic [1:0]                    status_band,
    output logic                          status_dropped,
    output logic [15:0]                   status_windows
);

    localparam int CORRELATION_BITS = 40;

    // The read is issued one clock ahead, so the entry is at the macro pins
    // at offset 16. Write-backs are issued from offset 23 and reach the pins
    // at offset 24, or 25 when a register write takes the port.
    localparam logic [7:0] READ_ISSUE = 8'd15;
    localparam logic [7:0] WRITE_ISSUE = 8'd23;

    // Window sequencing
    logic [3:0] window_block;
    logic [6:0] window_state;
    logic [3:0] window_blocks;
    logic [1:0] next_band;
    logic [1:0] start_band;
    logic       drop;
    logic       window_end;
    logic       start;
    logic [1:0] written;

    assign drop = window_active & (~cal_enable | state_written | core_hold);
    assign window_end = window_active & block_last & (window_block == 4'd15) & ~drop;
    assign start = cal_enable & ~core_hold & ~state_written & (hold_release | (block_last & (~window_active | window_end)));

    always_comb begin
        if (hold_release) begin
            start_band = 2'd0;
        end else if (window_end) begin
            start_band = window_band + 2'd1;
        end else begin
            start_band = next_band;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_active <= 1'b0;
            window_band <= '0;
            window_block <= '0;
            next_band <= '0;
        end else begin
            if (drop) begin
                window_active <= 1'b0;
            end else if (start) begin
                window_active <= 1'b1;
                window_band <= start_band;
                window_block <= '0;
            end else if (window_end) begin
                window_active <= 1'b0;
            end else if (window_active && block_last) begin
                window_block <= window_block + 4'd1;
            end

            // A state write restarts the same band, anything else band 0.
            if (!cal_enable || core_hold) begin
                next_band <= '0;
            end else if (drop) begin
                next_band <= window_band;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            window_state <= cal_state;
            window_blocks <= cal_blocks;
        end
    end

    // Status
    always_ff @(posedge clk) begin
        if (rst) begin
            status_band <= '0;
            status_dropped <= 1'b0;
            status_windows <= '0;
        end else begin
            if (start) begin
                status_band <= start_band;
            end
            if (drop) begin
                status_dropped <= 1'b1;
            end else if (window_end) begin
                status_dropped <= 1'b0;
            end
            if (window_end && written != 2'b00) begin
                status_windows <= status_windows + 16'd1;
            end
        end
    end

    // Correlated blocks and the update block
    logic update_block;

    assign correlate = window_active & (window_block != 4'd0) & (window_block <= window_blocks);
    assign first_pass = window_block == 4'd1;
    assign update_block = window_active & (window_block == window_blocks + 4'd1);
    assign lms_swap = window_end;

    // Port arbitration
    // Read port: LMS read, then reload, then register read. Write port:
    // register write, then LMS write-back. No memory is read and written at
    // one address in one clock, so nothing depends on what the macro returns
    // then. A register write waits for the LMS read of its entry, a reload
    // waits for any write of the entry it reads, and a register read waits
    // for the LMS read and for every other use of its memory.
    logic       lms_read_now;
    logic [1:0] update_open;
    logic       write_time;
    logic       tap_busy;
    logic       register_write_request;
    logic       register_read_request;
    logic       register_write_grant;
    logic       register_read_grant;
    logic       register_on_window_band;
    logic [1:0] register_write_phase;
    logic [1:0] register_hits;
    logic [1:0] lms_write_grant;

    assign lms_read_now = update_block & (block_offset == READ_ISSUE) & ~drop;
    assign write_time = update_block & (block_offset >= WRITE_ISSUE);

    assign register_write_request = tap_request & ~tap_busy & tap_write;
    assign register_read_request = tap_request & ~tap_busy & ~tap_write;
    assign register_on_window_band = tap_band == window_band;

    assign register_write_grant = register_write_request & ~(lms_read_now & register_on_window_band & (tap_state == window_state));

    for (genvar p = 0; p < 2; p++) begin : g_write_grant
        assign register_write_phase[p] = register_write_grant & (tap_phase == p);
        assign register_hits[p] = register_write_phase[p] & register_on_window_band & (tap_state == window_state) & update_open[p];
        assign lms_write_grant[p] = update_open[p] & write_time & ~register_write_phase[p] & ~drop;
    end

    assign reload_read_grant = reload_read_request
                             & ~lms_read_now
                             & ~((lms_write_grant != 2'b00) & (cal_state == window_state))
                             & ~(register_write_grant & (tap_state == cal_state));

    assign register_read_grant = register_read_request
                               & ~reload_read_grant
                               & ~lms_read_now
                               & ~(lms_write_grant[tap_phase] & register_on_window_band);

    // Update progress
    // A register write that reaches the entry after the LMS read drops that
    // phase's write-back and shadow load.
    always_ff @(posedge clk) begin
        if (rst) begin
            update_open <= '0;
            written <= '0;
        end else begin
            if (start) begin
                written <= '0;
            end else begin
                written <= written | lms_write_grant;
            end

            if (drop) begin
                update_open <= '0;
            end else if (lms_read_now) begin
                update_open <= 2'b11;
            end else begin
                update_open <= update_open & ~lms_write_grant & ~register_hits;
            end
        end
    end

    // Memory requests
    for (genvar b = 0; b < 4; b++) begin : g_band
        for (genvar p = 0; p < 2; p++) begin : g_phase
            logic lms_read_here;
            logic register_read_here;
            logic register_write_here;
            logic lms_write_here;

            assign lms_read_here = lms_read_now & (window_band == b);
            assign register_read_here = register_read_grant & (tap_band == b) & (tap_phase == p);
            assign register_write_here = register_write_grant & (tap_band == b) & (tap_phase == p);
            assign lms_write_here = lms_write_grant[p] & (window_band == b);

            assign memory_read_enable[b][p] = lms_read_here | reload_read_grant | register_read_here;
            assign memory_write_enable[b][p] = register_write_here | lms_write_here;

            always_comb begin
                if (lms_read_here) begin
                    memory_read_address[b][p] = window_state;
                end else if (reload_read_grant) begin
                    memory_read_address[b][p] = cal_state;
                end else begin
                    memory_read_address[b][p] = tap_state;
                end
            end

            assign memory_write_address[b][p] = register_write_here ? tap_state : window_state;
        end
    end

    // Correlation sign and threshold
    // These follow the accumulators every clock. The last product lands at
    // offset 12 of the update block, and the update uses them at offset 18.
    logic [1:0][TAPS-1:0][CORRELATION_BITS-1:0] magnitude;
    logic [1:0][TAPS-1:0][CORRELATION_BITS-1:0] magnitude_next;
    logic [1:0][TAPS-1:0]                       negative;
    logic [1:0][TAPS-1:0]                       negative_next;
    logic [1:0][TAPS-1:0]                       nonzero;
    logic [1:0][TAPS-1:0]                       nonzero_next;
    logic [1:0][TAPS-1:0]                       step;
    logic [1:0][TAPS-1:0]                       step_next;
    logic [1:0][TAPS-1:0]                       step_up;
    logic [CORRELATION_BITS-1:0]                threshold;

    assign threshold = {cal_threshold, 8'd0};

    for (genvar p = 0; p < 2; p++) begin : g_correlation_phase
        for (genvar t = 0; t < TAPS; t++) begin : g_correlation_tap
            logic [CORRELATION_BITS-1:0] value;

            assign value = correlation[p][t];
            assign negative_next[p][t] = value[CORRELATION_BITS-1];
            assign nonzero_next[p][t] = value != '0;
            assign magnitude_next[p][t] = value[CORRELATION_BITS-1] ? -value : value;
            assign step_next[p][t] = nonzero[p][t] & (magnitude[p][t] >= threshold);
        end
    end

    always_ff @(posedge clk) begin
        negative <= negative_next;
        nonzero <= nonzero_next;
        magnitude <= magnitude_next;
        step <= step_next;
        step_up <= negative;
    end

    // Read data
    // A register read never shares its data clock with the LMS read, so one
    // band select serves both.
    logic [2:0]       register_read_delay;
    logic [1:0]       read_band;
    logic [1:0][63:0] band_read_data;

    assign read_band = register_read_delay[1] ? tap_band : window_band;
    assign band_read_data = memory_read_data[read_band];

    // Entry read
    logic [2:0] read_delay;
    logic       entry_capture;
    logic       entry_compute;
    logic       capture_clk;
    logic       compute_clk;
    logic [1:0][63:0] old_entry;
    logic [1:0][63:0] new_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_delay <= '0;
        end else begin
            read_delay <= {read_delay[1:0], lms_read_now};
        end
    end

    assign entry_capture = read_delay[1];
    assign entry_compute = read_delay[2];

    hfb_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (entry_capture),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        old_entry <= band_read_data;
    end

    // Sign-LMS step
    logic [1:0][63:0] stepped_entry;

    for (genvar p = 0; p < 2; p++) begin : g_step_phase
        for (genvar t = 0; t < TAPS; t++) begin : g_step_tap
            logic [15:0]        tap;
            logic               step_here;
            logic signed [16:0] moved;
            logic [15:0]        moved_tap;
            logic [15:0]        stepped;

            assign tap = old_entry[p][16*t +: 16];
            assign step_here = step[p][t];
            assign moved = step_up[p][t] ? signed'({tap[15], tap}) + signed'({9'd0, cal_step})
                                         : signed'({tap[15], tap}) - signed'({9'd0, cal_step});
            assign moved_tap = moved[15:0];

            always_comb begin
                if (!step_here) begin
                    stepped = tap;
                end else if (moved > 17'sd32767) begin
                    stepped = 16'h7fff;
                end else if (moved < -17'sd32768) begin
                    stepped = 16'h8000;
                end else begin
                    stepped = moved_tap;
                end
            end

            assign stepped_entry[p][16*t +: 16] = stepped;
        end

        if (TAPS < 4) begin : g_upper
            assign stepped_entry[p][63:16*TAPS] = old_entry[p][63:16*TAPS];
        end
    end

    hfb_clock_gate u_compute_gate (
        .clk         (clk),
        .enable      (entry_compute),
        .test_enable (test_enable),
        .gated_clk   (compute_clk)
    );

    always_ff @(posedge compute_clk) begin
        new_entry <= stepped_entry;
    end

    assign lms_entry = new_entry;

    // Write data
    // One flop per phase drives the data pins of that phase's four memories.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            memory_write_data[p] <= register_write_phase[p] ? tap_wdata : new_entry[p];
        end
    end

    // Shadow load with the write-back
    logic [1:0] write_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_delay <= '0;
        end else begin
            write_delay <= lms_write_grant;
        end
    end

    assign lms_load = write_delay & {2{~drop}};

    // Register port
    // tap_busy holds until the request falls, so that a request still high
    // after its done pulse is not served twice.
    logic       register_write_done;
    logic       register_read_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            tap_busy <= 1'b0;
            register_write_done <= 1'b0;
            register_read_delay <= '0;
        end else begin
            if (!tap_request) begin
                tap_busy <= 1'b0;
            end else if (register_write_grant || register_read_grant) begin
                tap_busy <= 1'b1;
            end
            register_write_done <= register_write_grant;
            register_read_delay <= {register_read_delay[1:0], register_read_grant};
        end
    end

    assign tap_done = register_write_done | register_read_delay[2];

    hfb_clock_gate u_register_read_gate (
        .clk         (clk),
        .enable      (register_read_delay[1]),
        .test_enable (test_enable),
        .gated_clk   (register_read_clk)
    );

    always_ff @(posedge register_read_clk) begin
        tap_rdata <= band_read_data[tap_phase];
    end

endmodule
