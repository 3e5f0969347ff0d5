// Compute-side control. It carries out the commands in their order, holds the
// parameters in force, the two sequence tables and the bank state, and keeps
// the status word. force_shift, force_u and force_ncs are what the framer
// takes at a start, with a ready commit already applied. The framer raises
// prb_start one cycle later, so the values for the context (force_bank and the
// rest) are the same registers one cycle older, and the swap is decided from
// them: a start swaps when the bank it was given differs from the active one.
module pmud_control
  import pmud_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hrst_seen,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [CMD_W-1:0]    cmd_data,
  output logic [STATUS_W-1:0] status,

  input  logic                prb_start,
  input  logic                frame_error,
  input  logic                error_overflow,

  output logic [3:0]          force_shift,
  output logic [4:0]          force_u,
  output logic [55:0]         force_ncs,
  output logic [15:0]         force_threshold,
  output logic [29:0]         force_floor,
  output logic [4:0]          force_slot,
  output logic                force_bank,
  output logic                force_bank_valid,
  output logic                swap,

  output logic                tw_valid,
  input  logic                tw_ready,
  output logic                tw_bank,
  output logic [7:0]          tw_addr,
  output logic [127:0]        tw_data
);

  localparam logic [15:0] THRESHOLD_RESET = 16'h0400;

  // command fields
  logic [2:0]   cmd_type;
  logic [7:0]   cmd_index;
  logic [127:0] cmd_payload;
  logic         take_param;
  logic         take_commit;
  logic         take_withdraw;
  logic         take_clear;

  assign cmd_type = cmd_data[CMD_W-1 -: 3];
  assign cmd_index = cmd_data[135:128];
  assign cmd_payload = cmd_data[127:0];

  // only a table write can wait
  assign cmd_ready = (cmd_type != CMD_TABLE) | tw_ready;

  assign take_param = cmd_valid & (cmd_type == CMD_PARAM);
  assign take_commit = cmd_valid & (cmd_type == CMD_COMMIT);
  assign take_withdraw = cmd_valid & (cmd_type == CMD_WITHDRAW);
  assign take_clear = cmd_valid & (cmd_type == CMD_CLEAR);

  // parameters in force
  logic [15:0] threshold;
  logic [29:0] floor;
  logic [9:0]  n_id;
  logic        group_hop_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
      floor <= 30'd0;
      force_shift <= 4'd0;
      n_id <= 10'd0;
      group_hop_en <= 1'b0;
    end else if (take_param) begin
      threshold <= cmd_payload[15:0];
      floor <= cmd_payload[45:16];
      force_shift <= cmd_payload[49:46];
      n_id <= cmd_payload[59:50];
      group_hop_en <= cmd_payload[60];
    end
  end

  // bank state
  logic       active_bank;
  logic [1:0] bank_valid;
  logic [4:0] active_slot;
  logic [4:0] commit_slot;
  logic       commit_received;
  logic       sequence_ready;
  logic       resolved;
  logic       commit_end;

  // the start that the framer took one cycle ago was given force_bank
  assign swap = prb_start & (force_bank != active_bank);

  assign commit_end = swap | take_withdraw | hrst_seen;

  // The values in force must follow a swap at once, or we would give the
  // start after it the old bank again. A withdraw or a new sequence may reach
  // them one cycle later.
  logic armed;
  logic selected_bank;
  logic shadow_selected;
  logic sequence_done_seen;

  assign armed = commit_received & sequence_ready;
  assign shadow_selected = swap | armed;
  assign selected_bank = active_bank ^ shadow_selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      bank_valid <= 2'b00;
      active_slot <= 5'd0;
      commit_received <= 1'b0;
      sequence_ready <= 1'b0;
      resolved <= 1'b0;
    end else begin
      if (swap) begin
        active_bank <= force_bank;
        bank_valid[force_bank] <= 1'b1;
        active_slot <= force_slot;
      end
      if (take_commit) begin
        commit_received <= 1'b1;
      end else if (commit_end) begin
        commit_received <= 1'b0;
      end
      if (commit_end | take_commit) begin
        sequence_ready <= 1'b0;
      end else if (sequence_done_seen) begin
        sequence_ready <= 1'b1;
      end
      if (commit_received & commit_end) begin
        resolved <= ~resolved;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_commit) begin
      commit_slot <= cmd_payload[4:0];
    end
  end

  // sequence generator on the shadow table
  logic       sequence_u_write;
  logic [4:0] sequence_u;
  logic       sequence_ncs_write;
  logic [3:0] sequence_symbol;
  logic [3:0] sequence_ncs;
  logic       sequence_done;

  pmud_sequence u_sequence (
    .clk          (clk),
    .rst          (rst),
    .start        (take_commit),
    .cancel       (commit_end & ~take_commit),
    .n_id         (n_id),
    .group_hop_en (group_hop_en),
    .slot         (cmd_payload[4:0]),
    .u_write      (sequence_u_write),
    .u_value      (sequence_u),
    .ncs_write    (sequence_ncs_write),
    .ncs_symbol   (sequence_symbol),
    .ncs_value    (sequence_ncs),
    .done         (sequence_done)
  );

  // The last shift is written at the edge after done, so we select the new
  // table one cycle later.
  always_ff @(posedge clk) begin
    if (rst | commit_end | take_commit) begin
      sequence_done_seen <= 1'b0;
    end else begin
      sequence_done_seen <= sequence_done & commit_received;
    end
  end

  // sequence tables, one per bank
  logic [4:0]  table_u_0;
  logic [4:0]  table_u_1;
  logic [55:0] table_ncs_0;
  logic [55:0] table_ncs_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_u_0 <= 5'd0;
      table_u_1 <= 5'd0;
      table_ncs_0 <= 56'd0;
      table_ncs_1 <= 56'd0;
    end else begin
      if (sequence_u_write & commit_received & active_bank) begin
        table_u_0 <= sequence_u;
      end
      if (sequence_u_write & commit_received & ~active_bank) begin
        table_u_1 <= sequence_u;
      end
      for (int symbol = 0; symbol < 14; symbol++) begin
        if (sequence_ncs_write & commit_received & (sequence_symbol == 4'(symbol))) begin
          if (active_bank) begin
            table_ncs_0[4*symbol +: 4] <= sequence_ncs;
          end else begin
            table_ncs_1[4*symbol +: 4] <= sequence_ncs;
          end
        end
      end
    end
  end

  // values for a start in the next cycle
  logic       bank_in_force;
  logic       valid_in_force;
  logic [4:0] slot_in_force;
  logic       late_in_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      force_u <= 5'd0;
      force_ncs <= 56'd0;
      bank_in_force <= 1'b0;
      valid_in_force <= 1'b0;
      slot_in_force <= 5'd0;
      late_in_force <= 1'b0;
    end else begin
      force_u <= selected_bank ? table_u_1 : table_u_0;
      force_ncs <= selected_bank ? table_ncs_1 : table_ncs_0;
      bank_in_force <= selected_bank;
      valid_in_force <= shadow_selected | bank_valid[active_bank];
      slot_in_force <= shadow_selected ? commit_slot : active_slot;
      late_in_force <= commit_received & ~sequence_ready;
    end
  end

  // the same values one cycle older, for the start that the framer raises now
  logic late_at_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      force_bank <= 1'b0;
      force_bank_valid <= 1'b0;
      force_slot <= 5'd0;
      force_threshold <= THRESHOLD_RESET;
      force_floor <= 30'd0;
      late_at_start <= 1'b0;
    end else begin
      force_bank <= bank_in_force;
      force_bank_valid <= valid_in_force;
      force_slot <= slot_in_force;
      force_threshold <= threshold;
      force_floor <= floor;
      late_at_start <= late_in_force;
    end
  end

  // table writes into the shadow bank
  assign tw_valid = cmd_valid & (cmd_type == CMD_TABLE);
  assign tw_bank = ~active_bank;
  assign tw_addr = cmd_index;
  assign tw_data = cmd_payload;

  // sticky bits
  logic frame_error_seen;
  logic overflow_seen;
  logic commit_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error_seen <= 1'b0;
      overflow_seen <= 1'b0;
      commit_late <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_error_seen <= 1'b1;
      end else if (take_clear & cmd_payload[0]) begin
        frame_error_seen <= 1'b0;
      end
      if (error_overflow) begin
        overflow_seen <= 1'b1;
      end else if (take_clear & cmd_payload[1]) begin
        overflow_seen <= 1'b0;
      end
      if (prb_start & late_at_start & ~swap) begin
        commit_late <= 1'b1;
      end else if (take_clear & cmd_payload[2]) begin
        commit_late <= 1'b0;
      end
    end
  end

  // Status word in the STATUS layout. Bit 31 toggles whenever a commit ends
  // (swap, withdraw or fabric reset), so the fabric side sees every end even
  // when the pending bit is back to its old value by the time a copy is sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= {resolved, 12'd0, commit_late, overflow_seen, frame_error_seen, 7'd0,
                 active_slot, bank_valid, active_bank, commit_received};
    end
  end

endmodule
