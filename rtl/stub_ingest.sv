// Stub ingest

module stub_ingest
  import hirta_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic [WORD_BITS-1:0]                        stub_data,
  input  logic                                        stub_valid,
  input  logic                                        stub_last,
  output logic                                        stub_ready,

  input  logic                                        port_open,
  input  logic                                        port_final,
  output logic [EVENT_COUNT_BITS-1:0]                 events_done,
  output logic                                        event_open,
  output logic                                        overflow_error,
  output logic                                        format_error,

  input  logic [EVENT_COUNT_BITS-1:0]                 tracks_written,
  input  logic [SLOTS-1:0][BANKS-1:0][COUNT_BITS-1:0] slot_count,

  output logic [MATCH_ENGINES-1:0]                    stub_push,
  output logic [SLOT_BITS-1:0]                        stub_slot,
  output logic [STUB_INDEX_BITS-1:0]                  stub_index,
  output logic [STUB_FIELD_BITS-1:0]                  stub_fields,
  output logic [BANKS-1:0][COUNT_BITS-1:0]            stub_counts,
  input  logic [MATCH_ENGINES-1:0]                    stub_pop,

  output logic                                        close_valid,
  output logic [SLOT_BITS-1:0]                        close_slot,
  output logic [NSTUBS_BITS-1:0]                      close_nstubs,

  output logic                                        event_go,
  output logic [SLOT_BITS-1:0]                        event_go_slot
);

  localparam int CREDIT_BITS = $clog2(STUB_QUEUE_DEPTH + 1);

  logic                                  transfer;
  logic                                  word_valid;
  logic [WORD_BITS-1:0]                  word_data;
  logic                                  word_last;
  logic                                  word_present;
  logic                                  keep;
  logic                                  drop;
  logic                                  misplaced;
  logic [NSTUBS_BITS-1:0]                stub_count;
  logic [NSTUBS_BITS-1:0]                stub_count_kept;
  logic [NSTUBS_BITS-1:0]                stub_count_next;
  logic [MATCH_ENGINES-1:0]              engine_select;
  logic [MATCH_ENGINES-1:0]              engine_plus_one;
  logic [MATCH_ENGINES-1:0]              engine_plus_two;
  logic [SLOT_BITS-1:0]                  deal_slot;
  logic                                  deal_started;
  logic [MATCH_ENGINES-1:0]              deal_push;
  logic [MATCH_ENGINES-1:0][CREDIT_BITS-1:0] credits;
  logic [MATCH_ENGINES-1:0]              credit_one;
  logic                                  first_two;
  logic                                  first_three;
  logic                                  second_two;
  logic                                  room_here;
  logic                                  room_following;
  logic                                  room_first;
  logic [EVENT_COUNT_BITS-1:0]           events_written;
  logic                                  ready_idle;
  logic                                  ready_more;
  logic                                  ready_last;

  // port transfer and event count
  assign transfer = stub_valid && stub_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      events_done <= '0;
      event_open <= 1'b0;
    end else if (transfer) begin
      events_done <= events_done + EVENT_COUNT_BITS'(stub_last);
      event_open <= !stub_last;
    end
  end

  // input register, loaded every cycle
  always_ff @(posedge clk) begin
    word_data <= stub_data;
    word_last <= stub_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= transfer;
  end

  // classify the held word
  assign word_present = stub_present(word_data);
  assign keep = word_valid && word_present && stub_count < NSTUBS_BITS'(MAX_STUBS);
  assign drop = word_valid && word_present && stub_count == NSTUBS_BITS'(MAX_STUBS);
  assign misplaced = word_valid && !word_present && (deal_started || !word_last);

  // pick the engine, one-hot
  assign engine_plus_one = {engine_select[MATCH_ENGINES-2:0], engine_select[MATCH_ENGINES-1]};
  assign engine_plus_two = {engine_plus_one[MATCH_ENGINES-2:0], engine_plus_one[MATCH_ENGINES-1]};
  assign deal_push = keep ? engine_select : '0;

  assign stub_count_kept = stub_count + NSTUBS_BITS'(keep);

  always_comb begin
    if (word_valid && word_last)
      stub_count_next = '0;
    else
      stub_count_next = stub_count_kept;
  end

  // deal state
  always_ff @(posedge clk) begin
    if (reset) begin
      stub_count <= '0;
      engine_select <= MATCH_ENGINES'(1);
      deal_slot <= '0;
      deal_started <= 1'b0;
    end else begin
      stub_count <= stub_count_next;
      if (word_valid && word_last)
        engine_select <= MATCH_ENGINES'(1);
      else if (keep)
        engine_select <= engine_plus_one;
      if (word_valid) begin
        deal_started <= !word_last;
        deal_slot <= deal_slot + SLOT_BITS'(word_last);
      end
    end
  end

  // engine bus, driven from the input register
  // The bus leaves the input register through a few gates rather than a
  // second register, because the stub path counts fully against the
  // 36-cycle latency. The engines register it at their end.
  assign stub_push = deal_push;
  assign stub_slot = deal_slot;
  assign stub_index = stub_count[STUB_INDEX_BITS-1:0];
  assign stub_fields = word_data[STUB_FIELD_BITS-1:0];
  assign stub_counts = slot_count[deal_slot];

  assign close_valid = word_valid && word_last;
  assign close_slot = deal_slot;
  assign close_nstubs = stub_count_kept;

  // Start the engines together once every engine holds its first stub of
  // the event, or at the close of an event with fewer stubs than engines.
  assign event_go = (keep && stub_count == NSTUBS_BITS'(MATCH_ENGINES - 1)) || (word_valid && word_last && stub_count_kept < NSTUBS_BITS'(MATCH_ENGINES));
  assign event_go_slot = deal_slot;

  // error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      overflow_error <= drop;
      format_error <= misplaced;
    end
  end

  // engine credits
  always_ff @(posedge clk) begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      if (reset)
        credits[e] <= CREDIT_BITS'(STUB_QUEUE_DEPTH);
      else if (deal_push[e] && !stub_pop[e])
        credits[e] <= credits[e] - 1'b1;
      else if (stub_pop[e] && !deal_push[e])
        credits[e] <= credits[e] + 1'b1;
    end
  end

  // credit levels before this cycle's push
  // Pops are left out here and count from the next cycle, to keep the
  // engines' credit wires off the stub_ready path.
  always_comb begin
    for (int e = 0; e < MATCH_ENGINES; e++)
      credit_one[e] = credits[e] != '0;
  end

  assign first_two = credits[0] >= CREDIT_BITS'(2);
  assign first_three = credits[0] >= CREDIT_BITS'(3);
  assign second_two = credits[1] >= CREDIT_BITS'(2);

  // room for the next two words
  // room_here and room_following cover the word at the pins and the one
  // after it. room_first covers stub 0 of the next event when the word at
  // the pins is last, and that word may take an entry of engine 0 too.
  always_comb begin
    if (word_valid && word_last) begin
      room_here = (keep && engine_select[0]) ? first_two : credit_one[0];
      room_following = (keep && engine_select[1]) ? second_two : credit_one[1];
      room_first = (keep && engine_select[0]) ? first_three : first_two;
    end else if (keep) begin
      room_here = |(credit_one & engine_plus_one);
      room_following = |(credit_one & engine_plus_two);
      room_first = (engine_plus_one[0] || engine_select[0]) ? first_two : credit_one[0];
    end else begin
      room_here = |(credit_one & engine_select);
      room_following = |(credit_one & engine_plus_one);
      room_first = engine_select[0] ? first_two : credit_one[0];
    end
  end

  // whole-event gating
  assign events_written = tracks_written - events_done;

  // ready for each case of this cycle's transfer
  assign ready_idle = port_open && events_written != '0 && room_here;
  assign ready_more = port_open && events_written != '0 && room_here && room_following;
  assign ready_last = port_open && !port_final && events_written != EVENT_COUNT_BITS'(1) && events_written != '0 && room_first;

  always_ff @(posedge clk) begin
    if (reset)
      stub_ready <= 1'b0;
    else if (!transfer)
      stub_ready <= ready_idle;
    else if (stub_last)
      stub_ready <= ready_last;
    else
      stub_ready <= ready_more;
  end

endmodule
