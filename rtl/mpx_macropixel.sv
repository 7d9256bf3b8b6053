// Macropixel partition

module mpx_macropixel #(
  parameter int unsigned WINDOW_BINS = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [255:0] bin_in,
  input  logic [15:0]  fine_in,
  output logic [31:0]  event_data,
  output logic         event_valid,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,
  output logic         cfg_ack,
  input  logic         shot_start,
  input  logic         shot_gate,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched in the netlist, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic             clock_gate_open;

  logic             first_p2;
  logic             gated_p2;
  logic             gated_p3;
  logic             gated_p4;
  logic             first_p5;
  logic             last_p5;
  logic [15:0]      fine_p4;
  logic [8:0]       coarse_p4;
  logic [9:0]       shot_index_p4;

  logic [63:0]      spad_enable;
  logic [3:0][5:0]  holdoff_after;
  logic [2:0]       holdoff_over;
  logic [3:0]       k_active;
  logic [1:0]       read_select;

  logic [15:0][3:0] group_window;
  logic [3:0][15:0] bin_window;
  logic [15:0][4:0] group_pass_count;
  logic [15:0][9:0] group_ambient;

  logic [3:0][4:0]  window_count;
  logic [3:0]       qualify;

  logic [15:0]      last_ambient_sum;
  logic [15:0]      last_events;
  logic [15:0]      last_later;

  // Open the clock gates in scan and while reset is asserted. Registers
  // behind a gate then see clock edges in reset, so they also reset in a
  // simulation that holds reset low from time zero without a falling edge.
  assign clock_gate_open = scan_en | test_mode | ~rst_core_n;
  assign scan_out = '0;

  // Frame flags, fine codes and timestamps
  mpx_frame_control u_frame (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .shot_start    (shot_start),
    .shot_gate     (shot_gate),
    .fine_in       (fine_in),
    .first_p2      (first_p2),
    .gated_p2      (gated_p2),
    .gated_p3      (gated_p3),
    .gated_p4      (gated_p4),
    .first_p5      (first_p5),
    .last_p5       (last_p5),
    .fine_p4       (fine_p4),
    .coarse_p4     (coarse_p4),
    .shot_index_p4 (shot_index_p4)
  );

  // Group columns
  for (genvar g = 0; g < 16; g++) begin : gen_group
    logic [3:0][3:0] group_bins;

    // Take SPADs 4g to 4g+3 from every bin
    for (genvar b = 0; b < 4; b++) begin : gen_bin
      assign group_bins[b] = bin_in[64*b+4*g +: 4];
      assign bin_window[b][g] = group_window[g][b];
    end

    mpx_group #(
      .WINDOW_BINS (WINDOW_BINS)
    ) u_group (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .bin_in        (group_bins),
      .spad_enable   (spad_enable[4*g +: 4]),
      .holdoff_after (holdoff_after),
      .holdoff_over  (holdoff_over),
      .first         (first_p2),
      .gated         (gated_p2),
      .read_select   (read_select),
      .in_window     (group_window[g]),
      .pass_count    (group_pass_count[g]),
      .ambient       (group_ambient[g])
    );
  end

  // Window count and threshold at P4
  mpx_coincidence u_coincidence (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .in_window    (bin_window),
    .k_minus_1    (k_active),
    .gated        (gated_p3),
    .window_count (window_count),
    .qualify      (qualify)
  );

  // Event word at P5
  mpx_capture u_capture (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .window_count (window_count),
    .qualify      (qualify),
    .fine         (fine_p4),
    .coarse       (coarse_p4),
    .shot_index   (shot_index_p4),
    .event_data   (event_data),
    .event_valid  (event_valid)
  );

  // Per-shot totals
  mpx_shot_stats u_stats (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_enable      (clock_gate_open),
    .pass_count       (group_pass_count),
    .gated_p4         (gated_p4),
    .first_p5         (first_p5),
    .last_p5          (last_p5),
    .event_valid      (event_valid),
    .later            (event_data[11:10]),
    .last_ambient_sum (last_ambient_sum),
    .last_events      (last_events),
    .last_later       (last_later)
  );

  // Config registers
  mpx_partition_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_enable      (clock_gate_open),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_ack          (cfg_ack),
    .shot_start       (shot_start),
    .group_ambient    (group_ambient),
    .last_ambient_sum (last_ambient_sum),
    .last_events      (last_events),
    .last_later       (last_later),
    .shot_index       (shot_index_p4),
    .read_select      (read_select),
    .spad_enable      (spad_enable),
    .holdoff_after    (holdoff_after),
    .holdoff_over     (holdoff_over),
    .k_active         (k_active)
  );

endmodule
