// Cluster top-level testbench

`timescale 1ns/1ps

module mocoa_mpx_tb;

  import mocoa_mpx_model::*;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_PHASE = 3.1;

  localparam int FRAME_DARK = 0;
  localparam int FRAME_BRIGHT = 1;
  localparam int FRAME_RANDOM = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam int RACE_WRITES = 120;
  localparam int RACE_FIRST = 2;
  localparam int RACE_OFFSETS = 6;

  typedef enum int {
    EXPECT_ZERO_WAIT,
    EXPECT_BRIDGE,
    EXPECT_ERROR,
    EXPECT_ANY
  } ahb_expect_t;

  typedef struct {
    int id;
    bit write;
    bit [31:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit [1:0] trans;
    bit foreign;
    int foreign_wait;
    int start_edge;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    bit aborted;
    bit cut;
    bit [31:0] rdata;
    int waits;
    int issue_cycle;
    int done_cycle;
    int accept_edge;
    int done_edge;
    int release_edges;
    bit release_margin;
    ahb_expect_t expected;
  } ahb_result_t;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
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
  logic ahb_hresetn = 1'b1;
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

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 12.0;
  bit clocks_on = 1'b0;
  bit fabric_clock_on = 1'b0;
  bit core_started = 1'b0;
  cluster_model model;
  random_source random;
  random_source bus_random;

  // Core-side state
  int cycle = 0;
  int core_edges = 0;
  bit core_reset_seen = 1'b0;
  bit inputs_quiet = 1'b0;
  bit reset_noise = 1'b0;
  bit early_frames = 1'b0;
  int frame_mode [MACROPIXELS] = '{default: FRAME_DARK};
  int frame_level [MACROPIXELS] = '{default: 3};
  bit [255:0] frame_mask [MACROPIXELS] = '{default: '1};
  frame_script script;
  bit [255:0] frame_bins [MACROPIXELS] = '{default: '0};
  bit [15:0] frame_fine [MACROPIXELS] = '{default: '0};
  bit laser_arm = 1'b0;
  int laser_width = 1;
  int laser_left = 0;
  bit laser_now = 1'b0;
  bit laser_before = 1'b0;
  int requests = 0;
  int requests_refused = 0;
  int request_edge = 0;
  request_outcome_t request_result = REQUEST_IGNORED;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_run = 0;
  bit ready_now = 1'b0;
  int ready_streak = 0;
  int ready_high_last = 0;
  bit held_valid = 1'b0;
  bit [33:0] held_data = '0;
  int words = 0;
  int stream_events [MACROPIXELS] = '{default: 0};
  int stream_drops [MACROPIXELS] = '{default: 0};
  int stream_markers [MACROPIXELS] = '{default: 0};
  int core_falls = 0;
  bit core_reset_acted = 1'b0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  realtime core_edge_time = -1.0;
  bit core_released = 1'b0;
  realtime core_release_time = 0;

  // Workload records
  bit record_words = 1'b0;
  int record_written [MACROPIXELS][$];
  int record_delivered [MACROPIXELS][$];
  int record_first = 0;

  // Fabric-side state
  int fabric_edge = 0;
  realtime fabric_edge_time = 0;
  int core_fabric_edges = 0;
  bit core_fell_fabric = 1'b0;
  bit core_release_margin = 1'b1;
  int fabric_reset_edges = 0;
  int fabric_reset_from = -1;
  int fabric_reset_until = -1;
  ahb_request_t ahb_queue [$];
  ahb_result_t ahb_results [int];
  int ahb_next_id = 0;
  bit ahb_pipeline = 1'b1;
  bit ahb_random_upper = 1'b1;
  bit ap_valid = 1'b0;
  ahb_request_t ap;
  bit dp_valid = 1'b0;
  ahb_request_t dp;
  bit dp_error_first = 1'b0;
  int dp_waits = 0;
  int dp_falls = 0;
  ahb_expect_t dp_expect = EXPECT_ANY;
  int dp_accept_edge = 0;
  int dp_issue_cycle = 0;
  int dp_release_edges = 0;
  bit dp_release_margin = 1'b1;
  bit foreign_active = 1'b0;
  int foreign_left = 0;
  logic foreign_phase = 1'b0;
  logic foreign_ready = 1'b1;
  bit [31:0] uncertain_value [int];
  int ahb_transfers = 0;
  bit idle_wdata_hold = 1'b0;
  bit [31:0] idle_wdata = '0;

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  // Clocks
  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (fabric_clock_on);
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Track reset edges
  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    core_fell_fabric = 1'b1;
    core_released = 1'b0;
    core_falls++;
    core_fall_time = $realtime;
    if (model != null) model.reset();
  end

  // Take the rise; test mode bypasses the core reset synchronizer, so the core domain leaves reset with it
  always @(posedge rst_core_n) begin
    core_rise_time = $realtime;
    if (core_edge_time == $realtime) model.fail("rst_core_n rose at a clk_core edge");
    if (test_mode) release_core();
  end

  function automatic void release_core();
    if (core_released) return;
    core_released = 1'b1;
    core_release_time = $realtime;
  endfunction

  // Keep the rise of the core reset off clk_core edges.
  // The bench counts the synchronizer's two edges from the rise, and a rise at an edge would leave
  // that count to the simulator's order of events.
  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    if (rst_core_n && core_rise_time == $realtime) model.fail("rst_core_n rose at a clk_core edge");
  end

  // First clk_core edge after a time
  function automatic realtime core_edge_after(realtime when);
    return core_edge_time + core_period * ($floor((when - core_edge_time) / core_period) + 1.0);
  endfunction

  // Number of the first clk_fabric edge after a time
  function automatic int fabric_edge_after(realtime when);
    return fabric_edge + int'($floor((when - fabric_edge_time) / FABRIC_PERIOD)) + 1;
  endfunction

  // First clk_fabric edge after the core domain leaves reset, for a core reset released at rise_time
  function automatic int release_fabric_edge(realtime rise_time);
    return fabric_edge_after(core_edge_after(core_edge_after(rise_time)));
  endfunction

  // Frame of one macropixel
  function automatic bit [255:0] next_frame(int m);
    bit [255:0] spad_bits;
    spad_bits = '0;
    case (frame_mode[m])
      FRAME_BRIGHT: spad_bits = '1;
      FRAME_RANDOM: for (int i = 0; i < 8; i++) spad_bits[32*i +: 32] = random.sparse(frame_level[m]);
      default: spad_bits = '0;
    endcase
    spad_bits &= frame_mask[m];
    spad_bits |= script.take(cycle, m);
    return spad_bits;
  endfunction

  // Core clock: check the readout port, run the model, drive the next cycle
  always @(posedge clk_core) if (core_started) begin
    bit valid;
    bit [33:0] data;
    bit ready;
    bit running;
    bit request;
    bit laser_next;
    bit ready_next;
    valid = ro_valid;
    data = ro_data;
    ready = ready_now;
    cycle++;

    // Count edges since the core reset rose; the second releases the core domain
    if (!rst_core_n) core_edges = 0;
    else if (core_reset_seen) core_edges = 1;
    else if (core_edges < 1000000) core_edges++;
    core_reset_seen = 1'b0;
    if (core_edges == 2) release_core();
    running = core_edges >= 3;

    // Check the readout port
    // Outputs are judged only after a clk_core edge in reset: a netlist from a random start whose
    // reset synchronizer already reads "in reset" sees no falling reset, so its registers reset at that edge.
    if (core_edges <= 2) begin
      if (core_reset_acted) model.check(!valid, "ro_valid high while the core domain is in reset");
      if (!rst_core_n) core_reset_acted = 1'b1;
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        model.check(valid, "ro_valid fell while ro_ready was low");
        model.check(data == held_data, $sformatf("ro_data changed from %09h to %09h while ro_ready was low", held_data, data));
      end
      held_valid = valid && !ready;
      held_data = data;
      if (valid && ready) begin
        int m;
        int written;
        m = int'(data[33:32]);
        words++;
        if (data[16:12] == 0) begin
          stream_markers[m]++;
          stream_drops[m] += int'(data[31:22]);
        end else stream_events[m]++;
        written = model.deliver(cycle, m, data[31:0], ready_streak);
        if (record_words && written >= 0) begin
          record_written[m].push_back(written);
          record_delivered[m].push_back(cycle);
        end
      end
    end
    if (ready) ready_high_last = cycle - 1;
    ready_streak = ready ? ready_streak + 1 : 0;

    // Decide acceptance and take requests
    request = 1'b0;
    if (running) begin
      model.decide(cycle, ready);
      request = laser_now && !laser_before && core_edges >= 8;
      if (request) begin
        request_result = model.request(cycle);
        request_edge = cycle;
        requests++;
        if (request_result == REQUEST_REFUSED) requests_refused++;
        if (request_result == REQUEST_UNKNOWN)
          model.fail("the bench made a shot request whose outcome the model cannot decide");
      end
    end

    // Choose the next frames
    for (int m = 0; m < MACROPIXELS; m++) begin
      if (!rst_core_n && reset_noise) begin
        for (int i = 0; i < 8; i++) frame_bins[m][32*i +: 32] = random.next();
      end else if (inputs_quiet || core_edges < (early_frames ? 1 : 6)) frame_bins[m] = '0;
      else frame_bins[m] = next_frame(m);
      frame_fine[m] = 16'(random.next());
    end

    // Choose the laser level
    laser_next = 1'b0;
    if (!rst_core_n && reset_noise) laser_next = random.chance(50);
    else if (inputs_quiet || core_edges < 6) laser_next = 1'b0;
    else if (laser_left > 0) begin
      laser_next = 1'b1;
      laser_left--;
    end else if (laser_arm && !laser_now) begin
      laser_next = 1'b1;
      laser_left = laser_width - 1;
      laser_arm = 1'b0;
    end

    // Choose ro_ready
    case (ready_mode)
      READY_LOW: ready_next = 1'b0;
      READY_HIGH: ready_next = 1'b1;
      READY_RANDOM: ready_next = random.chance(ready_percent);
      default: begin
        if (ready_run <= 0) begin
          ready_next = !ready_now;
          ready_run = random.chance(50) ? 1 : 1 + int'(random.below(6));
        end else ready_next = ready_now;
        ready_run--;
      end
    endcase

    // Run the model on the frame of this cycle; the second edge after the rise releases the core
    if (core_edges >= 2) model.frame(cycle, frame_bins, frame_fine);
    model.close_cycle(cycle);

    laser_before = laser_now;
    laser_now = laser_next;
    ready_now = ready_next;
    fe_bin0 <= frame_bins[0];
    fe_bin1 <= frame_bins[1];
    fe_bin2 <= frame_bins[2];
    fe_bin3 <= frame_bins[3];
    fe_fine0 <= frame_fine[0];
    fe_fine1 <= frame_fine[1];
    fe_fine2 <= frame_fine[2];
    fe_fine3 <= frame_fine[3];
    laser_fire <= laser_next;
    ro_ready <= ready_next;
  end

  // Expected response of an accepted transfer
  function automatic ahb_expect_t expect_for(ahb_request_t request);
    int address;
    bit bridge;
    address = int'(request.address[13:0]);
    if (request.size != 3'd2) return EXPECT_ERROR;
    if (address == ADDRESS_ID || address == ADDRESS_STATUS) return EXPECT_ZERO_WAIT;
    if (address < 'h100) return EXPECT_ANY;
    bridge = (address < 'h200) || (address >= 'h1000 && address < 'h2000);
    if (!bridge) return EXPECT_ERROR;
    if (!rst_core_n || core_fabric_edges <= 4) return EXPECT_ERROR;
    if (core_fabric_edges == 5 && !core_release_margin) return EXPECT_ANY;
    return EXPECT_BRIDGE;
  endfunction

  // Apply a completed write to the model
  function automatic void model_write(bit [31:0] address, bit [31:0] data);
    int offset;
    offset = int'(address[13:0]);
    if (offset >= 'h100 && offset < 'h200) model.core_write(offset, data);
    else if (offset >= 'h1000 && offset < 'h2000)
      model.partition[(offset - 'h1000) / 'h400].write((offset % 'h400) / 4, data[15:0]);
  endfunction

  // Model value of a register
  function automatic bit [31:0] model_value(bit [31:0] address, output bit [31:0] care);
    int offset;
    bit [31:0] value;
    offset = int'(address[13:0]);
    care = '1;
    value = '0;
    if (offset == ADDRESS_ID) value = ID_VALUE;
    else if (offset == ADDRESS_STATUS) begin
      value = 32'(rst_core_n && core_fabric_edges >= 6);
      if (rst_core_n && core_fabric_edges >= 3 && core_fabric_edges < 6) care = 32'hFFFF_FFFE;
    end else if (offset >= 'h100 && offset < 'h200) model.core_expect(offset, cycle, value, care);
    else if (offset >= 'h1000 && offset < 'h2000)
      value = 32'(model.partition[(offset - 'h1000) / 'h400].read((offset % 'h400) / 4));
    return value;
  endfunction

  // Fabric clock: AHB-Lite manager and response checks
  always @(posedge clk_fabric) begin
    bit readyout;
    bit response;
    bit [31:0] rdata;
    bit ready;
    bit start_write;
    readyout = ahb_hreadyout;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    ready = ahb_hready;
    start_write = 1'b0;
    fabric_edge++;
    fabric_edge_time = $realtime;

    // Count edges since the core domain left reset, which the bridge's view follows
    if (!rst_core_n || core_fell_fabric || !core_released) core_fabric_edges = 0;
    else begin
      if (core_fabric_edges == 0) core_release_margin = ($realtime - core_release_time) >= 1.0;
      if (core_fabric_edges < 1000000) core_fabric_edges++;
    end
    core_fell_fabric = 1'b0;

    if (!ahb_hresetn) begin
      // Abandon transfers in bus reset
      fabric_reset_edges++;
      if (fabric_reset_edges > 2) begin
        model.check(readyout, "ahb_hreadyout low in bus reset");
        model.check(!response, "ahb_hresp high in bus reset");
      end
      if (dp_valid) abandon(dp, 1);
      if (ap_valid) abandon(ap, 0);
      dp_valid = 1'b0;
      ap_valid = 1'b0;
      foreign_active = 1'b0;
      while (ahb_queue.size() > 0 && ahb_queue[0].start_edge < fabric_edge) abandon(ahb_queue.pop_front(), 0);
      foreign_phase <= 1'b0;
      foreign_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      if (fabric_edge >= fabric_reset_until) present_next(1'b0);
    end else begin
      fabric_reset_edges = 0;

      // Finish or extend the data phase
      if (dp_valid) begin
        if (readyout) begin
          finish_data_phase(response, rdata);
          dp_valid = 1'b0;
        end else begin
          if (response) dp_error_first = 1'b1;
          else if (dp_error_first) model.fail("ahb_hresp fell inside an ERROR response");
          dp_waits++;
          if (dp_waits > 400) begin
            model.fail($sformatf("AHB transfer to %08h hung", dp.address));
            abandon(dp, 1);
            dp_valid = 1'b0;
          end
        end
      end else begin
        model.check(readyout, "ahb_hreadyout low with no transfer in its data phase");
        model.check(!response, "ahb_hresp high with no transfer in its data phase");
      end

      // Follow another slave's data phase
      if (foreign_active) begin
        if (foreign_ready) foreign_active = 1'b0;
        else foreign_left--;
      end

      // Take the address phase
      if (ap_valid && ready) begin
        ap_valid = 1'b0;
        if (ap.trans[1] == 1'b0) complete_plain(ap);
        else if (ap.foreign) begin
          foreign_active = 1'b1;
          foreign_left = ap.foreign_wait;
          complete_plain(ap);
        end else begin
          dp = ap;
          dp_valid = 1'b1;
          dp_error_first = 1'b0;
          dp_waits = 0;
          dp_falls = core_falls;
          dp_expect = expect_for(ap);
          dp_accept_edge = fabric_edge;
          dp_issue_cycle = cycle;
          dp_release_edges = core_fabric_edges;
          dp_release_margin = core_release_margin;
          start_write = ap.write;
        end
      end

      present_next(start_write);
      foreign_phase <= foreign_active;
      foreign_ready <= !foreign_active || foreign_left <= 0;
    end

    // Drive the bus reset
    ahb_hresetn <= !(fabric_edge >= fabric_reset_from && fabric_edge < fabric_reset_until);
  end

  // Present the next address and drive the bus
  function automatic void present_next(bit start_write);
    if (!ap_valid && ahb_queue.size() > 0 && ahb_queue[0].start_edge <= fabric_edge && (ahb_pipeline || !dp_valid)) begin
      ap = ahb_queue.pop_front();
      ap_valid = 1'b1;
    end
    if (ap_valid) begin
      ahb_hsel <= !ap.foreign;
      ahb_htrans <= ap.trans;
      ahb_haddr <= ap.address;
      ahb_hwrite <= ap.write;
      ahb_hsize <= ap.size;
    end else begin
      ahb_hsel <= bus_random.chance(30);
      ahb_htrans <= 2'b00;
      ahb_haddr <= bus_random.next();
      ahb_hwrite <= bus_random.chance(50);
      ahb_hsize <= 3'd2;
    end
    ahb_hburst <= 3'(bus_random.below(8));
    ahb_hprot <= 4'(bus_random.below(16));
    if (start_write) ahb_hwdata <= dp.data;
    else if (!dp_valid) ahb_hwdata <= idle_wdata_hold ? idle_wdata : bus_random.next();
  endfunction

  function automatic ahb_result_t empty_result();
    ahb_result_t result;
    result.done = 1'b0;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.cut = 1'b0;
    result.rdata = '0;
    result.waits = 0;
    result.issue_cycle = cycle;
    result.done_cycle = cycle;
    result.accept_edge = fabric_edge;
    result.done_edge = fabric_edge;
    result.release_edges = 0;
    result.release_margin = 1'b1;
    result.expected = EXPECT_ANY;
    return result;
  endfunction

  function automatic void complete_plain(ahb_request_t request);
    ahb_result_t result;
    result = empty_result();
    result.done = 1'b1;
    result.expected = EXPECT_ANY;
    result.issue_cycle = cycle;
    result.done_cycle = cycle;
    result.accept_edge = fabric_edge;
    result.done_edge = fabric_edge;
    ahb_results[request.id] = result;
  endfunction

  function automatic void abandon(ahb_request_t request, bit in_data_phase);
    ahb_result_t result;
    result = empty_result();
    result.done = 1'b1;
    result.aborted = 1'b1;
    result.expected = EXPECT_ANY;
    result.done_cycle = cycle;
    result.done_edge = fabric_edge;
    ahb_results[request.id] = result;
    if (in_data_phase && request.write) uncertain_value[int'(request.address[13:0])] = request.data;
  endfunction

  // Check a finished data phase against its expected response
  function automatic void finish_data_phase(bit response, bit [31:0] rdata);
    ahb_result_t result;
    bit cut;
    if (response && !dp_error_first) model.fail($sformatf("ERROR response to %08h without its first cycle", dp.address));
    if (!response && dp_error_first) model.fail($sformatf("ERROR response to %08h not held in its second cycle", dp.address));
    result = empty_result();
    result.done = 1'b1;
    result.error = response;
    result.rdata = rdata;
    result.waits = dp_waits - (response ? 1 : 0);
    result.issue_cycle = dp_issue_cycle;
    result.done_cycle = cycle;
    result.accept_edge = dp_accept_edge;
    result.done_edge = fabric_edge;
    result.release_edges = dp_release_edges;
    result.release_margin = dp_release_margin;
    result.expected = dp_expect;
    cut = core_falls != dp_falls;
    result.cut = cut;
    ahb_transfers++;
    case (dp_expect)
      EXPECT_ZERO_WAIT: begin
        model.check(!response, $sformatf("fabric register %08h answered ERROR", dp.address));
        model.check(dp_waits == 0, $sformatf("fabric register %08h took %0d wait states", dp.address, dp_waits));
      end
      EXPECT_ERROR: model.check(response, $sformatf("%s of %08h (size %0d) answered OKAY, expected ERROR",
                                                    dp.write ? "write" : "read", dp.address, dp.size));
      EXPECT_BRIDGE: begin
        if (!cut) begin
          model.check(!response, $sformatf("%s of %08h answered ERROR, expected OKAY",
                                           dp.write ? "write" : "read", dp.address));
          model.check(response || dp_waits >= 1, $sformatf("core register %08h answered with no wait state", dp.address));
        end else if (!response) begin
          model.check($realtime - core_fall_time <= 3.0 * FABRIC_PERIOD,
                      $sformatf("transfer to %08h cut by a core reset %0.1f ns ahead of its end answered OKAY",
                                dp.address, $realtime - core_fall_time));
        end
      end
      default: ;
    endcase
    if (dp.write && !response && !cut && dp_expect == EXPECT_BRIDGE) model_write(dp.address, dp.data);
    if (dp.write && ((response && cut) || dp_expect == EXPECT_ANY)) uncertain_value[int'(dp.address[13:0])] = dp.data;
    if (dp.write && !response && cut && dp_expect == EXPECT_BRIDGE) uncertain_value[int'(dp.address[13:0])] = dp.data;
    ahb_results[dp.id] = result;
  endfunction

  // Queue a transfer; it is presented after fabric edge start_edge
  task automatic ahb_issue(bit write, bit [31:0] address, bit [31:0] data, output int id,
                           input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10, input int start_edge = 0,
                           input bit foreign = 1'b0, input int foreign_wait = 0);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.write = write;
    request.address = address;
    if (ahb_random_upper) request.address[31:14] = 18'(bus_random.next());
    request.data = data;
    request.size = size;
    request.trans = trans;
    request.foreign = foreign;
    request.foreign_wait = foreign_wait;
    request.start_edge = start_edge;
    id = request.id;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(int id, output ahb_result_t result);
    int limit;
    limit = 0;
    while (!ahb_results.exists(id)) begin
      @(negedge clk_fabric);
      limit++;
      if (limit > 2000) begin
        model.fail("AHB request never completed");
        result = empty_result();
        result.aborted = 1'b1;
        return;
      end
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  // Heavy steps run in one process, so that Verilator builds each of them once
  typedef enum int {
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_READ_CHECK,
    COMMAND_STATUS_CHECK
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    bit [31:0] address;
    bit [31:0] data;
  } command_t;

  command_t commands [$];
  int commands_issued = 0;
  int commands_done = 0;
  bit [31:0] command_data = '0;
  ahb_result_t command_result;

  task automatic run_command(command_kind_t kind, bit [31:0] address, bit [31:0] data);
    int ticket;
    commands.push_back('{kind: kind, address: address, data: data});
    commands_issued++;
    ticket = commands_issued;
    while (commands_done < ticket) @(negedge clk_fabric);
  endtask

  initial begin
    command_t command;
    forever begin
      while (commands.size() == 0) @(negedge clk_fabric);
      command = commands.pop_front();
      case (command.kind)
        COMMAND_WRITE: execute_write(command.address, command.data);
        COMMAND_READ: execute_read(command.address, command_data, command_result);
        COMMAND_READ_CHECK: execute_read_check(command.address);
        default: execute_status_check(command_data);
      endcase
      commands_done++;
    end
  end

  task automatic ahb_write(bit [31:0] address, bit [31:0] data);
    run_command(COMMAND_WRITE, address, data);
  endtask

  task automatic ahb_read(bit [31:0] address, output bit [31:0] data, output ahb_result_t result);
    run_command(COMMAND_READ, address, 0);
    data = command_data;
    result = command_result;
  endtask

  task automatic read_check(bit [31:0] address);
    run_command(COMMAND_READ_CHECK, address, 0);
  endtask

  task automatic status_check(output bit [31:0] data);
    run_command(COMMAND_STATUS_CHECK, 0, 0);
    data = command_data;
  endtask

  task automatic execute_write(bit [31:0] address, bit [31:0] data);
    int id;
    ahb_result_t result;
    ahb_issue(1'b1, address, data, id);
    ahb_wait(id, result);
  endtask

  task automatic execute_read(bit [31:0] address, output bit [31:0] data, output ahb_result_t result);
    int id;
    ahb_issue(1'b0, address, 32'h0, id);
    ahb_wait(id, result);
    data = result.rdata;
  endtask

  // Read a register and compare it with the model
  task automatic execute_read_check(bit [31:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] care;
    bit [31:0] other;
    bit [31:0] other_care;
    ahb_result_t result;
    int offset;
    int first;
    int shots_before;
    bit steady;
    offset = int'(address[13:0]);
    first = cycle;
    shots_before = model.shots_started;
    steady = offset < 'h1000 || offset >= 'h2000 || model.partition_steady((offset % 'h400) / 4, cycle);
    execute_read(address, data, result);
    if (result.aborted || result.error) begin
      if (result.expected == EXPECT_BRIDGE || result.expected == EXPECT_ZERO_WAIT)
        if (!result.cut) model.fail($sformatf("read of %04h did not complete", offset));
      return;
    end
    expected = model_value(address, care);

    // Registers that change with shots need a steady window
    if (offset >= 'h1000 && offset < 'h2000) begin
      int register_index;
      register_index = (offset % 'h400) / 4;
      if (!steady || !model.partition_steady(register_index, cycle) ||
          (model.shots_started != shots_before && model.shot_register(register_index))) begin
          model.fail($sformatf("bench read partition register %04h while it can change", offset));
          return;
        end
    end
    if ((offset == ADDRESS_SHOT_INDEX || offset == ADDRESS_MISSED_SHOTS) && model.last_request >= first - 2) begin
      model.fail($sformatf("bench read %04h around a shot request", offset));
      return;
    end

    // Compare FIFO levels with their bounds
    if (offset >= ADDRESS_FIFO_LEVEL && offset < ADDRESS_FIFO_LEVEL + 16) begin
      int low;
      int high;
      model.fifo_level_range((offset - ADDRESS_FIFO_LEVEL) / 4, first, cycle, low, high);
      model.check(int'(data[9:0]) >= low && int'(data[9:0]) <= high,
                  $sformatf("FIFO_LEVEL[%0d] read %0d, expected %0d to %0d", (offset - ADDRESS_FIFO_LEVEL) / 4,
                            data[9:0], low, high));
    end

    // Accept either side of a write of unknown outcome
    if (uncertain_value.exists(offset)) begin
      if ((data & care) != (expected & care)) begin
        model_write(address, uncertain_value[offset]);
        other = model_value(address, other_care);
        if ((data & other_care) == (other & other_care)) expected = other;
        else begin
          model_write(address, expected);
        end
      end
      uncertain_value.delete(offset);
    end
    model.check((data & care) == (expected & care),
                $sformatf("register %04h read %08h, expected %08h (mask %08h)", offset, data, expected, care));
  endtask

  // Read a register without a model comparison
  task automatic read_plain(bit [31:0] address, output bit [31:0] data);
    ahb_result_t result;
    ahb_read(address, data, result);
  endtask

  function automatic bit [31:0] partition_address(int m, int register_index);
    return ADDRESS_PARTITION + 'h400 * m + 4 * register_index;
  endfunction

  task automatic partition_write(int m, int register_index, bit [31:0] data);
    ahb_write(partition_address(m, register_index), data);
  endtask

  task automatic all_partitions_write(int register_index, bit [31:0] data);
    int ids [MACROPIXELS];
    ahb_result_t result;
    for (int m = 0; m < MACROPIXELS; m++) ahb_issue(1'b1, partition_address(m, register_index), data, ids[m]);
    for (int m = 0; m < MACROPIXELS; m++) ahb_wait(ids[m], result);
  endtask

  // Test steps act at falling edges, away from the sampling edges
  task automatic core_wait(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic fabric_wait(int n);
    repeat (n) @(negedge clk_fabric);
  endtask

  // Shot requests
  task automatic fire(output request_outcome_t outcome, input int width = 1);
    int requests_seen;
    int limit;
    requests_seen = requests;
    laser_width = width;
    laser_arm = 1'b1;
    limit = 0;
    while (requests == requests_seen) begin
      @(negedge clk_core);
      limit++;
      if (limit > 100) begin
        model.fail("a shot request was not sampled");
        outcome = REQUEST_UNKNOWN;
        return;
      end
    end
    outcome = request_result;
  endtask

  task automatic shot(input int width = 1);
    request_outcome_t outcome;
    fire(outcome, width);
    model.check(outcome == REQUEST_ACCEPTED, $sformatf("shot request at cycle %0d not accepted by the model (%s)",
                                                       request_edge, outcome.name()));
  endtask

  task automatic refused_shot(input int width = 1);
    request_outcome_t outcome;
    fire(outcome, width);
    model.check(outcome == REQUEST_REFUSED, $sformatf("request at cycle %0d expected to be refused (%s)",
                                                      request_edge, outcome.name()));
  endtask

  // Wait until a cycle number
  task automatic wait_cycle(int target);
    @(negedge clk_core);
    while (cycle < target) @(negedge clk_core);
  endtask

  // Fire the next shot at the first edge that the model calls idle
  task automatic next_shot(input int width = 1);
    wait_cycle(model.last_gated + 8);
    if (model.last_auto_k || !model.markers_written()) begin
      wait_cycle(model.last_gated + 13);
      wait_idle();
    end
    shot(width);
  endtask

  // Poll SEQ_STATUS until the sequencer is idle
  task automatic wait_idle(input int limit = 300);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      status_check(data);
      if (data == 0) return;
      core_wait(4);
    end
    model.fail("sequencer never returned to idle");
  endtask

  task automatic execute_status_check(output bit [31:0] data);
    bit [31:0] expected;
    bit [31:0] care;
    bit [31:0] care_late;
    ahb_result_t result;
    int first;
    int shots_before;
    first = cycle;
    shots_before = model.shots_started;
    model.seq_status(cycle, expected, care);
    execute_read(ADDRESS_SEQ_STATUS, data, result);
    if (result.error || result.aborted) return;
    model.seq_status(cycle, expected, care_late);
    care &= care_late;
    if (model.shots_started != shots_before) care = 32'hFFFF_FF0C;
    model.check((data & care) == (expected & care),
                $sformatf("SEQ_STATUS read %08h, expected %08h (mask %08h)", data, expected, care));
    if (model.shots_started == shots_before && model.newest_shot != null && first > model.last_gated + 8)
      model.observe_status(data, ready_high_last < model.last_start);
  endtask

  // Wait until every started shot has left the readout port
  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while (model.outstanding() || model.waiting[0].size() + model.waiting[1].size() + model.waiting[2].size() +
           model.waiting[3].size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("stream did not drain: %0d shots outstanding", model.shots.size()));
        return;
      end
    end
    core_wait(30);
    foreach (model.fifo[m]) model.check(model.fifo[m].size() == 0, $sformatf("FIFO %0d keeps %0d expected words", m,
                                                                             model.fifo[m].size()));
  endtask

  // Reset sequences
  // A netlist from a random start may hold its core reset synchronizer in reset, so that rst_core_n makes no
  // falling edge inside and registers behind stopped clock gates keep their values. A short pulse and two
  // clk_core edges release the synchronizer first; the reset that follows then falls inside and acts at once.
  task automatic start_up();
    int base;
    #0.5;
    rst_core_n = 1'b0;
    #0.5;
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);

    // Bench and fabric clock start here, or run on in a later test of the same run
    core_started = 1'b1;
    fabric_clock_on = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    base = fabric_edge;
    fabric_reset_from = base;
    fabric_reset_until = base + 6;
    while (fabric_edge < base + 8) @(negedge clk_fabric);
    #2.7;
    rst_core_n = 1'b1;
    wait_served();
    $display("out of reset at cycle %0d", cycle);
  endtask

  task automatic wait_served();
    @(negedge clk_fabric);
    while (!(rst_core_n && core_fabric_edges >= 6 && core_edges >= 8)) @(negedge clk_fabric);
  endtask

  // Pulse the core reset, moving a rise that would meet a clk_core edge 0.1 ns later
  task automatic core_reset_pulse(real width);
    realtime rise_time;
    rst_core_n = 1'b0;
    rise_time = $realtime + width;
    if (core_edge_after(rise_time - 0.05) < rise_time + 0.05) width += 0.1;
    #(width);
    rst_core_n = 1'b1;
  endtask

  // Fabric reset from the next clk_fabric edge for a number of edges; returns the release edge
  task automatic fabric_reset(int edges, output int release_edge);
    @(negedge clk_fabric);
    fabric_reset_from = fabric_edge + 1;
    fabric_reset_until = fabric_edge + 1 + edges;
    release_edge = fabric_reset_until;
  endtask

  // Bus reset asserted just after a clk_core edge that comes 4 ns or more after a clk_fabric edge, within the
  // 8 ns input budget, and released at the next clk_fabric edge. The slave sees it at that edge only, and the
  // core half of the bridge sees it as late as it can. Returns the edge at which it is released.
  task automatic bus_reset_late(output int release_edge);
    realtime edge_time;
    forever begin
      @(posedge clk_fabric);
      edge_time = $realtime;
      @(posedge clk_core);
      if ($realtime - edge_time > 4.0 && $realtime - edge_time < 7.5) break;
    end
    #0.5;
    release_edge = fabric_edge + 1;
    fabric_reset_from = release_edge + 1;
    fabric_reset_until = release_edge;
    ahb_hresetn = 1'b0;
  endtask

  task automatic fabric_reset_wait(int edges);
    int release_edge;
    fabric_reset(edges, release_edge);
    while (fabric_edge < release_edge + 1) @(negedge clk_fabric);
  endtask

  // Every register against its reset value
  task automatic check_reset_values(bit [MACROPIXELS-1:0] all_ambient);
    $display("check reset values at cycle %0d", cycle);
    read_check(ADDRESS_ID);
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_CTRL);
    read_check(ADDRESS_GATE);
    read_check(ADDRESS_SEQ_STATUS);
    read_check(ADDRESS_MISSED_SHOTS);
    read_check(ADDRESS_SHOT_INDEX);
    for (int m = 0; m < MACROPIXELS; m++) begin
      read_check(ADDRESS_DROPS + 4 * m);
      read_check(ADDRESS_FIFO_LEVEL + 4 * m);
    end
    for (int j = 0; j < 8; j++) read_check(ADDRESS_K_TABLE + 4 * j);
    for (int m = 0; m < MACROPIXELS; m++) begin
      for (int register_index = REGISTER_SPAD_ENABLE; register_index <= REGISTER_SHOT_INDEX + 1; register_index++)
        read_check(partition_address(m, register_index));
      if (all_ambient[m]) read_all_ambient(m);
      else begin
        read_check(partition_address(m, 0));
        read_check(partition_address(m, 63));
        read_check(partition_address(m, 1 + int'(random.below(62))));
      end
      read_check(partition_address(m, 'hFF));
    end
  endtask

  task automatic read_all_ambient(int m);
    for (int s = 0; s < SPADS; s++) read_check(partition_address(m, s));
  endtask

  // Partition settings for all macropixels, written with quiet inputs
  task automatic configure(int holdoff, int k_m1);
    bit quiet_before;
    quiet_before = inputs_quiet;
    inputs_quiet = 1'b1;
    core_wait(20);
    all_partitions_write(REGISTER_HOLDOFF, holdoff);
    all_partitions_write(REGISTER_K_NEXT, k_m1);
    inputs_quiet = quiet_before;
  endtask

  task automatic set_frames(int mode, int level = 3);
    for (int m = 0; m < MACROPIXELS; m++) begin
      frame_mode[m] = mode;
      frame_level[m] = level;
    end
  endtask

  // Pulse on one SPAD in one bin of the frame in cycle when
  function automatic void pulse(int when, int m, int bin, int spad);
    script.add(when, m, bin, spad);
  endfunction

  // Partition totals after a shot
  task automatic check_shot_totals();
    for (int m = 0; m < MACROPIXELS; m++) begin
      read_check(partition_address(m, REGISTER_LAST_AMBIENT_SUM));
      read_check(partition_address(m, REGISTER_LAST_EVENTS));
      read_check(partition_address(m, REGISTER_LAST_LATER));
      read_check(partition_address(m, REGISTER_K_ACTIVE));
      read_check(partition_address(m, REGISTER_K_NEXT));
      read_check(partition_address(m, REGISTER_SHOT_INDEX));
    end
    read_check(ADDRESS_SHOT_INDEX);
    read_check(ADDRESS_MISSED_SHOTS);
  endtask

  task automatic check_counters();
    for (int m = 0; m < MACROPIXELS; m++) begin
      read_check(ADDRESS_DROPS + 4 * m);
      read_check(ADDRESS_FIFO_LEVEL + 4 * m);
    end
  endtask

  // Program the k table with thresholds and k - 1 values
  task automatic program_k_table(int threshold [8], int k_m1 [8]);
    for (int j = 0; j < 8; j++) ahb_write(ADDRESS_K_TABLE + 4 * j, {12'h0, 4'(k_m1[j]), 16'(threshold[j])});
  endtask

  // Wait until the partition totals of the last shot are steady
  task automatic settle();
    wait_cycle(model.last_gated + 13);
    if (model.last_auto_k || !model.markers_written()) wait_idle();
  endtask

  // Figures of the sustained workload
  task automatic workload_figures(int gated_frames);
    int length;
    int lowest;
    int backlogged;
    int moved;
    int in_system [MACROPIXELS][];
    int deliveries [];
    length = cycle - record_first + 2;
    lowest = 1000000;
    for (int m = 0; m < MACROPIXELS; m++) begin
      int permille;
      permille = (stream_events[m] + stream_drops[m]) * 1000 / gated_frames;
      $display("workload: macropixel %0d delivered %0d events and dropped %0d of %0d gated frames", m,
               stream_events[m], stream_drops[m], gated_frames);
      if (permille < lowest) lowest = permille;
    end
    $display("FIGURE event_permille %0d", lowest);

    // Count words between their SRAM write and their readout
    deliveries = new[length + 1];
    foreach (deliveries[t]) deliveries[t] = 0;
    for (int m = 0; m < MACROPIXELS; m++) begin
      in_system[m] = new[length + 1];
      foreach (in_system[m][t]) in_system[m][t] = 0;
      foreach (record_written[m][i]) begin
        int first;
        int last;
        first = record_written[m][i] - record_first;
        last = record_delivered[m][i] - 1 - record_first;
        if (first < 0) first = 0;
        if (last > length) last = length;
        if (first < last) begin
          in_system[m][first]++;
          in_system[m][last]--;
        end
        if (record_delivered[m][i] - record_first <= length) deliveries[record_delivered[m][i] - record_first]++;
      end
      for (int t = 1; t <= length; t++) in_system[m][t] += in_system[m][t - 1];
    end
    backlogged = 0;
    moved = 0;
    for (int t = 0; t < length; t++) begin
      bit all_full;
      all_full = 1'b1;
      for (int m = 0; m < MACROPIXELS; m++) if (in_system[m][t] <= READ_SLACK) all_full = 1'b0;
      if (all_full) begin
        backlogged++;
        moved += deliveries[t + 1];
      end
    end
    $display("workload: %0d words in %0d cycles with every FIFO backlogged", moved, backlogged);
    model.check(backlogged >= 4000, $sformatf("only %0d backlogged cycles, 4000 needed", backlogged));
    $display("FIGURE drain_permille %0d", backlogged > 0 ? moved * 1000 / backlogged : 0);
  endtask

  // Sustained saturating workload
  task automatic test_workload();
    int shots_run;
    start_up();
    $display("workload: k table, 512-frame gate, automatic k");
    program_k_table('{0, 1000, 5000, 10000, 20000, 30000, 40000, 65535}, '{0, 1, 3, 5, 7, 9, 11, 15});
    ahb_write(ADDRESS_GATE, 511);
    ahb_write(ADDRESS_CTRL, 3);
    set_frames(FRAME_BRIGHT);
    ready_mode = READY_HIGH;
    record_words = 1'b1;
    record_first = cycle;
    shots_run = 8;
    for (int i = 0; i < shots_run; i++) begin
      if (i == 0) shot();
      else next_shot();
      $display("workload: shot %0d started at cycle %0d", i, model.last_start);
    end
    settle();
    drain();
    $display("workload: drained at cycle %0d", cycle);
    check_shot_totals();
    check_counters();
    workload_figures(shots_run * 512);
  endtask

  // Back-to-back shots with every macropixel active
  task automatic test_back_to_back();
    start_up();
    $display("back_to_back: three shots of 64 frames, requests 10 cycles after each gate");
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 63);
    configure(2, 0);
    set_frames(FRAME_RANDOM, 4);
    ready_mode = READY_HIGH;
    shot();
    next_shot();
    next_shot();
    settle();
    check_shot_totals();

    $display("back_to_back: bright 16-frame shots, k = 16");
    set_frames(FRAME_BRIGHT);
    ahb_write(ADDRESS_GATE, 15);
    all_partitions_write(REGISTER_K_NEXT, 15);
    next_shot();
    next_shot();
    next_shot();
    settle();

    $display("back_to_back: two and three shots with automatic k");
    set_frames(FRAME_RANDOM, 3);
    ahb_write(ADDRESS_GATE, 40);
    program_k_table('{0, 300, 600, 900, 1200, 1500, 1800, 2100}, '{0, 1, 2, 3, 4, 5, 6, 7});
    ahb_write(ADDRESS_CTRL, 3);
    next_shot();
    next_shot();
    settle();
    check_shot_totals();
    next_shot();
    next_shot();
    next_shot();
    settle();
    drain();
    check_shot_totals();
    check_counters();
  endtask

  // Random ro_ready with single-cycle highs and lows
  task automatic test_ready_random();
    start_up();
    $display("ready_random: ro_ready in runs of one to six cycles");
    ahb_write(ADDRESS_CTRL, 1);
    configure(1, 0);
    ready_mode = READY_BURSTS;
    for (int i = 0; i < 10; i++) begin
      int gate;
      gate = 15 + int'(random.below(110));
      for (int m = 0; m < MACROPIXELS; m++) begin
        frame_mode[m] = random.chance(15) ? FRAME_DARK : FRAME_RANDOM;
        frame_level[m] = 2 + int'(random.below(4));
      end
      if (i > 0) settle();
      ahb_write(ADDRESS_GATE, gate);
      for (int m = 0; m < MACROPIXELS; m++) partition_write(m, REGISTER_K_NEXT, random.below(4));
      if (i == 5) begin
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end
      $display("ready_random: shot %0d, gate %0d frames", i, gate + 1);
      if (i == 0) shot();
      else next_shot(1 + int'(random.below(3)));
    end
    settle();
    check_shot_totals();
    drain();
    check_counters();
    model.check(!model.unresolved(), "a word's acceptance was left undecided");
  endtask

  // ro_ready low across six laser_fire pulses, then high
  task automatic test_backpressure();
    int started;
    int refused;
    bit fired_inside;
    bit [31:0] status;
    start_up();
    fired_inside = 1'b0;
    $display("backpressure: 512-frame shots with ro_ready low");
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 511);
    configure(1, 0);
    frame_mode[0] = FRAME_BRIGHT;
    frame_mode[1] = FRAME_RANDOM;
    frame_level[1] = 3;
    frame_mode[2] = FRAME_RANDOM;
    frame_level[2] = 5;
    frame_mode[3] = FRAME_BRIGHT;
    frame_mask[3] = {4{64'h0000_0000_0000_FFFF}};
    ready_mode = READY_LOW;
    core_wait(20);
    started = 0;
    refused = 0;
    for (int pulse_number = 0; pulse_number < 6; pulse_number++) begin
      request_outcome_t outcome;
      bit inside_gate;

      // Alternate between a pulse inside a gate and one after it
      inside_gate = model.newest_shot != null && cycle < model.last_gated - 100 && !fired_inside;
      if (!inside_gate && model.newest_shot != null) begin
        wait_cycle(model.last_gated + 13);
        status_check(status);
        $display("backpressure: SEQ_STATUS %08h after shot %0d", status, model.shot_index);
      end
      fire(outcome, 1 + pulse_number % 3);
      fired_inside = inside_gate;
      if (outcome == REQUEST_ACCEPTED) started++;
      if (outcome == REQUEST_REFUSED) refused++;
      $display("backpressure: pulse %0d at cycle %0d %s", pulse_number + 1, request_edge, outcome.name());
      model.check(outcome == REQUEST_ACCEPTED || outcome == REQUEST_REFUSED, "request outcome undecided");
      if (outcome == REQUEST_ACCEPTED) begin
        fired_inside = 1'b0;
        wait_cycle(model.last_start + 200);
      end
    end
    wait_cycle(model.last_gated + 13);
    status_check(status);
    model.check(status[7:4] != 0, $sformatf("no marker pending after %0d shots with ro_ready low (SEQ_STATUS %08h)", started,
                                            status));
    model.check(model.pending_hold, "pending marker not observed with ro_ready low");
    for (int m = 0; m < MACROPIXELS; m++) read_check(ADDRESS_FIFO_LEVEL + 4 * m);
    read_check(ADDRESS_MISSED_SHOTS);
    model.check(model.missed == refused, "refused pulses and missed shots differ in the model");
    $display("backpressure: %0d shots started, %0d refused; ro_ready goes high", started, refused);
    ready_mode = READY_HIGH;
    drain();
    for (int m = 0; m < MACROPIXELS; m++)
      model.check(stream_markers[m] == started, $sformatf("FIFO %0d gave %0d markers for %0d shots", m, stream_markers[m],
                                                           started));
    wait_idle();
    check_shot_totals();
    check_counters();
    for (int m = 0; m < MACROPIXELS; m++) begin
      int generated;
      generated = stream_events[m] + stream_drops[m];
      $display("backpressure: macropixel %0d delivered %0d, dropped %0d", m, stream_events[m], stream_drops[m]);
      model.check(model.drops_known[m] == stream_drops[m], $sformatf("macropixel %0d drops %0d, markers report %0d", m,
                                                                     model.drops_known[m], stream_drops[m]));
    end
    shot();
    settle();
    drain();
  endtask

  // One coincidence and the window edges
  task automatic test_coincidence();
    int start;
    int group_spads [3];
    start_up();
    $display("coincidence: k = 3, groups 2, 5 and 9 in one bin, window %0d bins", WINDOW_BINS);
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 99);
    configure(4, 2);
    partition_write(2, REGISTER_K_NEXT, 1);
    partition_write(3, REGISTER_K_NEXT, 0);
    set_frames(FRAME_DARK);
    ready_mode = READY_HIGH;
    shot();
    start = model.last_start;
    group_spads = '{8, 21, 38};

    // Macropixel 0: the single coincidence in bin 1
    foreach (group_spads[i]) pulse(start + 10, 0, 1, group_spads[i]);

    // Macropixel 1: three groups spread over exactly the window
    pulse(start + 10, 1, 2, 0);
    pulse(start + 10 + (2 + WINDOW_BINS - 1) / 4, 1, (2 + WINDOW_BINS - 1) % 4, 5);
    pulse(start + 10 + (2 + WINDOW_BINS - 1) / 4, 1, (2 + WINDOW_BINS - 1) % 4, 9);

    // Macropixel 1: spread one bin wider than the window
    pulse(start + 30, 1, 0, 12);
    pulse(start + 30 + WINDOW_BINS / 4, 1, WINDOW_BINS % 4, 17);
    pulse(start + 30 + WINDOW_BINS / 4, 1, WINDOW_BINS % 4, 33);

    // Macropixel 2: two SPADs of one group with k = 2
    pulse(start + 10, 2, 3, 40);
    pulse(start + 10, 2, 3, 41);
    pulse(start + 20, 2, 0, 40);
    pulse(start + 20, 2, 2, 44);

    // Macropixel 3: k = 1, a SPAD firing in every bin against its hold-off
    for (int f = 0; f < 6; f++) for (int b = 0; b < 4; b++) pulse(start + 40 + f, 3, b, 63);

    // Coincidences on the last gated frame and the frame after it
    foreach (group_spads[i]) pulse(start + 99, 0, 3, group_spads[i] + 1);
    foreach (group_spads[i]) pulse(start + 101, 1, 0, group_spads[i] + 2);
    settle();
    check_shot_totals();

    $display("coincidence: window across the start of the gate");
    wait_cycle(cycle + 20);
    foreach (group_spads[i]) pulse(model.last_gated + 19, 0, 3, group_spads[i]);
    foreach (group_spads[i]) pulse(model.last_gated + 19, 1, 0, group_spads[i]);
    for (int m = 0; m < MACROPIXELS; m++) pulse(model.last_gated + 20, m, 0, 4 * m);
    next_shot();
    settle();
    check_shot_totals();

    $display("coincidence: distinct ambient counts per SPAD");
    ahb_write(ADDRESS_GATE, 70);
    configure(3, 0);
    partition_write(1, REGISTER_SPAD_ENABLE + 1, 16'hA5C3);
    partition_write(2, REGISTER_SPAD_ENABLE + 3, 16'h0F0F);
    wait_cycle(cycle + 5);
    start = cycle + 10;
    for (int m = 0; m < MACROPIXELS; m++)
      for (int s = 0; s < SPADS; s++)
        for (int f = 0; f <= (s + 7 * m) % 64; f++) pulse(start + f, m, (s + m) % 4, s);
    wait_cycle(start - 3);
    shot();
    settle();
    drain();
    for (int s = 0; s < SPADS; s++) read_check(partition_address(0, s));
    for (int m = 1; m < MACROPIXELS; m++)
      for (int i = 0; i < 12; i++) read_check(partition_address(m, int'(random.below(64))));
    read_check(partition_address(1, REGISTER_SPAD_ENABLE + 1));
    check_shot_totals();

    $display("coincidence: every hold-off length with random pulses");
    ahb_write(ADDRESS_GATE, 39);
    for (int holdoff = 0; holdoff < 64; holdoff++) begin
      inputs_quiet = 1'b1;
      core_wait(18);
      all_partitions_write(REGISTER_HOLDOFF, holdoff);
      set_frames(FRAME_RANDOM, 1 + holdoff % 3);
      inputs_quiet = 1'b0;
      core_wait(holdoff % 5);
      shot();
      settle();
      for (int m = 0; m < MACROPIXELS; m++) read_check(partition_address(m, REGISTER_LAST_AMBIENT_SUM));

      // Count every SPAD after a bright shot too short to saturate
      if (holdoff <= 2) begin
        set_frames(FRAME_BRIGHT);
        next_shot();
        settle();
        for (int m = 0; m < MACROPIXELS; m++) read_all_ambient(m);
      end
      if (holdoff % 16 == 15) $display("coincidence: hold-off %0d done at cycle %0d", holdoff, cycle);
    end
    set_frames(FRAME_DARK);
    drain();

    $display("coincidence: hold-off 0 and 63, k = 16");
    configure(0, 15);
    partition_write(1, REGISTER_HOLDOFF, 63);
    set_frames(FRAME_RANDOM, 1);
    ahb_write(ADDRESS_GATE, 30);
    core_wait(5);
    shot();
    settle();
    check_shot_totals();
    drain();
    check_counters();
  endtask

  // Stored widths of k and the gate, dark and bright shots
  task automatic test_limits();
    int k_values [5];
    int gate_lengths [4];
    start_up();
    k_values = '{0, 1, 16, 17, 31};
    gate_lengths = '{1, 512, 513, 1023};
    $display("limits: k written as k - 1 and as k");
    foreach (k_values[i]) begin
      partition_write(i % 4, REGISTER_K_NEXT, k_values[i] - 1);
      read_check(partition_address(i % 4, REGISTER_K_NEXT));
      partition_write((i + 1) % 4, REGISTER_K_NEXT, k_values[i]);
      read_check(partition_address((i + 1) % 4, REGISTER_K_NEXT));
      ahb_write(ADDRESS_K_TABLE + 4 * i, {4'(k_values[i] - 1), 16'(1000 * i)});
      read_check(ADDRESS_K_TABLE + 4 * i);
      ahb_write(ADDRESS_K_TABLE + 4 * (i + 3), (k_values[i] << 16) | 'hFFFF);
      read_check(ADDRESS_K_TABLE + 4 * (i + 3));
    end
    $display("limits: gate lengths written as length - 1 and as length");
    foreach (gate_lengths[i]) begin
      ahb_write(ADDRESS_GATE, gate_lengths[i] - 1);
      read_check(ADDRESS_GATE);
      ahb_write(ADDRESS_GATE, gate_lengths[i]);
      read_check(ADDRESS_GATE);
    end

    ahb_write(ADDRESS_CTRL, 1);
    ready_mode = READY_HIGH;
    for (int i = 0; i < 8; i++) begin
      int k_m1;
      int gate;
      k_m1 = k_values[i % 5] - 1;
      gate = gate_lengths[i % 4] - 1;
      if (i == 2) gate = 1022;
      if (i == 5) gate = 511;
      set_frames((i % 2 == 0) ? FRAME_BRIGHT : FRAME_DARK);
      if (i == 6) set_frames(FRAME_RANDOM, 1);
      all_partitions_write(REGISTER_K_NEXT, k_m1);
      ahb_write(ADDRESS_GATE, gate);
      $display("limits: shot %0d, K_NEXT written %0d, GATE written %0d, frame mode %0d", i, k_m1, gate, frame_mode[0]);
      if (i == 0) shot();
      else next_shot();
      settle();
      check_shot_totals();
      if (frame_mode[0] == FRAME_BRIGHT) drain();
    end
    drain();
    check_counters();

    $display("limits: every register away from its reset value, then a core reset");
    inputs_quiet = 1'b1;
    core_wait(20);
    for (int m = 0; m < MACROPIXELS; m++) begin
      for (int i = 0; i < 4; i++) partition_write(m, REGISTER_SPAD_ENABLE + i, 16'hFFFF ^ (16'h0101 << (m + i)));
      partition_write(m, REGISTER_HOLDOFF, 1 + m);
      partition_write(m, REGISTER_K_NEXT, 8 + m);
    end
    program_k_table('{1, 2, 3, 4, 5, 6, 7, 8}, '{9, 10, 11, 12, 13, 14, 15, 0});
    ahb_write(ADDRESS_GATE, 300);
    ahb_write(ADDRESS_CTRL, 1);
    inputs_quiet = 1'b0;
    set_frames(FRAME_BRIGHT);
    ready_mode = READY_LOW;
    next_shot();
    wait_cycle(model.last_start + 100);
    refused_shot(2);
    next_shot();
    settle();
    check_shot_totals();
    for (int m = 0; m < MACROPIXELS; m++) read_check(ADDRESS_FIFO_LEVEL + 4 * m);
    @(negedge clk_core);
    #3.3;
    core_reset_pulse(30.0);
    wait_served();
    check_reset_values(4'b1111);
    ready_mode = READY_HIGH;

    $display("limits: bright frames from the first edge after a core reset, one-frame shots");
    set_frames(FRAME_BRIGHT);
    early_frames = 1'b1;
    @(negedge clk_core);
    #3.3;
    core_reset_pulse(30.0);
    wait_served();
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 0);
    all_partitions_write(REGISTER_K_NEXT, 15);
    for (int i = 0; i < 6; i++) begin
      core_wait(i);
      if (i == 0) shot();
      else next_shot();
      settle();
      for (int m = 0; m < MACROPIXELS; m++) read_check(partition_address(m, REGISTER_LAST_AMBIENT_SUM));
    end
    drain();
    early_frames = 1'b0;

    $display("limits: first shots after a core reset");
    for (int i = 0; i < 2; i++) begin
      @(negedge clk_core);
      #3.3;
      core_reset_pulse(30.0);
      wait_served();
      set_frames(i == 0 ? FRAME_BRIGHT : FRAME_DARK);
      ahb_write(ADDRESS_CTRL, 1);
      ahb_write(ADDRESS_GATE, 7 + 500 * i);
      shot();
      settle();
      check_shot_totals();
      drain();
      check_counters();
    end

    $display("limits: 1030 one-frame shots, the shot index wraps from 1023 to 0");
    set_frames(FRAME_DARK);
    ahb_write(ADDRESS_GATE, 0);
    all_partitions_write(REGISTER_K_NEXT, 0);
    for (int i = 0; i < 1030; i++) begin
      if (i == 1015) set_frames(FRAME_RANDOM, 4);
      next_shot();
      if (i % 256 == 255) $display("limits: shot index %0d at cycle %0d", model.shot_index, cycle);
    end
    settle();
    check_shot_totals();
    drain();
    check_counters();
  endtask

  // Ambient sum saturation and automatic k
  task automatic test_ambient();
    start_up();
    $display("ambient: all SPADs firing for 512 frames, hold-off 1");
    program_k_table('{'hFFFF, 100, 1000, 10000, 30000, 60000, 65534, 65535}, '{1, 2, 4, 6, 8, 10, 12, 14});
    ahb_write(ADDRESS_GATE, 511);
    ahb_write(ADDRESS_CTRL, 3);
    configure(1, 3);
    frame_mode[0] = FRAME_BRIGHT;
    frame_mode[1] = FRAME_BRIGHT;
    frame_mode[2] = FRAME_DARK;
    frame_mode[3] = FRAME_RANDOM;
    frame_level[3] = 2;
    ready_mode = READY_HIGH;
    shot();
    settle();
    check_shot_totals();
    model.check(model.partition[0].last_ambient_sum == 65535, "model sum not saturated");
    for (int m = 0; m < MACROPIXELS; m++) if (m != 2) read_all_ambient(m);
    drain();

    $display("ambient: hold-off 0");
    configure(0, 0);
    frame_mode[0] = FRAME_DARK;
    frame_mode[1] = FRAME_RANDOM;
    frame_level[1] = 1;
    frame_mode[2] = FRAME_BRIGHT;
    frame_mode[3] = FRAME_BRIGHT;
    shot();
    settle();
    check_shot_totals();
    for (int m = 0; m < MACROPIXELS; m++) read_all_ambient(m);
    drain();

    $display("ambient: K_NEXT written during a shot");
    configure(2, 5);
    set_frames(FRAME_RANDOM, 3);
    ahb_write(ADDRESS_GATE, 200);
    ahb_write(ADDRESS_CTRL, 1);
    shot();
    wait_cycle(model.last_start + 20);
    all_partitions_write(REGISTER_K_NEXT, 9);
    read_check(partition_address(1, REGISTER_K_NEXT));
    settle();
    check_shot_totals();
    wait_cycle(model.last_gated + 12);
    ahb_write(ADDRESS_CTRL, 3);
    next_shot();
    wait_cycle(model.last_start + 20);
    all_partitions_write(REGISTER_K_NEXT, 1);
    settle();
    check_shot_totals();
    drain();

    $display("ambient: SEQ_STATUS swept across the k update");
    set_frames(FRAME_DARK);
    begin
      int seen_update;
      int seen_active;
      bit [31:0] status;
      seen_update = 0;
      seen_active = 0;
      ahb_write(ADDRESS_GATE, 15);
      for (int offset = 0; offset < 40; offset++) begin
        next_shot();
        wait_cycle(model.last_gated - 15 + offset);
        status_check(status);
        if (status[1]) seen_update++;
        if (status[0]) seen_active++;
      end
      $display("ambient: k update seen in %0d of 40 reads, shot active in %0d", seen_update, seen_active);
      model.check(seen_update > 0, "SEQ_STATUS never showed the k update running");
      model.check(seen_active > 0, "SEQ_STATUS never showed a shot active");
    end
    settle();
    drain();

    $display("ambient: hold-off 63 with all SPADs firing, the last shot's totals read inside the shot");
    configure(63, 0);
    set_frames(FRAME_BRIGHT);
    ahb_write(ADDRESS_GATE, 511);
    ahb_write(ADDRESS_CTRL, 1);
    shot();
    wait_cycle(model.last_start + 50);
    for (int m = 0; m < MACROPIXELS; m++)
      for (int register_index = REGISTER_K_ACTIVE; register_index <= REGISTER_SHOT_INDEX; register_index++)
        read_check(partition_address(m, register_index));
    settle();
    check_shot_totals();
    for (int m = 0; m < MACROPIXELS; m++) read_all_ambient(m);
    drain();

    $display("ambient: every SPAD disabled with all SPADs firing");
    inputs_quiet = 1'b1;
    core_wait(20);
    for (int m = 0; m < MACROPIXELS; m++)
      for (int i = 0; i < 4; i++) partition_write(m, REGISTER_SPAD_ENABLE + i, 0);
    configure(0, 0);
    inputs_quiet = 1'b0;
    ahb_write(ADDRESS_GATE, 63);
    shot();
    settle();
    check_shot_totals();
    inputs_quiet = 1'b1;
    core_wait(20);
    for (int m = 0; m < MACROPIXELS; m++)
      for (int i = 0; i < 4; i++) partition_write(m, REGISTER_SPAD_ENABLE + i, 16'hFFFF);
    inputs_quiet = 1'b0;
    ahb_write(ADDRESS_CTRL, 3);

    $display("ambient: sums on each side of every threshold bit");
    configure(0, 0);
    ahb_write(ADDRESS_CTRL, 3);
    set_frames(FRAME_DARK);
    for (int j = 1; j < 8; j++)
      for (int pattern = 0; pattern < 2; pattern++) begin
        int threshold;
        int thresholds [8];
        int k_m1 [8];
        int sums [MACROPIXELS];
        int start;
        int frames;
        threshold = (pattern == 0) ? 'hAAAA : 'h5555;
        for (int i = 0; i < 8; i++) begin
          thresholds[i] = (i < j) ? 0 : (i == j) ? threshold : 'hFFFF;
          k_m1[i] = (i + 5 * j + pattern) % 16;
        end
        settle();
        program_k_table(thresholds, k_m1);
        sums = '{threshold, threshold - 1, threshold + 1, threshold - 2};

        // Place exactly each sum's pulses in the gate of the next shot
        frames = (threshold + 1) / 256 + 1;
        ahb_write(ADDRESS_GATE, frames - 1);
        wait_cycle(cycle + 2);
        start = cycle + 2;
        for (int m = 0; m < MACROPIXELS; m++) begin
          bit [255:0] remainder;
          for (int f = 0; f < sums[m] / 256; f++) script.add_bits(start + f, m, '1);
          remainder = '0;
          for (int i = 0; i < sums[m] % 256; i++) remainder[i] = 1'b1;
          script.add_bits(start + sums[m] / 256, m, remainder);
        end
        shot();
        model.check(model.last_start == start, "threshold shot did not start where its pulses were placed");
        settle();
        check_shot_totals();
      end
    drain();

    $display("ambient: thresholds between the sums");
    program_k_table('{0, 2000, 4000, 8000, 16000, 24000, 32000, 48000}, '{0, 3, 5, 7, 9, 11, 13, 15});
    configure(2, 0);
    for (int m = 0; m < MACROPIXELS; m++) begin
      frame_mode[m] = FRAME_RANDOM;
      frame_level[m] = 1 + m;
    end
    shot();
    settle();
    check_shot_totals();
    next_shot();
    settle();
    check_shot_totals();
    drain();
    check_counters();
  endtask

  // Release the core reset with accesses to core registers from a fabric edge counted from the core domain's release
  task automatic release_with_accesses(int first, bit [31:0] addresses [3], bit writes [3], bit [31:0] data [3]);
    int base;
    int rise_edge;
    int release_edge;
    int ids [3];
    ahb_result_t result;
    @(negedge clk_fabric);
    base = fabric_edge;
    rise_edge = base + 2;
    release_edge = release_fabric_edge($realtime + FABRIC_PERIOD + 2.7);
    ahb_issue(writes[0], addresses[0], data[0], ids[0], 3'd2, 2'b10, release_edge + first - 2);
    ahb_issue(writes[1], addresses[1], data[1], ids[1]);
    ahb_issue(writes[2], addresses[2], data[2], ids[2]);
    while (fabric_edge < base + 1) @(negedge clk_fabric);
    #2.7;
    rst_core_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      int edge_number;
      ahb_wait(ids[i], result);
      edge_number = result.release_edges;
      $display("release: %s of %04h sampled at fabric edge %0d after the core domain left reset (%0d after the rise): %s",
               writes[i] ? "write" : "read", addresses[i][13:0], edge_number, result.accept_edge - rise_edge + 1,
               result.error ? "ERROR" : "OKAY");
      if (i == 0) model.check(edge_number == first && result.accept_edge == release_edge + first - 1,
                              $sformatf("first access sampled at edge %0d after the release, %0d expected", edge_number,
                                        first));
      if (edge_number != 5 || result.release_margin)
        model.check(result.error == (edge_number <= 4), $sformatf("access at edge %0d after the release answered %s",
                                                                 edge_number, result.error ? "ERROR" : "OKAY"));
      if (!result.error && !writes[i]) begin
        bit [31:0] care;
        bit [31:0] expected;
        expected = model_value(addresses[i], care);
        model.check(result.rdata == expected, $sformatf("read of %04h after release gave %08h, expected %08h",
                                                        addresses[i][13:0], result.rdata, expected));
      end
    end
  endtask

  // Background reads while the core reset comes and goes
  bit background_on = 1'b0;

  task automatic background_reads();
    while (background_on) begin
      case (bus_random.below(5))
        0: read_check(ADDRESS_ID);
        1: read_check(ADDRESS_STATUS);
        2: read_check(ADDRESS_GATE);
        3: read_check(ADDRESS_K_TABLE + 4 * int'(bus_random.below(8)));
        default: read_check(partition_address(int'(bus_random.below(4)), REGISTER_HOLDOFF));
      endcase
    end
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    bit [31:0] addresses [3];
    bit writes [3];
    bit [31:0] data [3];
    start_up();
    check_reset_values(4'b1000);
    $display("core_reset: traffic with random frames and ro_ready");
    ahb_write(ADDRESS_GATE, 199);
    ahb_write(ADDRESS_CTRL, 1);
    configure(1, 0);
    set_frames(FRAME_RANDOM, 4);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    shot();
    wait_cycle(model.last_start + 120);
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    core_wait(3);

    // Assert the core reset between clock edges in mid-shot
    #3.7;
    $display("core_reset: asserted at cycle %0d with %0d words out", cycle, words);
    rst_core_n = 1'b0;
    #0.2;
    model.check(ro_valid == 1'b0, "ro_valid not low right after rst_core_n fell");
    reset_noise = 1'b1;
    fabric_wait(10);
    ahb_write(ADDRESS_CTRL, 0);
    ahb_write(partition_address(1, REGISTER_HOLDOFF), 9);
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_ID);
    read_check(ADDRESS_CTRL);
    fabric_wait(10);
    background_on = 1'b0;
    fabric_wait(30);

    // Release with accesses at edges 1, 3 and 5
    addresses = '{ADDRESS_GATE, ADDRESS_K_TABLE + 4, ADDRESS_GATE};
    writes = '{1'b1, 1'b1, 1'b0};
    data = '{55, 32'h12345, 0};
    release_with_accesses(1, addresses, writes, data);
    core_wait(20);
    read_check(ADDRESS_K_TABLE + 4);

    // Release with accesses at edges 2, 4 and 6
    @(negedge clk_core);
    #2.9;
    rst_core_n = 1'b0;
    fabric_wait(5);
    addresses[0] = ADDRESS_CTRL;
    addresses[1] = partition_address(2, REGISTER_HOLDOFF);
    addresses[2] = partition_address(2, REGISTER_HOLDOFF);
    writes = '{1'b1, 1'b1, 1'b0};
    data = '{1, 9, 0};
    release_with_accesses(2, addresses, writes, data);
    read_check(ADDRESS_CTRL);

    // Release with a read at edge 3 and a write at edge 5
    @(negedge clk_core);
    #5.1;
    rst_core_n = 1'b0;
    fabric_wait(4);
    addresses[0] = partition_address(0, REGISTER_SHOT_INDEX);
    addresses[1] = ADDRESS_GATE;
    addresses[2] = partition_address(3, REGISTER_K_NEXT);
    writes = '{1'b0, 1'b1, 1'b1};
    data = '{0, 77, 7};
    release_with_accesses(3, addresses, writes, data);
    read_check(ADDRESS_GATE);
    read_check(partition_address(3, REGISTER_K_NEXT));
    reset_noise = 1'b0;

    $display("core_reset: registers after the reset");
    check_reset_values(4'b0000);

    $display("core_reset: first shot after the reset");
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 99);
    shot();
    settle();
    check_shot_totals();
    drain();
    check_counters();

    $display("core_reset: reset with words waiting behind a low ro_ready");
    ready_mode = READY_LOW;
    set_frames(FRAME_BRIGHT);
    next_shot();
    wait_cycle(model.last_gated + 20);
    for (int m = 0; m < MACROPIXELS; m++) read_check(ADDRESS_FIFO_LEVEL + 4 * m);
    #4.1;
    core_reset_pulse(15.0);
    wait_served();
    check_counters();
    ready_mode = READY_HIGH;
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 20);
    set_frames(FRAME_RANDOM, 4);
    shot();
    settle();
    drain();
    check_shot_totals();

    $display("core_reset: writes at the four edges after the core domain leaves a short core reset");
    for (int i = 0; i < 8; i++) begin
      real gap;
      real width;
      int base;
      int release_edge;
      int id;
      bit [31:0] value;
      bit [31:0] care;
      ahb_result_t result;
      gap = (i < 4) ? 1.5 + 4.1 * i : 17.2 - 1.3 * i;
      width = 3.0 + 0.7 * i;
      @(negedge clk_fabric);
      base = fabric_edge;
      release_edge = release_fabric_edge($realtime + 1.5 * FABRIC_PERIOD - gap);
      ahb_issue(1'b1, partition_address(i % 4, REGISTER_HOLDOFF), 20 + i, id, 3'd2, 2'b10, release_edge + i % 4 - 1);
      #(1.5 * FABRIC_PERIOD - gap - width);
      core_reset_pulse(width);
      ahb_wait(id, result);
      wait_served();
      value = model_value(partition_address(i % 4, REGISTER_HOLDOFF), care);
      read_check(partition_address(i % 4, REGISTER_HOLDOFF));
      $display("core_reset: %0.1f ns pulse ending %0.1f ns ahead of edge 1, write to HOLDOFF[%0d] at release edge %0d (edge %0d): %s",
               width, gap, i % 4, result.release_edges, result.accept_edge - base - 1, result.error ? "ERROR" : "OKAY");
      model.check(result.release_edges == 1 + i % 4, $sformatf("write sampled at edge %0d after the release, %0d expected",
                                                               result.release_edges, 1 + i % 4));
      model.check(result.error, "write at one of the first four edges after the core domain left reset answered OKAY");
    end

    $display("core_reset: core reset during partition writes");
    for (int i = 0; i < 6; i++) begin
      int id;
      ahb_result_t result;
      ahb_issue(1'b1, partition_address(i % 4, REGISTER_HOLDOFF), 30 + i, id);
      fabric_wait(2 + i / 2);
      #(1.3 + 3.1 * i);
      core_reset_pulse(8.0 + 10.0 * i);
      ahb_wait(id, result);
      $display("core_reset: write cut %0d fabric cycles after its issue answered %s", 2 + i / 2,
               result.error ? "ERROR" : "OKAY");
      wait_served();
      read_check(partition_address(i % 4, REGISTER_HOLDOFF));
    end
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    int release_edge;
    int id;
    bit [31:0] care;
    ahb_result_t result;
    start_up();
    $display("fabric_reset: bus reset during shots and readout");
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 255);
    configure(1, 0);
    set_frames(FRAME_RANDOM, 3);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    shot();
    wait_cycle(model.last_start + 40);
    fabric_reset_wait(3);

    // Write and read a core register from the first edge after the release
    fabric_reset(4, release_edge);
    ahb_issue(1'b1, ADDRESS_K_TABLE + 8, 32'h5_1234, id, 3'd2, 2'b10, release_edge);
    ahb_wait(id, result);
    $display("fabric_reset: write sampled at edge %0d, release at %0d: %s", result.accept_edge, release_edge,
             result.error ? "ERROR" : "OKAY");
    model.check(result.accept_edge == release_edge + 1 && !result.error, "first access after the bus reset not served");
    read_check(ADDRESS_K_TABLE + 8);
    settle();
    check_shot_totals();

    // Partition register at the first edge, in the middle of readout
    next_shot();
    wait_cycle(model.last_gated + 2);
    fabric_reset(2, release_edge);
    ahb_issue(1'b1, partition_address(2, REGISTER_K_NEXT), 5, id, 3'd2, 2'b10, release_edge);
    ahb_issue(1'b0, partition_address(2, REGISTER_K_NEXT), 0, id);
    ahb_wait(id, result);
    model.check(!result.error && result.rdata == 5, $sformatf("partition read after the bus reset gave %08h", result.rdata));
    settle();
    check_shot_totals();

    // Bus reset during a bridge transfer
    $display("fabric_reset: bus reset during bridge transfers");
    for (int i = 0; i < 8; i++) begin
      bit [31:0] address;
      address = (i % 2 == 0) ? ADDRESS_GATE : partition_address(i % 4, REGISTER_SPAD_ENABLE + i % 4);
      ahb_issue(1'b1, address, 32'h0000_0100 + 16 * i, id);
      fabric_wait(1 + i);
      fabric_reset_wait(1 + i % 3);
      read_check(address);
      if (i % 2 == 1) begin
        partition_write(i % 4, REGISTER_SPAD_ENABLE + i % 4, 16'hFFFF);
        read_check(address);
      end
      ahb_write(ADDRESS_GATE, 255);
    end
    drain();

    // Bus reset at every edge of a read, then a read of another register
    $display("fabric_reset: bus reset swept across bridge reads");
    ahb_write(ADDRESS_K_TABLE + 20, 32'hA5A5A);
    partition_write(2, REGISTER_SPAD_ENABLE + 1, 16'h1234);
    partition_write(1, REGISTER_HOLDOFF, 5);
    for (int i = 0; i < 48; i++) begin
      bit [31:0] old_address;
      bit [31:0] new_address;
      int base;
      old_address = (i % 2 == 0) ? ADDRESS_K_TABLE + 20 : partition_address(2, REGISTER_SPAD_ENABLE + 1);
      new_address = (i % 4 < 2) ? ADDRESS_GATE : partition_address(1, REGISTER_HOLDOFF);
      @(negedge clk_fabric);
      base = fabric_edge;
      ahb_issue(1'b0, old_address, 0, id, 3'd2, 2'b10, base);
      while (fabric_edge < base + (i / 2) % 12) @(negedge clk_fabric);
      fabric_reset(1 + i / 24, release_edge);
      ahb_issue(1'b0, new_address, 0, id, 3'd2, 2'b10, release_edge);
      ahb_wait(id, result);
      model.check(!result.error && result.rdata == model_value(new_address, care),
                  $sformatf("read of %04h at the first edge after a bus reset gave %08h", new_address[13:0], result.rdata));
    end
    partition_write(2, REGISTER_SPAD_ENABLE + 1, 16'hFFFF);
    partition_write(1, REGISTER_HOLDOFF, 1);

    // Bridge request waiting behind the automatic k update
    $display("fabric_reset: bus reset while a bridge write waits behind a k update");
    set_frames(FRAME_DARK);
    inputs_quiet = 1'b1;
    ready_mode = READY_HIGH;
    program_k_table('{0, 0, 0, 0, 0, 0, 0, 0}, '{4, 5, 6, 7, 8, 9, 10, 11});
    ahb_write(ADDRESS_GATE, 3);
    ahb_write(ADDRESS_CTRL, 3);
    inputs_quiet = 1'b0;
    for (int i = 0; i < 16; i++) begin
      int m;
      m = i % 4;
      inputs_quiet = 1'b0;
      next_shot();
      inputs_quiet = 1'b1;
      wait_cycle(model.last_gated + i - 4);
      ahb_issue(1'b1, partition_address(m, REGISTER_HOLDOFF), 10 + i, id);
      fabric_wait(1 + i % 3);
      fabric_reset(2, release_edge);
      ahb_issue(1'b0, partition_address(m, REGISTER_HOLDOFF), 0, id, 3'd2, 2'b10, release_edge);
      ahb_wait(id, result);
      model.check(!result.error, "read at the first edge after the bus reset answered ERROR");
      model.check(result.rdata == 4 || result.rdata == 10 + i || result.rdata == model.partition[m].holdoff,
                  $sformatf("HOLDOFF read %0d after a dropped write of %0d", result.rdata, 10 + i));
      if (result.rdata == 10 + i) model.partition[m].holdoff = 10 + i;
      uncertain_value.delete(int'(partition_address(m, REGISTER_HOLDOFF)) & 'h3FFF);
      wait_idle();
      for (int other = 0; other < MACROPIXELS; other++) read_check(partition_address(other, REGISTER_K_NEXT));
      partition_write(m, REGISTER_HOLDOFF, 4);
      read_check(partition_address(m, REGISTER_HOLDOFF));
    end
    inputs_quiet = 1'b0;
    drain();
    check_counters();
  endtask

  // Core reset pulses across a bridge write
  task automatic test_bridge_cut();
    real widths [3];
    real longest [2];
    real span;
    int okay_count;
    int error_old;
    int error_new;
    int iteration;
    int id;
    ahb_result_t result;
    start_up();
    widths = '{5.0, 20.0, 50.0};

    // Measure uncut writes at every phase of the two clocks
    longest = '{0.0, 0.0};
    for (int i = 0; i < 6; i++) begin
      bit [31:0] address;
      int base;
      address = (i % 2 == 0) ? partition_address(1, REGISTER_HOLDOFF) : ADDRESS_GATE;
      @(negedge clk_fabric);
      base = fabric_edge;
      ahb_issue(1'b1, address, 7 + i, id, 3'd2, 2'b10, base + 1 + i / 2);
      ahb_wait(id, result);
      if ((result.done_edge - result.accept_edge) * FABRIC_PERIOD > longest[i % 2])
        longest[i % 2] = (result.done_edge - result.accept_edge) * FABRIC_PERIOD;
    end
    span = longest[0] + 100.0;
    $display("bridge_cut: longest uncut write %0.0f ns to a partition, %0.0f ns to a core register; pulses swept over %0.1f ns",
             longest[0], longest[1], span);
    partition_write(1, REGISTER_HOLDOFF, 4);
    okay_count = 0;
    error_old = 0;
    error_new = 0;
    iteration = 0;
    foreach (widths[w]) begin
      for (real delta = 0.5; delta <= span; delta += 7.3) begin
        bit [31:0] address;
        bit [31:0] value;
        bit [31:0] care;
        bit [31:0] value_before;
        bit written_after;
        real executed_by;
        int base;
        int kind;
        kind = iteration % 4;
        case (kind)
          0: begin
            address = partition_address(iteration % 4, REGISTER_HOLDOFF);
            value = 5 + iteration % 50;
          end
          1: begin
            address = ADDRESS_GATE;
            value = 100 + iteration;
          end
          2: begin
            address = partition_address(iteration % 4, REGISTER_SPAD_ENABLE + iteration % 4);
            value = 16'h1234 + iteration;
          end
          default: begin
            address = (iteration % 8 == 3) ? ADDRESS_K_TABLE + 20 : partition_address(2, REGISTER_K_NEXT);
            value = (iteration % 8 == 3) ? 32'hA5A5A : 32'h9;
            ahb_write(address, value);
          end
        endcase

        // Pulse the core reset delta after the address phase
        @(negedge clk_fabric);
        base = fabric_edge;
        ahb_issue(kind != 3, address, value, id, 3'd2, 2'b10, base);
        #(FABRIC_PERIOD / 2.0 + FABRIC_PERIOD + delta);
        core_reset_pulse(widths[w]);
        ahb_wait(id, result);

        // A cut read answers ERROR or the value from before the reset
        if (kind == 3) begin
          if (!result.error) model.check(result.rdata == value, $sformatf("cut read of %04h gave %08h, expected %08h",
                                                                        address[13:0], result.rdata, value));
          $display("bridge_cut: %0.0f ns pulse %5.1f ns after the address phase of a read of %04h: %s", widths[w], delta,
                   address[13:0], result.error ? "ERROR" : "OKAY");
          wait_served();
          read_check(ADDRESS_GATE);
          read_check(partition_address(1, REGISTER_SHOT_INDEX));
          iteration++;
          continue;
        end
        wait_served();

        // Read back: the reset clears a write done before it
        value_before = model_value(address, care);
        read_check(address);
        written_after = model_value(address, care) != value_before;
        if (!result.error) okay_count++;
        else if (!written_after) error_old++;
        else error_new++;
        $display("bridge_cut: %0.0f ns pulse %5.1f ns after the address phase of %04h: %s, %s", widths[w], delta,
                 address[13:0], result.error ? "ERROR" : "OKAY ", written_after ? "written after the reset" : "not written");

        // The acknowledge leaves the core two fabric edges ahead of the response at the latest
        executed_by = longest[kind == 1 ? 1 : 0] - 2.0 * FABRIC_PERIOD;
        if (written_after && delta > executed_by)
          model.fail($sformatf("write to %04h done before a reset %0.1f ns after its address phase and again after it",
                               address[13:0], delta));
        if (iteration % 4 == 0) begin
          ahb_write(address, value ^ 32'h3);
          read_check(address);
          read_check(partition_address(3 - iteration % 4, REGISTER_SHOT_INDEX));
        end
        iteration++;
      end
    end
    $display("bridge_cut: %0d cut transfers; writes: %0d OKAY, %0d ERROR not performed, %0d ERROR performed after the reset",
             iteration, okay_count, error_old, error_new);
  endtask

  // Register map, responses and request counting
  task automatic test_registers();
    int unmapped [6];
    int id;
    ahb_result_t result;
    bit [31:0] data;
    start_up();
    check_reset_values(4'b1000);

    $display("registers: read-write fields");
    foreach (unmapped[i]) unmapped[i] = 0;
    for (int pass = 0; pass < 3; pass++) begin
      bit [31:0] value;
      value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : random.next();
      ahb_write(ADDRESS_CTRL, value);
      read_check(ADDRESS_CTRL);
      ahb_write(ADDRESS_GATE, value);
      read_check(ADDRESS_GATE);
      for (int j = 0; j < 8; j++) begin
        ahb_write(ADDRESS_K_TABLE + 4 * j, value ^ (j << 3));
        read_check(ADDRESS_K_TABLE + 4 * j);
      end
      for (int m = 0; m < MACROPIXELS; m++)
        for (int register_index = REGISTER_SPAD_ENABLE; register_index <= REGISTER_K_NEXT; register_index++) begin
          partition_write(m, register_index, value ^ (m << 2) ^ register_index);
          read_check(partition_address(m, register_index));
        end
    end
    ahb_write(ADDRESS_CTRL, 0);

    $display("registers: writes to read-only registers");
    ahb_write(ADDRESS_ID, random.next());
    read_check(ADDRESS_ID);
    ahb_write(ADDRESS_STATUS, random.next());
    read_check(ADDRESS_STATUS);
    for (int offset = ADDRESS_SEQ_STATUS; offset <= ADDRESS_SHOT_INDEX; offset += 4) begin
      ahb_write(offset, random.next());
      read_check(offset);
    end
    for (int m = 0; m < MACROPIXELS; m++) begin
      ahb_write(ADDRESS_DROPS + 4 * m, random.next());
      read_check(ADDRESS_DROPS + 4 * m);
      ahb_write(ADDRESS_FIFO_LEVEL + 4 * m, random.next());
      read_check(ADDRESS_FIFO_LEVEL + 4 * m);
      for (int register_index = REGISTER_K_ACTIVE; register_index <= REGISTER_SHOT_INDEX; register_index++)
        if (register_index != REGISTER_K_NEXT) begin
          partition_write(m, register_index, random.next());
          read_check(partition_address(m, register_index));
        end
      partition_write(m, 17 * m, random.next());
      read_check(partition_address(m, 17 * m));
    end

    $display("registers: every offset of the core window written, then read");
    for (int offset = 'h100; offset < 'h200; offset += 4)
      if (offset != ADDRESS_CTRL && offset != ADDRESS_GATE && (offset < ADDRESS_K_TABLE || offset >= ADDRESS_K_TABLE + 32))
        ahb_write(offset, 32'hFFFF_FFFF ^ offset);
    for (int offset = 'h100; offset < 'h200; offset += 4) read_check(offset);

    $display("registers: every offset of each partition written, then read");
    for (int m = 0; m < MACROPIXELS; m++) begin
      for (int register_index = 0; register_index < 256; register_index++)
        if (register_index < REGISTER_SPAD_ENABLE || register_index > REGISTER_K_NEXT)
          partition_write(m, register_index, 32'hFFFF_0000 | (16'hFFFF ^ register_index));
      for (int register_index = 0; register_index < 256; register_index++) read_check(partition_address(m, register_index));
    end

    $display("registers: unmapped addresses and sizes answer ERROR");
    unmapped = '{'h200, 'h800, 'hFFC, 'h2000, 'h2ABC, 'h3FFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'h1);
      read_plain(unmapped[i], data);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_issue(1'b1, ADDRESS_CTRL, 32'h3, id, 3'(size));
        ahb_wait(id, result);
        ahb_issue(1'b1, partition_address(size % 4, REGISTER_HOLDOFF), 32'h3, id, 3'(size));
        ahb_wait(id, result);
        ahb_issue(1'b0, ADDRESS_ID, 0, id, 3'(size));
        ahb_wait(id, result);
      end
    read_check(ADDRESS_CTRL);
    for (int m = 0; m < MACROPIXELS; m++) read_check(partition_address(m, REGISTER_HOLDOFF));

    $display("registers: IDLE, BUSY, another slave's transfer and its wait states");
    ahb_issue(1'b1, ADDRESS_CTRL, 32'h3, id, 3'd2, 2'b00);
    ahb_issue(1'b1, ADDRESS_GATE, 32'h5, id, 3'd2, 2'b01);
    ahb_issue(1'b1, ADDRESS_CTRL, 32'h3, id, 3'd2, 2'b10, 0, 1'b1, 4);
    ahb_issue(1'b0, ADDRESS_CTRL, 0, id);
    ahb_wait(id, result);
    model.check(result.rdata == 0, $sformatf("CTRL read %08h after transfers that must not write it", result.rdata));
    ahb_issue(1'b1, ADDRESS_GATE, 32'h5, id, 3'd2, 2'b10, 0, 1'b1, 0);
    ahb_issue(1'b1, partition_address(0, REGISTER_HOLDOFF), 32'h2, id, 3'd2, 2'b10, 0, 1'b1, 2);
    ahb_issue(1'b0, ADDRESS_GATE, 0, id);
    ahb_wait(id, result);
    read_check(partition_address(0, REGISTER_HOLDOFF));

    $display("registers: pipelined and single transfers");
    for (int pass = 0; pass < 2; pass++) begin
      int ids [8];
      ahb_pipeline = (pass == 0);
      ahb_issue(1'b0, ADDRESS_ID, 0, ids[0]);
      ahb_issue(1'b1, ADDRESS_GATE, 33 + pass, ids[1]);
      ahb_issue(1'b0, ADDRESS_STATUS, 0, ids[2]);
      ahb_issue(1'b0, ADDRESS_GATE, 0, ids[3]);
      ahb_issue(1'b1, partition_address(2, REGISTER_HOLDOFF), 11 + pass, ids[4]);
      ahb_issue(1'b0, partition_address(2, REGISTER_HOLDOFF), 0, ids[5]);
      ahb_issue(1'b0, 'h2000, 0, ids[6]);
      ahb_issue(1'b0, ADDRESS_ID, 0, ids[7]);
      for (int i = 0; i < 8; i++) begin
        ahb_wait(ids[i], result);
        case (i)
          0, 7: model.check(result.rdata == ID_VALUE, $sformatf("ID read %08h", result.rdata));
          2: model.check(result.rdata == 1, $sformatf("STATUS read %08h", result.rdata));
          3: model.check(result.rdata == 33 + pass, $sformatf("GATE read %08h in a pipelined number", result.rdata));
          5: model.check(result.rdata == 11 + pass, $sformatf("HOLDOFF read %08h in a pipelined number", result.rdata));
          default: ;
        endcase
      end
    end
    ahb_pipeline = 1'b1;

    $display("registers: reads at the first edges after the core domain leaves reset, a write from edge 5");
    for (int pass = 0; pass < 3; pass++) begin
      bit [31:0] addresses [3];
      bit writes [3];
      bit [31:0] values [3];
      @(negedge clk_core);
      #(2.9 + pass);
      rst_core_n = 1'b0;
      fabric_wait(4);
      addresses[0] = (pass == 1) ? partition_address(1, REGISTER_K_NEXT) : ADDRESS_CTRL;
      addresses[1] = (pass == 2) ? ADDRESS_GATE : partition_address(2, REGISTER_SHOT_INDEX);
      addresses[2] = (pass == 2) ? partition_address(3, REGISTER_HOLDOFF) : ADDRESS_K_TABLE + 4 * pass;
      writes[0] = 1'b0;
      writes[1] = pass == 2;
      writes[2] = pass == 2;
      values[0] = 0;
      values[1] = 99;
      values[2] = 9;
      release_with_accesses(pass + 1, addresses, writes, values);
      read_check(ADDRESS_GATE);
      read_check(partition_address(3, REGISTER_HOLDOFF));
    end

    $display("registers: requests with SHOT_ENABLE low, refused requests, SEQ_STATUS in a shot");
    ahb_write(ADDRESS_CTRL, 0);
    ahb_write(ADDRESS_GATE, 299);
    configure(4, 0);
    set_frames(FRAME_RANDOM, 5);
    begin
      request_outcome_t outcome;
      fire(outcome, 3);
      model.check(outcome == REQUEST_IGNORED, "request with SHOT_ENABLE low not ignored by the model");
    end
    core_wait(10);
    read_check(ADDRESS_MISSED_SHOTS);
    read_check(ADDRESS_SHOT_INDEX);
    ahb_write(ADDRESS_CTRL, 1);
    shot(40);
    wait_cycle(model.last_start + 60);
    status_check(data);
    refused_shot(1);
    refused_shot(5);
    wait_cycle(model.last_start + 150);
    refused_shot(2);
    status_check(data);
    settle();
    check_shot_totals();
    read_check(ADDRESS_SEQ_STATUS);
    ahb_write(ADDRESS_CTRL, 3);
    next_shot();
    wait_cycle(model.last_start + 100);
    read_check(ADDRESS_SEQ_STATUS);
    wait_idle();
    check_shot_totals();
    drain();
    check_counters();
  endtask

  // Random shots, settings and readout
  task automatic test_random();
    start_up();
    $display("random: seed %0d", seed);
    ready_mode = READY_HIGH;
    for (int batch = 0; batch < 8; batch++) begin
      int gate;
      int count;
      bit automatic_k;
      if (batch > 0) settle();
      gate = random.chance(20) ? int'(random.below(512)) : int'(random.below(120));
      automatic_k = random.chance(40);
      count = 1 + int'(random.below(3));
      inputs_quiet = 1'b1;
      core_wait(20);
      for (int m = 0; m < MACROPIXELS; m++) begin
        partition_write(m, REGISTER_HOLDOFF, random.chance(20) ? random.below(64) : random.below(6));
        partition_write(m, REGISTER_K_NEXT, random.chance(50) ? random.below(3) : random.below(16));
        if (random.chance(30)) partition_write(m, REGISTER_SPAD_ENABLE + int'(random.below(4)), random.next());
        frame_mode[m] = random.chance(10) ? FRAME_BRIGHT : random.chance(10) ? FRAME_DARK : FRAME_RANDOM;
        frame_level[m] = 1 + int'(random.below(5));
      end
      if (automatic_k) begin
        int thresholds [8];
        int k_m1 [8];
        thresholds[0] = int'(random.below(65536));
        k_m1[0] = int'(random.below(16));
        for (int j = 1; j < 8; j++) begin
          thresholds[j] = thresholds[j - 1] + int'(random.below(6000));
          if (thresholds[j] > 65535) thresholds[j] = 65535;
          k_m1[j] = int'(random.below(16));
        end
        program_k_table(thresholds, k_m1);
      end
      ahb_write(ADDRESS_GATE, gate);
      ahb_write(ADDRESS_CTRL, automatic_k ? 3 : 1);
      ready_mode = random.chance(30) ? READY_BURSTS : random.chance(30) ? READY_RANDOM : READY_HIGH;
      ready_percent = 30 + int'(random.below(70));
      inputs_quiet = 1'b0;
      $display("random: batch %0d, %0d shots of %0d frames, automatic k %0d, ro_ready mode %0d", batch, count, gate + 1,
               automatic_k, ready_mode);
      for (int i = 0; i < count; i++) begin
        if (batch == 0 && i == 0) shot();
        else next_shot(1 + int'(random.below(4)));
        if (gate > 40 && random.chance(50)) begin
          wait_cycle(model.last_start + int'(random.below(gate - 20)));
          refused_shot(1);
        end
      end
      settle();
      check_shot_totals();
      if (random.chance(50)) drain();
      check_counters();
    end
    ready_mode = READY_HIGH;
    drain();
    check_counters();
  endtask

  // Reset values of the registers that a shot changes
  task automatic check_reset_subset();
    read_check(ADDRESS_CTRL);
    read_check(ADDRESS_GATE);
    read_check(ADDRESS_SEQ_STATUS);
    read_check(ADDRESS_MISSED_SHOTS);
    read_check(ADDRESS_SHOT_INDEX);
    check_counters();
    for (int m = 0; m < MACROPIXELS; m++) begin
      read_check(partition_address(m, REGISTER_HOLDOFF));
      read_check(partition_address(m, REGISTER_K_NEXT));
      read_check(partition_address(m, REGISTER_K_ACTIVE));
      read_check(partition_address(m, REGISTER_LAST_AMBIENT_SUM));
      read_check(partition_address(m, REGISTER_LAST_EVENTS));
      read_check(partition_address(m, REGISTER_LAST_LATER));
      read_check(partition_address(m, REGISTER_SHOT_INDEX));
      read_check(partition_address(m, 17 * m + 5));
    end
  endtask

  // Core reset in mid-shot with busy inputs, released mid-frame
  task automatic test_reset_release();
    real widths [6];
    real phases [6];
    widths = '{1.5, 4.0, 9.5, 13.0, 29.0, 61.0};
    phases = '{0.7, 2.9, 5.3, 8.1, 10.4, 11.5};
    start_up();
    for (int i = 0; i < 6; i++) begin
      int id;
      ahb_result_t result;
      $display("reset_release: %0.1f ns core reset %0.1f ns after a falling edge, in mid-shot", widths[i], phases[i]);
      early_frames = 1'b0;
      ahb_write(ADDRESS_CTRL, 1);
      ahb_write(ADDRESS_GATE, 150);
      configure(i % 3, i % 2);
      set_frames(i % 2 == 0 ? FRAME_BRIGHT : FRAME_RANDOM, 5);
      ready_mode = (i % 2 == 0) ? READY_LOW : READY_RANDOM;
      ready_percent = 40;
      shot();
      wait_cycle(model.last_start + 60 + 9 * i);

      // Cut a partition read and the shot, with noise on every core input while the reset is low
      ahb_issue(1'b0, partition_address(i % 4, REGISTER_HOLDOFF), 0, id);
      fabric_wait(1 + i % 3);
      @(negedge clk_core);
      #(phases[i]);
      reset_noise = 1'b1;
      early_frames = 1'b1;
      core_reset_pulse(widths[i]);
      ahb_wait(id, result);
      $display("reset_release: read cut by the reset answered %s; released at cycle %0d", result.error ? "ERROR" : "OKAY",
               cycle);
      reset_noise = 1'b0;
      set_frames(FRAME_BRIGHT);
      ready_mode = READY_HIGH;
      wait_served();
      check_reset_subset();

      // The first shot after the release sees no bin from before it
      ahb_write(ADDRESS_CTRL, 1);
      ahb_write(ADDRESS_GATE, 5 + i);
      set_frames(FRAME_RANDOM, 4);
      shot();
      settle();
      drain();
      check_shot_totals();
    end
    early_frames = 1'b0;
    check_counters();
  endtask

  // One-cycle bus resets across the acknowledge of a bridge transfer
  task automatic test_bridge_reset();
    bit [31:0] old_address [4];
    bit [31:0] new_address [4];
    bit old_write [4];
    bit new_write [4];
    int since_reset;
    int stale;
    start_up();
    $display("bridge_reset: bus resets of one fabric cycle swept over bridge transfers with tags 0 and 1");
    ahb_write(ADDRESS_GATE, 300);
    ahb_write(ADDRESS_K_TABLE + 12, 32'h6_1357);
    partition_write(1, REGISTER_SPAD_ENABLE + 3, 16'h5AC3);
    partition_write(2, REGISTER_HOLDOFF, 7);
    old_address = '{ADDRESS_K_TABLE + 12, partition_address(1, REGISTER_SPAD_ENABLE + 3), ADDRESS_GATE,
                    partition_address(2, REGISTER_HOLDOFF)};
    new_address = '{ADDRESS_GATE, partition_address(2, REGISTER_HOLDOFF), partition_address(1, REGISTER_SPAD_ENABLE + 3),
                    ADDRESS_K_TABLE + 12};
    old_write = '{1'b0, 1'b0, 1'b1, 1'b1};
    new_write = '{1'b0, 1'b1, 1'b0, 1'b1};
    since_reset = 0;
    stale = 0;
    for (int i = 0; i < 96; i++) begin
      int kind;
      int parity;
      int delay;
      int base;
      int id;
      int release_edge;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] expected;
      bit [31:0] care;
      ahb_result_t result;
      kind = i % 4;
      parity = (i / 4) % 2;
      delay = 1 + i / 8;
      old_value = (kind == 2) ? 32'(200 + i) : 32'(10 + i % 50);
      new_value = (kind == 1) ? 32'(1 + i % 60) : 32'h3_0000 + i;

      // Set the tag: it starts at 0 after a bus reset and flips with every completed bridge transfer
      if (since_reset % 2 != parity) begin
        read_check(ADDRESS_GATE);
        since_reset++;
      end

      // Cut the old transfer with a late bus reset and present the new transfer at the first edge after it
      @(negedge clk_fabric);
      base = fabric_edge;
      ahb_issue(old_write[kind], old_address[kind], old_value, id, 3'd2, 2'b10, base);
      while (fabric_edge < base + delay) @(negedge clk_fabric);
      bus_reset_late(release_edge);
      ahb_issue(new_write[kind], new_address[kind], new_value, id, 3'd2, 2'b10, release_edge);
      ahb_wait(id, result);
      since_reset = 1;
      model.check(result.accept_edge == release_edge + 1 && !result.error,
                  $sformatf("access at the first edge after a bus reset not served (%s)", result.error ? "ERROR" : "no start"));
      if (!new_write[kind]) begin
        expected = model_value(new_address[kind], care);
        if (result.rdata != expected) stale++;
        model.check(result.rdata == expected,
                    $sformatf("read of %04h at the first edge after a bus reset %0d edges into a transfer with tag %0d gave %08h, expected %08h",
                              new_address[kind][13:0], delay, parity, result.rdata, expected));
      end else begin
        read_check(new_address[kind]);
        since_reset++;
      end
      read_check(old_address[kind]);
      since_reset++;
    end
    $display("bridge_reset: 96 transfers cut, %0d stale reads", stale);
  endtask

  // Bridge writes against the sequencer's requests on one partition bus
  task automatic test_config_race();
    start_up();
    $display("config_race: partition writes swept across the automatic k update");
    set_frames(FRAME_DARK);
    ready_mode = READY_HIGH;
    program_k_table('{0, 0, 0, 0, 0, 0, 0, 0}, '{2, 3, 4, 5, 6, 7, 8, 9});
    ahb_write(ADDRESS_GATE, 0);
    ahb_write(ADDRESS_CTRL, 3);
    for (int i = 0; i < RACE_WRITES; i++) begin
      int m;
      int register_index;
      int offset;
      bit [15:0] value;
      m = i % 4;
      register_index = ((i / 4) % 5 == 4) ? REGISTER_HOLDOFF : REGISTER_SPAD_ENABLE + (i / 4) % 5;
      offset = RACE_FIRST + (i / 20) % RACE_OFFSETS;
      value = 16'(random.next());
      if (register_index == REGISTER_HOLDOFF) value = 16'(value[5:0]);
      if (i == 0) shot();
      else next_shot();
      wait_cycle(model.last_gated + offset);
      partition_write(m, register_index, value);
      read_check(partition_address(m, register_index));
    end

    // Shots with pulses show the enables and hold-offs that were written
    $display("config_race: random frames on the written settings");
    set_frames(FRAME_RANDOM, 5);
    ahb_write(ADDRESS_GATE, 60);
    next_shot();
    next_shot();
    settle();
    drain();
    check_shot_totals();
    check_counters();
  endtask

  // Test mode: open clock gates and the core reset without its synchronizer
  task automatic test_test_mode();
    bit [31:0] value;
    bit [31:0] data;
    int missed_before;
    int open_edges;
    int words_before;
    start_up();
    $display("test_mode: configuration, then a bright shot with ro_ready low");
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 15);
    for (int m = 0; m < MACROPIXELS; m++) begin
      partition_write(m, REGISTER_HOLDOFF, 1 + m);
      partition_write(m, REGISTER_K_NEXT, 1);
      for (int i = 0; i < 4; i++) partition_write(m, REGISTER_SPAD_ENABLE + i, 16'hFFFF ^ (16'h1 << (4 * m + i)));
    end
    set_frames(FRAME_BRIGHT);
    ready_mode = READY_LOW;
    shot();
    wait_cycle(model.last_gated + 30);
    inputs_quiet = 1'b1;
    read_plain(ADDRESS_MISSED_SHOTS, data);
    missed_before = int'(data[15:0]);

    // Hold the bus write data and open every clock gate for a number of core edges
    value = 32'h0005_A5A6;
    idle_wdata = value;
    idle_wdata_hold = 1'b1;
    fabric_wait(4);
    open_edges = 16;
    $display("test_mode: test_mode high for %0d core edges with ahb_hwdata at %08h", open_edges, value);
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b1;
    repeat (open_edges) @(posedge clk_core);
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b0;

    // Every gated register took the write data at each edge, and each counter counted each edge
    read_plain(ADDRESS_CTRL, data);
    model.check(data == {30'd0, value[1:0]}, $sformatf("CTRL read %08h after test mode, expected %08h", data, value[1:0]));
    read_plain(ADDRESS_GATE, data);
    model.check(data == {23'd0, value[8:0]}, $sformatf("GATE read %08h after test mode, expected %08h", data, value[8:0]));
    for (int j = 0; j < 8; j++) begin
      read_plain(ADDRESS_K_TABLE + 4 * j, data);
      model.check(data == {12'd0, value[19:0]}, $sformatf("K_TABLE[%0d] read %08h after test mode", j, data));
    end
    read_plain(ADDRESS_MISSED_SHOTS, data);
    model.check(int'(data) == missed_before + open_edges,
                $sformatf("MISSED_SHOTS read %0d after %0d edges in test mode from %0d", data, open_edges, missed_before));
    for (int m = 0; m < MACROPIXELS; m++) begin
      read_plain(ADDRESS_DROPS + 4 * m, data);
      model.check(int'(data) == model.drops_known[m] + open_edges,
                  $sformatf("DROPS[%0d] read %0d after %0d edges in test mode", m, data, open_edges));
      for (int i = 0; i < 4; i++) begin
        read_plain(partition_address(m, REGISTER_SPAD_ENABLE + i), data);
        model.check(data == {16'd0, value[15:0]},
                    $sformatf("SPAD_ENABLE[%0d] of partition %0d read %04h after test mode, expected %04h", i, m, data,
                              value[15:0]));
      end
      read_plain(partition_address(m, REGISTER_HOLDOFF), data);
      model.check(data == {26'd0, value[5:0]}, $sformatf("HOLDOFF of partition %0d read %0d after test mode", m, data));
      read_plain(partition_address(m, REGISTER_K_NEXT), data);
      model.check(data == {28'd0, value[3:0]}, $sformatf("K_NEXT of partition %0d read %0d after test mode", m, data));
      read_plain(partition_address(m, REGISTER_K_ACTIVE), data);
      model.check(data == {28'd0, value[3:0]}, $sformatf("K_ACTIVE of partition %0d read %0d after test mode", m, data));
    end

    // A core reset pulse between two clock edges acts at once in test mode
    $display("test_mode: %0.1f ns core reset between two clock edges, words waiting", 2.0);
    model.check(ro_valid, "no word waiting before the reset in test mode");
    words_before = words;
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b1;
    #1.0;
    core_reset_pulse(2.0);
    model.check(!ro_valid, "ro_valid high right after a core reset in test mode");
    repeat (6) begin
      @(posedge clk_core);
      #0.5;
      model.check(!ro_valid, "ro_valid high after a core reset in test mode");
    end
    @(negedge clk_core);
    #1.0;
    test_mode = 1'b0;
    ready_mode = READY_HIGH;
    core_wait(30);
    model.check(words == words_before, $sformatf("%0d words left the readout after a core reset in test mode",
                                                 words - words_before));

    // Back to functional mode through a normal core reset
    $display("test_mode: core reset with test_mode low, reset values and a shot");
    idle_wdata_hold = 1'b0;
    inputs_quiet = 1'b0;
    @(negedge clk_core);
    core_reset_pulse(30.0);
    wait_served();
    check_reset_values(4'b0001);
    ahb_write(ADDRESS_CTRL, 1);
    ahb_write(ADDRESS_GATE, 31);
    set_frames(FRAME_RANDOM, 4);
    shot();
    settle();
    drain();
    check_shot_totals();
    check_counters();
  endtask

  // Bench settings that a test may change, back to their start values
  task automatic bench_defaults();
    inputs_quiet = 1'b0;
    reset_noise = 1'b0;
    early_frames = 1'b0;
    foreach (frame_mode[m]) begin
      frame_mode[m] = FRAME_DARK;
      frame_level[m] = 3;
      frame_mask[m] = '1;
      stream_events[m] = 0;
      stream_drops[m] = 0;
      stream_markers[m] = 0;
    end
    script = new;
    laser_arm = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ahb_pipeline = 1'b1;
    ahb_random_upper = 1'b1;
    idle_wdata_hold = 1'b0;
    background_on = 1'b0;
    record_words = 1'b0;
    uncertain_value.delete();
    core_wait(40);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "back_to_back": test_back_to_back();
      "ready_random": test_ready_random();
      "backpressure": test_backpressure();
      "coincidence": test_coincidence();
      "limits": test_limits();
      "ambient": test_ambient();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "bridge_cut": test_bridge_cut();
      "registers": test_registers();
      "random": test_random();
      "reset_release": test_reset_release();
      "bridge_reset": test_bridge_reset();
      "config_race": test_config_race();
      "test_mode": test_test_mode();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Run the tests named in +test=, joined by '+', each from its own start-up
  task automatic run_test();
    string name;
    int from;
    int count;
    from = 0;
    count = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        name = test_name.substr(from, i - 1);
        from = i + 1;
        if (count > 0) bench_defaults();
        $display("test %s: start at cycle %0d", name, cycle);
        run_one(name);
        count++;
      end
    end
  endtask

  // Run one test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.0;
    model = new;
    script = new;
    random = new(seed);
    bus_random = new(seed * 7 + 3);
    $display("test %s seed %0d clk_core %0.2f ns clk_fabric %0.2f ns window %0d bins", test_name, seed, core_period,
             FABRIC_PERIOD, WINDOW_BINS);
    clocks_on = 1'b1;
    run_test();
    $display("test %s: %0d checks, %0d words, %0d requests, %0d errors", test_name, model.checks, words, requests,
             model.errors);
    if (model.errors == 0 && model.checks > 0) $display("BENCH PASS");
    else if (model.checks == 0) $display("BENCH FAIL no check was made");
    else $display("BENCH FAIL %0d checks failed", model.errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // Stop early after many failures
  always @(posedge clk_core) begin
    if (model != null && model.errors > model.error_limit) begin
      $display("BENCH FAIL stopped after %0d failures", model.errors);
      $finish;
    end
  end

endmodule
