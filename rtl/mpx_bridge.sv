// Clock-domain bridge

module mpx_bridge (
  input  logic             clk_fabric,
  input  logic             ahb_hresetn,
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic [2:0]       start_target,
  input  logic [7:0]       start_addr,
  input  logic             start_write,
  input  logic [19:0]      start_wdata,
  output logic             done,
  output logic             fail,
  output logic             core_up,
  output logic [31:0]      rdata,
  output logic [7:0]       launch_addr,
  output logic             launch_write,
  output logic [19:0]      launch_wdata,
  output logic             abort,
  output logic             reg_access,
  input  logic [31:0]      reg_rdata,
  output logic [3:0]       cfg_req,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata
);

  logic       req;
  logic       req_tag;
  logic [2:0] launch_target;
  logic       ack;
  logic       ack_tag;
  logic       fabric_up;
  logic       core_cleared;

  mpx_bridge_fabric u_fabric (
    .clk           (clk_fabric),
    .rst_n         (ahb_hresetn),
    .core_reset_n  (core_reset_n),
    .test_enable   (test_enable),
    .start         (start),
    .start_target  (start_target),
    .start_addr    (start_addr),
    .start_write   (start_write),
    .start_wdata   (start_wdata),
    .done          (done),
    .fail          (fail),
    .core_up       (core_up),
    .req           (req),
    .req_tag       (req_tag),
    .launch_target (launch_target),
    .launch_addr   (launch_addr),
    .launch_write  (launch_write),
    .launch_wdata  (launch_wdata),
    .ack           (ack),
    .ack_tag       (ack_tag),
    .fabric_up     (fabric_up),
    .core_cleared  (core_cleared)
  );

  mpx_bridge_core u_core (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .core_cleared  (core_cleared),
    .test_enable   (test_enable),
    .req           (req),
    .req_tag       (req_tag),
    .core_up       (core_up),
    .launch_target (launch_target),
    .ack           (ack),
    .ack_tag       (ack_tag),
    .rdata         (rdata),
    .fabric_up     (fabric_up),
    .reg_access    (reg_access),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  assign abort = ~fabric_up;

endmodule
