// Despread buffer: four 64x256 memories, one per PRB pair and symbol half
// (macro 2 * pair + half). Each despread beat is written at its beam address.
// The write of a PRB's last beat starts the read of its pair in the next
// cycle: one lane reads half 0 and then half 1, two lanes read both halves of
// a beam together. The read sideband is registered at the read edge, so it
// lines up with the memory output.
module pmud_buffer
  import pmud_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    dsp_valid,
  input  logic [SIDE_W-1:0]       dsp_side,
  input  logic [WORD_W-1:0]       dsp_data,

  output logic                    rd_valid,
  output logic [LANES*WORD_W-1:0] rd_data,
  output logic [5:0]              rd_beam,
  output logic                    rd_first,
  output logic                    rd_last,
  output logic                    rd_set,
  output logic [LANES*4-1:0]      rd_ncs
);

  localparam int COUNT_W = (LANES == 1) ? 7 : 6;
  localparam logic [COUNT_W-1:0] COUNT_END = '1;

  // beat sideband
  logic [5:0] write_beam;
  logic       write_half;
  logic       write_pair;
  logic       write_last;
  logic [3:0] write_ncs_first;
  logic [3:0] write_ncs_second;

  assign write_beam = dsp_side[5:0];
  assign write_half = dsp_side[6];
  assign write_pair = dsp_side[7];
  assign write_last = dsp_side[8];
  assign write_ncs_first = dsp_side[12:9];
  assign write_ncs_second = dsp_side[16:13];

  // read schedule
  logic               reading;
  logic [COUNT_W-1:0] read_count;
  logic               read_pair;
  logic [3:0]         read_ncs_first;
  logic [3:0]         read_ncs_second;
  logic               read_start;

  assign read_start = dsp_valid & write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
    end else if (reading & (read_count == COUNT_END)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_count <= '0;
      read_pair <= write_pair;
      read_ncs_first <= write_ncs_first;
      read_ncs_second <= write_ncs_second;
    end else if (reading) begin
      read_count <= read_count + 1'b1;
    end
  end

  // macros read at this edge
  logic [3:0] read_macro;

  if (LANES == 1) begin : g_read_one
    always_comb begin
      read_macro = '0;
      read_macro[{read_pair, read_count[6]}] = reading;
    end
  end else begin : g_read_two
    always_comb begin
      read_macro = '0;
      read_macro[{read_pair, 1'b0}] = reading;
      read_macro[{read_pair, 1'b1}] = reading;
    end
  end

  // macros, written from the despreader registers
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata [4];

  assign ram_wdata = {16'd0, dsp_data};

  for (genvar m = 0; m < 4; m++) begin : u_ram
    logic write_hit;

    assign write_hit = dsp_valid & ({write_pair, write_half} == 2'(m));

    pmud_sram_64x256 u_macro (
      .clk   (clk),
      .ce    (write_hit | read_macro[m]),
      .we    (write_hit),
      .addr  (write_hit ? write_beam : read_count[5:0]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );
  end

  // sideband of the word on the memory outputs
  logic [3:0] read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    rd_beam <= read_count[5:0];
    rd_first <= (read_count == '0);
    rd_last <= (read_count == COUNT_END);
    rd_set <= read_pair;
    read_select <= read_macro;
  end

  if (LANES == 1) begin : g_mux_one
    always_ff @(posedge clk) begin
      rd_ncs <= read_count[6] ? read_ncs_second : read_ncs_first;
    end

    always_comb begin
      rd_data = '0;
      for (int m = 0; m < 4; m++) begin
        rd_data = rd_data | (ram_rdata[m][WORD_W-1:0] & {WORD_W{read_select[m]}});
      end
    end
  end else begin : g_mux_two
    always_ff @(posedge clk) begin
      rd_ncs <= {read_ncs_second, read_ncs_first};
    end

    // lane 0 takes half 0 and lane 1 half 1
    always_comb begin
      rd_data = '0;
      for (int m = 0; m < 4; m++) begin
        rd_data[WORD_W*m[0] +: WORD_W] = rd_data[WORD_W*m[0] +: WORD_W] | (ram_rdata[m][WORD_W-1:0] & {WORD_W{read_select[m]}});
      end
    end
  end

endmodule
