// Despreader: twelve element slices in three stages under one clock gate
module pmud_despread
  import pmud_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic              fr_valid,
  input  logic [SIDE_W-1:0] fr_side,
  input  logic [RE_COUNT*4-1:0] fr_shift,
  input  logic [23:0]       fr_phase,
  input  logic [383:0]      cap_data,

  output logic              dsp_valid,
  output logic [SIDE_W-1:0] dsp_side,
  output logic [WORD_W-1:0] dsp_data
);

  // The first stage runs on the free clock because no valid of the captured
  // beat reaches this unit before the beat is framed.
  logic gclk;
  logic middle_valid;

  pmud_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (fr_valid | middle_valid | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  for (genvar n = 0; n < RE_COUNT; n++) begin : g_slice
    pmud_despread_slice u_slice (
      .clk         (clk),
      .gclk        (gclk),
      .element_in  (cap_data[32*n +: 32]),
      .phase       (fr_phase[2*n +: 2]),
      .shift       (fr_shift[4*n +: 4]),
      .element_out (dsp_data[2*DSP_W*n +: 2*DSP_W])
    );
  end

  // sideband beside the second and third stages
  logic [SIDE_W-1:0] middle_side;

  always_ff @(posedge gclk) begin
    middle_side <= fr_side;
    dsp_side <= middle_side;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      dsp_valid <= 1'b0;
    end else begin
      middle_valid <= fr_valid;
      dsp_valid <= middle_valid;
    end
  end

endmodule
