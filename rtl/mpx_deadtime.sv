// SPAD dead-time

module mpx_deadtime (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] pulse,
  input  logic       enable,
  input  logic [5:0] holdoff,
  output logic [3:0] pass
);

  logic [5:0]      count;
  logic [4:0][5:0] chain;
  logic [3:0]      pass_next;

  assign chain[0] = count;

  // Walk the four bins in order
  for (genvar b = 0; b < 4; b++) begin : gen_bin
    logic blocked;

    assign blocked = |chain[b];
    assign pass_next[b] = pulse[b] & enable & ~blocked;
    assign chain[b+1] = pass_next[b] ? holdoff : (blocked ? chain[b] - 6'd1 : 6'd0);
  end

  // Register passes and remaining hold-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pass  <= '0;
    end else begin
      count <= chain[4];
      pass  <= pass_next;
    end
  end

endmodule
