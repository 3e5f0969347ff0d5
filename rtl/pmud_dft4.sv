// Four-point DFT, inputs and outputs as {imaginary, real}
module pmud_dft4 #(
  parameter int WIDTH = 12
) (
  input  logic [2*WIDTH-1:0]     y0,
  input  logic [2*WIDTH-1:0]     y1,
  input  logic [2*WIDTH-1:0]     y2,
  input  logic [2*WIDTH-1:0]     y3,

  output logic [2*WIDTH+3:0]     z0,
  output logic [2*WIDTH+3:0]     z1,
  output logic [2*WIDTH+3:0]     z2,
  output logic [2*WIDTH+3:0]     z3
);

  localparam int OUT_W = WIDTH + 2;

  logic signed [WIDTH-1:0] in0_i;
  logic signed [WIDTH-1:0] in0_q;
  logic signed [WIDTH-1:0] in1_i;
  logic signed [WIDTH-1:0] in1_q;
  logic signed [WIDTH-1:0] in2_i;
  logic signed [WIDTH-1:0] in2_q;
  logic signed [WIDTH-1:0] in3_i;
  logic signed [WIDTH-1:0] in3_q;

  assign in0_i = y0[WIDTH-1:0];
  assign in0_q = y0[2*WIDTH-1:WIDTH];
  assign in1_i = y1[WIDTH-1:0];
  assign in1_q = y1[2*WIDTH-1:WIDTH];
  assign in2_i = y2[WIDTH-1:0];
  assign in2_q = y2[2*WIDTH-1:WIDTH];
  assign in3_i = y3[WIDTH-1:0];
  assign in3_q = y3[2*WIDTH-1:WIDTH];

  logic signed [OUT_W-1:0] y0_i;
  logic signed [OUT_W-1:0] y0_q;
  logic signed [OUT_W-1:0] y1_i;
  logic signed [OUT_W-1:0] y1_q;
  logic signed [OUT_W-1:0] y2_i;
  logic signed [OUT_W-1:0] y2_q;
  logic signed [OUT_W-1:0] y3_i;
  logic signed [OUT_W-1:0] y3_q;

  assign y0_i = OUT_W'(in0_i);
  assign y0_q = OUT_W'(in0_q);
  assign y1_i = OUT_W'(in1_i);
  assign y1_q = OUT_W'(in1_q);
  assign y2_i = OUT_W'(in2_i);
  assign y2_q = OUT_W'(in2_q);
  assign y3_i = OUT_W'(in3_i);
  assign y3_q = OUT_W'(in3_q);

  // Z0 = Y0 + Y1 + Y2 + Y3
  assign z0[OUT_W-1:0] = y0_i + y1_i + y2_i + y3_i;
  assign z0[2*OUT_W-1:OUT_W] = y0_q + y1_q + y2_q + y3_q;

  // Z1 = Y0 - jY1 - Y2 + jY3
  assign z1[OUT_W-1:0] = y0_i + y1_q - y2_i - y3_q;
  assign z1[2*OUT_W-1:OUT_W] = y0_q - y1_i - y2_q + y3_i;

  // Z2 = Y0 - Y1 + Y2 - Y3
  assign z2[OUT_W-1:0] = y0_i - y1_i + y2_i - y3_i;
  assign z2[2*OUT_W-1:OUT_W] = y0_q - y1_q + y2_q - y3_q;

  // Z3 = Y0 + jY1 - Y2 - jY3
  assign z3[OUT_W-1:0] = y0_i - y1_q - y2_i + y3_q;
  assign z3[2*OUT_W-1:OUT_W] = y0_q + y1_i - y2_q - y3_i;

endmodule
