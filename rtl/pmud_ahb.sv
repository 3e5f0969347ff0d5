// AHB-Lite slave and fabric registers. An access is decoded in its address
// phase and answered in its data phase, where the response rules are checked
// against the fabric state of that cycle, so a COMMIT that completes at one
// edge already refuses a table write whose data phase starts there. Command
// writes are launched on the channel from the data phase and stall with
// ahb_hreadyout low while the channel is busy. After a compute reset the
// parameter set is replayed ahead of any other command.
module pmud_ahb
  import pmud_pkg::*;
(
  input  logic                hclk,
  input  logic                hrst,
  input  logic                rst_seen,

  input  logic                ahb_hsel,
  input  logic [12:0]         ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,

  output logic                hcmd_valid,
  input  logic                hcmd_ready,
  output logic [CMD_W-1:0]    hcmd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STATUS_W-1:0] hstatus,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hstatus_fresh
);

  localparam logic [31:0] ID_VALUE = 32'h504D5544;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0400;

  typedef enum logic [3:0] {
    REG_ID,
    REG_CARRIER,
    REG_THRESHOLD,
    REG_NOISE_FLOOR,
    REG_COMMIT,
    REG_WITHDRAW,
    REG_STATUS,
    REG_STATUS_CLEAR,
    REG_HOST_STATUS,
    REG_TABLE,
    REG_NONE
  } register_t;

  // address phase decode
  logic      address_take;
  register_t address_register;
  logic      address_bad;

  assign address_take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    if (ahb_haddr[12]) begin
      address_register = REG_TABLE;
    end else if ((ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= 4'd8)) begin
      address_register = register_t'(ahb_haddr[5:2]);
    end else begin
      address_register = REG_NONE;
    end
  end

  assign address_bad = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | (address_register == REG_NONE) |
                       (ahb_hwrite & ((address_register == REG_ID) | (address_register == REG_STATUS)));

  // data phase
  logic      data_valid;
  logic      data_write;
  logic      data_bad;
  register_t data_register;
  logic [1:0] data_word;
  logic [7:0] data_entry;
  logic      error_second;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_bad <= address_bad;
      data_register <= address_register;
      data_word <= ahb_haddr[3:2];
      data_entry <= ahb_haddr[11:4];
    end
  end

  // fabric state
  logic        compute_in_reset;
  logic        compute_reset_seen;
  logic        commit_pending;
  logic        commit_mark;
  logic        replay_pending;
  logic [3:0]  shift;
  logic [9:0]  n_id;
  logic        group_hop_en;
  logic [15:0] threshold;
  logic [29:0] noise_floor;
  logic [31:0] table_word [3];

  assign compute_in_reset = rst_seen;

  // response rules, first match wins
  logic is_table;
  logic is_commit;
  logic is_param;
  logic needs_compute;
  logic refused;
  logic is_command;
  logic param_folded;
  logic command_wanted;
  logic command_launch;
  logic stall;
  logic error_first;
  logic complete;

  assign is_table = data_register == REG_TABLE;
  assign is_commit = data_register == REG_COMMIT;
  assign is_param = (data_register == REG_CARRIER) | (data_register == REG_THRESHOLD) |
                    (data_register == REG_NOISE_FLOOR);
  assign needs_compute = is_table | is_commit | (data_register == REG_WITHDRAW) |
                         (data_register == REG_STATUS) | (data_register == REG_STATUS_CLEAR);

  assign refused = data_bad | (needs_compute & compute_in_reset) |
                   (data_write & (is_table | is_commit) & (compute_reset_seen | commit_pending));

  assign is_command = data_write & (is_param | (is_table & (data_word == 2'd3)) | is_commit |
                                    (data_register == REG_WITHDRAW) | (data_register == REG_STATUS_CLEAR));

  // a parameter write during a compute reset goes out with the replay
  assign param_folded = is_param & compute_in_reset;

  assign command_wanted = data_valid & ~refused & is_command & ~param_folded;
  assign command_launch = command_wanted & ~replay_pending & hcmd_ready;
  assign stall = command_wanted & ~command_launch;
  assign error_first = data_valid & refused;
  assign complete = data_valid & ~refused & ~stall;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      data_valid <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (error_first) begin
        data_valid <= 1'b0;
      end else if (ahb_hready) begin
        data_valid <= address_take;
      end
    end
  end

  // Held low through the fabric reset, so that a master out of reset before
  // the slave waits in its address phase instead of losing the access.
  assign ahb_hreadyout = ~hrst & ~error_first & ~stall;
  assign ahb_hresp = error_first | error_second;

  // register writes
  logic write_done;

  assign write_done = complete & data_write;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      shift <= 4'd0;
      n_id <= 10'd0;
      group_hop_en <= 1'b0;
      threshold <= THRESHOLD_RESET;
      noise_floor <= 30'd0;
      table_word[0] <= 32'd0;
      table_word[1] <= 32'd0;
      table_word[2] <= 32'd0;
    end else if (write_done) begin
      case (data_register)
        REG_CARRIER: begin
          shift <= ahb_hwdata[3:0];
          n_id <= ahb_hwdata[13:4];
          group_hop_en <= ahb_hwdata[16];
        end
        REG_THRESHOLD: begin
          threshold <= ahb_hwdata[15:0];
        end
        REG_NOISE_FLOOR: begin
          noise_floor <= ahb_hwdata[29:0];
        end
        REG_TABLE: begin
          if (data_word != 2'd3) begin
            table_word[data_word] <= ahb_hwdata;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Host status and commit tracking. The compute side flips STATUS bit 31
  // when a commit ends, so we keep the bit seen at the COMMIT write and clear
  // commit_pending on the first copy where it differs. The register clears
  // one hclk after that copy lands, so a STATUS read in that cycle masks the
  // bit with commit_ended: the word read is always one the compute side held.
  logic commit_ended;

  assign commit_ended = hstatus_fresh & (hstatus[31] != commit_mark);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      compute_reset_seen <= 1'b0;
      commit_pending <= 1'b0;
      commit_mark <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      if (rst_seen) begin
        compute_reset_seen <= 1'b1;
      end else if (write_done & (data_register == REG_HOST_STATUS) & ahb_hwdata[0]) begin
        compute_reset_seen <= 1'b0;
      end

      if (rst_seen) begin
        commit_pending <= 1'b0;
      end else if (write_done & is_commit) begin
        commit_pending <= 1'b1;
        commit_mark <= hstatus[31];
      end else if (commit_ended) begin
        commit_pending <= 1'b0;
      end

      if (rst_seen) begin
        replay_pending <= 1'b1;
      end else if (replay_pending & hcmd_ready) begin
        replay_pending <= 1'b0;
      end
    end
  end

  // command payloads
  logic [127:0] param_set;
  logic [3:0]   next_shift;
  logic [9:0]   next_n_id;
  logic         next_group_hop_en;
  logic [15:0]  next_threshold;
  logic [29:0]  next_noise_floor;

  always_comb begin
    next_shift = shift;
    next_n_id = n_id;
    next_group_hop_en = group_hop_en;
    next_threshold = threshold;
    next_noise_floor = noise_floor;
    if (~replay_pending) begin
      case (data_register)
        REG_CARRIER: begin
          next_shift = ahb_hwdata[3:0];
          next_n_id = ahb_hwdata[13:4];
          next_group_hop_en = ahb_hwdata[16];
        end
        REG_THRESHOLD: begin
          next_threshold = ahb_hwdata[15:0];
        end
        REG_NOISE_FLOOR: begin
          next_noise_floor = ahb_hwdata[29:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign param_set = {67'd0, next_group_hop_en, next_n_id, next_shift, next_noise_floor, next_threshold};

  assign hcmd_valid = replay_pending | command_wanted;

  always_comb begin
    if (replay_pending) begin
      hcmd_data = {CMD_PARAM, 8'd0, param_set};
    end else begin
      case (data_register)
        REG_TABLE: hcmd_data = {CMD_TABLE, data_entry, ahb_hwdata, table_word[2], table_word[1], table_word[0]};
        REG_COMMIT: hcmd_data = {CMD_COMMIT, 8'd0, 123'd0, ahb_hwdata[4:0]};
        REG_WITHDRAW: hcmd_data = {CMD_WITHDRAW, 8'd0, 128'd0};
        REG_STATUS_CLEAR: hcmd_data = {CMD_CLEAR, 8'd0, 125'd0, ahb_hwdata[18:16]};
        default: hcmd_data = {CMD_PARAM, 8'd0, param_set};
      endcase
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_valid & ~data_write) begin
      case (data_register)
        REG_ID: ahb_hrdata = ID_VALUE;
        REG_CARRIER: ahb_hrdata = {15'd0, group_hop_en, 2'd0, n_id, shift};
        REG_THRESHOLD: ahb_hrdata = {16'd0, threshold};
        REG_NOISE_FLOOR: ahb_hrdata = {2'd0, noise_floor};
        REG_STATUS: ahb_hrdata = {13'd0, hstatus[18:16], 7'd0, hstatus[8:1], commit_pending & ~commit_ended};
        REG_HOST_STATUS: ahb_hrdata = {30'd0, compute_in_reset, compute_reset_seen};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
