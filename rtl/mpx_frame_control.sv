// Frame flags and timestamps

module mpx_frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shot_start,
  input  logic        shot_gate,
  input  logic [15:0] fine_in,
  output logic        first_p2,
  output logic        gated_p2,
  output logic        gated_p3,
  output logic        gated_p4,
  output logic        first_p5,
  output logic        last_p5,
  output logic [15:0] fine_p4,
  output logic [8:0]  coarse_p4,
  output logic [9:0]  shot_index_p4
);

  logic [5:1]       first;
  logic [4:1]       gated;
  logic [5:3]       last;
  logic [4:1][15:0] fine;

  // Register the frame flags at P1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first[1] <= 1'b0;
      gated[1] <= 1'b0;
    end else begin
      first[1] <= shot_start;
      gated[1] <= shot_gate;
    end
  end

  // Move the flags along with their frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first[5:2] <= '0;
      gated[4:2] <= '0;
      last       <= '0;
    end else begin
      first[5:2] <= first[4:1];
      gated[4:2] <= gated[3:1];
      last[3]    <= gated[2] & (~gated[1] | first[1]);
      last[5:4]  <= last[4:3];
    end
  end

  // Delay the fine codes to P4
  always_ff @(posedge clk) begin
    fine[1] <= fine_in;
    fine[4:2] <= fine[3:1];
  end

  // Count cycles from frame 0 and number the shots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_p4     <= '0;
      shot_index_p4 <= 10'h3FF;
    end else if (first[3]) begin
      coarse_p4     <= '0;
      shot_index_p4 <= shot_index_p4 + 10'd1;
    end else begin
      coarse_p4     <= coarse_p4 + 9'd1;
    end
  end

  assign first_p2 = first[2];
  assign gated_p2 = gated[2];
  assign gated_p3 = gated[3];
  assign gated_p4 = gated[4];
  assign first_p5 = first[5];
  assign last_p5  = last[5];
  assign fine_p4  = fine[4];

endmodule
