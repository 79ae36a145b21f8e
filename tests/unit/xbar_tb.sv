// Crossbar unit testbench

module xbar_tb;
  import hirta_pkg::*;

  localparam int ROWS_PER_SLOT = 16;
  localparam int READ_SLOTS = SLOTS - 1;
  localparam int TRAFFIC_CYCLES = 40000;
  localparam int RESET_CYCLE = 15000;
  localparam longint RETURN_DELAY = 3;
  localparam longint WAIT_BOUND = longint'(MATCH_ENGINES) - 1;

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

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // engines: one request a cycle at most, one credit each
  always @(posedge clk) begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      int available;
      int percent;
      int bank;
      int slot;
      bit issue;
      percent = (traffic_mode == 0) ? 60 : (traffic_mode == 3) ? 100 : 90;
      available = credits[e] + int'(req_credit[e]);
      issue = traffic_on && !reset && available > 0 && ($urandom_range(99) < percent);
      case (traffic_mode)
        0: bank = $urandom_range(BANKS - 1);
        1: bank = hot_bank;
        2: bank = (hot_bank + $urandom_range(1)) % BANKS;
        default: bank = (e + hot_bank) % BANKS;
      endcase
      slot = bad_slot ? READ_SLOTS : $urandom_range(READ_SLOTS - 1);
      credits[e] = available - int'(issue);
      req_valid[e] <= issue;
      req_bank[e] <= BANK_BITS'(bank);
      req_slot[e] <= SLOT_BITS'(slot);
      req_index[e] <= TRACK_INDEX_BITS'($urandom_range(ROWS_PER_SLOT - 1));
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

  // start from an empty crossbar
  task automatic clear_engines();
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      expected[e].delete();
      credits[e] = QUEUE_DEPTH;
      last_grant[e] = -1;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // +bad_slot reads the slot that is never marked written, which the bank's assertion must stop
    bad_slot = $test$plusargs("bad_slot");
    void'($urandom(seed));
    salt = 52'({$urandom, $urandom});
    $display("xbar_tb: seed %0d, %0d engines, %0d banks", seed, MATCH_ENGINES, BANKS);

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

    @(negedge clk);
    reset = 1'b0;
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
        @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        clear_engines();
        discarded = issued - returned;
        reset = 1'b0;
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
      fail($sformatf("%0d requests, %0d returns, %0d discarded by the reset", issued, returned, discarded));
    end
    $display("xbar_tb: %0d requests, %0d returns, %0d discarded by the reset, worst head wait %0d cycles (bound %0d)",
             issued, returned, discarded, worst_wait, WAIT_BOUND);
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
