// Event FIFO with end-of-shot markers

module mpx_event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] event_data,
  input  logic        event_valid,
  input  logic        marker,
  input  logic [9:0]  shot_index,
  input  logic        shot_active,
  input  logic [9:0]  frame_count,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_word,
  output logic [9:0]  level,
  output logic        pending,
  output logic        drop
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic        event_room;
  logic        full;
  logic        load_event;
  logic        load_marker;
  logic        load;
  logic        drop_event;
  logic [9:0]  shot_drops;
  logic        shot_drops_enable;
  logic [31:0] marker_word;
  logic [9:0]  level_next;

  logic        write_select_n;
  logic [31:0] write_word;
  logic [9:0]  write_pointer;
  logic        write_clk;
  logic        shot_drops_clk;

  logic        available;
  logic        read_select_n;
  logic [9:0]  read_pointer;
  logic [31:0] read_data;
  logic [1:0]  stock;
  logic        take;
  logic        fetch;

  logic        spare_valid;
  logic [31:0] spare_word;
  logic        head_load;
  logic        spare_load;
  logic        head_clk;
  logic        spare_clk;

  // Accept an event while two entries are free
  assign load_event = event_valid & event_room;
  assign drop_event = event_valid & ~event_room;

  // Write a marker, or its pending copy, at the first free entry
  assign load_marker = (marker | pending) & ~full;
  assign load = load_event | load_marker;
  assign marker_word = {shot_drops, 12'd0, shot_index};

  // Hold a marker that finds the FIFO full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (marker | pending) & full;
    end
  end

  // Count this shot's drops, restarting after its marker
  assign shot_drops_enable = load_marker | (drop_event & ~&shot_drops);

  mpx_clock_gate u_shot_drops_gate (
    .clk         (clk),
    .enable      (shot_drops_enable),
    .test_enable (test_enable),
    .gated_clk   (shot_drops_clk)
  );

  always_ff @(posedge shot_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_drops <= '0;
    end else if (load_marker) begin
      shot_drops <= '0;
    end else begin
      shot_drops <= shot_drops + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= drop_event;
    end
  end

  // Load the write register, which drives the SRAM write port
  mpx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= load_marker ? marker_word : event_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= ~load;
    end
  end

  // Advance the write pointer as the SRAM samples the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (!write_select_n) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // Count entries from acceptance to pop
  assign level_next = level + {9'd0, load} - {9'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level_next;
    end
  end

  // Decode room from the level register
  // The flags follow the level register rather than level_next, so that the merge's pop
  // no longer runs through the compare into a register.
  assign event_room = level <= DEPTH - 10'd2;
  assign full = level == DEPTH;

  // Read the next entry in every cycle that has one, and keep the word only when the
  // prefetch has room. The SRAM select then comes from registers alone, and the
  // merge's pop reaches only the read pointer.
  assign available = write_pointer != read_pointer;
  assign read_select_n = ~available;
  assign stock = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, fetch};
  assign take = available & ((stock <= 2'd1) | ((stock == 2'd2) & pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fetch        <= 1'b0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 10'd1;
      end
      fetch <= take;
    end
  end

  mpx_fifo_ram u_ram (
    .clk            (clk),
    .write_select_n (write_select_n),
    .write_addr     (write_pointer[8:0]),
    .write_data     (write_word),
    .read_select_n  (read_select_n),
    .read_addr      (read_pointer[8:0]),
    .read_data      (read_data)
  );

  // Keep two prefetched words, the head first
  assign head_load = (pop | ~head_valid) & (spare_valid | fetch);
  assign spare_load = fetch & head_valid & (~pop | spare_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop | ~head_valid) begin
        head_valid <= spare_valid | fetch;
      end
      if (pop) begin
        spare_valid <= spare_valid & fetch;
      end else begin
        spare_valid <= head_valid & (spare_valid | fetch);
      end
    end
  end

  mpx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_word <= spare_word;
    end else begin
      head_word <= read_data;
    end
  end

  mpx_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= read_data;
  end

  // Check the event and marker timing against the shot. An event of frame f sits in the
  // write register in cycle f+6, when the sequencer counts f+6 cycles from frame 0, so
  // the SRAM samples it exactly seven edges after its frame.
  a_event_latency : assert property (@(posedge clk) disable iff (!rst_n)
    write_select_n | (write_word[16:12] == 5'd0) | (shot_active & (({1'b0, write_word[31:23]} + 10'd6) == frame_count)));

  a_marker_after_events : assert property (@(posedge clk) disable iff (!rst_n)
    write_select_n | (write_word[16:12] != 5'd0) | ~shot_active);

  a_pending_free : assert property (@(posedge clk) disable iff (!rst_n)
    ~(marker & pending));

  a_marker_apart : assert property (@(posedge clk) disable iff (!rst_n)
    ~((marker | pending) & event_valid));

  a_ports_apart : assert property (@(posedge clk) disable iff (!rst_n)
    read_select_n | write_select_n | (read_pointer[8:0] != write_pointer[8:0]));

  a_pop_head : assert property (@(posedge clk) disable iff (!rst_n)
    ~pop | head_valid);

endmodule
