// The LMS unit and tap bank as designed, beside a copy with one mutant. One set of core
// registers and one block counter feed both, and the copy's tap memories read the design's.
`ifndef LMS_COPY
`define LMS_COPY hfb_lms
`endif

module mutant_miter
    import hfb_pkg::*;
(
    input  logic                    clk,
    input  logic                    core_reset,
    input  logic                    core_request,
    input  logic                    command_write,
    input  logic [7:0]              command_address,
    input  logic [31:0]             command_wdata,
    input  logic                    hold_request,
    input  logic [1:0][3:0][39:0]   correlation
);

    localparam int TAPS = 4;

    // Core registers
    logic        core_acknowledge;
    logic [31:0] core_read_data;
    logic        hold_acknowledge;
    logic        cal_enable;
    logic [1:0]  window;
    logic [7:0]  align;
    logic [3:0]  output_shift;
    logic [6:0]  cal_state;
    logic [3:0]  cal_blocks;
    logic [7:0]  cal_step;
    logic [31:0] cal_threshold;
    logic [3:0]  cal_shift;
    logic        reload_request;
    logic        state_written;
    logic        core_hold;
    logic        hold_release;
    logic        capture_accept;
    logic        stream_live;
    logic        tap_request;
    logic        tap_write;
    logic [1:0]  tap_band;
    logic        tap_phase;
    logic [6:0]  tap_state;
    logic [63:0] tap_wdata;

    logic        tap_done [2];
    logic [63:0] tap_rdata [2];
    logic [1:0]  status_band [2];
    logic        status_dropped [2];
    logic [15:0] status_windows [2];

    hfb_core_regs u_core_regs (
        .clk              (clk),
        .reset            (core_reset),
        .test_enable      (1'b0),
        .core_request     (core_request),
        .command_write    (command_write),
        .command_address  (command_address),
        .command_wdata    (command_wdata),
        .core_acknowledge (core_acknowledge),
        .core_read_data   (core_read_data),
        .hold_request     (hold_request),
        .hold_acknowledge (hold_acknowledge),
        .cal_enable       (cal_enable),
        .window           (window),
        .align            (align),
        .output_shift     (output_shift),
        .cal_state        (cal_state),
        .cal_blocks       (cal_blocks),
        .cal_step         (cal_step),
        .cal_threshold    (cal_threshold),
        .cal_shift        (cal_shift),
        .reload_request   (reload_request),
        .state_written    (state_written),
        .core_hold        (core_hold),
        .hold_release     (hold_release),
        .capture_accept   (capture_accept),
        .stream_live      (stream_live),
        .tap_request      (tap_request),
        .tap_write        (tap_write),
        .tap_band         (tap_band),
        .tap_phase        (tap_phase),
        .tap_state        (tap_state),
        .tap_wdata        (tap_wdata),
        .tap_done         (tap_done[0]),
        .tap_rdata        (tap_rdata[0]),
        .status_band      (status_band[0]),
        .status_dropped   (status_dropped[0]),
        .status_windows   (status_windows[0])
    );

    // Block counter
    logic [7:0] block_offset;
    logic       block_last;
    logic       block_parity;

    hfb_snapshot u_snapshot (
        .clk                (clk),
        .rst                (core_reset),
        .hold_release       (hold_release),
        .block_offset       (block_offset),
        .block_last         (block_last),
        .block_parity       (block_parity),
        .snapshot_word      ('0),
        .snapshot_data      ('0),
        .band_read_enable   (1'b0),
        .band_read_band     (2'd0),
        .band_read_half     (1'b0),
        .output_read_enable (1'b0),
        .output_read_half   (1'b0),
        .band_read_data     (),
        .output_read_data   ()
    );

    // Outputs of each copy towards the rest of the core
    logic                                      window_active [2];
    logic [1:0]                                window_band [2];
    logic                                      correlate [2];
    logic                                      first_pass [2];
    logic                                      taps_ready [2];
    logic [3:0][1:0][TAPS-1:0][BOOTH_BITS-1:0] booth_taps [2];

    // Copy 0 as designed, copy 1 with the mutant
    for (genvar c = 0; c < 2; c++) begin : g_copy
        logic                  reload_read_request;
        logic                  reload_read_grant;
        logic [1:0]            lms_load;
        logic [1:0][63:0]      lms_entry;
        logic                  lms_swap;
        logic [3:0][1:0]       memory_read_enable;
        logic [3:0][1:0][6:0]  memory_read_address;
        logic [3:0][1:0]       memory_write_enable;
        logic [3:0][1:0][6:0]  memory_write_address;
        logic [1:0][63:0]      memory_write_data;
        logic [3:0][1:0][63:0] memory_read_data;

        if (c == 0) begin : g_lms
            hfb_lms #(.TAPS(TAPS)) u_lms (
                .clk(clk), .rst(core_reset), .test_enable(1'b0),
                .cal_enable(cal_enable), .cal_state(cal_state), .cal_blocks(cal_blocks), .cal_step(cal_step),
                .cal_threshold(cal_threshold), .state_written(state_written), .core_hold(core_hold),
                .hold_release(hold_release), .block_offset(block_offset), .block_last(block_last),
                .window_active(window_active[c]), .window_band(window_band[c]), .correlate(correlate[c]),
                .first_pass(first_pass[c]), .correlation(correlation),
                .reload_read_request(reload_read_request), .reload_read_grant(reload_read_grant),
                .lms_load(lms_load), .lms_entry(lms_entry), .lms_swap(lms_swap),
                .memory_read_enable(memory_read_enable), .memory_read_address(memory_read_address),
                .memory_write_enable(memory_write_enable), .memory_write_address(memory_write_address),
                .memory_write_data(memory_write_data), .memory_read_data(memory_read_data),
                .tap_request(tap_request), .tap_write(tap_write), .tap_band(tap_band), .tap_phase(tap_phase),
                .tap_state(tap_state), .tap_wdata(tap_wdata), .tap_done(tap_done[c]), .tap_rdata(tap_rdata[c]),
                .status_band(status_band[c]), .status_dropped(status_dropped[c]),
                .status_windows(status_windows[c])
            );
        end else begin : g_lms
            `LMS_COPY #(.TAPS(TAPS)) u_lms (
                .clk(clk), .rst(core_reset), .test_enable(1'b0),
                .cal_enable(cal_enable), .cal_state(cal_state), .cal_blocks(cal_blocks), .cal_step(cal_step),
                .cal_threshold(cal_threshold), .state_written(state_written), .core_hold(core_hold),
                .hold_release(hold_release), .block_offset(block_offset), .block_last(block_last),
                .window_active(window_active[c]), .window_band(window_band[c]), .correlate(correlate[c]),
                .first_pass(first_pass[c]), .correlation(correlation),
                .reload_read_request(reload_read_request), .reload_read_grant(reload_read_grant),
                .lms_load(lms_load), .lms_entry(lms_entry), .lms_swap(lms_swap),
                .memory_read_enable(memory_read_enable), .memory_read_address(memory_read_address),
                .memory_write_enable(memory_write_enable), .memory_write_address(memory_write_address),
                .memory_write_data(memory_write_data), .memory_read_data(memory_read_data),
                .tap_request(tap_request), .tap_write(tap_write), .tap_band(tap_band), .tap_phase(tap_phase),
                .tap_state(tap_state), .tap_wdata(tap_wdata), .tap_done(tap_done[c]), .tap_rdata(tap_rdata[c]),
                .status_band(status_band[c]), .status_dropped(status_dropped[c]),
                .status_windows(status_windows[c])
            );
        end

        if (c == 0) begin : g_tap_bank
            hfb_tap_bank #(.TAPS(TAPS)) u_tap_bank (
                .clk(clk), .rst(core_reset), .test_enable(1'b0), .block_last(block_last),
                .reload_request(reload_request), .reload_read_request(reload_read_request),
                .reload_read_grant(reload_read_grant), .lms_band(window_band[c]), .lms_load(lms_load),
                .lms_entry(lms_entry), .lms_swap(lms_swap), .memory_read_enable(memory_read_enable),
                .memory_read_address(memory_read_address), .memory_write_enable(memory_write_enable),
                .memory_write_address(memory_write_address), .memory_write_data(memory_write_data),
                .memory_read_data(memory_read_data), .taps_ready(taps_ready[c]), .booth_taps(booth_taps[c])
            );
        end else begin : g_tap_bank
            hfb_tap_bank_copy #(.TAPS(TAPS)) u_tap_bank (
                .clk(clk), .rst(core_reset), .test_enable(1'b0), .block_last(block_last),
                .reload_request(reload_request), .reload_read_request(reload_read_request),
                .reload_read_grant(reload_read_grant), .lms_band(window_band[c]), .lms_load(lms_load),
                .lms_entry(lms_entry), .lms_swap(lms_swap), .memory_read_enable(memory_read_enable),
                .memory_read_address(memory_read_address), .memory_write_enable(memory_write_enable),
                .memory_write_address(memory_write_address), .memory_write_data(memory_write_data),
                .memory_read_data(memory_read_data), .taps_ready(taps_ready[c]), .booth_taps(booth_taps[c])
            );
        end
    end

    // What the rest of the core takes from the two copies must agree. The
    // lanes mark a product valid only from taps taken while taps_ready is
    // high, so the active taps must agree then.
    always_comb begin
        assert (window_active[1] == window_active[0]);
        assert (window_band[1] == window_band[0]);
        assert (correlate[1] == correlate[0]);
        assert (first_pass[1] == first_pass[0]);
        assert (tap_done[1] == tap_done[0]);
        assert (tap_rdata[1] == tap_rdata[0]);
        assert (status_band[1] == status_band[0]);
        assert (status_dropped[1] == status_dropped[0]);
        assert (status_windows[1] == status_windows[0]);
        assert (taps_ready[1] == taps_ready[0]);
        assert (!taps_ready[0] || booth_taps[1] == booth_taps[0]);
    end

    // Induction helpers. Everything the copies hold must agree, except the reload pipeline, its
    // read pins and data, and shadow taps that no completed reload has refilled since.
`define DESIGN_LMS g_copy[0].g_lms.u_lms
`define MUTANT_LMS g_copy[1].g_lms.u_lms
`define DESIGN_BANK g_copy[0].g_tap_bank.u_tap_bank
`define MUTANT_BANK g_copy[1].g_tap_bank.u_tap_bank

    // Reset history: reset_age[k] is core_reset k+1 clocks ago
    logic [3:0] reset_age;

    always_ff @(posedge clk) begin
        reset_age <= {reset_age[2:0], core_reset};
    end

    // Read pins and data of every tap memory
    logic [3:0][1:0] read_design;
    logic [3:0][1:0] read_mutant;
    logic [3:0][1:0] read_both;
    logic [3:0][1:0] read_both_last;

    for (genvar b = 0; b < 4; b++) begin : g_check_band
        for (genvar p = 0; p < 2; p++) begin : g_check_phase
            assign read_design[b][p] = `DESIGN_BANK.g_band[b].g_phase[p].u_memory.read_enable_pin;
            assign read_mutant[b][p] = `MUTANT_BANK.g_band[b].g_phase[p].u_memory.read_enable_pin;
            assign read_both[b][p] = read_design[b][p] & read_mutant[b][p]
                & (`DESIGN_BANK.g_band[b].g_phase[p].u_memory.read_address_pin
                   == `MUTANT_BANK.g_band[b].g_phase[p].u_memory.read_address_pin);

            always_ff @(posedge clk) begin
                read_both_last[b][p] <= read_both[b][p];
            end

            always_comb begin
                assert (`DESIGN_BANK.g_band[b].g_phase[p].u_memory.write_enable_pin
                        == `MUTANT_BANK.g_band[b].g_phase[p].u_memory.write_enable_pin);
                assert (`DESIGN_BANK.g_band[b].g_phase[p].u_memory.write_address_pin
                        == `MUTANT_BANK.g_band[b].g_phase[p].u_memory.write_address_pin);
                if (read_both_last[b][p]) begin
                    assert (`DESIGN_BANK.g_band[b].g_phase[p].u_memory.read_data
                            == `MUTANT_BANK.g_band[b].g_phase[p].u_memory.read_data);
                end
                if (`DESIGN_BANK.ready || (`DESIGN_BANK.reload_pending && `DESIGN_BANK.reload_loaded
                                           && `MUTANT_BANK.reload_loaded)) begin
                    assert (`DESIGN_BANK.g_band[b].g_phase[p].shadow == `MUTANT_BANK.g_band[b].g_phase[p].shadow);
                end
            end
        end

        always_comb begin
            if (`DESIGN_BANK.ready) begin
                assert (`DESIGN_BANK.g_band[b].active == `MUTANT_BANK.g_band[b].active);
            end
        end
    end

    always_comb begin
        // LMS unit
        assert (`DESIGN_LMS.window_block == `MUTANT_LMS.window_block);
        assert (`DESIGN_LMS.window_state == `MUTANT_LMS.window_state);
        assert (`DESIGN_LMS.window_blocks == `MUTANT_LMS.window_blocks);
        assert (`DESIGN_LMS.next_band == `MUTANT_LMS.next_band);
        assert (`DESIGN_LMS.update_open == `MUTANT_LMS.update_open);
        assert (`DESIGN_LMS.written == `MUTANT_LMS.written);
        assert (`DESIGN_LMS.read_delay == `MUTANT_LMS.read_delay);
        assert (`DESIGN_LMS.write_delay == `MUTANT_LMS.write_delay);
        assert (`DESIGN_LMS.tap_busy == `MUTANT_LMS.tap_busy);
        assert (`DESIGN_LMS.register_write_done == `MUTANT_LMS.register_write_done);
        assert (`DESIGN_LMS.register_read_delay == `MUTANT_LMS.register_read_delay);
        assert (`DESIGN_LMS.old_entry == `MUTANT_LMS.old_entry);
        assert (`DESIGN_LMS.new_entry == `MUTANT_LMS.new_entry);
        assert (`DESIGN_LMS.memory_write_data == `MUTANT_LMS.memory_write_data);
        assert (`DESIGN_LMS.magnitude == `MUTANT_LMS.magnitude);
        assert (`DESIGN_LMS.negative == `MUTANT_LMS.negative);
        assert (`DESIGN_LMS.nonzero == `MUTANT_LMS.nonzero);
        assert (`DESIGN_LMS.step == `MUTANT_LMS.step);
        assert (`DESIGN_LMS.step_up == `MUTANT_LMS.step_up);

        // Tap bank outside the reload pipeline
        assert (`DESIGN_BANK.reload_pending == `MUTANT_BANK.reload_pending);
        assert (`DESIGN_BANK.reload_age == `MUTANT_BANK.reload_age);
        assert (`DESIGN_BANK.ready == `MUTANT_BANK.ready);

        // A reload request comes from a register write, which the acknowledge then holds off
        if (reload_request) begin
            assert (core_acknowledge && !tap_request);
        end

        // A window keeps the state it latched, and a state write drops it
        if (`DESIGN_LMS.window_active && !state_written) begin
            assert (cal_state == `DESIGN_LMS.window_state);
        end

        // A reset leaves both copies idle
        if (reset_age[0]) begin
            assert (!`DESIGN_LMS.window_active && `DESIGN_LMS.update_open == 2'b00 && !tap_request
                    && !reload_request && !`DESIGN_BANK.reload_pending && !`DESIGN_BANK.reload_loaded
                    && !`MUTANT_BANK.reload_loaded && `DESIGN_BANK.reload_data_delay == 2'b00
                    && `MUTANT_BANK.reload_data_delay == 2'b00 && !`DESIGN_BANK.ready);
        end
    end

`ifdef STRENGTHEN_LMS_READ_PRIORITY
    // A reload requested in the clock of the LMS read is granted at once in the mutant and one
    // clock later in the design. The mutant's data lands in its shadow taps one clock earlier,
    // taken from the same words, since nothing writes them in between.
    logic       early_grant;
    logic [2:0] early_age;

    assign early_grant = `MUTANT_LMS.reload_read_grant & ~`DESIGN_LMS.reload_read_grant;

    always_ff @(posedge clk) begin
        early_age <= {early_age[1:0], early_grant & ~core_reset};
    end

    function automatic logic [TAPS-1:0][BOOTH_BITS-1:0] recode_entry(input logic [63:0] entry);
        for (int t = 0; t < TAPS; t++) begin
            recode_entry[t] = booth_recode(entry[16*t+4 +: SAMPLE_BITS]);
        end
    endfunction

    always_comb begin
        if (early_grant) begin
            assert (`DESIGN_LMS.lms_read_now && reload_request && !`DESIGN_BANK.reload_waiting);
        end
        if (`DESIGN_BANK.reload_waiting != `MUTANT_BANK.reload_waiting) begin
            assert (early_age[0] && `DESIGN_BANK.reload_waiting && !`MUTANT_BANK.reload_waiting);
        end
        if (`DESIGN_BANK.reload_data_delay != `MUTANT_BANK.reload_data_delay) begin
            assert ((early_age[0] && `DESIGN_BANK.reload_data_delay == 2'b00 && `MUTANT_BANK.reload_data_delay == 2'b01)
                    || (early_age[1] && `DESIGN_BANK.reload_data_delay == 2'b01 && `MUTANT_BANK.reload_data_delay == 2'b10)
                    || (early_age[2] && `DESIGN_BANK.reload_data_delay == 2'b10 && `MUTANT_BANK.reload_data_delay == 2'b00));
        end
        if (`DESIGN_BANK.reload_loaded != `MUTANT_BANK.reload_loaded) begin
            assert (early_age[2] && `MUTANT_BANK.reload_loaded && `DESIGN_BANK.reload_data_delay == 2'b10);
        end
        if (read_design != read_mutant) begin
            assert (early_age[0] || early_age[1]);
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_early_band
        for (genvar p = 0; p < 2; p++) begin : g_early_phase
            always_comb begin
                if (early_age[1] && `DESIGN_BANK.reload_data_delay == 2'b01) begin
                    assert (`MUTANT_BANK.g_band[b].g_phase[p].u_memory.read_data
                            == `DESIGN_BANK.g_band[b].g_phase[p].u_memory.u_macro.memory[
                                   `DESIGN_BANK.g_band[b].g_phase[p].u_memory.read_address_pin]);
                    assert (`DESIGN_BANK.g_band[b].g_phase[p].u_memory.read_enable_pin);
                end
                if (early_age[2] && `DESIGN_BANK.reload_data_delay == 2'b10) begin
                    assert (`MUTANT_BANK.g_band[b].g_phase[p].shadow
                            == recode_entry(`DESIGN_BANK.g_band[b].g_phase[p].u_memory.read_data));
                end
            end
        end
    end
`endif

endmodule
