// Bridge core half

module mpx_bridge_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_cleared,
  input  logic             test_enable,
  input  logic             req,
  input  logic             req_tag,
  input  logic             core_up,
  input  logic [2:0]       launch_target,
  output logic             ack,
  output logic             ack_tag,
  output logic [31:0]      rdata,
  output logic             fabric_up,
  output logic             reg_access,
  input  logic [31:0]      reg_rdata,
  output logic [3:0]       cfg_req,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REGISTER,
    PARTITION,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic       clear;
  logic       req_sync;
  logic       tag_sync;
  logic       armed;
  logic       core_up_sync;
  logic       reset_seen;
  logic       request_low_seen;
  logic       accept;
  logic [3:0] partition;
  logic       cfg_done;
  logic       capture;
  logic       rdata_clk;

  // Clear this half synchronously while the fabric half's flag is low: from a bus reset that the
  // fabric half takes until that half has seen this half's clear
  mpx_sync u_fabric_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_cleared),
    .q     (fabric_up)
  );

  assign clear = ~fabric_up;

  // Synchronize the request with its tag, which is steady before the request rises
  mpx_sync #(
    .WIDTH (2)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({req_tag, req}),
    .q     ({tag_sync, req_sync})
  );

  // Follow the fabric half's view of the core reset.
  // This synchronizer has no reset, so that a short core reset pulse cannot make the view
  // look low before the fabric half has really seen the pulse.
  mpx_sync u_core_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // Take no request after a core reset until the fabric half has seen that reset come and
  // go, and the request has been seen low. A request that the fabric half launched before
  // it saw a short pulse is then answered ERROR there and never performed here.
  // The clear must not reset these flags, or a request raised during the clear would wait forever.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen       <= 1'b0;
      request_low_seen <= 1'b0;
      armed            <= 1'b0;
    end else begin
      if (!core_up_sync) begin
        reset_seen <= 1'b1;
      end
      if (!req_sync) begin
        request_low_seen <= 1'b1;
      end
      if (reset_seen & request_low_seen & core_up_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign accept = (state == IDLE) & req_sync & armed;

  // Decode the partition and its acknowledge
  for (genvar m = 0; m < 4; m++) begin : gen_partition
    assign partition[m] = ~launch_target[2] & (launch_target[1:0] == 2'(m));
  end

  assign cfg_req = partition & {4{state == PARTITION}};
  assign cfg_done = |(cfg_ack & partition);
  assign reg_access = state == REGISTER;

  // Run the transfer and hold the acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      ack     <= 1'b0;
      ack_tag <= 1'b0;
    end else if (clear) begin
      state   <= IDLE;
      ack     <= 1'b0;
      ack_tag <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            ack_tag <= tag_sync;
            if (launch_target[2]) begin
              state <= REGISTER;
            end else begin
              state <= PARTITION;
            end
          end
        end
        REGISTER: begin
          ack   <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        PARTITION: begin
          if (cfg_done) begin
            ack   <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read data while it crosses
  assign capture = reg_access | ((state == PARTITION) & cfg_done);

  mpx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_access) begin
      rdata <= reg_rdata;
    end else begin
      rdata <= {16'd0, cfg_rdata[launch_target[1:0]]};
    end
  end

endmodule
