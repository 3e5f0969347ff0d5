// Reset testbench for a pmud netlist from an unknown state, with every input idle
`timescale 1ns / 1ps

module reset_x_tb;

  parameter real CLK_PERIOD_NS = 0.8138;
  parameter real HCLK_PERIOD_NS = 2.5;
  parameter int RESET_HCLK_CYCLES = 16;
  parameter int RUN_HCLK_CYCLES = 300;
  parameter int SETTLE_CYCLES = 20;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        bs_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [27:0] scan_out;
  logic        released = 1'b0;
  int          clk_checks = 0;
  int          hclk_checks = 0;
  int          unknown_count = 0;

  pmud dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bs_valid      (1'b0),
    .bs_ready      (bs_ready),
    .bs_data       ('0),
    .bs_beam       ('0),
    .bs_symbol     ('0),
    .bs_prb        ('0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // compute outputs, read just before each rising edge
  int clk_after_release = 0;
  always @(negedge clk) begin
    if (released) begin
      clk_after_release++;
      if (clk_after_release > SETTLE_CYCLES) begin
        clk_checks++;
        if ($isunknown({bs_ready, res_valid, res_data})) begin
          unknown_count++;
          if (unknown_count <= 10) begin
            $error("clk cycle %0d after release: bs_ready %b res_valid %b res_data %h", clk_after_release,
                   bs_ready, res_valid, res_data);
          end
        end
      end
    end
  end

  // fabric outputs
  int hclk_after_release = 0;
  always @(negedge hclk) begin
    if (released) begin
      hclk_after_release++;
      if (hclk_after_release > SETTLE_CYCLES) begin
        hclk_checks++;
        if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
          unknown_count++;
          if (unknown_count <= 10) begin
            $error("hclk cycle %0d after release: ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h",
                   hclk_after_release, ahb_hreadyout, ahb_hresp, ahb_hrdata);
          end
        end
      end
    end
  end

  // Outputs known before the first clock edge mean the run did not start from X.
  initial begin
    #(CLK_PERIOD_NS / 4);
    if (!$isunknown({bs_ready, res_valid, res_data, ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      $error("RESET-X FAIL: outputs known before any clock edge, so the run did not start from X");
    end
  end

  // Both resets rise between clock edges, as an asynchronous release would.
  initial begin
    #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS + 0.3);
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    #(RUN_HCLK_CYCLES * HCLK_PERIOD_NS);
    $display("RESET-X %0d clk and %0d hclk cycles checked, %0d with an unknown output", clk_checks, hclk_checks,
             unknown_count);
    if (unknown_count == 0 && clk_checks > 0 && hclk_checks > 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("RESET-X FAIL");
    end
    $finish;
  end

endmodule
