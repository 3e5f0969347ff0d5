diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 15:33:57.238260694 +0000
+++ b/model/gen_cases.py	2026-12-25 18:27:40.740724587 +0000
@@ -41,6 +41,8 @@
 OP_WATCH_ALT = 0x17
 OP_PAIR_RESET = 0x18
 OP_ERROR_RESET = 0x19
+OP_BOTH_RESETS = 0x1A
+OP_OTHER_RESET = 0x1B
 
 BIT_FRAME_ERROR = 1 << 16
 BIT_COMMIT_LATE = 1 << 18
@@ -1248,6 +1250,8 @@
     case.poll()
     pair_resets(case)
     error_resets(case)
+    other_resets(case)
+    both_resets(case)
     case.finish()
     return case
 
@@ -1922,6 +1926,59 @@
         case.wait_hclk(20)
 
 
+# A write taken while the slave is in reset, on a bus where another slave
+# holds its data phase for OTHER_WAIT_STATES wait states (PMUD interface,
+# Commands and wait states), after the error resets (release 2.3). hresetn
+# falls in the middle of an hclk cycle of that data phase, from the first to
+# the last, and rises OTHER_CYCLES edges later, after the THRESHOLD address
+# phase behind it was taken.
+OTHER_WAIT_STATES = 9
+OTHER_CYCLES = 12
+OTHER_OFFSETS_PS = tuple(range(1250, 25000, 2500))
+
+
+def other_resets(case):
+    for offset in OTHER_OFFSETS_PS:
+        case.op(OP_OTHER_RESET, offset, OTHER_CYCLES, OTHER_WAIT_STATES)
+        for model in case.models():
+            model.fabric_reset()
+        case.wait_hclk(20)
+
+
+# Both resets together (PMUD integration notes, Clocks and resets: both resets
+# may be asserted at any time, alone or together), at the end of the hreset
+# case (release 2.3). The rounds of pair_resets, error_resets and
+# other_resets run again with a compute reset whose rst_n falls 0.9 ns after
+# hresetn and rises after BOTH_SHORT clk edges, before hresetn rises, or after
+# BOTH_LONG edges, after the fabric side has left its reset. The error rounds
+# let hresetn fall across both cycles of the ERROR response.
+BOTH_FALL_PS = 900
+BOTH_SHORT = 8
+BOTH_LONG = 80
+BOTH_PAIR_OFFSETS_PS = {
+    0: tuple(range(-2350, 2500, 400)),
+    1: tuple(range(100, 20100, 1000)),
+}
+BOTH_ERROR_OFFSETS_PS = tuple(range(-4925, 326, 150))
+
+
+def both_resets(case):
+    for clk_cycles in (BOTH_SHORT, BOTH_LONG):
+        case.op(OP_BOTH_RESETS, BOTH_FALL_PS, clk_cycles)
+        rounds = [(OP_PAIR_RESET, offset, PAIR_CYCLES[index % len(PAIR_CYCLES)], mode)
+                  for mode, offsets in BOTH_PAIR_OFFSETS_PS.items() for index, offset in enumerate(offsets)]
+        rounds += [(OP_ERROR_RESET, offset, PAIR_CYCLES[index % len(PAIR_CYCLES)], 0)
+                   for index, offset in enumerate(BOTH_ERROR_OFFSETS_PS)]
+        rounds += [(OP_OTHER_RESET, offset, OTHER_CYCLES, OTHER_WAIT_STATES) for offset in OTHER_OFFSETS_PS]
+        for code, a, b, c in rounds:
+            case.op(code, a, b, c)
+            for model in case.models():
+                model.fabric_reset()
+                model.compute_reset()
+            case.wait_hclk(20)
+    case.op(OP_BOTH_RESETS, 0, 0)
+
+
 CASES = {
     "workload": case_workload,
     "context": case_context,
diff -ruN a/rtl/pmud_ahb.sv b/rtl/pmud_ahb.sv
--- a/rtl/pmud_ahb.sv	2026-12-25 15:33:57.240093610 +0000
+++ b/rtl/pmud_ahb.sv	2026-12-25 18:23:41.763973759 +0000
@@ -12,8 +12,9 @@
 // so is the ERROR response in flight. A data phase that was open when the
 // reset began ends with ERROR after the reset and has no effect. A transfer
 // whose address phase is taken while the slave is in reset (on a bus where
-// another slave drives HREADY) waits and is carried out after the reset
-// (release 2.2).
+// another slave drives HREADY) waits and is carried out after the reset. This
+// holds for a fabric reset alone and for one that a compute reset overlaps:
+// no reset clears the record of the data phase.
 //
 // A data phase ends at the edge where the bus's HREADY (ahb_hready) is high,
 // and the slave carries it out at that edge: the register write, the command
@@ -97,11 +98,8 @@
   // The slave serves transfers only out of the fabric reset. hlive falls with
   // hresetn, two edges before hrst rises, and rises two edges before it falls.
   logic active;
-  logic cold;
 
   assign active = hlive & ~hrst;
-  // Both resets at once, as at power-up: nothing is open, as nothing can be.
-  assign cold = hrst & rst_seen;
 
   // data phase
   logic      data_valid;
@@ -184,27 +182,29 @@
 
   // A data phase taken while the slave was active goes stale when the slave
   // stops with it still open.
+  //
+  // The record of the data phase (data_valid, data_live, data_stale and
+  // error_second) has no reset, so that neither reset, alone or overlapping
+  // the other, forgets a data phase that a master still holds. At an edge where
+  // the bus shows HREADY low, a data phase is open and the record keeps it.
+  // At an edge where the bus shows HREADY high, the record takes the bus's
+  // state whatever it held: the address phase taken there, or nothing open.
+  // That edge gives the record its start value at power-up, where the masters
+  // and the interconnect are reset, drive no transfer and show HREADY high.
   always_ff @(posedge hclk) begin
-    if (cold) begin
+    if (active | ahb_hready) begin
+      error_second <= error_first;
+    end
+    if (error_first) begin
       data_valid <= 1'b0;
-      data_live <= 1'b0;
+    end else if (ahb_hready) begin
+      data_valid <= address_take;
+    end
+    if (ahb_hready) begin
+      data_live <= active;
       data_stale <= 1'b0;
-      error_second <= 1'b0;
-    end else begin
-      if (active | ahb_hready) begin
-        error_second <= error_first;
-      end
-      if (error_first) begin
-        data_valid <= 1'b0;
-      end else if (ahb_hready) begin
-        data_valid <= address_take;
-      end
-      if (ahb_hready) begin
-        data_live <= active;
-        data_stale <= 1'b0;
-      end else if (~active & data_live) begin
-        data_stale <= 1'b1;
-      end
+    end else if (~active & data_live) begin
+      data_stale <= 1'b1;
     end
   end
 
diff -ruN a/tb/pmud_tb.sv b/tb/pmud_tb.sv
--- a/tb/pmud_tb.sv	2026-12-25 15:33:57.241347181 +0000
+++ b/tb/pmud_tb.sv	2026-12-25 18:27:40.740099615 +0000
@@ -64,6 +64,8 @@
   localparam logic [31:0] OP_WATCH_ALT = 32'h17;
   localparam logic [31:0] OP_PAIR_RESET = 32'h18;
   localparam logic [31:0] OP_ERROR_RESET = 32'h19;
+  localparam logic [31:0] OP_BOTH_RESETS = 32'h1A;
+  localparam logic [31:0] OP_OTHER_RESET = 32'h1B;
 
   // A fabric reset met by two writes (PMUD interface, Commands and wait
   // states): an hclk edge this soon after hresetn falls may still act as
@@ -110,6 +112,7 @@
   logic [3:0]             ahb_hprot = HPROT_DATA;
   logic [31:0]            ahb_hwdata = '0;
   logic                   ahb_hready;
+  logic                   ahb_hready_late = 1'b0;
   logic                   ahb_hreadyout;
   logic [31:0]            ahb_hrdata;
   logic                   ahb_hresp;
@@ -117,10 +120,35 @@
   logic [SCAN_CHAINS-1:0] scan_in = '0;
   logic [SCAN_CHAINS-1:0] scan_out;
 
-  // one slave on the bus, whose HREADY is ahb_hreadyout carried with a
-  // transport delay, so that a pulse shorter than the delay still arrives
+  // The bus's HREADY is the ready of the slave that owns the data phase:
+  // this slave's ahb_hreadyout carried with a transport delay, so that a pulse
+  // shorter than the delay still arrives, or that of a second slave, which
+  // holds each of its data phases for other_wait_states wait states. The
+  // master and the bus are reset at power-up only, together with both of the
+  // block's resets, and while the bus is in reset it shows HREADY high, as an
+  // AHB-Lite bus in reset does, whatever this slave drives.
+  logic bus_in_reset = 1'b1;
+  logic other_select = 1'b0;
+  logic other_owner = 1'b0;
+  int other_wait_states = 0;
+  int other_wait = 0;
+
   always @(ahb_hreadyout) begin
-    ahb_hready <= #(BUS_DELAY_NS) ahb_hreadyout;
+    ahb_hready_late <= #(BUS_DELAY_NS) ahb_hreadyout;
+  end
+
+  assign ahb_hready = bus_in_reset | (other_owner ? (other_wait == 0) : ahb_hready_late);
+
+  always @(posedge hclk) begin
+    if (bus_in_reset) begin
+      other_owner <= 1'b0;
+      other_wait <= 0;
+    end else if (ahb_hready) begin
+      other_owner <= other_select & ahb_htrans[1];
+      other_wait <= other_wait_states;
+    end else if (other_wait > 0) begin
+      other_wait <= other_wait - 1;
+    end
   end
 
   pmud dut (
@@ -869,6 +897,56 @@
   real pair_rise_time = -1.0;
   bit pair_watch = 1'b0;
 
+  // A compute reset that overlaps the fabric reset of a round (PMUD
+  // integration notes, Clocks and resets: both resets may be asserted at any
+  // time, alone or together). While both_clk_cycles is above zero, each round
+  // also lets rst_n fall both_fall_ps after hresetn and rise after
+  // both_clk_cycles clk edges, before or after hresetn rises. The interface's
+  // rules for the AHB port are those of the fabric reset alone.
+  int both_fall_ps = 0;
+  int both_clk_cycles = 0;
+  real both_fall_time = -1.0;
+  real both_rise_time = -1.0;
+
+  task automatic both_compute_reset();
+    if (both_clk_cycles > 0) begin
+      fork
+        begin
+          #(both_fall_ps / 1000.0);
+          rst_n = 1'b0;
+          previous_prb = -1;
+          both_fall_time = $realtime;
+          repeat (both_clk_cycles) @(posedge clk);
+          #(RELEASE_DELAY_NS);
+          rst_n = 1'b1;
+          both_rise_time = $realtime;
+        end
+      join_none
+    end
+  endtask
+
+  // both resets over, and the fabric side out of its reset for SETTLE_CYCLES
+  task automatic both_settle();
+    wait (pair_rise_time >= 0.0);
+    if (both_clk_cycles > 0) begin
+      wait (both_rise_time >= 0.0);
+      while (compute_run_cycles < SETTLE_CYCLES) begin
+        @(posedge clk);
+      end
+    end
+    while (fabric_run_cycles < SETTLE_CYCLES) begin
+      @(posedge hclk);
+    end
+  endtask
+
+  function automatic string both_text();
+    if (both_clk_cycles == 0) begin
+      return "";
+    end
+    return $sformatf(", rst_n from %0.3f to %0.3f ns after hresetn fell", both_fall_time - pair_fall_time,
+                     both_rise_time - pair_fall_time);
+  endfunction
+
   always @(posedge hclk) begin
     if (pair_watch && hresetn === 1'b0 && pair_fall_time >= 0.0 &&
         $realtime - pair_fall_time > RESET_EDGE_MARGIN_NS && ahb_hreadyout !== 1'b0) begin
@@ -980,6 +1058,8 @@
     second_value = 32'h0000_0100 + 32'(offset_ps & 255);
     pair_fall_time = -1.0;
     pair_rise_time = -1.0;
+    both_fall_time = -1.0;
+    both_rise_time = -1.0;
     pair_watch = 1'b1;
 
     @(posedge hclk);
@@ -1002,6 +1082,7 @@
           #(fall_delay);
           hresetn = 1'b0;
           pair_fall_time = $realtime;
+          both_compute_reset();
           repeat (cycles) @(posedge hclk);
           #(RELEASE_DELAY_NS);
           hresetn = 1'b1;
@@ -1017,6 +1098,7 @@
           #(offset_ps / 1000.0);
           hresetn = 1'b0;
           pair_fall_time = $realtime;
+          both_compute_reset();
           repeat (cycles) @(posedge hclk);
           #(RELEASE_DELAY_NS);
           hresetn = 1'b1;
@@ -1029,10 +1111,7 @@
     ahb_hwdata = second_value;
     edge_wait_data(THRESHOLD_ADDRESS, second_response);
     second_done = $realtime;
-    wait (pair_rise_time >= 0.0);
-    while (fabric_run_cycles < SETTLE_CYCLES) begin
-      @(posedge hclk);
-    end
+    both_settle();
     pair_watch = 1'b0;
 
     first_expected = pair_outcome("NOISE_FLOOR write", first_taken, first_done, first_response,
@@ -1042,17 +1121,17 @@
     ahb_transfer(1'b0, NOISE_FLOOR_ADDRESS, 32'h0, HSIZE_WORD, read_response, read_data);
     check_response("read", NOISE_FLOOR_ADDRESS, read_response, 1'b0);
     if (read_data !== first_expected) begin
-      fail($sformatf("fabric reset at %0d ps, mode %0d: NOISE_FLOOR reads %08h, expected %08h", offset_ps,
-                     mode, read_data, first_expected));
+      fail($sformatf("fabric reset at %0d ps, mode %0d%s: NOISE_FLOOR reads %08h, expected %08h", offset_ps,
+                     mode, both_text(), read_data, first_expected));
     end
     ahb_transfer(1'b0, THRESHOLD_ADDRESS, 32'h0, HSIZE_WORD, read_response, read_data);
     check_response("read", THRESHOLD_ADDRESS, read_response, 1'b0);
     if (read_data !== second_expected) begin
-      fail($sformatf("fabric reset at %0d ps, mode %0d: THRESHOLD reads %08h, expected %08h", offset_ps,
-                     mode, read_data, second_expected));
+      fail($sformatf("fabric reset at %0d ps, mode %0d%s: THRESHOLD reads %08h, expected %08h", offset_ps,
+                     mode, both_text(), read_data, second_expected));
     end
-    $display("PAIR RESET mode %0d at %0d ps, %0d cycles: fall %0.3f ns after the first address phase; %s then %s",
-             mode, offset_ps, cycles, pair_fall_time - first_taken,
+    $display("PAIR RESET mode %0d at %0d ps, %0d cycles%s: fall %0.3f ns after the first address phase; %s then %s",
+             mode, offset_ps, cycles, both_text(), pair_fall_time - first_taken,
              first_response ? "ERROR" : "OKAY", second_response ? "ERROR" : "OKAY");
   endtask
 
@@ -1121,6 +1200,8 @@
     bit read_waited;
     pair_fall_time = -1.0;
     pair_rise_time = -1.0;
+    both_fall_time = -1.0;
+    both_rise_time = -1.0;
     pair_watch = 1'b1;
 
     @(posedge hclk);
@@ -1130,15 +1211,16 @@
     edge_wait_address(ID_ADDRESS);
     first_cycle = $realtime + HCLK_PERIOD_NS;
     fall_delay = 2.0 * HCLK_PERIOD_NS + offset_ps / 1000.0;
-    if (fall_delay <= HCLK_PERIOD_NS) begin
+    if (fall_delay <= 0.0) begin
       fail($sformatf("reset offset %0d ps before the ERROR's first cycle", offset_ps));
-      fall_delay = HCLK_PERIOD_NS + 0.001;
+      fall_delay = 0.001;
     end
     fork
       begin
         #(fall_delay);
         hresetn = 1'b0;
         pair_fall_time = $realtime;
+        both_compute_reset();
         repeat (cycles) @(posedge hclk);
         #(RELEASE_DELAY_NS);
         hresetn = 1'b1;
@@ -1153,39 +1235,132 @@
     ahb_htrans = HTRANS_IDLE;
     edge_wait_whole(THRESHOLD_ADDRESS, read_response, read_data, read_error_cycles);
     read_done = $realtime;
-    wait (pair_rise_time >= 0.0);
-    while (fabric_run_cycles < SETTLE_CYCLES) begin
-      @(posedge hclk);
-    end
+    both_settle();
     pair_watch = 1'b0;
 
     if (error_response !== 1'b1) begin
-      fail($sformatf("fabric reset at %0d ps: the write to ID ended with OKAY", offset_ps));
+      fail($sformatf("fabric reset at %0d ps%s: the write to ID ended with OKAY", offset_ps, both_text()));
     end else if (error_cycles < 1 ||
                  (error_cycles > 1 && !(pair_fall_time > first_cycle && pair_fall_time < error_done))) begin
-      fail($sformatf("fabric reset at %0d ps: the write to ID ended with ERROR after %0d ERROR cycles", offset_ps,
+      fail($sformatf("fabric reset at %0d ps%s: the write to ID ended with ERROR after %0d ERROR cycles", offset_ps, both_text(),
                      error_cycles));
     end
     if (read_response === 1'b0 && read_error_cycles != 0) begin
-      fail($sformatf("fabric reset at %0d ps: the read ended with OKAY after an ERROR cycle", offset_ps));
+      fail($sformatf("fabric reset at %0d ps%s: the read ended with OKAY after an ERROR cycle", offset_ps, both_text()));
     end
     if (read_response === 1'b1 && read_error_cycles != 1) begin
-      fail($sformatf("fabric reset at %0d ps: the read ended with ERROR after %0d ERROR cycles", offset_ps,
+      fail($sformatf("fabric reset at %0d ps%s: the read ended with ERROR after %0d ERROR cycles", offset_ps, both_text(),
                      read_error_cycles));
     end
     void'(pair_outcome("THRESHOLD read", error_done, read_done, read_response, 32'h0, 32'h0));
     read_waited = error_done > pair_fall_time && error_done < pair_rise_time;
     if (read_waited && (read_response !== 1'b0 || read_data !== THRESHOLD_RESET_VALUE)) begin
-      fail($sformatf("fabric reset at %0d ps: the read taken %0.3f ns after hresetn fell ended with %s and %08h",
-                     offset_ps, error_done - pair_fall_time, read_response ? "ERROR" : "OKAY", read_data));
+      fail($sformatf("fabric reset at %0d ps%s: the read taken %0.3f ns after hresetn fell ended with %s and %08h",
+                     offset_ps, both_text(), error_done - pair_fall_time, read_response ? "ERROR" : "OKAY", read_data));
     end
     ahb_transfer(1'b0, THRESHOLD_ADDRESS, 32'h0, HSIZE_WORD, after_response, after_data);
     check_response("read", THRESHOLD_ADDRESS, after_response, 1'b0);
     if (after_data !== THRESHOLD_RESET_VALUE) begin
-      fail($sformatf("fabric reset at %0d ps: THRESHOLD reads %08h after the reset", offset_ps, after_data));
+      fail($sformatf("fabric reset at %0d ps%s: THRESHOLD reads %08h after the reset", offset_ps, both_text(), after_data));
+    end
+    $display("ERROR RESET at %0d ps, %0d cycles%s: ERROR after %0d cycles ended %0.3f ns after hresetn fell; read %s %08h",
+             offset_ps, cycles, both_text(), error_cycles, error_done - pair_fall_time, read_response ? "ERROR" : "OKAY",
+             read_data);
+  endtask
+
+  // A write taken while the slave is in reset, on a bus where another slave
+  // owns the data phase (PMUD interface, Commands and wait states). The master
+  // reads from the other slave, which holds its data phase for wait_states
+  // wait states, and presents a THRESHOLD write behind it. hresetn falls
+  // offset_ps after the edge that takes the other slave's address phase and
+  // rises after cycles hclk edges; a round may add a compute reset
+  // (both_clk_cycles). The THRESHOLD address phase is taken where the other
+  // slave's data phase ends. Taken while the slave is in reset, its data phase
+  // waits and is carried out after the reset with OKAY; taken before the fall,
+  // it is open at the fall and ends with ERROR after the reset. THRESHOLD is
+  // read back.
+  localparam logic [31:0] OTHER_ADDRESS = 32'h040;
+
+  task automatic other_reset(input int offset_ps, input int cycles, input int wait_states);
+    logic response;
+    logic read_response;
+    logic [31:0] read_data;
+    logic [31:0] value;
+    logic [31:0] expected_value;
+    real other_taken;
+    real taken;
+    real done;
+    value = 32'h0000_0500 + 32'((offset_ps / 100) & 255);
+    pair_fall_time = -1.0;
+    pair_rise_time = -1.0;
+    both_fall_time = -1.0;
+    both_rise_time = -1.0;
+    pair_watch = 1'b1;
+
+    @(posedge hclk);
+    #(DRIVE_DELAY_NS);
+    ahb_address(1'b0, OTHER_ADDRESS, HSIZE_WORD);
+    ahb_hsel = 1'b0;
+    other_select = 1'b1;
+    other_wait_states = wait_states;
+    edge_wait_address(OTHER_ADDRESS);
+    other_taken = $realtime;
+    fork
+      begin
+        #(offset_ps / 1000.0);
+        hresetn = 1'b0;
+        pair_fall_time = $realtime;
+        both_compute_reset();
+        repeat (cycles) @(posedge hclk);
+        #(RELEASE_DELAY_NS);
+        hresetn = 1'b1;
+        pair_rise_time = $realtime;
+      end
+    join_none
+    #(DRIVE_DELAY_NS);
+    other_select = 1'b0;
+    other_wait_states = 0;
+    ahb_address(1'b1, THRESHOLD_ADDRESS, HSIZE_WORD);
+    ahb_hwdata = 32'h0;
+    edge_wait_address(THRESHOLD_ADDRESS);
+    taken = $realtime;
+    #(DRIVE_DELAY_NS);
+    ahb_htrans = HTRANS_IDLE;
+    ahb_hwdata = value;
+    edge_wait_data(THRESHOLD_ADDRESS, response);
+    done = $realtime;
+    both_settle();
+    pair_watch = 1'b0;
+
+    if (pair_fall_time < 0.0 || taken < other_taken + HCLK_PERIOD_NS) begin
+      fail($sformatf("other slave at %0d ps: its data phase did not hold the THRESHOLD address phase", offset_ps));
     end
-    $display("ERROR RESET at %0d ps, %0d cycles: ERROR after %0d cycles ended %0.3f ns after hresetn fell; read %s %08h",
-             offset_ps, cycles, error_cycles, error_done - pair_fall_time, read_response ? "ERROR" : "OKAY",
+    if (done > pair_fall_time && done < pair_rise_time) begin
+      fail($sformatf("other slave at %0d ps%s: THRESHOLD data phase completed %0.3f ns after hresetn fell, in the reset",
+                     offset_ps, both_text(), done - pair_fall_time));
+    end
+    if (taken < pair_fall_time) begin
+      // taken before the fall: carried out before it, or open at the fall
+      expected_value = THRESHOLD_RESET_VALUE;
+      if (done > pair_fall_time + BUS_DELAY_NS && response !== 1'b1) begin
+        fail($sformatf("other slave at %0d ps%s: THRESHOLD data phase open when hresetn fell ended with OKAY",
+                       offset_ps, both_text()));
+      end
+    end else begin
+      expected_value = value & 32'h0000_FFFF;
+      if (response !== 1'b0) begin
+        fail($sformatf("other slave at %0d ps%s: THRESHOLD address phase taken %0.3f ns after hresetn fell ended with ERROR",
+                       offset_ps, both_text(), taken - pair_fall_time));
+      end
+    end
+    ahb_transfer(1'b0, THRESHOLD_ADDRESS, 32'h0, HSIZE_WORD, read_response, read_data);
+    check_response("read", THRESHOLD_ADDRESS, read_response, 1'b0);
+    if (read_data !== expected_value) begin
+      fail($sformatf("other slave at %0d ps%s: THRESHOLD taken %0.3f ns after hresetn fell reads %08h, expected %08h",
+                     offset_ps, both_text(), taken - pair_fall_time, read_data, expected_value));
+    end
+    $display("OTHER RESET at %0d ps, %0d cycles, %0d wait states%s: THRESHOLD taken %0.3f ns after hresetn fell, %s, reads %08h",
+             offset_ps, cycles, wait_states, both_text(), taken - pair_fall_time, response ? "ERROR" : "OKAY",
              read_data);
   endtask
 
@@ -1471,6 +1646,13 @@
         OP_ERROR_RESET: begin
           error_reset(int'($signed(a)), int'(b));
         end
+        OP_BOTH_RESETS: begin
+          both_fall_ps = int'(a);
+          both_clk_cycles = int'(b);
+        end
+        OP_OTHER_RESET: begin
+          other_reset(int'($signed(a)), int'(b), int'(c));
+        end
         default: begin
           fail($sformatf("unknown operation %08h at operation %0d", code, index));
         end
@@ -1620,6 +1802,7 @@
 
     repeat (START_CYCLES) @(posedge hclk);
     #(DRIVE_DELAY_NS);
+    bus_in_reset = 1'b0;
     ahb_hsel = 1'b1;
     fork
       send_beats();
diff -ruN a/tests/cases/hreset/meta.hex b/tests/cases/hreset/meta.hex
--- a/tests/cases/hreset/meta.hex	2026-12-25 15:33:57.258882672 +0000
+++ b/tests/cases/hreset/meta.hex	2026-12-25 18:27:44.905314804 +0000
@@ -1,4 +1,4 @@
 // generated by python3 model/gen_cases.py, do not edit
 00000580
-0000016a
+000002bd
 0000001f
diff -ruN a/tests/cases/hreset/program.hex b/tests/cases/hreset/program.hex
--- a/tests/cases/hreset/program.hex	2026-12-25 15:33:57.259181342 +0000
+++ b/tests/cases/hreset/program.hex	2026-12-25 18:27:44.904731801 +0000
@@ -359,5 +359,344 @@
 00000006000000140000000000000000
 00000019000001450000000600000000
 00000006000000140000000000000000
+0000001b000004e20000000c00000009
+00000006000000140000000000000000
+0000001b00000ea60000000c00000009
+00000006000000140000000000000000
+0000001b0000186a0000000c00000009
+00000006000000140000000000000000
+0000001b0000222e0000000c00000009
+00000006000000140000000000000000
+0000001b00002bf20000000c00000009
+00000006000000140000000000000000
+0000001b000035b60000000c00000009
+00000006000000140000000000000000
+0000001b00003f7a0000000c00000009
+00000006000000140000000000000000
+0000001b0000493e0000000c00000009
+00000006000000140000000000000000
+0000001b000053020000000c00000009
+00000006000000140000000000000000
+0000001b00005cc60000000c00000009
+00000006000000140000000000000000
+0000001a000003840000000800000000
+00000018fffff6d20000000400000000
+00000006000000140000000000000000
+00000018fffff8620000000500000000
+00000006000000140000000000000000
+00000018fffff9f20000000600000000
+00000006000000140000000000000000
+00000018fffffb820000000700000000
+00000006000000140000000000000000
+00000018fffffd120000000400000000
+00000006000000140000000000000000
+00000018fffffea20000000500000000
+00000006000000140000000000000000
+00000018000000320000000600000000
+00000006000000140000000000000000
+00000018000001c20000000700000000
+00000006000000140000000000000000
+00000018000003520000000400000000
+00000006000000140000000000000000
+00000018000004e20000000500000000
+00000006000000140000000000000000
+00000018000006720000000600000000
+00000006000000140000000000000000
+00000018000008020000000700000000
+00000006000000140000000000000000
+00000018000009920000000400000000
+00000006000000140000000000000000
+00000018000000640000000400000001
+00000006000000140000000000000000
+000000180000044c0000000500000001
+00000006000000140000000000000000
+00000018000008340000000600000001
+00000006000000140000000000000000
+0000001800000c1c0000000700000001
+00000006000000140000000000000000
+00000018000010040000000400000001
+00000006000000140000000000000000
+00000018000013ec0000000500000001
+00000006000000140000000000000000
+00000018000017d40000000600000001
+00000006000000140000000000000000
+0000001800001bbc0000000700000001
+00000006000000140000000000000000
+0000001800001fa40000000400000001
+00000006000000140000000000000000
+000000180000238c0000000500000001
+00000006000000140000000000000000
+00000018000027740000000600000001
+00000006000000140000000000000000
+0000001800002b5c0000000700000001
+00000006000000140000000000000000
+0000001800002f440000000400000001
+00000006000000140000000000000000
+000000180000332c0000000500000001
+00000006000000140000000000000000
+00000018000037140000000600000001
+00000006000000140000000000000000
+0000001800003afc0000000700000001
+00000006000000140000000000000000
+0000001800003ee40000000400000001
+00000006000000140000000000000000
+00000018000042cc0000000500000001
+00000006000000140000000000000000
+00000018000046b40000000600000001
+00000006000000140000000000000000
+0000001800004a9c0000000700000001
+00000006000000140000000000000000
+00000019ffffecc30000000400000000
+00000006000000140000000000000000
+00000019ffffed590000000500000000
+00000006000000140000000000000000
+00000019ffffedef0000000600000000
+00000006000000140000000000000000
+00000019ffffee850000000700000000
+00000006000000140000000000000000
+00000019ffffef1b0000000400000000
+00000006000000140000000000000000
+00000019ffffefb10000000500000000
+00000006000000140000000000000000
+00000019fffff0470000000600000000
+00000006000000140000000000000000
+00000019fffff0dd0000000700000000
+00000006000000140000000000000000
+00000019fffff1730000000400000000
+00000006000000140000000000000000
+00000019fffff2090000000500000000
+00000006000000140000000000000000
+00000019fffff29f0000000600000000
+00000006000000140000000000000000
+00000019fffff3350000000700000000
+00000006000000140000000000000000
+00000019fffff3cb0000000400000000
+00000006000000140000000000000000
+00000019fffff4610000000500000000
+00000006000000140000000000000000
+00000019fffff4f70000000600000000
+00000006000000140000000000000000
+00000019fffff58d0000000700000000
+00000006000000140000000000000000
+00000019fffff6230000000400000000
+00000006000000140000000000000000
+00000019fffff6b90000000500000000
+00000006000000140000000000000000
+00000019fffff74f0000000600000000
+00000006000000140000000000000000
+00000019fffff7e50000000700000000
+00000006000000140000000000000000
+00000019fffff87b0000000400000000
+00000006000000140000000000000000
+00000019fffff9110000000500000000
+00000006000000140000000000000000
+00000019fffff9a70000000600000000
+00000006000000140000000000000000
+00000019fffffa3d0000000700000000
+00000006000000140000000000000000
+00000019fffffad30000000400000000
+00000006000000140000000000000000
+00000019fffffb690000000500000000
+00000006000000140000000000000000
+00000019fffffbff0000000600000000
+00000006000000140000000000000000
+00000019fffffc950000000700000000
+00000006000000140000000000000000
+00000019fffffd2b0000000400000000
+00000006000000140000000000000000
+00000019fffffdc10000000500000000
+00000006000000140000000000000000
+00000019fffffe570000000600000000
+00000006000000140000000000000000
+00000019fffffeed0000000700000000
+00000006000000140000000000000000
+00000019ffffff830000000400000000
+00000006000000140000000000000000
+00000019000000190000000500000000
+00000006000000140000000000000000
+00000019000000af0000000600000000
+00000006000000140000000000000000
+00000019000001450000000700000000
+00000006000000140000000000000000
+0000001b000004e20000000c00000009
+00000006000000140000000000000000
+0000001b00000ea60000000c00000009
+00000006000000140000000000000000
+0000001b0000186a0000000c00000009
+00000006000000140000000000000000
+0000001b0000222e0000000c00000009
+00000006000000140000000000000000
+0000001b00002bf20000000c00000009
+00000006000000140000000000000000
+0000001b000035b60000000c00000009
+00000006000000140000000000000000
+0000001b00003f7a0000000c00000009
+00000006000000140000000000000000
+0000001b0000493e0000000c00000009
+00000006000000140000000000000000
+0000001b000053020000000c00000009
+00000006000000140000000000000000
+0000001b00005cc60000000c00000009
+00000006000000140000000000000000
+0000001a000003840000005000000000
+00000018fffff6d20000000400000000
+00000006000000140000000000000000
+00000018fffff8620000000500000000
+00000006000000140000000000000000
+00000018fffff9f20000000600000000
+00000006000000140000000000000000
+00000018fffffb820000000700000000
+00000006000000140000000000000000
+00000018fffffd120000000400000000
+00000006000000140000000000000000
+00000018fffffea20000000500000000
+00000006000000140000000000000000
+00000018000000320000000600000000
+00000006000000140000000000000000
+00000018000001c20000000700000000
+00000006000000140000000000000000
+00000018000003520000000400000000
+00000006000000140000000000000000
+00000018000004e20000000500000000
+00000006000000140000000000000000
+00000018000006720000000600000000
+00000006000000140000000000000000
+00000018000008020000000700000000
+00000006000000140000000000000000
+00000018000009920000000400000000
+00000006000000140000000000000000
+00000018000000640000000400000001
+00000006000000140000000000000000
+000000180000044c0000000500000001
+00000006000000140000000000000000
+00000018000008340000000600000001
+00000006000000140000000000000000
+0000001800000c1c0000000700000001
+00000006000000140000000000000000
+00000018000010040000000400000001
+00000006000000140000000000000000
+00000018000013ec0000000500000001
+00000006000000140000000000000000
+00000018000017d40000000600000001
+00000006000000140000000000000000
+0000001800001bbc0000000700000001
+00000006000000140000000000000000
+0000001800001fa40000000400000001
+00000006000000140000000000000000
+000000180000238c0000000500000001
+00000006000000140000000000000000
+00000018000027740000000600000001
+00000006000000140000000000000000
+0000001800002b5c0000000700000001
+00000006000000140000000000000000
+0000001800002f440000000400000001
+00000006000000140000000000000000
+000000180000332c0000000500000001
+00000006000000140000000000000000
+00000018000037140000000600000001
+00000006000000140000000000000000
+0000001800003afc0000000700000001
+00000006000000140000000000000000
+0000001800003ee40000000400000001
+00000006000000140000000000000000
+00000018000042cc0000000500000001
+00000006000000140000000000000000
+00000018000046b40000000600000001
+00000006000000140000000000000000
+0000001800004a9c0000000700000001
+00000006000000140000000000000000
+00000019ffffecc30000000400000000
+00000006000000140000000000000000
+00000019ffffed590000000500000000
+00000006000000140000000000000000
+00000019ffffedef0000000600000000
+00000006000000140000000000000000
+00000019ffffee850000000700000000
+00000006000000140000000000000000
+00000019ffffef1b0000000400000000
+00000006000000140000000000000000
+00000019ffffefb10000000500000000
+00000006000000140000000000000000
+00000019fffff0470000000600000000
+00000006000000140000000000000000
+00000019fffff0dd0000000700000000
+00000006000000140000000000000000
+00000019fffff1730000000400000000
+00000006000000140000000000000000
+00000019fffff2090000000500000000
+00000006000000140000000000000000
+00000019fffff29f0000000600000000
+00000006000000140000000000000000
+00000019fffff3350000000700000000
+00000006000000140000000000000000
+00000019fffff3cb0000000400000000
+00000006000000140000000000000000
+00000019fffff4610000000500000000
+00000006000000140000000000000000
+00000019fffff4f70000000600000000
+00000006000000140000000000000000
+00000019fffff58d0000000700000000
+00000006000000140000000000000000
+00000019fffff6230000000400000000
+00000006000000140000000000000000
+00000019fffff6b90000000500000000
+00000006000000140000000000000000
+00000019fffff74f0000000600000000
+00000006000000140000000000000000
+00000019fffff7e50000000700000000
+00000006000000140000000000000000
+00000019fffff87b0000000400000000
+00000006000000140000000000000000
+00000019fffff9110000000500000000
+00000006000000140000000000000000
+00000019fffff9a70000000600000000
+00000006000000140000000000000000
+00000019fffffa3d0000000700000000
+00000006000000140000000000000000
+00000019fffffad30000000400000000
+00000006000000140000000000000000
+00000019fffffb690000000500000000
+00000006000000140000000000000000
+00000019fffffbff0000000600000000
+00000006000000140000000000000000
+00000019fffffc950000000700000000
+00000006000000140000000000000000
+00000019fffffd2b0000000400000000
+00000006000000140000000000000000
+00000019fffffdc10000000500000000
+00000006000000140000000000000000
+00000019fffffe570000000600000000
+00000006000000140000000000000000
+00000019fffffeed0000000700000000
+00000006000000140000000000000000
+00000019ffffff830000000400000000
+00000006000000140000000000000000
+00000019000000190000000500000000
+00000006000000140000000000000000
+00000019000000af0000000600000000
+00000006000000140000000000000000
+00000019000001450000000700000000
+00000006000000140000000000000000
+0000001b000004e20000000c00000009
+00000006000000140000000000000000
+0000001b00000ea60000000c00000009
+00000006000000140000000000000000
+0000001b0000186a0000000c00000009
+00000006000000140000000000000000
+0000001b0000222e0000000c00000009
+00000006000000140000000000000000
+0000001b00002bf20000000c00000009
+00000006000000140000000000000000
+0000001b000035b60000000c00000009
+00000006000000140000000000000000
+0000001b00003f7a0000000c00000009
+00000006000000140000000000000000
+0000001b0000493e0000000c00000009
+00000006000000140000000000000000
+0000001b000053020000000c00000009
+00000006000000140000000000000000
+0000001b00005cc60000000c00000009
+00000006000000140000000000000000
+0000001a000000000000000000000000
 0000000a000000000000000000000000
 00000000000000000000000000000000
