// Core registers behind the register-port handshake. The port's request level
// is synchronised here, the access is done in one clock (or when the tap
// memory reports done) and the acknowledge level is held until the request
// falls, with the read data stable behind it. The hold request of a rate
// switch stops the stream and is released with a one-clock pulse.
// OVERRANGE (0x030) and OVERRANGE_TAKE (0x031) are read from
// hfb_overrange, which takes this block's write and take strobes.

module hfb_core_regs (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        core_request,
    input  logic        command_write,
    input  logic [7:0]  command_address,
    input  logic [31:0] command_wdata,
    output logic        core_acknowledge,
    output logic [31:0] core_read_data,

    input  logic        hold_request,
    output logic        hold_acknowledge,

    output logic        cal_enable,
    output logic [1:0]  window,
    output logic [7:0]  align,
    output logic [3:0]  output_shift,
    output logic [6:0]  cal_state,
    output logic [3:0]  cal_blocks,
    output logic [7:0]  cal_step,
    output logic [31:0] cal_threshold,
    output logic [3:0]  cal_shift,
    output logic        reload_request,
    output logic        state_written,
    output logic        core_hold,
    output logic        hold_release,
    output logic        capture_accept,
    output logic        stream_live,

    output logic        tap_request,
    output logic        tap_write,
    output logic [1:0]  tap_band,
    output logic        tap_phase,
    output logic [6:0]  tap_state,
    output logic [63:0] tap_wdata,
    input  logic        tap_done,
    input  logic [63:0] tap_rdata,

    input  logic [1:0]  status_band,
    input  logic        status_dropped,
    input  logic [15:0] status_windows,

    output logic        overrange_write,
    output logic        overrange_take,
    input  logic [31:0] overrange_value
);

    localparam logic [7:0] CONTROL_ADDRESS = 8'h10;
    localparam logic [7:0] WINDOW_ADDRESS = 8'h11;
    localparam logic [7:0] ALIGN_ADDRESS = 8'h12;
    localparam logic [7:0] OUTPUT_SHIFT_ADDRESS = 8'h13;
    localparam logic [7:0] CAL_STATE_ADDRESS = 8'h14;
    localparam logic [7:0] CAL_BLOCKS_ADDRESS = 8'h15;
    localparam logic [7:0] CAL_STEP_ADDRESS = 8'h16;
    localparam logic [7:0] CAL_THRESHOLD_ADDRESS = 8'h17;
    localparam logic [7:0] CAL_SHIFT_ADDRESS = 8'h18;
    localparam logic [7:0] CAL_STATUS_ADDRESS = 8'h19;
    localparam logic [7:0] TAP_SELECT_ADDRESS = 8'h20;
    localparam logic [7:0] TAP_DATA_LOW_ADDRESS = 8'h21;
    localparam logic [7:0] TAP_DATA_HIGH_ADDRESS = 8'h22;
    localparam logic [7:0] TAP_COMMAND_ADDRESS = 8'h23;
    localparam logic [7:0] OVERRANGE_ADDRESS = 8'h30;
    localparam logic [7:0] OVERRANGE_TAKE_ADDRESS = 8'h31;

    localparam logic [3:0] QUIET_CLOCKS = 4'd8;

    logic stream_enable;

    // Handshake synchronisers
    logic request_seen;
    logic hold_seen;

    hfb_sync #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .data_in  (core_request),
        .data_out (request_seen)
    );

    hfb_sync #(.WIDTH(1)) u_hold_sync (
        .clk      (clk),
        .data_in  (hold_request),
        .data_out (hold_seen)
    );

    // Access strobes
    logic access_start;
    logic tap_start;
    logic register_write;
    logic register_read;

    // No access starts in reset, because the reset clears the acknowledge while
    // the request is still up and a new read would replace the data that the
    // port may already be taking.
    assign access_start = request_seen & ~core_acknowledge & ~tap_request & ~reset;
    assign tap_start = access_start & command_write & (command_address == TAP_COMMAND_ADDRESS) & (command_wdata[1] ^ command_wdata[0]);
    assign register_write = access_start & command_write & ~tap_start;
    assign register_read = access_start & ~command_write;

    logic control_write;
    logic window_write;
    logic align_write;
    logic output_shift_write;
    logic state_write;
    logic settings_write;
    logic tap_select_write;
    logic tap_low_write;
    logic tap_high_write;
    logic tap_read_done;

    assign control_write = register_write & (command_address == CONTROL_ADDRESS);
    assign window_write = register_write & (command_address == WINDOW_ADDRESS);
    assign align_write = register_write & (command_address == ALIGN_ADDRESS);
    assign output_shift_write = register_write & (command_address == OUTPUT_SHIFT_ADDRESS);
    assign state_write = register_write & (command_address == CAL_STATE_ADDRESS);
    assign settings_write = register_write & (command_address >= WINDOW_ADDRESS) & (command_address <= CAL_SHIFT_ADDRESS);
    assign tap_select_write = register_write & (command_address == TAP_SELECT_ADDRESS);
    assign tap_low_write = register_write & (command_address == TAP_DATA_LOW_ADDRESS);
    assign tap_high_write = register_write & (command_address == TAP_DATA_HIGH_ADDRESS);
    assign tap_read_done = tap_request & tap_done & ~tap_write;

    // The take clears the register in the clock in which core_read_data
    // takes its value.
    assign overrange_write = register_write & (command_address == OVERRANGE_ADDRESS);
    assign overrange_take = register_read & (command_address == OVERRANGE_TAKE_ADDRESS);

    // Clock gates for the settings and tap banks
    logic settings_clock_enable;
    logic tap_clock_enable;
    logic settings_clk;
    logic tap_clk;

    assign settings_clock_enable = reset | settings_write;
    assign tap_clock_enable = reset | tap_select_write | tap_low_write | tap_high_write | tap_read_done;

    hfb_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    hfb_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (tap_clk)
    );

    // Settings bank
    logic [3:0] cal_blocks_value;

    always_ff @(posedge settings_clk) begin
        if (reset) begin
            window <= '0;
            align <= '0;
            output_shift <= '0;
            cal_state <= '0;
            cal_blocks_value <= 4'd14;
            cal_step <= 8'd16;
            cal_threshold <= '0;
            cal_shift <= '0;
        end else if (settings_write) begin
            case (command_address)
                WINDOW_ADDRESS: window <= command_wdata[1:0];
                ALIGN_ADDRESS: align <= command_wdata[7:0];
                OUTPUT_SHIFT_ADDRESS: output_shift <= command_wdata[3:0];
                CAL_STATE_ADDRESS: cal_state <= command_wdata[6:0];
                CAL_BLOCKS_ADDRESS: cal_blocks_value <= command_wdata[3:0];
                CAL_STEP_ADDRESS: cal_step <= command_wdata[7:0];
                CAL_THRESHOLD_ADDRESS: cal_threshold <= command_wdata;
                CAL_SHIFT_ADDRESS: cal_shift <= command_wdata[3:0];
                default: ;
            endcase
        end
    end

    // Blocks per update, 0 read as 1 and 15 as 14
    always_comb begin
        case (cal_blocks_value)
            4'd0: cal_blocks = 4'd1;
            4'd15: cal_blocks = 4'd14;
            default: cal_blocks = cal_blocks_value;
        endcase
    end

    // Tap access bank
    logic [31:0] tap_data_low;
    logic [31:0] tap_data_high;

    always_ff @(posedge tap_clk) begin
        if (reset) begin
            tap_state <= '0;
            tap_phase <= 1'b0;
            tap_band <= '0;
            tap_data_low <= '0;
            tap_data_high <= '0;
        end else if (tap_read_done) begin
            tap_data_low <= tap_rdata[31:0];
            tap_data_high <= tap_rdata[63:32];
        end else if (tap_select_write) begin
            tap_state <= command_wdata[6:0];
            tap_phase <= command_wdata[8];
            tap_band <= command_wdata[11:10];
        end else if (tap_low_write) begin
            tap_data_low <= command_wdata;
        end else if (tap_high_write) begin
            tap_data_high <= command_wdata;
        end
    end

    assign tap_wdata = {tap_data_high, tap_data_low};

    // Tap command
    always_ff @(posedge clk) begin
        if (reset) begin
            tap_request <= 1'b0;
            tap_write <= 1'b0;
        end else if (tap_start) begin
            tap_request <= 1'b1;
            tap_write <= command_wdata[1];
        end else if (tap_done) begin
            tap_request <= 1'b0;
        end
    end

    // Acknowledge and read data
    logic [31:0] register_value;

    always_comb begin
        case (command_address)
            CONTROL_ADDRESS: register_value = {30'd0, cal_enable, stream_enable};
            WINDOW_ADDRESS: register_value = {30'd0, window};
            ALIGN_ADDRESS: register_value = {24'd0, align};
            OUTPUT_SHIFT_ADDRESS: register_value = {28'd0, output_shift};
            CAL_STATE_ADDRESS: register_value = {25'd0, cal_state};
            CAL_BLOCKS_ADDRESS: register_value = {28'd0, cal_blocks_value};
            CAL_STEP_ADDRESS: register_value = {24'd0, cal_step};
            CAL_THRESHOLD_ADDRESS: register_value = cal_threshold;
            CAL_SHIFT_ADDRESS: register_value = {28'd0, cal_shift};
            CAL_STATUS_ADDRESS: register_value = {status_windows, 13'd0, status_dropped, status_band};
            TAP_SELECT_ADDRESS: register_value = {20'd0, tap_band, 1'b0, tap_phase, 1'b0, tap_state};
            TAP_DATA_LOW_ADDRESS: register_value = tap_data_low;
            TAP_DATA_HIGH_ADDRESS: register_value = tap_data_high;
            OVERRANGE_ADDRESS: register_value = overrange_value;
            OVERRANGE_TAKE_ADDRESS: register_value = overrange_value;
            default: register_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            core_acknowledge <= 1'b0;
        end else if (register_write || register_read || (tap_request && tap_done)) begin
            core_acknowledge <= 1'b1;
        end else if (!request_seen) begin
            core_acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (register_read) begin
            core_read_data <= register_value;
        end else if (register_write || tap_start) begin
            core_read_data <= '0;
        end
    end

    // Stream and calibration enables
    always_ff @(posedge clk) begin
        if (reset) begin
            stream_enable <= 1'b0;
            cal_enable <= 1'b0;
        end else if (hold_seen) begin
            stream_enable <= 1'b0;
        end else if (control_write) begin
            stream_enable <= command_wdata[0];
            cal_enable <= command_wdata[1];
        end
    end

    // A hold clears STREAM_ENABLE in the clock in which core_hold rises, so
    // the enable alone already is "enabled and not held" for band capture,
    // and the band valid path keeps to one gate.
    assign capture_accept = stream_enable;

    // Reload and state pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            reload_request <= 1'b0;
            state_written <= 1'b0;
        end else begin
            reload_request <= (control_write & command_wdata[0] & ~stream_enable) | state_write;
            state_written <= state_write;
        end
    end

    // Rate-switch hold
    always_ff @(posedge clk) begin
        if (reset) begin
            core_hold <= 1'b0;
            hold_release <= 1'b0;
        end else begin
            core_hold <= hold_seen;
            hold_release <= core_hold & ~hold_seen;
        end
    end

    assign hold_acknowledge = core_hold;

    // Settings quiet time
    // TVALID is cut at the output register for the 8 launches after a
    // window, alignment or shift write, so the count starts in the clock in
    // which the new value appears.
    logic [3:0] quiet_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            quiet_count <= '0;
        end else if (window_write || align_write || output_shift_write) begin
            quiet_count <= QUIET_CLOCKS;
        end else if (quiet_count != 4'd0) begin
            quiet_count <= quiet_count - 4'd1;
        end
    end

    assign stream_live = stream_enable & ~core_hold & (quiet_count == 4'd0);

endmodule
