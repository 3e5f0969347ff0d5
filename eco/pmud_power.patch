diff --git a/rtl/pmud.sv b/rtl/pmud.sv
index c5b018f..ab71688 100644
--- a/rtl/pmud.sv
+++ b/rtl/pmud.sv
@@ -177,6 +177,7 @@ module pmud
   pmud_buffer u_buffer (
     .clk       (clk),
     .rst       (rst),
+    .test_en   (scan_en),
     .dsp_valid (dsp_valid),
     .dsp_side  (dsp_side),
     .dsp_data  (dsp_data),
@@ -230,6 +231,7 @@ module pmud
   pmud_uetable u_uetable (
     .clk         (clk),
     .rst         (rst),
+    .test_en     (scan_en),
     .ctx_rd_en   (ctx_rd_en),
     .ctx_rd_bank (ctx_rd_bank),
     .ctx_rd_addr (ctx_rd_addr),
@@ -262,6 +264,7 @@ module pmud
   pmud_context u_context (
     .clk                 (clk),
     .rst                 (rst),
+    .test_en             (scan_en),
     .prb_start           (prb_start),
     .prb_number          (prb_number),
     .prb_pair            (prb_pair),
@@ -304,6 +307,7 @@ module pmud
   pmud_combine u_combine (
     .clk       (clk),
     .rst       (rst),
+    .test_en   (scan_en),
     .en_valid  (en_valid),
     .en_energy (en_energy),
     .en_beam   (en_beam),
@@ -403,6 +407,7 @@ module pmud
   pmud_control u_control (
     .clk              (clk),
     .rst              (rst),
+    .test_en          (scan_en),
     .hrst_seen        (hrst_seen_clk),
     .cmd_valid        (cmd_valid),
     .cmd_ready        (cmd_ready),
diff --git a/rtl/pmud_buffer.sv b/rtl/pmud_buffer.sv
index 0375c0c..7cb6e31 100644
--- a/rtl/pmud_buffer.sv
+++ b/rtl/pmud_buffer.sv
@@ -9,6 +9,7 @@ module pmud_buffer
 (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    test_en,
 
   input  logic                    dsp_valid,
   input  logic [SIDE_W-1:0]       dsp_side,
@@ -96,12 +97,23 @@ module pmud_buffer
 
   for (genvar m = 0; m < 4; m++) begin : u_ram
     logic write_hit;
+    logic macro_enable;
+    logic macro_clk;
 
     assign write_hit = dsp_valid & ({write_pair, write_half} == 2'(m));
+    assign macro_enable = write_hit | read_macro[m];
+
+    // The macro clock pin draws its energy on every edge, enabled or not.
+    pmud_clock_gate u_macro_gate (
+      .clk     (clk),
+      .en      (macro_enable),
+      .test_en (test_en),
+      .gclk    (macro_clk)
+    );
 
     pmud_sram_64x256 u_macro (
-      .clk   (clk),
-      .ce    (write_hit | read_macro[m]),
+      .clk   (macro_clk),
+      .ce    (macro_enable),
       .we    (write_hit),
       .addr  (write_hit ? write_beam : read_count[5:0]),
       .wdata (ram_wdata),
diff --git a/rtl/pmud_combine.sv b/rtl/pmud_combine.sv
index cc5251f..58ebd62 100644
--- a/rtl/pmud_combine.sv
+++ b/rtl/pmud_combine.sv
@@ -4,11 +4,14 @@
 // owner select take one stage and register a hit bit for each shift and subset
 // beside the energies; the accumulate follows a cycle later. The last vector's
 // sums go into the copy register at the accumulate edge for the decision.
+// Each accumulator and each shift's copy slice has a clock gate whose enable is
+// the exact load condition, so those registers hold by their gate alone.
 module pmud_combine
   import pmud_pkg::*;
 (
   input  logic                              clk,
   input  logic                              rst,
+  input  logic                              test_en,
 
   input  logic                              en_valid,
   input  logic [LANES*SHIFTS*ENERGY_W-1:0]  en_energy,
@@ -110,37 +113,57 @@ module pmud_combine
   end
 
   // accumulators
-  logic [ACC_W-1:0] acc [SHIFTS][SUBSETS];
+  // packed, since each accumulator has a clock of its own
+  logic [0:SHIFTS-1][0:SUBSETS-1][ACC_W-1:0] acc;
   logic             copy_now;
 
   assign copy_now = entry_last;
 
   for (genvar s = 0; s < SHIFTS; s++) begin : g_shift
+    logic copy_clk;
+
+    // copy slice clock, on the last vector of a PRB
+    pmud_clock_gate u_copy_gate (
+      .clk     (clk),
+      .en      (rst | copy_now),
+      .test_en (test_en),
+      .gclk    (copy_clk)
+    );
+
     for (genvar j = 0; j < SUBSETS; j++) begin : g_subset
       logic [ACC_W:0]   sum;
       logic [ACC_W-1:0] saturated;
       logic [ACC_W-1:0] updated;
+      logic             acc_clk;
 
       // The hit selects after the adder, so it stays off the carry path.
       assign sum = (ACC_W + 1)'(acc[s][j]) + (ACC_W + 1)'(entry_energy[s]);
       assign saturated = sum[ACC_W] ? ACC_MAX : sum[ACC_W-1:0];
       assign updated = entry_hit[s][j] ? saturated : acc[s][j];
 
-      always_ff @(posedge clk) begin
+      // The first vector clears or loads every accumulator, so it is part of the enable.
+      pmud_clock_gate u_acc_gate (
+        .clk     (clk),
+        .en      (rst | entry_first | entry_hit[s][j]),
+        .test_en (test_en),
+        .gclk    (acc_clk)
+      );
+
+      always_ff @(posedge acc_clk) begin
         if (rst) begin
           acc[s][j] <= '0;
         end else if (entry_first) begin
           acc[s][j] <= entry_hit[s][j] ? ACC_W'(entry_energy[s]) : '0;
         end else begin
-          acc[s][j] <= updated;
+          acc[s][j] <= saturated;
         end
       end
 
       // The last vector of a PRB is never its first, so the copy takes the update.
-      always_ff @(posedge clk) begin
+      always_ff @(posedge copy_clk) begin
         if (rst) begin
           cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W] <= '0;
-        end else if (copy_now) begin
+        end else begin
           cpy_acc[ACC_W * (s * SUBSETS + j) +: ACC_W] <= updated;
         end
       end
diff --git a/rtl/pmud_context.sv b/rtl/pmud_context.sv
index a8958e4..3028f42 100644
--- a/rtl/pmud_context.sv
+++ b/rtl/pmud_context.sv
@@ -5,11 +5,16 @@
 // and the free shifts are dealt when the walk ends or the PRB's last beat arrives,
 // whichever is first. Entries that cannot be decided leave as error words, and
 // when a PRB is damaged its loaded records are flushed as error words as well.
+// The record sets, the job entries and the entry registers sit behind clock gates
+// enabled by their load conditions, while the state and valid flops run freely.
+// The gated banks are packed, in the order of the unpacked arrays they replace, so
+// that no array spans the clocks of several gates.
 module pmud_context
   import pmud_pkg::*;
 (
   input  logic                             clk,
   input  logic                             rst,
+  input  logic                             test_en,
 
   input  logic                             prb_start,
   input  logic [8:0]                       prb_number,
@@ -119,10 +124,10 @@ module pmud_context
   logic [JOBS-1:0] job_bank_valid;
   logic [JOBS-1:0] job_swap;
   logic [JOBS-1:0] job_set;
-  logic [8:0]      job_prb [JOBS];
-  logic [4:0]      job_slot [JOBS];
-  logic [15:0]     job_threshold [JOBS];
-  logic [29:0]     job_floor [JOBS];
+  logic [0:JOBS-1][8:0]  job_prb;
+  logic [0:JOBS-1][4:0]  job_slot;
+  logic [0:JOBS-1][15:0] job_threshold;
+  logic [0:JOBS-1][29:0] job_floor;
   logic [1:0]      job_head;
   logic [1:0]      job_tail;
   logic [2:0]      job_count;
@@ -154,20 +159,20 @@ module pmud_context
   logic [1:0]       flush_active;
   logic [2:0]       flush_index [2];
 
-  logic [8:0]       set_prb [2];
-  logic [4:0]       set_slot [2];
-  logic [15:0]      set_threshold [2];
-  logic [29:0]      set_floor [2];
+  logic [0:1][8:0]  set_prb;
+  logic [0:1][4:0]  set_slot;
+  logic [0:1][15:0] set_threshold;
+  logic [0:1][29:0] set_floor;
 
   logic             rec_valid [2][MAX_UES];
-  logic [7:0]       rec_index [2][MAX_UES];
-  logic [1:0]       rec_mode [2][MAX_UES];
-  logic [3:0]       rec_hyp_shift [2][MAX_UES][4];
-  logic [3:0]       rec_hyp_mask [2][MAX_UES];
-  logic [SHIFTS-1:0] rec_noise_mask [2][MAX_UES];
-  logic [3:0]       rec_noise_count [2][MAX_UES];
-  logic [BEAM_W-1:0] rec_beams [2][MAX_UES];
-  logic [2:0]       owner [2][SUBSETS][SHIFTS];
+  logic [0:1][0:MAX_UES-1][7:0]        rec_index;
+  logic [0:1][0:MAX_UES-1][1:0]        rec_mode;
+  logic [0:1][0:MAX_UES-1][0:3][3:0]   rec_hyp_shift;
+  logic [0:1][0:MAX_UES-1][3:0]        rec_hyp_mask;
+  logic [0:1][0:MAX_UES-1][SHIFTS-1:0] rec_noise_mask;
+  logic [0:1][0:MAX_UES-1][3:0]        rec_noise_count;
+  logic [0:1][0:MAX_UES-1][BEAM_W-1:0] rec_beams;
+  logic [0:1][0:SUBSETS-1][0:SHIFTS-1][2:0] owner;
 
   // walker
   logic             walk_active;
@@ -250,7 +255,7 @@ module pmud_context
 
   // dealing of the free shifts
   logic [3:0]       free_rank [2][SHIFTS];
-  logic [3:0]       free_rank_q [2][SHIFTS];
+  logic [0:1][0:SHIFTS-1][3:0] free_rank_q;
   logic [2:0]       free_owner [2][SHIFTS];
   logic [1:0]       fin_start;
 
@@ -267,11 +272,20 @@ module pmud_context
         assign free_rank[set_index][s] = count_ones(~taken[set_index] & BELOW);
       end
       assign free_owner[set_index][s] = deal_owner(free_rank_q[set_index][s], rec_count[set_index]);
+    end
 
-      always_ff @(posedge clk) begin
-        if (fin_start[set_index]) begin
-          free_rank_q[set_index][s] <= free_rank[set_index][s];
-        end
+    logic rank_clk;
+
+    pmud_clock_gate u_rank_gate (
+      .clk     (clk),
+      .en      (fin_start[set_index]),
+      .test_en (test_en),
+      .gclk    (rank_clk)
+    );
+
+    always_ff @(posedge rank_clk) begin
+      for (int s = 0; s < SHIFTS; s++) begin
+        free_rank_q[set_index][s] <= free_rank[set_index][s];
       end
     end
   end
@@ -321,12 +335,6 @@ module pmud_context
       job_bank_valid <= '0;
       job_swap <= '0;
       job_set <= '0;
-      for (int e = 0; e < JOBS; e++) begin
-        job_prb[e] <= '0;
-        job_slot[e] <= '0;
-        job_threshold[e] <= '0;
-        job_floor[e] <= '0;
-      end
       job_head <= '0;
       job_tail <= '0;
       job_count <= '0;
@@ -356,10 +364,6 @@ module pmud_context
         job_bank_valid[job_tail] <= force_bank_valid;
         job_swap[job_tail] <= swap | swap_carry;
         job_set[job_tail] <= prb_pair;
-        job_prb[job_tail] <= prb_number;
-        job_slot[job_tail] <= force_slot;
-        job_threshold[job_tail] <= force_threshold;
-        job_floor[job_tail] <= force_floor;
         job_tail <= job_tail + 2'd1;
       end
 
@@ -374,6 +378,60 @@ module pmud_context
     end
   end
 
+  // job entries, each loaded by a push at its place
+  for (genvar e = 0; e < JOBS; e++) begin : g_job
+    logic job_clk;
+
+    pmud_clock_gate u_job_gate (
+      .clk     (clk),
+      .en      (rst | (job_push & (job_tail == 2'(e)))),
+      .test_en (test_en),
+      .gclk    (job_clk)
+    );
+
+    always_ff @(posedge job_clk) begin
+      if (rst) begin
+        job_prb[e] <= '0;
+        job_slot[e] <= '0;
+        job_threshold[e] <= '0;
+        job_floor[e] <= '0;
+      end else begin
+        job_prb[e] <= prb_number;
+        job_slot[e] <= force_slot;
+        job_threshold[e] <= force_threshold;
+        job_floor[e] <= force_floor;
+      end
+    end
+  end
+
+  // entry registers, loaded with each read word
+  logic entry_clk;
+
+  pmud_clock_gate u_entry_gate (
+    .clk     (clk),
+    .en      (rst | read_valid),
+    .test_en (test_en),
+    .gclk    (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    if (rst) begin
+      entry_address <= '0;
+      entry_used <= 1'b0;
+      entry_prb <= '0;
+      entry_m0 <= '0;
+      entry_mode <= '0;
+      entry_beams <= '0;
+    end else begin
+      entry_address <= read_entry;
+      entry_used <= ctx_rd_data[0];
+      entry_prb <= ctx_rd_data[9:1];
+      entry_m0 <= ctx_rd_data[13:10];
+      entry_mode <= ctx_rd_data[15:14];
+      entry_beams <= ctx_rd_data[111:16];
+    end
+  end
+
   // walker and read pipeline
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -390,24 +448,10 @@ module pmud_context
       read_valid <= 1'b0;
       read_entry <= '0;
       entry_valid <= 1'b0;
-      entry_address <= '0;
-      entry_used <= 1'b0;
-      entry_prb <= '0;
-      entry_m0 <= '0;
-      entry_mode <= '0;
-      entry_beams <= '0;
     end else begin
       read_valid <= read_enable;
       read_entry <= read_address;
       entry_valid <= read_valid;
-      if (read_valid) begin
-        entry_address <= read_entry;
-        entry_used <= ctx_rd_data[0];
-        entry_prb <= ctx_rd_data[9:1];
-        entry_m0 <= ctx_rd_data[13:10];
-        entry_mode <= ctx_rd_data[15:14];
-        entry_beams <= ctx_rd_data[111:16];
-      end
 
       if (walk_active) begin
         if (issue_address[8]) begin
@@ -460,26 +504,8 @@ module pmud_context
         rec_count[x] <= '0;
         taken[x] <= '0;
         flush_index[x] <= '0;
-        set_prb[x] <= '0;
-        set_slot[x] <= '0;
-        set_threshold[x] <= '0;
-        set_floor[x] <= '0;
         for (int u = 0; u < MAX_UES; u++) begin
           rec_valid[x][u] <= 1'b0;
-          rec_index[x][u] <= '0;
-          rec_mode[x][u] <= '0;
-          for (int h = 0; h < 4; h++) begin
-            rec_hyp_shift[x][u][h] <= '0;
-          end
-          rec_hyp_mask[x][u] <= '0;
-          rec_noise_mask[x][u] <= '0;
-          rec_noise_count[x][u] <= '0;
-          rec_beams[x][u] <= '0;
-        end
-        for (int row = 0; row < SUBSETS; row++) begin
-          for (int s = 0; s < SHIFTS; s++) begin
-            owner[x][row][s] <= '0;
-          end
         end
       end
     end else begin
@@ -507,14 +533,8 @@ module pmud_context
           fin_stage[x] <= '0;
           rec_count[x] <= '0;
           taken[x] <= '0;
-          set_prb[x] <= job_prb[job_head];
-          set_slot[x] <= job_slot[job_head];
-          set_threshold[x] <= job_threshold[job_head];
-          set_floor[x] <= job_floor[job_head];
           for (int u = 0; u < MAX_UES; u++) begin
             rec_valid[x][u] <= 1'b0;
-            rec_noise_mask[x][u] <= '0;
-            rec_noise_count[x][u] <= '0;
           end
         end
 
@@ -525,20 +545,6 @@ module pmud_context
           for (int u = 0; u < MAX_UES; u++) begin
             if (rec_count[x] == 3'(u)) begin
               rec_valid[x][u] <= 1'b1;
-              rec_index[x][u] <= entry_address;
-              rec_mode[x][u] <= entry_mode;
-              for (int h = 0; h < 4; h++) begin
-                rec_hyp_shift[x][u][h] <= new_shift[h];
-              end
-              rec_hyp_mask[x][u] <= new_take;
-              rec_beams[x][u] <= entry_beams;
-            end
-          end
-          for (int s = 0; s < SHIFTS; s++) begin
-            if (new_taken[s]) begin
-              for (int row = 0; row < SUBSETS; row++) begin
-                owner[x][row][s] <= rec_count[x];
-              end
             end
           end
         end
@@ -555,24 +561,9 @@ module pmud_context
         end
         if (fin_stage[x] == 2'd1) begin
           fin_stage[x] <= 2'd2;
-          for (int s = 0; s < SHIFTS; s++) begin
-            if (!taken[x][s]) begin
-              for (int row = 0; row < SUBSETS; row++) begin
-                owner[x][row][s] <= free_owner[x][s];
-              end
-            end
-          end
-          for (int u = 0; u < MAX_UES; u++) begin
-            for (int s = 0; s < SHIFTS; s++) begin
-              rec_noise_mask[x][u][s] <= ~taken[x][s] & (3'(u) < rec_count[x]) & (free_owner[x][s] == 3'(u));
-            end
-          end
         end
         if (fin_stage[x] == 2'd2) begin
           fin_stage[x] <= 2'd3;
-          for (int u = 0; u < MAX_UES; u++) begin
-            rec_noise_count[x][u] <= count_ones(rec_noise_mask[x][u]);
-          end
         end
 
         // flush of a damaged set, one record a cycle
@@ -604,6 +595,174 @@ module pmud_context
     end
   end
 
+  // Record banks of each set. Records, set values and noise sit by the decision,
+  // beams and owners by the combiner, so each group has a gate of its own.
+  logic [1:0] set_claim;
+  logic [1:0] set_load;
+  logic [1:0] deal_now;
+  logic [1:0] count_now;
+
+  for (genvar x = 0; x < 2; x++) begin : g_bank
+    logic value_clk;
+    logic record_clk;
+    logic beam_clk;
+    logic owner_clk;
+    logic mask_clk;
+    logic count_clk;
+
+    assign set_claim[x] = walk_start & start_claim & (head_set == 1'(x));
+    assign set_load[x] = entry_load & (walk_set == 1'(x));
+    assign deal_now[x] = fin_stage[x] == 2'd1;
+    assign count_now[x] = fin_stage[x] == 2'd2;
+
+    // set values at the claim
+    pmud_clock_gate u_value_gate (
+      .clk     (clk),
+      .en      (rst | set_claim[x]),
+      .test_en (test_en),
+      .gclk    (value_clk)
+    );
+
+    always_ff @(posedge value_clk) begin
+      if (rst) begin
+        set_prb[x] <= '0;
+        set_slot[x] <= '0;
+        set_threshold[x] <= '0;
+        set_floor[x] <= '0;
+      end else begin
+        set_prb[x] <= job_prb[job_head];
+        set_slot[x] <= job_slot[job_head];
+        set_threshold[x] <= job_threshold[job_head];
+        set_floor[x] <= job_floor[job_head];
+      end
+    end
+
+    // records of loaded entries
+    pmud_clock_gate u_record_gate (
+      .clk     (clk),
+      .en      (rst | set_load[x]),
+      .test_en (test_en),
+      .gclk    (record_clk)
+    );
+
+    always_ff @(posedge record_clk) begin
+      for (int u = 0; u < MAX_UES; u++) begin
+        if (rst) begin
+          rec_index[x][u] <= '0;
+          rec_mode[x][u] <= '0;
+          for (int h = 0; h < 4; h++) begin
+            rec_hyp_shift[x][u][h] <= '0;
+          end
+          rec_hyp_mask[x][u] <= '0;
+        end else if (rec_count[x] == 3'(u)) begin
+          rec_index[x][u] <= entry_address;
+          rec_mode[x][u] <= entry_mode;
+          for (int h = 0; h < 4; h++) begin
+            rec_hyp_shift[x][u][h] <= new_shift[h];
+          end
+          rec_hyp_mask[x][u] <= new_take;
+        end
+      end
+    end
+
+    // beams of loaded entries, for the combiner
+    pmud_clock_gate u_beam_gate (
+      .clk     (clk),
+      .en      (rst | set_load[x]),
+      .test_en (test_en),
+      .gclk    (beam_clk)
+    );
+
+    always_ff @(posedge beam_clk) begin
+      for (int u = 0; u < MAX_UES; u++) begin
+        if (rst) begin
+          rec_beams[x][u] <= '0;
+        end else if (rec_count[x] == 3'(u)) begin
+          rec_beams[x][u] <= entry_beams;
+        end
+      end
+    end
+
+    // shift owners, taken at the load and dealt after the walk
+    pmud_clock_gate u_owner_gate (
+      .clk     (clk),
+      .en      (rst | set_load[x] | deal_now[x]),
+      .test_en (test_en),
+      .gclk    (owner_clk)
+    );
+
+    always_ff @(posedge owner_clk) begin
+      if (rst) begin
+        for (int row = 0; row < SUBSETS; row++) begin
+          for (int s = 0; s < SHIFTS; s++) begin
+            owner[x][row][s] <= '0;
+          end
+        end
+      end else begin
+        if (set_load[x]) begin
+          for (int s = 0; s < SHIFTS; s++) begin
+            if (new_taken[s]) begin
+              for (int row = 0; row < SUBSETS; row++) begin
+                owner[x][row][s] <= rec_count[x];
+              end
+            end
+          end
+        end
+        if (deal_now[x]) begin
+          for (int s = 0; s < SHIFTS; s++) begin
+            if (!taken[x][s]) begin
+              for (int row = 0; row < SUBSETS; row++) begin
+                owner[x][row][s] <= free_owner[x][s];
+              end
+            end
+          end
+        end
+      end
+    end
+
+    // noise masks, cleared at the claim and dealt with the owners
+    pmud_clock_gate u_mask_gate (
+      .clk     (clk),
+      .en      (rst | set_claim[x] | deal_now[x]),
+      .test_en (test_en),
+      .gclk    (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk) begin
+      for (int u = 0; u < MAX_UES; u++) begin
+        for (int s = 0; s < SHIFTS; s++) begin
+          if (rst) begin
+            rec_noise_mask[x][u][s] <= 1'b0;
+          end else if (deal_now[x]) begin
+            rec_noise_mask[x][u][s] <= ~taken[x][s] & (3'(u) < rec_count[x]) & (free_owner[x][s] == 3'(u));
+          end else begin
+            rec_noise_mask[x][u][s] <= 1'b0;
+          end
+        end
+      end
+    end
+
+    // noise counts, cleared at the claim and counted a cycle after the deal
+    pmud_clock_gate u_count_gate (
+      .clk     (clk),
+      .en      (rst | set_claim[x] | count_now[x]),
+      .test_en (test_en),
+      .gclk    (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      for (int u = 0; u < MAX_UES; u++) begin
+        if (rst) begin
+          rec_noise_count[x][u] <= '0;
+        end else if (count_now[x]) begin
+          rec_noise_count[x][u] <= count_ones(rec_noise_mask[x][u]);
+        end else begin
+          rec_noise_count[x][u] <= '0;
+        end
+      end
+    end
+  end
+
   // flattened outputs
   for (genvar x = 0; x < 2; x++) begin : g_out_set
     assign ctx_set_prb[9 * x +: 9] = set_prb[x];
diff --git a/rtl/pmud_control.sv b/rtl/pmud_control.sv
index a994245..5ed1547 100644
--- a/rtl/pmud_control.sv
+++ b/rtl/pmud_control.sv
@@ -14,6 +14,7 @@ module pmud_control
 (
   input  logic                clk,
   input  logic                rst,
+  input  logic                test_en,
   input  logic                hrst_seen,
 
   input  logic                cmd_valid,
@@ -71,15 +72,23 @@ module pmud_control
   logic [29:0] floor;
   logic [9:0]  n_id;
   logic        group_hop_en;
+  logic        param_clk;
 
-  always_ff @(posedge clk) begin
+  pmud_clock_gate u_param_gate (
+    .clk     (clk),
+    .en      (rst | take_param),
+    .test_en (test_en),
+    .gclk    (param_clk)
+  );
+
+  always_ff @(posedge param_clk) begin
     if (rst) begin
       threshold <= THRESHOLD_RESET;
       floor <= 30'd0;
       force_shift <= 4'd0;
       n_id <= 10'd0;
       group_hop_en <= 1'b0;
-    end else if (take_param) begin
+    end else begin
       threshold <= cmd_payload[15:0];
       floor <= cmd_payload[45:16];
       force_shift <= cmd_payload[49:46];
@@ -204,8 +213,16 @@ module pmud_control
   logic [4:0]  table_u_1;
   logic [55:0] table_ncs_0;
   logic [55:0] table_ncs_1;
+  logic        table_clk;
 
-  always_ff @(posedge clk) begin
+  pmud_clock_gate u_table_gate (
+    .clk     (clk),
+    .en      (rst | (commit_received & (sequence_u_write | sequence_ncs_write))),
+    .test_en (test_en),
+    .gclk    (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
     if (rst) begin
       table_u_0 <= 5'd0;
       table_u_1 <= 5'd0;
diff --git a/rtl/pmud_uetable.sv b/rtl/pmud_uetable.sv
index 84512a2..77f5563 100644
--- a/rtl/pmud_uetable.sv
+++ b/rtl/pmud_uetable.sv
@@ -3,6 +3,7 @@
 module pmud_uetable (
   input  logic         clk,
   input  logic         rst,
+  input  logic         test_en,
 
   input  logic         ctx_rd_en,
   input  logic         ctx_rd_bank,
@@ -24,12 +25,21 @@ module pmud_uetable (
   for (genvar bank = 0; bank < 2; bank++) begin : u_ram
     logic read_hit;
     logic write_hit;
+    logic macro_clk;
 
     assign read_hit = ctx_rd_en & (ctx_rd_bank == bank[0]);
     assign write_hit = tw_valid & (tw_bank == bank[0]) & ~read_hit;
 
+    // macro clock only for an access, since its clock pin draws on every edge
+    pmud_clock_gate u_macro_gate (
+      .clk     (clk),
+      .en      (read_hit | write_hit),
+      .test_en (test_en),
+      .gclk    (macro_clk)
+    );
+
     pmud_sram_256x128 u_macro (
-      .clk   (clk),
+      .clk   (macro_clk),
       .ce    (read_hit | write_hit),
       .we    (write_hit),
       .addr  (read_hit ? ctx_rd_addr : tw_addr),
