// A PRB start in the cycle right after another start comes with frame_error,
// because it cuts the PRB of the first short. The proof of the frame_error_seen
// survivor (make prove-survivors) assumes this at the control's inputs.
module pmud_start_error_check (
  input logic clk,
  input logic prb_start,
  input logic frame_error
);

  bit start_before = 1'b0;

  always @(posedge clk) begin
    if (pmud_check_pkg::armed && prb_start !== 1'b0 && start_before && frame_error !== 1'b1) begin
      pmud_check_pkg::fail("PRB start in the cycle after another start without frame_error");
    end
    start_before = prb_start !== 1'b0;
  end

endmodule

bind pmud_control pmud_start_error_check u_start_error_check (
  .clk         (clk),
  .prb_start   (prb_start),
  .frame_error (frame_error)
);
