// Bridge reset-capture check

`timescale 1ns/1ps

// The script writes the forces for the level under test
`include "capture_force.svh"

module bridge_capture_tb;

  localparam real CORE_HALF = 6.0;
  localparam real FABRIC_HALF = 10.0;
  localparam real FABRIC_PHASE = 3.1;
  localparam real PULSE_WIDTH = 0.2;

  // Place a core pulse 1.5 ns after a core edge. Fabric edges fall 3.1 ns after core edges modulo 4 ns,
  // so the pulse is at least 1.4 ns from either clock.
  localparam real CORE_PULSE_DELAY = 1.5;

  // Place a pulse into one synchronizer stage 0.5 ns before a core edge, where a stage that rst_core_n sets
  // alone gives the shortest synchronized reset
  localparam real STAGE_PULSE_LEAD = 0.5;

  // The fabric half's stretcher takes a low pulse of the synchronized core reset only if it lasts this long.
  // This is a model of a far load, not a measured width.
  localparam real STRETCH_MIN_WIDTH = 2.0;

  localparam int TRANSFER_LIMIT = 400;
  localparam int ERROR_EDGES = 4;
  localparam int RETRY_LIMIT = 4;

  localparam logic [31:0] ID_VALUE = 32'h4D505834;
  localparam logic [31:0] GATE_RESET = 32'h1FF;
  localparam logic [31:0] HOLDOFF_RESET = 32'd4;

  localparam logic [31:0] ADDRESS_ID = 32'h0000;
  localparam logic [31:0] ADDRESS_STATUS = 32'h0004;
  localparam logic [31:0] ADDRESS_GATE = 32'h0104;
  localparam logic [7:0] PART_HOLDOFF = 8'h44;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic clk_fabric = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  logic ahb_hresetn = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [33:0] ro_data;
  wire ro_valid;
  wire [19:0] scan_out;

  mocoa_mpx dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .fe_bin0       (256'd0),
    .fe_bin1       (256'd0),
    .fe_bin2       (256'd0),
    .fe_bin3       (256'd0),
    .fe_fine0      (16'd0),
    .fe_fine1      (16'd0),
    .fe_fine2      (16'd0),
    .fe_fine3      (16'd0),
    .laser_fire    (1'b0),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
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
      $dumpvars(0, bridge_capture_tb);
    end
  end

  // ----------------------------------------------------------------------
  // Core domain reset as the interface defines it

  // The core domain leaves reset at the second clk_core edge after its reset ends, whether that
  // reset came from rst_core_n or from a pulse forced into the synchronizer
  bit core_reset_on = 1'b0;
  int core_edges_after = 2;
  int fabric_edges_after = 1000;

  always @(negedge rst_core_n) core_reset_on = 1'b1;

  always @(posedge rst_core_n) begin
    core_reset_on = 1'b0;
    core_edges_after = 0;
  end

  always @(posedge clk_core) begin
    if (!core_reset_on && core_edges_after < 2) begin
      core_edges_after <= core_edges_after + 1;
      if (core_edges_after == 1) fabric_edges_after <= 0;
    end
  end

  always @(posedge clk_fabric) fabric_edges_after <= fabric_edges_after + 1;

  // Count fabric edges from the rise of the bus reset
  int bus_edges_after = 1000;

  always @(posedge ahb_hresetn) bus_edges_after = 0;
  always @(posedge clk_fabric) bus_edges_after <= bus_edges_after + 1;

  // ----------------------------------------------------------------------
  // Case bookkeeping

  string case_name = "start";
  string case_detail = "";
  int case_errors = 0;
  int cases_run = 0;
  int cases_failed = 0;
  bit hung = 1'b0;
  int hung_transfers = 0;
  int sampled_bus_edge = 0;

  function automatic void fail(string message);
    case_errors++;
    $display("bridge_capture_tb: FAIL %s: %s%s", case_name, message, case_detail);
  endfunction

  function automatic void note(string message);
    $display("bridge_capture_tb: %s: %s", case_name, message);
  endfunction

  task automatic begin_case(string name, string purpose);
    case_name = name;
    case_detail = "";
    case_errors = 0;
    hung = 1'b0;
    cases_run++;
    $display("bridge_capture_tb: case %s: %s", name, purpose);
  endtask

  task automatic end_case();
    string stop;
    stop = hung ? ", stopped at a hung transfer" : "";
    if (case_errors == 0) begin
      $display("bridge_capture_tb: case %s: PASS", case_name);
    end else begin
      cases_failed++;
      $display("bridge_capture_tb: case %s: FAIL, errors: %0d%s", case_name, case_errors, stop);
    end
  endtask

  // ----------------------------------------------------------------------
  // Fabric half's stretcher as a far load of the synchronized core reset

  // The stretcher's reset stays inactive when its pin falls and acts only if the pin is still low
  // STRETCH_MIN_WIDTH later, until the pin rises. Netlists drive the flops' internal reset from
  // stretch_active. The RTL has no such net, so the register is held, and clocked here while held.
  wire stretch_reset_n = `STRETCH_RESET_N;
  logic stretch_active = 1'b0;
  logic [1:0] stretch_held = 2'b00;
  bit stretch_holding = 1'b0;
  int stretch_falls = 0;

  initial begin
    `STRETCH_ATTACH
  end

  always @(posedge clk_fabric) begin
    if (stretch_holding) begin
      `STRETCH_CLOCK
    end
  end

  initial begin : far_load
    realtime fall_time;
    logic [1:0] value_at_fall;
    forever begin
      wait (stretch_reset_n === 1'b1);
      wait (stretch_reset_n !== 1'b1);
      fall_time = $realtime;
      stretch_falls++;
      value_at_fall = `STRETCH_VALUE;
      `STRETCH_HOLD
      stretch_holding = 1'b1;

      // Wait for the minimum width or the rise, whichever comes first
      fork
        #(STRETCH_MIN_WIDTH);
        wait (stretch_reset_n === 1'b1);
      join_any
      disable fork;
      stretch_holding = 1'b0;

      if (stretch_reset_n !== 1'b1) begin
        if (value_at_fall === 2'b11 && `STRETCH_VALUE !== 2'b11)
          fail($sformatf("stretcher left 11 while its reset was held inactive, now %b", `STRETCH_VALUE));
        `STRETCH_TAKE
        stretch_active = 1'b1;
        #0.001;
        if (`STRETCH_VALUE !== 2'b00) fail($sformatf("stretcher reads %b with its reset active", `STRETCH_VALUE));
        wait (stretch_reset_n === 1'b1);
        stretch_active = 1'b0;
        `STRETCH_FREE
        note($sformatf("stretcher's reset pin low from %0.1f ns for %0.1f ns, reset taken from %0.1f ns", fall_time,
                       $realtime - fall_time, fall_time + STRETCH_MIN_WIDTH));
      end else begin
        `STRETCH_FREE
        note($sformatf("%0.1f ns low pulse on the stretcher's reset pin at %0.1f ns, stretcher held out of it",
                       $realtime - fall_time, fall_time));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Resets and forced captures

  // Reset state of each synchronizer stage that rst_core_n sets, as the bench last saw it
  logic stage_reset_state [`CORE_STAGES];

  // Assert both resets over running clocks and release the bus reset just after a fabric edge
  task automatic reset_both();
    @(posedge clk_fabric);
    #4.0;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (5) @(posedge clk_fabric);
    for (int stage = 0; stage < `CORE_STAGES; stage++) stage_reset_state[stage] = `CORE_STAGE_VALUE(stage);
    #1.0;
    ahb_hresetn = 1'b1;
    #7.5;
    rst_core_n = 1'b1;
  endtask

  // Set every synchronizer flop for a moment, with rst_core_n left high.
  // Released flops keep their value until the next clock edge.
  task automatic core_pulse();
    int falls;
    @(posedge clk_core);
    #(CORE_PULSE_DELAY);
    falls = stretch_falls;
    `CORE_CAPTURE_TAKE
    core_reset_on = 1'b1;
    #(PULSE_WIDTH);
    `CORE_CAPTURE_FREE
    core_reset_on = 1'b0;
    core_edges_after = 0;
    note($sformatf("%0.1f ns pulse forced into %s at %0.1f ns", PULSE_WIDTH, `CORE_CAPTURE_NAME,
                   $realtime - PULSE_WIDTH));
    if (stretch_falls == falls) fail("the stretcher's reset did not fall with the pulse");
  endtask

  function automatic string stage_name(int stage);
    string stage_text;
    stage_text = "";
    `CORE_STAGE_NAME(stage)
    return stage_text;
  endfunction

  // Set one synchronizer stage alone for a moment just before a core edge, with rst_core_n left high.
  // A first stage passes the pulse on at the edge, so the stretcher's reset is looked at just after it.
  task automatic stage_pulse(int stage);
    int falls;
    @(posedge clk_core);
    #(2.0 * CORE_HALF - STAGE_PULSE_LEAD);
    falls = stretch_falls;
    `CORE_STAGE_TAKE(stage)
    core_reset_on = 1'b1;
    #(PULSE_WIDTH / 2.0);
    if (`CORE_STAGE_VALUE(stage) !== stage_reset_state[stage])
      fail($sformatf("%s reads %b when forced, its reset state is %b", stage_name(stage),
                     `CORE_STAGE_VALUE(stage), stage_reset_state[stage]));
    #(PULSE_WIDTH / 2.0);
    `CORE_STAGE_FREE(stage)
    core_reset_on = 1'b0;
    core_edges_after = 0;
    note($sformatf("%0.1f ns pulse forced into %s alone at %0.1f ns, %0.1f ns before a clk_core edge", PULSE_WIDTH,
                   stage_name(stage), $realtime - PULSE_WIDTH, STAGE_PULSE_LEAD));
    @(posedge clk_core);
    #0.1;
    if (stretch_falls == falls) fail("the stretcher's reset did not fall by the clk_core edge after the pulse");
  endtask

  // Pulse the bus reset low between fabric edges, with the core half's own capture, if any, held out of it
  task automatic bus_pulse();
    @(posedge clk_fabric);
    #5.0;
    `BUS_CAPTURE_HOLD
    ahb_hresetn = 1'b0;
    #(PULSE_WIDTH);
    ahb_hresetn = 1'b1;
    #0.1;
    `BUS_CAPTURE_FREE
    note($sformatf("%0.1f ns low pulse on ahb_hresetn at %0.1f ns, core-domain capture held out: %s", PULSE_WIDTH,
                   $realtime - PULSE_WIDTH - 0.1, `BUS_CAPTURE_NAME));
  endtask

  // ----------------------------------------------------------------------
  // AHB-Lite manager

  task automatic fabric_align();
    @(posedge clk_fabric);
    #1.0;
  endtask

  function automatic bit bridged(logic [31:0] address);
    return address[13:8] == 6'h01 || address[13:12] == 2'b01;
  endfunction

  function automatic logic [31:0] partition_address(int m, logic [7:0] register);
    return 32'h1000 + 32'(m) * 32'h400 + {22'd0, register, 2'b00};
  endfunction

  // Run one transfer from its address phase, driven now, to the end of its data phase.
  // Returns the outcome that the interface's reset rules give for the edge that sampled it.
  task automatic transfer(input bit write, input string name, input logic [31:0] address,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output bit expect_error, output int edge_after_core);
    int waits;
    bit in_reset;
    bit last_error_wait;
    string kind, value, outcome, sampled, unit;

    rdata = 'x;
    error = 1'b0;
    expect_error = 1'b0;
    edge_after_core = 0;
    if (hung) return;
    kind = write ? "write" : "read";

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    if (ahb_hready !== 1'b1) fail($sformatf("%s of %s sampled while ahb_hready is %b", kind, name, ahb_hready));
    in_reset = core_reset_on || core_edges_after < 2;
    edge_after_core = in_reset ? 0 : fabric_edges_after + 1;
    sampled_bus_edge = bus_edges_after + 1;
    expect_error = bridged(address) && (in_reset || edge_after_core <= ERROR_EDGES);

    // Data phase, idle address
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    last_error_wait = 1'b0;
    @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1 && waits < TRANSFER_LIMIT) begin
      last_error_wait = ahb_hresp === 1'b1;
      waits++;
      @(posedge clk_fabric);
    end
    if (waits >= TRANSFER_LIMIT) begin
      fail($sformatf("%s of %s (%08h) did not end within %0d fabric cycles, ahb_hreadyout %b",
                     kind, name, address, TRANSFER_LIMIT, ahb_hreadyout));
      hung = 1'b1;
      hung_transfers++;
      return;
    end
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    #1.0;
    ahb_hwdata = '0;

    // Outcome against the rules
    value = "";
    if (write) value = $sformatf(" = %0h", wdata);
    outcome = error ? "ERROR" : "OKAY";
    if (!write && !error) outcome = $sformatf("OKAY %08h", rdata);
    sampled = "";
    if (bridged(address)) begin
      if (in_reset) sampled = ", sampled in core reset";
      else sampled = $sformatf(", sampled at fabric edge %0d after core reset", edge_after_core);
      if (sampled_bus_edge <= 10) sampled = {sampled, $sformatf(" and %0d after bus reset", sampled_bus_edge)};
    end
    unit = "states";
    if (waits == 1) unit = "state";
    note($sformatf("%s %s%s: %s after %0d wait %s%s", kind, name, value, outcome, waits, unit, sampled));
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail($sformatf("%s of %s ended with ahb_hresp %b", kind, name, ahb_hresp));
    if (error && !last_error_wait) fail($sformatf("%s of %s ended with ERROR without its first cycle", kind, name));
    if (!error && bridged(address) && waits == 0) fail($sformatf("%s of %s ended with no wait state", kind, name));
    if (!bridged(address) && waits != 0) fail($sformatf("%s of %s took %0d wait states, expected none", kind, name, waits));
    if (error != expect_error) begin
      string expected;
      expected = expect_error ? "ERROR" : "OKAY";
      fail($sformatf("%s of %s ended with %s, expected %s", kind, name, outcome, expected));
    end
  endtask

  // Read and compare, expecting whatever the rules give
  task automatic read_check(string name, logic [31:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    transfer(1'b0, name, address, '0, rdata, error, expect_error, edge_after_core);
    if (!hung && !error && rdata !== expected) fail($sformatf("read of %s gave %08h, expected %08h", name, rdata, expected));
  endtask

  // Read a fabric register whose value may be either of two
  task automatic read_either(string name, logic [31:0] address, logic [31:0] first, logic [31:0] second);
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    transfer(1'b0, name, address, '0, rdata, error, expect_error, edge_after_core);
    if (!hung && !error && rdata !== first && rdata !== second)
      fail($sformatf("read of %s gave %08h, expected %08h or %08h", name, rdata, first, second));
  endtask

  task automatic write_check(string name, logic [31:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    transfer(1'b1, name, address, wdata, rdata, error, expect_error, edge_after_core);
  endtask

  // Read a bridged register until it is served, each try checked against the rules
  task automatic read_served(string name, logic [31:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    int tries;
    tries = 0;
    do begin
      transfer(1'b0, name, address, '0, rdata, error, expect_error, edge_after_core);
      tries++;
    end while (!hung && error && tries < RETRY_LIMIT);
    if (hung) return;
    if (error) fail($sformatf("read of %s not served in %0d tries", name, RETRY_LIMIT));
    else if (rdata !== expected) fail($sformatf("read of %s gave %08h, expected %08h", name, rdata, expected));
  endtask

  // Poll STATUS until the bridge sees the core domain
  task automatic wait_core_up();
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    for (int i = 0; i < 20; i++) begin
      transfer(1'b0, "STATUS", ADDRESS_STATUS, '0, rdata, error, expect_error, edge_after_core);
      if (hung || (!error && rdata === 32'd1)) return;
    end
    fail("STATUS bit 0 did not rise after the reset");
  endtask

  // ----------------------------------------------------------------------
  // Cases

  // Start each case from both resets, so that a hung bus does not carry over
  task automatic start_case(string name, string purpose);
    begin_case(name, purpose);
    reset_both();
    note("both resets asserted and released");
    fabric_align();
    wait_core_up();
  endtask

  task automatic case_baseline();
    start_case("baseline", "bus access after both resets");
    read_check("ID", ADDRESS_ID, ID_VALUE);
    write_check("GATE", ADDRESS_GATE, 32'h55);
    read_check("GATE", ADDRESS_GATE, 32'h55);
    read_check("STATUS", ADDRESS_STATUS, 32'd1);
    end_case();
  endtask

  // Core pulse that only the core reset synchronizer takes, then bus access at once
  task automatic case_core_pulse();
    logic [31:0] holdoff;
    holdoff = partition_address(1, PART_HOLDOFF);
    start_case("core_pulse", "pulse taken by the core reset synchronizer alone, then access at once");
    write_check("GATE", ADDRESS_GATE, 32'h55);
    write_check("HOLDOFF[1]", holdoff, 32'h15);
    read_check("HOLDOFF[1]", holdoff, 32'h15);
    core_pulse();
    fabric_align();
    read_either("STATUS", ADDRESS_STATUS, 32'd0, 32'd1);
    read_served("GATE", ADDRESS_GATE, GATE_RESET);
    read_check("HOLDOFF[1]", holdoff, HOLDOFF_RESET);
    write_check("HOLDOFF[1]", holdoff, 32'h2A);
    read_check("HOLDOFF[1]", holdoff, 32'h2A);
    read_check("STATUS", ADDRESS_STATUS, 32'd1);
    end_case();
  endtask

  // Each stage that rst_core_n sets, pulsed alone, then access as after a core pulse
  task automatic case_core_stage_alone();
    logic [31:0] holdoff;
    holdoff = partition_address(3, PART_HOLDOFF);
    start_case("core_stage_alone", "pulse into each synchronizer stage that rst_core_n sets, one at a time");
    for (int stage = 0; stage < `CORE_STAGES && !hung; stage++) begin
      case_detail = "";
      write_check("GATE", ADDRESS_GATE, 32'h60 + 32'(stage));
      write_check("HOLDOFF[3]", holdoff, 32'h18 + 32'(stage));
      read_check("HOLDOFF[3]", holdoff, 32'h18 + 32'(stage));
      stage_pulse(stage);
      case_detail = $sformatf(", after the pulse into %s", stage_name(stage));
      fabric_align();
      read_either("STATUS", ADDRESS_STATUS, 32'd0, 32'd1);
      read_served("GATE", ADDRESS_GATE, GATE_RESET);
      read_check("HOLDOFF[3]", holdoff, HOLDOFF_RESET);
      write_check("HOLDOFF[3]", holdoff, 32'h2C);
      read_check("HOLDOFF[3]", holdoff, 32'h2C);
      read_check("STATUS", ADDRESS_STATUS, 32'd1);
    end
    case_detail = "";
    end_case();
  endtask

  // A GATE write at each of the first five fabric edges after the core domain leaves reset
  task automatic case_core_pulse_edges();
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    start_case("core_pulse_edges", "GATE write sampled at fabric edge 1 to 5 after a core pulse");
    for (int k = 1; k <= ERROR_EDGES + 1 && !hung; k++) begin
      core_pulse();

      // Wait for the core domain to leave reset, then for the edge before the one that samples
      @(posedge clk_core);
      @(posedge clk_core);
      #0.5;
      for (int e = 1; e < k; e++) @(posedge clk_fabric);
      if (k > 1) #1.0;
      transfer(1'b1, "GATE", ADDRESS_GATE, 32'hA0 + 32'(k), rdata, error, expect_error, edge_after_core);
      if (hung) break;
      if (edge_after_core != k) fail($sformatf("write sampled at fabric edge %0d, placed for edge %0d", edge_after_core, k));

      // Read back once the bridge is up again
      repeat (8) @(posedge clk_fabric);
      #1.0;
      read_check("GATE", ADDRESS_GATE, (k <= ERROR_EDGES) ? GATE_RESET : 32'hA0 + 32'(k));
    end
    end_case();
  endtask

  // Bus pulse that the fabric registers take and the core domain does not
  task automatic case_bus_pulse();
    logic [31:0] holdoff;
    holdoff = partition_address(2, PART_HOLDOFF);
    start_case("bus_pulse", "ahb_hresetn pulse taken by the fabric registers alone, then access at once");
    write_check("GATE", ADDRESS_GATE, 32'h55);
    write_check("HOLDOFF[2]", holdoff, 32'h2A);
    read_check("HOLDOFF[2]", holdoff, 32'h2A);
    bus_pulse();
    read_check("GATE", ADDRESS_GATE, 32'h55);
    if (!hung && sampled_bus_edge != 1) fail($sformatf("GATE read sampled at fabric edge %0d after the bus reset, placed for edge 1", sampled_bus_edge));
    read_check("STATUS", ADDRESS_STATUS, 32'd1);
    read_check("HOLDOFF[2]", holdoff, 32'h2A);
    write_check("HOLDOFF[2]", holdoff, 32'h11);
    read_check("HOLDOFF[2]", holdoff, 32'h11);
    read_check("GATE", ADDRESS_GATE, 32'h55);
    end_case();
  endtask

  // Core pulse, then a bus reset over four fabric edges released just after an edge
  task automatic case_core_then_bus_reset();
    logic [31:0] rdata;
    bit error, expect_error;
    int edge_after_core;
    start_case("core_then_bus_reset", "core pulse, then ahb_hresetn low over four fabric edges");
    write_check("GATE", ADDRESS_GATE, 32'h55);
    core_pulse();
    #1.0;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge clk_fabric);
    #1.0;
    ahb_hresetn = 1'b1;
    note("ahb_hresetn held low over four fabric edges");

    // The first read meets both rules, and the core reset's ERROR window decides
    transfer(1'b0, "GATE", ADDRESS_GATE, '0, rdata, error, expect_error, edge_after_core);
    if (!hung && sampled_bus_edge != 1)
      fail($sformatf("GATE read sampled at fabric edge %0d after the bus reset, placed for edge 1", sampled_bus_edge));
    if (!hung && !error && rdata !== GATE_RESET) fail($sformatf("read of GATE gave %08h, expected %08h", rdata, GATE_RESET));
    if (error) read_served("GATE", ADDRESS_GATE, GATE_RESET);
    read_check("STATUS", ADDRESS_STATUS, 32'd1);
    end_case();
  endtask

  // ----------------------------------------------------------------------
  // Sequence

  initial begin : run
    $display("bridge_capture_tb: level %s, transfer limit %0d fabric cycles", `CAPTURE_LEVEL, TRANSFER_LIMIT);
    $display("bridge_capture_tb: stretcher %s, held out of synchronized core reset pulses under %0.1f ns",
             `STRETCH_NAME, STRETCH_MIN_WIDTH);
    #20.0;
    case_baseline();
    case_core_pulse();
    case_core_pulse_edges();
    case_bus_pulse();
    case_core_then_bus_reset();
    case_core_stage_alone();
    $display("bridge_capture_tb: end of run, %0d cases, %0d failed, %0d hung transfers", cases_run, cases_failed,
             hung_transfers);
    $finish;
  end

  // Stop a run that hangs outside a transfer
  initial begin
    #500000;
    $display("bridge_capture_tb: stopped at the time limit of 500 us");
    $finish;
  end

endmodule
