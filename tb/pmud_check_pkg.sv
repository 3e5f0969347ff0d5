// State shared by the bench and the assertions bound into the design
package pmud_check_pkg;

  // failures, read by the bench verdict
  int failures = 0;

  // edge of each context set's first energy, from the combiner
  longint first_energy_edge [2] = '{-1, -1};

  // smallest edge count from a record's landing to its PRB's first energy
  int record_margin_min = -1;
  int record_prbs = 0;

  // the bench sets this once the compute reset has acted
  bit armed = 1'b0;

  // buffer macro writes in the current edge
  realtime buffer_write_time = -1.0;

  // clock gates that have not been seen closed yet
  int gates_never_closed = 0;

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  // record margin for the log, and the failures for the bench verdict
  function automatic int summary();
    if (record_prbs > 0) begin
      $display("record margin %0d cycles (%0d PRBs)", record_margin_min, record_prbs);
    end
    if (gates_never_closed > 0) begin
      fail($sformatf("%0d clock gates never closed", gates_never_closed));
    end
    return failures;
  endfunction

endpackage
