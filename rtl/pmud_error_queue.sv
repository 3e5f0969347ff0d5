// Error words waiting for a free result cycle. Only bits 63 to 40 are kept,
// because the rest of an error word is zero.
module pmud_error_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [23:0] push_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head_word,
  output logic        overflow
);

  localparam int DEPTH = 8;

  logic [23:0] word [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        accept;

  // a word pushed in the cycle of a pop takes the freed place
  assign accept = push & ((count != 4'(DEPTH)) | pop);
  assign head_valid = count != 4'd0;
  assign head_word = word[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        word[k] <= '0;
      end
      head <= '0;
      tail <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (accept) begin
        word[tail] <= push_word;
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
      overflow <= push & ~accept;
    end
  end

endmodule
