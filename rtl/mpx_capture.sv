// Event capture

module mpx_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][4:0] window_count,
  input  logic [3:0]      qualify,
  input  logic [3:0][3:0] fine,
  input  logic [8:0]      coarse,
  input  logic [9:0]      shot_index,
  output logic [31:0]     event_data,
  output logic            event_valid
);

  logic [1:0] bin;
  logic [2:0] qualifying;
  logic [1:0] later;
  logic       found;

  // Pick the earliest qualifying bin
  always_comb begin
    casez (qualify)
      4'b???1: bin = 2'd0;
      4'b??10: bin = 2'd1;
      4'b?100: bin = 2'd2;
      default: bin = 2'd3;
    endcase
  end

  // Count the other qualifying bins
  assign qualifying = ({2'd0, qualify[0]} + {2'd0, qualify[1]}) + ({2'd0, qualify[2]} + {2'd0, qualify[3]});
  assign later = 2'(qualifying - 3'd1);
  assign found = |qualify;

  // Build the event word and hold it between events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_data  <= '0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= found;
      if (found) begin
        event_data <= {coarse, bin, fine[bin], window_count[bin], later, shot_index};
      end
    end
  end

endmodule
