// Self-checking testbench of pmud, driven by the case files of tests/cases
module pmud_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmud_pkg::*;

  // case sizes
  localparam int MAX_BEATS = 40000;
  localparam int MAX_OPERATIONS = 4096;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_STATUS_VALUES = 64;
  localparam int PRB_NUMBERS = 512;

  // bench timing
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RELEASE_DELAY_NS = 0.1;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam int RESET_CYCLES = 20;
  localparam int START_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int READY_FALL_CYCLES = 3;
  localparam int AHB_TIMEOUT_CYCLES = 10000;
  localparam int DRAIN_DEFAULT_CYCLES = 400;
  localparam int WATCHDOG_BASE_CYCLES = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int STATUS_WATCH_READS = 4000;

  // performance bounds
  localparam int BEATS_PER_PRB = 128;
  localparam int READ_CYCLES = BEATS_PER_PRB / LANES;
  // edges from taking a beat to writing it into the buffer (PMUD specification, Schedule and latency)
  localparam int WRITE_CYCLES = 4;
  localparam int MAX_LATENCY_CYCLES = 20;
  localparam int MAX_PRB_CYCLES = 128;

  // operations
  localparam logic [31:0] OP_END = 32'h00;
  localparam logic [31:0] OP_WRITE = 32'h01;
  localparam logic [31:0] OP_READ = 32'h02;
  localparam logic [31:0] OP_READERR = 32'h03;
  localparam logic [31:0] OP_WAITBEATS = 32'h04;
  localparam logic [31:0] OP_WAITCLK = 32'h05;
  localparam logic [31:0] OP_WAITHCLK = 32'h06;
  localparam logic [31:0] OP_CRESET = 32'h07;
  localparam logic [31:0] OP_HRESET = 32'h08;
  localparam logic [31:0] OP_WRITESZ = 32'h09;
  localparam logic [31:0] OP_DRAIN = 32'h0A;
  localparam logic [31:0] OP_POLL = 32'h0B;
  localparam logic [31:0] OP_RELEASE = 32'h0C;
  localparam logic [31:0] OP_AHBBACK = 32'h0D;
  localparam logic [31:0] OP_STATUS_ALLOW = 32'h0E;
  localparam logic [31:0] OP_STATUS_FROM = 32'h0F;
  localparam logic [31:0] OP_STATUS_WATCH = 32'h10;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [3:0] HPROT_DATA = 4'h3;
  localparam logic [31:0] STATUS_ADDRESS = 32'h018;

  // ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   bs_valid = 1'b0;
  logic                   bs_ready;
  logic [383:0]           bs_data = '0;
  logic [5:0]             bs_beam = '0;
  logic [3:0]             bs_symbol = '0;
  logic [8:0]             bs_prb = '0;
  logic                   res_valid;
  logic [63:0]            res_data_last;
  logic [RESULT_W-1:0]    res_data;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [12:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = HTRANS_IDLE;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = HSIZE_WORD;
  logic [2:0]             ahb_hburst = HBURST_SINGLE;
  logic [3:0]             ahb_hprot = HPROT_DATA;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pmud dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bs_valid      (bs_valid),
    .bs_ready      (bs_ready),
    .bs_data       (bs_data),
    .bs_beam       (bs_beam),
    .bs_symbol     (bs_symbol),
    .bs_prb        (bs_prb),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case data
  string test_name = "";
  string cases_folder = "tests/cases";
  real period_ns = 0.8138;
  real hclk_phase_ns = 0.37;
  logic [31:0] meta [0:2];
  logic [431:0] beats [0:MAX_BEATS-1];
  logic [127:0] operations [0:MAX_OPERATIONS-1];
  logic [63:0] expected [0:MAX_WORDS-1];
  int beat_count = 0;
  int operation_count = 0;
  int word_count = 0;
  bit case_loaded = 1'b0;

  // expected words split by kind
  int ordered_index [0:MAX_WORDS-1];
  int ordered_count = 0;
  int ordered_next = 0;
  int error_index [0:MAX_WORDS-1];
  bit error_matched [0:MAX_WORDS-1];
  int error_count = 0;
  int errors_seen = 0;

  // run state
  int clk_edges = 0;
  int hclk_edges = 0;
  int compute_run_cycles = 0;
  int compute_reset_cycles = 0;
  int fabric_run_cycles = 0;
  bit outputs_judged = 1'b0;
  bit finished = 1'b0;
  int failures = 0;
  int words_checked = 0;
  int operations_done = 0;

  // outputs sampled mid-cycle
  logic ready_sample = 1'b0;
  logic hready_sample = 1'b0;
  logic hresp_sample = 1'b0;
  logic [31:0] hrdata_sample = '0;

  // beat stream
  int beats_taken = 0;
  int releases = 0;
  int releases_used = 0;
  int taken_edge [0:MAX_BEATS-1];
  real taken_time [0:MAX_BEATS-1];
  int prb_position = 0;
  int previous_prb = -1;
  int last_beat_edge [0:PRB_NUMBERS-1];
  int latency_measured_edge [0:PRB_NUMBERS-1];

  // STATUS watch
  logic [31:0] status_allowed [0:MAX_STATUS_VALUES-1];
  int status_allowed_count = 0;
  int status_reference_beat = -1;
  int status_watches = 0;

  // figures
  int latency_max = -1;
  int latency_prbs = 0;

  // failure report
  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  // clocks
  // The edge counters step just before the edge, so every process woken by
  // the edge reads that edge's number.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_edges = clk_edges + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    #(hclk_phase_ns);
    forever begin
      hclk_edges = hclk_edges + 1;
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // time since each reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_run_cycles <= 0;
    end else begin
      compute_run_cycles <= compute_run_cycles + 1;
    end
  end

  always @(posedge clk) begin
    compute_reset_cycles <= (rst_n === 1'b0) ? compute_reset_cycles + 1 : 0;
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_run_cycles <= 0;
    end else begin
      fabric_run_cycles <= fabric_run_cycles + 1;
    end
  end

  // clk-domain monitor
  always @(negedge clk) begin
    ready_sample = bs_ready;

    if (rst_n === 1'b1 && compute_run_cycles >= SETTLE_CYCLES) begin
      assert (!$isunknown(bs_ready)) else fail("bs_ready unknown after reset");
      assert (!$isunknown(res_valid)) else fail("res_valid unknown after reset");
      assert (!$isunknown(res_data)) else fail("res_data unknown after reset");
      if (bs_ready !== 1'b1) begin
        fail($sformatf("bs_ready low outside a reset at edge %0d", clk_edges));
      end
    end

    // a reset still low after three edges must hold bs_ready low
    if (rst_n === 1'b0 &&
        compute_reset_cycles >= (outputs_judged ? READY_FALL_CYCLES : SETTLE_CYCLES)) begin
      if (bs_ready !== 1'b0) begin
        fail($sformatf("bs_ready not low %0d cycles into a compute reset", compute_reset_cycles));
      end
    end

    if (outputs_judged && res_valid === 1'b1) begin
      check_word(res_data, clk_edges);
    end

    // res_data holds the last word while res_valid is low
    if (outputs_judged && rst_n === 1'b1 && compute_run_cycles >= SETTLE_CYCLES &&
        res_valid === 1'b0 && res_data !== res_data_last) begin
      fail($sformatf("res_data changed to %016h with res_valid low at edge %0d", res_data, clk_edges));
    end
    res_data_last = res_data;
  end

  // hclk-domain monitor
  always @(negedge hclk) begin
    hready_sample = ahb_hreadyout;
    hresp_sample = ahb_hresp;
    hrdata_sample = ahb_hrdata;
    if (hresetn === 1'b1 && fabric_run_cycles >= SETTLE_CYCLES) begin
      assert (!$isunknown(ahb_hreadyout)) else fail("ahb_hreadyout unknown after reset");
      assert (!$isunknown(ahb_hresp)) else fail("ahb_hresp unknown after reset");
    end
  end

  // result words
  function automatic void check_word(input logic [63:0] word, input int edge_number);
    int prb;
    int found;
    words_checked++;
    if (word[41] === 1'b0) begin
      if (ordered_next >= ordered_count) begin
        fail($sformatf("unexpected result word %016h at edge %0d", word, edge_number));
      end else begin
        if (word !== expected[ordered_index[ordered_next]]) begin
          fail($sformatf("result word %0d is %016h at edge %0d, expected %016h (expect entry %0d)",
                         ordered_next, word, edge_number,
                         expected[ordered_index[ordered_next]], ordered_index[ordered_next]));
        end
        ordered_next++;
      end

      // first word of this PRB since its last beat
      prb = $isunknown(word[50:42]) ? 0 : int'(word[50:42]);
      if (last_beat_edge[prb] > 0 && latency_measured_edge[prb] != last_beat_edge[prb]) begin
        int latency;
        latency = edge_number - (last_beat_edge[prb] + WRITE_CYCLES + READ_CYCLES);
        latency_measured_edge[prb] = last_beat_edge[prb];
        latency_prbs++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end else if (word[41] === 1'b1) begin
      found = -1;
      for (int index = 0; index < error_count; index++) begin
        if (found < 0 && !error_matched[index] && expected[error_index[index]] === word) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected error word %016h at edge %0d", word, edge_number));
      end else begin
        error_matched[found] = 1'b1;
        errors_seen++;
      end
    end else begin
      fail($sformatf("result word %016h with unknown error bit at edge %0d", word, edge_number));
    end
  endfunction

  // case loading
  function automatic bit load_case();
    string directory;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return 1'b0;
    end
    void'($value$plusargs("cases=%s", cases_folder));
    directory = {cases_folder, "/", test_name, "/"};

    meta[0] = '1;
    meta[1] = '1;
    meta[2] = '1;
    $readmemh({directory, "meta.hex"}, meta);
    if (meta[0] === '1 || meta[1] === '1 || meta[2] === '1 || $isunknown(meta[0]) ||
        $isunknown(meta[1]) || $isunknown(meta[2])) begin
      fail({"cannot read ", directory, "meta.hex"});
      return 1'b0;
    end
    beat_count = int'(meta[0]);
    operation_count = int'(meta[1]);
    word_count = int'(meta[2]);
    if (beat_count > MAX_BEATS || operation_count > MAX_OPERATIONS || word_count > MAX_WORDS ||
        operation_count == 0) begin
      fail($sformatf("case sizes %0d beats, %0d operations, %0d words out of range",
                     beat_count, operation_count, word_count));
      return 1'b0;
    end

    // a short or missing file leaves the last line's marker
    if (beat_count > 0) begin
      beats[beat_count - 1] = '1;
      $readmemh({directory, "beats.hex"}, beats, 0, beat_count - 1);
      if (beats[beat_count - 1] === '1 || $isunknown(beats[beat_count - 1])) begin
        fail({"cannot read ", directory, "beats.hex"});
        return 1'b0;
      end
    end
    operations[operation_count - 1] = '1;
    $readmemh({directory, "program.hex"}, operations, 0, operation_count - 1);
    if (operations[operation_count - 1] === '1 || $isunknown(operations[operation_count - 1])) begin
      fail({"cannot read ", directory, "program.hex"});
      return 1'b0;
    end
    if (word_count > 0) begin
      expected[word_count - 1] = '1;
      $readmemh({directory, "expect.hex"}, expected, 0, word_count - 1);
      if (expected[word_count - 1] === '1 || $isunknown(expected[word_count - 1])) begin
        fail({"cannot read ", directory, "expect.hex"});
        return 1'b0;
      end
    end

    for (int index = 0; index < word_count; index++) begin
      if (expected[index][41]) begin
        error_index[error_count] = index;
        error_matched[error_count] = 1'b0;
        error_count++;
      end else begin
        ordered_index[ordered_count] = index;
        ordered_count++;
      end
    end
    for (int prb = 0; prb < PRB_NUMBERS; prb++) begin
      last_beat_edge[prb] = 0;
      latency_measured_edge[prb] = 0;
    end
    return 1'b1;
  endfunction

  // beat bookkeeping at the edge that takes it
  function automatic void note_taken(input int index, input int edge_number);
    int prb;
    prb = int'(beats[index][404:396]);
    taken_edge[index] = edge_number;
    taken_time[index] = $realtime;
    if (beats[index][389:384] == 6'd0 && prb != previous_prb) begin
      prb_position = 0;
    end else begin
      prb_position++;
    end
    previous_prb = prb;
    if (prb_position == BEATS_PER_PRB - 1 && beats[index][389:384] == 6'd63) begin
      last_beat_edge[prb] = edge_number;
    end
    beats_taken++;
  endfunction

  // beat sender
  task automatic send_beats();
    @(posedge clk);
    for (int index = 0; index < beat_count; index++) begin
      if (beats[index][423:408] != 16'd0 || beats[index][424]) begin
        #(DRIVE_DELAY_NS);
        bs_valid = 1'b0;
      end
      repeat (int'(beats[index][423:408])) @(posedge clk);
      if (beats[index][424]) begin
        while (releases <= releases_used) begin
          @(posedge clk);
        end
        releases_used++;
      end
      #(DRIVE_DELAY_NS);
      bs_valid = 1'b1;
      bs_data = beats[index][383:0];
      bs_beam = beats[index][389:384];
      bs_symbol = beats[index][395:392];
      bs_prb = beats[index][404:396];
      do begin
        @(posedge clk);
      end while (ready_sample !== 1'b1);
      note_taken(index, clk_edges);
    end
    #(DRIVE_DELAY_NS);
    bs_valid = 1'b0;
  endtask

  // AHB-Lite master
  // Every input changes DRIVE_DELAY_NS after the edge, with blocking
  // assignments. Verilator lets the design's flops see a nonblocking
  // assignment that a bench thread makes at the same edge.
  task automatic ahb_address(input logic write, input logic [31:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address[12:0];
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = HBURST_SINGLE;
    ahb_hprot = HPROT_DATA;
  endtask

  task automatic ahb_wait_address(input logic [31:0] address);
    int waited;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT_CYCLES) begin
        fail($sformatf("address phase of 0x%03h never taken", address));
        finish_run();
      end
    end while (hready_sample !== 1'b1);
  endtask

  // ends at the edge that completes the data phase
  task automatic ahb_wait_data(input logic [31:0] address, output logic response, output logic [31:0] data);
    int waited;
    int error_cycles;
    waited = 0;
    error_cycles = 0;
    @(posedge hclk);
    while (hready_sample !== 1'b1) begin
      if (hresp_sample === 1'b1) begin
        error_cycles++;
      end
      if (error_cycles > 1 || (error_cycles == 1 && hresp_sample !== 1'b1)) begin
        fail($sformatf("ERROR response to 0x%03h not two cycles", address));
      end
      waited++;
      if (waited > AHB_TIMEOUT_CYCLES) begin
        fail($sformatf("data phase of 0x%03h never completed", address));
        finish_run();
      end
      @(posedge hclk);
    end
    response = hresp_sample;
    data = hrdata_sample;
    if ($isunknown(response)) begin
      fail($sformatf("unknown response to 0x%03h", address));
    end else if (response && error_cycles == 0) begin
      fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
    end else if (!response && error_cycles != 0) begin
      fail($sformatf("ERROR response to 0x%03h ended as OKAY", address));
    end
  endtask

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic response, output logic [31:0] read_data);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_address(write, address, size);
    ahb_hwdata = ~data;
    ahb_wait_address(address);
    #(DRIVE_DELAY_NS);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = data;
    ahb_wait_data(address, response, read_data);
  endtask

  // write then read with no idle between the address phases
  task automatic ahb_back_to_back(input logic [31:0] write_address, input logic [31:0] data,
                                  input logic [31:0] read_address);
    logic write_response;
    logic read_response;
    logic [31:0] read_data;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_address(1'b1, write_address, HSIZE_WORD);
    ahb_hwdata = ~data;
    ahb_wait_address(write_address);
    #(DRIVE_DELAY_NS);
    ahb_address(1'b0, read_address, HSIZE_WORD);
    ahb_hwdata = data;
    ahb_wait_data(write_address, write_response, read_data);
    #(DRIVE_DELAY_NS);
    ahb_htrans = HTRANS_IDLE;
    ahb_wait_data(read_address, read_response, read_data);
    if (write_response !== 1'b0 || read_response !== 1'b0) begin
      fail($sformatf("back-to-back write 0x%03h, read 0x%03h: responses %b, %b",
                     write_address, read_address, write_response, read_response));
    end
  endtask

  task automatic check_response(input string kind, input logic [31:0] address, input logic response,
                                input logic expected_response);
    if (response !== expected_response) begin
      fail($sformatf("%s 0x%03h: response %b, expected %b (1 is ERROR)", kind, address,
                     response, expected_response));
    end
  endtask

  // STATUS watch
  function automatic bit status_allowed_value(input logic [31:0] value, input logic [31:0] mask);
    for (int index = 0; index < status_allowed_count; index++) begin
      if (((value ^ status_allowed[index]) & mask) === 32'h0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit status_final_due(input real address_time, input real start_time, input int beat_bound,
                                          input int command_bound);
    if (status_reference_beat >= 0) begin
      if (beats_taken <= status_reference_beat) begin
        return 1'b0;
      end
      if (address_time < taken_time[status_reference_beat] + beat_bound * HCLK_PERIOD_NS) begin
        return 1'b0;
      end
    end
    return address_time >= start_time + command_bound * HCLK_PERIOD_NS;
  endfunction

  // Reads STATUS with an address phase in every hclk cycle. Every value read
  // must be one of the allowed values, and every read whose address phase comes
  // both bounds after the reference beat was taken and after the watch started
  // must show the final value.
  task automatic status_watch(input logic [31:0] final_value, input logic [31:0] mask,
                              input logic [31:0] limits);
    real start_time;
    real address_time;
    real read_time;
    real settled_time;
    real reference_time;
    int beat_bound;
    int command_bound;
    int reads_wanted;
    int reads_due;
    int reads;
    logic response;
    logic [31:0] read_data;
    bit last;
    string reference_text;
    string settled_text;

    beat_bound = int'(limits[7:0]);
    command_bound = int'(limits[15:8]);
    reads_wanted = int'(limits[31:16]);
    status_watches++;
    start_time = $realtime;
    settled_time = -1.0;
    reads = 0;
    reads_due = 0;
    last = 1'b0;

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_address(1'b0, STATUS_ADDRESS, HSIZE_WORD);
    ahb_wait_address(STATUS_ADDRESS);
    address_time = $realtime;
    while (!last) begin
      read_time = address_time;
      last = reads_due >= reads_wanted || reads >= STATUS_WATCH_READS;
      if (last) begin
        #(DRIVE_DELAY_NS);
        ahb_htrans = HTRANS_IDLE;
      end

      // the next address phase is taken at the edge that ends this data phase
      ahb_wait_data(STATUS_ADDRESS, response, read_data);
      address_time = $realtime;
      reads++;

      if (response !== 1'b0) begin
        fail($sformatf("STATUS watch %0d: read at %0.3f ns got ERROR", status_watches, read_time));
      end else begin
        if (!status_allowed_value(read_data, mask)) begin
          fail($sformatf("STATUS watch %0d: read at %0.3f ns gave %08h, which the compute side never held",
                         status_watches, read_time, read_data));
        end
        if (status_final_due(read_time, start_time, beat_bound, command_bound)) begin
          reads_due++;
          if (((read_data ^ final_value) & mask) !== 32'h0) begin
            fail($sformatf("STATUS watch %0d: read at %0.3f ns gave %08h, expected the final %08h by then",
                           status_watches, read_time, read_data, final_value));
          end
        end
        if (((read_data ^ final_value) & mask) !== 32'h0) begin
          settled_time = -1.0;
        end else if (settled_time < 0.0) begin
          settled_time = read_time;
        end
      end
    end

    if (status_reference_beat >= 0 && beats_taken > status_reference_beat) begin
      reference_time = taken_time[status_reference_beat];
      reference_text = $sformatf("beat %0d", status_reference_beat);
    end else begin
      reference_time = start_time;
      reference_text = "the watch's start";
    end
    if (reads_due < reads_wanted) begin
      fail($sformatf("STATUS watch %0d: %0d reads after the bounds, %0d wanted (%0d beats taken)",
                     status_watches, reads_due, reads_wanted, beats_taken));
    end
    if (settled_time < 0.0) begin
      settled_text = "never read";
    end else begin
      settled_text = $sformatf("read from %0.2f ns after %s", settled_time - reference_time, reference_text);
    end
    $display("STATUS watch %0d: %0d reads, final %08h %s (bounds %0d and %0d hclk cycles)",
             status_watches, reads, final_value, settled_text, beat_bound, command_bound);
    status_allowed_count = 0;
    status_reference_beat = -1;
  endtask

  // resets driven by operations
  task automatic compute_reset(input int cycles, input int delay_ps);
    @(posedge clk);
    #(delay_ps / 1000.0);
    rst_n = 1'b0;
    previous_prb = -1;
    repeat (cycles) @(posedge clk);
    #(delay_ps / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles, input int delay_ps);
    @(posedge hclk);
    #(delay_ps / 1000.0);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(delay_ps / 1000.0);
    hresetn = 1'b1;
  endtask

  // program thread
  task automatic run_program();
    logic [31:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic response;
    logic [31:0] read_data;
    int start;
    int quiet;
    bit done;
    for (int index = 0; index < operation_count; index++) begin
      {code, a, b, c} = operations[index];
      case (code)
        OP_END: begin
          operations_done++;
          return;
        end
        OP_WRITE: begin
          ahb_transfer(1'b1, a, b, HSIZE_WORD, response, read_data);
          check_response("write", a, response, c[0]);
        end
        OP_READ: begin
          ahb_transfer(1'b0, a, 32'h0, HSIZE_WORD, response, read_data);
          check_response("read", a, response, 1'b0);
          if (response === 1'b0 && (read_data & c) !== (b & c)) begin
            fail($sformatf("read 0x%03h: %08h, expected %08h under mask %08h", a, read_data, b, c));
          end
        end
        OP_READERR: begin
          ahb_transfer(1'b0, a, 32'h0, HSIZE_WORD, response, read_data);
          check_response("read", a, response, 1'b1);
        end
        OP_WAITBEATS: begin
          while (beats_taken < int'(a)) begin
            @(posedge clk);
          end
        end
        OP_WAITCLK: begin
          repeat (int'(a)) @(posedge clk);
        end
        OP_WAITHCLK: begin
          repeat (int'(a)) @(posedge hclk);
        end
        OP_CRESET: begin
          compute_reset((a == 0) ? 1 : int'(a), int'(b));
        end
        OP_HRESET: begin
          fabric_reset((a == 0) ? 1 : int'(a), int'(b));
        end
        OP_WRITESZ: begin
          ahb_transfer(1'b1, a, b, c[2:0], response, read_data);
          check_response($sformatf("write of size %0d", c[2:0]), a, response, c[8]);
        end
        OP_DRAIN: begin
          while (beats_taken < beat_count) begin
            @(posedge clk);
          end
          quiet = 0;
          while (quiet < ((a == 0) ? DRAIN_DEFAULT_CYCLES : int'(a))) begin
            @(negedge clk);
            quiet = (res_valid === 1'b1) ? 0 : quiet + 1;
          end
        end
        OP_POLL: begin
          start = hclk_edges;
          done = 1'b0;
          while (!done) begin
            ahb_transfer(1'b0, STATUS_ADDRESS, 32'h0, HSIZE_WORD, response, read_data);
            if (response === 1'b0 && (read_data & a) === b) begin
              done = 1'b1;
            end else if (hclk_edges - start > int'(c)) begin
              fail($sformatf("STATUS never reached %08h under mask %08h (last %08h)", b, a, read_data));
              done = 1'b1;
            end
          end
        end
        OP_RELEASE: begin
          releases++;
        end
        OP_AHBBACK: begin
          ahb_back_to_back(a, b, c);
        end
        OP_STATUS_ALLOW: begin
          if (status_allowed_count >= MAX_STATUS_VALUES) begin
            fail($sformatf("more than %0d STATUS values at operation %0d", MAX_STATUS_VALUES, index));
          end else begin
            status_allowed[status_allowed_count] = a;
            status_allowed_count++;
          end
        end
        OP_STATUS_FROM: begin
          status_reference_beat = (a == 32'hFFFFFFFF) ? -1 : int'(a);
        end
        OP_STATUS_WATCH: begin
          status_watch(a, b, c);
        end
        default: begin
          fail($sformatf("unknown operation %08h at operation %0d", code, index));
        end
      endcase
      operations_done++;
    end
  endtask

  // Figures and verdict, in a process of their own. Every caller of
  // finish_run would otherwise hold a copy of the verdict, and the main
  // sequence grew big enough that the simulator's coverage build split it
  // across a fork and failed to compile.
  bit verdict_due = 1'b0;

  task automatic finish_run();
    verdict_due = 1'b1;
  endtask

  initial begin
    wait (verdict_due);
    verdict();
  end

  task automatic verdict();
    longint span_cycles;
    longint burst_beats;
    int first;
    int span;
    string prb_text;
    if (finished) begin
      return;
    end
    finished = 1'b1;

    if (case_loaded) begin
      if (ordered_next < ordered_count) begin
        fail($sformatf("%0d of %0d ordered result words missing, first %016h (expect entry %0d)",
                       ordered_count - ordered_next, ordered_count,
                       expected[ordered_index[ordered_next]], ordered_index[ordered_next]));
      end
      for (int index = 0; index < error_count; index++) begin
        if (!error_matched[index]) begin
          fail($sformatf("error word %016h (expect entry %0d) missing", expected[error_index[index]],
                         error_index[index]));
        end
      end
    end

    // bursts are runs of beats offered back to back
    span_cycles = 0;
    burst_beats = 0;
    first = 0;
    for (int index = 0; index < beats_taken; index++) begin
      if (index + 1 == beats_taken || beats[index + 1][423:408] != 16'd0 || beats[index + 1][424]) begin
        span = taken_edge[index] - taken_edge[first] + 1;
        span_cycles += longint'(span);
        burst_beats += longint'(index + 1 - first);
        first = index + 1;
      end
    end

    $display("SUMMARY test=%s words checked %0d (%0d ordered of %0d, %0d error of %0d), %s",
             test_name, words_checked, ordered_next, ordered_count, errors_seen, error_count,
             $sformatf("beats sent %0d of %0d, operations %0d of %0d, clk edges %0d",
                       beats_taken, beat_count, operations_done, operation_count, clk_edges));

    if (burst_beats > 0 && words_checked > 0) begin
      if ((span_cycles * BEATS_PER_PRB) % burst_beats == 0) begin
        prb_text = $sformatf("%0d", (span_cycles * BEATS_PER_PRB) / burst_beats);
      end else begin
        prb_text = $sformatf("%0.2f", real'(span_cycles * BEATS_PER_PRB) / real'(burst_beats));
      end
      $display("FIGURE prb_cycles %s", prb_text);
    end
    if (latency_prbs > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end

    if (test_name == "workload") begin
      if (burst_beats == 0 || latency_prbs == 0) begin
        fail("workload run measured no PRB");
      end else begin
        if (latency_max > MAX_LATENCY_CYCLES) begin
          fail($sformatf("latency %0d cycles over %0d", latency_max, MAX_LATENCY_CYCLES));
        end
        if (span_cycles * BEATS_PER_PRB > longint'(MAX_PRB_CYCLES) * burst_beats) begin
          fail($sformatf("%s cycles per PRB over %0d", prb_text, MAX_PRB_CYCLES));
        end
      end
    end

    failures += pmud_check_pkg::summary();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    wait (case_loaded);
    while (clk_edges < beat_count * 4 + WATCHDOG_BASE_CYCLES) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog at edge %0d: %0d of %0d beats taken, program at operation %0d",
                   clk_edges, beats_taken, beat_count, operations_done));
    finish_run();
  end

  // bound assertions judge from the end of reset on
  initial begin
    wait (outputs_judged);
    pmud_check_pkg::armed = 1'b1;
  end

  // stop early when failures pile up
  always @(posedge clk) begin
    if (failures >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // main sequence
  initial begin
    if (!load_case()) begin
      finish_run();
    end
    case_loaded = 1'b1;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(RELEASE_DELAY_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        #(RELEASE_DELAY_NS);
        hresetn = 1'b1;
      end
    join
    outputs_judged = 1'b1;

    repeat (START_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    fork
      send_beats();
    join_none
    run_program();
    finish_run();
  end

endmodule
