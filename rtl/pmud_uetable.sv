// UE table: bank b is macro b. A context read and a table write on one macro
// in one cycle cannot both go, so the read wins and the write waits.
module pmud_uetable (
  input  logic         clk,
  input  logic         rst,

  input  logic         ctx_rd_en,
  input  logic         ctx_rd_bank,
  input  logic [7:0]   ctx_rd_addr,
  output logic [127:0] ctx_rd_data,

  input  logic         tw_valid,
  output logic         tw_ready,
  input  logic         tw_bank,
  input  logic [7:0]   tw_addr,
  input  logic [127:0] tw_data
);

  logic [127:0] bank_data [2];
  logic         read_bank;

  assign tw_ready = ~(ctx_rd_en & (ctx_rd_bank == tw_bank));

  for (genvar bank = 0; bank < 2; bank++) begin : u_ram
    logic read_hit;
    logic write_hit;

    assign read_hit = ctx_rd_en & (ctx_rd_bank == bank[0]);
    assign write_hit = tw_valid & (tw_bank == bank[0]) & ~read_hit;

    pmud_sram_256x128 u_macro (
      .clk   (clk),
      .ce    (read_hit | write_hit),
      .we    (write_hit),
      .addr  (read_hit ? ctx_rd_addr : tw_addr),
      .wdata (tw_data),
      .rdata (bank_data[bank])
    );
  end

  // read bank select
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (ctx_rd_en) begin
      read_bank <= ctx_rd_bank;
    end
  end

  assign ctx_rd_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
