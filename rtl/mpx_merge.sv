// Four-way timestamp merge

module mpx_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][31:0] head_word,
  input  logic             space,
  output logic [3:0]       pop,
  output logic             push,
  output logic [33:0]      push_data
);

  logic [3:0]       is_marker;
  logic [3:0][15:0] key;
  logic             before_01;
  logic             before_02;
  logic             before_03;
  logic             before_12;
  logic             before_13;
  logic             before_23;
  logic [3:1]       winner;
  logic [1:0]       winner_index;
  logic             all_valid;
  logic             start_round;
  logic             round_active;
  logic [1:0]       round_index;
  logic [1:0]       index;
  logic [3:0]       same_shot;

  // Rank markers after every event
  for (genvar m = 0; m < 4; m++) begin : gen_key
    assign is_marker[m] = head_word[m][16:12] == 5'd0;
    assign key[m] = is_marker[m] ? 16'h8000 : {1'b0, head_word[m][31:17]};
  end

  // Compare every pair, the lower index winning ties and FIFO 0 winning by default
  assign before_01 = key[0] <= key[1];
  assign before_02 = key[0] <= key[2];
  assign before_03 = key[0] <= key[3];
  assign before_12 = key[1] <= key[2];
  assign before_13 = key[1] <= key[3];
  assign before_23 = key[2] <= key[3];

  assign winner[1] = ~before_01 & before_12 & before_13;
  assign winner[2] = ~before_02 & ~before_12 & before_23;
  assign winner[3] = ~before_03 & ~before_13 & ~before_23;
  assign winner_index = {winner[3] | winner[2], winner[3] | winner[1]};

  // Wait for all four heads outside a round
  assign all_valid = &head_valid;
  assign start_round = ~round_active & all_valid & (&is_marker);
  assign push = space & (round_active | all_valid);
  assign index = round_active ? round_index : winner_index;

  // Pop the chosen head in the same cycle, so that its FIFO can refill for the next one
  always_comb begin
    pop = 4'd0;
    pop[index] = push;
  end

  assign push_data = {index, head_word[index]};

  // Send the four markers of a shot as one round. FIFOs 1 to 3 keep their markers at the
  // head until their turn, so an empty FIFO cannot stall the round.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_active <= 1'b0;
      round_index  <= 2'd0;
    end else if (push) begin
      if (start_round) begin
        round_active <= 1'b1;
        round_index  <= 2'd1;
      end else if (round_active) begin
        round_active <= round_index != 2'd3;
        round_index  <= round_index + 2'd1;
      end
    end
  end

  // Check that no word of a later shot passes a marker round
  for (genvar m = 0; m < 4; m++) begin : gen_same_shot
    assign same_shot[m] = head_word[m][9:0] == head_word[3][9:0];
  end

  a_one_shot : assert property (@(posedge clk) disable iff (!rst_n)
    ~push | round_active | (&same_shot));

  a_round_markers : assert property (@(posedge clk) disable iff (!rst_n)
    ~push | ~round_active | (is_marker[round_index] & is_marker[3] & same_shot[round_index]));

  a_marker_in_round : assert property (@(posedge clk) disable iff (!rst_n)
    ~push | round_active | ~is_marker[index] | start_round);

endmodule
