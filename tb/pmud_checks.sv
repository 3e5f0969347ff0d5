// Assertions bound into the RTL modules and into the cells that the RTL instantiates

// Record timing. The combiner selects with the owners from the PRB's first
// energy on, and the decision latches the records at its copy pulse, so the
// owners, noise masks and noise counts of a set must have landed before the
// first energy and hold until the copy (set_done). The check runs at the copy,
// where the first energy's edge is long settled.
module pmud_record_check
  import pmud_pkg::*;
(
  input logic                             clk,
  input logic                             rst,
  input logic [1:0]                       fin_stage_0,
  input logic [1:0]                       fin_stage_1,
  input logic [1:0]                       set_busy,
  input logic [1:0]                       set_claim,
  input logic [1:0]                       set_done,
  input logic [2*SUBSETS*SHIFTS*3-1:0]    ctx_owner,
  input logic [2*MAX_UES-1:0]             ctx_rec_valid,
  input logic [2*MAX_UES*8-1:0]           ctx_rec_index,
  input logic [2*MAX_UES*4*4-1:0]         ctx_rec_hyp_shift,
  input logic [2*MAX_UES*4-1:0]           ctx_rec_hyp_mask,
  input logic [2*MAX_UES*SHIFTS-1:0]      ctx_rec_noise_mask,
  input logic [2*MAX_UES*4-1:0]           ctx_rec_noise_count
);

  localparam int OWNER_W = SUBSETS * SHIFTS * 3;
  localparam int RECORD_W = OWNER_W + MAX_UES * (1 + 8 + 16 + 4 + SHIFTS + 4);

  typedef logic [RECORD_W-1:0] record_t;

  function automatic record_t record_of(input int x);
    return {ctx_owner[OWNER_W * x +: OWNER_W],
            ctx_rec_valid[MAX_UES * x +: MAX_UES],
            ctx_rec_index[MAX_UES * 8 * x +: MAX_UES * 8],
            ctx_rec_hyp_shift[MAX_UES * 16 * x +: MAX_UES * 16],
            ctx_rec_hyp_mask[MAX_UES * 4 * x +: MAX_UES * 4],
            ctx_rec_noise_mask[MAX_UES * SHIFTS * x +: MAX_UES * SHIFTS],
            ctx_rec_noise_count[MAX_UES * 4 * x +: MAX_UES * 4]};
  endfunction

  longint  edge_count = 0;
  bit      landed [2] = '{1'b0, 1'b0};
  bit      holding [2] = '{1'b0, 1'b0};
  longint  landed_edge [2];
  longint  claim_edge [2] = '{0, 0};
  record_t held [2];
  logic [1:0] fin_stage [2];

  assign fin_stage[0] = fin_stage_0;
  assign fin_stage[1] = fin_stage_1;

  always @(posedge clk) begin
    edge_count++;
    for (int x = 0; x < 2; x++) begin
      if (rst || !pmud_check_pkg::armed) begin
        landed[x] = 1'b0;
        holding[x] = 1'b0;
      end else begin
        // first edge that sees the dealt record
        if (landed[x] && !holding[x] && edge_count == landed_edge[x] + 1) begin
          held[x] = record_of(x);
          holding[x] = 1'b1;
        end

        if (holding[x] && set_busy[x] && record_of(x) !== held[x]) begin
          pmud_check_pkg::fail($sformatf("record of context set %0d changed at edge %0d, %0d edges after it landed",
                                         x, edge_count - 1, edge_count - 1 - landed_edge[x]));
          holding[x] = 1'b0;
        end

        // released without a copy after a damaged PRB
        if (!set_busy[x]) begin
          holding[x] = 1'b0;
          landed[x] = 1'b0;
        end

        if (set_done[x] && set_busy[x]) begin
          if (!landed[x]) begin
            pmud_check_pkg::fail($sformatf("context set %0d copied at edge %0d before its record landed",
                                           x, edge_count));
          end else if (pmud_check_pkg::first_energy_edge[x] <= claim_edge[x]) begin
            pmud_check_pkg::fail($sformatf("context set %0d copied at edge %0d with no first energy", x, edge_count));
          end else if (pmud_check_pkg::first_energy_edge[x] <= landed_edge[x]) begin
            pmud_check_pkg::fail($sformatf("record of context set %0d landed at edge %0d, first energy at edge %0d",
                                           x, landed_edge[x], pmud_check_pkg::first_energy_edge[x]));
          end else begin
            int margin;
            margin = int'(pmud_check_pkg::first_energy_edge[x] - landed_edge[x]);
            if (pmud_check_pkg::record_margin_min < 0 || margin < pmud_check_pkg::record_margin_min) begin
              pmud_check_pkg::record_margin_min = margin;
            end
            pmud_check_pkg::record_prbs++;
          end
          holding[x] = 1'b0;
          landed[x] = 1'b0;
        end

        // The noise counts are written at the edge that leaves stage 2, the
        // last write of the deal.
        if (set_claim[x]) begin
          claim_edge[x] = edge_count;
          landed[x] = 1'b0;
          holding[x] = 1'b0;
        end else if (fin_stage[x] == 2'd2) begin
          landed[x] = 1'b1;
          landed_edge[x] = edge_count;
        end
      end
    end
  end

endmodule

// first energy of each PRB, as the combiner's entry stage takes it
module pmud_energy_check (
  input logic clk,
  input logic rst,
  input logic en_valid,
  input logic en_first,
  input logic en_set
);

  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst || !pmud_check_pkg::armed) begin
      pmud_check_pkg::first_energy_edge = '{-1, -1};
    end else if (en_valid && en_first) begin
      pmud_check_pkg::first_energy_edge[en_set] = edge_count;
    end
  end

endmodule

// no buffer macro is written in a cycle in which the read schedule reads it
module pmud_buffer_check (
  input logic       clk,
  input logic       rst,
  input logic [3:0] read_macro,
  input logic [3:0] macro_ce,
  input logic [3:0] macro_we
);

  always @(posedge clk) begin
    if (pmud_check_pkg::armed && !rst) begin
      for (int m = 0; m < 4; m++) begin
        if (read_macro[m] && macro_ce[m] && macro_we[m] !== 1'b0) begin
          pmud_check_pkg::fail($sformatf("buffer macro %0d written while it is read", m));
        end
      end
    end
  end

endmodule

// the lane clock gate is closed in every cycle in which the lane holds no valid vector
module pmud_lane_gate_check #(
  parameter int STAGES = 7
) (
  input logic            clk,
  input logic            gclk,
  input logic            rst,
  input logic            test_en,
  input logic            rd_valid,
  input logic [STAGES:1] valid_pipe
);

  int  gated_edges = 0;
  int  gated_seen = 0;
  bit  idle = 1'b0;

  always @(posedge gclk) begin
    gated_edges++;
  end

  // The enable in force at an edge is the one of the cycle before it, which
  // is what these flops hold when the edge samples them.
  always @(posedge clk) begin
    idle <= !rst && !test_en && !rd_valid && valid_pipe[STAGES-1:1] == '0;
  end

  always @(negedge clk) begin
    if (idle && pmud_check_pkg::armed && gated_edges != gated_seen) begin
      pmud_check_pkg::fail("lane clock pulsed with no valid vector in the lane");
    end
    gated_seen = gated_edges;
  end

endmodule

// A shadow table entry changes only at a sequence write of its own symbol into
// that bank, or at reset.
module pmud_shadow_check (
  input logic        clk,
  input logic        rst,
  input logic        active_bank,
  input logic        commit_received,
  input logic        u_write,
  input logic        ncs_write,
  input logic [3:0]  symbol,
  input logic [4:0]  table_u_0,
  input logic [4:0]  table_u_1,
  input logic [55:0] table_ncs_0,
  input logic [55:0] table_ncs_1
);

  logic [4:0]  u_before [2];
  logic [55:0] ncs_before [2];
  logic [1:0]  u_allowed;
  logic [13:0] ncs_allowed [2];
  bit          started = 1'b0;

  always @(posedge clk) begin
    logic [4:0]  u_now [2];
    logic [55:0] ncs_now [2];
    u_now = '{table_u_0, table_u_1};
    ncs_now = '{table_ncs_0, table_ncs_1};

    if (started && pmud_check_pkg::armed) begin
      for (int b = 0; b < 2; b++) begin
        if (u_now[b] !== u_before[b] && !u_allowed[b]) begin
          pmud_check_pkg::fail($sformatf("shadow u of bank %0d changed with no write", b));
        end
        for (int s = 0; s < 14; s++) begin
          if (ncs_now[b][4*s +: 4] !== ncs_before[b][4*s +: 4] && !ncs_allowed[b][s]) begin
            pmud_check_pkg::fail($sformatf("shadow n_cs %0d of bank %0d changed with no write to it", s, b));
          end
        end
      end
    end

    // writes that this edge carries out
    for (int b = 0; b < 2; b++) begin
      u_allowed[b] = rst || (u_write && commit_received && active_bank == (b == 0));
      for (int s = 0; s < 14; s++) begin
        ncs_allowed[b][s] = rst || (ncs_write && commit_received && active_bank == (b == 0) && symbol == 4'(s));
      end
    end
    u_before = u_now;
    ncs_before = ncs_now;
    started = 1'b1;
  end

endmodule

// Each buffer macro takes one despread beat at most, and the despreader gives
// one a cycle, so no two macros are written at the same edge. Bound into the
// macro model, this also holds in flat netlists.
module pmud_macro_write_check (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (pmud_check_pkg::armed && ce_in === 1'b1 && we_in !== 1'b0) begin
      if (pmud_check_pkg::buffer_write_time == $realtime) begin
        pmud_check_pkg::fail($sformatf("two buffer macros written at %0.3f ns", $realtime));
      end
      pmud_check_pkg::buffer_write_time = $realtime;
    end
  end

endmodule

// Every clock gate closes when its unit is idle, which happens in every run
// after reset. Bound into the cell, this also holds in flat netlists.
module pmud_gate_close_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  bit closed = 1'b0;

  initial begin
    pmud_check_pkg::gates_never_closed++;
  end

  always @(posedge CLK) begin
    if (!closed && pmud_check_pkg::armed && ENA === 1'b0 && SE === 1'b0) begin
      closed = 1'b1;
      pmud_check_pkg::gates_never_closed--;
    end
  end

endmodule

bind pmud_context pmud_record_check u_record_check (
  .clk                 (clk),
  .rst                 (rst),
  .fin_stage_0         (fin_stage[0]),
  .fin_stage_1         (fin_stage[1]),
  .set_busy            (set_busy),
  .set_claim           ({walk_start & start_claim & head_set, walk_start & start_claim & ~head_set}),
  .set_done            (set_done),
  .ctx_owner           (ctx_owner),
  .ctx_rec_valid       (ctx_rec_valid),
  .ctx_rec_index       (ctx_rec_index),
  .ctx_rec_hyp_shift   (ctx_rec_hyp_shift),
  .ctx_rec_hyp_mask    (ctx_rec_hyp_mask),
  .ctx_rec_noise_mask  (ctx_rec_noise_mask),
  .ctx_rec_noise_count (ctx_rec_noise_count)
);

bind pmud_combine pmud_energy_check u_energy_check (
  .clk      (clk),
  .rst      (rst),
  .en_valid (en_valid),
  .en_first (en_first),
  .en_set   (en_set)
);

bind pmud_buffer pmud_buffer_check u_buffer_check (
  .clk        (clk),
  .rst        (rst),
  .read_macro (read_macro),
  .macro_ce   ({u_ram[3].u_macro.ce, u_ram[2].u_macro.ce, u_ram[1].u_macro.ce, u_ram[0].u_macro.ce}),
  .macro_we   ({u_ram[3].u_macro.we, u_ram[2].u_macro.we, u_ram[1].u_macro.we, u_ram[0].u_macro.we})
);

bind pmud_lane pmud_lane_gate_check #(.STAGES(STAGES)) u_lane_gate_check (
  .clk        (clk),
  .gclk       (gclk),
  .rst        (rst),
  .test_en    (test_en),
  .rd_valid   (rd_valid),
  .valid_pipe (valid_pipe)
);

bind pmud_control pmud_shadow_check u_shadow_check (
  .clk             (clk),
  .rst             (rst),
  .active_bank     (active_bank),
  .commit_received (commit_received),
  .u_write         (sequence_u_write),
  .ncs_write       (sequence_ncs_write),
  .symbol          (sequence_symbol),
  .table_u_0       (table_u_0),
  .table_u_1       (table_u_1),
  .table_ncs_0     (table_ncs_0),
  .table_ncs_1     (table_ncs_1)
);

bind fakeram7_64x256 pmud_macro_write_check u_write_check (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind ICGx1_ASAP7_75t_R pmud_gate_close_check u_close_check (
  .CLK (CLK),
  .ENA (ENA),
  .SE  (SE)
);
