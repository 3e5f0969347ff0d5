// Scan shift testbench for a pmud netlist, judged by scripts/check_scan_shift.py
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 28;
  parameter int MAX_CYCLES = 4096;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam real OUTPUT_DELAY_NS = 1.0;

  logic                clk = 1'b0;
  logic                hclk = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   stimulus [MAX_CYCLES];
  string               stimulus_file;
  int                  cycles;

  pmud dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .bs_valid      (1'b0),
    .bs_ready      (),
    .bs_data       ('0),
    .bs_beam       ('0),
    .bs_symbol     ('0),
    .bs_prb        ('0),
    .res_valid     (),
    .res_data      (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Inputs change at the falling edge and outputs are read 1 ns later, well away from either rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "give +stimulus=FILE and +cycles=N");
    end
    if (cycles >= MAX_CYCLES) begin
      $fatal(1, "%0d cycles, at most %0d", cycles, MAX_CYCLES - 1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles);
    scan_in = stimulus[0];
    #(HALF_PERIOD_NS);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      clk = 1'b1;
      hclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      hclk = 1'b0;
      scan_in = stimulus[edge_count];
      #(OUTPUT_DELAY_NS);
      $display("SHIFT %0d %b", edge_count, scan_out);
      #(HALF_PERIOD_NS - OUTPUT_DELAY_NS);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
