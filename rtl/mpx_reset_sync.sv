// Core reset synchronizer

module mpx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic set_second;

  // Take the reset in the first stage alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
    end else begin
      meta <= 1'b0;
    end
  end

  // Set the second stage from the first, never from the reset pin. A short pulse that set the second stage
  // alone would end at the next edge and could reach some of its loads and not others. Once the first stage
  // has taken a pulse, the output stays high until the edge after the first stage clears. Scan clocks the
  // second stage as a plain flip-flop.
  assign set_second = meta & ~test_mode;

  always_ff @(posedge clk or posedge set_second) begin
    if (set_second) begin
      reset <= 1'b1;
    end else begin
      reset <= meta;
    end
  end

endmodule
