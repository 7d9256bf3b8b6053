// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF = 6.0;
  localparam real FABRIC_HALF = 10.0;
  localparam real FABRIC_PHASE = 3.1;

  localparam logic [31:0] ID_VALUE = 32'h4D505834;

  localparam logic [31:0] ADDRESS_ID = 32'h0000;
  localparam logic [31:0] ADDRESS_STATUS = 32'h0004;
  localparam logic [31:0] ADDRESS_FABRIC_SPARE = 32'h0010;
  localparam logic [31:0] ADDRESS_CTRL = 32'h0100;
  localparam logic [31:0] ADDRESS_GATE = 32'h0104;
  localparam logic [31:0] ADDRESS_SEQ_STATUS = 32'h0108;
  localparam logic [31:0] ADDRESS_MISSED_SHOTS = 32'h010C;
  localparam logic [31:0] ADDRESS_SHOT_INDEX = 32'h0110;
  localparam logic [31:0] ADDRESS_DROPS = 32'h0120;
  localparam logic [31:0] ADDRESS_FIFO_LEVEL = 32'h0130;
  localparam logic [31:0] ADDRESS_K_TABLE = 32'h0140;
  localparam logic [31:0] ADDRESS_UNMAPPED = 32'h2000;

  localparam logic [7:0] PART_SPAD_ENABLE = 8'h40;
  localparam logic [7:0] PART_HOLDOFF = 8'h44;
  localparam logic [7:0] PART_K_NEXT = 8'h45;
  localparam logic [7:0] PART_K_ACTIVE = 8'h46;
  localparam logic [7:0] PART_LAST_AMBIENT = 8'h47;
  localparam logic [7:0] PART_SHOT_INDEX = 8'h4A;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_PATTERN = 2;

  localparam int TRANSFER_LIMIT = 200;
  localparam int WORD_LIMIT = 2000;
  localparam int PRINT_LIMIT = 10;
  // Events of one coincidence in a six-bin window
  localparam int EVENTS_PER_SHOT = 2;

  // Ports, every input known from time zero
  logic clk_core = 1'b0;
  logic rst_core_n = !$test$plusargs("reset_at_zero");
  logic clk_fabric = 1'b0;
  logic [255:0] fe_bin0 = '0;
  logic [255:0] fe_bin1 = '0;
  logic [255:0] fe_bin2 = '0;
  logic [255:0] fe_bin3 = '0;
  logic [15:0] fe_fine0 = '0;
  logic [15:0] fe_fine1 = '0;
  logic [15:0] fe_fine2 = '0;
  logic [15:0] fe_fine3 = '0;
  logic laser_fire = 1'b0;
  wire [33:0] ro_data;
  wire ro_valid;
  logic ro_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  logic ahb_hresetn = !$test$plusargs("reset_at_zero");
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  mocoa_mpx dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .fe_bin0       (fe_bin0),
    .fe_bin1       (fe_bin1),
    .fe_bin2       (fe_bin2),
    .fe_bin3       (fe_bin3),
    .fe_fine0      (fe_fine0),
    .fe_fine1      (fe_fine1),
    .fe_fine2      (fe_fine2),
    .fe_fine3      (fe_fine3),
    .laser_fire    (laser_fire),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Single-slave bus, kept known while the slave's ready is unknown
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // Clocks
  initial forever #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  // Optional waveform
  initial begin
    string vcd_file;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, fourstate_tb);
    end
  end

  // ----------------------------------------------------------------------
  // Unknown-value checks

  int unknown_errors = 0;
  int other_errors = 0;
  int printed_unknown = 0;
  int printed_other = 0;
  int checked_edges = 0;
  int checked_words = 0;
  int checked_reads = 0;
  bit core_reset_acted = 1'b0;
  bit fabric_reset_acted = 1'b0;
  string step = "power-up";

  // Mark a reset as acted at its falling edge or at the first clock edge it holds
  always @(negedge rst_core_n) core_reset_acted = 1'b1;
  always @(negedge ahb_hresetn) fabric_reset_acted = 1'b1;
  always @(posedge clk_core) if (rst_core_n === 1'b0) core_reset_acted <= 1'b1;
  always @(posedge clk_fabric) if (ahb_hresetn === 1'b0) fabric_reset_acted <= 1'b1;

  // Count an error and print the first few of each kind
  function automatic void report(bit unknown, string message);
    if (unknown) begin
      unknown_errors++;
      if (printed_unknown++ >= PRINT_LIMIT) return;
    end else begin
      other_errors++;
      if (printed_other++ >= PRINT_LIMIT) return;
    end
    $display("fourstate_tb: ERROR at %0.1f ns in %s: %s", $realtime, step, message);
  endfunction

  // Flag a value with an unknown bit
  function automatic void expect_known(string name, logic [63:0] value, int width, string clock);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (^(value & mask) === 1'bx) report(1'b1, $sformatf("%s is %0h at a %s edge", name, value & mask, clock));
  endfunction

  // Check the control outputs at both edges of both clocks
  function automatic void check_outputs(string clock);
    checked_edges++;
    expect_known("scan_out", 64'(scan_out), 20, clock);
    if (core_reset_acted) begin
      expect_known("ro_valid", 64'(ro_valid), 1, clock);
      if (ro_valid === 1'b1) expect_known("ro_data while ro_valid is 1", 64'(ro_data), 34, clock);
    end
    if (fabric_reset_acted) begin
      expect_known("ahb_hreadyout", 64'(ahb_hreadyout), 1, clock);
      expect_known("ahb_hresp", 64'(ahb_hresp), 1, clock);
    end
  endfunction

  always @(clk_core) check_outputs(clk_core ? "clk_core rising" : "clk_core falling");
  always @(clk_fabric) check_outputs(clk_fabric ? "clk_fabric rising" : "clk_fabric falling");

  // ----------------------------------------------------------------------
  // Core side: frames, laser and readout

  int core_edge = 0;
  int shot_edge = -1000;
  bit laser_request = 1'b0;
  int laser_left = 0;
  int ready_mode = READY_LOW;
  int words = 0;
  int events [4];
  int markers [4];
  logic [9:0] marker_index [4];

  // Frame of one macropixel: a five-group burst and one ambient SPAD
  function automatic logic [255:0] frame_for(int m, int edge_number, int frame);
    logic [255:0] spads;
    spads = '0;
    if (frame == 2 + m) begin
      for (int g = 0; g < 5; g++) spads[64 + 4 * g] = 1'b1;
    end
    if (edge_number % 3 == m % 3) spads[128 + 63] = 1'b1;
    return spads;
  endfunction

  always @(posedge clk_core) begin
    int frame;
    core_edge++;

    // Take the word that moves at this edge
    if (ro_valid === 1'b1 && ro_ready === 1'b1 && ^ro_data !== 1'bx) begin
      int m;
      m = int'(ro_data[33:32]);
      words++;
      if (ro_data[16:12] == 5'd0) begin
        markers[m]++;
        marker_index[m] = ro_data[9:0];
      end else begin
        events[m]++;
      end
    end

    // Drive the next cycle after a hold time
    #1;
    if (laser_request) begin
      laser_fire = 1'b1;
      laser_left = 3;
      laser_request = 1'b0;
      shot_edge = core_edge + 1;
    end else if (laser_left > 0) begin
      laser_left--;
      if (laser_left == 0) laser_fire = 1'b0;
    end
    frame = core_edge - shot_edge;
    fe_bin0 = frame_for(0, core_edge, frame);
    fe_bin1 = frame_for(1, core_edge, frame);
    fe_bin2 = frame_for(2, core_edge, frame);
    fe_bin3 = frame_for(3, core_edge, frame);
    fe_fine0 = 16'(core_edge * 37);
    fe_fine1 = 16'(core_edge * 37 + 11);
    fe_fine2 = 16'(core_edge * 37 + 22);
    fe_fine3 = 16'(core_edge * 37 + 33);
    case (ready_mode)
      READY_LOW: ro_ready = 1'b0;
      READY_HIGH: ro_ready = 1'b1;
      default: ro_ready = (core_edge % 4) != 0;
    endcase
  end

  // Clear the word counts
  task automatic clear_counts();
    words = 0;
    for (int m = 0; m < 4; m++) begin
      events[m] = 0;
      markers[m] = 0;
      marker_index[m] = 'x;
    end
  endtask

  // Request a shot and wait for its frames to pass
  task automatic fire_shot(int frames);
    @(posedge clk_core);
    laser_request = 1'b1;
    repeat (frames + 12) @(posedge clk_core);
  endtask

  // Wait for one marker round and check the shot's words
  task automatic expect_shot(logic [9:0] index);
    int waited;
    waited = 0;
    while (!(markers[0] == 1 && markers[1] == 1 && markers[2] == 1 && markers[3] == 1) && waited <= WORD_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited > WORD_LIMIT)
      report(1'b0, $sformatf("no full marker round after %0d core cycles: markers %0d %0d %0d %0d",
                             WORD_LIMIT, markers[0], markers[1], markers[2], markers[3]));
    $display("fourstate_tb: shot %0d read out: %0d words, events %0d %0d %0d %0d",
             index, words, events[0], events[1], events[2], events[3]);
    for (int m = 0; m < 4; m++) begin
      if (events[m] != EVENTS_PER_SHOT)
        report(1'b0, $sformatf("macropixel %0d gave %0d events, expected %0d", m, events[m], EVENTS_PER_SHOT));
      if (marker_index[m] !== index)
        report(1'b0, $sformatf("marker of macropixel %0d carries shot %0h, expected %0h", m, marker_index[m], index));
    end
  endtask

  // ----------------------------------------------------------------------
  // Fabric side: AHB-Lite manager

  // Align to just after a fabric edge
  task automatic fabric_align();
    @(posedge clk_fabric);
    #1;
  endtask

  // Run one transfer from address phase to the end of its data phase
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;

    // Drive the address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < TRANSFER_LIMIT);

    // Drive the data phase and go idle
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < TRANSFER_LIMIT);
    if (waits >= TRANSFER_LIMIT) begin
      report(1'b0, $sformatf("transfer at %08h did not end in %0d fabric cycles", address, TRANSFER_LIMIT));
      $display("fourstate_tb: stopped by a hung transfer");
      $finish;
    end

    // Take the response
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (!write && !error) begin
      checked_reads++;
      expect_known($sformatf("ahb_hrdata of the read at %08h", address), 64'(rdata), 32, "clk_fabric rising");
    end
    #1;
    ahb_hwdata = '0;
  endtask

  // Read and write without a check of the response
  task automatic ahb_read(logic [31:0] address, output logic [31:0] rdata, output bit error);
    ahb_transfer(1'b0, address, '0, rdata, error);
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, wdata, unused, error);
  endtask

  // Read and compare an OKAY read
  task automatic expect_read(logic [31:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    ahb_read(address, rdata, error);
    if (error) report(1'b0, $sformatf("read at %08h ended with ERROR", address));
    else if (rdata !== expected) report(1'b0, $sformatf("read at %08h gave %08h, expected %08h", address, rdata, expected));
  endtask

  task automatic expect_write(logic [31:0] address, logic [31:0] wdata);
    bit error;
    ahb_write(address, wdata, error);
    if (error) report(1'b0, $sformatf("write at %08h ended with ERROR", address));
  endtask

  // Read without comparing the value
  task automatic any_read(logic [31:0] address);
    logic [31:0] rdata;
    bit error;
    ahb_read(address, rdata, error);
    if (error) report(1'b0, $sformatf("read at %08h ended with ERROR", address));
  endtask

  // Expect the two-cycle ERROR response
  task automatic expect_error(bit write, logic [31:0] address);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(write, address, 32'h1, rdata, error);
    if (!error) report(1'b0, $sformatf("access at %08h ended with OKAY, expected ERROR", address));
  endtask

  // Address of a partition register
  function automatic logic [31:0] partition_address(int m, logic [7:0] register);
    return 32'h1000 + 32'(m) * 32'h400 + {22'd0, register, 2'b00};
  endfunction

  // Poll STATUS until the bridge sees the core domain
  task automatic wait_core_up();
    logic [31:0] rdata;
    bit error;
    bit up;
    up = 1'b0;
    for (int i = 0; i < 20 && !up; i++) begin
      ahb_read(ADDRESS_STATUS, rdata, error);
      up = !error && rdata === 32'd1;
    end
    if (!up) report(1'b0, "STATUS bit 0 did not rise after the core reset");
  endtask

  // Read the registers that a shot leaves behind
  task automatic read_shot_registers(logic [9:0] index);
    expect_read(ADDRESS_SHOT_INDEX, {22'd0, index});
    expect_read(ADDRESS_MISSED_SHOTS, 32'd0);
    for (int m = 0; m < 4; m++) begin
      expect_read(ADDRESS_FIFO_LEVEL + 32'(4 * m), 32'd0);
      expect_read(ADDRESS_DROPS + 32'(4 * m), 32'd0);
      any_read(partition_address(m, PART_LAST_AMBIENT));
      expect_read(partition_address(m, PART_SHOT_INDEX), {22'd0, index});
    end
    expect_read(ADDRESS_SEQ_STATUS, 32'd0);
  endtask

  // ----------------------------------------------------------------------
  // Sequence

  initial begin : run
    logic [31:0] rdata;
    bit error;

    // Start with every register unknown, the resets low from time zero or high
    if ($test$plusargs("reset_at_zero")) begin
      $display("fourstate_tb: power-up with registers unknown and both resets low from time zero");
      step = "both resets";
    end else begin
      $display("fourstate_tb: power-up with registers unknown and both resets high");
      #20;

      // Assert both resets between edges
      step = "both resets";
      $display("fourstate_tb: assert rst_core_n and ahb_hresetn");
      rst_core_n = 1'b0;
      ahb_hresetn = 1'b0;
    end
    repeat (5) @(posedge clk_fabric);
    #1;
    ahb_hresetn = 1'b1;
    #7.5;
    rst_core_n = 1'b1;
    $display("fourstate_tb: released both resets");

    // Read and write through the bus
    step = "bus after both resets";
    ready_mode = READY_HIGH;
    fabric_align();
    expect_read(ADDRESS_ID, ID_VALUE);
    wait_core_up();
    expect_read(ADDRESS_FABRIC_SPARE, 32'd0);
    expect_read(ADDRESS_CTRL, 32'h2);
    expect_read(ADDRESS_GATE, 32'h1FF);
    expect_read(ADDRESS_K_TABLE, 32'h30000);
    expect_write(ADDRESS_GATE, 32'd15);
    expect_read(ADDRESS_GATE, 32'd15);
    expect_write(ADDRESS_CTRL, 32'h3);
    expect_read(ADDRESS_CTRL, 32'h3);
    expect_read(partition_address(2, PART_K_ACTIVE), 32'd3);
    expect_write(partition_address(3, PART_HOLDOFF), 32'd4);
    expect_read(partition_address(3, PART_HOLDOFF), 32'd4);
    expect_read(partition_address(1, PART_SPAD_ENABLE), 32'hFFFF);
    expect_error(1'b0, ADDRESS_UNMAPPED);
    expect_error(1'b1, ADDRESS_UNMAPPED);
    $display("fourstate_tb: bus reads and writes done");

    // Run a shot with ro_ready high
    step = "shot 0";
    clear_counts();
    fire_shot(16);
    expect_shot(10'd0);
    fabric_align();
    read_shot_registers(10'd0);
    $display("fourstate_tb: shot 0 registers read");

    // Leave a shot's words waiting with ro_ready low
    step = "shot 1 held";
    ready_mode = READY_LOW;
    clear_counts();
    fire_shot(16);
    repeat (10) @(posedge clk_core);
    if (ro_valid !== 1'b1) report(1'b0, "no word waits on the readout port with ro_ready low");
    $display("fourstate_tb: shot 1 words wait with ro_ready low");

    // Reset the core domain alone during a partition read
    step = "core reset";
    fabric_align();
    fork
      ahb_read(partition_address(1, PART_K_NEXT), rdata, error);
      begin
        #45.3;
        rst_core_n = 1'b0;
        $display("fourstate_tb: assert rst_core_n alone during a partition read");
      end
    join
    $display("fourstate_tb: partition read ended with %s", error ? "ERROR" : "OKAY");
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_STATUS, 32'd0);
    expect_error(1'b0, ADDRESS_CTRL);
    repeat (3) @(posedge clk_core);
    #3.7;
    rst_core_n = 1'b1;
    $display("fourstate_tb: released rst_core_n");

    // Recheck after the core reset
    step = "bus after core reset";
    fabric_align();
    wait_core_up();
    expect_read(ADDRESS_CTRL, 32'h2);
    expect_read(ADDRESS_SHOT_INDEX, 32'h3FF);
    expect_read(ADDRESS_FIFO_LEVEL, 32'd0);
    expect_write(ADDRESS_GATE, 32'd7);
    expect_write(ADDRESS_CTRL, 32'h1);
    expect_read(partition_address(0, PART_K_ACTIVE), 32'd3);

    // Run a shot with ro_ready toggling
    step = "shot after core reset";
    clear_counts();
    ready_mode = READY_PATTERN;
    fire_shot(8);
    expect_shot(10'd0);
    ready_mode = READY_HIGH;
    fabric_align();
    read_shot_registers(10'd0);
    $display("fourstate_tb: shot after the core reset read out");

    // Reset the fabric domain alone during a core read and a running shot
    step = "fabric reset";
    clear_counts();
    @(posedge clk_core);
    laser_request = 1'b1;
    fabric_align();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDRESS_SEQ_STATUS;
    ahb_hwrite = 1'b0;
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    @(posedge clk_fabric);
    #4.2;
    ahb_hresetn = 1'b0;
    $display("fourstate_tb: assert ahb_hresetn alone during a core read and a shot");
    repeat (3) @(posedge clk_fabric);
    #1;
    ahb_hresetn = 1'b1;
    $display("fourstate_tb: released ahb_hresetn");

    // Recheck after the fabric reset
    step = "bus after fabric reset";
    fabric_align();
    expect_read(ADDRESS_SEQ_STATUS, 32'd0);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CTRL, 32'h1);
    expect_read(ADDRESS_GATE, 32'd7);
    expect_write(partition_address(2, PART_K_NEXT), 32'd2);
    expect_read(partition_address(2, PART_K_NEXT), 32'd2);
    expect_shot(10'd1);
    fabric_align();
    read_shot_registers(10'd1);
    $display("fourstate_tb: shot during the fabric reset read out");

    // Let the last words settle
    step = "end";
    repeat (20) @(posedge clk_core);
    $display("fourstate_tb: checked %0d clock edges, %0d readout words, %0d read data phases",
             checked_edges, checked_words, checked_reads);
    $display("fourstate_tb: end of sequence, %0d unknown values, %0d other errors", unknown_errors, other_errors);
    $finish;
  end

  // Count the checked readout words
  always @(posedge clk_core) if (ro_valid === 1'b1 && ro_ready === 1'b1) checked_words++;

  // Stop a run that hangs
  initial begin
    #200000;
    $display("fourstate_tb: stopped at the time limit of 200 us");
    $finish;
  end

endmodule
