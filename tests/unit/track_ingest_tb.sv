// Track ingest unit testbench

module track_ingest_tb;
  import hirta_pkg::*;

  localparam int EVENTS = 3000;
  localparam int RESET_EVENT = 1200;
  localparam int MAX_EVENTS = 4096;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  logic [2*WORD_BITS-1:0]                        track_data;
  logic                                          track_valid;
  logic                                          track_last;
  logic                                          track_ready;
  logic                                          port_open;
  logic                                          port_final;
  logic [EVENT_COUNT_BITS-1:0]                   events_done;
  logic                                          event_open;
  logic                                          overflow_error;
  logic                                          format_error;
  logic                                          retire_valid;
  logic [SLOT_BITS-1:0]                          retire_slot;
  logic [BANKS-1:0]                              bank_write_enable;
  logic [BANKS-1:0][ROW_BITS-1:0]                bank_write_address;
  logic [BANKS-1:0][WORD_BITS-1:0]               bank_write_data;
  logic [BANKS-1:0][SLOTS-1:0][ROW_BITS-1:0]     base_table;
  logic [SLOTS-1:0]                              slot_written;
  logic [EVENT_COUNT_BITS-1:0]                   tracks_written;
  logic [SLOTS-1:0][BANKS-1:0][COUNT_BITS-1:0]   slot_count;

  always #0.5 clk = ~clk;

  track_ingest u_ingest (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .track_data(track_data),
    .track_valid(track_valid),
    .track_last(track_last),
    .track_ready(track_ready),
    .port_open(port_open),
    .port_final(port_final),
    .events_done(events_done),
    .event_open(event_open),
    .overflow_error(overflow_error),
    .format_error(format_error),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .base_table(base_table),
    .slot_written(slot_written),
    .tracks_written(tracks_written),
    .slot_count(slot_count)
  );

  // beat stream
  typedef struct {
    logic [2*WORD_BITS-1:0] data;
    logic last;
  } beat_t;

  beat_t beats[$];

  // expected bank writes
  typedef struct {
    int event_number;
    longint taken_cycle;
    logic [ROW_BITS-1:0] row;
    logic [WORD_BITS-1:0] data;
  } write_t;

  write_t expected [BANKS][$];

  // reference state
  int ring_head [BANKS];
  int ring_tail [BANKS];
  int event_base [MAX_EVENTS][BANKS];
  int event_count [MAX_EVENTS][BANKS];
  int begun;
  int done;
  int written;
  int retired;
  int track_index;
  int beats_in_event;
  int retire_issued;
  bit in_event;
  int expected_overflow;
  int expected_format;
  int seen_overflow;
  int seen_format;

  longint cycle = 0;
  int errors = 0;
  int generated = 0;
  int beats_taken = 0;
  int full_slot_cycles = 0;
  int mode = 0;
  bit retire_hold = 1'b0;
  bit fast_phase = 1'b0;
  bit check_stalls = 1'b0;
  int heavy_bank = 0;
  int row_stall_cycles = 0;
  longint longest_write = 0;
  logic [EVENT_COUNT_BITS-1:0] last_tracks_written;
  bit last_port_open;
  bit closing;
  int fast_stalls = 0;
  int most_rows = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // random track word in a given bank
  function automatic logic [WORD_BITS-1:0] track_word(int bank);
    logic [WORD_BITS-1:0] word;
    word = {$urandom, $urandom};
    word[TRACK_PRESENT_BIT] = 1'b1;
    word[PHI_BITS-1 -: BANK_BITS] = BANK_BITS'(bank);
    return word;
  endfunction

  function automatic logic [WORD_BITS-1:0] absent_word();
    logic [WORD_BITS-1:0] word;
    word = {$urandom, $urandom};
    word[TRACK_PRESENT_BIT] = 1'b0;
    return word;
  endfunction

  // Queue one event. Kinds: random, empty, one bank, conflict free, format error, overflow.
  task automatic add_event(int kind);
    int tracks;
    int bank;
    logic [WORD_BITS-1:0] words[$];
    case (kind)
      0: begin
        tracks = $urandom_range(30);
        for (int t = 0; t < tracks; t++) begin
          words.push_back($urandom_range(4) == 0 ? absent_word() : track_word($urandom_range(BANKS - 1)));
        end
      end
      1: begin
      end
      2: begin
        for (int t = 0; t < MAX_TRACKS; t++) begin
          words.push_back(track_word(heavy_bank));
        end
      end
      3: begin
        for (int t = 0; t < MAX_TRACKS; t++) begin
          words.push_back(track_word(t % BANKS));
        end
      end
      4: begin
        tracks = 2 * $urandom_range(1, 6);
        for (int t = 0; t < tracks; t++) begin
          words.push_back(track_word($urandom_range(BANKS - 1)));
        end
        words.insert(2 * $urandom_range(tracks / 2), absent_word());
        words.insert(2 * $urandom_range(tracks / 2), absent_word());
      end
      default: begin
        tracks = $urandom_range(MAX_TRACKS + 1, MAX_TRACKS + 8);
        for (int t = 0; t < tracks; t++) begin
          words.push_back(track_word($urandom_range(BANKS - 1)));
        end
      end
    endcase
    if (words.size() == 0) begin
      words.push_back(absent_word());
    end
    if (words.size() % 2 == 1) begin
      words.push_back(absent_word());
    end
    for (int w = 0; w < words.size(); w += 2) begin
      beat_t beat;
      beat.data = {words[w+1], words[w]};
      beat.last = (w + 2 == words.size());
      beats.push_back(beat);
    end
    generated++;
  endtask

  // reference model of one accepted beat
  task automatic take_beat(logic [2*WORD_BITS-1:0] data, logic last);
    logic [WORD_BITS-1:0] word;
    bit dropped;
    bit empty;
    if (!in_event) begin
      if (begun - retired >= SLOTS) begin
        fail($sformatf("event %0d began with %0d events live", begun, begun - retired));
      end
      for (int b = 0; b < BANKS; b++) begin
        event_base[begun % MAX_EVENTS][b] = ring_head[b];
        event_count[begun % MAX_EVENTS][b] = 0;
      end
      begun++;
      in_event = 1'b1;
      track_index = 0;
    end
    dropped = 1'b0;
    for (int w = 0; w < 2; w++) begin
      word = data[w*WORD_BITS +: WORD_BITS];
      if (word[TRACK_PRESENT_BIT]) begin
        if (track_index < MAX_TRACKS) begin
          write_t entry;
          int bank;
          bank = int'(word[PHI_BITS-1 -: BANK_BITS]);
          entry.event_number = begun - 1;
          entry.taken_cycle = cycle;
          entry.row = ROW_BITS'(ring_head[bank]);
          entry.data = {TRACK_INDEX_BITS'(track_index), word[TRACK_STORED_BITS-1:0]};
          expected[bank].push_back(entry);
          ring_head[bank]++;
          event_count[(begun - 1) % MAX_EVENTS][bank]++;
          if (ring_head[bank] - ring_tail[bank] > most_rows) begin
            most_rows = ring_head[bank] - ring_tail[bank];
          end
          if (ring_head[bank] - ring_tail[bank] > BANK_ROWS) begin
            fail($sformatf("bank %0d ring overrun", bank));
          end
          track_index++;
        end else begin
          dropped = 1'b1;
        end
      end
    end
    empty = !data[TRACK_PRESENT_BIT] && !data[WORD_BITS + TRACK_PRESENT_BIT];
    if (empty && !(last && beats_in_event == 0)) begin
      expected_format++;
    end
    if (dropped) begin
      expected_overflow++;
    end
    beats_in_event++;
    if (last) begin
      done++;
      in_event = 1'b0;
      beats_in_event = 0;
    end
  endtask


  task automatic clear_model();
    for (int b = 0; b < BANKS; b++) begin
      expected[b].delete();
      ring_head[b] = 0;
      ring_tail[b] = 0;
    end
    begun = 0;
    retire_issued = 0;
    done = 0;
    written = 0;
    retired = 0;
    in_event = 1'b0;
    beats_in_event = 0;
    expected_overflow = 0;
    expected_format = 0;
    seen_overflow = 0;
    seen_format = 0;
    last_tracks_written = '0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // source: hold a beat until it is taken
  always @(posedge clk) begin
    if (reset) begin
      track_valid <= 1'b0;
    end else begin
      if (track_valid && track_ready) begin
        void'(beats.pop_front());
      end
      if ((track_valid && !track_ready) || (beats.size() > 0 && (fast_phase || $urandom_range(9) != 0))) begin
        track_valid <= 1'b1;
        track_data <= beats[0].data;
        track_last <= beats[0].last;
      end else begin
        track_valid <= 1'b0;
      end
    end
  end

  // retire the oldest written event after a random delay
  int retire_wait = 0;

  always @(posedge clk) begin
    retire_valid <= 1'b0;
    if (!reset && !retire_hold && retire_issued < written) begin
      if (retire_wait == 0) begin
        retire_valid <= 1'b1;
        retire_slot <= SLOT_BITS'(retire_issued);
        retire_issued++;
        retire_wait = fast_phase ? 0 : $urandom_range(12);
      end else begin
        retire_wait--;
      end
    end
  end

  // monitor
  always @(posedge clk) begin
    if (!reset) begin
      if ($isunknown({track_ready, events_done, event_open, overflow_error, format_error, bank_write_enable,
                      slot_written, tracks_written, slot_count})) begin
        fail("unknown control output");
      end

      // A conflict-free stream with prompt retires must never wait.
      if (check_stalls && track_valid && !track_ready && last_port_open && !closing) begin
        fast_stalls++;
      end
      if (track_valid && !track_ready) begin
        for (int b = 0; b < BANKS; b++) begin
          if (ring_head[b] - ring_tail[b] > BANK_ROWS - 6) begin
            row_stall_cycles++;
            break;
          end
        end
      end

      // port rules
      if (track_ready && !last_port_open) begin
        fail("track_ready high after port_open was low");
      end
      if (track_ready && closing) begin
        fail("track_ready high after the final event's last beat");
      end
      last_port_open = port_open;
      closing = track_valid && track_ready && track_last && port_final;

      // port counters, before this edge's beat
      if (in_event !== event_open) begin
        fail($sformatf("event_open %0d, expected %0d", event_open, in_event));
      end
      if (events_done !== EVENT_COUNT_BITS'(done)) begin
        fail($sformatf("events_done %0d, expected %0d", events_done, done));
      end

      // accepted beats
      if (track_valid && track_ready) begin
        take_beat(track_data, track_last);
        beats_taken++;
      end
      if (begun - retired >= SLOTS && !in_event) begin
        full_slot_cycles++;
      end

      // bank writes, in queue order
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write_enable[b]) begin
          if (expected[b].size() == 0) begin
            fail($sformatf("bank %0d: unexpected write of row %0d", b, bank_write_address[b]));
          end else begin
            write_t entry;
            entry = expected[b].pop_front();
            if (cycle - entry.taken_cycle > longest_write) begin
              longest_write = cycle - entry.taken_cycle;
            end
            if (bank_write_address[b] !== entry.row || bank_write_data[b] !== entry.data) begin
              fail($sformatf("bank %0d: wrote row %0d %h, expected row %0d %h", b, bank_write_address[b],
                             bank_write_data[b], entry.row, entry.data));
            end
          end
        end
      end

      // an event counts as written only once every row of it is in its bank
      if (tracks_written != last_tracks_written) begin
        int slot;
        slot = written % SLOTS;
        if (tracks_written != last_tracks_written + 1'b1) begin
          fail("tracks_written jumped");
        end
        for (int b = 0; b < BANKS; b++) begin
          if (expected[b].size() != 0 && expected[b][0].event_number <= written) begin
            fail($sformatf("event %0d counted written with bank %0d rows pending", written, b));
          end
          if (int'(base_table[b][slot]) != event_base[written % MAX_EVENTS][b] % BANK_ROWS) begin
            fail($sformatf("event %0d bank %0d base %0d, expected %0d", written, b, base_table[b][slot],
                           event_base[written % MAX_EVENTS][b] % BANK_ROWS));
          end
          if (int'(slot_count[slot][b]) != event_count[written % MAX_EVENTS][b]) begin
            fail($sformatf("event %0d bank %0d count %0d, expected %0d", written, b, slot_count[slot][b],
                           event_count[written % MAX_EVENTS][b]));
          end
        end
        if (!slot_written[slot]) begin
          fail($sformatf("slot %0d not flagged written", slot));
        end
        written++;
        last_tracks_written = tracks_written;
      end

      // retire frees rows
      if (retire_valid) begin
        for (int b = 0; b < BANKS; b++) begin
          ring_tail[b] += event_count[retired % MAX_EVENTS][b];
        end
        retired++;
      end

      // errors
      seen_overflow += int'(overflow_error);
      seen_format += int'(format_error);
    end
  end

  initial begin
    int seed;
    int hold_start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("track_ingest_tb: seed %0d", seed);
    clear_model();
    port_open = 1'b1;
    port_final = 1'b0;
    retire_valid = 1'b0;
    retire_slot = '0;
    last_port_open = 1'b1;
    closing = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    for (int e = 0; e < EVENTS; e++) begin
      // keep the stream a few events ahead
      while (beats.size() > 60) begin
        @(negedge clk);
      end

      // Phases: mixed kinds; conflict-free back to back; retires held until every slot, then every row
      // of one bank, is in use; one bank back to back, which fills its write queue.
      if (e % 300 == 0) begin
        mode = (e / 300) % 4;
        fast_phase = 1'b0;
        check_stalls = 1'b0;
        retire_hold = 1'b0;
        heavy_bank = $urandom_range(BANKS - 1);
        $display("track_ingest_tb: event %0d, cycle %0d, %0d beats taken, %0d written, mode %0d", e, cycle,
                 beats_taken, written, mode);
        if (mode == 1 || mode == 3) begin
          while (beats.size() > 0) begin
            @(negedge clk);
          end
          repeat (50) @(negedge clk);
          fast_phase = 1'b1;
          check_stalls = (mode == 1);
        end
      end
      if (mode == 2 && e % 300 == 150) begin
        retire_hold = 1'b1;
        hold_start = full_slot_cycles;
        repeat (SLOTS + 2) add_event($urandom_range(0, 1));
        while (full_slot_cycles < hold_start + 50) begin
          @(negedge clk);
        end
        retire_hold = 1'b0;
      end
      if (mode == 2 && e % 300 == 200) begin
        while (beats.size() > 0 || retired < begun) begin
          @(negedge clk);
        end
        retire_hold = 1'b1;
        hold_start = row_stall_cycles;
        repeat (5) add_event(2);
        while (row_stall_cycles < hold_start + 50) begin
          @(negedge clk);
        end
        retire_hold = 1'b0;
      end
      add_event(mode == 1 ? 3 : mode == 3 ? 2 : $urandom_range(9) < 5 ? 0 : $urandom_range(1, 5));

      // close and reopen the port
      if (e % 97 == 50) begin
        while (beats.size() > 0) begin
          @(negedge clk);
        end
        port_final = 1'b1;
        add_event(0);
        while (beats.size() > 0) begin
          @(negedge clk);
        end
        port_open = 1'b0;
        port_final = 1'b0;
        repeat ($urandom_range(1, 5)) @(negedge clk);
        port_open = 1'b1;
      end

      // reset in mid-traffic
      if (e == RESET_EVENT) begin
        $display("track_ingest_tb: reset with %0d events live", begun - retired);
        @(negedge clk);
        reset = 1'b1;
        beats.delete();
        repeat (3) @(negedge clk);
        if (track_ready || bank_write_enable != '0 || tracks_written != '0 || slot_written != '0) begin
          fail("state left after reset");
        end
        clear_model();
        reset = 1'b0;
      end
    end

    // drain and retire everything
    while (beats.size() > 0) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      if (expected[b].size() != 0) begin
        fail($sformatf("bank %0d: %0d writes missing", b, expected[b].size()));
      end
    end
    if (written != done || retired != done) begin
      fail($sformatf("%0d events done, %0d written, %0d retired", done, written, retired));
    end
    if (seen_overflow != expected_overflow || seen_format != expected_format) begin
      fail($sformatf("errors: overflow %0d/%0d, format %0d/%0d", seen_overflow, expected_overflow, seen_format,
                     expected_format));
    end
    if (full_slot_cycles == 0) begin
      fail("no run filled every slot");
    end
    if (fast_stalls != 0) begin
      fail($sformatf("%0d stalls in conflict-free traffic", fast_stalls));
    end
    $display("track_ingest_tb: %0d events, %0d beats, %0d cycles with every slot in use, at most %0d rows in use",
             generated, beats_taken, full_slot_cycles, most_rows);
    $display("track_ingest_tb: %0d overflow and %0d format errors, %0d cycles from beat to its latest write",
             seen_overflow, seen_format, longest_write);
    if (most_rows < BANK_ROWS - 4) begin
      fail("no run filled a bank ring");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("track_ingest_tb: stuck with %0d begun, %0d done, %0d written, %0d retired, %0d beats queued, ready %0d",
             begun, done, written, retired, beats.size(), track_ready);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
