// Core registers

module mpx_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             access,
  input  logic             access_write,
  input  logic [5:0]       access_addr,
  input  logic [19:0]      access_wdata,
  output logic [31:0]      access_rdata,
  input  logic             shot_active,
  input  logic             k_running,
  input  logic [3:0]       pending,
  input  logic             missed,
  input  logic [9:0]       shot_index,
  input  logic [3:0]       drop,
  input  logic [3:0][9:0]  level,
  output logic             shot_enable,
  output logic             auto_k,
  output logic [8:0]       length_m1,
  output logic [7:0][19:0] k_table
);

  localparam logic [5:0] ADDR_CTRL         = 6'h00;
  localparam logic [5:0] ADDR_GATE         = 6'h01;
  localparam logic [5:0] ADDR_SEQ_STATUS   = 6'h02;
  localparam logic [5:0] ADDR_MISSED_SHOTS = 6'h03;
  localparam logic [5:0] ADDR_SHOT_INDEX   = 6'h04;
  localparam logic [5:0] ADDR_DROPS        = 6'h08;
  localparam logic [5:0] ADDR_FIFO_LEVEL   = 6'h0C;
  localparam logic [5:0] ADDR_K_TABLE      = 6'h10;

  logic        writing;
  logic        ctrl_clk;
  logic        gate_clk;
  logic        missed_clk;
  logic [15:0] missed_shots;
  logic [3:0][15:0] drops;

  assign writing = access & access_write;

  // Write CTRL
  mpx_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (writing & (access_addr == ADDR_CTRL)),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_enable <= 1'b0;
      auto_k      <= 1'b1;
    end else begin
      shot_enable <= access_wdata[0];
      auto_k      <= access_wdata[1];
    end
  end

  // Write GATE
  mpx_clock_gate u_gate_gate (
    .clk         (clk),
    .enable      (writing & (access_addr == ADDR_GATE)),
    .test_enable (test_enable),
    .gated_clk   (gate_clk)
  );

  always_ff @(posedge gate_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_m1 <= 9'h1FF;
    end else begin
      length_m1 <= access_wdata[8:0];
    end
  end

  // Write the k table
  for (genvar j = 0; j < 8; j++) begin : gen_k_table
    localparam logic [19:0] RESET_ENTRY = (j == 0) ? 20'h30000 : 20'h3FFFF;

    logic        entry_clk;
    logic [19:0] entry;

    mpx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (writing & (access_addr == ADDR_K_TABLE + 6'(j))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= RESET_ENTRY;
      end else begin
        entry <= access_wdata;
      end
    end

    assign k_table[j] = entry;
  end

  // Count refused shot requests
  mpx_clock_gate u_missed_gate (
    .clk         (clk),
    .enable      (missed & ~&missed_shots),
    .test_enable (test_enable),
    .gated_clk   (missed_clk)
  );

  always_ff @(posedge missed_clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_shots <= '0;
    end else begin
      missed_shots <= missed_shots + 16'd1;
    end
  end

  // Count dropped events of each FIFO
  for (genvar m = 0; m < 4; m++) begin : gen_drops
    logic        drops_clk;
    logic [15:0] count;

    mpx_clock_gate u_drops_gate (
      .clk         (clk),
      .enable      (drop[m] & ~&count),
      .test_enable (test_enable),
      .gated_clk   (drops_clk)
    );

    always_ff @(posedge drops_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign drops[m] = count;
  end

  // Select the read data
  always_comb begin
    case (access_addr)
      ADDR_CTRL:         access_rdata = {30'd0, auto_k, shot_enable};
      ADDR_GATE:         access_rdata = {23'd0, length_m1};
      ADDR_SEQ_STATUS:   access_rdata = {24'd0, pending, 2'd0, k_running, shot_active};
      ADDR_MISSED_SHOTS: access_rdata = {16'd0, missed_shots};
      ADDR_SHOT_INDEX:   access_rdata = {22'd0, shot_index};
      ADDR_DROPS + 6'd0,
      ADDR_DROPS + 6'd1,
      ADDR_DROPS + 6'd2,
      ADDR_DROPS + 6'd3: access_rdata = {16'd0, drops[access_addr[1:0]]};
      ADDR_FIFO_LEVEL + 6'd0,
      ADDR_FIFO_LEVEL + 6'd1,
      ADDR_FIFO_LEVEL + 6'd2,
      ADDR_FIFO_LEVEL + 6'd3: access_rdata = {22'd0, level[access_addr[1:0]]};
      ADDR_K_TABLE + 6'd0,
      ADDR_K_TABLE + 6'd1,
      ADDR_K_TABLE + 6'd2,
      ADDR_K_TABLE + 6'd3,
      ADDR_K_TABLE + 6'd4,
      ADDR_K_TABLE + 6'd5,
      ADDR_K_TABLE + 6'd6,
      ADDR_K_TABLE + 6'd7: access_rdata = {12'd0, k_table[access_addr[2:0]]};
      default:           access_rdata = '0;
    endcase
  end

endmodule
