package pmud_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int SCAN_CHAINS = 28;
  localparam int SCAN_CLK_CHAINS = 26;

  // widths
  localparam int RE_COUNT = 12;
  localparam int BEAMS = 64;
  localparam int SHIFTS = 12;
  localparam int SUBSETS = 4;
  localparam int MAX_UES = 6;
  localparam int DSP_W = 10;
  localparam int WORD_W = 2 * DSP_W * RE_COUNT;
  localparam int BIN_W = 12;
  localparam int ENERGY_W = 24;
  localparam int ACC_W = 30;
  localparam int NOISE_W = 34;
  localparam int RESULT_W = 64;

  // sqrt(3) * 1024, rounded
  localparam int DFT_K = 1774;

  // sideband carried through the despreader: {ncs_b, ncs_a, last, pair, half, beam}
  localparam int SIDE_W = 17;

  // command channel
  localparam logic [2:0] CMD_PARAM = 3'd0;
  localparam logic [2:0] CMD_TABLE = 3'd1;
  localparam logic [2:0] CMD_COMMIT = 3'd2;
  localparam logic [2:0] CMD_WITHDRAW = 3'd3;
  localparam logic [2:0] CMD_CLEAR = 3'd4;
  localparam int CMD_W = 3 + 8 + 128;
  localparam int STATUS_W = 32;

  // Phase codes of TS 38.211 Table 5.2.2.2-2, two bits per element n at [2n+1:2n].
  // Code 0: phi = 1, code 1: phi = -1, code 2: phi = 3, code 3: phi = -3.
  function automatic logic [23:0] base_phase(input logic [4:0] u);
    case (u)
      5'd0: base_phase = 24'hc07bf3;
      5'd1: base_phase = 24'ha858cb;
      5'd2: base_phase = 24'hee1b2b;
      5'd3: base_phase = 24'hd3ba9f;
      5'd4: base_phase = 24'h344217;
      5'd5: base_phase = 24'h867f2f;
      5'd6: base_phase = 24'hc07564;
      5'd7: base_phase = 24'hc47f6d;
      5'd8: base_phase = 24'h28b727;
      5'd9: base_phase = 24'hd8b7d7;
      5'd10: base_phase = 24'hca5ebb;
      5'd11: base_phase = 24'hc5ad77;
      5'd12: base_phase = 24'had37e7;
      5'd13: base_phase = 24'hdd7a53;
      5'd14: base_phase = 24'h912a38;
      5'd15: base_phase = 24'hc97d63;
      5'd16: base_phase = 24'h369c55;
      5'd17: base_phase = 24'hcd6841;
      5'd18: base_phase = 24'heeb5a3;
      5'd19: base_phase = 24'hcda9ef;
      5'd20: base_phase = 24'hd21e22;
      5'd21: base_phase = 24'hb8038b;
      5'd22: base_phase = 24'he37dab;
      5'd23: base_phase = 24'hdea7b6;
      5'd24: base_phase = 24'hada8c7;
      5'd25: base_phase = 24'h113a4b;
      5'd26: base_phase = 24'h4d44e1;
      5'd27: base_phase = 24'hcb1eaf;
      5'd28: base_phase = 24'h385424;
      5'd29: base_phase = 24'he16fbb;
      default: base_phase = 24'h000000;
    endcase
  endfunction

endpackage
