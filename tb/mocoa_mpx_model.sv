// Cluster reference model

package mocoa_mpx_model;

  // Window length in bins, equal to WINDOW_BINS of mpx_macropixel
  localparam int WINDOW_BINS = 6;

  localparam int MACROPIXELS = 4;
  localparam int SPADS = 64;
  localparam int GROUPS = 16;
  localparam int BINS = 4;
  localparam int FIFO_ENTRIES = 512;

  // Words that the merge and the readout can hold beyond a FIFO's entries.
  // The interface fixes no such depth, so acceptance near a full FIFO is
  // decided only where this bound leaves no doubt.
  localparam int READ_SLACK = 8;

  // Register map
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_STATUS = 'h004;
  localparam int ADDRESS_CTRL = 'h100;
  localparam int ADDRESS_GATE = 'h104;
  localparam int ADDRESS_SEQ_STATUS = 'h108;
  localparam int ADDRESS_MISSED_SHOTS = 'h10C;
  localparam int ADDRESS_SHOT_INDEX = 'h110;
  localparam int ADDRESS_DROPS = 'h120;
  localparam int ADDRESS_FIFO_LEVEL = 'h130;
  localparam int ADDRESS_K_TABLE = 'h140;
  localparam int ADDRESS_PARTITION = 'h1000;
  localparam bit [31:0] ID_VALUE = 32'h4D505834;

  localparam int REGISTER_AMBIENT = 'h00;
  localparam int REGISTER_SPAD_ENABLE = 'h40;
  localparam int REGISTER_HOLDOFF = 'h44;
  localparam int REGISTER_K_NEXT = 'h45;
  localparam int REGISTER_K_ACTIVE = 'h46;
  localparam int REGISTER_LAST_AMBIENT_SUM = 'h47;
  localparam int REGISTER_LAST_EVENTS = 'h48;
  localparam int REGISTER_LAST_LATER = 'h49;
  localparam int REGISTER_SHOT_INDEX = 'h4A;

  typedef enum int {
    REQUEST_IGNORED,
    REQUEST_ACCEPTED,
    REQUEST_REFUSED,
    REQUEST_UNKNOWN
  } request_outcome_t;

  // Marker state after the marker cycle
  typedef enum int {
    MARKER_WRITTEN,
    MARKER_PENDING,
    MARKER_EITHER
  } marker_state_t;

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic string hex(bit [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // Xorshift generator, the same on every simulator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // Return a word whose bits are set with probability 2^-level
    function bit [31:0] sparse(int level);
      bit [31:0] word;
      word = '1;
      for (int i = 0; i < level; i++) word &= next();
      return word;
    endfunction
  endclass

  // Pulses added to the frames of given cycles
  class frame_script;
    bit [255:0] pulses [int];

    function void add(int when, int m, int bin, int spad);
      bit [255:0] bits;
      bits = pulses.exists(when * 4 + m) ? pulses[when * 4 + m] : '0;
      bits[64 * bin + spad] = 1'b1;
      pulses[when * 4 + m] = bits;
    endfunction

    function void add_bits(int when, int m, bit [255:0] bits);
      pulses[when * 4 + m] = bits | (pulses.exists(when * 4 + m) ? pulses[when * 4 + m] : '0);
    endfunction

    function bit [255:0] take(int when, int m);
      bit [255:0] bits;
      if (!pulses.exists(when * 4 + m)) return '0;
      bits = pulses[when * 4 + m];
      pulses.delete(when * 4 + m);
      return bits;
    endfunction
  endclass

  // One macropixel: dead-time, groups, window, qualification and event
  class partition_model;
    int index;
    bit [15:0] spad_enable [4];
    int holdoff;
    int k_next;
    int k_active;
    int shot_index;
    int ambient [SPADS];
    int ambient_sum;
    int event_count;
    int later_count;
    int last_ambient_sum;
    int last_events;
    int last_later;
    int counter [SPADS];
    int counting;
    bit [GROUPS-1:0] history [WINDOW_BINS];
    int newest;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      foreach (spad_enable[i]) spad_enable[i] = 16'hFFFF;
      holdoff = 4;
      k_next = 3;
      k_active = 3;
      shot_index = 1023;
      foreach (ambient[s]) begin
        ambient[s] = 0;
        counter[s] = 0;
      end
      counting = 0;
      ambient_sum = 0;
      event_count = 0;
      later_count = 0;
      last_ambient_sum = 0;
      last_events = 0;
      last_later = 0;
      foreach (history[i]) history[i] = '0;
      newest = 0;
    endfunction

    // Process one frame; a gated frame with a qualifying bin returns its event
    function bit frame(bit [255:0] spad_bits, bit [15:0] fine, bit start, bit gated, int coarse,
                       output bit [31:0] word);
      int count [BINS];
      bit [BINS-1:0] qualify;
      int first;
      int later;
      word = '0;
      qualify = '0;

      // Open a shot
      if (start) begin
        k_active = k_next;
        shot_index = (shot_index + 1) % 1024;
        foreach (ambient[s]) ambient[s] = 0;
        ambient_sum = 0;
        event_count = 0;
        later_count = 0;
      end

      for (int b = 0; b < BINS; b++) begin
        bit [SPADS-1:0] pulses;
        bit [GROUPS-1:0] groups;
        bit [GROUPS-1:0] window;
        pulses = spad_bits[64*b +: 64];
        groups = '0;
        window = '0;

        // Apply dead-time
        if (pulses != '0 || counting != 0) begin
          for (int s = 0; s < SPADS; s++) begin
            if (counter[s] != 0) begin
              counter[s]--;
              if (counter[s] == 0) counting--;
            end else if (pulses[s] && spad_enable[s / 16][s % 16]) begin
              groups[s / 4] = 1'b1;
              counter[s] = holdoff;
              if (holdoff != 0) counting++;
              if (gated) begin
                ambient[s] = saturate(ambient[s] + 1, 1023);
                ambient_sum = saturate(ambient_sum + 1, 65535);
              end
            end
          end
        end

        // Count groups in the window
        newest = (newest + 1) % WINDOW_BINS;
        history[newest] = groups;
        foreach (history[i]) window |= history[i];
        count[b] = $countones(window);
        qualify[b] = gated && (count[b] >= k_active + 1);
      end

      if (qualify == '0) return 1'b0;

      // Build the event from the earliest qualifying bin
      first = 0;
      while (!qualify[first]) first++;
      later = $countones(qualify) - 1;
      word[31:23] = coarse[8:0];
      word[22:21] = first[1:0];
      word[20:17] = fine[4*first +: 4];
      word[16:12] = count[first][4:0];
      word[11:10] = later[1:0];
      word[9:0] = shot_index[9:0];
      event_count = saturate(event_count + 1, 65535);
      later_count = saturate(later_count + later, 65535);
      return 1'b1;
    endfunction

    // Copy the shot totals after the last gated frame
    function void close_shot();
      last_ambient_sum = ambient_sum;
      last_events = event_count;
      last_later = later_count;
    endfunction

    function bit [15:0] read(int address);
      if (address < 64) return 16'(ambient[address]);
      case (address)
        REGISTER_SPAD_ENABLE + 0: return spad_enable[0];
        REGISTER_SPAD_ENABLE + 1: return spad_enable[1];
        REGISTER_SPAD_ENABLE + 2: return spad_enable[2];
        REGISTER_SPAD_ENABLE + 3: return spad_enable[3];
        REGISTER_HOLDOFF: return 16'(holdoff);
        REGISTER_K_NEXT: return 16'(k_next);
        REGISTER_K_ACTIVE: return 16'(k_active);
        REGISTER_LAST_AMBIENT_SUM: return 16'(last_ambient_sum);
        REGISTER_LAST_EVENTS: return 16'(last_events);
        REGISTER_LAST_LATER: return 16'(last_later);
        REGISTER_SHOT_INDEX: return 16'(shot_index);
        default: return 16'h0000;
      endcase
    endfunction

    function void write(int address, bit [15:0] data);
      case (address)
        REGISTER_SPAD_ENABLE + 0: spad_enable[0] = data;
        REGISTER_SPAD_ENABLE + 1: spad_enable[1] = data;
        REGISTER_SPAD_ENABLE + 2: spad_enable[2] = data;
        REGISTER_SPAD_ENABLE + 3: spad_enable[3] = data;
        REGISTER_HOLDOFF: holdoff = int'(data[5:0]);
        REGISTER_K_NEXT: k_next = int'(data[3:0]);
        default: ;
      endcase
    endfunction
  endclass

  // Words of one started shot
  class shot_record;
    int number;
    int index;
    int start;
    int last_gated;
    bit auto_k;
    int generated [MACROPIXELS];
    int dropped [MACROPIXELS];
    int undecided [MACROPIXELS];
    int delivered [MACROPIXELS];
    int accepted [MACROPIXELS];
    marker_state_t marker [MACROPIXELS];
    bit marker_placed;
  endclass

  typedef struct {
    bit [31:0] word;
    int shot;
    bit marker;
    bit maybe;
    int written;
  } entry_t;

  typedef struct {
    bit [31:0] word;
    int frame;
    int shot;
  } candidate_t;

  // Sequencer, FIFOs, merge order and register map
  class cluster_model;
    partition_model partition [MACROPIXELS];

    bit shot_enable;
    bit auto_k;
    int gate_m1;
    bit [19:0] k_table [8];
    int shot_index;
    int missed;

    int shots_started;
    int last_start;
    int last_gated;
    bit last_auto_k;
    bit idle_observed;
    bit pending_hold;
    int last_request;
    shot_record shots [$];
    shot_record newest_shot;

    entry_t fifo [MACROPIXELS][$];
    candidate_t waiting [MACROPIXELS][$];
    int written_low [MACROPIXELS];
    int maybe_open [MACROPIXELS];
    int delivered [MACROPIXELS];
    int delivered_history [MACROPIXELS][64];
    int drops_known [MACROPIXELS];

    int round_position;
    int round_cycle;
    bit [16:0] last_key;
    bit key_valid;
    int cycle;
    bit strict_rounds;

    int errors;
    int checks;
    int error_limit;

    function new();
      for (int m = 0; m < MACROPIXELS; m++) partition[m] = new(m);
      errors = 0;
      checks = 0;
      error_limit = 20;
      cycle = 0;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL t=%0t cycle %0d: %s", $time, cycle, text);
    endfunction

    function void check(bit condition, string text);
      checks++;
      if (!condition) fail(text);
    endfunction

    // Core reset
    function void reset();
      foreach (partition[m]) partition[m].reset();
      shot_enable = 1'b0;
      auto_k = 1'b1;
      gate_m1 = 511;
      foreach (k_table[j]) k_table[j] = (j == 0) ? 20'h30000 : 20'h3FFFF;
      shot_index = 1023;
      missed = 0;
      shots_started = 0;
      last_start = -1000;
      last_gated = -1000;
      last_auto_k = 1'b0;
      idle_observed = 1'b1;
      pending_hold = 1'b0;
      last_request = -1000;
      shots.delete();
      newest_shot = null;
      for (int m = 0; m < MACROPIXELS; m++) begin
        fifo[m].delete();
        waiting[m].delete();
        written_low[m] = 0;
        maybe_open[m] = 0;
        delivered[m] = 0;
        drops_known[m] = 0;
        foreach (delivered_history[m][i]) delivered_history[m][i] = 0;
      end
      round_position = 0;
      round_cycle = 0;
      last_key = '0;
      key_valid = 1'b0;
    endfunction

    function shot_record find_shot(int number);
      foreach (shots[i]) if (shots[i].number == number) return shots[i];
      return null;
    endfunction

    function int delivered_at(int m, int when);
      if (when >= cycle) return delivered[m];
      if (cycle - when >= 64) return 0;
      return delivered_history[m][when % 64];
    endfunction

    // Sequencer decision for a request sampled at edge n
    function request_outcome_t request(int n);
      bit pending_sure;
      bit pending_maybe;
      request_outcome_t outcome;
      last_request = n;
      if (!shot_enable) return REQUEST_IGNORED;
      pending_sure = 1'b0;
      pending_maybe = 1'b0;
      if (newest_shot != null) begin
        foreach (newest_shot.marker[m]) begin
          if (newest_shot.marker[m] == MARKER_PENDING) pending_sure = 1'b1;
          if (newest_shot.marker[m] == MARKER_EITHER) pending_maybe = 1'b1;
        end
      end
      if (newest_shot == null) outcome = REQUEST_ACCEPTED;
      else if (n <= last_gated) outcome = REQUEST_REFUSED;
      else if (last_auto_k && n <= last_gated + 10) outcome = REQUEST_REFUSED;
      else if (idle_observed) outcome = REQUEST_ACCEPTED;
      else if (pending_sure && pending_hold) outcome = REQUEST_REFUSED;
      else if (last_auto_k || n < last_gated + 10 || pending_sure || pending_maybe) outcome = REQUEST_UNKNOWN;
      else outcome = REQUEST_ACCEPTED;

      if (outcome == REQUEST_REFUSED) missed = saturate(missed + 1, 65535);
      if (outcome == REQUEST_ACCEPTED) begin
        shot_record shot;
        shot = new;
        shots_started++;
        shot_index = (shot_index + 1) % 1024;
        shot.number = shots_started;
        shot.index = shot_index;
        shot.start = n;
        shot.last_gated = n + gate_m1;
        shot.auto_k = auto_k;
        foreach (shot.generated[m]) begin
          shot.generated[m] = 0;
          shot.dropped[m] = 0;
          shot.undecided[m] = 0;
          shot.delivered[m] = 0;
          shot.accepted[m] = 0;
          shot.marker[m] = MARKER_WRITTEN;
        end
        shot.marker_placed = 1'b0;
        shots.push_back(shot);
        newest_shot = shot;
        last_start = n;
        last_gated = shot.last_gated;
        last_auto_k = auto_k;
        idle_observed = 1'b0;
        pending_hold = 1'b0;
      end
      return outcome;
    endfunction

    // Entry of the k table for an ambient sum
    function int choose_k(int sum);
      int chosen;
      chosen = 0;
      for (int j = 1; j < 8; j++) if (int'(k_table[j][15:0]) <= sum) chosen = j;
      return int'(k_table[chosen][19:16]);
    endfunction

    function bit shot_open(int n);
      return newest_shot != null && n >= last_start && n <= last_gated;
    endfunction

    // Process the frame on the pins in cycle n
    function void frame(int n, bit [255:0] spad_bits [MACROPIXELS], bit [15:0] fine [MACROPIXELS]);
      bit start;
      bit gated;
      start = newest_shot != null && n == last_start;
      gated = shot_open(n);
      for (int m = 0; m < MACROPIXELS; m++) begin
        bit [31:0] word;
        if (partition[m].frame(spad_bits[m], fine[m], start, gated, n - last_start, word)) begin
          waiting[m].push_back('{word: word, frame: n, shot: newest_shot.number});
          newest_shot.generated[m]++;
          newest_shot.undecided[m]++;
        end
      end

      // Close the shot after its last gated frame
      if (gated && n == last_gated) begin
        for (int m = 0; m < MACROPIXELS; m++) begin
          partition[m].close_shot();
          if (last_auto_k) partition[m].k_next = choose_k(partition[m].last_ambient_sum);
        end
      end
    endfunction

    // Decide FIFO acceptance with the words read so far
    function void decide(int n, bit ready);
      if (ready) pending_hold = 1'b0;
      for (int m = 0; m < MACROPIXELS; m++) begin
        while (waiting[m].size() > 0 && waiting[m][0].frame + 8 <= n) begin
          candidate_t candidate;
          shot_record shot;
          int held_high;
          int held_low;
          candidate = waiting[m].pop_front();
          shot = find_shot(candidate.shot);
          held_high = written_low[m] + maybe_open[m] - delivered_at(m, candidate.frame + 3);
          held_low = written_low[m] - delivered_at(m, candidate.frame + 8) - READ_SLACK;
          if (shot != null) shot.undecided[m]--;
          if (FIFO_ENTRIES - held_high >= 2) begin
            fifo[m].push_back('{word: candidate.word, shot: candidate.shot, marker: 1'b0, maybe: 1'b0,
                                written: candidate.frame + 7});
            written_low[m]++;
            if (shot != null) shot.accepted[m]++;
          end else if (FIFO_ENTRIES - held_low < 2) begin
            if (shot != null) shot.dropped[m]++;
            drops_known[m] = saturate(drops_known[m] + 1, 65535);
          end else begin
            fifo[m].push_back('{word: candidate.word, shot: candidate.shot, marker: 1'b0, maybe: 1'b1,
                                written: candidate.frame + 7});
            maybe_open[m]++;
          end
        end
      end

      // Place the markers of the newest shot
      if (newest_shot != null && !newest_shot.marker_placed && n >= newest_shot.last_gated + 8) begin
        for (int m = 0; m < MACROPIXELS; m++) begin
          int held_high;
          int held_low;
          held_high = written_low[m] + maybe_open[m] - delivered_at(m, newest_shot.last_gated + 3);
          held_low = written_low[m] - delivered_at(m, newest_shot.last_gated + 8) - READ_SLACK;
          // An accepted event leaves at least one entry free, and only accepts take entries
          if (FIFO_ENTRIES - held_high >= 1 || newest_shot.accepted[m] > 0) newest_shot.marker[m] = MARKER_WRITTEN;
          else if (FIFO_ENTRIES - held_low < 1) newest_shot.marker[m] = MARKER_PENDING;
          else newest_shot.marker[m] = MARKER_EITHER;
          fifo[m].push_back('{word: {22'h0, 10'(newest_shot.index)}, shot: newest_shot.number, marker: 1'b1,
                              maybe: 1'b0, written: newest_shot.last_gated + 8});
          written_low[m]++;
        end
        newest_shot.marker_placed = 1'b1;
      end
    endfunction

    // Record the deliveries up to edge n
    function void close_cycle(int n);
      cycle = n;
      for (int m = 0; m < MACROPIXELS; m++) delivered_history[m][n % 64] = delivered[m];
    endfunction

    // Check one word taken from the readout port
    function int deliver(int n, int m, bit [31:0] word, int ready_streak);
      entry_t entry;
      shot_record shot;
      bit marker;
      marker = word[16:12] == 5'd0;
      checks++;
      if (shots.size() == 0) begin
        fail($sformatf("word %0d:%s with no shot outstanding", m, hex(word)));
        return -1;
      end

      // Skip entries that were dropped
      while (fifo[m].size() > 0 && fifo[m][0].maybe && fifo[m][0].word != word) begin
        shot_record skipped;
        skipped = find_shot(fifo[m][0].shot);
        if (skipped != null) skipped.dropped[m]++;
        drops_known[m] = saturate(drops_known[m] + 1, 65535);
        maybe_open[m]--;
        void'(fifo[m].pop_front());
      end
      if (fifo[m].size() == 0) begin
        fail($sformatf("macropixel %0d word %s not expected: nothing written", m, hex(word)));
        return -1;
      end
      entry = fifo[m][0];
      shot = find_shot(entry.shot);
      if (shot == null) begin
        fail($sformatf("macropixel %0d word %s belongs to no open shot", m, hex(word)));
        void'(fifo[m].pop_front());
        return -1;
      end

      // Compare with the next word of this FIFO
      if (entry.marker) begin
        bit [31:0] expected;
        if (shot.undecided[m] != 0) fail($sformatf("macropixel %0d marker before its events were decided", m));
        expected = {10'(saturate(shot.dropped[m], 1023)), 12'h000, 10'(shot.index)};
        if (word != expected)
          fail($sformatf("macropixel %0d marker: expected %s, seen %s (generated %0d, delivered %0d)",
                         m, hex(expected), hex(word), shot.generated[m], shot.delivered[m]));
      end else if (word != entry.word) begin
        fail($sformatf("macropixel %0d shot %0d: expected %s, seen %s", m, shot.index, hex(entry.word), hex(word)));
      end
      void'(fifo[m].pop_front());
      if (entry.maybe) begin
        maybe_open[m]--;
        written_low[m]++;
      end
      delivered[m]++;
      if (!entry.marker) shot.delivered[m]++;

      // Check the merge order
      if (shot != shots[0]) begin
        fail($sformatf("macropixel %0d word %s of shot %0d before the round of shot %0d", m, hex(word), shot.index,
                       shots[0].index));
        return entry.written;
      end
      if (!entry.marker) begin
        bit [16:0] key;
        key = {word[31:17], 2'(m)};
        if (round_position != 0) fail($sformatf("event %0d:%s inside a marker round", m, hex(word)));
        if (key_valid && key <= last_key)
          fail($sformatf("event %0d:%s out of timestamp order after key %05h", m, hex(word), last_key));
        last_key = key;
        key_valid = 1'b1;
      end else begin
        if (m != round_position) fail($sformatf("marker of macropixel %0d at round position %0d", m, round_position));
        if (round_position > 0 && ready_streak >= n - round_cycle && n != round_cycle + 1)
          fail($sformatf("marker round stalled %0d cycles with ro_ready high", n - round_cycle - 1));
        if (round_position == 0) begin
          for (int other = 0; other < MACROPIXELS; other++)
            foreach (fifo[other][i])
              if (fifo[other][i].shot == shot.number && !fifo[other][i].marker && !fifo[other][i].maybe)
                fail($sformatf("round of shot %0d began with an event of macropixel %0d left", shot.index, other));
        end
        round_position++;
        round_cycle = n;
        if (round_position == MACROPIXELS) begin
          round_position = 0;
          key_valid = 1'b0;
          void'(shots.pop_front());
        end
      end
      return entry.written;
    endfunction

    // Words still to come from started shots
    function bit outstanding();
      return shots.size() != 0;
    endfunction

    function bit unresolved();
      foreach (maybe_open[m]) if (maybe_open[m] != 0) return 1'b1;
      return 1'b0;
    endfunction

    // Expected core register; care marks the bits that are known
    function void core_expect(int offset, int n, output bit [31:0] value, output bit [31:0] care);
      value = '0;
      care = '1;
      if (offset == ADDRESS_CTRL) value = {30'h0, auto_k, shot_enable};
      else if (offset == ADDRESS_GATE) value = 32'(gate_m1);
      else if (offset == ADDRESS_SEQ_STATUS) seq_status(n, value, care);
      else if (offset == ADDRESS_MISSED_SHOTS) value = 32'(missed);
      else if (offset == ADDRESS_SHOT_INDEX) value = 32'(shot_index);
      else if (offset >= ADDRESS_K_TABLE && offset < ADDRESS_K_TABLE + 32) value = 32'(k_table[(offset - ADDRESS_K_TABLE) / 4]);
      else if (offset >= ADDRESS_DROPS && offset < ADDRESS_DROPS + 16) begin
        value = 32'(drops_known[(offset - ADDRESS_DROPS) / 4]);
        if (unresolved()) care = 32'hFFFF_0000;
      end else if (offset >= ADDRESS_FIFO_LEVEL && offset < ADDRESS_FIFO_LEVEL + 16) care = 32'hFFFF_FC00;
    endfunction

    function void seq_status(int n, output bit [31:0] value, output bit [31:0] care);
      value = '0;
      care = 32'hFFFF_FF0C;
      if (newest_shot == null || idle_observed) begin
        care = '1;
        return;
      end
      if (n >= last_start && n <= last_gated - 2) begin
        value[0] = 1'b1;
        care[1:0] = 2'b11;
        care[7:4] = 4'hF;
        return;
      end
      if (!last_auto_k) care[1] = 1'b1;
      if (newest_shot.marker_placed) begin
        for (int m = 0; m < MACROPIXELS; m++) begin
          if (newest_shot.marker[m] == MARKER_WRITTEN) care[4 + m] = 1'b1;
          if (newest_shot.marker[m] == MARKER_PENDING && pending_hold) begin
            value[4 + m] = 1'b1;
            care[4 + m] = 1'b1;
          end
        end
        if (!last_auto_k && markers_written() && n > last_gated + 12) begin
          care[1:0] = 2'b11;
          for (int m = 0; m < MACROPIXELS; m++) care[4 + m] = 1'b1;
        end
      end
    endfunction

    function bit markers_written();
      if (newest_shot == null) return 1'b1;
      if (!newest_shot.marker_placed) return 1'b0;
      foreach (newest_shot.marker[m]) if (newest_shot.marker[m] != MARKER_WRITTEN) return 1'b0;
      return 1'b1;
    endfunction

    // Take a SEQ_STATUS value read after the marker cycle
    function void observe_status(bit [31:0] value, bit ready_low);
      if (newest_shot == null || !newest_shot.marker_placed) return;
      for (int m = 0; m < MACROPIXELS; m++) begin
        if (newest_shot.marker[m] == MARKER_WRITTEN) continue;
        if (value[4 + m]) begin
          newest_shot.marker[m] = MARKER_PENDING;
          if (ready_low) pending_hold = 1'b1;
        end else newest_shot.marker[m] = MARKER_WRITTEN;
      end
      if (value == 0) idle_observed = 1'b1;
    endfunction

    // Bounds of FIFO_LEVEL over a read that spans edges first to last
    function void fifo_level_range(int m, int first, int last, output int low, output int high);
      high = written_low[m] + maybe_open[m] - delivered_at(m, first - 4);
      low = written_low[m] - delivered[m] - READ_SLACK - 1;
      if (high > FIFO_ENTRIES) high = FIFO_ENTRIES;
      if (low < 0) low = 0;
    endfunction

    function void core_write(int offset, bit [31:0] data);
      if (offset == ADDRESS_CTRL) begin
        shot_enable = data[0];
        auto_k = data[1];
      end else if (offset == ADDRESS_GATE) gate_m1 = int'(data[8:0]);
      else if (offset >= ADDRESS_K_TABLE && offset < ADDRESS_K_TABLE + 32) k_table[(offset - ADDRESS_K_TABLE) / 4] = data[19:0];
    endfunction

    function bit shot_register(int register_index);
      return register_index < 64 || (register_index >= REGISTER_K_ACTIVE && register_index <= REGISTER_SHOT_INDEX);
    endfunction

    // Whether a partition register holds still around cycle n
    function bit partition_steady(int register_index, int n);
      bit in_shot;
      bit near_start;
      bit k_update;
      if (newest_shot == null) return 1'b1;
      in_shot = n >= last_start - 1 && n <= last_gated + 12;
      if (register_index >= REGISTER_LAST_AMBIENT_SUM && register_index <= REGISTER_LAST_LATER)
        return !(n >= last_gated - 1 && n <= last_gated + 12);
      near_start = n >= last_start - 1 && n <= last_start + 12;
      k_update = last_auto_k && n >= last_gated - 2 && !idle_observed;
      if (register_index < 64 || (register_index >= REGISTER_LAST_AMBIENT_SUM && register_index <= REGISTER_LAST_LATER)) return !in_shot;
      if (register_index == REGISTER_K_ACTIVE || register_index == REGISTER_SHOT_INDEX) return !near_start;
      if (register_index == REGISTER_K_NEXT) return !k_update;
      return 1'b1;
    endfunction
  endclass

endpackage
