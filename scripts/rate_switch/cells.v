// Delay models of the cone's cells, parameterised per instance from the SDF

`timescale 1ps / 10fs

// Pure delay of one arc or wire, inertial as a gate would be
module rs_delay #(
    parameter real RISE = 0.0,
    parameter real FALL = 0.0
) (
    input  wire a,
    output wire y
);
    assign #(RISE, FALL) y = a;
endmodule

// Rising-edge flop with an inverted output (DFFHQN, or SDFH with its scan mux).
// A data edge inside the setup and hold window makes the state unknown. The
// switch's synchroniser flops are allowed to be hit and keep the old value
// instead, which is the later of the two ways they can resolve.
module rs_flop #(
    parameter real CLOCK_RISE = 0.0,
    parameter real CLOCK_FALL = 0.0,
    parameter real SETUP_RISE = 0.0,
    parameter real SETUP_FALL = 0.0,
    parameter real HOLD_RISE = 0.0,
    parameter real HOLD_FALL = 0.0,
    parameter SYNCHRONISER = 0
) (
    input  wire clk,
    input  wire d,
    input  wire se,
    input  wire si,
    output wire qn
);
    wire data = se ? si : d;
    reg state;
    reg data_before;
    reg data_now;
    reg data_rose;
    realtime data_time = -1.0e9;
    realtime clock_time = -1.0e9;

    assign #(CLOCK_RISE, CLOCK_FALL) qn = state;

    function hit(input real offset, input rose);
        if (rose)
            hit = offset > -SETUP_RISE && offset < HOLD_RISE;
        else
            hit = offset > -SETUP_FALL && offset < HOLD_FALL;
    endfunction

    always @(data) begin
        data_before = data_now;
        data_now = data;
        data_rose = data === 1'b1;
        data_time = $realtime;
        if (hit(data_time - clock_time, data_rose)) begin
            if (SYNCHRONISER)
                $display("METASTABLE %0.3f %m hold", $realtime);
            else begin
                $display("VIOLATION %0.3f %m hold", $realtime);
                state = 1'bx;
            end
        end
    end

    always @(posedge clk) begin
        clock_time = $realtime;
        if (hit(data_time - clock_time, data_rose)) begin
            if (SYNCHRONISER) begin
                $display("METASTABLE %0.3f %m setup", $realtime);
                state = ~data_before;
            end else begin
                $display("VIOLATION %0.3f %m setup", $realtime);
                state = 1'bx;
            end
        end else
            state = ~data;
    end
endmodule

// Latch-based clock gate, transparent while the clock is low. An enable edge
// inside the window around the rising clock makes the latch unknown.
module rs_icg #(
    parameter real CLOCK_RISE = 0.0,
    parameter real CLOCK_FALL = 0.0,
    parameter real SETUP_RISE = 0.0,
    parameter real SETUP_FALL = 0.0,
    parameter real HOLD_RISE = 0.0,
    parameter real HOLD_FALL = 0.0
) (
    input  wire clk,
    input  wire ena,
    input  wire se,
    output wire gclk
);
    reg latch;
    reg enable_rose;
    realtime enable_time = -1.0e9;
    realtime clock_time = -1.0e9;

    function hit(input real offset, input rose);
        if (rose)
            hit = offset > -SETUP_RISE && offset < HOLD_RISE;
        else
            hit = offset > -SETUP_FALL && offset < HOLD_FALL;
    endfunction

    always @(clk or ena or se)
        if (clk === 1'b0)
            latch = ena | se;
        else if (clk !== 1'b1)
            latch = 1'bx;

    always @(ena) begin
        enable_time = $realtime;
        enable_rose = ena === 1'b1;
        if (hit(enable_time - clock_time, enable_rose)) begin
            $display("VIOLATION %0.3f %m hold", $realtime);
            latch = 1'bx;
        end
    end

    always @(posedge clk) begin
        clock_time = $realtime;
        if (hit(enable_time - clock_time, enable_rose)) begin
            $display("VIOLATION %0.3f %m setup", $realtime);
            latch = 1'bx;
        end
    end

    assign #(CLOCK_RISE, CLOCK_FALL) gclk = clk & latch;
endmodule
