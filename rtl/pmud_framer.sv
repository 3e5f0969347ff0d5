// PRB framing: checks each captured beat against the beat count and tags the
// beats that go to the buffer. A beam-0 beat starts a PRB when its PRB differs
// from that of the previous beat taken, when the previous beat completed a PRB,
// or when it is the first beat after reset, and the parameters in force are
// latched with it. A beat that is neither a start nor
// the expected one damages the PRB in progress, and beats are then dropped
// until the next start. Every output is a register.
module pmud_framer
  import pmud_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              cap_valid,
  input  logic [5:0]        cap_beam,
  input  logic [3:0]        cap_symbol,
  input  logic [8:0]        cap_prb,

  input  logic [3:0]        force_shift,
  input  logic [4:0]        force_u,
  input  logic [55:0]       force_ncs,

  output logic              prb_start,
  output logic [8:0]        prb_number,
  output logic              prb_pair,
  output logic              prb_done,
  output logic              prb_damaged,
  output logic              frame_error,

  output logic              fr_valid,
  output logic [SIDE_W-1:0] fr_side,
  output logic [RE_COUNT*4-1:0] fr_shift,
  output logic [23:0]       fr_phase
);

  // framing state
  logic       seen;
  logic       after_complete;
  logic [8:0] last_prb;
  logic       in_prb;
  logic [6:0] count;
  logic [3:0] symbol_first;
  logic [3:0] symbol_second;

  // sideband registers
  logic [3:0] ncs_first;
  logic [3:0] ncs_second;
  logic       side_last;
  logic       side_pair;
  logic       side_half;
  logic [5:0] side_beam;

  // start and match
  logic       start;
  logic [3:0] symbol_expected;
  logic       match;
  logic       accept;
  logic       complete;
  logic       damage;
  logic [3:0] symbol_next;

  assign start = cap_valid & (cap_beam == 6'd0) & (~seen | after_complete | (cap_prb != last_prb));

  assign symbol_expected = count[6] ? symbol_second : symbol_first;

  assign match = (cap_beam == count[5:0]) & (cap_prb == prb_number) & (cap_symbol == symbol_expected);

  assign accept = cap_valid & ~start & in_prb & match;

  assign complete = accept & (count == 7'd127);

  // a mismatch, or a start that cuts the PRB in progress short
  assign damage = in_prb & ((cap_valid & ~start & ~match) | start);

  assign symbol_next = cap_symbol + 4'd1;

  // n_cs of a symbol past 13 is taken as 0
  function automatic logic [3:0] ncs_of(input logic [55:0] table_ncs, input logic [3:0] symbol);
    if (symbol > 4'd13) begin
      ncs_of = 4'd0;
    end else begin
      ncs_of = table_ncs[4*symbol +: 4];
    end
  endfunction

  // beat count and PRB state
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
      after_complete <= 1'b0;
      in_prb <= 1'b0;
      prb_pair <= 1'b0;
    end else begin
      if (cap_valid) begin
        seen <= 1'b1;
        after_complete <= complete;
      end
      if (start) begin
        in_prb <= 1'b1;
      end else if (damage | complete) begin
        in_prb <= 1'b0;
      end
      if (complete) begin
        prb_pair <= ~prb_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid) begin
      last_prb <= cap_prb;
    end
    if (start) begin
      count <= 7'd1;
    end else if (accept) begin
      count <= count + 7'd1;
    end
  end

  // parameters latched at the start
  always_ff @(posedge clk) begin
    if (start) begin
      prb_number <= cap_prb;
      symbol_first <= cap_symbol;
      symbol_second <= symbol_next;
      ncs_first <= ncs_of(force_ncs, cap_symbol);
      ncs_second <= ncs_of(force_ncs, symbol_next);
      fr_phase <= base_phase(force_u);
    end
  end

  // The shift reaches every element of all twelve despreader slices, so each
  // slice takes its own copy, placed beside it.
  for (genvar n = 0; n < RE_COUNT; n++) begin : g_shift_copy
    logic [3:0] shift_copy;

    always_ff @(posedge clk) begin
      if (start) begin
        shift_copy <= force_shift;
      end
    end

    assign fr_shift[4*n +: 4] = shift_copy;
  end

  // pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      prb_start <= 1'b0;
      prb_done <= 1'b0;
      prb_damaged <= 1'b0;
      frame_error <= 1'b0;
      fr_valid <= 1'b0;
    end else begin
      prb_start <= start;
      prb_done <= complete;
      prb_damaged <= damage;
      frame_error <= damage;
      fr_valid <= start | accept;
    end
  end

  // beat sideband
  always_ff @(posedge clk) begin
    side_beam <= cap_beam;
    side_half <= ~start & count[6];
    side_pair <= prb_pair;
    side_last <= complete;
  end

  assign fr_side = {ncs_second, ncs_first, side_last, side_pair, side_half, side_beam};

endmodule
