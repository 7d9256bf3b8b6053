// Scan shift bench
//
// Holds scan_en and test_mode high and the resets released, clocks the level at 25 MHz and shifts one stream
// through every chain at once: zeros to clear it, a single one to measure its length, then alternating bits,
// pairs and a pseudo-random run seeded by the chain's number, then zeros again. After each rising edge it
// compares every scan_out with the bit that went in length - 1 edges before, so a wrong length, a crossed
// chain, a lost or stuck bit or an unknown value fails. Compile with -DSCAN_TOP for mocoa_mpx, else it
// drives mpx_macropixel. Plusargs: +length0=N ... one for each chain.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif
  localparam realtime Period = 40.0;
  localparam int PatternBits = 192;

  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int     length [Chains];
  int     measured [Chains];
  int     errors [Chains];
  int     first_error [Chains];
  int     longest;
  int     flush;
  int     total;
  logic   stream [];
  bit     failed;

  always #(Period / 2) clk = ~clk;

`ifdef SCAN_TOP
  mocoa_mpx dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .clk_fabric    (clk),
    .fe_bin0       ('0),
    .fe_bin1       ('0),
    .fe_bin2       ('0),
    .fe_bin3       ('0),
    .fe_fine0      ('0),
    .fe_fine1      ('0),
    .fe_fine2      ('0),
    .fe_fine3      ('0),
    .laser_fire    (1'b0),
    .ro_data       (),
    .ro_valid      (),
    .ro_ready      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hresetn   (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mpx_macropixel dut (
    .clk_core    (clk),
    .rst_core_n  (1'b1),
    .bin_in      ('0),
    .fine_in     ('0),
    .event_data  (),
    .event_valid (),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (),
    .cfg_ack     (),
    .shot_start  (1'b0),
    .shot_gate   (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  function automatic int bit_index(int chain, int cycle);
    return chain * total + cycle;
  endfunction

  // Build each chain's stream
  task automatic build_streams();
    logic [15:0] lfsr;
    int start;
    stream = new[Chains * total];
    for (int i = 0; i < Chains * total; i++) stream[i] = 1'b0;
    for (int c = 0; c < Chains; c++) begin
      stream[bit_index(c, flush)] = 1'b1;
      start = 2 * flush;
      lfsr = 16'hACE1 ^ 16'(c * 16'h1F35 + 1);
      for (int k = 0; k < PatternBits + longest; k++) begin
        if (k < 64) begin
          stream[bit_index(c, start + k)] = k[0];
        end else if (k < 128) begin
          stream[bit_index(c, start + k)] = k[1];
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[bit_index(c, start + k)] = lfsr[0];
        end
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int c = 0; c < Chains; c++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("scan_shift_tb: ERROR no +length%0d", c);
        $finish;
      end
      length[c] = value;
      longest = (length[c] > longest) ? length[c] : longest;
      measured[c] = -1;
      errors[c] = 0;
      first_error[c] = -1;
    end
    flush = longest + 8;
    total = 2 * flush + PatternBits + longest + flush;
    build_streams();
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shift cycles at %0.1f ns", Chains, longest, total, Period);

    // Drive each bit before a rising edge and read the chain's end after it
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < Chains; c++) scan_in[c] = stream[bit_index(c, t)];
      @(posedge clk);
      #(Period / 4);
      for (int c = 0; c < Chains; c++) begin
        if (measured[c] < 0 && t >= flush && scan_out[c] === 1'b1) measured[c] = t - flush + 1;
        if (t >= length[c] - 1 && scan_out[c] !== stream[bit_index(c, t - length[c] + 1)]) begin
          if (errors[c] == 0) first_error[c] = t;
          errors[c]++;
        end
      end
      if (t % 1000 == 999) $display("scan_shift_tb: %0d of %0d shift cycles", t + 1, total);
      @(negedge clk);
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < Chains; c++) begin
      if (errors[c] == 0 && measured[c] == length[c]) begin
        $display("scan_shift_tb: chain %0d length %0d as listed, %0d bits out intact", c, length[c], total - length[c] + 1);
      end else begin
        failed = 1;
        $display("scan_shift_tb: ERROR chain %0d listed %0d flops, walking one out after %0d, %0d wrong bits, first at cycle %0d",
                 c, length[c], measured[c], errors[c], first_error[c]);
      end
    end
    $display("scan_shift_tb: end, %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
