// Command channel (hclk to clk) and status channel (clk to hclk). Each is a
// four-phase handshake on a held payload register. The receiving side copies
// the payload only into registers enabled by its synchronized request, so no
// payload bit is sampled while it can change. Each half is reset by either
// domain's reset. After its reset the compute half waits 32 cycles before it
// answers or sends, so that the fabric half has been reset by then too and
// no request meets an acknowledge left over from before. It then sends one
// status copy, and the fabric half takes no command before that copy lands.
module pmud_cdc
  import pmud_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hrst_seen,

  input  logic                hclk,
  input  logic                hrst,
  input  logic                rst_seen,

  input  logic                hcmd_valid,
  output logic                hcmd_ready,
  input  logic [CMD_W-1:0]    hcmd_data,
  output logic [STATUS_W-1:0] hstatus,
  output logic                hstatus_fresh,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [CMD_W-1:0]    cmd_data,
  input  logic [STATUS_W-1:0] status
);

  // resets of the two halves
  logic clk_reset;
  logic hclk_reset;

  assign clk_reset = rst | hrst_seen;
  assign hclk_reset = hrst | rst_seen;

  // handshake wires between the halves
  logic                command_request;
  logic                command_ack;
  logic [CMD_W-1:0]    command_hold;
  logic                status_request;
  logic                status_ack;
  logic [STATUS_W-1:0] status_hold;

  // compute half: guard of 32 cycles after reset
  logic [5:0] guard_count;
  logic       live;

  assign live = guard_count[5];

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      guard_count <= 6'd0;
    end else if (~live) begin
      guard_count <= guard_count + 6'd1;
    end
  end

  // compute half: command receive
  logic command_request_clk;
  logic command_capture;

  pmud_sync u_sync_command_request (
    .clk (clk),
    .rst (clk_reset),
    .d   (command_request),
    .q   (command_request_clk)
  );

  assign command_capture = live & command_request_clk & ~command_ack & ~cmd_valid;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      cmd_valid <= 1'b0;
      command_ack <= 1'b0;
    end else begin
      if (command_capture) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (cmd_valid & cmd_ready) begin
        command_ack <= 1'b1;
      end else if (~command_request_clk) begin
        command_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_capture) begin
      cmd_data <= command_hold;
    end
  end

  // compute half: status send
  logic status_ack_clk;
  logic status_first;
  logic status_launch;

  pmud_sync u_sync_status_ack (
    .clk (clk),
    .rst (clk_reset),
    .d   (status_ack),
    .q   (status_ack_clk)
  );

  assign status_launch = live & ~status_request & ~status_ack_clk & (status_first | (status != status_hold));

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      status_request <= 1'b0;
      status_first <= 1'b1;
    end else begin
      if (status_launch) begin
        status_request <= 1'b1;
        status_first <= 1'b0;
      end else if (status_ack_clk) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_hold <= status;
    end
  end

  // fabric half: command send
  logic command_ack_hclk;
  logic synced;

  pmud_sync u_sync_command_ack (
    .clk (hclk),
    .rst (hclk_reset),
    .d   (command_ack),
    .q   (command_ack_hclk)
  );

  assign hcmd_ready = synced & ~command_request & ~command_ack_hclk;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      command_request <= 1'b0;
    end else if (hcmd_valid & hcmd_ready) begin
      command_request <= 1'b1;
    end else if (command_ack_hclk) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hcmd_valid & hcmd_ready) begin
      command_hold <= hcmd_data;
    end
  end

  // fabric half: status receive
  logic status_request_hclk;
  logic status_capture;

  pmud_sync u_sync_status_request (
    .clk (hclk),
    .rst (hclk_reset),
    .d   (status_request),
    .q   (status_request_hclk)
  );

  assign status_capture = status_request_hclk & ~status_ack;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      status_ack <= 1'b0;
      synced <= 1'b0;
      hstatus <= '0;
      hstatus_fresh <= 1'b0;
    end else begin
      status_ack <= status_request_hclk;
      hstatus_fresh <= status_capture;
      if (status_capture) begin
        synced <= 1'b1;
        hstatus <= status_hold;
      end
    end
  end

endmodule
