// SPAD ambient counter

module mpx_ambient_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] passes,
  input  logic       first,
  input  logic       gated,
  output logic [9:0] count
);

  logic [10:0] total;
  logic [9:0]  saturated;
  logic [9:0]  restart;
  logic [9:0]  count_next;

  // Add the passes of the frame and saturate
  assign total = {1'b0, count} + {8'd0, passes};
  assign saturated = total[10] ? 10'h3FF : total[9:0];

  // Restart at frame 0 and count gated frames only. The flags select after
  // the adder, so that their broadcast to all SPADs stays off the carry path.
  assign restart = gated ? {7'd0, passes} : 10'd0;
  assign count_next = first ? restart : (gated ? saturated : count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
