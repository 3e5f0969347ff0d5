// Sequence generator for one slot (TS 38.211, clauses 5.2.1 and 6.3.2.2).
// A start divides n_id by 30 in six shift-subtract steps, then runs x1 and two
// x2 registers (c_init = n_id for the cyclic shifts, floor(n_id/30) for the
// group number) eight positions a cycle. N_C = 1600 is 200 whole bytes, so the
// bytes that the slot needs are picked by comparing the byte count. The group
// number and the 14 shifts leave as write strobes, and done comes with the
// last shift, about 500 cycles after the start.
module pmud_sequence (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic       cancel,
  input  logic [9:0] n_id,
  input  logic       group_hop_en,
  input  logic [4:0] slot,

  output logic       u_write,
  output logic [4:0] u_value,
  output logic       ncs_write,
  output logic [3:0] ncs_symbol,
  output logic [3:0] ncs_value,
  output logic       done
);

  // byte counts one short of the picked bytes, since the hits are registered
  localparam logic [9:0] SKIP_BYTES = 10'd199;

  // phases, one flag each
  logic        dividing;
  logic        loading;
  logic        running;

  // slot settings
  logic [9:0]  cell_id;
  logic        hop;
  logic [9:0]  u_byte_index;
  logic [9:0]  ncs_byte_index;

  // division by 30
  logic [9:0]  remainder;
  logic [9:0]  divisor;
  logic [5:0]  quotient;
  logic [10:0] difference;

  // Gold sequence, bit i of each register is x(8 * byte_count + i)
  logic [30:0] x1;
  logic [30:0] x2_shift;
  logic [30:0] x2_group;
  logic [9:0]  byte_count;
  logic        hit_u;
  logic        hit_ncs;
  logic [3:0]  symbol;
  logic        last_symbol;

  // picked bytes
  logic        pick_u;
  logic        pick_ncs;
  logic        pick_last;
  logic [3:0]  pick_symbol;
  logic [7:0]  byte_group;
  logic [7:0]  byte_shift;

  // group number
  logic        group_write;
  logic [4:0]  group_hop;
  logic [5:0]  group_sum;

  function automatic logic [30:0] step_x1(input logic [30:0] x);
    logic [30:0] next;
    next = x;
    for (int k = 0; k < 8; k++) begin
      next = {next[3] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] x);
    logic [30:0] next;
    next = x;
    for (int k = 0; k < 8; k++) begin
      next = {next[3] ^ next[2] ^ next[1] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  // 4 * ((value >> 2) mod 3) + (value mod 4)
  function automatic logic [3:0] mod12(input logic [7:0] value);
    logic [3:0] digits;
    logic [1:0] third;
    digits = {2'b0, value[7:6]} + {2'b0, value[5:4]} + {2'b0, value[3:2]};
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9: third = 2'd0;
      4'd1, 4'd4, 4'd7: third = 2'd1;
      default: third = 2'd2;
    endcase
    return {third, value[1:0]};
  endfunction

  // 2 * ((value >> 1) mod 15) + (value mod 2)
  function automatic logic [4:0] mod30(input logic [7:0] value);
    logic [4:0] digits;
    logic [3:0] fifteenth;
    digits = {2'b0, value[7:5]} + {1'b0, value[4:1]};
    fifteenth = (digits >= 5'd15) ? 4'(digits - 5'd15) : digits[3:0];
    return {fifteenth, value[0]};
  endfunction

  // phases
  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      dividing <= 1'b0;
      loading <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      dividing <= 1'b1;
      loading <= 1'b0;
      running <= 1'b0;
    end else begin
      if (dividing & divisor[1]) begin
        dividing <= 1'b0;
      end
      loading <= dividing & divisor[1];
      if (loading) begin
        running <= 1'b1;
      end else if (last_symbol) begin
        running <= 1'b0;
      end
    end
  end

  // slot settings
  always_ff @(posedge clk) begin
    if (start) begin
      cell_id <= n_id;
      hop <= group_hop_en;
      u_byte_index <= SKIP_BYTES + {4'd0, slot, 1'b0};
      ncs_byte_index <= SKIP_BYTES + {1'b0, slot, 4'd0} - {4'd0, slot, 1'b0};
    end
  end

  // Shift-subtract division. The divisor starts at 30 * 32 and halves each
  // cycle, and bit 1 is set only in the last step, where it is 30.
  assign difference = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= n_id;
      divisor <= 10'd960;
      quotient <= 6'd0;
    end else if (dividing) begin
      divisor <= {1'b0, divisor[9:1]};
      quotient <= {quotient[4:0], ~difference[10]};
      if (~difference[10]) begin
        remainder <= difference[9:0];
      end
    end
  end

  // Gold sequence registers
  assign last_symbol = hit_ncs & (symbol == 4'd13);

  always_ff @(posedge clk) begin
    if (loading) begin
      x1 <= 31'd1;
      x2_shift <= {21'd0, cell_id};
      x2_group <= {25'd0, quotient};
    end else if (running) begin
      x1 <= step_x1(x1);
      x2_shift <= step_x2(x2_shift);
      x2_group <= step_x2(x2_group);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cancel | start | loading) begin
      byte_count <= 10'd0;
      hit_u <= 1'b0;
      hit_ncs <= 1'b0;
      symbol <= 4'd0;
    end else if (running) begin
      byte_count <= byte_count + 10'd1;
      hit_u <= byte_count == u_byte_index;
      if (byte_count == ncs_byte_index) begin
        hit_ncs <= 1'b1;
      end else if (last_symbol) begin
        hit_ncs <= 1'b0;
      end
      if (hit_ncs) begin
        symbol <= symbol + 4'd1;
      end
    end
  end

  // byte pick
  always_ff @(posedge clk) begin
    if (rst | cancel | start) begin
      pick_u <= 1'b0;
      pick_ncs <= 1'b0;
      pick_last <= 1'b0;
    end else begin
      pick_u <= hit_u & running;
      pick_ncs <= hit_ncs & running;
      pick_last <= last_symbol & running;
    end
  end

  always_ff @(posedge clk) begin
    pick_symbol <= symbol;
    byte_group <= x1[7:0] ^ x2_group[7:0];
    byte_shift <= x1[7:0] ^ x2_shift[7:0];
  end

  // shift values, and the group number one stage later
  always_ff @(posedge clk) begin
    if (rst | cancel | start) begin
      group_write <= 1'b0;
      u_write <= 1'b0;
      ncs_write <= 1'b0;
      done <= 1'b0;
    end else begin
      group_write <= pick_u;
      u_write <= group_write;
      ncs_write <= pick_ncs;
      done <= pick_last;
    end
  end

  assign group_sum = {1'b0, group_hop} + {1'b0, remainder[4:0]};

  always_ff @(posedge clk) begin
    group_hop <= hop ? mod30(byte_group) : 5'd0;
    u_value <= (group_sum >= 6'd30) ? 5'(group_sum - 6'd30) : group_sum[4:0];
    ncs_symbol <= pick_symbol;
    ncs_value <= mod12(byte_shift);
  end

endmodule
