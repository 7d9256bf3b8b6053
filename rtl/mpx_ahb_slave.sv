// AHB-Lite slave

module mpx_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hsel,
  input  logic [13:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_up,
  output logic        start,
  output logic [2:0]  start_target,
  output logic [7:0]  start_addr,
  output logic        start_write,
  input  logic        done,
  input  logic        fail,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D505834;

  typedef enum logic [1:0] {
    READY,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        accept;
  logic        size_ok;
  logic        fabric_hit;
  logic        core_hit;
  logic        partition_hit;
  logic        error;
  logic        fabric_read;
  logic [31:0] fabric_rdata;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;
  logic        start_clk;

  // Decode the address phase
  assign accept = hsel & hready & htrans_active & (state == READY);
  assign size_ok = hsize == 3'b010;
  assign fabric_hit = haddr[13:8] == 6'h00;
  assign core_hit = haddr[13:8] == 6'h01;
  assign partition_hit = haddr[13:12] == 2'b01;

  assign error = accept & (~size_ok | ~(fabric_hit | core_hit | partition_hit) | ((core_hit | partition_hit) & ~core_up));
  assign start = accept & size_ok & (core_hit | partition_hit) & core_up;
  assign fabric_read = accept & size_ok & fabric_hit & ~hwrite;

  // Read the fabric registers
  always_comb begin
    case (haddr[7:2])
      6'h00:   fabric_rdata = ID_VALUE;
      6'h01:   fabric_rdata = {31'd0, core_up};
      default: fabric_rdata = '0;
    endcase
  end

  // Hold the core transfer's address phase for the bridge
  mpx_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_target <= core_hit ? 3'b100 : {1'b0, haddr[11:10]};
    start_addr   <= core_hit ? {2'b00, haddr[7:2]} : haddr[9:2];
    start_write  <= hwrite;
  end

  // Answer with no wait, with wait states from the bridge, or with the two-cycle ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        READY: begin
          if (error) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (start) begin
            state     <= WAIT;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        WAIT: begin
          if (fail) begin
            state     <= ERROR;
            hresp     <= 1'b1;
          end else if (done) begin
            state     <= READY;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state     <= READY;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
      endcase
    end
  end

  // Load the read data of a completed read
  assign rdata_load = fabric_read | ((state == WAIT) & done & ~start_write);
  assign rdata_next = fabric_read ? fabric_rdata : bridge_rdata;

  mpx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= rdata_next;
    end
  end

endmodule
