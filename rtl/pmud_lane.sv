// Correlator lanes. Each lane takes one buffer word, computes the 12-point DFT
// by the prime-factor method (four 3-point and three 4-point DFTs, the
// 4-point ones on the factored 3-point outputs), rounds the bins to 12 bits
// and squares them. The energies are then rotated by n_cs, so that output s
// is cyclic shift s; the rotation sits after the squarers, where the stage
// has the most room. The sideband travels beside the data on ungated flops.
module pmud_lane
  import pmud_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_en,

  input  logic                             rd_valid,
  input  logic [LANES*WORD_W-1:0]          rd_data,
  input  logic [5:0]                       rd_beam,
  input  logic                             rd_first,
  input  logic                             rd_last,
  input  logic                             rd_set,
  input  logic [LANES*4-1:0]               rd_ncs,

  output logic                             en_valid,
  output logic [LANES*SHIFTS*ENERGY_W-1:0] en_energy,
  output logic [SUBSETS*6-1:0]             en_beam,
  output logic                             en_first,
  output logic                             en_last,
  output logic                             en_set
);

  localparam int STAGES = 7;

  // sideband pipeline, index 1 is the lane register at t+1
  logic [STAGES:1]    valid_pipe;
  logic [5:0]         beam_pipe [STAGES-1:1];
  logic [STAGES:1]    first_pipe;
  logic [STAGES:1]    last_pipe;
  logic [STAGES:1]    set_pipe;
  logic [LANES*4-1:0] ncs_pipe [6:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    beam_pipe[1] <= rd_beam;
    first_pipe <= {first_pipe[STAGES-1:1], rd_first};
    last_pipe <= {last_pipe[STAGES-1:1], rd_last};
    set_pipe <= {set_pipe[STAGES-1:1], rd_set};
    ncs_pipe[1] <= rd_ncs;
  end

  for (genvar stage = 2; stage < STAGES; stage++) begin : g_beam
    always_ff @(posedge clk) begin
      beam_pipe[stage] <= beam_pipe[stage-1];
    end
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_ncs
    always_ff @(posedge clk) begin
      ncs_pipe[stage] <= ncs_pipe[stage-1];
    end
  end

  assign en_valid = valid_pipe[STAGES];
  // The last beam register feeds the beam compares of every UE and subset, so
  // each subset row of the combiner takes its own copy.
  for (genvar j = 0; j < SUBSETS; j++) begin : g_beam_copy
    logic [5:0] beam_copy;

    always_ff @(posedge clk) begin
      beam_copy <= beam_pipe[STAGES-1];
    end

    assign en_beam[6*j +: 6] = beam_copy;
  end

  assign en_first = first_pipe[STAGES];
  assign en_last = last_pipe[STAGES];
  assign en_set = set_pipe[STAGES];

  // datapath clock
  logic gclk;

  pmud_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rd_valid | (|valid_pipe[STAGES-1:1]) | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // lane register at t+1
    logic [19:0] element [12];

    for (genvar n = 0; n < 12; n++) begin : g_element
      always_ff @(posedge gclk) begin
        element[n] <= rd_data[WORD_W*lane + 20*n +: 20];
      end
    end

    // 3-point DFTs at t+2: a = z(3 n2), b = z(3 n2 + 4), c = z(3 n2 + 8), mod 12
    logic [23:0] total [4];
    logic [23:0] center [4];
    logic [21:0] difference [4];

    for (genvar n2 = 0; n2 < 4; n2++) begin : g_dft3
      logic [23:0] total_next;
      logic [23:0] center_next;
      logic [21:0] difference_next;

      pmud_dft3 u_dft3 (
        .a          (element[(3*n2) % 12]),
        .b          (element[(3*n2 + 4) % 12]),
        .c          (element[(3*n2 + 8) % 12]),
        .total      (total_next),
        .center     (center_next),
        .difference (difference_next)
      );

      always_ff @(posedge gclk) begin
        total[n2] <= total_next;
        center[n2] <= center_next;
        difference[n2] <= difference_next;
      end
    end

    // 4-point DFTs over n2 at t+3
    logic [27:0] total_dft [4];
    logic [27:0] center_dft [4];
    logic [25:0] difference_dft [4];
    logic [27:0] total_dft_next [4];
    logic [27:0] center_dft_next [4];
    logic [25:0] difference_dft_next [4];

    pmud_dft4 #(.WIDTH(12)) u_dft4_total (
      .y0 (total[0]),
      .y1 (total[1]),
      .y2 (total[2]),
      .y3 (total[3]),
      .z0 (total_dft_next[0]),
      .z1 (total_dft_next[1]),
      .z2 (total_dft_next[2]),
      .z3 (total_dft_next[3])
    );

    pmud_dft4 #(.WIDTH(12)) u_dft4_center (
      .y0 (center[0]),
      .y1 (center[1]),
      .y2 (center[2]),
      .y3 (center[3]),
      .z0 (center_dft_next[0]),
      .z1 (center_dft_next[1]),
      .z2 (center_dft_next[2]),
      .z3 (center_dft_next[3])
    );

    pmud_dft4 #(.WIDTH(11)) u_dft4_difference (
      .y0 (difference[0]),
      .y1 (difference[1]),
      .y2 (difference[2]),
      .y3 (difference[3]),
      .z0 (difference_dft_next[0]),
      .z1 (difference_dft_next[1]),
      .z2 (difference_dft_next[2]),
      .z3 (difference_dft_next[3])
    );

    always_ff @(posedge gclk) begin
      total_dft <= total_dft_next;
      center_dft <= center_dft_next;
      difference_dft <= difference_dft_next;
    end

    // bins X(4 k1 + 9 k2 mod 12), rounded to 12 bits, {Q, I}
    logic [23:0] bin [12];

    for (genvar k2 = 0; k2 < 4; k2++) begin : g_bin
      logic signed [13:0] total_i;
      logic signed [13:0] total_q;

      assign total_i = total_dft[k2][13:0];
      assign total_q = total_dft[k2][27:14];

      // k1 = 0: floor((2048 DS + 4096) / 8192) = floor((DS + 2) / 4), and with
      // |DS| <= 6144 the result needs no saturation
      logic signed [14:0] rounded_i;
      logic signed [14:0] rounded_q;

      assign rounded_i = 15'(total_i) + 15'sd2;
      assign rounded_q = 15'(total_q) + 15'sd2;
      assign bin[(9*k2) % 12] = {12'(rounded_q >>> 2), 12'(rounded_i >>> 2)};

      // k1 = 1: 1024 DU - jK DM
      pmud_bin_round #(.NEGATE(1'b0)) u_bin1_i (
        .base       (center_dft[k2][13:0]),
        .difference (difference_dft[k2][25:13]),
        .bin        (bin[(4 + 9*k2) % 12][11:0])
      );

      pmud_bin_round #(.NEGATE(1'b1)) u_bin1_q (
        .base       (center_dft[k2][27:14]),
        .difference (difference_dft[k2][12:0]),
        .bin        (bin[(4 + 9*k2) % 12][23:12])
      );

      // k1 = 2: 1024 DU + jK DM
      pmud_bin_round #(.NEGATE(1'b1)) u_bin2_i (
        .base       (center_dft[k2][13:0]),
        .difference (difference_dft[k2][25:13]),
        .bin        (bin[(8 + 9*k2) % 12][11:0])
      );

      pmud_bin_round #(.NEGATE(1'b0)) u_bin2_q (
        .base       (center_dft[k2][27:14]),
        .difference (difference_dft[k2][12:0]),
        .bin        (bin[(8 + 9*k2) % 12][23:12])
      );
    end

    // bin register at t+4
    logic [23:0] bin_reg [12];

    for (genvar k = 0; k < 12; k++) begin : g_bin_reg
      always_ff @(posedge gclk) begin
        bin_reg[k] <= bin[k];
      end
    end

    // energies of the bins, registered at t+5 and t+6
    logic [23:0] energy [12];

    for (genvar k = 0; k < 12; k++) begin : g_squarer
      pmud_squarer u_squarer (
        .clk    (gclk),
        .bin    (bin_reg[k]),
        .energy (energy[k])
      );
    end

    // rotation by n_cs in steps of 1, 2, 4 and 8, mod 12, into the t+7 register
    logic [3:0]  ncs;
    logic [23:0] rotate_1 [12];
    logic [23:0] rotate_2 [12];
    logic [23:0] rotate_4 [12];
    logic [23:0] rotate_8 [12];

    assign ncs = ncs_pipe[6][4*lane +: 4];

    for (genvar s = 0; s < 12; s++) begin : g_rotate
      assign rotate_1[s] = ncs[0] ? energy[(s + 1) % 12] : energy[s];
      assign rotate_2[s] = ncs[1] ? rotate_1[(s + 2) % 12] : rotate_1[s];
      assign rotate_4[s] = ncs[2] ? rotate_2[(s + 4) % 12] : rotate_2[s];
      assign rotate_8[s] = ncs[3] ? rotate_4[(s + 8) % 12] : rotate_4[s];

      always_ff @(posedge gclk) begin
        en_energy[ENERGY_W*(lane*SHIFTS + s) +: ENERGY_W] <= rotate_8[s];
      end
    end

  end

endmodule
