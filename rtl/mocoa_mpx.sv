// Four-macropixel coincidence cluster

module mocoa_mpx (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic [255:0] fe_bin0,
  input  logic [255:0] fe_bin1,
  input  logic [255:0] fe_bin2,
  input  logic [255:0] fe_bin3,
  input  logic [15:0]  fe_fine0,
  input  logic [15:0]  fe_fine1,
  input  logic [15:0]  fe_fine2,
  input  logic [15:0]  fe_fine3,
  input  logic         laser_fire,
  output logic [33:0]  ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,
  input  logic         ahb_hsel,
  // Only haddr[13:2], htrans[1] and hwdata[19:0] are used, and burst and protection are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  input  logic         ahb_hresetn,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched in the netlist, so the RTL leaves their inputs unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic             test_enable;
  logic             core_reset_sync;
  logic             core_reset_n;

  logic [3:0][31:0] event_data;
  logic [3:0]       event_valid;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       cfg_ack;
  logic [3:0][3:0]  partition_scan_out;

  logic             shot_start;
  logic             shot_gate;
  logic             marker;
  logic [9:0]       shot_index;
  logic             shot_active;
  logic [9:0]       frame_count;
  logic             k_running;
  logic             missed;
  logic [3:0]       kcmd_req;
  logic             kcmd_write;
  logic [7:0]       kcmd_addr;
  logic [15:0]      kcmd_wdata;
  logic [3:0]       kcmd_ack;
  logic [3:0][15:0] rsp_rdata;

  logic [3:0]       pop;
  logic [3:0]       head_valid;
  logic [3:0][31:0] head_word;
  logic [3:0][9:0]  level;
  logic [3:0]       pending;
  logic [3:0]       drop;
  logic             push;
  logic [33:0]      push_data;
  logic             space;

  logic             shot_enable;
  logic             auto_k;
  logic [8:0]       length_m1;
  logic [7:0][19:0] k_table;

  logic             start;
  logic [2:0]       start_target;
  logic [7:0]       start_addr;
  logic             start_write;
  logic             done;
  logic             fail;
  logic             core_up;
  logic [31:0]      bridge_rdata;
  logic [7:0]       launch_addr;
  logic             launch_write;
  logic [19:0]      launch_wdata;
  logic             abort;
  logic             reg_access;
  logic [31:0]      reg_rdata;
  logic [3:0]       bridge_cfg_req;
  logic [3:0]       bridge_cfg_ack;

  assign test_enable = scan_en | test_mode;

  // Synchronize the core reset release, bypassed in test mode.
  // The synchronizer holds the active-high reset, so that its output falls at the first
  // clock edge or reset edge even in a two-state simulation that starts from zero.
  mpx_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b0),
    .q     (core_reset_sync)
  );

  assign core_reset_n = test_mode ? rst_core_n : ~core_reset_sync;

  // Macropixel partitions
  mpx_macropixel u_mpx0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .bin_in      (fe_bin0),
    .fine_in     (fe_fine0),
    .event_data  (event_data[0]),
    .event_valid (event_valid[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .shot_start  (shot_start),
    .shot_gate   (shot_gate),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (partition_scan_out[0])
  );

  mpx_macropixel u_mpx1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .bin_in      (fe_bin1),
    .fine_in     (fe_fine1),
    .event_data  (event_data[1]),
    .event_valid (event_valid[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .shot_start  (shot_start),
    .shot_gate   (shot_gate),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (partition_scan_out[1])
  );

  mpx_macropixel u_mpx2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .bin_in      (fe_bin2),
    .fine_in     (fe_fine2),
    .event_data  (event_data[2]),
    .event_valid (event_valid[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .shot_start  (shot_start),
    .shot_gate   (shot_gate),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (partition_scan_out[2])
  );

  mpx_macropixel u_mpx3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .bin_in      (fe_bin3),
    .fine_in     (fe_fine3),
    .event_data  (event_data[3]),
    .event_valid (event_valid[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .shot_start  (shot_start),
    .shot_gate   (shot_gate),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (partition_scan_out[3])
  );

  // Pass the partition chains and hold the top's own chains low
  assign scan_out = {4'd0, partition_scan_out};

  // Config masters, sequencer first
  mpx_config_master u_cfg0 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .seq_req      (kcmd_req[0]),
    .seq_write    (kcmd_write),
    .seq_addr     (kcmd_addr),
    .seq_wdata    (kcmd_wdata),
    .seq_ack      (kcmd_ack[0]),
    .bridge_req   (bridge_cfg_req[0]),
    .bridge_write (launch_write),
    .bridge_addr  (launch_addr),
    .bridge_wdata (launch_wdata[15:0]),
    .bridge_abort (abort),
    .bridge_ack   (bridge_cfg_ack[0]),
    .rsp_rdata    (rsp_rdata[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0])
  );

  mpx_config_master u_cfg1 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .seq_req      (kcmd_req[1]),
    .seq_write    (kcmd_write),
    .seq_addr     (kcmd_addr),
    .seq_wdata    (kcmd_wdata),
    .seq_ack      (kcmd_ack[1]),
    .bridge_req   (bridge_cfg_req[1]),
    .bridge_write (launch_write),
    .bridge_addr  (launch_addr),
    .bridge_wdata (launch_wdata[15:0]),
    .bridge_abort (abort),
    .bridge_ack   (bridge_cfg_ack[1]),
    .rsp_rdata    (rsp_rdata[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1])
  );

  mpx_config_master u_cfg2 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .seq_req      (kcmd_req[2]),
    .seq_write    (kcmd_write),
    .seq_addr     (kcmd_addr),
    .seq_wdata    (kcmd_wdata),
    .seq_ack      (kcmd_ack[2]),
    .bridge_req   (bridge_cfg_req[2]),
    .bridge_write (launch_write),
    .bridge_addr  (launch_addr),
    .bridge_wdata (launch_wdata[15:0]),
    .bridge_abort (abort),
    .bridge_ack   (bridge_cfg_ack[2]),
    .rsp_rdata    (rsp_rdata[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2])
  );

  mpx_config_master u_cfg3 (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .seq_req      (kcmd_req[3]),
    .seq_write    (kcmd_write),
    .seq_addr     (kcmd_addr),
    .seq_wdata    (kcmd_wdata),
    .seq_ack      (kcmd_ack[3]),
    .bridge_req   (bridge_cfg_req[3]),
    .bridge_write (launch_write),
    .bridge_addr  (launch_addr),
    .bridge_wdata (launch_wdata[15:0]),
    .bridge_abort (abort),
    .bridge_ack   (bridge_cfg_ack[3]),
    .rsp_rdata    (rsp_rdata[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3])
  );

  // Event FIFOs, each written straight from its partition's event register
  mpx_event_fifo u_fifo0 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .event_data  (event_data[0]),
    .event_valid (event_valid[0]),
    .marker      (marker),
    .shot_index  (shot_index),
    .shot_active (shot_active),
    .frame_count (frame_count),
    .pop         (pop[0]),
    .head_valid  (head_valid[0]),
    .head_word   (head_word[0]),
    .level       (level[0]),
    .pending     (pending[0]),
    .drop        (drop[0])
  );

  mpx_event_fifo u_fifo1 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .event_data  (event_data[1]),
    .event_valid (event_valid[1]),
    .marker      (marker),
    .shot_index  (shot_index),
    .shot_active (shot_active),
    .frame_count (frame_count),
    .pop         (pop[1]),
    .head_valid  (head_valid[1]),
    .head_word   (head_word[1]),
    .level       (level[1]),
    .pending     (pending[1]),
    .drop        (drop[1])
  );

  mpx_event_fifo u_fifo2 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .event_data  (event_data[2]),
    .event_valid (event_valid[2]),
    .marker      (marker),
    .shot_index  (shot_index),
    .shot_active (shot_active),
    .frame_count (frame_count),
    .pop         (pop[2]),
    .head_valid  (head_valid[2]),
    .head_word   (head_word[2]),
    .level       (level[2]),
    .pending     (pending[2]),
    .drop        (drop[2])
  );

  mpx_event_fifo u_fifo3 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .event_data  (event_data[3]),
    .event_valid (event_valid[3]),
    .marker      (marker),
    .shot_index  (shot_index),
    .shot_active (shot_active),
    .frame_count (frame_count),
    .pop         (pop[3]),
    .head_valid  (head_valid[3]),
    .head_word   (head_word[3]),
    .level       (level[3]),
    .pending     (pending[3]),
    .drop        (drop[3])
  );

  // Shot sequencer
  mpx_sequencer u_seq (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .laser_fire  (laser_fire),
    .shot_enable (shot_enable),
    .auto_k      (auto_k),
    .length_m1   (length_m1),
    .k_table     (k_table),
    .pending     (pending),
    .shot_start  (shot_start),
    .shot_gate   (shot_gate),
    .marker      (marker),
    .shot_index  (shot_index),
    .shot_active (shot_active),
    .frame_count (frame_count),
    .k_running   (k_running),
    .missed      (missed),
    .kcmd_req    (kcmd_req),
    .kcmd_write  (kcmd_write),
    .kcmd_addr   (kcmd_addr),
    .kcmd_wdata  (kcmd_wdata),
    .kcmd_ack    (kcmd_ack),
    .kcmd_rdata  (rsp_rdata)
  );

  // Merge and readout
  mpx_merge u_merge (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .head_valid (head_valid),
    .head_word  (head_word),
    .space      (space),
    .pop        (pop),
    .push       (push),
    .push_data  (push_data)
  );

  mpx_readout u_readout (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .push      (push),
    .push_data (push_data),
    .space     (space),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready)
  );

  // Core registers
  mpx_registers u_regs (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .access       (reg_access),
    .access_write (launch_write),
    .access_addr  (launch_addr[5:0]),
    .access_wdata (launch_wdata),
    .access_rdata (reg_rdata),
    .shot_active  (shot_active),
    .k_running    (k_running),
    .pending      (pending),
    .missed       (missed),
    .shot_index   (shot_index),
    .drop         (drop),
    .level        (level),
    .shot_enable  (shot_enable),
    .auto_k       (auto_k),
    .length_m1    (length_m1),
    .k_table      (k_table)
  );

  // AHB-Lite slave and bridge
  mpx_ahb_slave u_ahb (
    .clk           (clk_fabric),
    .rst_n         (ahb_hresetn),
    .test_enable   (test_enable),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr[13:2]),
    .htrans_active (ahb_htrans[1]),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .core_up       (core_up),
    .start         (start),
    .start_target  (start_target),
    .start_addr    (start_addr),
    .start_write   (start_write),
    .done          (done),
    .fail          (fail),
    .bridge_rdata  (bridge_rdata)
  );

  mpx_bridge u_bridge (
    .clk_fabric   (clk_fabric),
    .ahb_hresetn  (ahb_hresetn),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .test_enable  (test_enable),
    .start        (start),
    .start_target (start_target),
    .start_addr   (start_addr),
    .start_write  (start_write),
    .start_wdata  (ahb_hwdata[19:0]),
    .done         (done),
    .fail         (fail),
    .core_up      (core_up),
    .rdata        (bridge_rdata),
    .launch_addr  (launch_addr),
    .launch_write (launch_write),
    .launch_wdata (launch_wdata),
    .abort        (abort),
    .reg_access   (reg_access),
    .reg_rdata    (reg_rdata),
    .cfg_req      (bridge_cfg_req),
    .cfg_ack      (bridge_cfg_ack),
    .cfg_rdata    (rsp_rdata)
  );

endmodule
