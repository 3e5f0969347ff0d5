// Input capture registers at the west edge
module pmud_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  logic         bs_valid,
  output logic         bs_ready,
  input  logic [383:0] bs_data,
  input  logic [5:0]   bs_beam,
  input  logic [3:0]   bs_symbol,
  input  logic [8:0]   bs_prb,

  output logic         cap_valid,
  output logic [383:0] cap_data,
  output logic [5:0]   cap_beam,
  output logic [3:0]   cap_symbol,
  output logic [8:0]   cap_prb
);

  logic valid_port;
  logic taking;

  always_ff @(posedge clk) begin
    bs_ready <= run;
  end

  // port flops, loaded every cycle with no gate in front
  always_ff @(posedge clk) begin
    valid_port <= bs_valid;
    cap_data <= bs_data;
    cap_beam <= bs_beam;
    cap_symbol <= bs_symbol;
    cap_prb <= bs_prb;
  end

  // The beat counts only if bs_ready was high and the logic was out of reset
  // at that edge. The AND sits behind the flops so that the port-to-flop paths
  // hold no logic.
  always_ff @(posedge clk) begin
    taking <= bs_ready & ~rst;
  end

  assign cap_valid = valid_port & taking;

endmodule
