// Threshold times noise in three stages: four 4-bit slices of the threshold, two
// pair sums, then the 50-bit product as a carry-select sum.
module pmud_threshold_mult (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] threshold,
  input  logic [33:0] operand,
  output logic [49:0] product
);

  logic [37:0] slice_product [4];
  logic [41:0] pair_sum [2];
  logic [49:0] upper_sum;
  logic [26:0] low_sum;
  logic [23:0] high_plain;
  logic [23:0] high_carry;

  // last add split at bit 26, both upper sums ready for the low carry
  assign upper_sum = {pair_sum[1], 8'd0};
  assign low_sum = {1'b0, pair_sum[0][25:0]} + {1'b0, upper_sum[25:0]};
  assign high_plain = 24'(pair_sum[0][41:26]) + upper_sum[49:26];
  assign high_carry = 24'(pair_sum[0][41:26]) + upper_sum[49:26] + 24'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        slice_product[k] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        pair_sum[k] <= '0;
      end
      product <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slice_product[k] <= 38'(operand) * 38'(threshold[4*k +: 4]);
      end
      for (int k = 0; k < 2; k++) begin
        pair_sum[k] <= 42'(slice_product[2*k]) + {slice_product[2*k+1], 4'd0};
      end
      product <= {low_sum[26] ? high_carry : high_plain, low_sum[25:0]};
    end
  end

endmodule
