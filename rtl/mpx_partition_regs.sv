// Partition config registers

module mpx_partition_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_rdata,
  output logic             cfg_ack,
  input  logic             shot_start,
  input  logic [15:0][9:0] group_ambient,
  input  logic [15:0]      last_ambient_sum,
  input  logic [15:0]      last_events,
  input  logic [15:0]      last_later,
  input  logic [9:0]       shot_index,
  output logic [1:0]       read_select,
  output logic [3:0][15:0] spad_enable,
  output logic [3:0][5:0]  holdoff_after,
  output logic [2:0]       holdoff_over,
  output logic [3:0]       k_active
);

  localparam logic [7:0] ADDR_SPAD_ENABLE  = 8'h40;
  localparam logic [7:0] ADDR_HOLDOFF      = 8'h44;
  localparam logic [7:0] ADDR_K_NEXT       = 8'h45;
  localparam logic [7:0] ADDR_K_ACTIVE     = 8'h46;
  localparam logic [7:0] ADDR_LAST_AMBIENT = 8'h47;
  localparam logic [7:0] ADDR_LAST_EVENTS  = 8'h48;
  localparam logic [7:0] ADDR_LAST_LATER   = 8'h49;
  localparam logic [7:0] ADDR_SHOT_INDEX   = 8'h4A;

  // Hold-off of 4 decoded, bin 3 first
  localparam logic [23:0] HOLDOFF_AFTER_RESET = {6'd1, 6'd2, 6'd3, 6'd4};

  logic            request_q;
  logic            write_q;
  logic [7:0]      address_q;
  logic [15:0]     wdata_q;

  logic            writing;
  logic            reading;
  logic [15:0]     read_value;
  logic            read_ambient;
  logic [3:0]      read_group;
  logic [5:0]      holdoff;

  logic [3:0]      write_spad_enable;
  logic            write_holdoff;
  logic            write_k_next;
  logic [3:0][5:0] holdoff_after_next;
  logic [2:0]      holdoff_over_next;

  logic [3:0]      spad_enable_clk;
  logic            holdoff_clk;
  logic            k_next_clk;
  logic            k_active_clk;
  logic [3:0]      k_next;

  // Register the request at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
    end else begin
      request_q <= cfg_req;
      write_q   <= cfg_write;
      address_q <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= cfg_wdata;
  end

  assign writing = request_q & write_q;
  assign reading = request_q & ~write_q;

  // Decode the writable registers
  for (genvar i = 0; i < 4; i++) begin : gen_spad_enable
    logic [15:0] value;

    assign write_spad_enable[i] = writing & (address_q == ADDR_SPAD_ENABLE + 8'(i));

    mpx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_spad_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (spad_enable_clk[i])
    );

    always_ff @(posedge spad_enable_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'hFFFF;
      end else begin
        value <= wdata_q;
      end
    end

    assign spad_enable[i] = value;
  end

  assign write_holdoff = writing & (address_q == ADDR_HOLDOFF);
  assign write_k_next = writing & (address_q == ADDR_K_NEXT);

  // Decode the written hold-off for the dead-time units
  for (genvar d = 0; d < 4; d++) begin : gen_holdoff_after
    assign holdoff_after_next[d] = (wdata_q[5:0] > 6'(d)) ? wdata_q[5:0] - 6'(d) : 6'd0;
  end

  for (genvar d = 0; d < 3; d++) begin : gen_holdoff_over
    assign holdoff_over_next[d] = wdata_q[5:0] <= 6'(d);
  end

  // Store the hold-off decoded, so that its broadcast to the 64 SPADs
  // starts at a register and not behind the decode
  mpx_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (write_holdoff),
    .test_enable (test_enable),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_after <= HOLDOFF_AFTER_RESET;
      holdoff_over  <= '0;
    end else begin
      holdoff_after <= holdoff_after_next;
      holdoff_over  <= holdoff_over_next;
    end
  end

  // Write k for the next shot
  mpx_clock_gate u_k_next_gate (
    .clk         (clk),
    .enable      (write_k_next),
    .test_enable (test_enable),
    .gated_clk   (k_next_clk)
  );

  always_ff @(posedge k_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_next <= 4'd3;
    end else begin
      k_next <= wdata_q[3:0];
    end
  end

  // Take k for the shot as frame 0 is registered
  mpx_clock_gate u_k_active_gate (
    .clk         (clk),
    .enable      (shot_start),
    .test_enable (test_enable),
    .gated_clk   (k_active_clk)
  );

  always_ff @(posedge k_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_active <= 4'd3;
    end else begin
      k_active <= k_next;
    end
  end

  // Select the read data
  assign read_select = address_q[1:0];
  assign read_ambient = address_q[7:6] == 2'b00;
  assign read_group = address_q[5:2];
  assign holdoff = holdoff_after[0];

  always_comb begin
    read_value = '0;
    if (read_ambient) begin
      read_value[9:0] = group_ambient[read_group];
    end else begin
      case (address_q)
        ADDR_SPAD_ENABLE,
        ADDR_SPAD_ENABLE + 8'd1,
        ADDR_SPAD_ENABLE + 8'd2,
        ADDR_SPAD_ENABLE + 8'd3: read_value = spad_enable[read_select];
        ADDR_HOLDOFF:            read_value[5:0] = holdoff;
        ADDR_K_NEXT:             read_value[3:0] = k_next;
        ADDR_K_ACTIVE:           read_value[3:0] = k_active;
        ADDR_LAST_AMBIENT:       read_value = last_ambient_sum;
        ADDR_LAST_EVENTS:        read_value = last_events;
        ADDR_LAST_LATER:         read_value = last_later;
        ADDR_SHOT_INDEX:         read_value[9:0] = shot_index;
        default:                 read_value = '0;
      endcase
    end
  end

  // Answer in the second cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_ack   <= 1'b0;
    end else begin
      cfg_rdata <= reading ? read_value : 16'd0;
      cfg_ack   <= request_q;
    end
  end

endmodule
