// Reset testbench for a pmud netlist from an unknown state, with every input idle
`timescale 1ns / 1ps

module reset_x_tb;

  parameter real CLK_PERIOD_NS = 0.8138;
  parameter real HCLK_PERIOD_NS = 2.5;
  parameter int RESET_HCLK_CYCLES = 16;
  parameter int RUN_HCLK_CYCLES = 300;
  parameter int SETTLE_CYCLES = 20;

  function automatic string plusarg(string name, string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // variant
  string       bus = plusarg("bus", "tied");
  string       power_up = plusarg("power_up", "compute_first");
  bit          own_bus = bus == "own";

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
  logic        ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        hready_late = 1'b0;
  logic        released = 1'b0;
  int          clk_checks = 0;
  int          hclk_checks = 0;
  int          unknown_count = 0;
  int          response_count = 0;

  // bus of this slave alone, idle
  assign ahb_hsel = own_bus;
  assign ahb_haddr = own_bus ? 13'h0A5C : '0;
  assign ahb_hwdata = own_bus ? 32'h0752B458 : '0;
  assign ahb_hready = own_bus ? hready_late : 1'b1;

  // The bus returns HREADYOUT as HREADY 0.6 ns late, with every change kept, as its multiplexer would.
  always @(ahb_hreadyout) hready_late <= #0.6 ahb_hreadyout;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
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
        if (own_bus && (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)) begin
          response_count++;
          if (response_count <= 10) begin
            $error("hclk cycle %0d after release: IDLE answered with ahb_hreadyout %b ahb_hresp %b",
                   hclk_after_release, ahb_hreadyout, ahb_hresp);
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
    int      rst_n_edges;
    int      hresetn_edges;
    realtime rst_n_rise;
    realtime hresetn_rise;

    if (!(bus inside {"tied", "own"}) || !(power_up inside {"compute_first", "fabric_first"})) begin
      $error("RESET-X FAIL: unknown variant +bus=%s +power_up=%s", bus, power_up);
      $finish;
    end

    if (own_bus) begin
      $display("RESET-X variant: own bus, %s", power_up);
      rst_n_edges = power_up == "compute_first" ? 12 : 42;
      hresetn_edges = power_up == "compute_first" ? 14 : 4;
      fork
        begin
          repeat (rst_n_edges) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
          rst_n_rise = $realtime;
        end
        begin
          repeat (hresetn_edges) @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
          hresetn_rise = $realtime;
        end
      join
      $display("RESET-X rst_n rose at %0.3f ns, hresetn at %0.3f ns", rst_n_rise, hresetn_rise);
    end else begin
      $display("RESET-X variant: tied bus");
      #(RESET_HCLK_CYCLES * HCLK_PERIOD_NS + 0.3);
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
    released = 1'b1;

    #(RUN_HCLK_CYCLES * HCLK_PERIOD_NS);
    if (own_bus) begin
      $display("RESET-X %0d clk and %0d hclk cycles checked, %0d with an unknown output, %0d not a ready OKAY",
               clk_checks, hclk_checks, unknown_count, response_count);
    end else begin
      $display("RESET-X %0d clk and %0d hclk cycles checked, %0d with an unknown output", clk_checks, hclk_checks,
               unknown_count);
    end
    if (unknown_count == 0 && response_count == 0 && clk_checks > 0 && hclk_checks > 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("RESET-X FAIL");
    end
    $finish;
  end

endmodule
