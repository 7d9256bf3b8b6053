// Readout output buffer

module mpx_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [33:0] push_data,
  output logic        space,
  output logic [33:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

  logic        output_free;
  logic        spare_valid;
  logic [33:0] spare_data;
  logic        output_valid_next;
  logic        spare_valid_next;

  // Free the output register on a transfer in this cycle. A registered ro_ready would
  // take a word twice or lose one, so the merge sees a registered space flag instead.
  assign output_free = ~ro_valid | ro_ready;

  assign output_valid_next = output_free ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = output_free ? (spare_valid & push) : (spare_valid | push);

  // Report room for a word at the next edge, whatever ro_ready does then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid    <= 1'b0;
      spare_valid <= 1'b0;
      space       <= 1'b1;
    end else begin
      ro_valid    <= output_valid_next;
      spare_valid <= spare_valid_next;
      space       <= ~(output_valid_next & spare_valid_next);
    end
  end

  // Move the oldest word into the output register
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (spare_valid) begin
        ro_data <= spare_data;
      end else if (push) begin
        ro_data <= push_data;
      end
    end
  end

  // Park a pushed word behind a held or refilled output
  always_ff @(posedge clk) begin
    if (push & (spare_valid | ~output_free)) begin
      spare_data <= push_data;
    end
  end

  // Check that no word is pushed into a full buffer
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    ~(push & spare_valid & ~output_free));

endmodule
