// Subset combiner. Every energy vector is added into the 48 accumulators of its
// context set, shift s and subset j taking the energy when the vector's beam is
// one of the four beams of subset j of the owner of s. The beam compares are made
// once per UE and subset, and the owner only selects among their results, so the
// select runs beside the adders. The last vector's sums go into the copy register
// at the same edge for the decision.
module pmud_combine
  import pmud_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              en_valid,
  input  logic [LANES*SHIFTS*ENERGY_W-1:0]  en_energy,
  input  logic [5:0]                        en_beam,
  input  logic                              en_first,
  input  logic                              en_last,
  input  logic                              en_set,

  input  logic [2*SUBSETS*SHIFTS*3-1:0]     ctx_owner,
  input  logic [2*MAX_UES*SUBSETS*4*6-1:0]  ctx_beams,

  output logic [1:0]                        set_done,
  output logic                              cpy_valid,
  output logic                              cpy_set,
  output logic [SHIFTS*SUBSETS*ACC_W-1:0]   cpy_acc
);

  localparam logic [ACC_W-1:0] ACC_MAX = '1;

  function automatic logic select_ue(input logic [MAX_UES-1:0] hits, input logic [2:0] owner);
    logic hit;
    hit = 1'b0;
    for (int ue = 0; ue < MAX_UES; ue++) begin
      if (owner == 3'(ue)) begin
        hit = hits[ue];
      end
    end
    return hit;
  endfunction

  // beam hits per set, subset and UE
  logic [MAX_UES-1:0] ue_hit [2][SUBSETS];

  for (genvar set_index = 0; set_index < 2; set_index++) begin : g_hit_set
    for (genvar j = 0; j < SUBSETS; j++) begin : g_hit_subset
      for (genvar ue = 0; ue < MAX_UES; ue++) begin : g_hit_ue
        logic [3:0] beam_equal;

        for (genvar k = 0; k < 4; k++) begin : g_beam
          localparam int BEAM_AT = 6 * (((set_index * MAX_UES + ue) * SUBSETS + j) * 4 + k);
          assign beam_equal[k] = ctx_beams[BEAM_AT +: 6] == en_beam;
        end

        assign ue_hit[set_index][j][ue] = |beam_equal;
      end
    end
  end

  // accumulators
  logic [ACC_W-1:0] acc [SHIFTS][SUBSETS];
  logic [ACC_W-1:0] acc_next [SHIFTS][SUBSETS];
  logic             copy_now;

  assign copy_now = en_valid & en_last;

  for (genvar s = 0; s < SHIFTS; s++) begin : g_shift
    logic [ACC_W-1:0] energy_first;
    logic [ACC_W-1:0] energy_second;

    assign energy_first = ACC_W'(en_energy[ENERGY_W * s +: ENERGY_W]);

    if (LANES == 1) begin : g_one_lane
      assign energy_second = '0;
    end else begin : g_two_lanes
      assign energy_second = ACC_W'(en_energy[ENERGY_W * (SHIFTS + s) +: ENERGY_W]);
    end

    for (genvar j = 0; j < SUBSETS; j++) begin : g_subset
      logic [2:0]     owner_a;
      logic [2:0]     owner_b;
      logic           hit;
      logic [ACC_W:0] sum;
      logic [ACC_W-1:0] saturated;

      // owner of this shift in row j
      assign owner_a = ctx_owner[3 * ((0 * SUBSETS + j) * SHIFTS + s) +: 3];
      assign owner_b = ctx_owner[3 * ((1 * SUBSETS + j) * SHIFTS + s) +: 3];
      assign hit = en_set ? select_ue(ue_hit[1][j], owner_b) : select_ue(ue_hit[0][j], owner_a);

      // The first-vector select follows the adder, so en_first stays off the carry path.
      assign sum = (ACC_W + 1)'(acc[s][j]) + (ACC_W + 1)'(energy_first) + (ACC_W + 1)'(energy_second);
      assign saturated = sum[ACC_W] ? ACC_MAX : sum[ACC_W-1:0];

      always_comb begin
        case ({en_first, hit})
          2'b11: acc_next[s][j] = energy_first + energy_second;
          2'b10: acc_next[s][j] = '0;
          2'b01: acc_next[s][j] = saturated;
          default: acc_next[s][j] = acc[s][j];
        endcase
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          acc[s][j] <= '0;
        end else if (en_valid) begin
          acc[s][j] <= acc_next[s][j];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W] <= '0;
        end else if (copy_now) begin
          cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W] <= acc_next[s][j];
        end
      end
    end
  end

  // copy pulse and set release
  always_ff @(posedge clk) begin
    if (rst) begin
      cpy_valid <= 1'b0;
      cpy_set <= 1'b0;
      set_done <= '0;
    end else begin
      cpy_valid <= copy_now;
      set_done[0] <= copy_now & ~en_set;
      set_done[1] <= copy_now & en_set;
      if (copy_now) begin
        cpy_set <= en_set;
      end
    end
  end

endmodule
