// Reset of one clock domain. The synchronizer output goes through two more
// flops, and only the last drives the domain's logic. run falls one edge
// before rst rises and rises with the release, so a flop that registers run
// stops the input port one cycle before the logic behind it is reset.
module pmud_reset (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic run
);

  logic released;
  logic q1;
  logic q2;

  pmud_reset_sync u_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .release_n (released)
  );

  always_ff @(posedge clk) begin
    q1 <= released;
    q2 <= q1;
  end

  assign rst = ~q2;
  assign run = q1 & q2;

endmodule
