// Behavioural models of the kit cells that the RTL instantiates, for the project's own
// simulation scripts. Sign-off brings its own cell models, so this file is not a bench file.

module ICGx2_ASAP7_75t_SL (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module OR3x4_ASAP7_75t_SL (
    output logic Y,
    input  logic A,
    input  logic B,
    input  logic C
);
  assign Y = A | B | C;
endmodule

module OR2x2_ASAP7_75t_SL (
    output logic Y,
    input  logic A,
    input  logic B
);
  assign Y = A | B;
endmodule
