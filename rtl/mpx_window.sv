// Group coincidence window

module mpx_window #(
  parameter int unsigned WINDOW_BINS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] fire,
  output logic [3:0] in_window
);

  localparam int unsigned HISTORY = WINDOW_BINS - 1;

  logic [HISTORY-1:0] history;
  logic [HISTORY+3:0] timeline;
  logic [3:0]         in_window_next;

  // Line up the bins, oldest at bit 0
  assign timeline = {fire, history};

  // OR the bins of each window
  for (genvar b = 0; b < 4; b++) begin : gen_bin
    assign in_window_next[b] = |timeline[b +: WINDOW_BINS];
  end

  // Keep the newest bins for the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history   <= '0;
      in_window <= '0;
    end else begin
      history   <= timeline[HISTORY+3:4];
      in_window <= in_window_next;
    end
  end

endmodule
