// Rate-switch bench around the generated clock-switch cone

`timescale 1ps / 10fs

module rate_switch_bench;
    localparam int SAMPLES = `SAMPLES;

    real offset;
    real phase_step;
    int requests;
    int settle_cycles;
    int spacing_cycles;
    int log;

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic cfg_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic scan_mode = 1'b0;
    logic rate_d = 1'b0;
    logic tree_enable = 1'b1;
    logic running = 1'b1;

    wire root;
    wire gated_a;
    wire gated_b;
    wire gated_scan;
    wire rate_q;
    wire clock_pin_a;
    wire clock_pin_b;
    wire enable_a;
    wire enable_b;
    wire [SAMPLES-1:0] sample;

    rate_switch_cone cone (
        .cfg_clk     (cfg_clk),
        .clk_a       (clk_a),
        .clk_b       (clk_b),
        .scan_clk    (scan_clk),
        .scan_mode   (scan_mode),
        .rate_d      (rate_d),
        .tree_enable (tree_enable),
        .root        (root),
        .gated_a     (gated_a),
        .gated_b     (gated_b),
        .gated_scan  (gated_scan),
        .rate_q      (rate_q),
        .clock_pin_a (clock_pin_a),
        .clock_pin_b (clock_pin_b),
        .enable_a    (enable_a),
        .enable_b    (enable_b),
        .sample      (sample)
    );

    initial begin
        if (!$value$plusargs("offset=%f", offset))
            $fatal(1, "no +offset");
        if (!$value$plusargs("requests=%d", requests))
            requests = 20;
        if (!$value$plusargs("phase_step=%f", phase_step))
            phase_step = 263.0;
        settle_cycles = 3;
        spacing_cycles = 2;
        log = $fopen("events.log", "w");
    end

    // PLL clocks
    // Both start low, and with offset 0 their first rising edges meet at 500 ps.
    initial begin
        #500;
        while (running) begin
            clk_a = 1'b1;
            #500;
            clk_a = 1'b0;
            #500;
        end
    end

    initial begin
        #(500.0 + offset);
        while (running) begin
            clk_b = 1'b1;
            #625;
            clk_b = 1'b0;
            #625;
        end
    end

    // scan_clk runs although scan_mode is low, so a leak through its gate shows.
    initial begin
        #3000;
        while (running) begin
            scan_clk = 1'b1;
            #5000;
            scan_clk = 1'b0;
            #5000;
        end
    end

    // Register port clock and rate register
    // The new select is set up half a cfg_clk period ahead of the edge that
    // loads it. Before each request the low phase of cfg_clk is stretched by
    // a step, so that successive requests meet clk_a and clk_b at different
    // phases. cfg_clk is asynchronous to both, so this changes nothing else.
    initial begin
        repeat (settle_cycles) begin
            #10000 cfg_clk = 1'b1;
            #10000 cfg_clk = 1'b0;
        end
        $fdisplay(log, "SETTLED %0.3f", $realtime);
        for (int request = 0; request < requests; request++) begin
            #(phase_step);
            rate_d = ~rate_d;
            #10000 cfg_clk = 1'b1;
            $fdisplay(log, "REQUEST %0d %0d %0.3f", request, rate_d, $realtime);
            #10000 cfg_clk = 1'b0;
            repeat (spacing_cycles - 1) begin
                #10000 cfg_clk = 1'b1;
                #10000 cfg_clk = 1'b0;
            end
        end
        #20000;
        running = 1'b0;
        $fdisplay(log, "DONE %0.3f", $realtime);
        $fclose(log);
        $finish;
    end

    // Events
    always @(root) $fdisplay(log, "E %0.3f root %b", $realtime, root);
    always @(gated_a) $fdisplay(log, "E %0.3f gated_a %b", $realtime, gated_a);
    always @(gated_b) $fdisplay(log, "E %0.3f gated_b %b", $realtime, gated_b);
    always @(gated_scan) $fdisplay(log, "E %0.3f gated_scan %b", $realtime, gated_scan);
    always @(rate_q) $fdisplay(log, "E %0.3f rate_q %b", $realtime, rate_q);
    always @(clock_pin_a) $fdisplay(log, "E %0.3f clock_pin_a %b", $realtime, clock_pin_a);
    always @(clock_pin_b) $fdisplay(log, "E %0.3f clock_pin_b %b", $realtime, clock_pin_b);
    always @(enable_a) $fdisplay(log, "E %0.3f enable_a %b", $realtime, enable_a);
    always @(enable_b) $fdisplay(log, "E %0.3f enable_b %b", $realtime, enable_b);
    always @(clk_a) $fdisplay(log, "E %0.3f clk_a %b", $realtime, clk_a);
    always @(clk_b) $fdisplay(log, "E %0.3f clk_b %b", $realtime, clk_b);

    for (genvar index = 0; index < SAMPLES; index++) begin : g_sample
        always @(sample[index]) $fdisplay(log, "E %0.3f sample%0d %b", $realtime, index, sample[index]);
    end
endmodule
