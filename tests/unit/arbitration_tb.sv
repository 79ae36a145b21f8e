// Match engine and arbiter unit testbench

module arbitration_tb;
  import hirta_pkg::*;

  localparam int EVENTS = 40;
  localparam int SKIPPED_EVENTS = 8;
  localparam int BEATS = MAX_TRACKS / 2;
  localparam int INTERVAL_GOAL = 20;
  localparam int LATENCY_GOAL = 36;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 100;
  localparam int NORTH_ENGINES = MATCH_ENGINES / 2;

  // every entry: no shifts, phi_window 31, eta_window 15, curv_pred 0, no weights
  localparam logic [TABLE_BITS-1:0] TABLE_ENTRY = 32'h007F_C000;

  // Run clk at its 1.10 GHz period of 909 ps.
  localparam realtime HIGH_TIME = 0.455;
  localparam realtime LOW_TIME = 0.454;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always begin
    #LOW_TIME clk = 1'b1;
    #HIGH_TIME clk = 1'b0;
  end

  // ports of the chain
  logic [2*WORD_BITS-1:0] track_data = '0;
  logic                   track_valid = 1'b0;
  logic                   track_last = 1'b0;
  logic                   track_ready;
  logic [WORD_BITS-1:0]   stub_data = '0;
  logic                   stub_valid = 1'b0;
  logic                   stub_last = 1'b0;
  logic                   stub_ready;
  logic [WORD_BITS-1:0]   cand_data;
  logic                   cand_valid;
  logic                   cand_last;
  logic                   cand_ready = 1'b1;

  // table port, written to every engine at once
  logic [MATCH_ENGINES-1:0]                 table_enable = '0;
  logic                                     table_write = 1'b0;
  logic [TABLE_ADDRESS_BITS-1:0]            table_address = '0;
  logic [TABLE_BITS-1:0]                    table_wdata = '0;
  logic [MATCH_ENGINES-1:0][TABLE_BITS-1:0] table_rdata;

  // track side
  logic [EVENT_COUNT_BITS-1:0]                 track_events_done;
  logic                                        track_event_open;
  logic                                        track_overflow_error;
  logic                                        track_format_error;
  logic [BANKS-1:0]                            bank_write_enable;
  logic [BANKS-1:0][ROW_BITS-1:0]              bank_write_address;
  logic [BANKS-1:0][WORD_BITS-1:0]             bank_write_data;
  logic [BANKS-1:0][SLOTS-1:0][ROW_BITS-1:0]   base_table;
  logic [SLOTS-1:0]                            slot_written;
  logic [EVENT_COUNT_BITS-1:0]                 tracks_written;
  logic [SLOTS-1:0][BANKS-1:0][COUNT_BITS-1:0] slot_count;

  // stub side
  logic [EVENT_COUNT_BITS-1:0]      stub_events_done;
  logic                             stub_event_open;
  logic                             stub_overflow_error;
  logic                             stub_format_error;
  logic [MATCH_ENGINES-1:0]         stub_push;
  logic [SLOT_BITS-1:0]             stub_slot;
  logic [STUB_INDEX_BITS-1:0]       stub_index;
  logic [STUB_FIELD_BITS-1:0]       stub_fields;
  logic [BANKS-1:0][COUNT_BITS-1:0] stub_counts;
  logic [MATCH_ENGINES-1:0]         stub_pop;
  logic                             close_valid;
  logic [SLOT_BITS-1:0]             close_slot;
  logic [NSTUBS_BITS-1:0]           close_nstubs;
  logic                             event_go;
  logic [SLOT_BITS-1:0]             event_go_slot;

  // crossbar
  logic [MATCH_ENGINES-1:0]                       req_valid;
  logic [MATCH_ENGINES-1:0][BANK_BITS-1:0]        req_bank;
  logic [MATCH_ENGINES-1:0][SLOT_BITS-1:0]        req_slot;
  logic [MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] req_index;
  logic [MATCH_ENGINES-1:0]                       req_credit;
  logic [BANKS-1:0]                               rd_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]                rd_slot;
  logic [BANKS-1:0][TRACK_INDEX_BITS-1:0]         rd_index;
  logic [BANKS-1:0][WORD_BITS-1:0]                rd_data;
  logic [BANKS-1:0]                               grant_valid;
  logic [BANKS-1:0][ENGINE_BITS-1:0]              grant_engine;
  logic [MATCH_ENGINES-1:0]                       ret_valid;
  logic [MATCH_ENGINES-1:0][WORD_BITS-1:0]        ret_data;

  // arbitration, indexed by local stub j * MATCH_ENGINES + engine
  logic [MATCH_ENGINES-1:0]                         done;
  logic [2*MATCH_ENGINES-1:0]                       prop_valid;
  logic [2*MATCH_ENGINES-1:0][SCORE_BITS-1:0]       prop_score;
  logic [2*MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] prop_track;
  logic [2*MATCH_ENGINES-1:0][CAND_FIELD_BITS-1:0]  prop_fields;
  logic [2*MATCH_ENGINES-1:0]                       prop_refill;
  logic [MAX_TRACKS-1:0]                            claims_north;
  logic [MAX_TRACKS-1:0]                            claims_south;
  logic [LIST_SET_BITS-1:0]                         arb_set;
  logic [2*MATCH_ENGINES-1:0]                       refill_start;
  logic [MATCH_ENGINES-1:0]                         refill_done;
  logic                                             set_free;
  logic                                             retire_valid;
  logic [SLOT_BITS-1:0]                             retire_slot;

  // candidates
  logic                 cand_push;
  logic [WORD_BITS-1:0] cand_word;
  logic                 cand_word_last;
  logic                 cand_room;
  logic                 output_empty;

  // track input and banks, with the ports always open
  track_ingest u_track_ingest (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .track_data(track_data),
    .track_valid(track_valid),
    .track_last(track_last),
    .track_ready(track_ready),
    .port_open(1'b1),
    .port_final(1'b0),
    .events_done(track_events_done),
    .event_open(track_event_open),
    .overflow_error(track_overflow_error),
    .format_error(track_format_error),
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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    track_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .rd_valid(rd_valid[b]),
      .rd_slot(rd_slot[b]),
      .rd_index(rd_index[b]),
      .rd_data(rd_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b]),
      .base_table(base_table[b]),
      .slot_written(slot_written)
    );
  end

  // stub input
  stub_ingest u_stub_ingest (
    .clk(clk),
    .reset(reset),
    .stub_data(stub_data),
    .stub_valid(stub_valid),
    .stub_last(stub_last),
    .stub_ready(stub_ready),
    .port_open(1'b1),
    .port_final(1'b0),
    .events_done(stub_events_done),
    .event_open(stub_event_open),
    .overflow_error(stub_overflow_error),
    .format_error(stub_format_error),
    .tracks_written(tracks_written),
    .slot_count(slot_count),
    .stub_push(stub_push),
    .stub_slot(stub_slot),
    .stub_index(stub_index),
    .stub_fields(stub_fields),
    .stub_counts(stub_counts),
    .stub_pop(stub_pop),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_nstubs(close_nstubs),
    .event_go(event_go),
    .event_go_slot(event_go_slot)
  );

  // crossbar
  xbar_request u_xbar_request (
    .clk(clk),
    .reset(reset),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_slot(req_slot),
    .req_index(req_index),
    .req_credit(req_credit),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_index(rd_index),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine)
  );

  xbar_return u_xbar_return (
    .clk(clk),
    .reset(reset),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .rd_data(rd_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  // match engines, the first half on the north claim copy
  for (genvar e = 0; e < MATCH_ENGINES; e++) begin : g_engine
    logic [MAX_TRACKS-1:0] claims;

    assign claims = (e < NORTH_ENGINES) ? claims_north : claims_south;

    match_engine #(
      .ENGINE(e)
    ) u_engine (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .stub_push(stub_push[e]),
      .stub_slot(stub_slot),
      .stub_index(stub_index),
      .stub_fields(stub_fields),
      .stub_counts(stub_counts),
      .stub_pop(stub_pop[e]),
      .close_valid(close_valid),
      .close_slot(close_slot),
      .close_nstubs(close_nstubs),
      .event_go(event_go),
      .event_go_slot(event_go_slot),
      .tbl_enable(table_enable[e]),
      .tbl_write(table_write),
      .tbl_address(table_address),
      .tbl_wdata(table_wdata),
      .tbl_rdata(table_rdata[e]),
      .req_valid(req_valid[e]),
      .req_bank(req_bank[e]),
      .req_slot(req_slot[e]),
      .req_index(req_index[e]),
      .req_credit(req_credit[e]),
      .ret_valid(ret_valid[e]),
      .ret_data(ret_data[e]),
      .done(done[e]),
      .prop_valid({prop_valid[MATCH_ENGINES + e], prop_valid[e]}),
      .prop_score({prop_score[MATCH_ENGINES + e], prop_score[e]}),
      .prop_track({prop_track[MATCH_ENGINES + e], prop_track[e]}),
      .prop_fields({prop_fields[MATCH_ENGINES + e], prop_fields[e]}),
      .prop_refill({prop_refill[MATCH_ENGINES + e], prop_refill[e]}),
      .claims(claims),
      .arb_set(arb_set),
      .refill_start({refill_start[MATCH_ENGINES + e], refill_start[e]}),
      .refill_done(refill_done[e]),
      .set_free(set_free)
    );
  end

  // arbitration and output
  match_arbiter u_match_arbiter (
    .clk(clk),
    .reset(reset),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_nstubs(close_nstubs),
    .done(done),
    .prop_valid(prop_valid),
    .prop_score(prop_score),
    .prop_track(prop_track),
    .prop_fields(prop_fields),
    .prop_refill(prop_refill),
    .claims_north(claims_north),
    .claims_south(claims_south),
    .arb_set(arb_set),
    .refill_start(refill_start),
    .refill_done(refill_done),
    .set_free(set_free),
    .cand_push(cand_push),
    .cand_word(cand_word),
    .cand_last(cand_word_last),
    .cand_room(cand_room),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot)
  );

  cand_output u_cand_output (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .push(cand_push),
    .word(cand_word),
    .last(cand_word_last),
    .room(cand_room),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .empty(output_empty)
  );

  // bench state

  int unsigned random_state = 32'h9E37_79B9;
  int          errors = 0;
  longint      cycle = 0;
  bit          feeding = 1'b0;

  logic [WORD_BITS-1:0] track_word [EVENTS][MAX_TRACKS];
  logic [WORD_BITS-1:0] stub_word [EVENTS][MAX_STUBS];
  logic [WORD_BITS:0]   expected_word [EVENTS][MAX_STUBS];
  int                   expected_count [EVENTS];
  int                   round_matches [ROUNDS];

  longint last_stub_cycle [EVENTS];
  longint first_cand_cycle [EVENTS];
  longint done_cycle [EVENTS];
  longint free_cycle [EVENTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("arbitration_tb: ERROR in cycle %0d: %s", cycle, message);
    end
  endtask

  // Use a xorshift generator, so that the run is the same in every simulator.
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // events

  // For bank pair j at boundary B = (2j+1) x 512, five tracks sit in bank 2j at B-2-3m with tanl 100j and
  // five in bank 2j+1 at B+1+3m with tanl 100j+40, outside every stub's eta window. Stubs 2j, 2j+1, 2j+8
  // and 2j+9 sit at B to B+3 with eta 100j, so all four rank the low tracks alike and one of them matches
  // in each of rounds 1 to 4. The bank order rotates by event, so that every event has its own track
  // indices and a word taken from another event's lists shows.
  task automatic make_event(input int e);
    int rotation;
    int bank;
    int pair;
    int turn;
    int boundary;
    int phi;
    int tanl;
    rotation = e % BANKS;
    for (int t = 0; t < MAX_TRACKS; t++) begin
      turn = t / BANKS;
      bank = (t % BANKS + rotation) % BANKS;
      pair = bank / 2;
      boundary = (2 * pair + 1) * 512;
      phi = (bank % 2 == 0) ? boundary - 2 - 3 * turn : boundary + 1 + 3 * turn;
      tanl = (bank % 2 == 0) ? 100 * pair : 100 * pair + 40;
      track_word[e][t] = {1'b1, 5'(next_random()), 9'(next_random()), 10'(next_random()), 15'd0, 12'(tanl), 12'(phi)};
    end
    for (int s = 0; s < MAX_STUBS; s++) begin
      pair = (s % MATCH_ENGINES) / 2;
      boundary = (2 * pair + 1) * 512;
      phi = boundary + 2 * (s / MATCH_ENGINES) + s % 2;
      stub_word[e][s] = {1'b1, 30'(next_random()), 1'(next_random()), 2'(next_random()), 2'(next_random()),
                         3'(next_random()), 1'b0, 12'(100 * pair), 12'(phi)};
    end
  endtask

  // reference arithmetic

  // The Verilator pragmas below keep the scoring out of line and the event loops rolled. Unrolled, they
  // took the build from under a minute to several.

  function automatic int signed_field(input logic [WORD_BITS-1:0] word, input int lsb, input int width);
    int value;
    value = int'((word >> lsb) & ((64'd1 << width) - 1));
    if (value >= (1 << (width - 1))) begin
      value = value - (1 << width);
    end
    return value;
  endfunction

  function automatic int unsigned_field(input logic [WORD_BITS-1:0] word, input int lsb, input int width);
    return int'((word >> lsb) & ((64'd1 << width) - 1));
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // score of a stub and track, or -1 when the track is not fetched or lies outside the window
  function automatic int score_of(input logic [WORD_BITS-1:0] stub, input logic [WORD_BITS-1:0] track);
    /* verilator no_inline_task */
    int phi_window;
    int eta_window;
    int eta_shift;
    int curv_pred;
    int pred_phi;
    int pred_eta;
    int kp;
    int low;
    int high;
    int bank;
    int dphi;
    int deta;
    int dk;
    phi_window = unsigned_field(64'(TABLE_ENTRY), ENTRY_PHI_WINDOW_LSB, 5);
    eta_window = unsigned_field(64'(TABLE_ENTRY), ENTRY_ETA_WINDOW_LSB, 4);
    eta_shift = signed_field(64'(TABLE_ENTRY), ENTRY_ETA_SHIFT_LSB, 5);
    curv_pred = signed_field(64'(TABLE_ENTRY), ENTRY_CURV_PRED_LSB, 6);
    pred_phi = unsigned_field(stub, STUB_PHI_LSB, PHI_BITS) + signed_field(64'(TABLE_ENTRY), ENTRY_PHI_SHIFT_LSB, 9);
    pred_eta = signed_field(stub, STUB_ETA_LSB, ETA_BITS) + (stub[STUB_WHEEL_SIGN_BIT] ? -eta_shift : eta_shift);
    kp = stub[STUB_CHARGE_BIT] ? -curv_pred : curv_pred;
    low = pred_phi - phi_window;
    high = pred_phi + phi_window;
    bank = unsigned_field(track, TRACK_PHI_LSB, PHI_BITS) >> 9;
    if (high < 0 || low > 4095) begin
      return -1;
    end
    low = (low < 0) ? 0 : low;
    high = (high > 4095) ? 4095 : high;
    if (bank != (low >> 9) && bank != (high >> 9)) begin
      return -1;
    end
    dphi = unsigned_field(track, TRACK_PHI_LSB, PHI_BITS) - pred_phi;
    deta = signed_field(track, TRACK_TANL_LSB, ETA_BITS) - pred_eta;
    if (magnitude(dphi) > phi_window || magnitude(deta) > eta_window) begin
      return -1;
    end
    dk = (signed_field(track, TRACK_CURVATURE_LSB, CURVATURE_BITS) >>> 9) - kp;
    return ((dphi * dphi) << TABLE_ENTRY[ENTRY_PHI_WEIGHT_BIT]) + ((deta * deta) << TABLE_ENTRY[ENTRY_ETA_WEIGHT_BIT])
           + (magnitude(dk) << TABLE_ENTRY[ENTRY_CURV_WEIGHT_BIT]);
  endfunction

  // Give each stub its best free track per round, and each track its best proposal, equal scores to the
  // lower index. The words follow in (round, stub) order.
  task automatic expect_event(input int e);
    int score [MAX_STUBS][MAX_TRACKS];
    int match_round [MAX_STUBS];
    int match_track [MAX_STUBS];
    int match_score [MAX_STUBS];
    int best_stub [MAX_TRACKS];
    int best_score [MAX_TRACKS];
    bit claimed [MAX_TRACKS];
    int pick;
    int count;
    /* verilator unroll_disable */
    for (int s = 0; s < MAX_STUBS; s++) begin
      match_round[s] = 0;
      for (int t = 0; t < MAX_TRACKS; t++) begin
        score[s][t] = score_of(stub_word[e][s], track_word[e][t]);
      end
    end
    claimed = '{default: 1'b0};
    /* verilator unroll_disable */
    for (int round = 1; round <= ROUNDS; round++) begin
      best_stub = '{default: -1};
      for (int s = 0; s < MAX_STUBS; s++) begin
        if (match_round[s] != 0) begin
          continue;
        end
        pick = -1;
        for (int t = 0; t < MAX_TRACKS; t++) begin
          if (score[s][t] >= 0 && !claimed[t] && (pick < 0 || score[s][t] < score[s][pick])) begin
            pick = t;
          end
        end
        if (pick >= 0 && (best_stub[pick] < 0 || score[s][pick] < best_score[pick])) begin
          best_stub[pick] = s;
          best_score[pick] = score[s][pick];
        end
      end
      for (int t = 0; t < MAX_TRACKS; t++) begin
        if (best_stub[t] >= 0) begin
          match_round[best_stub[t]] = round;
          match_track[best_stub[t]] = t;
          match_score[best_stub[t]] = best_score[t];
          claimed[t] = 1'b1;
        end
      end
    end
    count = 0;
    /* verilator unroll_disable */
    for (int round = 1; round <= ROUNDS; round++) begin
      for (int s = 0; s < MAX_STUBS; s++) begin
        if (match_round[s] == round) begin
          expected_word[e][count] = {1'b0, candidate_word(track_word[e][match_track[s]][CAND_FIELD_BITS-1:0],
                                                          SCORE_BITS'(match_score[s]), ROUND_BITS'(round - 1),
                                                          TRACK_INDEX_BITS'(match_track[s]), STUB_INDEX_BITS'(s))};
          round_matches[round - 1]++;
          count++;
        end
      end
    end
    if (count == 0) begin
      expected_word[e][0] = '0;
      count = 1;
    end
    expected_word[e][count - 1][WORD_BITS] = 1'b1;
    expected_count[e] = count;
  endtask

  // track feed, two tracks a beat, as fast as track_ready allows

  int track_event = 0;
  int track_beat = 0;

  always @(posedge clk) begin
    int event_number;
    int beat;
    event_number = track_event;
    beat = track_beat;
    if (track_valid && track_ready) begin
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        event_number++;
      end
    end
    track_event <= event_number;
    track_beat <= beat;
    track_valid <= feeding && event_number < EVENTS;
    if (event_number < EVENTS) begin
      track_data <= {track_word[event_number][2 * beat + 1], track_word[event_number][2 * beat]};
      track_last <= (beat == BEATS - 1);
    end
  end

  // stub feed, one stub a cycle, as fast as stub_ready allows

  int stub_event = 0;
  int stub_position = 0;

  always @(posedge clk) begin
    int event_number;
    int position;
    event_number = stub_event;
    position = stub_position;
    if (stub_valid && stub_ready) begin
      position++;
      if (position == MAX_STUBS) begin
        last_stub_cycle[event_number] = cycle;
        position = 0;
        event_number++;
        if (event_number % 10 == 0 || event_number == EVENTS) begin
          $display("arbitration_tb: %0d events fed, last stub of event %0d in cycle %0d", event_number,
                   event_number - 1, cycle);
        end
      end
    end
    stub_event <= event_number;
    stub_position <= position;
    stub_valid <= feeding && event_number < EVENTS;
    if (event_number < EVENTS) begin
      stub_data <= stub_word[event_number][position];
      stub_last <= (position == MAX_STUBS - 1);
    end
  end

  // engine done and list set free, as seen at the engine and arbiter ports

  int done_seen [MATCH_ENGINES];
  int events_done = 0;
  int events_freed = 0;

  always @(posedge clk) begin
    int lowest;
    if (!reset) begin
      lowest = EVENTS;
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        done_seen[e] = done_seen[e] + int'(done[e]);
        lowest = (done_seen[e] < lowest) ? done_seen[e] : lowest;
      end
      while (events_done < lowest) begin
        done_cycle[events_done] = cycle;
        events_done++;
      end
      if (set_free && events_freed < EVENTS) begin
        free_cycle[events_freed] = cycle;
        events_freed++;
      end
    end
  end

  function automatic string after_last_stub(input int event_number, input int seen, input longint moment);
    if (seen <= event_number) begin
      return "not yet";
    end
    return $sformatf("%0d cycles after the last stub", moment - last_stub_cycle[event_number]);
  endfunction

  // candidate check, word by word against the reference

  int cand_event = 0;
  int cand_position = 0;
  int words_checked = 0;
  int words_wrong = 0;

  always @(posedge clk) begin
    logic [WORD_BITS:0] expected;
    logic [WORD_BITS:0] seen;
    longint latency;
    string interval;
    if (!reset && cand_valid) begin
      seen = {cand_last, cand_data};
      if (cand_event >= EVENTS) begin
        fail($sformatf("candidate %h after the last event", seen));
      end else begin
        if (cand_position == 0) begin
          first_cand_cycle[cand_event] = cycle;
        end
        expected = expected_word[cand_event][cand_position];
        words_checked++;
        if (seen !== expected) begin
          words_wrong++;
          fail($sformatf("event %0d word %0d: %0b %h, expected %0b %h", cand_event, cand_position, seen[WORD_BITS],
                         seen[WORD_BITS-1:0], expected[WORD_BITS], expected[WORD_BITS-1:0]));
        end
        cand_position++;
        if (cand_last || cand_position == expected_count[cand_event]) begin
          if (cand_position != expected_count[cand_event]) begin
            fail($sformatf("event %0d ended after %0d words, expected %0d", cand_event, cand_position,
                           expected_count[cand_event]));
          end
          latency = first_cand_cycle[cand_event] - last_stub_cycle[cand_event];
          interval = (cand_event == 0) ? "-"
                     : $sformatf("%0d", first_cand_cycle[cand_event] - first_cand_cycle[cand_event - 1]);
          $display("arbitration_tb: event %0d checked, latency %0d, interval %0s, engines done %0s, list set freed %0s",
                   cand_event, latency, interval,
                   after_last_stub(cand_event, events_done, done_cycle[cand_event]),
                   after_last_stub(cand_event, events_freed, free_cycle[cand_event]));
          cand_event++;
          cand_position = 0;
        end
      end
    end
  end

  // An error pulse from either ingest means that the stimulus is not the event it should be.
  always @(posedge clk) begin
    if (!reset && (track_overflow_error || track_format_error || stub_overflow_error || stub_format_error)) begin
      fail("ingest error pulse");
    end
    if (!reset && refill_start != '0) begin
      fail("refill started, but no list runs out in these events");
    end
  end

  // table load

  task automatic load_tables();
    for (int a = 0; a < TABLE_ENTRIES; a++) begin
      table_enable = '1;
      table_write = 1'b1;
      table_address = TABLE_ADDRESS_BITS'(a);
      table_wdata = TABLE_ENTRY;
      @(negedge clk);
    end
    table_enable = '0;
    table_write = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // goals

  task automatic report_figures();
    real interval;
    longint latency;
    longint worst;
    int worst_event;
    string listing;
    interval = real'(first_cand_cycle[EVENTS - 1] - first_cand_cycle[SKIPPED_EVENTS])
               / real'(EVENTS - 1 - SKIPPED_EVENTS);
    worst = 0;
    worst_event = 0;
    listing = "";
    /* verilator unroll_disable */
    for (int e = 0; e < EVENTS; e++) begin
      latency = first_cand_cycle[e] - last_stub_cycle[e];
      listing = {listing, $sformatf(" %0d", latency)};
      if (latency > worst) begin
        worst = latency;
        worst_event = e;
      end
    end
    $display("arbitration_tb: latency of each event:%s", listing);
    listing = "";
    /* verilator unroll_disable */
    for (int e = 1; e < EVENTS; e++) begin
      listing = {listing, $sformatf(" %0d", first_cand_cycle[e] - first_cand_cycle[e - 1])};
    end
    $display("arbitration_tb: interval before each event:%s", listing);
    $display("arbitration_tb: mean interval %0.2f cycles after the first %0d events, goal %0d", interval,
             SKIPPED_EVENTS, INTERVAL_GOAL);
    $display("arbitration_tb: largest latency %0d cycles in event %0d, goal %0d", worst, worst_event, LATENCY_GOAL);
    if (interval > real'(INTERVAL_GOAL)) begin
      fail($sformatf("mean interval %0.2f cycles is above %0d", interval, INTERVAL_GOAL));
    end
    if (worst > longint'(LATENCY_GOAL)) begin
      fail($sformatf("latency %0d cycles in event %0d is above %0d", worst, worst_event, LATENCY_GOAL));
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "arbitration_tb failed");
    end
  endtask

  // main

  initial begin
    int expected_total;
    longint start_cycle;
    /* verilator unroll_disable */
    for (int e = 0; e < EVENTS; e++) begin
      make_event(e);
    end
    round_matches = '{default: 0};
    expected_total = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < EVENTS; e++) begin
      expect_event(e);
      expected_total += expected_count[e];
    end
    done_seen = '{default: 0};
    $display("arbitration_tb: %0d events of %0d stubs and %0d tracks, %0d candidates expected", EVENTS, MAX_STUBS,
             MAX_TRACKS, expected_total);
    $display("arbitration_tb: rounds 1 to 4 match %0d, %0d, %0d and %0d stubs", round_matches[0], round_matches[1],
             round_matches[2], round_matches[3]);

    repeat (8) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    load_tables();
    $display("arbitration_tb: tables loaded, %0d entries of %h in %0d engines", TABLE_ENTRIES, TABLE_ENTRY,
             MATCH_ENGINES);

    // feed both ports, then wait for the last candidate
    feeding = 1'b1;
    start_cycle = cycle;
    while (cand_event < EVENTS && cycle - start_cycle < WATCHDOG_CYCLES) begin
      @(negedge clk);
    end
    if (cand_event < EVENTS) begin
      fail($sformatf("watchdog: %0d of %0d events fed, %0d of %0d events checked after %0d cycles", stub_event, EVENTS,
                     cand_event, EVENTS, WATCHDOG_CYCLES));
    end else begin
      repeat (DRAIN_CYCLES) @(negedge clk);
      report_figures();
    end

    $display("arbitration_tb: %0d of %0d words checked, %0d wrong", words_checked, expected_total, words_wrong);
    if (words_checked != expected_total) begin
      fail($sformatf("%0d words checked, expected %0d", words_checked, expected_total));
    end
    finish_run();
  end

endmodule
