diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 22:11:34.474219657 +0000
+++ b/design.json	2026-12-25 22:14:49.067865905 +0000
@@ -70,17 +70,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=context",
+      "+test=context +power_up=fabric_first",
       "+test=commit",
       "+test=noise",
-      "+test=params",
-      "+test=creset",
-      "+test=hreset",
+      "+test=params +power_up=fabric_first",
+      "+test=creset +power_up=fabric_first",
+      "+test=hreset +power_up=fabric_first",
       "+test=frame",
-      "+test=ahb",
+      "+test=ahb +power_up=fabric_first",
       "+test=walk_jobs",
       "+test=boundary",
-      "+test=status"
+      "+test=status +power_up=fabric_first"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/rtl/pmud_ahb.sv b/rtl/pmud_ahb.sv
--- a/rtl/pmud_ahb.sv	2026-12-25 22:11:34.278025627 +0000
+++ b/rtl/pmud_ahb.sv	2026-12-25 22:11:40.735384589 +0000
@@ -12,9 +12,14 @@
 // so is the ERROR response in flight. A data phase that was open when the
 // reset began ends with ERROR after the reset and has no effect. A transfer
 // whose address phase is taken while the slave is in reset (on a bus where
-// another slave drives HREADY) waits and is carried out after the reset. This
-// holds for a fabric reset alone and for one that a compute reset overlaps:
-// no reset clears the record of the data phase.
+// another slave drives HREADY) waits and is carried out after the reset.
+//
+// While both resets are on at once (cold), as at power-up, the slave cannot
+// tell a record that a master still holds from the record's power-up value,
+// so it ends whatever the record holds with ERROR, in the reset: a data phase
+// open then, or taken then, gets a whole two-cycle ERROR and has no effect,
+// and an ERROR response in flight ends with its second cycle. After two edges
+// of cold the record is empty on any bus, from the block's own resets.
 //
 // A data phase ends at the edge where the bus's HREADY (ahb_hready) is high,
 // and the slave carries it out at that edge: the register write, the command
@@ -98,8 +103,10 @@
   // The slave serves transfers only out of the fabric reset. hlive falls with
   // hresetn, two edges before hrst rises, and rises two edges before it falls.
   logic active;
+  logic cold;
 
   assign active = hlive & ~hrst;
+  assign cold = hrst & rst_seen;
 
   // data phase
   logic      data_valid;
@@ -170,37 +177,43 @@
   assign command_wanted = data_valid & active & ~data_stale & ~refused & is_command & ~param_folded;
   assign command_launch = command_wanted & ~replay_pending & hcmd_ready;
   assign stall = command_wanted & ~command_launch;
-  assign error_first = data_valid & active & (refused | data_stale);
+  assign error_first = data_valid & (cold | (active & (refused | data_stale)));
 
   // The data phase ends where the bus shows HREADY high. In function that is
   // where ahb_hreadyout is high, so complete is active & ~stall on the same
   // terms, and command_go is command_launch.
   logic command_go;
 
-  assign complete = data_valid & ahb_hready & ~data_stale & ~refused;
+  assign complete = data_valid & ahb_hready & ~cold & ~data_stale & ~refused;
   assign command_go = complete & is_command & ~param_folded & ~replay_pending;
 
   // A data phase taken while the slave was active goes stale when the slave
   // stops with it still open.
   //
   // The record of the data phase (data_valid, data_live, data_stale and
-  // error_second) has no reset, so that neither reset, alone or overlapping
-  // the other, forgets a data phase that a master still holds. At an edge where
-  // the bus shows HREADY low, a data phase is open and the record keeps it.
-  // At an edge where the bus shows HREADY high, the record takes the bus's
-  // state whatever it held: the address phase taken there, or nothing open.
-  // That edge gives the record its start value at power-up, where the masters
-  // and the interconnect are reset, drive no transfer and show HREADY high.
+  // error_second) has no reset, so that a fabric reset alone does not forget
+  // a data phase that a master still holds. At an edge where the bus shows
+  // HREADY low, a data phase is open and the record keeps it. At an edge where
+  // the bus shows HREADY high, the record takes the bus's state: the address
+  // phase taken there, or nothing open. In cold the record is emptied at every
+  // edge, after the ERROR cycle of whatever it held, whatever the bus shows,
+  // and an address phase taken in the ERROR's second cycle opens a record that
+  // the next edge of cold ends with ERROR in turn.
   always_ff @(posedge hclk) begin
-    if (active | ahb_hready) begin
+    if (cold | active | ahb_hready) begin
       error_second <= error_first;
     end
-    if (error_first) begin
+    if (cold) begin
+      data_valid <= ~data_valid & address_take;
+    end else if (error_first) begin
       data_valid <= 1'b0;
     end else if (ahb_hready) begin
       data_valid <= address_take;
     end
-    if (ahb_hready) begin
+    if (cold) begin
+      data_live <= 1'b0;
+      data_stale <= 1'b0;
+    end else if (ahb_hready) begin
       data_live <= active;
       data_stale <= 1'b0;
     end else if (~active & data_live) begin
@@ -209,8 +222,9 @@
   end
 
   // Low from the fall of hresetn until the reset has ended, so that a master
-  // that is not reset waits instead of losing the access.
-  assign ahb_hreadyout = active & ~error_first & ~stall;
+  // that is not reset waits instead of losing the access; high in cold only
+  // for the second cycle of an ERROR response.
+  assign ahb_hreadyout = (active & ~error_first & ~stall) | (cold & error_second & ~data_valid);
   assign ahb_hresp = error_first | error_second;
 
   // register writes
diff -ruN a/tb/pmud_tb.sv b/tb/pmud_tb.sv
--- a/tb/pmud_tb.sv	2026-12-25 22:11:34.283649944 +0000
+++ b/tb/pmud_tb.sv	2026-12-25 22:21:36.461620956 +0000
@@ -20,6 +20,18 @@
   localparam real RELEASE_DELAY_NS = 0.1;
   localparam real DRIVE_DELAY_NS = 0.05;
   localparam int RESET_CYCLES = 20;
+  // Power-up with the fabric reset released first: hresetn after
+  // FABRIC_FIRST_HCLK_CYCLES hclk edges (about 10 ns), rst_n after
+  // FABRIC_FIRST_CLK_CYCLES clk edges (about 34 ns). Otherwise rst_n is
+  // released after RESET_CYCLES clk edges and hresetn after RESET_CYCLES hclk
+  // edges. Each reset stays low for at least four cycles of its own clock
+  // (PMUD integration notes, Clocks and resets).
+  localparam int FABRIC_FIRST_HCLK_CYCLES = 4;
+  localparam int FABRIC_FIRST_CLK_CYCLES = 42;
+  // hclk edges after hresetn rises by which the slave has left its reset and
+  // answers an IDLE with no wait state (PMUD interface, Commands and wait
+  // states: about four cycles)
+  localparam int READY_RISE_CYCLES = 5;
   localparam int START_CYCLES = 20;
   localparam int SETTLE_CYCLES = 10;
   localparam int READY_FALL_CYCLES = 3;
@@ -103,7 +115,7 @@
   logic [RESULT_W-1:0]    res_data;
   logic                   hclk = 1'b0;
   logic                   hresetn = 1'b0;
-  logic                   ahb_hsel = 1'b0;
+  logic                   ahb_hsel = 1'b1;
   logic [12:0]            ahb_haddr = '0;
   logic [1:0]             ahb_htrans = HTRANS_IDLE;
   logic                   ahb_hwrite = 1'b0;
@@ -123,11 +135,13 @@
   // The bus's HREADY is the ready of the slave that owns the data phase:
   // this slave's ahb_hreadyout carried with a transport delay, so that a pulse
   // shorter than the delay still arrives, or that of a second slave, which
-  // holds each of its data phases for other_wait_states wait states. The
-  // master and the bus are reset at power-up only, together with both of the
-  // block's resets, and while the bus is in reset it shows HREADY high, as an
-  // AHB-Lite bus in reset does, whatever this slave drives.
-  logic bus_in_reset = 1'b1;
+  // holds each of its data phases for other_wait_states wait states. From
+  // power-up on, HREADY is this slave's own ahb_hreadyout, as on a bus with
+  // this slave alone (AHB-Lite), so the bus shows HREADY low while the slave
+  // is in reset. The master is reset at power-up only, together with both of
+  // the block's resets. It selects this slave in every cycle from power-up on
+  // and drives IDLE, with whatever it happened to have on its address and
+  // write data.
   logic other_select = 1'b0;
   logic other_owner = 1'b0;
   int other_wait_states = 0;
@@ -137,13 +151,10 @@
     ahb_hready_late <= #(BUS_DELAY_NS) ahb_hreadyout;
   end
 
-  assign ahb_hready = bus_in_reset | (other_owner ? (other_wait == 0) : ahb_hready_late);
+  assign ahb_hready = other_owner ? (other_wait == 0) : ahb_hready_late;
 
   always @(posedge hclk) begin
-    if (bus_in_reset) begin
-      other_owner <= 1'b0;
-      other_wait <= 0;
-    end else if (ahb_hready) begin
+    if (ahb_hready) begin
       other_owner <= other_select & ahb_htrans[1];
       other_wait <= other_wait_states;
     end else if (other_wait > 0) begin
@@ -183,6 +194,7 @@
 
   // case data
   string test_name = "";
+  string power_up_order = "compute_first";
   string cases_folder = "tests/cases";
   real period_ns = 0.8138;
   real hclk_phase_ns = 0.37;
@@ -363,6 +375,35 @@
     end
   end
 
+  // Power-up on the bus with this slave alone (AHB-Lite: an IDLE transfer
+  // gets a zero-wait OKAY; PMUD interface, Commands and wait states). From the
+  // rise of hresetn until the power-up reads are done, a data phase that
+  // follows an IDLE, or no transfer to this slave, must show ahb_hresp low,
+  // and once the slave has left its reset, HREADY high.
+  bit power_up_watch = 1'b0;
+  bit idle_phase = 1'b1;
+  int power_up_idle_checks = 0;
+
+  always @(posedge hclk) begin
+    if (ahb_hready === 1'b1) begin
+      idle_phase <= !(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
+    end
+  end
+
+  always @(negedge hclk) begin
+    if (power_up_watch && idle_phase && hresetn === 1'b1) begin
+      power_up_idle_checks++;
+      if (ahb_hresp !== 1'b0) begin
+        fail($sformatf("power-up: ahb_hresp %b in the data phase of an IDLE %0d hclk edges after hresetn rose",
+                       ahb_hresp, fabric_run_cycles));
+      end
+      if (fabric_run_cycles >= READY_RISE_CYCLES && ahb_hready !== 1'b1) begin
+        fail($sformatf("power-up: HREADY %b in the data phase of an IDLE %0d hclk edges after hresetn rose",
+                       ahb_hready, fabric_run_cycles));
+      end
+    end
+  end
+
   // result words
   function automatic void check_word(input logic [63:0] word, input int edge_number);
     int prb;
@@ -947,11 +988,16 @@
                      both_rise_time - pair_fall_time);
   endfunction
 
+  // In a round with both resets, the slave ends what its record holds with
+  // ERROR while both resets are on (PMUD interface, Commands and wait
+  // states), so ahb_hreadyout may be high in the reset for an ERROR's second
+  // cycle, with ahb_hresp high.
   always @(posedge hclk) begin
     if (pair_watch && hresetn === 1'b0 && pair_fall_time >= 0.0 &&
-        $realtime - pair_fall_time > RESET_EDGE_MARGIN_NS && ahb_hreadyout !== 1'b0) begin
-      fail($sformatf("ahb_hreadyout %b at the edge %0.3f ns after hresetn fell", ahb_hreadyout,
-                     $realtime - pair_fall_time));
+        $realtime - pair_fall_time > RESET_EDGE_MARGIN_NS && ahb_hreadyout !== 1'b0 &&
+        !(both_clk_cycles > 0 && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) begin
+      fail($sformatf("ahb_hreadyout %b with ahb_hresp %b at the edge %0.3f ns after hresetn fell", ahb_hreadyout,
+                     ahb_hresp, $realtime - pair_fall_time));
     end
   end
 
@@ -962,20 +1008,32 @@
     bit taken_after;
     open_at_fall = taken < pair_fall_time && done > pair_fall_time + BUS_DELAY_NS;
     taken_after = taken > pair_rise_time;
-    if (done > pair_fall_time + BUS_DELAY_NS && done < pair_rise_time) begin
-      fail($sformatf("%s: data phase completed %0.3f ns after hresetn fell, in the reset", name,
-                     done - pair_fall_time));
+    // with both resets, a data phase may end in the reset, with ERROR only
+    if (done > pair_fall_time + BUS_DELAY_NS && done < pair_rise_time &&
+        !(both_clk_cycles > 0 && response === 1'b1)) begin
+      fail($sformatf("%s: data phase completed with %s %0.3f ns after hresetn fell, in the reset", name,
+                     response ? "ERROR" : "OKAY", done - pair_fall_time));
     end
     if (open_at_fall && response !== 1'b1) begin
       fail($sformatf("%s: data phase open when hresetn fell ended with OKAY %0.3f ns after the reset rose",
                      name, done - pair_rise_time));
     end
-    if (taken_after && response !== 1'b0) begin
-      fail($sformatf("%s: taken after the reset, ended with ERROR", name));
-    end
-    if (!taken_after && taken > pair_fall_time + BUS_DELAY_NS) begin
-      fail($sformatf("%s: address phase taken %0.3f ns after hresetn fell, in the reset", name,
-                     taken - pair_fall_time));
+    // with both resets, the slave is in its reset for up to READY_RISE_CYCLES
+    // edges after hresetn rises, and a transfer taken there in the second
+    // cycle of an ERROR may end with ERROR
+    if (taken_after && response !== 1'b0 &&
+        !(both_clk_cycles > 0 && response === 1'b1 &&
+          taken < pair_rise_time + READY_RISE_CYCLES * HCLK_PERIOD_NS)) begin
+      fail($sformatf("%s: taken %0.3f ns after hresetn fell, after the reset, ended with ERROR %0.3f ns after it%s",
+                     name, taken - pair_fall_time, done - pair_fall_time, both_text()));
+    end
+    // with both resets, an address phase may be taken in the reset, in the
+    // second cycle of an ERROR that the reset ends; it then ends with ERROR
+    // or is carried out after the reset with OKAY
+    if (!taken_after && taken > pair_fall_time + BUS_DELAY_NS &&
+        !(both_clk_cycles > 0 && (response === 1'b1 || done > pair_rise_time))) begin
+      fail($sformatf("%s: address phase taken %0.3f ns after hresetn fell, in the reset, ended with %s", name,
+                     taken - pair_fall_time, response ? "ERROR" : "OKAY"));
     end
     if (response === 1'b0 && done > pair_rise_time) begin
       return data;
@@ -1022,7 +1080,9 @@
       if (response === 1'b1) begin
         error_cycles++;
       end
-      if (error_cycles > 1) begin
+      // an ERROR response whose second cycle a reset of both domains met
+      // keeps ahb_hresp high through the rest of the fabric reset
+      if (error_cycles > 1 && !(pair_watch && both_clk_cycles > 0)) begin
         fail($sformatf("ERROR response to 0x%03h not two cycles", address));
       end
       waited++;
@@ -1254,7 +1314,9 @@
     end
     void'(pair_outcome("THRESHOLD read", error_done, read_done, read_response, 32'h0, 32'h0));
     read_waited = error_done > pair_fall_time && error_done < pair_rise_time;
-    if (read_waited && (read_response !== 1'b0 || read_data !== THRESHOLD_RESET_VALUE)) begin
+    // with both resets, the read taken in the reset may end with ERROR
+    if (read_waited && !(both_clk_cycles > 0 && read_response === 1'b1) &&
+        (read_response !== 1'b0 || read_data !== THRESHOLD_RESET_VALUE)) begin
       fail($sformatf("fabric reset at %0d ps%s: the read taken %0.3f ns after hresetn fell ended with %s and %08h",
                      offset_ps, both_text(), error_done - pair_fall_time, read_response ? "ERROR" : "OKAY", read_data));
     end
@@ -1335,9 +1397,9 @@
     if (pair_fall_time < 0.0 || taken < other_taken + HCLK_PERIOD_NS) begin
       fail($sformatf("other slave at %0d ps: its data phase did not hold the THRESHOLD address phase", offset_ps));
     end
-    if (done > pair_fall_time && done < pair_rise_time) begin
-      fail($sformatf("other slave at %0d ps%s: THRESHOLD data phase completed %0.3f ns after hresetn fell, in the reset",
-                     offset_ps, both_text(), done - pair_fall_time));
+    if (done > pair_fall_time && done < pair_rise_time && !(both_clk_cycles > 0 && response === 1'b1)) begin
+      fail($sformatf("other slave at %0d ps%s: THRESHOLD data phase completed with %s %0.3f ns after hresetn fell, in the reset",
+                     offset_ps, both_text(), response ? "ERROR" : "OKAY", done - pair_fall_time));
     end
     if (taken < pair_fall_time) begin
       // taken before the fall: carried out before it, or open at the fall
@@ -1346,6 +1408,9 @@
         fail($sformatf("other slave at %0d ps%s: THRESHOLD data phase open when hresetn fell ended with OKAY",
                        offset_ps, both_text()));
       end
+    end else if (both_clk_cycles > 0 && response === 1'b1) begin
+      // taken in a reset of both domains: ended with ERROR, no effect
+      expected_value = THRESHOLD_RESET_VALUE;
     end else begin
       expected_value = value & 32'h0000_FFFF;
       if (response !== 1'b0) begin
@@ -1364,6 +1429,102 @@
              read_data);
   endtask
 
+  // Reads at power-up, from the rise of hresetn on, as by a master reset with
+  // the block (PMUD interface, Registers: each register reads its reset value
+  // until it is written; Errors and precedence: STATUS, COMMIT, WITHDRAW,
+  // STATUS_CLEAR and the UE table get ERROR while the compute side is in
+  // reset). The first read's address phase is presented at the first edge
+  // after the rise.
+  localparam logic [31:0] CARRIER_ADDRESS = 32'h004;
+  localparam logic [31:0] COMMIT_ADDRESS = 32'h010;
+  localparam logic [31:0] WITHDRAW_ADDRESS = 32'h014;
+  localparam logic [31:0] STATUS_CLEAR_ADDRESS = 32'h01C;
+  localparam logic [31:0] HOST_STATUS_ADDRESS = 32'h020;
+  localparam logic [31:0] TABLE_ADDRESS = 32'h1000;
+  localparam logic [31:0] ID_VALUE = 32'h504D5544;
+
+  task automatic power_up_read(input logic [31:0] address, input logic expected_response,
+                               input logic [31:0] expected_data);
+    logic response;
+    logic [31:0] read_data;
+    real start;
+    start = $realtime;
+    ahb_transfer(1'b0, address, 32'h0, HSIZE_WORD, response, read_data);
+    if (response !== expected_response || (response === 1'b0 && read_data !== expected_data)) begin
+      fail($sformatf("power-up: read of 0x%03h from %0.3f ns ended with %s and %08h, expected %s%s", address, start,
+                     response ? "ERROR" : "OKAY", read_data, expected_response ? "ERROR" : "OKAY",
+                     expected_response ? "" : $sformatf(" and %08h", expected_data)));
+    end
+  endtask
+
+  task automatic power_up_reads(input bit fabric_first);
+    logic response;
+    logic [31:0] read_data;
+    real rise_time;
+    real taken_time_first;
+    rise_time = $realtime;
+    power_up_watch = 1'b1;
+    // the first read: taken within READY_RISE_CYCLES edges of the rise
+    #(DRIVE_DELAY_NS);
+    ahb_address(1'b0, HOST_STATUS_ADDRESS, HSIZE_WORD);
+    ahb_wait_address(HOST_STATUS_ADDRESS);
+    taken_time_first = $realtime;
+    if (fabric_run_cycles > READY_RISE_CYCLES) begin
+      fail($sformatf("power-up: first address phase taken %0d hclk edges after hresetn rose", fabric_run_cycles));
+    end
+    #(DRIVE_DELAY_NS);
+    ahb_htrans = HTRANS_IDLE;
+    ahb_wait_data(HOST_STATUS_ADDRESS, response, read_data);
+    // compute_in_reset and compute_reset_seen with rst_n still low; neither
+    // when rst_n was released first
+    if (fabric_first && rst_n === 1'b0) begin
+      if (response !== 1'b0 || read_data !== 32'h3) begin
+        fail($sformatf("power-up: HOST_STATUS read with rst_n low ended with %s and %08h, expected OKAY and 00000003",
+                       response ? "ERROR" : "OKAY", read_data));
+      end
+    end else if (!fabric_first) begin
+      if (response !== 1'b0 || read_data !== 32'h0) begin
+        fail($sformatf("power-up: HOST_STATUS read ended with %s and %08h, expected OKAY and 00000000",
+                       response ? "ERROR" : "OKAY", read_data));
+      end
+    end
+    power_up_read(ID_ADDRESS, 1'b0, ID_VALUE);
+    power_up_read(CARRIER_ADDRESS, 1'b0, 32'h0);
+    power_up_read(THRESHOLD_ADDRESS, 1'b0, THRESHOLD_RESET_VALUE);
+    power_up_read(NOISE_FLOOR_ADDRESS, 1'b0, 32'h0);
+    if (fabric_first && rst_n === 1'b0) begin
+      power_up_read(STATUS_ADDRESS, 1'b1, 32'h0);
+    end
+    // the compute side out of its reset
+    wait (rst_n === 1'b1);
+    while (compute_run_cycles < SETTLE_CYCLES) begin
+      @(posedge clk);
+    end
+    repeat (2) @(posedge hclk);
+    power_up_read(STATUS_ADDRESS, 1'b0, 32'h0);
+    power_up_read(COMMIT_ADDRESS, 1'b0, 32'h0);
+    power_up_read(WITHDRAW_ADDRESS, 1'b0, 32'h0);
+    power_up_read(STATUS_CLEAR_ADDRESS, 1'b0, 32'h0);
+    power_up_read(TABLE_ADDRESS, 1'b0, 32'h0);
+    power_up_read(HOST_STATUS_ADDRESS, 1'b0, fabric_first ? 32'h1 : 32'h0);
+    if (fabric_first) begin
+      // software clears compute_reset_seen after the power-up
+      ahb_transfer(1'b1, HOST_STATUS_ADDRESS, 32'h1, HSIZE_WORD, response, read_data);
+      check_response("power-up: write", HOST_STATUS_ADDRESS, response, 1'b0);
+      power_up_read(HOST_STATUS_ADDRESS, 1'b0, 32'h0);
+    end
+    power_up_read(CARRIER_ADDRESS, 1'b0, 32'h0);
+    power_up_read(THRESHOLD_ADDRESS, 1'b0, THRESHOLD_RESET_VALUE);
+    power_up_read(NOISE_FLOOR_ADDRESS, 1'b0, 32'h0);
+    @(posedge hclk);
+    power_up_watch = 1'b0;
+    $display("POWER-UP %s first: hresetn rose at %0.3f ns, first address phase taken at %0.3f ns, %0d IDLE cycles judged",
+             fabric_first ? "fabric reset" : "compute reset", rise_time, taken_time_first, power_up_idle_checks);
+    if (power_up_idle_checks == 0) begin
+      fail("power-up: no IDLE data phase judged");
+    end
+  endtask
+
   // STATUS watch
   function automatic bit status_allowed_value(input logic [31:0] value, input logic [31:0] mask);
     for (int index = 0; index < status_allowed_count; index++) begin
@@ -1786,24 +1947,31 @@
     end
     case_loaded = 1'b1;
 
+    // the order of release at power-up, +power_up=compute_first (the default)
+    // or +power_up=fabric_first
+    if ($value$plusargs("power_up=%s", power_up_order) &&
+        power_up_order != "compute_first" && power_up_order != "fabric_first") begin
+      fail({"+power_up= takes compute_first or fabric_first, not ", power_up_order});
+      finish_run();
+    end
+    ahb_haddr = 13'($urandom);
+    ahb_hwdata = $urandom;
     fork
       begin
-        repeat (RESET_CYCLES) @(posedge clk);
+        repeat (power_up_order == "fabric_first" ? FABRIC_FIRST_CLK_CYCLES : RESET_CYCLES) @(posedge clk);
         #(RELEASE_DELAY_NS);
         rst_n = 1'b1;
       end
-      begin
-        repeat (RESET_CYCLES) @(posedge hclk);
-        #(RELEASE_DELAY_NS);
-        hresetn = 1'b1;
-      end
-    join
+    join_none
+    repeat (power_up_order == "fabric_first" ? FABRIC_FIRST_HCLK_CYCLES : RESET_CYCLES) @(posedge hclk);
+    #(RELEASE_DELAY_NS);
+    hresetn = 1'b1;
+    // returns with both resets released
+    power_up_reads(power_up_order == "fabric_first");
     outputs_judged = 1'b1;
 
     repeat (START_CYCLES) @(posedge hclk);
     #(DRIVE_DELAY_NS);
-    bus_in_reset = 1'b0;
-    ahb_hsel = 1'b1;
     fork
       send_beats();
     join_none
