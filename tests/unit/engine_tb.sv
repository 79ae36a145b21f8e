// Match engine unit testbench

module engine_tb;
  import hirta_pkg::*;

  parameter int ENGINE = 0;

  localparam int EVENTS = 200;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int LIST_LENGTH = 4;

  typedef struct packed {
    int unsigned event_number;
    logic        position;
    logic        refill;
    logic [2:0]  bank;
    logic [5:0]  index;
  } request_t;

  typedef struct packed {
    logic [11:0] score;
    logic [5:0]  track;
  } candidate_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic                                   stub_push = 1'b0;
  logic [SLOT_BITS-1:0]                   stub_slot = '0;
  logic [STUB_INDEX_BITS-1:0]             stub_index = '0;
  logic [STUB_FIELD_BITS-1:0]             stub_fields = '0;
  logic [BANKS-1:0][COUNT_BITS-1:0]       stub_counts = '0;
  logic                                   stub_pop;
  logic                                   close_valid = 1'b0;
  logic                                   event_go = 1'b0;
  logic [SLOT_BITS-1:0]                   close_slot = '0;
  logic [NSTUBS_BITS-1:0]                 close_nstubs = '0;
  logic                                   tbl_enable = 1'b0;
  logic                                   tbl_write = 1'b0;
  logic [TABLE_ADDRESS_BITS-1:0]          tbl_address = '0;
  logic [TABLE_BITS-1:0]                  tbl_wdata = '0;
  logic [TABLE_BITS-1:0]                  tbl_rdata;
  logic                                   req_valid;
  logic [BANK_BITS-1:0]                   req_bank;
  logic [SLOT_BITS-1:0]                   req_slot;
  logic [TRACK_INDEX_BITS-1:0]            req_index;
  logic                                   req_credit = 1'b0;
  logic                                   ret_valid = 1'b0;
  logic [WORD_BITS-1:0]                   ret_data = '0;
  logic                                   done;
  logic [1:0]                             prop_valid;
  logic [1:0][SCORE_BITS-1:0]             prop_score;
  logic [1:0][TRACK_INDEX_BITS-1:0]       prop_track;
  logic [1:0][CAND_FIELD_BITS-1:0]        prop_fields;
  logic [1:0]                             prop_refill;
  logic [MAX_TRACKS-1:0]                  claims = '0;
  logic [LIST_SET_BITS-1:0]               arb_set = '0;
  logic [1:0]                             refill_start = '0;
  logic                                   refill_done;
  logic                                   set_free = 1'b0;

  always #0.5 clk = ~clk;

  match_engine #(.ENGINE(ENGINE)) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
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
    .event_go_slot(close_slot),
    .tbl_enable(tbl_enable),
    .tbl_write(tbl_write),
    .tbl_address(tbl_address),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_slot(req_slot),
    .req_index(req_index),
    .req_credit(req_credit),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .done(done),
    .prop_valid(prop_valid),
    .prop_score(prop_score),
    .prop_track(prop_track),
    .prop_fields(prop_fields),
    .prop_refill(prop_refill),
    .claims(claims),
    .arb_set(arb_set),
    .refill_start(refill_start),
    .refill_done(refill_done),
    .set_free(set_free)
  );

  // stimulus state

  int unsigned random_state = 32'h1234_5678;
  int          grant_percent = 100;
  int          errors = 0;
  longint      cycle = 0;

  logic [31:0] table_entry [256];
  int          track_count [EVENTS];
  logic [63:0] track_word [EVENTS][MAX_TRACKS];
  int          bank_count [EVENTS][BANKS];
  int          bank_track [EVENTS][BANKS][MAX_TRACKS];
  int          nstubs [EVENTS];
  logic        has_stub [EVENTS][2];
  logic [32:0] stub_word [EVENTS][2];

  request_t    expected_normal [$];
  request_t    expected_refill [$];
  request_t    outstanding [$];
  request_t    xbar_queue [$];
  longint      last_return [EVENTS];
  longint      push_cycle [EVENTS][2];
  int          done_events = 0;
  longint      done_cycle [EVENTS];
  int          freed_events = 0;
  int          credits = STUB_QUEUE_DEPTH;
  int          refill_checks = 0;
  int          walk_checks = 0;
  int          first_request_delay = -1;
  int          done_delay_min = 1000;
  int          done_delay_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Use a xorshift generator, so that a seed gives the same run in every simulator.
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % $unsigned(high - low + 1));
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // reference arithmetic

  function automatic int signed_field(input logic [31:0] word, input int lsb, input int width);
    int value;
    value = int'((word >> lsb) & ((32'd1 << width) - 1));
    if (value >= (1 << (width - 1))) begin
      value = value - (1 << width);
    end
    return value;
  endfunction

  function automatic int unsigned_field(input logic [63:0] word, input int lsb, input int width);
    return int'((word >> lsb) & ((64'd1 << width) - 1));
  endfunction

  typedef struct {
    int pred_phi;
    int pred_eta;
    int kp;
    int phi_window;
    int eta_window;
    int phi_weight;
    int eta_weight;
    int curv_weight;
    int none;
    int bank_low;
    int bank_high;
  } prediction_t;

  function automatic prediction_t predict(input logic [32:0] stub);
    prediction_t p;
    logic [31:0] entry;
    int low;
    int high;
    entry = table_entry[{stub[24], stub[27:25], stub[29:28], stub[31:30]}];
    p.pred_phi = unsigned_field(64'(stub), 0, 12) + signed_field(entry, 0, 9);
    p.pred_eta = signed_field(32'(stub[23:12]), 0, 12) + (stub[32] ? -signed_field(entry, 9, 5) : signed_field(entry, 9, 5));
    p.kp = stub[24] ? -signed_field(entry, 23, 6) : signed_field(entry, 23, 6);
    p.phi_window = unsigned_field(64'(entry), 14, 5);
    p.eta_window = unsigned_field(64'(entry), 19, 4);
    p.phi_weight = int'(entry[29]);
    p.eta_weight = int'(entry[30]);
    p.curv_weight = int'(entry[31]);
    low = p.pred_phi - p.phi_window;
    high = p.pred_phi + p.phi_window;
    p.none = (high < 0 || low > 4095) ? 1 : 0;
    p.bank_low = clip(low, 0, 4095) >> 9;
    p.bank_high = clip(high, 0, 4095) >> 9;
    return p;
  endfunction

  // score a track, or -1 outside the window
  function automatic int score_of(input prediction_t p, input logic [63:0] track);
    int dphi;
    int deta;
    int kt;
    int dk;
    dphi = unsigned_field(track, 0, 12) - p.pred_phi;
    deta = signed_field(32'(track[23:12]), 0, 12) - p.pred_eta;
    if (dphi < -p.phi_window || dphi > p.phi_window || deta < -p.eta_window || deta > p.eta_window) begin
      return -1;
    end
    kt = signed_field(32'(track[38:24]), 0, 15);
    kt = (kt >= 0) ? kt / 512 : -((-kt + 511) / 512);
    dk = kt - p.kp;
    if (dk < 0) begin
      dk = -dk;
    end
    return ((dphi * dphi) << p.phi_weight) + ((deta * deta) << p.eta_weight) + (dk << p.curv_weight);
  endfunction

  // list the best unclaimed candidates of a stub
  function automatic void expected_list(input int e, input int j, input logic [MAX_TRACKS-1:0] masked, output candidate_t list [$]);
    prediction_t p;
    candidate_t all [$];
    int banks [2];
    int bank_total;
    int score;
    int t;
    p = predict(stub_word[e][j]);
    list = {};
    if (p.none != 0) begin
      return;
    end
    banks[0] = p.bank_low;
    banks[1] = p.bank_high;
    bank_total = (p.bank_low == p.bank_high) ? 1 : 2;
    for (int b = 0; b < bank_total; b++) begin
      for (int k = 0; k < bank_count[e][banks[b]]; k++) begin
        t = bank_track[e][banks[b]][k];
        score = score_of(p, track_word[e][t]);
        if (score >= 0 && !masked[t]) begin
          all.push_back('{score: 12'(score), track: 6'(t)});
        end
      end
    end
    all.sort() with ({item.score, item.track});
    for (int k = 0; k < all.size() && k < LIST_LENGTH; k++) begin
      list.push_back(all[k]);
    end
  endfunction

  // expect the fetches of one stub in the engine's bank order
  task automatic expect_fetches(input int e, input int j, input logic refill);
    prediction_t p;
    int first;
    int second;
    p = predict(stub_word[e][j]);
    if (p.none != 0) begin
      return;
    end
    first = (ENGINE % 2 == 0) ? p.bank_low : p.bank_high;
    second = (ENGINE % 2 == 0) ? p.bank_high : p.bank_low;
    for (int k = 0; k < bank_count[e][first]; k++) begin
      if (refill) begin
        expected_refill.push_back('{event_number: e, position: 1'(j), refill: 1'b1, bank: 3'(first), index: 6'(k)});
      end else begin
        expected_normal.push_back('{event_number: e, position: 1'(j), refill: 1'b0, bank: 3'(first), index: 6'(k)});
      end
    end
    if (second != first) begin
      for (int k = 0; k < bank_count[e][second]; k++) begin
        if (refill) begin
          expected_refill.push_back('{event_number: e, position: 1'(j), refill: 1'b1, bank: 3'(second), index: 6'(k)});
        end else begin
          expected_normal.push_back('{event_number: e, position: 1'(j), refill: 1'b0, bank: 3'(second), index: 6'(k)});
        end
      end
    end
  endtask

  // test data

  task automatic make_table();
    for (int a = 0; a < 256; a++) begin
      table_entry[a] = {1'(pick(0, 1)), 1'(pick(0, 1)), 1'(pick(0, 1)), 6'(pick(-32, 31)), 4'(pick(0, 15)), 5'(pick(0, 31)), 5'(pick(-16, 15)), 9'(pick(-256, 255))};
    end
  endtask

  task automatic make_event(input int e);
    int total;
    int near;
    int offset;
    logic mirror;
    prediction_t p;
    logic [63:0] word;
    nstubs[e] = pick(0, 3) == 0 ? pick(0, ENGINE + 1) : pick(ENGINE + 1, MAX_STUBS);
    for (int j = 0; j < 2; j++) begin
      has_stub[e][j] = (nstubs[e] > ENGINE + j * MATCH_ENGINES);
      stub_word[e][j] = 33'({next_random(), next_random()});
      case (pick(0, 5))
        0: stub_word[e][j][11:0] = 12'(pick(0, 40));
        1: stub_word[e][j][11:0] = 12'(pick(4050, 4095));
        2: stub_word[e][j][11:0] = 12'(pick(1, 7) * 512 + pick(-30, 30));
        default: stub_word[e][j][11:0] = 12'(pick(0, 4095));
      endcase
    end

    // place tracks near each local stub, then anywhere
    total = pick(0, 3) == 0 ? pick(0, 8) : pick(8, MAX_TRACKS);
    track_count[e] = total;
    for (int b = 0; b < BANKS; b++) begin
      bank_count[e][b] = 0;
    end
    for (int t = 0; t < total; t++) begin
      word = {next_random(), next_random()};
      near = pick(0, 2);
      mirror = 1'b0;
      if (near < 2 && has_stub[e][near]) begin
        p = predict(stub_word[e][near]);
        offset = pick(-p.phi_window - 2, p.phi_window + 2);
        word[11:0] = 12'(clip(p.pred_phi + offset, 0, 4095));
        word[23:12] = 12'(clip(p.pred_eta + pick(-p.eta_window - 1, p.eta_window + 1), -2048, 2047));
        mirror = (t + 1 < total) && (pick(0, 3) == 0);
      end
      if (t > 0 && pick(0, 7) == 0) begin
        word = track_word[e][pick(0, t - 1)];
      end
      add_track(e, t, word);

      // Mirror the residual about the prediction, often into the other bank, to tie scores across banks.
      if (mirror) begin
        t++;
        word[11:0] = 12'(clip(p.pred_phi - offset, 0, 4095));
        add_track(e, t, word);
      end
    end
  endtask

  task automatic add_track(input int e, input int t, input logic [63:0] word);
    word[63] = 1'b1;
    track_word[e][t] = word;
    bank_track[e][word[11:9]][bank_count[e][word[11:9]]] = t;
    bank_count[e][word[11:9]] = bank_count[e][word[11:9]] + 1;
  endtask

  // crossbar stand-in

  request_t    grant_pipe [2];
  logic [1:0]  grant_pipe_valid = '0;

  function automatic logic [63:0] row_of(input request_t r);
    int t;
    t = bank_track[r.event_number][r.bank][r.index];
    return {6'(t), track_word[r.event_number][t][57:0]};
  endfunction

  always @(posedge clk) begin
    request_t head;
    request_t expected;
    ret_valid <= grant_pipe_valid[1];
    if (grant_pipe_valid[1]) begin
      ret_data <= row_of(grant_pipe[1]);
      outstanding.push_back(grant_pipe[1]);
    end
    grant_pipe[1] <= grant_pipe[0];
    grant_pipe_valid[1] <= grant_pipe_valid[0];
    grant_pipe_valid[0] <= 1'b0;
    req_credit <= 1'b0;
    if (!reset && xbar_queue.size() > 0 && pick(1, 100) <= grant_percent) begin
      head = xbar_queue.pop_front();
      grant_pipe[0] <= head;
      grant_pipe_valid[0] <= 1'b1;
      req_credit <= 1'b1;
    end
    if (!reset && req_valid) begin
      if (expected_refill.size() > 0 && req_slot == 3'(expected_refill[0].event_number % SLOTS)) begin
        expected = expected_refill.pop_front();
      end else if (expected_normal.size() > 0) begin
        expected = expected_normal.pop_front();
      end else begin
        expected = '{event_number: 0, position: 1'b0, refill: 1'b0, bank: 3'd0, index: 6'd0};
        $error("request with none expected: bank %0d slot %0d index %0d", req_bank, req_slot, req_index);
        errors++;
      end
      if (req_bank != expected.bank || req_slot != 3'(expected.event_number % SLOTS) || req_index != expected.index) begin
        $error("request bank %0d slot %0d index %0d, expected bank %0d slot %0d index %0d", req_bank, req_slot, req_index, expected.bank, expected.event_number % SLOTS, expected.index);
        errors++;
      end
      xbar_queue.push_back(expected);
    end
  end

  // note the last return of each event
  always @(posedge clk) begin
    request_t returned;
    if (!reset && ret_valid) begin
      returned = outstanding.pop_front();
      if (!returned.refill) begin
        last_return[returned.event_number] = cycle;
      end
    end
  end

  // stub feed

  always @(posedge clk) begin
    if (stub_pop) begin
      credits = credits + 1;
    end
  end

  task automatic push_stub(input int e, input int j, input logic with_close, input logic with_go);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits = credits - 1;
    stub_push = 1'b1;
    stub_slot = 3'(e % SLOTS);
    stub_index = 4'(ENGINE + j * MATCH_ENGINES);
    stub_fields = stub_word[e][j];
    for (int b = 0; b < BANKS; b++) begin
      stub_counts[b] = 6'(bank_count[e][b]);
    end
    close_valid = with_close;
    event_go = with_go;
    close_slot = 3'(e % SLOTS);
    close_nstubs = 5'(nstubs[e]);
    push_cycle[e][j] = cycle;
    expect_fetches(e, j, 1'b0);
    @(negedge clk);
    stub_push = 1'b0;
    close_valid = 1'b0;
    event_go = 1'b0;
  endtask

  task automatic pulse_close(input int e, input logic with_close, input logic with_go);
    close_valid = with_close;
    event_go = with_go;
    close_slot = 3'(e % SLOTS);
    close_nstubs = 5'(nstubs[e]);
    @(negedge clk);
    close_valid = 1'b0;
    event_go = 1'b0;
  endtask

  // The go of an event comes with the deal of stub MATCH_ENGINES - 1, or with the close of a
  // shorter event, as the stub dealer sends it.
  task automatic feed_events();
    int last_stub;
    logic go_sent;
    for (int e = 0; e < EVENTS; e++) begin
      // keep slots apart, as the block's slot count does
      while (e - freed_events > SLOTS - 3) begin
        @(negedge clk);
      end
      last_stub = nstubs[e] - 1;
      go_sent = 1'b0;
      if (has_stub[e][0]) begin
        repeat (pick(0, 3) == 0 ? pick(1, 12) : 0) @(negedge clk);
        go_sent = (last_stub == ENGINE) || (ENGINE == MATCH_ENGINES - 1);
        push_stub(e, 0, last_stub == ENGINE, go_sent);
      end
      if (!go_sent && nstubs[e] >= MATCH_ENGINES) begin
        repeat (pick(0, MATCH_ENGINES - 1 - ENGINE)) @(negedge clk);
        pulse_close(e, 1'b0, 1'b1);
        go_sent = 1'b1;
      end
      if (has_stub[e][1]) begin
        repeat (pick(0, 3) == 0 ? pick(1, 12) : 0) @(negedge clk);
        push_stub(e, 1, last_stub == ENGINE + MATCH_ENGINES, 1'b0);
      end
      if (!(last_stub == ENGINE || last_stub == ENGINE + MATCH_ENGINES)) begin
        repeat (pick(0, 3)) @(negedge clk);
        pulse_close(e, 1'b1, !go_sent);
      end
    end
  endtask

  // arbiter stand-in

  task automatic settle();
    repeat (3) @(negedge clk);
  endtask

  task automatic check_proposal(input int e, input int j, input logic found, input candidate_t want, input logic refill_flag);
    logic [63:0] word;
    if (prop_valid[j] != found) begin
      $error("event %0d stub %0d: prop_valid %0b, expected %0b", e, j, prop_valid[j], found);
      errors++;
      return;
    end
    if (prop_refill[j] != refill_flag) begin
      $error("event %0d stub %0d: prop_refill %0b, expected %0b", e, j, prop_refill[j], refill_flag);
      errors++;
    end
    if (!found) begin
      return;
    end
    word = track_word[e][want.track];
    if (prop_score[j] != want.score || prop_track[j] != want.track || prop_fields[j] != word[38:0]) begin
      $error("event %0d stub %0d: proposal track %0d score %0d, expected track %0d score %0d", e, j, prop_track[j], prop_score[j], want.track, want.score);
      errors++;
    end
    walk_checks++;
  endtask

  // claim the list one entry at a time on top of the base claims
  task automatic walk_list(input int e, input int j, input logic [MAX_TRACKS-1:0] base, input candidate_t list [$]);
    logic [MAX_TRACKS-1:0] mask;
    mask = base;
    for (int k = 0; k <= list.size(); k++) begin
      claims = mask;
      settle();
      if (k < list.size()) begin
        check_proposal(e, j, 1'b1, list[k], 1'b0);
        mask[list[k].track] = 1'b1;
      end else begin
        check_proposal(e, j, 1'b0, '0, list.size() == LIST_LENGTH);
      end
    end
  endtask

  task automatic arbitrate(input int e);
    candidate_t list [$];
    candidate_t refilled [$];
    logic [MAX_TRACKS-1:0] mask;
    logic [1:0] refill_mask;

    arb_set = LIST_SET_BITS'(e % LIST_SETS);
    for (int j = 0; j < 2; j++) begin
      if (has_stub[e][j]) begin
        expected_list(e, j, '0, list);
      end else begin
        list = {};
      end
      walk_list(e, j, '0, list);
    end

    // refill full lists with their entries and some other tracks claimed
    mask = '0;
    refill_mask = '0;
    for (int j = 0; j < 2; j++) begin
      if (has_stub[e][j]) begin
        expected_list(e, j, '0, list);
        if (list.size() == LIST_LENGTH && pick(0, 3) != 0) begin
          refill_mask[j] = 1'b1;
          for (int k = 0; k < LIST_LENGTH; k++) begin
            mask[list[k].track] = 1'b1;
          end
        end
      end
    end
    for (int t = 0; t < track_count[e]; t++) begin
      if (pick(0, 5) == 0) begin
        mask[t] = 1'b1;
      end
    end
    if (refill_mask != 2'b00) begin
      claims = mask;
      settle();
      for (int j = 0; j < 2; j++) begin
        if (refill_mask[j]) begin
          expected_fetches(e, j);
        end
      end
      refill_start = refill_mask;
      @(negedge clk);
      refill_start = '0;
      while (!refill_done) begin
        @(negedge clk);
      end
      settle();
      for (int j = 0; j < 2; j++) begin
        if (refill_mask[j]) begin
          expected_list(e, j, mask, refilled);
          walk_list(e, j, mask, refilled);
          refill_checks++;
        end
      end
    end

    claims = '0;
    set_free = 1'b1;
    @(negedge clk);
    set_free = 1'b0;
    freed_events++;
  endtask

  task automatic expected_fetches(input int e, input int j);
    expect_fetches(e, j, 1'b1);
  endtask

  task automatic run_arbiter();
    for (int e = 0; e < EVENTS; e++) begin
      while (done_events <= e) begin
        @(negedge clk);
      end
      arbitrate(e);
      if ((e + 1) % 50 == 0) begin
        $display("engine_tb: %0d events checked, %0d proposals, %0d refills", e + 1, walk_checks, refill_checks);
      end
    end
  endtask

  // check done against the last return
  always @(posedge clk) begin
    int delay;
    if (!reset && done) begin
      done_cycle[done_events] = cycle;
      if (has_stub[done_events][0] || has_stub[done_events][1]) begin
        if (last_return[done_events] >= 0) begin
          delay = int'(cycle - last_return[done_events]);
          if (delay < 5) begin
            $error("event %0d: done %0d cycles after its last return", done_events, delay);
            errors++;
          end
          done_delay_min = (delay < done_delay_min) ? delay : done_delay_min;
          done_delay_max = (delay > done_delay_max) ? delay : done_delay_max;
        end
      end
      done_events = done_events + 1;
    end
  end

  // table port

  task automatic load_table();
    for (int a = 0; a < 256; a++) begin
      tbl_enable = 1'b1;
      tbl_write = 1'b1;
      tbl_address = 8'(a);
      tbl_wdata = table_entry[a];
      @(negedge clk);
    end
    tbl_enable = 1'b0;
    tbl_write = 1'b0;
    @(negedge clk);
    for (int n = 0; n < 16; n++) begin
      int a;
      a = pick(0, 255);
      tbl_enable = 1'b1;
      tbl_address = 8'(a);
      @(negedge clk);
      tbl_enable = 1'b0;
      @(negedge clk);
      if (tbl_rdata !== table_entry[a]) begin
        $error("table entry %0d reads %h, expected %h", a, tbl_rdata, table_entry[a]);
        errors++;
      end
    end
  endtask

  // measure the first request on an idle engine

  longint first_push = -1;
  longint first_request = -1;

  always @(posedge clk) begin
    if (!reset && stub_push && first_push < 0) begin
      first_push = cycle;
    end
    if (!reset && req_valid && first_request < 0) begin
      first_request = cycle;
      first_request_delay = int'(first_request - first_push);
      $display("engine_tb: first request %0d cycles after the first push", first_request_delay);
    end
  end

  // main

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ $unsigned(seed * 7919 + 1);
    end
    if ($value$plusargs("grant=%d", grant_percent)) begin
      $display("engine_tb: grant probability %0d%%", grant_percent);
    end
    for (int e = 0; e < EVENTS; e++) begin
      last_return[e] = -1;
    end
    $display("engine_tb: engine %0d, %0d events", ENGINE, EVENTS);

    make_table();
    for (int e = 0; e < EVENTS; e++) begin
      make_event(e);
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    $display("engine_tb: table load");
    load_table();

    $display("engine_tb: events");
    fork
      feed_events();
      run_arbiter();
    join

    $display("engine_tb: %0d proposals and %0d refilled lists checked, done %0d to %0d cycles after the last return",
             walk_checks, refill_checks, done_delay_min, done_delay_max);
    if (expected_normal.size() != 0 || expected_refill.size() != 0) begin
      $error("%0d requests never sent", expected_normal.size() + expected_refill.size());
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(negedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
