// The bench of tb/ with a watch on the context's walk jobs, for the walk_queue case
module walk_queue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRB_NUMBERS = 512;
  localparam logic [12:0] STATUS_ADDRESS = 13'h018;

  pmud_tb bench ();

  // starts and walk jobs
  int starts = 0;
  int jobs_queued = 0;
  int starts_dropped = 0;
  int deepest = 0;
  bit queued [PRB_NUMBERS];
  bit dropped [PRB_NUMBERS];
  int dropped_depth [PRB_NUMBERS];
  bit damaged [PRB_NUMBERS];
  bit completed [PRB_NUMBERS];
  int current_prb = -1;
  string start_order = "";

  // words at the ports
  int ues_expected [PRB_NUMBERS];
  int error_words [PRB_NUMBERS];
  bit status_pending = 1'b0;
  bit status_seen = 1'b0;
  logic [31:0] status_value = '0;

  initial begin
    for (int prb = 0; prb < PRB_NUMBERS; prb++) begin
      queued[prb] = 1'b0;
      dropped[prb] = 1'b0;
      dropped_depth[prb] = 0;
      damaged[prb] = 1'b0;
      completed[prb] = 1'b0;
      ues_expected[prb] = 0;
      error_words[prb] = 0;
    end

    // UEs of each PRB that the case expects error words for, from the plain
    // words and alternative 0, which has them all
    wait (bench.case_loaded);
    for (int index = 0; index < bench.word_count; index++) begin
      if (bench.expected[index][41] === 1'b1 && bench.expected[index][71:64] <= 8'd1) begin
        ues_expected[int'(bench.expected[index][50:42])]++;
      end
    end
  end

  // The context takes a job at prb_start unless all its jobs are busy. In that
  // cycle prb_number already holds the new PRB, and prb_damaged belongs to the
  // PRB before it. From release 2.1 on, a PRB whose start is dropped is closed at
  // once without a prb_damaged pulse, so the target is a dropped PRB that never
  // completed.
  always @(negedge bench.clk) begin
    if (bench.rst_n === 1'b1) begin
      if (int'(bench.dut.u_context.job_count) > deepest) begin
        deepest = int'(bench.dut.u_context.job_count);
      end
      if (bench.dut.u_context.prb_damaged === 1'b1 && current_prb >= 0) begin
        damaged[current_prb] = 1'b1;
      end
      if (bench.dut.u_context.prb_done === 1'b1 && current_prb >= 0) begin
        completed[current_prb] = 1'b1;
      end
      if (bench.dut.u_context.prb_start === 1'b1) begin
        int prb;
        prb = int'(bench.dut.u_context.prb_number);
        starts++;
        current_prb = prb;
        if (bench.dut.u_context.job_push === 1'b1) begin
          jobs_queued++;
          queued[prb] = 1'b1;
          start_order = {start_order, $sformatf(" %0d", prb)};
        end else begin
          starts_dropped++;
          dropped[prb] = 1'b1;
          dropped_depth[prb] = int'(bench.dut.u_context.job_count);
          start_order = {start_order, $sformatf(" %0d(dropped)", prb)};
        end
      end
      if (bench.res_valid === 1'b1 && bench.res_data[41] === 1'b1) begin
        error_words[int'(bench.res_data[50:42])]++;
      end
    end
  end

  // STATUS as the bench reads it, from the same mid-cycle samples
  always @(posedge bench.hclk) begin
    if (status_pending && bench.hready_sample === 1'b1) begin
      status_pending = 1'b0;
      if (bench.hresp_sample === 1'b0) begin
        status_value = bench.hrdata_sample;
        status_seen = 1'b1;
      end
    end
    if (bench.hready_sample === 1'b1 && bench.ahb_hsel === 1'b1 && bench.ahb_htrans[1] === 1'b1 &&
        bench.ahb_hwrite === 1'b0 && bench.ahb_haddr === STATUS_ADDRESS) begin
      status_pending = 1'b1;
    end
  end

  // outcome
  final begin
    int targets;
    int missing;
    string outcome;

    $display("WALK-QUEUE starts %0d, walk jobs queued %0d, starts dropped %0d, deepest queue %0d of %0d",
             starts, jobs_queued, starts_dropped, deepest, bench.dut.u_context.JOBS);
    $display("WALK-QUEUE PRB starts in order:%s", start_order);
    targets = 0;
    missing = 0;
    for (int prb = 0; prb < PRB_NUMBERS; prb++) begin
      if (ues_expected[prb] > 0 || error_words[prb] > 0) begin
        $display("WALK-QUEUE PRB %0d: %s, start %s, %0d UEs, %0d error words", prb,
                 damaged[prb] ? "damaged" : (completed[prb] ? "complete" : "never complete"),
                 dropped[prb] ? $sformatf("dropped with %0d of %0d walk jobs busy", dropped_depth[prb],
                                          bench.dut.u_context.JOBS)
                              : (queued[prb] ? "queued" : "never seen"),
                 ues_expected[prb], error_words[prb]);
        if (dropped[prb] && !completed[prb] && ues_expected[prb] > 0) begin
          targets++;
          if (error_words[prb] < ues_expected[prb]) begin
            missing += ues_expected[prb] - error_words[prb];
          end
        end
      end
    end
    if (status_seen) begin
      $display("WALK-QUEUE STATUS %08h, error_overflow %0d", status_value, status_value[17]);
    end else begin
      $display("WALK-QUEUE STATUS never read");
    end

    if (targets == 0) begin
      outcome = "NOT-REACHED";
      $display("WALK-QUEUE no PRB with UEs that never completed had its start dropped, %s",
               "so the case never reached its condition");
    end else if (!status_seen) begin
      outcome = "NO-STATUS";
    end else if (missing == 0) begin
      outcome = "WORDS";
    end else if (status_value[17] === 1'b1) begin
      outcome = "OVERFLOW";
    end else begin
      outcome = "FAULT";
    end
    $display("WALK-QUEUE OUTCOME %s", outcome);
  end

endmodule
