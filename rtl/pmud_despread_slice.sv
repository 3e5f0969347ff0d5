// One resource element of the despreader, in three stages. The first forms
// I + Q and I - Q, which every phase needs, because the phase word of a PRB's
// first beat is only known one cycle after the beat is captured. The second
// shifts both, then picks and negates them by the phase code; the third adds
// the rounding carry and saturates.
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
  logic real_from_sum;
  logic real_negate;
  logic imag_from_sum;
  logic imag_negate;

  assign real_from_sum = (phase == 2'd0) | (phase == 2'd3);
  assign real_negate = phase[1];
  assign imag_from_sum = (phase == 2'd1) | (phase == 2'd2);
  assign imag_negate = ~phase[0];

  // stage 2
  // Both sums are shifted before the phase select, so the phase only drives
  // the last gates. The negation is ~v + 1 with the + 1 left out of the shift:
  // with y = negate ? ~v : v, the rounded value floor((y + negate + half) / 2^amount)
  // is (y >>> amount) plus a carry that only the low bits of v decide, and
  // ~v >>> amount equals ~(v >>> amount).
  logic [16:0] below_round;

  always_comb begin
    below_round = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (bit_index + 1 < int'(shift)) begin
        below_round[bit_index] = 1'b1;
      end
    end
  end

  typedef struct packed {
    logic [17:0] shifted;
    logic        round_bit;
    logic        low_zero;
  } scaled_t;

  function automatic scaled_t scale(input logic signed [16:0] value, input logic [3:0] amount, input logic [16:0] below);
    scaled_t result;
    result.shifted = 18'(18'(value) >>> amount);
    result.round_bit = 1'b0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (amount == 4'(bit_index + 1)) begin
        result.round_bit = value[bit_index];
      end
    end
    result.low_zero = ~|(value & below);
    return result;
  endfunction

  function automatic logic [18:0] pick(input scaled_t scaled, input logic negate, input logic [3:0] amount);
    logic [17:0] shifted;
    logic        carry;
    shifted = negate ? ~scaled.shifted : scaled.shifted;
    if (amount == 4'd0) begin
      carry = negate;
    end else if (negate) begin
      carry = ~scaled.round_bit | scaled.low_zero;
    end else begin
      carry = scaled.round_bit;
    end
    return {shifted, carry};
  endfunction

  scaled_t     sum_scaled;
  scaled_t     difference_scaled;
  logic [17:0] shifted_i;
  logic [17:0] shifted_q;
  logic        carry_i;
  logic        carry_q;

  assign sum_scaled = scale(sum, shift, below_round);
  assign difference_scaled = scale(difference, shift, below_round);

  always_ff @(posedge gclk) begin
    {shifted_i, carry_i} <= pick(real_from_sum ? sum_scaled : difference_scaled, real_negate, shift);
    {shifted_q, carry_q} <= pick(imag_from_sum ? sum_scaled : difference_scaled, imag_negate, shift);
  end

  // stage 3
  function automatic logic [9:0] saturate(input logic signed [17:0] shifted, input logic carry);
    logic signed [17:0] rounded;
    rounded = shifted + 18'(carry);
    if (rounded > 18'sd511) begin
      saturate = 10'h1ff;
    end else if (rounded < -18'sd512) begin
      saturate = 10'h200;
    end else begin
      saturate = rounded[9:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    element_out <= {saturate(shifted_q, carry_q), saturate(shifted_i, carry_i)};
  end

endmodule
