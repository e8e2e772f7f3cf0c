// Seille-HFB reconstruction slice, top level

module seille_hfb
    import hfb_pkg::*;
#(
    parameter int TAPS = 4
) (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        core_rst_n,

    input  logic [47:0] band0_data,
    input  logic [47:0] band1_data,
    input  logic [47:0] band2_data,
    input  logic [47:0] band3_data,
    input  logic        band0_valid,
    input  logic        band1_valid,
    input  logic        band2_valid,
    input  logic        band3_valid,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,

    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Core clock and reset
    logic core_clk;
    logic core_reset;
    logic rate_select;
    logic enable_a;
    logic enable_b;

    hfb_clock_switch u_clock_switch (
        .clk_a       (clk_a),
        .clk_b       (clk_b),
        .scan_clk    (scan_clk),
        .rate_select (rate_select),
        .scan_mode   (scan_mode),
        .core_clk    (core_clk),
        .enable_a    (enable_a),
        .enable_b    (enable_b)
    );

    hfb_reset_sync u_core_reset (
        .clk     (core_clk),
        .reset_n (core_rst_n),
        .reset   (core_reset)
    );

    // Register port
    logic        core_request;
    logic        command_write;
    logic [7:0]  command_address;
    logic [31:0] command_wdata;
    logic        core_acknowledge;
    logic [31:0] core_read_data;
    logic        hold_request;
    logic        hold_acknowledge;

    hfb_cfg_port #(
        .TAPS (TAPS)
    ) u_cfg_port (
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_rst_n),
        .core_rst_n       (core_rst_n),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .cfg_req          (cfg_req),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .core_request     (core_request),
        .command_write    (command_write),
        .command_address  (command_address),
        .command_wdata    (command_wdata),
        .core_acknowledge (core_acknowledge),
        .core_read_data   (core_read_data),
        .hold_request     (hold_request),
        .hold_acknowledge (hold_acknowledge),
        .rate_select      (rate_select),
        .enable_a         (enable_a),
        .enable_b         (enable_b)
    );

    // Core registers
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
    logic        tap_done;
    logic [63:0] tap_rdata;
    logic [1:0]  status_band;
    logic        status_dropped;
    logic [15:0] status_windows;
    logic        overrange_write;
    logic        overrange_take;
    logic [31:0] overrange_value;

    hfb_core_regs u_core_regs (
        .clk              (core_clk),
        .reset            (core_reset),
        .test_enable      (scan_en),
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
        .tap_done         (tap_done),
        .tap_rdata        (tap_rdata),
        .status_band      (status_band),
        .status_dropped   (status_dropped),
        .status_windows   (status_windows),
        .overrange_write  (overrange_write),
        .overrange_take   (overrange_take),
        .overrange_value  (overrange_value)
    );

    // Band lanes
    logic [3:0][WORD_BITS-1:0] band_data;
    logic [3:0]                band_valid;
    logic [3:0][WORD_BITS-1:0] snapshot_word;
    logic [3:0]                window_valid;
    logic                      taps_ready;

    logic [3:0][1:0][TAPS-1:0][BOOTH_BITS-1:0] booth_taps;
    logic [1:0][3:0][TAPS-1:0][SUM_BITS-1:0]   product_sum;
    logic [1:0][3:0][TAPS-1:0][SUM_BITS-1:0]   product_carry;

    assign band_data = {band3_data, band2_data, band1_data, band0_data};
    assign band_valid = {band3_valid, band2_valid, band1_valid, band0_valid};

    for (genvar b = 0; b < 4; b++) begin : g_band
        logic [WORD_BITS-1:0] word_now;
        logic [WORD_BITS-1:0] word_prev;
        logic [WORD_BITS-1:0] word_prev2;
        logic                 valid_now;
        logic                 valid_prev;
        logic                 valid_prev2;

        hfb_band_capture u_capture (
            .clk           (core_clk),
            .rst           (core_reset),
            .accept        (capture_accept),
            .data_in       (band_data[b]),
            .valid_in      (band_valid[b]),
            .word_now      (word_now),
            .word_prev     (word_prev),
            .word_prev2    (word_prev2),
            .valid_now     (valid_now),
            .valid_prev    (valid_prev),
            .valid_prev2   (valid_prev2),
            .snapshot_word (snapshot_word[b])
        );

        hfb_synthesis_lane #(
            .TAPS (TAPS)
        ) u_lane (
            .clk              (core_clk),
            .rst              (core_reset),
            .valid            (taps_ready),
            .word_now         (word_now),
            .word_prev        (word_prev),
            .word_prev2       (word_prev2),
            .valid_now        (valid_now),
            .valid_prev       (valid_prev),
            .valid_prev2      (valid_prev2),
            .window           (window),
            .align            (align[2*b+1:2*b]),
            .booth_p0         (booth_taps[b][0]),
            .booth_p1         (booth_taps[b][1]),
            .product_sum_p0   (product_sum[0][b]),
            .product_carry_p0 (product_carry[0][b]),
            .product_sum_p1   (product_sum[1][b]),
            .product_carry_p1 (product_carry[1][b]),
            .window_valid     (window_valid[b])
        );
    end

    // Summation per output phase
    logic                         products_valid;
    logic [1:0][OUTPUT_BITS-1:0]  sample;
    logic [1:0]                   sample_valid;
    logic [1:0]                   saturated;

    assign products_valid = &window_valid;

    for (genvar p = 0; p < 2; p++) begin : g_phase
        hfb_summation #(
            .TAPS (TAPS)
        ) u_summation (
            .clk           (core_clk),
            .rst           (core_reset),
            .valid         (products_valid),
            .product_sum   (product_sum[p]),
            .product_carry (product_carry[p]),
            .shift         (output_shift),
            .sample        (sample[p]),
            .saturated     (saturated[p]),
            .sample_valid  (sample_valid[p])
        );
    end

    // Output stream
    // The enable, the hold and the settings quiet time cut TVALID at the
    // output register, so they act on the next launch and not on the words
    // entering the pipeline.
    logic        output_valid;
    logic [31:0] snapshot_data;
    logic [1:0]  clipped;

    assign output_valid = sample_valid[0] & sample_valid[1] & stream_live;

    hfb_stream_out u_stream_out (
        .clk           (core_clk),
        .rst           (core_reset),
        .sample_p0     (sample[0]),
        .sample_p1     (sample[1]),
        .saturated_p0  (saturated[0]),
        .saturated_p1  (saturated[1]),
        .valid         (output_valid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .snapshot_data (snapshot_data),
        .clipped       (clipped)
    );

    // Output overrange status, beside the output stage
    hfb_overrange u_overrange (
        .clk               (core_clk),
        .reset             (core_reset),
        .clipped           (clipped),
        .write             (overrange_write),
        .write_clear       (command_wdata[1:0]),
        .write_count_clear (command_wdata[8]),
        .take              (overrange_take),
        .value             (overrange_value)
    );

    // Snapshots
    logic [7:0]           block_offset;
    logic                 block_last;
    logic                 block_parity;
    logic                 band_read_enable;
    logic [1:0]           band_read_band;
    logic                 band_read_half;
    logic                 output_read_enable;
    logic                 output_read_half;
    logic [WORD_BITS-1:0] band_read_data;
    logic [31:0]          output_read_data;

    hfb_snapshot u_snapshot (
        .clk                (core_clk),
        .rst                (core_reset),
        .hold_release       (hold_release),
        .block_offset       (block_offset),
        .block_last         (block_last),
        .block_parity       (block_parity),
        .snapshot_word      (snapshot_word),
        .snapshot_data      (snapshot_data),
        .band_read_enable   (band_read_enable),
        .band_read_band     (band_read_band),
        .band_read_half     (band_read_half),
        .output_read_enable (output_read_enable),
        .output_read_half   (output_read_half),
        .band_read_data     (band_read_data),
        .output_read_data   (output_read_data)
    );

    // Correlator
    logic                         window_active;
    logic [1:0]                   window_band;
    logic                         correlate;
    logic                         first_pass;
    logic [1:0][TAPS-1:0][39:0]   correlation;

    hfb_correlator #(
        .TAPS (TAPS)
    ) u_correlator (
        .clk                (core_clk),
        .rst                (core_reset),
        .test_enable        (scan_en),
        .block_offset       (block_offset),
        .block_parity       (block_parity),
        .window_active      (window_active),
        .window_band        (window_band),
        .correlate          (correlate),
        .first_pass         (first_pass),
        .window             (window),
        .align              (align),
        .cal_shift          (cal_shift),
        .band_read_enable   (band_read_enable),
        .band_read_band     (band_read_band),
        .band_read_half     (band_read_half),
        .output_read_enable (output_read_enable),
        .output_read_half   (output_read_half),
        .band_read_data     (band_read_data),
        .output_read_data   (output_read_data),
        .correlation        (correlation)
    );

    // Tap update and memory arbitration
    logic                    reload_read_request;
    logic                    reload_read_grant;
    logic [1:0]              lms_load;
    logic [1:0][63:0]        lms_entry;
    logic                    lms_swap;
    logic [3:0][1:0]         memory_read_enable;
    logic [3:0][1:0][6:0]    memory_read_address;
    logic [3:0][1:0]         memory_write_enable;
    logic [3:0][1:0][6:0]    memory_write_address;
    logic [1:0][63:0]        memory_write_data;
    logic [3:0][1:0][63:0]   memory_read_data;

    hfb_lms #(
        .TAPS (TAPS)
    ) u_lms (
        .clk                  (core_clk),
        .rst                  (core_reset),
        .test_enable          (scan_en),
        .cal_enable           (cal_enable),
        .cal_state            (cal_state),
        .cal_blocks           (cal_blocks),
        .cal_step             (cal_step),
        .cal_threshold        (cal_threshold),
        .state_written        (state_written),
        .core_hold            (core_hold),
        .hold_release         (hold_release),
        .block_offset         (block_offset),
        .block_last           (block_last),
        .window_active        (window_active),
        .window_band          (window_band),
        .correlate            (correlate),
        .first_pass           (first_pass),
        .correlation          (correlation),
        .reload_read_request  (reload_read_request),
        .reload_read_grant    (reload_read_grant),
        .lms_load             (lms_load),
        .lms_entry            (lms_entry),
        .lms_swap             (lms_swap),
        .memory_read_enable   (memory_read_enable),
        .memory_read_address  (memory_read_address),
        .memory_write_enable  (memory_write_enable),
        .memory_write_address (memory_write_address),
        .memory_write_data    (memory_write_data),
        .memory_read_data     (memory_read_data),
        .tap_request          (tap_request),
        .tap_write            (tap_write),
        .tap_band             (tap_band),
        .tap_phase            (tap_phase),
        .tap_state            (tap_state),
        .tap_wdata            (tap_wdata),
        .tap_done             (tap_done),
        .tap_rdata            (tap_rdata),
        .status_band          (status_band),
        .status_dropped       (status_dropped),
        .status_windows       (status_windows)
    );

    // Tap bank
    hfb_tap_bank #(
        .TAPS (TAPS)
    ) u_tap_bank (
        .clk                  (core_clk),
        .rst                  (core_reset),
        .test_enable          (scan_en),
        .block_last           (block_last),
        .reload_request       (reload_request),
        .reload_read_request  (reload_read_request),
        .reload_read_grant    (reload_read_grant),
        .lms_band             (window_band),
        .lms_load             (lms_load),
        .lms_entry            (lms_entry),
        .lms_swap             (lms_swap),
        .memory_read_enable   (memory_read_enable),
        .memory_read_address  (memory_read_address),
        .memory_write_enable  (memory_write_enable),
        .memory_write_address (memory_write_address),
        .memory_write_data    (memory_write_data),
        .memory_read_data     (memory_read_data),
        .taps_ready           (taps_ready),
        .booth_taps           (booth_taps)
    );

endmodule
