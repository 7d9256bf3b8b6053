// Bridge fabric half

module mpx_bridge_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [2:0]  start_target,
  input  logic [7:0]  start_addr,
  input  logic        start_write,
  input  logic [19:0] start_wdata,
  output logic        done,
  output logic        fail,
  output logic        core_up,
  output logic        req,
  output logic        req_tag,
  output logic [2:0]  launch_target,
  output logic [7:0]  launch_addr,
  output logic        launch_write,
  output logic [19:0] launch_wdata,
  input  logic        ack,
  input  logic        ack_tag,
  input  logic        fabric_up,
  output logic        core_cleared
);

  logic [1:0] core_stretch;
  logic       fabric_up_sync;
  logic       ack_sync;
  logic       ack_tag_sync;
  logic       busy;
  logic       ready;
  logic       launch;
  logic       launch_clk;

  // Stretch the core domain's synchronized reset, the one that resets the core half, over two fabric edges
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_stretch <= '0;
    end else begin
      core_stretch <= {core_stretch[0], 1'b1};
    end
  end

  // Keep the core view out of the bus reset, so that the first access after it is served
  mpx_sync u_core_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_stretch[1]),
    .q     (core_up)
  );

  // Synchronize the core half's view of the fabric reset, and its acknowledge
  mpx_sync #(
    .RESET_VALUE (1'b1)
  ) u_fabric_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_up),
    .q     (fabric_up_sync)
  );

  mpx_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ack_tag, ack}),
    .q     ({ack_tag_sync, ack_sync})
  );

  // Launch only after the core half has passed through its clear since the bus reset.
  // An acknowledge still in flight from before the reset then cannot end a new transfer.
  // The core half clears on this flag low, so the two halves act on the same capture of the bus reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cleared <= 1'b0;
    end else if (!fabric_up_sync) begin
      core_cleared <= 1'b1;
    end
  end

  // Launch after the last acknowledge has fallen, and end only on this transfer's tag
  assign ready = core_cleared & fabric_up_sync & ~ack_sync;
  assign launch = busy & ~req & ready & core_up;
  assign done = busy & req & ack_sync & (ack_tag_sync == req_tag) & core_up;
  assign fail = busy & ~core_up;

  // Run the four-phase handshake, cleared while the core is down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      req     <= 1'b0;
      req_tag <= 1'b0;
    end else if (!core_up) begin
      busy    <= 1'b0;
      req     <= 1'b0;
      req_tag <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (launch) begin
        req <= 1'b1;
      end else if (done) begin
        req <= 1'b0;
      end
      if (done) begin
        req_tag <= ~req_tag;
      end
    end
  end

  // Hold the transfer for the core half from launch to the next launch
  mpx_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_target <= start_target;
    launch_addr   <= start_addr;
    launch_write  <= start_write;
    launch_wdata  <= start_wdata;
  end

  // Check that a transfer starts only on an idle bridge
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    ~start | ~busy);

endmodule
