// Shot ambient sum and event counts

module mpx_shot_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [15:0][4:0] pass_count,
  input  logic             gated_p4,
  input  logic             first_p5,
  input  logic             last_p5,
  input  logic             event_valid,
  input  logic [1:0]       later,
  output logic [15:0]      last_ambient_sum,
  output logic [15:0]      last_events,
  output logic [15:0]      last_later
);

  logic [3:0][6:0] quad_count;
  logic [3:0][6:0] quad_count_next;
  logic [8:0]      frame_count;
  logic [8:0]      frame_count_next;

  logic [15:0] ambient_sum;
  logic [16:0] ambient_total;
  logic [15:0] ambient_sum_next;

  logic [15:0] event_count;
  logic [16:0] event_total;
  logic [15:0] event_count_next;

  logic [15:0] later_count;
  logic [1:0]  later_increment;
  logic [16:0] later_total;
  logic [15:0] later_count_next;

  logic        last_clk;

  // Add the group counts in four quads at P4
  for (genvar q = 0; q < 4; q++) begin : gen_quad
    assign quad_count_next[q] = ({2'd0, pass_count[4*q]} + {2'd0, pass_count[4*q+1]}) + ({2'd0, pass_count[4*q+2]} + {2'd0, pass_count[4*q+3]});
  end

  // Add the quads of gated frames at P5
  assign frame_count_next = gated_p4 ? ({2'd0, quad_count[0]} + {2'd0, quad_count[1]}) + ({2'd0, quad_count[2]} + {2'd0, quad_count[3]}) : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_count  <= '0;
      frame_count <= '0;
    end else begin
      quad_count  <= quad_count_next;
      frame_count <= frame_count_next;
    end
  end

  // Accumulate and restart at frame 0. The restart selects after the adder,
  // so the frame-0 flag stays off the carry path.
  assign ambient_total = {1'b0, ambient_sum} + {8'd0, frame_count};
  assign ambient_sum_next = first_p5 ? {7'd0, frame_count} : (ambient_total[16] ? 16'hFFFF : ambient_total[15:0]);

  // Count events and later bins
  assign event_total = {1'b0, event_count} + {16'd0, event_valid};
  assign event_count_next = first_p5 ? {15'd0, event_valid} : (event_total[16] ? 16'hFFFF : event_total[15:0]);

  assign later_increment = event_valid ? later : 2'd0;
  assign later_total = {1'b0, later_count} + {15'd0, later_increment};
  assign later_count_next = first_p5 ? {14'd0, later_increment} : (later_total[16] ? 16'hFFFF : later_total[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ambient_sum <= '0;
      event_count <= '0;
      later_count <= '0;
    end else begin
      ambient_sum <= ambient_sum_next;
      event_count <= event_count_next;
      later_count <= later_count_next;
    end
  end

  // Copy the totals after the last gated frame
  mpx_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_p5),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ambient_sum <= '0;
      last_events      <= '0;
      last_later       <= '0;
    end else begin
      last_ambient_sum <= ambient_sum_next;
      last_events      <= event_count_next;
      last_later       <= later_count_next;
    end
  end

endmodule
