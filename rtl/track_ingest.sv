// Track ingest and bank write queues

module track_ingest
  import hirta_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  // track port
  input  logic [2*WORD_BITS-1:0]                      track_data,
  input  logic                                        track_valid,
  input  logic                                        track_last,
  output logic                                        track_ready,

  // run control
  input  logic                                        port_open,
  input  logic                                        port_final,
  output logic [EVENT_COUNT_BITS-1:0]                 events_done,
  output logic                                        event_open,
  output logic                                        overflow_error,
  output logic                                        format_error,

  // retire
  input  logic                                        retire_valid,
  input  logic [SLOT_BITS-1:0]                        retire_slot,

  // track banks
  output logic [BANKS-1:0]                            bank_write_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]              bank_write_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]             bank_write_data,
  output logic [BANKS-1:0][SLOTS-1:0][ROW_BITS-1:0]   base_table,
  output logic [SLOTS-1:0]                            slot_written,

  // stub ingest
  output logic [EVENT_COUNT_BITS-1:0]                 tracks_written,
  output logic [SLOTS-1:0][BANKS-1:0][COUNT_BITS-1:0] slot_count
);

  localparam int POINTER_BITS = ROW_BITS + 1;
  localparam int LEVEL_BITS = $clog2(WRITE_QUEUE_DEPTH + 3);

  // beat register
  logic [2*WORD_BITS-1:0] beat_data;
  logic                   beat_valid;
  logic                   beat_last;

  // port event counters
  logic [EVENT_COUNT_BITS-1:0] events_retired;

  // retire register
  logic                        retire_taken;
  logic [SLOT_BITS-1:0]        retired_slot;

  // stage after the beat register
  logic                        event_started;
  logic [COUNT_BITS-1:0]       track_count;
  logic [SLOT_BITS-1:0]        ingest_slot;

  // ring pointers; the extra bit tells a full ring from an empty one
  logic [BANKS-1:0][POINTER_BITS-1:0] ring_head;
  logic [BANKS-1:0][POINTER_BITS-1:0] ring_tail;

  // event end, delayed until the write queues have drained it
  logic [WRITE_QUEUE_DEPTH-1:0] end_delay;

  logic transfer;
  assign transfer = track_valid && track_ready;

  // beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= transfer;
      beat_last <= transfer && track_last;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_data <= track_data;
    end
  end

  // Register the retire first, because it comes from the far side of the block.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_taken <= 1'b0;
    end else begin
      retire_taken <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retired_slot <= retire_slot;
  end

  // count events at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      events_done <= '0;
      event_open <= 1'b0;
      events_retired <= '0;
    end else begin
      if (transfer) begin
        events_done <= events_done + EVENT_COUNT_BITS'(track_last);
        event_open <= !track_last;
      end
      if (retire_taken) begin
        events_retired <= events_retired + 1'b1;
      end
    end
  end

  // split the beat
  logic [WORD_BITS-1:0]        word0;
  logic [WORD_BITS-1:0]        word1;
  logic                        present0;
  logic                        present1;
  logic [BANK_BITS-1:0]        bank0;
  logic [BANK_BITS-1:0]        bank1;
  logic [TRACK_INDEX_BITS-1:0] index0;
  logic [TRACK_INDEX_BITS-1:0] index1;
  logic                        write0;
  logic                        write1;
  logic [ROW_BITS-1:0]         row0;
  logic [ROW_BITS-1:0]         row1;
  logic [COUNT_BITS-1:0]       count_sum;
  logic [BANKS-1:0]            hit0;
  logic [BANKS-1:0]            hit1;
  logic [BANKS-1:0][1:0]       added;

  always_comb begin
    word0 = beat_data[WORD_BITS-1:0];
    word1 = beat_data[2*WORD_BITS-1:WORD_BITS];
    present0 = track_present(word0);
    present1 = track_present(word1);
    bank0 = track_bank(word0);
    bank1 = track_bank(word1);

    // index present words and drop past MAX_TRACKS
    index0 = track_count;
    index1 = track_count + TRACK_INDEX_BITS'(present0);
    write0 = beat_valid && present0 && (index0 < TRACK_INDEX_BITS'(MAX_TRACKS));
    write1 = beat_valid && present1 && (index1 < TRACK_INDEX_BITS'(MAX_TRACKS));
    count_sum = track_count + COUNT_BITS'(present0) + COUNT_BITS'(present1);

    // rows in the target banks
    row0 = ring_head[bank0][ROW_BITS-1:0];
    row1 = ring_head[bank1][ROW_BITS-1:0] + ROW_BITS'(write0 && (bank0 == bank1));

    for (int b = 0; b < BANKS; b++) begin
      hit0[b] = write0 && (bank0 == BANK_BITS'(b));
      hit1[b] = write1 && (bank1 == BANK_BITS'(b));
      added[b] = 2'(hit0[b]) + 2'(hit1[b]);
    end
  end

  // track index and event slot
  always_ff @(posedge clk) begin
    if (reset) begin
      event_started <= 1'b0;
      track_count <= '0;
      ingest_slot <= '0;
    end else if (beat_valid) begin
      event_started <= !beat_last;
      if (beat_last) begin
        track_count <= '0;
        ingest_slot <= ingest_slot + 1'b1;
      end else if (count_sum > COUNT_BITS'(MAX_TRACKS)) begin
        track_count <= COUNT_BITS'(MAX_TRACKS);
      end else begin
        track_count <= count_sum;
      end
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      overflow_error <= beat_valid && ((present0 && !write0) || (present1 && !write1));
      format_error <= beat_valid && !present0 && !present1 && !(beat_last && !event_started);
    end
  end

  // advance ring heads at enqueue
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        ring_head[b] <= '0;
      end else begin
        ring_head[b] <= ring_head[b] + POINTER_BITS'(added[b]);
      end
    end
  end

  // free a retired event's rows
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        ring_tail[b] <= '0;
      end else if (retire_taken) begin
        ring_tail[b] <= ring_tail[b] + POINTER_BITS'(slot_count[retired_slot][b]);
      end
    end
  end

  // base and count per slot
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (beat_valid && !event_started) begin
        base_table[b][ingest_slot] <= ring_head[b][ROW_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_count[s][b] <= '0;
        end
      end else if (beat_valid && !event_started) begin
        slot_count[ingest_slot][b] <= COUNT_BITS'(added[b]);
      end else if (beat_valid) begin
        slot_count[ingest_slot][b] <= slot_count[ingest_slot][b] + COUNT_BITS'(added[b]);
      end
    end
  end

  // A write queue never stalls and drains one entry a cycle, so every row of an event is in its bank by the
  // WRITE_QUEUE_DEPTH-th edge after the event's last beat is queued.
  always_ff @(posedge clk) begin
    if (reset) begin
      end_delay <= '0;
    end else begin
      end_delay <= {end_delay[WRITE_QUEUE_DEPTH-2:0], beat_valid && beat_last};
    end
  end

  // mark events written, in event order
  always_ff @(posedge clk) begin
    if (reset) begin
      tracks_written <= '0;
      slot_written <= '0;
    end else begin
      if (retire_taken) begin
        slot_written[retired_slot] <= 1'b0;
      end
      if (end_delay[WRITE_QUEUE_DEPTH-1]) begin
        tracks_written <= tracks_written + 1'b1;
        slot_written[tracks_written[SLOT_BITS-1:0]] <= 1'b1;
      end
    end
  end

  // write queues
  logic [BANKS-1:0] room_if_idle;
  logic [BANKS-1:0] room_if_taken;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WRITE_QUEUE_DEPTH-1:0]                valid;
    logic [WRITE_QUEUE_DEPTH-1:0]                valid_after_write;
    logic [WRITE_QUEUE_DEPTH+1:0]                filled;
    logic [WRITE_QUEUE_DEPTH-1:0]                valid_next;
    logic [WRITE_QUEUE_DEPTH-1:0][ROW_BITS-1:0]  row;
    logic [WRITE_QUEUE_DEPTH-1:0][WORD_BITS-1:0] data;
    logic [ROW_BITS-1:0]                         first_row;
    logic [WORD_BITS-1:0]                        first_data;
    logic [ROW_BITS-1:0]                         second_row;
    logic [WORD_BITS-1:0]                        second_data;
    logic                                        write;
    logic                                        queue_enable;
    logic                                        queue_clk;
    logic [LEVEL_BITS-1:0]                       occupancy;
    logic [LEVEL_BITS-1:0]                       occupancy_next;
    logic [LEVEL_BITS-1:0]                       occupancy_later;
    logic [LEVEL_BITS-1:0]                       occupancy_later_taken;
    logic [POINTER_BITS-1:0]                     rows_used;
    logic [POINTER_BITS-1:0]                     rows_later;
    logic [POINTER_BITS-1:0]                     rows_later_taken;

    assign write = valid[0];

    // new entries, word 0 first
    always_comb begin
      first_row = hit0[b] ? row0 : row1;
      first_data = hit0[b] ? bank_row(index0, word0) : bank_row(index1, word1);
      second_row = row1;
      second_data = bank_row(index1, word1);
    end

    // shift out the written head, append behind the last entry
    always_comb begin
      valid_after_write = write ? (valid >> 1) : valid;
      filled = {valid_after_write, 2'b11};
      for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
        valid_next[i] = filled[i+2] || (added[b] != 2'd0 && filled[i+1]) || (added[b] == 2'd2 && filled[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= '0;
      end else begin
        valid <= valid_next;
      end
    end

    assign queue_enable = write || (added[b] != 2'd0);

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_enable),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
        if (valid_after_write[i]) begin
          row[i] <= write ? row[(i+1) % WRITE_QUEUE_DEPTH] : row[i];
          data[i] <= write ? data[(i+1) % WRITE_QUEUE_DEPTH] : data[i];
        end else if (filled[i+1]) begin
          row[i] <= first_row;
          data[i] <= first_data;
        end else begin
          row[i] <= second_row;
          data[i] <= second_data;
        end
      end
    end

    assign bank_write_enable[b] = valid[0];
    assign bank_write_address[b] = row[0];
    assign bank_write_data[b] = data[0];

    // Room for the next beat. It is queued two edges after the ready register is loaded, and a beat
    // taken this cycle is queued in between, so two steps of queue state are projected here, counting
    // two entries for the beat at the pins because its banks are not decoded yet. Both outcomes of the
    // pins are worked out from flops, so the pins only select. Retires in this cycle are left out, which
    // can only hold track_ready low for one extra cycle.
    always_comb begin
      occupancy = '0;
      for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
        occupancy = occupancy + LEVEL_BITS'(valid[i]);
      end
      occupancy_next = occupancy + LEVEL_BITS'(added[b]) - LEVEL_BITS'(write);
      occupancy_later = occupancy_next - LEVEL_BITS'(occupancy_next != '0);
      occupancy_later_taken = occupancy_later + LEVEL_BITS'(2);
      rows_used = ring_head[b] - ring_tail[b];
      rows_later = rows_used + POINTER_BITS'(added[b]);
      rows_later_taken = rows_later + POINTER_BITS'(2);
      room_if_idle[b] = occupancy_later <= LEVEL_BITS'(WRITE_QUEUE_DEPTH - 1)
                     && rows_later <= POINTER_BITS'(BANK_ROWS - 2);
      room_if_taken[b] = occupancy_later_taken <= LEVEL_BITS'(WRITE_QUEUE_DEPTH - 1)
                      && rows_later_taken <= POINTER_BITS'(BANK_ROWS - 2);
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0) occupancy_next <= LEVEL_BITS'(WRITE_QUEUE_DEPTH))
      else $error("write queue %0d overflow", b);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) rows_used + POINTER_BITS'(added[b]) <= POINTER_BITS'(BANK_ROWS))
      else $error("bank %0d ring overflow", b);
  end

  // ready for the next beat
  logic [EVENT_COUNT_BITS-1:0] events_live;
  logic                        slot_free_if_idle;
  logic                        slot_free_after_last;

  // A new event needs a free slot. After a last beat the next beat begins one, and so may a beat when no
  // event is open.
  always_comb begin
    events_live = events_done + EVENT_COUNT_BITS'(event_open) - events_retired;
    slot_free_if_idle = event_open || (events_live < EVENT_COUNT_BITS'(SLOTS));
    slot_free_after_last = (events_live + EVENT_COUNT_BITS'(!event_open)) < EVENT_COUNT_BITS'(SLOTS);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      track_ready <= 1'b0;
    end else if (!transfer) begin
      track_ready <= port_open && slot_free_if_idle && (&room_if_idle);
    end else if (track_last) begin
      track_ready <= port_open && !port_final && slot_free_after_last && (&room_if_taken);
    end else begin
      track_ready <= port_open && (&room_if_taken);
    end
  end

  // Rings free rows by slot count, so events must retire in the order they came in.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !retire_taken || (retired_slot == events_retired[SLOT_BITS-1:0]))
    else $error("retire of slot %0d out of order", retired_slot);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !retire_taken || slot_written[retired_slot])
    else $error("retire of slot %0d before its tracks are written", retired_slot);

endmodule
