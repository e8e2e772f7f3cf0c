// Glitch-free core clock select between clk_a, clk_b and scan_clk. Each PLL
// side has two enable flops on its own clock that sample "this side selected
// and the other side's enable off", so a side opens only after the other has
// closed. The ICG latches pass whole phases and one OR3 joins the three gated
// clocks. There is no reset, because the select settles within a few cycles
// from any start state.

module hfb_clock_switch (
    input  logic clk_a,
    input  logic clk_b,
    input  logic scan_clk,
    input  logic rate_select,
    input  logic scan_mode,
    output logic core_clk,
    output logic enable_a,
    output logic enable_b
);

    // Side selects
    logic select_a;
    logic select_b;

    assign select_a = ~rate_select & ~scan_mode;
    assign select_b = rate_select & ~scan_mode;

    // Enable flops on clk_a
    logic enable_a_meta;

    always_ff @(posedge clk_a) begin
        enable_a_meta <= select_a & ~enable_b;
        enable_a <= enable_a_meta;
    end

    // Enable flops on clk_b
    logic enable_b_meta;

    always_ff @(posedge clk_b) begin
        enable_b_meta <= select_b & ~enable_a;
        enable_b <= enable_b_meta;
    end

    // Gates
    // The PLL gates also take scan_mode directly, so they close in the first
    // low phase after scan entry even if the PLL clock stops there. Their test
    // pins stay low, because scan_en must never open a PLL branch in shift.
    logic gate_enable_a;
    logic gate_enable_b;
    logic gated_a;
    logic gated_b;
    logic gated_scan;

    assign gate_enable_a = enable_a & ~scan_mode;
    assign gate_enable_b = enable_b & ~scan_mode;

    hfb_clock_gate u_gate_a (
        .clk         (clk_a),
        .enable      (gate_enable_a),
        .test_enable (1'b0),
        .gated_clk   (gated_a)
    );

    hfb_clock_gate u_gate_b (
        .clk         (clk_b),
        .enable      (gate_enable_b),
        .test_enable (1'b0),
        .gated_clk   (gated_b)
    );

    hfb_clock_gate u_gate_scan (
        .clk         (scan_clk),
        .enable      (scan_mode),
        .test_enable (1'b0),
        .gated_clk   (gated_scan)
    );

    // Tree root
    OR3x4_ASAP7_75t_SL u_root (
        .A (gated_a),
        .B (gated_b),
        .C (gated_scan),
        .Y (core_clk)
    );

endmodule
