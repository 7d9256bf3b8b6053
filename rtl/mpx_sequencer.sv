// Shot sequencer

module mpx_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             laser_fire,
  input  logic             shot_enable,
  input  logic             auto_k,
  input  logic [8:0]       length_m1,
  input  logic [7:0][19:0] k_table,
  input  logic [3:0]       pending,
  output logic             shot_start,
  output logic             shot_gate,
  output logic             marker,
  output logic [9:0]       shot_index,
  output logic             shot_active,
  output logic [9:0]       frame_count,
  output logic             k_running,
  output logic             missed,
  output logic [3:0]       kcmd_req,
  output logic             kcmd_write,
  output logic [7:0]       kcmd_addr,
  output logic [15:0]      kcmd_wdata,
  input  logic [3:0]       kcmd_ack,
  input  logic [3:0][15:0] kcmd_rdata
);

  localparam logic [7:0] ADDR_K_NEXT      = 8'h45;
  localparam logic [7:0] ADDR_AMBIENT_SUM = 8'h47;

  logic        laser_q;
  logic        request;
  logic        idle;
  logic        start;
  logic [8:0]  length_q;
  logic        length_clk;

  logic        k_start;
  logic [3:0]  read_request;
  logic [3:0]  write_request;
  logic [3:0]  read_done;
  logic [3:0]  write_done;
  logic [3:0]  read_ack;
  logic [3:0]  write_ack;
  logic [15:0] ambient_sum;
  logic [7:1]  match;
  logic [3:0]  k_lookup;
  logic [3:0]  k_value;
  logic        k_value_clk;

  // Detect a rising laser-fire and start the shot in the same edge
  assign request = laser_fire & ~laser_q & shot_enable;
  assign idle = ~shot_active & ~k_running & ~|pending;
  assign start = request & idle;

  // Take a level that is already high at reset release as no request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      laser_q <= 1'b1;
      missed  <= 1'b0;
    end else begin
      laser_q <= laser_fire;
      missed  <= request & ~idle;
    end
  end

  // Keep the gate length of the running shot
  mpx_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= '0;
    end else begin
      length_q <= length_m1;
    end
  end

  // Count frames from frame 0 and close the gate after the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_start  <= 1'b0;
      shot_gate   <= 1'b0;
      shot_active <= 1'b0;
      frame_count <= '0;
      shot_index  <= 10'h3FF;
    end else begin
      shot_start  <= start;
      shot_gate   <= start | (shot_gate & (frame_count != {1'b0, length_q}));
      shot_active <= start | (shot_active & ~marker);
      if (start) begin
        frame_count <= '0;
        shot_index  <= shot_index + 10'd1;
      end else if (shot_active) begin
        frame_count <= frame_count + 10'd1;
      end
    end
  end

  // Request the markers in cycle g+6, where g is the last gated frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= shot_active & (frame_count == {1'b0, length_q} + 10'd5);
    end
  end

  // Read each ambient sum, one partition per cycle. The config masters give the sequencer
  // a fixed latency, so the sums return in successive cycles and share one lookup.
  assign k_start = marker & auto_k;
  assign read_ack = kcmd_ack & ~read_done;
  assign write_ack = kcmd_ack & read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_running     <= 1'b0;
      read_request  <= '0;
      write_request <= '0;
      read_done     <= '0;
      write_done    <= '0;
    end else begin
      k_running     <= k_start | (k_running & ~&(write_done | write_ack));
      read_request  <= k_start ? 4'b0001 : {read_request[2:0], 1'b0};
      write_request <= read_ack;
      read_done     <= k_start ? 4'd0 : (read_done | read_ack);
      write_done    <= k_start ? 4'd0 : (write_done | write_ack);
    end
  end

  // Look up k for the returned sum, entry 0 matching always
  assign ambient_sum = (kcmd_rdata[0] & {16{read_ack[0]}})
                     | (kcmd_rdata[1] & {16{read_ack[1]}})
                     | (kcmd_rdata[2] & {16{read_ack[2]}})
                     | (kcmd_rdata[3] & {16{read_ack[3]}});

  for (genvar j = 1; j < 8; j++) begin : gen_match
    assign match[j] = ambient_sum >= k_table[j][15:0];
  end

  always_comb begin
    casez (match)
      7'b1??????: k_lookup = k_table[7][19:16];
      7'b01?????: k_lookup = k_table[6][19:16];
      7'b001????: k_lookup = k_table[5][19:16];
      7'b0001???: k_lookup = k_table[4][19:16];
      7'b00001??: k_lookup = k_table[3][19:16];
      7'b000001?: k_lookup = k_table[2][19:16];
      7'b0000001: k_lookup = k_table[1][19:16];
      default:    k_lookup = k_table[0][19:16];
    endcase
  end

  mpx_clock_gate u_k_value_gate (
    .clk         (clk),
    .enable      (|read_ack),
    .test_enable (test_enable),
    .gated_clk   (k_value_clk)
  );

  always_ff @(posedge k_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_value <= '0;
    end else begin
      k_value <= k_lookup;
    end
  end

  // Write K_NEXT in the cycle after its sum returns
  assign kcmd_req = read_request | write_request;
  assign kcmd_write = |write_request;
  assign kcmd_addr = kcmd_write ? ADDR_K_NEXT : ADDR_AMBIENT_SUM;
  assign kcmd_wdata = {12'd0, k_value};

  // Check that the staggered reads return one sum per cycle and never meet a write
  a_one_sum : assert property (@(posedge clk) disable iff (!rst_n)
    (read_ack & (read_ack - 4'd1)) == 4'd0);

  a_commands_apart : assert property (@(posedge clk) disable iff (!rst_n)
    ~(|read_request & |write_request));

  a_ack_in_update : assert property (@(posedge clk) disable iff (!rst_n)
    ~|kcmd_ack | k_running);

endmodule
