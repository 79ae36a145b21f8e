// Crossbar unit testbench

module xbar_tb;
  import hirta_pkg::*;

  localparam int ROWS_PER_SLOT = 16;
  localparam int READ_SLOTS = SLOTS - 1;
  localparam int TRAFFIC_CYCLES = 40000;
  localparam int RESET_CYCLE = 15000;
  localparam longint RETURN_DELAY = 3;
  localparam longint WAIT_BOUND = longint'(MATCH_ENGINES) - 1;
  localparam int WINDOW = 256;
  localparam int DRAIN_LIMIT = 400;
  localparam int CREDIT_LOAD_CYCLES = 32;
  localparam int ROTATION_CYCLES = 64;
  localparam int BACK_TO_BACK_CYCLES = 16;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // engine side
  logic [MATCH_ENGINES-1:0]                       req_valid = '0;
  logic [MATCH_ENGINES-1:0][BANK_BITS-1:0]        req_bank;
  logic [MATCH_ENGINES-1:0][SLOT_BITS-1:0]        req_slot;
  logic [MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] req_index;
  logic [MATCH_ENGINES-1:0]                       req_credit;
  logic [MATCH_ENGINES-1:0]                       ret_valid;
  logic [MATCH_ENGINES-1:0][WORD_BITS-1:0]        ret_data;

  // crossbar to banks
  logic [BANKS-1:0]                               rd_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]                rd_slot;
  logic [BANKS-1:0][TRACK_INDEX_BITS-1:0]         rd_index;
  logic [BANKS-1:0]                               grant_valid;
  logic [BANKS-1:0][ENGINE_BITS-1:0]              grant_engine;
  logic [BANKS-1:0][WORD_BITS-1:0]                rd_data;

  // bank writes and slot state, as track ingest would drive them
  logic [BANKS-1:0]                               write_enable = '0;
  logic [BANKS-1:0][ROW_BITS-1:0]                 write_address;
  logic [BANKS-1:0][WORD_BITS-1:0]                write_data;
  logic [BANKS-1:0][SLOTS-1:0][ROW_BITS-1:0]      base_table;
  logic [SLOTS-1:0]                               slot_written;

  always #0.5 clk = ~clk;

  xbar_request u_request (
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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    track_bank #(.BANK(b)) u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .rd_valid(rd_valid[b]),
      .rd_slot(rd_slot[b]),
      .rd_index(rd_index[b]),
      .rd_data(rd_data[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b]),
      .base_table(base_table[b]),
      .slot_written(slot_written)
    );
  end

  xbar_return u_return (
    .clk(clk),
    .reset(reset),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .rd_data(rd_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  // expected bank row
  logic [51:0] salt;

  function automatic logic [WORD_BITS-1:0] row_word(int bank, int slot, int index);
    logic [WORD_BITS-1:0] word;
    word = {TRACK_INDEX_BITS'(index), 3'(bank), 3'(slot), salt};
    word[51:0] = word[51:0] ^ (52'(bank * 7919 + slot * 104729 + index * 1299709) << 3);
    return word;
  endfunction

  // request record
  typedef struct {
    longint issue_cycle;
    logic [WORD_BITS-1:0] data;
  } pending_t;

  pending_t expected [MATCH_ENGINES][$];
  int       credits [MATCH_ENGINES];
  longint   last_grant [MATCH_ENGINES];
  longint   cycle = 0;
  int       errors = 0;
  int       issued = 0;
  int       returned = 0;
  int       discarded = 0;
  int       worst_wait = 0;
  int       traffic_mode = 0;
  int       hot_bank = 0;
  bit       traffic_on = 1'b0;
  bit       bad_slot = 1'b0;
  bit       directed_on = 1'b0;
  int       directed_errors = 0;

  // Stop early only in the random phase, because a directed test is short and must reach its comparison.
  task automatic fail(string message);
    errors++;
    directed_errors += int'(directed_on);
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    if (errors > 20 && !directed_on) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // directed tests
  typedef enum int {
    RETURN_ORDER,
    REPLAY_AHEAD,
    CREDIT_RETURN,
    ROTATION,
    BACK_TO_BACK,
    DIRECTED_TESTS
  } directed_t;

  function automatic string test_name(int test);
    case (test)
      RETURN_ORDER: return "return_order";
      REPLAY_AHEAD: return "replay_ahead";
      CREDIT_RETURN: return "credit_return";
      ROTATION: return "rotation";
      BACK_TO_BACK: return "back_to_back";
      default: return "random";
    endcase
  endfunction

  // last cycle in which a test loads a read
  function automatic int last_load(directed_t test);
    case (test)
      RETURN_ORDER: return 1;
      REPLAY_AHEAD: return 2;
      CREDIT_RETURN: return CREDIT_LOAD_CYCLES - 1;
      ROTATION: return ROTATION_CYCLES - 1;
      default: return BACK_TO_BACK_CYCLES - 1;
    endcase
  endfunction

  // A required read must find a credit. The others are loaded only when the engine holds one.
  function automatic bit planned_read(directed_t test, int engine, int step, int sent, output int bank,
                                      output int index, output bit required);
    bank = 0;
    index = sent % ROWS_PER_SLOT;
    required = 1'b1;
    case (test)
      RETURN_ORDER: begin
        bank = step;
        index = 0;
        return engine == 0 && step <= 1;
      end
      REPLAY_AHEAD: begin
        if (engine == 0 && step == 2) begin
          bank = 1;
          index = 0;
        end else if (engine == 1) begin
          index = 2;
        end else begin
          index = step;
        end
        return (engine == 0 && step <= 2) || (engine == 1 && step == 1);
      end
      CREDIT_RETURN: begin
        required = step < 4;
        if (step == 0) begin
          index = engine;
          return 1'b1;
        end
        return engine == 0 && step < CREDIT_LOAD_CYCLES;
      end
      ROTATION: begin
        required = 1'b0;
        return step < ROTATION_CYCLES;
      end
      default: begin
        return engine == 0 && step < BACK_TO_BACK_CYCLES;
      end
    endcase
  endfunction

  directed_t directed_test = RETURN_ORDER;
  bit        trace = 1'b0;
  int        directed_step = 0;
  int        sent [MATCH_ENGINES];

  // engines: one request a cycle at most, one credit each
  always @(posedge clk) begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      int available;
      int percent;
      int bank;
      int slot;
      int index;
      bit issue;
      bit required;
      available = credits[e] + int'(req_credit[e]);
      if (directed_on) begin
        slot = 0;
        issue = planned_read(directed_test, e, directed_step, sent[e], bank, index, required) && !reset;
        if (issue && available == 0) begin
          if (required) begin
            directed_fail($sformatf("engine %0d has no credit for its read in cycle %0d", e, directed_step));
          end
          issue = 1'b0;
        end
        sent[e] = sent[e] + int'(issue);
      end else begin
        percent = (traffic_mode == 0) ? 60 : (traffic_mode == 3) ? 100 : 90;
        issue = traffic_on && !reset && available > 0 && ($urandom_range(99) < percent);
        case (traffic_mode)
          0: bank = $urandom_range(BANKS - 1);
          1: bank = hot_bank;
          2: bank = (hot_bank + $urandom_range(1)) % BANKS;
          default: bank = (e + hot_bank) % BANKS;
        endcase
        slot = bad_slot ? READ_SLOTS : $urandom_range(READ_SLOTS - 1);
        index = $urandom_range(ROWS_PER_SLOT - 1);
      end
      credits[e] = available - int'(issue);
      req_valid[e] <= issue;
      req_bank[e] <= BANK_BITS'(bank);
      req_slot[e] <= SLOT_BITS'(slot);
      req_index[e] <= TRACK_INDEX_BITS'(index);
    end
    if (directed_on) begin
      directed_step <= directed_step + 1;
    end
  end

  // record requests as the crossbar takes them
  always @(posedge clk) begin
    if (!reset) begin
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        if (req_valid[e]) begin
          pending_t entry;
          entry.issue_cycle = cycle;
          entry.data = row_word(int'(req_bank[e]), int'(req_slot[e]), int'(req_index[e]));
          expected[e].push_back(entry);
          issued++;
        end
      end
    end
  end

  // check returns: order, data and time waited at the queue head
  always @(posedge clk) begin
    if (!reset) begin
      if ($isunknown({ret_valid, req_credit, rd_valid, grant_valid})) begin
        fail("unknown control output");
      end
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        if (ret_valid[e]) begin
          if (expected[e].size() == 0) begin
            fail($sformatf("engine %0d: return with no request outstanding", e));
          end else begin
            pending_t entry;
            longint grant_cycle;
            longint head_cycle;
            entry = expected[e].pop_front();
            returned++;
            if (ret_data[e] !== entry.data) begin
              fail($sformatf("engine %0d: data %h, expected %h", e, ret_data[e], entry.data));
            end
            grant_cycle = cycle - RETURN_DELAY;
            head_cycle = entry.issue_cycle + 1;
            if (last_grant[e] + 1 > head_cycle) begin
              head_cycle = last_grant[e] + 1;
            end
            if (grant_cycle < head_cycle) begin
              fail($sformatf("engine %0d: granted in cycle %0d before reaching the head in %0d", e, grant_cycle,
                             head_cycle));
            end else if (grant_cycle - head_cycle > WAIT_BOUND) begin
              fail($sformatf("engine %0d: waited %0d cycles at the head", e, grant_cycle - head_cycle));
            end
            if (int'(grant_cycle - head_cycle) > worst_wait) begin
              worst_wait = int'(grant_cycle - head_cycle);
            end
            last_grant[e] = grant_cycle;
          end
        end
      end
    end
  end

  // Fill the readable slots first, then keep writing the slot that is never read, so reads run beside writes.
  int fill_count = 0;

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      int slot;
      int index;
      if (fill_count < READ_SLOTS * ROWS_PER_SLOT) begin
        slot = fill_count / ROWS_PER_SLOT;
        index = fill_count % ROWS_PER_SLOT;
        write_enable[b] <= 1'b1;
        write_data[b] <= row_word(b, slot, index);
      end else begin
        slot = READ_SLOTS;
        index = $urandom_range(ROWS_PER_SLOT - 1);
        write_enable[b] <= traffic_on && ($urandom_range(1) == 1);
        write_data[b] <= {$urandom, $urandom};
      end
      write_address[b] <= base_table[b][slot] + ROW_BITS'(index);
    end
    if (fill_count < READ_SLOTS * ROWS_PER_SLOT) begin
      fill_count <= fill_count + 1;
    end
  end

  // directed test record, by cycle from the first read
  typedef struct {
    int cycle;
    int bank;
    int engine;
  } grant_t;

  // a pulse on an engine port, and for returns the bank and index of the row when bank is not negative
  typedef struct {
    int cycle;
    int engine;
    int bank;
    int index;
  } pulse_t;

  typedef enum int {RETURNS, CREDITS, REQUESTS} pulse_kind_t;

  int                   seen_grant [BANKS][WINDOW];
  bit                   seen_return [MATCH_ENGINES][WINDOW];
  logic [WORD_BITS-1:0] seen_data [MATCH_ENGINES][WINDOW];
  bit                   seen_credit [MATCH_ENGINES][WINDOW];
  bit                   seen_request [MATCH_ENGINES][WINDOW];

  longint directed_base;
  int     occupancy [MATCH_ENGINES];
  int     fullest_queue;
  int     entry_cycles [MATCH_ENGINES][$];
  int     head_grant [MATCH_ENGINES];
  int     directed_worst_wait;
  bit     request_before [MATCH_ENGINES];
  bit     read_before [BANKS];
  bit     credit_reported [MATCH_ENGINES];
  int     return_due [MATCH_ENGINES][$];

  grant_t expected_grants [$];
  pulse_t expected_returns [$];
  pulse_t expected_credits [$];
  pulse_t expected_requests [$];
  int     grant_last;
  int     return_last;
  int     credit_last;
  int     request_last;
  logic [MATCH_ENGINES-1:0] credit_engines;

  task automatic directed_fail(string message);
    errors++;
    directed_errors++;
    if (directed_errors <= 12) begin
      $display("ERROR in %s: %s", test_name(directed_test), message);
    end
  endtask

  function automatic string engine_text(int engine);
    return (engine < 0) ? "idle" : $sformatf("engine %0d", engine);
  endfunction

  // Sample in mid-cycle, where every register and the combinational bank strobe are settled. The grant tag seen
  // now belongs to the grant of the cycle before.
  always @(negedge clk) begin
    if (directed_on && !reset) begin
      int now;
      int granted [MATCH_ENGINES];
      if (directed_base < 0 && |req_valid) begin
        directed_base = cycle;
      end
      now = (directed_base < 0) ? -1 : int'(cycle - directed_base);

      // grants of the cycle before
      granted = '{default: 0};
      for (int b = 0; b < BANKS; b++) begin
        if (grant_valid[b] !== read_before[b]) begin
          directed_fail($sformatf("bank %0d: rd_valid %0b in cycle %0d but grant_valid %0b after it", b,
                                  read_before[b], now - 1, grant_valid[b]));
        end
        if (grant_valid[b]) begin
          int engine;
          int head;
          int waited;
          engine = int'(grant_engine[b]);
          granted[engine]++;
          if (now < 1) begin
            directed_fail($sformatf("bank %0d: grant to engine %0d before the first read", b, engine));
          end else if (now - 1 < WINDOW) begin
            seen_grant[b][now - 1] = engine;
          end
          return_due[engine].push_back(now - 1 + int'(RETURN_DELAY));
          if (entry_cycles[engine].size() == 0) begin
            directed_fail($sformatf("bank %0d: grant to engine %0d in cycle %0d with its queue empty", b, engine,
                                    now - 1));
          end else begin
            head = entry_cycles[engine].pop_front() + 1;
            if (head_grant[engine] + 1 > head) begin
              head = head_grant[engine] + 1;
            end
            waited = now - 1 - head;
            if (waited < 0) begin
              directed_fail($sformatf("engine %0d: granted in cycle %0d before its read reached the head", engine,
                                      now - 1));
            end else if (waited > int'(WAIT_BOUND)) begin
              directed_fail($sformatf("engine %0d: head waited %0d cycles, granted in cycle %0d", engine, waited,
                                      now - 1));
            end
            if (waited > directed_worst_wait) begin
              directed_worst_wait = waited;
            end
            head_grant[engine] = now - 1;
          end
        end
        read_before[b] = rd_valid[b];
      end

      // queue occupancy and credits
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        if (int'(req_credit[e]) != granted[e]) begin
          directed_fail($sformatf("engine %0d cycle %0d: req_credit %0b after %0d grants in the cycle before", e, now,
                                  req_credit[e], granted[e]));
        end
        occupancy[e] = occupancy[e] + int'(request_before[e]) - granted[e];
        if (occupancy[e] > QUEUE_DEPTH) begin
          directed_fail($sformatf("engine %0d: read entered a full queue in cycle %0d", e, now - 1));
        end
        if (occupancy[e] > fullest_queue) begin
          fullest_queue = occupancy[e];
        end
        if (credits[e] + int'(req_valid[e]) + occupancy[e] + int'(req_credit[e]) != QUEUE_DEPTH
            && !credit_reported[e]) begin
          credit_reported[e] = 1'b1;
          directed_fail($sformatf("engine %0d cycle %0d: %0d credits, %0b requested, %0d queued, %0b returning", e,
                                  now, credits[e], req_valid[e], occupancy[e], req_credit[e]));
        end
        if (req_valid[e]) begin
          entry_cycles[e].push_back(now);
        end

        // every grant returns a fixed number of cycles later
        if (return_due[e].size() != 0 && return_due[e][0] < now) begin
          directed_fail($sformatf("engine %0d: no return in cycle %0d", e, return_due[e].pop_front()));
        end
        if (ret_valid[e]) begin
          if (return_due[e].size() != 0 && return_due[e][0] == now) begin
            void'(return_due[e].pop_front());
          end else begin
            directed_fail($sformatf("engine %0d: return in cycle %0d without a grant %0d cycles before", e, now,
                                    int'(RETURN_DELAY)));
          end
        end
        request_before[e] = req_valid[e];
        if (now >= 0 && now < WINDOW) begin
          seen_return[e][now] = ret_valid[e];
          seen_data[e][now] = ret_data[e];
          seen_credit[e][now] = req_credit[e];
          seen_request[e][now] = req_valid[e];
        end
      end
    end
  end

  function automatic bit seen_pulse(pulse_kind_t kind, int engine, int cycle_number);
    case (kind)
      RETURNS: return seen_return[engine][cycle_number];
      CREDITS: return seen_credit[engine][cycle_number];
      default: return seen_request[engine][cycle_number];
    endcase
  endfunction

  // compare every bank, cycle by cycle, with the expected grants
  task automatic compare_grants();
    for (int k = 0; k <= grant_last; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        int engine = -1;
        foreach (expected_grants[i]) begin
          if (expected_grants[i].cycle == k && expected_grants[i].bank == b) begin
            engine = expected_grants[i].engine;
          end
        end
        if (seen_grant[b][k] != engine) begin
          directed_fail($sformatf("bank %0d cycle %0d: grant %s, expected %s", b, k, engine_text(seen_grant[b][k]),
                                  engine_text(engine)));
        end
      end
    end
  endtask

  // compare one engine port signal with its expected pulses
  task automatic compare_pulses(pulse_kind_t kind, string signal, int last, logic [MATCH_ENGINES-1:0] engines,
                                pulse_t pulses[$]);
    for (int k = 0; k <= last; k++) begin
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        bit high = 1'b0;
        int bank = -1;
        int index = 0;
        foreach (pulses[i]) begin
          if (pulses[i].cycle == k && pulses[i].engine == e) begin
            high = 1'b1;
            bank = pulses[i].bank;
            index = pulses[i].index;
          end
        end
        if (engines[e] && seen_pulse(kind, e, k) != high) begin
          directed_fail($sformatf("engine %0d cycle %0d: %s %0b, expected %0b", e, k, signal, seen_pulse(kind, e, k),
                                  high));
        end else if (kind == RETURNS && high && bank >= 0 && seen_data[e][k] !== row_word(bank, 0, index)) begin
          directed_fail($sformatf("engine %0d cycle %0d: returned %h, expected bank %0d index %0d", e, k,
                                  seen_data[e][k], bank, index));
        end
      end
    end
  endtask

  // print the crossbar ports cycle by cycle
  task automatic print_trace(int last);
    $display("  cycle  req_valid  bank grants            req_credit  ret_valid");
    for (int k = 0; k <= last; k++) begin
      string grants = "";
      logic [MATCH_ENGINES-1:0] requests;
      logic [MATCH_ENGINES-1:0] pulses;
      logic [MATCH_ENGINES-1:0] returns;
      for (int b = 0; b < BANKS; b++) begin
        if (seen_grant[b][k] >= 0) begin
          grants = {grants, $sformatf("b%0d>e%0d ", b, seen_grant[b][k])};
        end
      end
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        requests[e] = seen_request[e][k];
        pulses[e] = seen_credit[e][k];
        returns[e] = seen_return[e][k];
      end
      $display("  %5d  %s   %-22s %s    %s", k, $sformatf("%b", requests), grants, $sformatf("%b", pulses),
               $sformatf("%b", returns));
    end
  endtask

  function automatic pulse_t pulse(int cycle_number, int engine, int bank = -1, int index = 0);
    pulse_t entry;
    entry.cycle = cycle_number;
    entry.engine = engine;
    entry.bank = bank;
    entry.index = index;
    return entry;
  endfunction

  function automatic grant_t grant_at(int cycle_number, int bank, int engine);
    grant_t entry;
    entry.cycle = cycle_number;
    entry.bank = bank;
    entry.engine = engine;
    return entry;
  endfunction

  // expected cycles of each test, counted from the first cycle with a read in a request register
  task automatic set_expectations(directed_t test);
    expected_grants.delete();
    expected_returns.delete();
    expected_credits.delete();
    expected_requests.delete();
    grant_last = -1;
    return_last = -1;
    credit_last = -1;
    request_last = -1;
    credit_engines = '1;
    case (test)
      RETURN_ORDER: begin
        expected_grants = '{grant_at(1, 0, 0), grant_at(2, 1, 0)};
        expected_returns = '{pulse(4, 0, 0, 0), pulse(5, 0, 1, 0)};
        grant_last = 12;
        return_last = 12;
      end
      REPLAY_AHEAD: begin
        expected_grants = '{grant_at(1, 0, 0), grant_at(2, 0, 1), grant_at(3, 0, 0), grant_at(4, 1, 0)};
        expected_returns = '{pulse(4, 0, 0, 0), pulse(5, 1, 0, 2), pulse(6, 0, 0, 1), pulse(7, 0, 1, 0)};
        grant_last = 12;
        return_last = 14;
      end
      CREDIT_RETURN: begin
        for (int k = 1; k <= MATCH_ENGINES; k++) begin
          expected_grants.push_back(grant_at(k, 0, k - 1));
        end
        expected_grants.push_back(grant_at(MATCH_ENGINES + 1, 0, 0));
        expected_credits = '{pulse(2, 0), pulse(MATCH_ENGINES + 2, 0)};
        grant_last = MATCH_ENGINES + 1;
        credit_last = MATCH_ENGINES + 2;
        credit_engines = 1;
      end
      ROTATION: begin
        for (int k = 1; k <= ROTATION_CYCLES; k++) begin
          expected_grants.push_back(grant_at(k, 0, (k - 1) % MATCH_ENGINES));
        end
        grant_last = ROTATION_CYCLES;
      end
      default: begin
        for (int k = 0; k < BACK_TO_BACK_CYCLES; k++) begin
          expected_requests.push_back(pulse(k, 0));
          expected_grants.push_back(grant_at(k + 1, 0, 0));
          expected_credits.push_back(pulse(k + 2, 0));
          expected_returns.push_back(pulse(k + 1 + int'(RETURN_DELAY), 0, 0, k));
        end
        grant_last = BACK_TO_BACK_CYCLES + 4;
        return_last = BACK_TO_BACK_CYCLES + 6;
        credit_last = BACK_TO_BACK_CYCLES + 4;
        request_last = BACK_TO_BACK_CYCLES + 4;
      end
    endcase
  endtask

  // start from an empty crossbar
  task automatic clear_engines();
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      expected[e].delete();
      credits[e] = QUEUE_DEPTH;
      last_grant[e] = -1;
    end
  endtask

  task automatic reset_crossbar();
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    clear_engines();
    reset = 1'b0;
  endtask

  task automatic run_directed(directed_t test);
    int waited;
    bit busy;
    $display("xbar_tb: %s", test_name(test));
    reset_crossbar();

    // clear the record
    for (int k = 0; k < WINDOW; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        seen_grant[b][k] = -1;
      end
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        seen_return[e][k] = 1'b0;
        seen_data[e][k] = '0;
        seen_credit[e][k] = 1'b0;
        seen_request[e][k] = 1'b0;
      end
    end
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      occupancy[e] = 0;
      entry_cycles[e].delete();
      head_grant[e] = -1;
      request_before[e] = 1'b0;
      credit_reported[e] = 1'b0;
      return_due[e].delete();
      sent[e] = 0;
    end
    read_before = '{default: 1'b0};
    directed_base = -1;
    directed_errors = 0;
    directed_worst_wait = 0;
    fullest_queue = 0;

    // run the reads, then wait for the crossbar to drain
    @(negedge clk);
    directed_test = test;
    directed_step = 0;
    directed_on = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = directed_step <= last_load(test);
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        busy = busy || expected[e].size() != 0 || credits[e] != QUEUE_DEPTH || entry_cycles[e].size() != 0
               || return_due[e].size() != 0;
      end
    end while (busy && waited < DRAIN_LIMIT);
    repeat (4) @(negedge clk);
    directed_on = 1'b0;
    if (busy) begin
      directed_fail($sformatf("crossbar not empty %0d cycles after the start", DRAIN_LIMIT));
    end
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      if (entry_cycles[e].size() != 0) begin
        directed_fail($sformatf("engine %0d: %0d reads never granted", e, entry_cycles[e].size()));
      end
    end

    // compare with the expected cycles
    set_expectations(test);
    compare_grants();
    compare_pulses(RETURNS, "ret_valid", return_last, '1, expected_returns);
    compare_pulses(CREDITS, "req_credit", credit_last, credit_engines, expected_credits);
    compare_pulses(REQUESTS, "req_valid", request_last, '1, expected_requests);

    if (directed_errors == 0) begin
      $display("xbar_tb: %s passed, first read in cycle %0d, worst head wait %0d, fullest queue %0d", test_name(test),
               directed_base, directed_worst_wait, fullest_queue);
    end else begin
      $display("xbar_tb: %s failed with %0d errors, first read in cycle %0d", test_name(test), directed_errors,
               directed_base);
    end
    if (directed_errors != 0 || trace) begin
      print_trace(grant_last > return_last ? grant_last + 1 : return_last);
    end
  endtask

  initial begin
    int seed;
    string selected;
    bit known;
    bit random_phase;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // +bad_slot reads the slot that is never marked written, which the bank's assertion must stop
    bad_slot = $test$plusargs("bad_slot");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    salt = 52'({$urandom, $urandom});
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    random_phase = selected == "all" || selected == "random";
    known = random_phase;
    for (int t = 0; t < DIRECTED_TESTS; t++) begin
      known = known || selected == test_name(t);
    end
    $display("xbar_tb: seed %0d, %0d engines, %0d banks, test %s", seed, MATCH_ENGINES, BANKS, selected);
    if (!known) begin
      $display("BENCH FAIL (unknown test %s)", selected);
      $finish;
    end

    slot_written = '0;
    clear_engines();

    // place each bank's slots at an offset so some wrap past row 127
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        base_table[b][s] = ROW_BITS'(b * 37 + s * ROWS_PER_SLOT);
      end
    end

    // wait for the fill, then mark the slots written
    wait (fill_count == READ_SLOTS * ROWS_PER_SLOT);
    repeat (2) @(posedge clk);
    slot_written = {1'b0, {READ_SLOTS{1'b1}}};
    $display("xbar_tb: wrote %0d rows per bank", fill_count);

    // directed tests, each from reset
    for (int t = 0; t < DIRECTED_TESTS; t++) begin
      if (selected == "all" || selected == test_name(t)) begin
        run_directed(directed_t'(t));
      end
    end

    if (random_phase) begin
      $display("xbar_tb: random traffic");
      reset_crossbar();
      discarded = issued - returned;
      traffic_on = 1'b1;

      // Run traffic in phases. Phase 3 of every four is free of bank conflicts with every engine issuing
      // each cycle, so after the backlog drains each engine must get one return a cycle.
      for (int phase = 0; phase * 500 < TRAFFIC_CYCLES; phase++) begin
        int window_start;
        traffic_mode = phase % 4;
        hot_bank = $urandom_range(BANKS - 1);
        repeat (100) @(posedge clk);
        window_start = returned;
        repeat (400) @(posedge clk);
        if (traffic_mode == 3 && returned - window_start != MATCH_ENGINES * 400) begin
          fail($sformatf("conflict-free phase gave %0d returns in 400 cycles, expected %0d", returned - window_start,
                         MATCH_ENGINES * 400));
        end
        if (phase % 20 == 19) begin
          $display("xbar_tb: cycle %0d, %0d requests, %0d returns, worst head wait %0d", cycle, issued, returned,
                   worst_wait);
        end
        if ((phase + 1) * 500 == RESET_CYCLE) begin
          $display("xbar_tb: reset with %0d requests in flight", issued - returned);
          reset_crossbar();
          discarded = issued - returned;
        end
      end

      // drain
      traffic_on = 1'b0;
      repeat (100) @(posedge clk);
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        if (expected[e].size() != 0) begin
          fail($sformatf("engine %0d: %0d requests never answered", e, expected[e].size()));
        end
        if (credits[e] != QUEUE_DEPTH) begin
          fail($sformatf("engine %0d: %0d credits after draining, expected %0d", e, credits[e], QUEUE_DEPTH));
        end
      end

      if (issued != returned + discarded) begin
        fail($sformatf("%0d requests, %0d returns, %0d discarded by the resets", issued, returned, discarded));
      end
      $display("xbar_tb: %0d requests, %0d returns, %0d discarded by the resets, worst head wait %0d (bound %0d)",
               issued, returned, discarded, worst_wait, WAIT_BOUND);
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
    #(TRAFFIC_CYCLES * 2 + 10000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
