// Partition config bus master

module mpx_config_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        seq_req,
  input  logic        seq_write,
  input  logic [7:0]  seq_addr,
  input  logic [15:0] seq_wdata,
  output logic        seq_ack,
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_addr,
  input  logic [15:0] bridge_wdata,
  input  logic        bridge_abort,
  output logic        bridge_ack,
  output logic [15:0] rsp_rdata,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [15:0] cfg_rdata
);

  logic       bridge_issued;
  logic       issue_bridge;
  logic       issue;
  logic [2:0] bridge_owner;
  logic       request_clk;
  logic       response_clk;

  // Let the sequencer go first and hold the bridge request
  assign issue_bridge = bridge_req & ~bridge_issued & ~bridge_abort & ~seq_req;
  assign issue = seq_req | issue_bridge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req       <= 1'b0;
      bridge_issued <= 1'b0;
    end else begin
      cfg_req <= issue;
      if (issue_bridge) begin
        bridge_issued <= 1'b1;
      end else if (bridge_ack) begin
        bridge_issued <= 1'b0;
      end
    end
  end

  // Drive the request fields
  mpx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (seq_req) begin
      cfg_write <= seq_write;
      cfg_addr  <= seq_addr;
      cfg_wdata <= seq_wdata;
    end else begin
      cfg_write <= bridge_write;
      cfg_addr  <= bridge_addr;
      cfg_wdata <= bridge_wdata;
    end
  end

  // Follow each request's owner to its acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_owner <= '0;
    end else begin
      bridge_owner <= {bridge_owner[1:0], issue_bridge};
    end
  end

  // Register the response for its requester
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ack    <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      seq_ack    <= cfg_ack & ~bridge_owner[2];
      bridge_ack <= cfg_ack & bridge_owner[2];
    end
  end

  mpx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (cfg_ack),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= cfg_rdata;
  end

  // Check that a bridge acknowledge belongs to an issued request
  a_bridge_ack_issued : assert property (@(posedge clk) disable iff (!rst_n)
    ~bridge_ack | bridge_issued);

endmodule
