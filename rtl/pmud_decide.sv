// Decision. At the copy pulse the set's UE records and values are latched, and
// from the next cycle on the valid UEs enter an eight-stage pipeline one a cycle
// from the latched records. The 48-way maximum is taken in three steps (pairs of
// subsets, the best subset of every shift, the best of the UE's hypotheses). The
// first two do not depend on the UE, so they run on the copy while the records
// are latched and UE 0 starts. Error words wait in a queue of eight and take the
// result register in cycles that carry no decided word.
module pmud_decide
  import pmud_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_en,

  input  logic                             cpy_valid,
  input  logic                             cpy_set,
  input  logic [SHIFTS*SUBSETS*ACC_W-1:0]  cpy_acc,

  input  logic [2*MAX_UES-1:0]             ctx_rec_valid,
  input  logic [2*MAX_UES*8-1:0]           ctx_rec_index,
  input  logic [2*MAX_UES*2-1:0]           ctx_rec_mode,
  input  logic [2*MAX_UES*4*4-1:0]         ctx_rec_hyp_shift,
  input  logic [2*MAX_UES*4-1:0]           ctx_rec_hyp_mask,
  input  logic [2*MAX_UES*SHIFTS-1:0]      ctx_rec_noise_mask,
  input  logic [2*MAX_UES*4-1:0]           ctx_rec_noise_count,
  input  logic [2*9-1:0]                   ctx_set_prb,
  input  logic [2*5-1:0]                   ctx_set_slot,
  input  logic [2*16-1:0]                  ctx_set_threshold,
  input  logic [2*30-1:0]                  ctx_set_floor,

  input  logic                             err_valid,
  input  logic [RESULT_W-1:0]              err_word,
  output logic                             error_overflow,

  output logic                             res_valid,
  output logic [RESULT_W-1:0]              res_data
);

  typedef struct packed {
    logic [7:0]        index;
    logic [1:0]        mode;
    logic [15:0]       hyp_shift;
    logic [3:0]        hyp_mask;
    logic [SHIFTS-1:0] noise_mask;
    logic [3:0]        noise_count;
  } ue_record_t;

  function automatic logic [NOISE_W-1:0] compress_sum(input logic [NOISE_W-1:0] a, input logic [NOISE_W-1:0] b,
                                                      input logic [NOISE_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [NOISE_W-1:0] compress_carry(input logic [NOISE_W-1:0] a, input logic [NOISE_W-1:0] b,
                                                        input logic [NOISE_W-1:0] c);
    logic [NOISE_W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[NOISE_W-2:0], 1'b0};
  endfunction

  // records of both sets
  ue_record_t ctx_record [2][MAX_UES];

  for (genvar x = 0; x < 2; x++) begin : g_record_set
    for (genvar u = 0; u < MAX_UES; u++) begin : g_record_ue
      localparam int AT = x * MAX_UES + u;

      assign ctx_record[x][u].index = ctx_rec_index[8 * AT +: 8];
      assign ctx_record[x][u].mode = ctx_rec_mode[2 * AT +: 2];
      assign ctx_record[x][u].hyp_shift = ctx_rec_hyp_shift[16 * AT +: 16];
      assign ctx_record[x][u].hyp_mask = ctx_rec_hyp_mask[4 * AT +: 4];
      assign ctx_record[x][u].noise_mask = ctx_rec_noise_mask[SHIFTS * AT +: SHIFTS];
      assign ctx_record[x][u].noise_count = ctx_rec_noise_count[4 * AT +: 4];
    end
  end

  // valid flags, ungated
  logic [MAX_UES-1:0] record_valid;
  logic               s1_valid;
  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic               s5_valid;
  logic               s6_valid;
  logic               s7_valid;
  logic               current_valid;

  assign current_valid = record_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      if (cpy_valid) begin
        record_valid <= ctx_rec_valid[MAX_UES * cpy_set +: MAX_UES];
      end else begin
        record_valid <= {1'b0, record_valid[MAX_UES-1:1]};
      end
      s1_valid <= current_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  // datapath clock
  logic gclk;
  logic gate_enable;

  assign gate_enable = cpy_valid | (|record_valid) | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid
                     | s6_valid | rst;

  pmud_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // records and set values of the PRB in decision
  ue_record_t  record [MAX_UES];
  ue_record_t  current_record;
  logic [8:0]  prb;
  logic [4:0]  slot;
  logic [15:0] threshold;
  logic [29:0] floor;

  assign current_record = record[0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int k = 0; k < MAX_UES; k++) begin
        record[k] <= '0;
      end
      prb <= '0;
      slot <= '0;
      threshold <= '0;
      floor <= '0;
    end else if (cpy_valid) begin
      for (int k = 0; k < MAX_UES; k++) begin
        record[k] <= ctx_record[cpy_set][k];
      end
      prb <= ctx_set_prb[9 * cpy_set +: 9];
      slot <= ctx_set_slot[5 * cpy_set +: 5];
      threshold <= ctx_set_threshold[16 * cpy_set +: 16];
      floor <= ctx_set_floor[30 * cpy_set +: 30];
    end else begin
      for (int k = 0; k < MAX_UES - 1; k++) begin
        record[k] <= record[k + 1];
      end
      record[MAX_UES-1] <= '0;
    end
  end

  // best of each subset pair, in the latch cycle
  logic [ACC_W-1:0]   acc [SHIFTS][SUBSETS];
  logic [ACC_W-1:0]   pair_value [SHIFTS][2];
  logic               pair_upper [SHIFTS][2];

  for (genvar s = 0; s < SHIFTS; s++) begin : g_pair_shift
    for (genvar j = 0; j < SUBSETS; j++) begin : g_acc
      assign acc[s][j] = cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W];
    end

    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic upper;

      // a tie keeps the lower subset
      assign upper = acc[s][2*p+1] > acc[s][2*p];

      always_ff @(posedge gclk) begin
        if (rst) begin
          pair_value[s][p] <= '0;
          pair_upper[s][p] <= 1'b0;
        end else begin
          pair_value[s][p] <= upper ? acc[s][2*p+1] : acc[s][2*p];
          pair_upper[s][p] <= upper;
        end
      end
    end
  end

  // best subset of each shift, beside stage 1
  logic [ACC_W-1:0] shift_value [SHIFTS];
  logic [1:0]       shift_subset [SHIFTS];

  for (genvar s = 0; s < SHIFTS; s++) begin : g_shift_best
    logic upper;

    assign upper = pair_value[s][1] > pair_value[s][0];

    always_ff @(posedge gclk) begin
      if (rst) begin
        shift_value[s] <= '0;
        shift_subset[s] <= '0;
      end else begin
        shift_value[s] <= upper ? pair_value[s][1] : pair_value[s][0];
        shift_subset[s] <= upper ? {1'b1, pair_upper[s][1]} : {1'b0, pair_upper[s][0]};
      end
    end
  end

  // Each subset tree takes the noise mask of the UE in stage 1 from its own
  // copy of the record's mask, which keeps the mask fanout off the tree.
  logic [SHIFTS-1:0] noise_mask [SUBSETS];

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int j = 0; j < SUBSETS; j++) begin
        noise_mask[j] <= '0;
      end
    end else if (cpy_valid) begin
      for (int j = 0; j < SUBSETS; j++) begin
        noise_mask[j] <= ctx_record[cpy_set][0].noise_mask;
      end
    end else begin
      for (int j = 0; j < SUBSETS; j++) begin
        noise_mask[j] <= record[1].noise_mask;
      end
    end
  end

  // stage 1, noise rows
  logic [NOISE_W-1:0] s1_noise [SUBSETS][4];
  ue_record_t         s1_record;

  for (genvar j = 0; j < SUBSETS; j++) begin : g_noise_tree
    logic [NOISE_W-1:0] operand [SHIFTS];
    logic [NOISE_W-1:0] level1 [8];
    logic [NOISE_W-1:0] level2 [6];

    for (genvar s = 0; s < SHIFTS; s++) begin : g_operand
      assign operand[s] = noise_mask[j][s] ? NOISE_W'(acc[s][j]) : '0;
    end

    for (genvar g = 0; g < 4; g++) begin : g_level1
      assign level1[2*g] = compress_sum(operand[3*g], operand[3*g+1], operand[3*g+2]);
      assign level1[2*g+1] = compress_carry(operand[3*g], operand[3*g+1], operand[3*g+2]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_level2
      assign level2[2*g] = compress_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      assign level2[2*g+1] = compress_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    assign level2[4] = level1[6];
    assign level2[5] = level1[7];

    // No reset here, because the reset gate would sit at the end of the
    // longest path of the stage. The clock runs during reset and the masks
    // and the copy are reset, so the rows load zeros then.
    always_ff @(posedge gclk) begin
      s1_noise[j][0] <= compress_sum(level2[0], level2[1], level2[2]);
      s1_noise[j][1] <= compress_carry(level2[0], level2[1], level2[2]);
      s1_noise[j][2] <= compress_sum(level2[3], level2[4], level2[5]);
      s1_noise[j][3] <= compress_carry(level2[3], level2[4], level2[5]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_record <= '0;
    end else begin
      s1_record <= current_record;
    end
  end

  // stage 2, the UE's hypotheses and noise totals
  logic [ACC_W-1:0]   s2_value [4];
  logic [1:0]         s2_subset [4];
  logic [NOISE_W-1:0] s2_noise [SUBSETS];
  ue_record_t         s2_record;

  for (genvar h = 0; h < 4; h++) begin : g_candidate
    logic [3:0]       hyp_shift;
    logic [ACC_W-1:0] value;
    logic [1:0]       subset;

    assign hyp_shift = s1_record.hyp_shift[4*h +: 4];

    always_comb begin
      value = '0;
      subset = '0;
      for (int s = 0; s < SHIFTS; s++) begin
        if (hyp_shift == 4'(s)) begin
          value = shift_value[s];
          subset = shift_subset[s];
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        s2_value[h] <= '0;
        s2_subset[h] <= '0;
      end else begin
        s2_value[h] <= value;
        s2_subset[h] <= subset;
      end
    end
  end

  logic [NOISE_W-1:0] noise_total [SUBSETS];

  for (genvar j = 0; j < SUBSETS; j++) begin : g_noise_total
    logic [NOISE_W-1:0] level3 [3];
    logic [NOISE_W-1:0] level4 [2];

    assign level3[0] = compress_sum(s1_noise[j][0], s1_noise[j][1], s1_noise[j][2]);
    assign level3[1] = compress_carry(s1_noise[j][0], s1_noise[j][1], s1_noise[j][2]);
    assign level3[2] = s1_noise[j][3];
    assign level4[0] = compress_sum(level3[0], level3[1], level3[2]);
    assign level4[1] = compress_carry(level3[0], level3[1], level3[2]);
    assign noise_total[j] = level4[0] + level4[1];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int j = 0; j < SUBSETS; j++) begin
        s2_noise[j] <= '0;
      end
      s2_record <= '0;
    end else begin
      for (int j = 0; j < SUBSETS; j++) begin
        s2_noise[j] <= noise_total[j];
      end
      s2_record <= s1_record;
    end
  end

  // stage 3, best unmasked hypothesis, a tie keeps the lower h
  logic [3:0]         beats [4];
  logic [3:0]         winner;
  logic               no_winner;
  logic [NOISE_W-1:0] operand_of [4];
  logic               no_noise;
  logic [ACC_W-1:0]   win_energy;
  logic [1:0]         win_hyp;
  logic [1:0]         win_subset;
  logic [3:0]         win_shift;
  logic [NOISE_W-1:0] win_operand;

  assign no_noise = s2_record.noise_count == 4'd0;

  for (genvar a = 0; a < 4; a++) begin : g_beats
    for (genvar b = 0; b < 4; b++) begin : g_against
      if (a == b) begin : g_self
        assign beats[a][b] = 1'b1;
      end else if (a < b) begin : g_lower
        assign beats[a][b] = s2_record.hyp_mask[a] & (~s2_record.hyp_mask[b] | (s2_value[a] >= s2_value[b]));
      end else begin : g_higher
        assign beats[a][b] = s2_record.hyp_mask[a] & (~s2_record.hyp_mask[b] | (s2_value[a] > s2_value[b]));
      end
    end

    assign winner[a] = &beats[a];
    assign operand_of[a] = no_noise ? NOISE_W'(floor) : s2_noise[s2_subset[a]];
  end

  assign no_winner = ~|winner;

  always_comb begin
    win_energy = '0;
    win_hyp = '0;
    win_subset = '0;
    win_shift = s2_record.hyp_shift[3:0];
    win_operand = '0;
    for (int h = 0; h < 4; h++) begin
      if (winner[h]) begin
        win_energy = s2_value[h];
        win_hyp = 2'(h);
        win_subset = s2_subset[h];
        win_shift = s2_record.hyp_shift[4*h +: 4];
        win_operand = operand_of[h];
      end
    end
    if (no_winner) begin
      win_operand = operand_of[0];
    end
  end

  logic [ACC_W-1:0]   s3_energy;
  logic [1:0]         s3_hyp;
  logic [1:0]         s3_subset;
  logic [3:0]         s3_shift;
  logic [NOISE_W-1:0] s3_operand;
  logic [3:0]         s3_factor;
  logic [7:0]         s3_index;
  logic [1:0]         s3_mode;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_energy <= '0;
      s3_hyp <= '0;
      s3_subset <= '0;
      s3_shift <= '0;
      s3_operand <= '0;
      s3_factor <= '0;
      s3_index <= '0;
      s3_mode <= '0;
    end else begin
      s3_energy <= win_energy;
      s3_hyp <= win_hyp;
      s3_subset <= win_subset;
      s3_shift <= win_shift;
      s3_operand <= win_operand;
      s3_factor <= no_noise ? 4'd1 : s2_record.noise_count;
      s3_index <= s2_record.index;
      s3_mode <= s2_record.mode;
    end
  end

  // stages 4 to 6, threshold products
  typedef struct packed {
    logic [7:0]  index;
    logic [1:0]  mode;
    logic [1:0]  hyp;
    logic [1:0]  subset;
    logic [3:0]  shift;
    logic [15:0] metric;
  } candidate_t;

  candidate_t  s4_candidate;
  candidate_t  s5_candidate;
  candidate_t  s6_candidate;
  logic [31:0] s4_scaled_low;
  logic [31:0] s4_scaled_high;
  logic [33:0] s5_scaled;
  logic [33:0] s6_scaled;
  logic [49:0] noise_product;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s4_candidate <= '0;
      s5_candidate <= '0;
      s6_candidate <= '0;
      s4_scaled_low <= '0;
      s4_scaled_high <= '0;
      s5_scaled <= '0;
      s6_scaled <= '0;
    end else begin
      s4_candidate.index <= s3_index;
      s4_candidate.mode <= s3_mode;
      s4_candidate.hyp <= s3_hyp;
      s4_candidate.subset <= s3_subset;
      s4_candidate.shift <= s3_shift;
      s4_candidate.metric <= s3_energy[ACC_W-1:14];
      s4_scaled_low <= 32'(s3_energy) * 32'(s3_factor[1:0]);
      s4_scaled_high <= 32'(s3_energy) * 32'(s3_factor[3:2]);
      s5_candidate <= s4_candidate;
      s5_scaled <= 34'(s4_scaled_low) + {s4_scaled_high, 2'd0};
      s6_candidate <= s5_candidate;
      s6_scaled <= s5_scaled;
    end
  end

  pmud_threshold_mult u_mult (
    .clk       (gclk),
    .rst       (rst),
    .threshold (threshold),
    .operand   (s3_operand),
    .product   (noise_product)
  );

  // stage 7, compare
  logic        s7_detected;
  logic [7:0]  s7_index;
  logic [1:0]  s7_mode;
  logic [1:0]  s7_hyp;
  logic [1:0]  s7_subset;
  logic [3:0]  s7_shift;
  logic [15:0] s7_metric;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s7_detected <= 1'b0;
      s7_index <= '0;
      s7_mode <= '0;
      s7_hyp <= '0;
      s7_subset <= '0;
      s7_shift <= '0;
      s7_metric <= '0;
    end else begin
      s7_detected <= {8'd0, s6_scaled, 8'd0} > noise_product;
      s7_index <= s6_candidate.index;
      s7_mode <= s6_candidate.mode;
      s7_hyp <= s6_candidate.hyp;
      s7_subset <= s6_candidate.subset;
      s7_shift <= s6_candidate.shift;
      s7_metric <= s6_candidate.metric;
    end
  end

  // stage 8, result word
  logic [1:0]          harq;
  logic                sr;
  logic [RESULT_W-1:0] decided_word;

  always_comb begin
    harq = {1'b0, s7_hyp[0]};
    sr = 1'b0;
    if (s7_mode == 2'd1) begin
      harq = {s7_hyp[1], s7_hyp[1] ^ s7_hyp[0]};
    end
    if (s7_mode == 2'd2) begin
      sr = s7_hyp[1];
    end
    if (!s7_detected) begin
      harq = 2'b00;
      sr = 1'b0;
    end
  end

  assign decided_word = {s7_index, slot, prb, 1'b0, ~s7_detected, sr, harq, s7_subset, s7_shift, 15'd0, s7_metric};

  // error queue
  logic        queue_valid;
  logic [23:0] queue_word;
  logic        queue_pop;

  assign queue_pop = ~s7_valid & queue_valid;

  pmud_error_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (err_valid),
    .push_word  (err_word[RESULT_W-1:RESULT_W-24]),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_word  (queue_word),
    .overflow   (error_overflow)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= s7_valid | queue_valid;
      if (s7_valid) begin
        res_data <= decided_word;
      end else if (queue_valid) begin
        res_data <= {queue_word, 40'd0};
      end
    end
  end

endmodule
