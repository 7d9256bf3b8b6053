// SPAD ambient counter

module mpx_ambient_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] passes,
  input  logic       first,
  input  logic       gated,
  output logic [9:0] count
);

  logic [9:0]  base;
  logic [2:0]  increment;
  logic [10:0] total;

  // Restart at frame 0 and count gated frames only
  assign base = first ? 10'd0 : count;
  assign increment = gated ? passes : 3'd0;
  assign total = {1'b0, base} + {8'd0, increment};

  // Saturate at full scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= total[10] ? 10'h3FF : total[9:0];
    end
  end

endmodule
