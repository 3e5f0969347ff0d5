// Reset synchronizer: asserted asynchronously, released on the second edge
module pmud_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic release_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign release_n = stage2;

endmodule
