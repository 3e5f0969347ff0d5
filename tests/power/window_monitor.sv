// Beats and result words of the bench's run, one line a cycle that has either, for the power windows
module power_window_monitor (
  input logic clk,
  input logic bs_valid,
  input logic bs_ready,
  input logic res_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  // cycle n runs from rising edge n to rising edge n + 1
  longint unsigned cycle = 0;
  realtime edge_ns = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_ns <= $realtime;
  end

  // Sampled at the falling edge, clear of the zero-delay races at the rising one
  always @(negedge clk) begin
    if (bs_valid === 1'b1 && bs_ready === 1'b1)
      $display("POWER-WINDOW beat %0d %0.4f", cycle, edge_ns);
    if (res_valid === 1'b1)
      $display("POWER-WINDOW word %0d %0.4f", cycle, edge_ns);
  end

  final $display("POWER-WINDOW end %0d %0.4f", cycle, $realtime);
endmodule

bind pmud_tb power_window_monitor power_window (
  .clk      (clk),
  .bs_valid (bs_valid),
  .bs_ready (bs_ready),
  .res_valid(res_valid)
);
