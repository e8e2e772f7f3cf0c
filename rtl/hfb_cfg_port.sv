// Register port on cfg_clk. The port answers ID, STATUS and RATE itself and
// passes core-register accesses to the core through a 4-phase request and
// acknowledge, holding the command in its own flops meanwhile. A write to RATE
// runs the rate-switch sequence: hold the core, move the clock switch, wait for
// its status, release the core, then acknowledge the host.

module hfb_cfg_port #(
    parameter int TAPS = 4
) (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_rst_n,
    input  logic        scan_clk,
    input  logic        scan_mode,

    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    output logic        core_request,
    output logic        command_write,
    output logic [7:0]  command_address,
    output logic [31:0] command_wdata,
    input  logic        core_acknowledge,
    input  logic [31:0] core_read_data,

    output logic        hold_request,
    input  logic        hold_acknowledge,

    output logic        rate_select,
    input  logic        enable_a,
    input  logic        enable_b
);

    localparam logic [15:0] BLOCK_ID = 16'h4846;
    localparam logic [9:0] ID_ADDRESS = 10'h000;
    localparam logic [9:0] STATUS_ADDRESS = 10'h001;
    localparam logic [9:0] RATE_ADDRESS = 10'h002;

    // Clock tree
    logic port_clk;
    logic functional_mode;
    logic gated_cfg;
    logic gated_scan;

    assign functional_mode = ~scan_mode;

    hfb_clock_gate u_gate_cfg (
        .clk         (cfg_clk),
        .enable      (functional_mode),
        .test_enable (1'b0),
        .gated_clk   (gated_cfg)
    );

    hfb_clock_gate u_gate_scan (
        .clk         (scan_clk),
        .enable      (scan_mode),
        .test_enable (1'b0),
        .gated_clk   (gated_scan)
    );

    OR2x2_ASAP7_75t_SL u_root (
        .A (gated_cfg),
        .B (gated_scan),
        .Y (port_clk)
    );

    // Resets
    logic cfg_reset;
    logic core_in_reset;

    hfb_reset_sync u_cfg_reset (
        .clk     (port_clk),
        .reset_n (cfg_rst_n),
        .reset   (cfg_reset)
    );

    hfb_reset_sync u_core_reset_sync (
        .clk     (port_clk),
        .reset_n (core_rst_n),
        .reset   (core_in_reset)
    );

    // Synchronisers from the core and the clock switch
    logic acknowledge_seen;
    logic hold_seen;
    logic [1:0] clock_status;

    hfb_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (port_clk),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_seen)
    );

    hfb_sync #(.WIDTH(1)) u_hold_sync (
        .clk      (port_clk),
        .data_in  (hold_acknowledge),
        .data_out (hold_seen)
    );

    hfb_sync #(.WIDTH(2)) u_clock_status_sync (
        .clk      (port_clk),
        .data_in  ({enable_b, enable_a}),
        .data_out (clock_status)
    );

    // Sequencer states
    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        CORE_WAIT,
        HOLD_WAIT,
        SWITCH_WAIT,
        RELEASE_WAIT,
        FINISH
    } port_state_t;

    port_state_t state;

    // Command
    // An access that uses a core handshake starts only after both handshakes
    // have returned to idle, since a reset of either side can leave an
    // acknowledge standing. Port registers other than a RATE write don't
    // wait, so they always complete in 2 cycles.
    logic [9:0] request_address;
    logic request_uses_core;
    logic accept;

    assign request_uses_core = ((cfg_addr[9:8] == 2'b00) & (cfg_addr[7:4] != 4'h0)) | (cfg_we & (cfg_addr == RATE_ADDRESS));
    assign accept = (state == IDLE) & cfg_req & (~request_uses_core | (~acknowledge_seen & ~hold_seen));

    always_ff @(posedge port_clk) begin
        if (accept) begin
            command_write <= cfg_we;
            request_address <= cfg_addr;
            command_wdata <= cfg_wdata;
        end
    end

    assign command_address = request_address[7:0];

    // Decode
    logic core_region;
    logic rate_write;
    logic status_write;

    assign core_region = (request_address[9:8] == 2'b00) & (request_address[7:4] != 4'h0);
    assign rate_write = command_write & (request_address == RATE_ADDRESS);
    assign status_write = command_write & (request_address == STATUS_ADDRESS);

    // Clock switch status
    logic switch_done;

    assign switch_done = rate_select ? (clock_status[1] & ~clock_status[0]) : (clock_status[0] & ~clock_status[1]);

    // Port registers
    logic core_reset_seen;
    logic access_dropped;
    logic [31:0] port_read_data;

    always_comb begin
        port_read_data = '0;
        if (!command_write) begin
            case (request_address)
                ID_ADDRESS: port_read_data = {BLOCK_ID, 12'h000, 4'(TAPS)};
                STATUS_ADDRESS: port_read_data = {29'd0, core_in_reset, access_dropped, core_reset_seen};
                RATE_ADDRESS: port_read_data = {22'd0, clock_status, 7'd0, rate_select};
                default: port_read_data = '0;
            endcase
        end
    end

    // Sequencer
    always_ff @(posedge port_clk) begin
        if (cfg_reset) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
            core_request <= 1'b0;
            hold_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (core_region && core_in_reset) begin
                        cfg_ack <= 1'b1;
                        cfg_rdata <= '0;
                        state <= FINISH;
                    end else if (core_region) begin
                        core_request <= 1'b1;
                        state <= CORE_WAIT;
                    end else if (rate_write && core_in_reset) begin
                        state <= SWITCH_WAIT;
                    end else if (rate_write) begin
                        hold_request <= 1'b1;
                        state <= HOLD_WAIT;
                    end else begin
                        cfg_ack <= 1'b1;
                        cfg_rdata <= port_read_data;
                        state <= FINISH;
                    end
                end

                CORE_WAIT: begin
                    if (acknowledge_seen) begin
                        core_request <= 1'b0;
                        cfg_ack <= 1'b1;
                        cfg_rdata <= core_read_data;
                        state <= FINISH;
                    end else if (core_in_reset) begin
                        core_request <= 1'b0;
                        cfg_ack <= 1'b1;
                        cfg_rdata <= '0;
                        state <= FINISH;
                    end
                end

                HOLD_WAIT: begin
                    if (hold_seen || core_in_reset) begin
                        state <= SWITCH_WAIT;
                    end
                end

                SWITCH_WAIT: begin
                    if (switch_done) begin
                        hold_request <= 1'b0;
                        state <= RELEASE_WAIT;
                    end
                end

                RELEASE_WAIT: begin
                    if (!hold_seen || core_in_reset) begin
                        cfg_ack <= 1'b1;
                        cfg_rdata <= '0;
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    if (!cfg_req) begin
                        cfg_ack <= 1'b0;
                        cfg_rdata <= '0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Rate select
    // A cfg reset keeps the select, except that with the core also in reset
    // it returns to clk_a. A reset that catches the sequence waiting for the
    // hold still applies the new select, since the hold request has then been
    // high for at least one cfg_clk period and the core has seen it.
    logic apply_select;

    assign apply_select = ((state == DECODE) & rate_write & core_in_reset) | ((state == HOLD_WAIT) & (hold_seen | core_in_reset));

    always_ff @(posedge port_clk) begin
        if (cfg_reset && core_in_reset) begin
            rate_select <= 1'b0;
        end else if (cfg_reset && (state == HOLD_WAIT)) begin
            rate_select <= command_wdata[0];
        end else if (!cfg_reset && apply_select) begin
            rate_select <= command_wdata[0];
        end
    end

    // Status bits
    logic drop_access;
    logic status_clear;

    assign drop_access = ((state == DECODE) & core_region & core_in_reset) | ((state == CORE_WAIT) & ~acknowledge_seen & core_in_reset);
    assign status_clear = (state == DECODE) & status_write;

    always_ff @(posedge port_clk) begin
        if (cfg_reset) begin
            core_reset_seen <= 1'b0;
            access_dropped <= 1'b0;
        end else begin
            if (core_in_reset) begin
                core_reset_seen <= 1'b1;
            end else if (status_clear && command_wdata[0]) begin
                core_reset_seen <= 1'b0;
            end

            if (drop_access) begin
                access_dropped <= 1'b1;
            end else if (status_clear && command_wdata[1]) begin
                access_dropped <= 1'b0;
            end
        end
    end

endmodule
