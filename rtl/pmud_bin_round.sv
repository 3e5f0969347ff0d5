// One part of a DFT bin with k1 = 1 or 2: X = 1024 * base + K * difference (or
// minus, by NEGATE), rounded to floor((X + 4096) / 8192). K = 1774 is written
// as 2048 - 256 - 16 - 2. With 14-bit base and 13-bit difference |X| stays below
// 2^24, so the 12-bit result never needs the saturation.
module pmud_bin_round #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [13:0] base,
  input  logic [12:0] difference,
  output logic [11:0] bin
);

  logic signed [13:0] base_in;
  logic signed [12:0] difference_in;
  logic signed [24:0] base_wide;
  logic signed [24:0] difference_wide;
  logic signed [24:0] value;

  assign base_in = base;
  assign difference_in = difference;
  assign base_wide = 25'(base_in);
  assign difference_wide = 25'(difference_in);

  if (NEGATE) begin : g_minus
    assign value = (base_wide <<< 10) - (difference_wide <<< 11) + (difference_wide <<< 8) + (difference_wide <<< 4) + (difference_wide <<< 1) + 25'sd4096;
  end else begin : g_plus
    assign value = (base_wide <<< 10) + (difference_wide <<< 11) - (difference_wide <<< 8) - (difference_wide <<< 4) - (difference_wide <<< 1) + 25'sd4096;
  end

  assign bin = 12'(value >>> 13);

endmodule
