// SPAD dead-time

module mpx_deadtime (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      pulse,
  input  logic            enable,
  input  logic [3:0][5:0] holdoff_after,
  input  logic [2:0]      holdoff_over,
  output logic [3:0]      pass
);

  logic [5:0]      count;
  logic            count_high_zero;
  logic [3:0]      count_over;
  logic [5:0]      count_after;
  logic [3:0]      pass_next;
  logic [4:0][5:0] remaining;

  // Decode the counter for the four bins
  assign count_high_zero = count[5:2] == 4'd0;
  assign count_after = count_high_zero ? 6'd0 : {count[5:2] - 4'd1, count[1:0]};

  for (genvar b = 0; b < 4; b++) begin : gen_over
    assign count_over[b] = count <= 6'(b);
  end

  // Resolve each bin from the latest pass before it. The four bins are not
  // chained through a decrement per bin, because that loop would not close
  // in one cycle at ss.
  for (genvar b = 0; b < 4; b++) begin : gen_bin
    logic [b:0] free;

    assign free[0] = count_over[b];

    for (genvar a = 0; a < b; a++) begin : gen_earlier
      assign free[a+1] = pass_next[a] ? holdoff_over[b-a-1] : free[a];
    end

    assign pass_next[b] = pulse[b] & enable & free[b];
  end

  // Take the hold-off left after the last pass
  assign remaining[0] = count_after;

  for (genvar a = 0; a < 4; a++) begin : gen_remaining
    assign remaining[a+1] = pass_next[a] ? holdoff_after[3-a] : remaining[a];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pass  <= '0;
    end else begin
      count <= remaining[4];
      pass  <= pass_next;
    end
  end

endmodule
