// UE context. Every PRB start queues a walk job. The jobs walk the active bank in
// start order from where the previous walk stopped, one entry a cycle with the
// reads issued ahead, and load the PRB's entries into the set that the write side
// chose once that set is free. A loaded UE takes its hypothesis shifts at once,
// and the free shifts are dealt when the walk ends or the PRB's last beat arrives,
// whichever is first. Entries that cannot be decided leave as error words, and
// when a PRB is damaged its loaded records are flushed as error words as well.
module pmud_context
  import pmud_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             prb_start,
  input  logic [8:0]                       prb_number,
  input  logic                             prb_pair,
  input  logic                             prb_done,
  input  logic                             prb_damaged,

  input  logic                             force_bank,
  input  logic                             force_bank_valid,
  input  logic [4:0]                       force_slot,
  input  logic [15:0]                      force_threshold,
  input  logic [29:0]                      force_floor,
  input  logic                             swap,

  output logic                             ctx_rd_en,
  output logic                             ctx_rd_bank,
  output logic [7:0]                       ctx_rd_addr,
  input  logic [127:0]                     ctx_rd_data,

  input  logic [1:0]                       set_done,

  output logic [2*SUBSETS*SHIFTS*3-1:0]    ctx_owner,
  output logic [2*MAX_UES*SUBSETS*4*6-1:0] ctx_beams,
  output logic [2*MAX_UES-1:0]             ctx_rec_valid,
  output logic [2*MAX_UES*8-1:0]           ctx_rec_index,
  output logic [2*MAX_UES*2-1:0]           ctx_rec_mode,
  output logic [2*MAX_UES*4*4-1:0]         ctx_rec_hyp_shift,
  output logic [2*MAX_UES*4-1:0]           ctx_rec_hyp_mask,
  output logic [2*MAX_UES*SHIFTS-1:0]      ctx_rec_noise_mask,
  output logic [2*MAX_UES*4-1:0]           ctx_rec_noise_count,
  output logic [2*9-1:0]                   ctx_set_prb,
  output logic [2*5-1:0]                   ctx_set_slot,
  output logic [2*16-1:0]                  ctx_set_threshold,
  output logic [2*30-1:0]                  ctx_set_floor,

  output logic                             err_valid,
  output logic [RESULT_W-1:0]              err_word
);

  localparam int JOBS = 4;
  localparam int BEAM_W = SUBSETS * 4 * 6;

  // cyclic shift offset of hypothesis h
  function automatic logic [3:0] hyp_offset(input logic [1:0] mode, input int h);
    logic [3:0] offset;
    offset = 4'd0;
    case (h)
      1: offset = (mode == 2'd1) ? 4'd3 : 4'd6;
      2: offset = (mode == 2'd1) ? 4'd6 : 4'd3;
      3: offset = 4'd9;
      default: offset = 4'd0;
    endcase
    return offset;
  endfunction

  function automatic logic [3:0] wrap_shift(input logic [4:0] value);
    logic [4:0] wrapped;
    wrapped = value;
    if (value >= 5'd24) begin
      wrapped = value - 5'd24;
    end else if (value >= 5'd12) begin
      wrapped = value - 5'd12;
    end
    return wrapped[3:0];
  endfunction

  // free shift rank modulo the number of UEs, as a table so that no divider sits behind the rank sum
  typedef logic [15:0][2:0] deal_row_t;
  typedef deal_row_t [7:0] deal_table_t;

  function automatic deal_table_t deal_table();
    deal_table_t table_value;
    for (int count = 0; count < 8; count++) begin
      for (int rank = 0; rank < 16; rank++) begin
        table_value[count][rank] = (count >= 2 && count <= 6) ? 3'(rank % count) : 3'd0;
      end
    end
    return table_value;
  endfunction

  localparam deal_table_t DEAL = deal_table();

  function automatic logic [2:0] deal_owner(input logic [3:0] rank, input logic [2:0] count);
    return DEAL[count][rank];
  endfunction

  // ones in three-bit groups, then pairs of groups, to keep the sum four adders deep
  function automatic logic [3:0] count_ones(input logic [SHIFTS-1:0] bits);
    logic [1:0] group_sum [4];
    logic [2:0] pair_sum [2];
    for (int g = 0; g < 4; g++) begin
      group_sum[g] = {1'b0, bits[3 * g]} + {1'b0, bits[3 * g + 1]} + {1'b0, bits[3 * g + 2]};
    end
    for (int p = 0; p < 2; p++) begin
      pair_sum[p] = {1'b0, group_sum[2 * p]} + {1'b0, group_sum[2 * p + 1]};
    end
    return {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  endfunction

  // walk jobs
  logic [JOBS-1:0] job_open;
  logic [JOBS-1:0] job_done;
  logic [JOBS-1:0] job_damaged;
  logic [JOBS-1:0] job_bank;
  logic [JOBS-1:0] job_bank_valid;
  logic [JOBS-1:0] job_swap;
  logic [JOBS-1:0] job_set;
  logic [8:0]      job_prb [JOBS];
  logic [4:0]      job_slot [JOBS];
  logic [15:0]     job_threshold [JOBS];
  logic [29:0]     job_floor [JOBS];
  logic [1:0]      job_head;
  logic [1:0]      job_tail;
  logic [2:0]      job_count;
  logic            swap_carry;

  logic            job_push;
  logic            job_pop;
  logic            head_done_now;
  logic            head_damaged_now;

  assign job_push = prb_start & (job_count != 3'(JOBS));
  assign head_done_now = job_done[job_head] | (job_open[job_head] & prb_done);
  assign head_damaged_now = job_damaged[job_head] | (job_open[job_head] & prb_damaged);

  // sets
  logic [1:0]       set_busy;
  logic [1:0]       set_open;
  logic [1:0]       set_complete;
  logic [1:0]       set_frozen;
  logic [1:0]       set_damaged;
  logic [1:0]       fin_stage [2];
  logic [2:0]       rec_count [2];
  logic [SHIFTS-1:0] taken [2];
  logic [1:0]       flush_active;
  logic [2:0]       flush_index [2];

  logic [8:0]       set_prb [2];
  logic [4:0]       set_slot [2];
  logic [15:0]      set_threshold [2];
  logic [29:0]      set_floor [2];

  logic             rec_valid [2][MAX_UES];
  logic [7:0]       rec_index [2][MAX_UES];
  logic [1:0]       rec_mode [2][MAX_UES];
  logic [3:0]       rec_hyp_shift [2][MAX_UES][4];
  logic [3:0]       rec_hyp_mask [2][MAX_UES];
  logic [SHIFTS-1:0] rec_noise_mask [2][MAX_UES];
  logic [3:0]       rec_noise_count [2][MAX_UES];
  logic [BEAM_W-1:0] rec_beams [2][MAX_UES];
  logic [2:0]       owner [2][SUBSETS][SHIFTS];

  // walker
  logic             walk_active;
  logic             walk_claim;
  logic             walk_set;
  logic [8:0]       walk_prb;
  logic [4:0]       walk_slot;
  logic [8:0]       walk_pointer;
  logic [8:0]       issue_address;
  logic             read_enable;
  logic             read_bank;
  logic [7:0]       read_address;
  logic             read_valid;
  logic [7:0]       read_entry;
  logic             entry_valid;
  logic [7:0]       entry_address;
  logic             entry_used;
  logic [8:0]       entry_prb;
  logic [3:0]       entry_m0;
  logic [1:0]       entry_mode;
  logic [BEAM_W-1:0] entry_beams;

  assign ctx_rd_en = read_enable;
  assign ctx_rd_bank = read_bank;
  assign ctx_rd_addr = read_address;

  // start of a job
  logic             walk_start;
  logic             start_claim;
  logic             start_empty;
  logic [8:0]       start_address;
  logic             head_set;

  assign head_set = job_set[job_head];
  assign walk_start = ~walk_active & (job_count != 3'd0) & (head_damaged_now | ~set_busy[head_set]);
  assign start_claim = ~head_damaged_now;
  assign start_address = job_swap[job_head] ? 9'd0 : walk_pointer;
  assign start_empty = ~job_bank_valid[job_head] | start_address[8];

  // entry evaluation
  logic             evaluate;
  logic             entry_stop;
  logic             entry_match;
  logic             entry_last;
  logic             walk_end;
  logic             load_allowed;
  logic             entry_load;
  logic             entry_error;
  logic [3:0]       new_shift [4];
  logic [3:0]       new_take;
  logic [SHIFTS-1:0] new_taken;

  assign evaluate = walk_active & entry_valid;
  assign entry_stop = ~entry_used | (entry_prb > walk_prb);
  assign entry_match = entry_used & (entry_prb == walk_prb);
  assign entry_last = entry_address == 8'd255;
  assign walk_end = evaluate & (entry_stop | entry_last);
  assign load_allowed = walk_claim & ~head_done_now & ~head_damaged_now & (rec_count[walk_set] != 3'(MAX_UES))
                      & (entry_mode != 2'd3);
  assign entry_load = evaluate & entry_match & load_allowed;
  assign entry_error = evaluate & entry_match & ~load_allowed;
  assign job_pop = walk_end | (walk_start & start_empty);

  for (genvar h = 0; h < 4; h++) begin : g_new_hypothesis
    logic exists;

    assign exists = (h < 2) || (entry_mode != 2'd0);
    assign new_shift[h] = exists ? wrap_shift({1'b0, entry_m0} + {1'b0, hyp_offset(entry_mode, h)}) : 4'd0;
    assign new_take[h] = exists & ~taken[walk_set][new_shift[h]];
  end

  always_comb begin
    new_taken = '0;
    for (int h = 0; h < 4; h++) begin
      if (new_take[h]) begin
        new_taken[new_shift[h]] = 1'b1;
      end
    end
  end

  // dealing of the free shifts
  logic [3:0]       free_rank [2][SHIFTS];
  logic [3:0]       free_rank_q [2][SHIFTS];
  logic [2:0]       free_owner [2][SHIFTS];
  logic [1:0]       fin_start;

  for (genvar set_index = 0; set_index < 2; set_index++) begin : g_deal
    assign fin_start[set_index] = set_busy[set_index] & set_frozen[set_index] & (fin_stage[set_index] == 2'd0)
                                & ~set_damaged[set_index] & ~(set_open[set_index] & prb_damaged);

    for (genvar s = 0; s < SHIFTS; s++) begin : g_free_shift
      if (s == 0) begin : g_first
        assign free_rank[set_index][s] = 4'd0;
      end else begin : g_later
        localparam logic [SHIFTS-1:0] BELOW = SHIFTS'((1 << s) - 1);

        assign free_rank[set_index][s] = count_ones(~taken[set_index] & BELOW);
      end
      assign free_owner[set_index][s] = deal_owner(free_rank_q[set_index][s], rec_count[set_index]);

      always_ff @(posedge clk) begin
        if (fin_start[set_index]) begin
          free_rank_q[set_index][s] <= free_rank[set_index][s];
        end
      end
    end
  end

  // error words
  logic             flush_emit;
  logic             flush_set;
  logic [7:0]       flush_ue_index;

  assign flush_emit = ~entry_error & (|flush_active);
  assign flush_set = ~flush_active[0];
  assign flush_ue_index = rec_index[flush_set][flush_index[flush_set]];

  logic [7:0]       err_index;
  logic [4:0]       err_slot;
  logic [8:0]       err_prb;

  assign err_word = {err_index, err_slot, err_prb, 2'b11, 40'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_index <= '0;
      err_slot <= '0;
      err_prb <= '0;
    end else begin
      err_valid <= entry_error | flush_emit;
      if (entry_error) begin
        err_index <= entry_address;
        err_slot <= walk_slot;
        err_prb <= walk_prb;
      end else if (flush_emit) begin
        err_index <= flush_ue_index;
        err_slot <= set_slot[flush_set];
        err_prb <= set_prb[flush_set];
      end
    end
  end

  // job queue
  always_ff @(posedge clk) begin
    if (rst) begin
      job_open <= '0;
      job_done <= '0;
      job_damaged <= '0;
      job_bank <= '0;
      job_bank_valid <= '0;
      job_swap <= '0;
      job_set <= '0;
      for (int e = 0; e < JOBS; e++) begin
        job_prb[e] <= '0;
        job_slot[e] <= '0;
        job_threshold[e] <= '0;
        job_floor[e] <= '0;
      end
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      swap_carry <= 1'b0;
    end else begin
      for (int e = 0; e < JOBS; e++) begin
        if (job_open[e] && prb_done) begin
          job_done[e] <= 1'b1;
          job_open[e] <= 1'b0;
        end
        if (job_open[e] && prb_damaged) begin
          job_damaged[e] <= 1'b1;
          job_open[e] <= 1'b0;
        end
      end

      if (job_pop) begin
        job_open[job_head] <= 1'b0;
        job_head <= job_head + 2'd1;
      end

      if (job_push) begin
        job_open[job_tail] <= 1'b1;
        job_done[job_tail] <= 1'b0;
        job_damaged[job_tail] <= 1'b0;
        job_bank[job_tail] <= force_bank;
        job_bank_valid[job_tail] <= force_bank_valid;
        job_swap[job_tail] <= swap | swap_carry;
        job_set[job_tail] <= prb_pair;
        job_prb[job_tail] <= prb_number;
        job_slot[job_tail] <= force_slot;
        job_threshold[job_tail] <= force_threshold;
        job_floor[job_tail] <= force_floor;
        job_tail <= job_tail + 2'd1;
      end

      // a dropped start still returns the pointer for the next job
      if (job_push) begin
        swap_carry <= 1'b0;
      end else if (prb_start && swap) begin
        swap_carry <= 1'b1;
      end

      job_count <= job_count + {2'd0, job_push} - {2'd0, job_pop};
    end
  end

  // walker and read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_claim <= 1'b0;
      walk_set <= 1'b0;
      walk_prb <= '0;
      walk_slot <= '0;
      walk_pointer <= '0;
      issue_address <= '0;
      read_enable <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
      read_valid <= 1'b0;
      read_entry <= '0;
      entry_valid <= 1'b0;
      entry_address <= '0;
      entry_used <= 1'b0;
      entry_prb <= '0;
      entry_m0 <= '0;
      entry_mode <= '0;
      entry_beams <= '0;
    end else begin
      read_valid <= read_enable;
      read_entry <= read_address;
      entry_valid <= read_valid;
      if (read_valid) begin
        entry_address <= read_entry;
        entry_used <= ctx_rd_data[0];
        entry_prb <= ctx_rd_data[9:1];
        entry_m0 <= ctx_rd_data[13:10];
        entry_mode <= ctx_rd_data[15:14];
        entry_beams <= ctx_rd_data[111:16];
      end

      if (walk_active) begin
        if (issue_address[8]) begin
          read_enable <= 1'b0;
        end else begin
          read_enable <= 1'b1;
          read_address <= issue_address[7:0];
          issue_address <= issue_address + 9'd1;
        end
      end

      // reads issued past the end are dropped
      if (walk_end) begin
        walk_active <= 1'b0;
        read_enable <= 1'b0;
        read_valid <= 1'b0;
        entry_valid <= 1'b0;
        walk_pointer <= entry_stop ? {1'b0, entry_address} : 9'd256;
      end

      if (walk_start) begin
        walk_claim <= start_claim;
        walk_set <= head_set;
        walk_prb <= job_prb[job_head];
        walk_slot <= job_slot[job_head];
        read_bank <= job_bank[job_head];
        if (start_empty) begin
          walk_pointer <= start_address;
        end else begin
          walk_active <= 1'b1;
          read_enable <= 1'b1;
          read_address <= start_address[7:0];
          issue_address <= start_address + 9'd1;
        end
      end
    end
  end

  // set state, records and owners
  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
      set_open <= '0;
      set_complete <= '0;
      set_frozen <= '0;
      set_damaged <= '0;
      flush_active <= '0;
      for (int x = 0; x < 2; x++) begin
        fin_stage[x] <= '0;
        rec_count[x] <= '0;
        taken[x] <= '0;
        flush_index[x] <= '0;
        set_prb[x] <= '0;
        set_slot[x] <= '0;
        set_threshold[x] <= '0;
        set_floor[x] <= '0;
        for (int u = 0; u < MAX_UES; u++) begin
          rec_valid[x][u] <= 1'b0;
          rec_index[x][u] <= '0;
          rec_mode[x][u] <= '0;
          for (int h = 0; h < 4; h++) begin
            rec_hyp_shift[x][u][h] <= '0;
          end
          rec_hyp_mask[x][u] <= '0;
          rec_noise_mask[x][u] <= '0;
          rec_noise_count[x][u] <= '0;
          rec_beams[x][u] <= '0;
        end
        for (int row = 0; row < SUBSETS; row++) begin
          for (int s = 0; s < SHIFTS; s++) begin
            owner[x][row][s] <= '0;
          end
        end
      end
    end else begin
      for (int x = 0; x < 2; x++) begin
        // last beat or damage of the open PRB
        if (set_open[x] && prb_done) begin
          set_open[x] <= 1'b0;
          set_complete[x] <= 1'b1;
          set_frozen[x] <= 1'b1;
        end
        if (set_open[x] && prb_damaged) begin
          set_open[x] <= 1'b0;
          set_damaged[x] <= 1'b1;
          flush_active[x] <= rec_count[x] != 3'd0;
          flush_index[x] <= '0;
        end

        // claim by a starting job
        if (walk_start && start_claim && head_set == 1'(x)) begin
          set_busy[x] <= 1'b1;
          set_open[x] <= job_open[job_head] & ~prb_done;
          set_complete[x] <= head_done_now;
          set_frozen[x] <= head_done_now | start_empty;
          set_damaged[x] <= 1'b0;
          fin_stage[x] <= '0;
          rec_count[x] <= '0;
          taken[x] <= '0;
          set_prb[x] <= job_prb[job_head];
          set_slot[x] <= job_slot[job_head];
          set_threshold[x] <= job_threshold[job_head];
          set_floor[x] <= job_floor[job_head];
          for (int u = 0; u < MAX_UES; u++) begin
            rec_valid[x][u] <= 1'b0;
            rec_noise_mask[x][u] <= '0;
            rec_noise_count[x][u] <= '0;
          end
        end

        // entry loaded into the next record
        if (entry_load && walk_set == 1'(x)) begin
          rec_count[x] <= rec_count[x] + 3'd1;
          taken[x] <= taken[x] | new_taken;
          for (int u = 0; u < MAX_UES; u++) begin
            if (rec_count[x] == 3'(u)) begin
              rec_valid[x][u] <= 1'b1;
              rec_index[x][u] <= entry_address;
              rec_mode[x][u] <= entry_mode;
              for (int h = 0; h < 4; h++) begin
                rec_hyp_shift[x][u][h] <= new_shift[h];
              end
              rec_hyp_mask[x][u] <= new_take;
              rec_beams[x][u] <= entry_beams;
            end
          end
          for (int s = 0; s < SHIFTS; s++) begin
            if (new_taken[s]) begin
              for (int row = 0; row < SUBSETS; row++) begin
                owner[x][row][s] <= rec_count[x];
              end
            end
          end
        end

        if (walk_end && walk_claim && walk_set == 1'(x)) begin
          set_frozen[x] <= 1'b1;
        end

        // Free shifts ranked, then dealt, then the noise counts. The rank takes a
        // cycle of its own because the count and the modulo did not fit one stage;
        // the owners are still in place long before the PRB's first energy arrives.
        if (fin_start[x]) begin
          fin_stage[x] <= 2'd1;
        end
        if (fin_stage[x] == 2'd1) begin
          fin_stage[x] <= 2'd2;
          for (int s = 0; s < SHIFTS; s++) begin
            if (!taken[x][s]) begin
              for (int row = 0; row < SUBSETS; row++) begin
                owner[x][row][s] <= free_owner[x][s];
              end
            end
          end
          for (int u = 0; u < MAX_UES; u++) begin
            for (int s = 0; s < SHIFTS; s++) begin
              rec_noise_mask[x][u][s] <= ~taken[x][s] & (3'(u) < rec_count[x]) & (free_owner[x][s] == 3'(u));
            end
          end
        end
        if (fin_stage[x] == 2'd2) begin
          fin_stage[x] <= 2'd3;
          for (int u = 0; u < MAX_UES; u++) begin
            rec_noise_count[x][u] <= count_ones(rec_noise_mask[x][u]);
          end
        end

        // flush of a damaged set, one record a cycle
        if (flush_emit && flush_set == 1'(x)) begin
          flush_index[x] <= flush_index[x] + 3'd1;
          if (flush_index[x] + 3'd1 == rec_count[x]) begin
            flush_active[x] <= 1'b0;
          end
        end

        // release after the copy or after a damaged PRB's last word
        if (set_damaged[x] && !flush_active[x] && !(walk_active && walk_claim && walk_set == 1'(x))) begin
          set_busy[x] <= 1'b0;
          set_damaged[x] <= 1'b0;
          set_frozen[x] <= 1'b0;
          for (int u = 0; u < MAX_UES; u++) begin
            rec_valid[x][u] <= 1'b0;
          end
        end
        if (set_done[x] && set_complete[x]) begin
          set_busy[x] <= 1'b0;
          set_complete[x] <= 1'b0;
          set_frozen[x] <= 1'b0;
          for (int u = 0; u < MAX_UES; u++) begin
            rec_valid[x][u] <= 1'b0;
          end
        end
      end
    end
  end

  // flattened outputs
  for (genvar x = 0; x < 2; x++) begin : g_out_set
    assign ctx_set_prb[9 * x +: 9] = set_prb[x];
    assign ctx_set_slot[5 * x +: 5] = set_slot[x];
    assign ctx_set_threshold[16 * x +: 16] = set_threshold[x];
    assign ctx_set_floor[30 * x +: 30] = set_floor[x];

    for (genvar row = 0; row < SUBSETS; row++) begin : g_out_row
      for (genvar s = 0; s < SHIFTS; s++) begin : g_out_shift
        assign ctx_owner[3 * ((x * SUBSETS + row) * SHIFTS + s) +: 3] = owner[x][row][s];
      end
    end

    for (genvar u = 0; u < MAX_UES; u++) begin : g_out_ue
      localparam int AT = x * MAX_UES + u;

      assign ctx_rec_valid[AT] = rec_valid[x][u];
      assign ctx_rec_index[8 * AT +: 8] = rec_index[x][u];
      assign ctx_rec_mode[2 * AT +: 2] = rec_mode[x][u];
      assign ctx_rec_hyp_mask[4 * AT +: 4] = rec_hyp_mask[x][u];
      assign ctx_rec_noise_mask[SHIFTS * AT +: SHIFTS] = rec_noise_mask[x][u];
      assign ctx_rec_noise_count[4 * AT +: 4] = rec_noise_count[x][u];
      assign ctx_beams[BEAM_W * AT +: BEAM_W] = rec_beams[x][u];

      for (genvar h = 0; h < 4; h++) begin : g_out_hypothesis
        assign ctx_rec_hyp_shift[16 * AT + 4 * h +: 4] = rec_hyp_shift[x][u][h];
      end
    end
  end

endmodule
