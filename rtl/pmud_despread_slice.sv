// One resource element of the despreader. The first stage forms I + Q and
// I - Q, which every phase needs, because the phase word of a PRB's first beat
// is only known one cycle after the beat is captured. The second stage picks
// and negates them by the phase code, then rounds, shifts and saturates.
module pmud_despread_slice (
  input  logic        clk,
  input  logic        gclk,

  input  logic [31:0] element_in,
  input  logic [1:0]  phase,
  input  logic [3:0]  shift,

  output logic [19:0] element_out
);

  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [16:0] sum;
  logic signed [16:0] difference;

  assign in_i = element_in[15:0];
  assign in_q = element_in[31:16];

  // stage 1
  always_ff @(posedge clk) begin
    sum <= 17'(in_i) + 17'(in_q);
    difference <= 17'(in_i) - 17'(in_q);
  end

  // Phase codes 0 to 3 stand for phi = 1, -1, 3, -3. The real part is
  // +s, +d, -d, -s and the imaginary part -d, +s, -s, +d.
  logic       real_from_sum;
  logic       real_negate;
  logic       imag_from_sum;
  logic       imag_negate;
  logic [9:0] out_i;
  logic [9:0] out_q;

  assign real_from_sum = (phase == 2'd0) | (phase == 2'd3);
  assign real_negate = phase[1];
  assign imag_from_sum = (phase == 2'd1) | (phase == 2'd2);
  assign imag_negate = ~phase[0];

  // stage 2
  function automatic logic [9:0] scale(input logic signed [16:0] value, input logic negate, input logic [3:0] amount);
    logic signed [17:0] wide;
    logic signed [17:0] flipped;
    logic signed [17:0] half;
    logic signed [17:0] carry;
    logic signed [17:0] rounded;
    logic signed [17:0] shifted;
    wide = 18'(value);
    // -v + r is computed as ~v + r + 1
    flipped = negate ? ~wide : wide;
    if (amount == 4'd0) begin
      half = 18'sd0;
    end else begin
      half = 18'sd1 <<< (amount - 4'd1);
    end
    carry = {17'd0, negate};
    rounded = flipped + half + carry;
    shifted = rounded >>> amount;
    if (shifted > 18'sd511) begin
      scale = 10'h1ff;
    end else if (shifted < -18'sd512) begin
      scale = 10'h200;
    end else begin
      scale = shifted[9:0];
    end
  endfunction

  assign out_i = scale(real_from_sum ? sum : difference, real_negate, shift);
  assign out_q = scale(imag_from_sum ? sum : difference, imag_negate, shift);

  always_ff @(posedge gclk) begin
    element_out <= {out_q, out_i};
  end

endmodule
