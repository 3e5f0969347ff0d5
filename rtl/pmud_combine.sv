// Subset combiner. Every energy vector is added into the 48 accumulators of its
// context set, shift s and subset j taking the energy when the vector's beam is
// one of the four beams of subset j of the owner of s. The beam compares and the
// owner select take one stage and register a hit bit for each shift and subset
// beside the energies; the accumulate follows a cycle later. The last vector's
// sums go into the copy register at the accumulate edge for the decision.
module pmud_combine
  import pmud_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              en_valid,
  input  logic [LANES*SHIFTS*ENERGY_W-1:0]  en_energy,
  input  logic [SUBSETS*6-1:0]              en_beam,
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
          assign beam_equal[k] = ctx_beams[BEAM_AT +: 6] == en_beam[6*j +: 6];
        end

        assign ue_hit[set_index][j][ue] = |beam_equal;
      end
    end
  end

  // Entry stage: the beam match and the owner select are registered as one hit
  // bit per shift and subset, beside the energies, so the accumulate sees
  // early selects.
  localparam int ENTRY_W = ENERGY_W + LANES - 1;

  logic               entry_first;
  logic               entry_last;
  logic               entry_set;
  logic [ENTRY_W-1:0] entry_energy [SHIFTS];
  logic [SUBSETS-1:0] entry_hit [SHIFTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_set <= 1'b0;
    end else begin
      entry_first <= en_valid & en_first;
      entry_last <= en_valid & en_last;
      entry_set <= en_set;
    end
  end

  for (genvar s = 0; s < SHIFTS; s++) begin : g_entry_shift
    if (LANES == 1) begin : g_one_lane
      always_ff @(posedge clk) begin
        entry_energy[s] <= en_energy[ENERGY_W * s +: ENERGY_W];
      end
    end else begin : g_two_lanes
      always_ff @(posedge clk) begin
        entry_energy[s] <= ENTRY_W'(en_energy[ENERGY_W * s +: ENERGY_W]) + ENTRY_W'(en_energy[ENERGY_W * (SHIFTS + s) +: ENERGY_W]);
      end
    end

    for (genvar j = 0; j < SUBSETS; j++) begin : g_entry_subset
      logic [2:0] owner_a;
      logic [2:0] owner_b;

      // owner of this shift in row j
      assign owner_a = ctx_owner[3 * ((0 * SUBSETS + j) * SHIFTS + s) +: 3];
      assign owner_b = ctx_owner[3 * ((1 * SUBSETS + j) * SHIFTS + s) +: 3];

      always_ff @(posedge clk) begin
        if (rst) begin
          entry_hit[s][j] <= 1'b0;
        end else begin
          entry_hit[s][j] <= en_valid & (en_set ? select_ue(ue_hit[1][j], owner_b) : select_ue(ue_hit[0][j], owner_a));
        end
      end
    end
  end

  // accumulators
  logic [ACC_W-1:0] acc [SHIFTS][SUBSETS];
  logic             copy_now;

  assign copy_now = entry_last;

  for (genvar s = 0; s < SHIFTS; s++) begin : g_shift
    for (genvar j = 0; j < SUBSETS; j++) begin : g_subset
      logic [ACC_W:0]   sum;
      logic [ACC_W-1:0] saturated;
      logic [ACC_W-1:0] updated;

      // The hit selects after the adder, so it stays off the carry path.
      assign sum = (ACC_W + 1)'(acc[s][j]) + (ACC_W + 1)'(entry_energy[s]);
      assign saturated = sum[ACC_W] ? ACC_MAX : sum[ACC_W-1:0];
      assign updated = entry_hit[s][j] ? saturated : acc[s][j];

      always_ff @(posedge clk) begin
        if (rst) begin
          acc[s][j] <= '0;
        end else if (entry_first) begin
          acc[s][j] <= entry_hit[s][j] ? ACC_W'(entry_energy[s]) : '0;
        end else begin
          acc[s][j] <= updated;
        end
      end

      // The last vector of a PRB is never its first, so the copy takes the update.
      always_ff @(posedge clk) begin
        if (rst) begin
          cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W] <= '0;
        end else if (copy_now) begin
          cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W] <= updated;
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
      set_done[0] <= copy_now & ~entry_set;
      set_done[1] <= copy_now & entry_set;
      if (copy_now) begin
        cpy_set <= entry_set;
      end
    end
  end

endmodule
