// Energy I^2 + Q^2 of one bin of two 12-bit signed parts, exact in 24 bits.
// Each part x is split at bit 6 into a signed high half h and an unsigned low
// half l, so that x^2 = 4096 h^2 + 128 h l + l^2. The first stage forms the
// six small products, the second adds them.
module pmud_squarer (
  input  logic        clk,
  input  logic [23:0] bin,
  output logic [23:0] energy
);

  logic signed [5:0] high_i;
  logic signed [5:0] high_q;
  logic signed [6:0] low_i;
  logic signed [6:0] low_q;

  assign high_i = bin[11:6];
  assign high_q = bin[23:18];
  assign low_i = {1'b0, bin[5:0]};
  assign low_q = {1'b0, bin[17:12]};

  // stage 1: products
  logic [10:0]        square_high_i;
  logic [10:0]        square_high_q;
  logic signed [12:0] product_i;
  logic signed [12:0] product_q;
  logic [11:0]        square_low_i;
  logic [11:0]        square_low_q;

  always_ff @(posedge clk) begin
    square_high_i <= 11'(high_i) * 11'(high_i);
    square_high_q <= 11'(high_q) * 11'(high_q);
    product_i <= 13'(high_i) * 13'(low_i);
    product_q <= 13'(high_q) * 13'(low_q);
    square_low_i <= 12'(low_i) * 12'(low_i);
    square_low_q <= 12'(low_q) * 12'(low_q);
  end

  // stage 2: sum
  logic signed [23:0] cross_i;
  logic signed [23:0] cross_q;

  assign cross_i = 24'(product_i);
  assign cross_q = 24'(product_q);

  always_ff @(posedge clk) begin
    energy <= {1'b0, square_high_i, 12'd0} + {1'b0, square_high_q, 12'd0} + (cross_i <<< 7) + (cross_q <<< 7) + {12'd0, square_low_i} + {12'd0, square_low_q};
  end

endmodule
