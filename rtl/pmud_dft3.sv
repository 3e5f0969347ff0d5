// Three-point DFT of the prime-factor 12-point DFT, in factored form.
// At the scale of 2^11 the outputs are Y0 = 2048 * total,
// Y1 = 1024 * center - j * K * difference and Y2 = 1024 * center +
// j * K * difference. The products by 1024 and K are left to the bin
// stage, after the four-point DFTs, so those run on narrow words.
module pmud_dft3 (
  input  logic [19:0] a,
  input  logic [19:0] b,
  input  logic [19:0] c,

  output logic [23:0] total,
  output logic [23:0] center,
  output logic [21:0] difference
);

  logic signed [9:0] a_i;
  logic signed [9:0] a_q;
  logic signed [9:0] b_i;
  logic signed [9:0] b_q;
  logic signed [9:0] c_i;
  logic signed [9:0] c_q;

  assign a_i = a[9:0];
  assign a_q = a[19:10];
  assign b_i = b[9:0];
  assign b_q = b[19:10];
  assign c_i = c[9:0];
  assign c_q = c[19:10];

  // a + b + c
  assign total[11:0] = 12'(a_i) + 12'(b_i) + 12'(c_i);
  assign total[23:12] = 12'(a_q) + 12'(b_q) + 12'(c_q);

  // 2a - b - c
  assign center[11:0] = (12'(a_i) <<< 1) - 12'(b_i) - 12'(c_i);
  assign center[23:12] = (12'(a_q) <<< 1) - 12'(b_q) - 12'(c_q);

  // b - c
  assign difference[10:0] = 11'(b_i) - 11'(c_i);
  assign difference[21:11] = 11'(b_q) - 11'(c_q);

endmodule
