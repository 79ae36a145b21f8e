// Match arbiter

module match_arbiter
  import hirta_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             reset,

  // event close
  input  logic                                             close_valid,
  input  logic [SLOT_BITS-1:0]                             close_slot,
  input  logic [NSTUBS_BITS-1:0]                           close_nstubs,

  // engines, entry j * MATCH_ENGINES + e is local stub j of engine e and stub j * MATCH_ENGINES + e
  input  logic [MATCH_ENGINES-1:0]                         done,
  input  logic [2*MATCH_ENGINES-1:0]                       prop_valid,
  input  logic [2*MATCH_ENGINES-1:0][SCORE_BITS-1:0]       prop_score,
  input  logic [2*MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] prop_track,
  input  logic [2*MATCH_ENGINES-1:0][CAND_FIELD_BITS-1:0]  prop_fields,
  input  logic [2*MATCH_ENGINES-1:0]                       prop_refill,
  output logic [MAX_TRACKS-1:0]                            claims_north,
  output logic [MAX_TRACKS-1:0]                            claims_south,
  output logic [LIST_SET_BITS-1:0]                         arb_set,
  output logic [2*MATCH_ENGINES-1:0]                       refill_start,
  input  logic [MATCH_ENGINES-1:0]                         refill_done,
  output logic                                             set_free,

  // output queue
  output logic                                             cand_push,
  output logic [WORD_BITS-1:0]                             cand_word,
  output logic                                             cand_last,
  input  logic                                             cand_room,

  // event retire
  output logic                                             retire_valid,
  output logic [SLOT_BITS-1:0]                             retire_slot
);

  localparam int PROPOSALS = 2 * MATCH_ENGINES;
  localparam int STUBS = MAX_STUBS;
  localparam int EVENT_DEPTH = SLOTS;
  localparam int DONE_BITS = 4;
  localparam int SETTLE_BITS = 3;

  // Wait this many cycles after a change before the input register shows it. Claims pass the
  // claim register, the row copy, the engine copy and the proposal register, and the list set select
  // skips the row copy. A rebuilt list is one proposal register behind refill_done.
  localparam logic [SETTLE_BITS-1:0] SETTLE_CLAIMS = 3'd4;
  localparam logic [SETTLE_BITS-1:0] SETTLE_REFILL = 3'd1;

  typedef enum logic [1:0] {
    IDLE,
    EVALUATE,
    REFILL
  } state_t;

  typedef struct packed {
    logic [ROUND_BITS-1:0]               round;
    logic [TRACK_INDEX_BITS-1:0]         track;
    logic [SCORE_BITS-1:0]               score;
    logic [CAND_FIELD_BITS-1:0]          fields;
  } winner_t;

  // closed events, in event order

  logic [SLOT_BITS-1:0]          event_slot [EVENT_DEPTH];
  logic [NSTUBS_BITS-1:0]        event_nstubs [EVENT_DEPTH];
  logic [EVENT_COUNT_BITS-1:0]   closed_count;
  logic [EVENT_COUNT_BITS-1:0]   arb_event;
  logic [EVENT_COUNT_BITS-1:0]   emit_event;
  logic                          close_taken;
  logic [SLOT_BITS-1:0]          close_taken_slot;
  logic [NSTUBS_BITS-1:0]        close_taken_nstubs;

  // The close bus crosses the block, so it is registered before it fans out. Engines are done
  // at least two cycles after a close, so the delay never holds up a start.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_taken <= 1'b0;
    end else begin
      close_taken <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_taken_slot <= close_slot;
    close_taken_nstubs <= close_nstubs;
  end

  always_ff @(posedge clk) begin
    if (close_taken) begin
      event_slot[closed_count[2:0]] <= close_taken_slot;
      event_nstubs[closed_count[2:0]] <= close_taken_nstubs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_count <= '0;
    end else if (close_taken) begin
      closed_count <= closed_count + EVENT_COUNT_BITS'(1);
    end
  end

  // count done per engine

  logic [DONE_BITS-1:0]          done_count [MATCH_ENGINES];
  logic                          all_done;
  logic                          start;

  always_comb begin
    all_done = 1'b1;
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      if (done_count[e] == '0) begin
        all_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      if (reset) begin
        done_count[e] <= '0;
      end else begin
        done_count[e] <= done_count[e] + DONE_BITS'(done[e]) - DONE_BITS'(start);
      end
    end
  end

  // register the proposals

  logic [STUBS-1:0]                          proposal_valid;
  logic [STUBS-1:0][SCORE_BITS-1:0]          proposal_score;
  logic [STUBS-1:0][TRACK_INDEX_BITS-1:0]    proposal_track;
  logic [STUBS-1:0]                          proposal_refill;

  always_ff @(posedge clk) begin
    if (reset) begin
      proposal_valid <= '0;
      proposal_refill <= '0;
    end else begin
      proposal_valid <= prop_valid[STUBS-1:0];
      proposal_refill <= prop_refill[STUBS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    proposal_score <= prop_score[STUBS-1:0];
    proposal_track <= prop_track[STUBS-1:0];
  end

  // rounds

  state_t                        state;
  logic [ROUND_BITS-1:0]         round;
  logic [NSTUBS_BITS-1:0]        nstubs;
  logic [STUBS-1:0]              in_event;
  logic [STUBS-1:0]              matched;
  logic [MAX_TRACKS-1:0]         claims;
  logic [SETTLE_BITS-1:0]        settle;
  logic [SETTLE_BITS-1:0]        settle_base;
  logic [MATCH_ENGINES-1:0]      refill_wait;
  logic [MATCH_ENGINES-1:0]      refill_wait_next;

  logic [STUBS-1:0]              eligible;
  logic [STUBS-1:0]              wants_refill;
  logic [MATCH_ENGINES-1:0]      refill_engines;
  logic [STUBS-1:0]              beaten;
  logic [STUBS-1:0]              win;
  logic [MAX_TRACKS-1:0]         won_tracks;
  logic                          evaluate;
  logic                          ask_refill;
  logic                          resolve;
  logic                          finish;
  logic                          all_matched;
  logic                          last_round;

  logic [1:0]                    winner_busy;
  logic [1:0]                    winner_finished;
  logic [STUBS-1:0]              winner_matched [2];
  logic [STUBS-1:0]              winner_emitted [2];
  winner_t                       winner_entry [2][STUBS];

  always_comb begin
    for (int s = 0; s < STUBS; s++) begin
      in_event[s] = (32'(nstubs) > s);
    end
  end

  assign settle_base = (settle != '0) ? settle - SETTLE_BITS'(1) : '0;
  assign evaluate = (state == EVALUATE) && (settle == '0);

  assign eligible = proposal_valid & ~matched & in_event;
  assign wants_refill = proposal_refill & ~matched & in_event;

  // find the engines to refill
  always_comb begin
    refill_engines = '0;
    for (int s = 0; s < STUBS; s++) begin
      if (wants_refill[s]) begin
        refill_engines[s % MATCH_ENGINES] = 1'b1;
      end
    end
  end

  // Each pair is compared once. The lower index keeps a track on an equal score.
  always_comb begin
    beaten = '0;
    for (int i = 0; i < STUBS; i++) begin
      for (int j = i + 1; j < STUBS; j++) begin
        if (eligible[i] && eligible[j] && proposal_track[i] == proposal_track[j]) begin
          if (proposal_score[j] < proposal_score[i]) begin
            beaten[i] = 1'b1;
          end else begin
            beaten[j] = 1'b1;
          end
        end
      end
    end
    win = eligible & ~beaten;
  end

  // claim the won tracks
  always_comb begin
    won_tracks = '0;
    for (int s = 0; s < STUBS; s++) begin
      for (int t = 0; t < MAX_TRACKS; t++) begin
        if (win[s] && proposal_track[s] == TRACK_INDEX_BITS'(t)) begin
          won_tracks[t] = 1'b1;
        end
      end
    end
  end

  assign start = (state == IDLE) && (closed_count != arb_event) && all_done && !winner_busy[arb_event[0]];
  assign ask_refill = evaluate && (wants_refill != '0);
  assign resolve = evaluate && (wants_refill == '0) && (eligible != '0);

  // An event whose stubs are all matched ends in the cycle after its last resolve, while the
  // claims settle, so the resolve result does not reach the state register.
  assign all_matched = ((matched & in_event) == in_event);
  assign last_round = (round == ROUND_BITS'(ROUNDS - 1));
  assign finish = (state == EVALUATE)
                  && (all_matched || (evaluate && (wants_refill == '0) && (eligible == '0)) || (resolve && last_round));
  assign refill_wait_next = refill_wait & ~refill_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      round <= '0;
      matched <= '0;
      claims <= '0;
      settle <= '0;
      refill_wait <= '0;
      refill_start <= '0;
      set_free <= 1'b0;
      arb_event <= '0;
    end else begin
      refill_start <= '0;
      set_free <= 1'b0;
      settle <= settle_base;
      refill_wait <= refill_wait_next;
      case (state)
        IDLE: begin
          if (start) begin
            state <= EVALUATE;
            round <= '0;
          end
        end
        EVALUATE: begin
          if (ask_refill) begin
            state <= REFILL;
            refill_start <= PROPOSALS'(wants_refill);
            refill_wait <= refill_engines;
          end else if (finish) begin
            state <= IDLE;
            matched <= '0;
            claims <= '0;
            set_free <= 1'b1;
            arb_event <= arb_event + EVENT_COUNT_BITS'(1);
            settle <= SETTLE_CLAIMS;
          end else if (resolve) begin
            round <= round + ROUND_BITS'(1);
            matched <= matched | win;
            claims <= claims | won_tracks;
            settle <= SETTLE_CLAIMS;
          end
        end
        REFILL: begin
          if (refill_wait_next == '0) begin
            state <= EVALUATE;
            if (settle_base < SETTLE_REFILL) begin
              settle <= SETTLE_REFILL;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      nstubs <= event_nstubs[arb_event[2:0]];
    end
  end

  // number the list sets in event order
  always_ff @(posedge clk) begin
    if (reset) begin
      arb_set <= '0;
    end else if (finish && !ask_refill) begin
      arb_set <= next_list_set(arb_set);
    end
  end

  // copy the claims for each engine row
  always_ff @(posedge clk) begin
    claims_north <= claims;
    claims_south <= claims;
  end

  // winner store, two sets

  logic                          emit_set;
  logic [STUBS-1:0]              pending;
  logic [STUBS-1:0]              round_pending [ROUNDS];
  logic [STUBS-1:0]              pick_mask;
  logic [STUBS-1:0]              pick;
  logic [STUB_INDEX_BITS-1:0]    pick_index;
  logic                          more;
  logic                          out_valid;
  logic                          out_free;
  logic                          out_last;
  logic [SLOT_BITS-1:0]          out_slot;
  logic                          emit_match;
  logic                          emit_empty;
  logic                          emit_last;
  winner_t                       picked;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STUBS; s++) begin
      if (resolve && win[s]) begin
        winner_entry[arb_event[0]][s].round <= round;
        winner_entry[arb_event[0]][s].track <= proposal_track[s];
        winner_entry[arb_event[0]][s].score <= proposal_score[s];
        winner_entry[arb_event[0]][s].fields <= prop_fields[s];
      end
    end
  end

  // pick the next word in (round, stub) order
  assign emit_set = emit_event[0];
  assign pending = winner_matched[emit_set] & ~winner_emitted[emit_set];

  always_comb begin
    for (int r = 0; r < ROUNDS; r++) begin
      for (int s = 0; s < STUBS; s++) begin
        round_pending[r][s] = pending[s] && winner_entry[emit_set][s].round == ROUND_BITS'(r);
      end
    end
    pick_mask = round_pending[ROUNDS-1];
    for (int r = ROUNDS - 2; r >= 0; r--) begin
      if (round_pending[r] != '0) begin
        pick_mask = round_pending[r];
      end
    end
    pick = pick_mask & ~(pick_mask - STUBS'(1));
    pick_index = '0;
    for (int s = 0; s < STUBS; s++) begin
      if (pick[s]) begin
        pick_index = STUB_INDEX_BITS'(s);
      end
    end
    picked = winner_entry[emit_set][pick_index];
  end

  // A word leaves only when a later word of its event is known or the event is finished, so it can carry last.
  assign more = ((pending & (pending - STUBS'(1))) != '0);
  assign out_free = !out_valid || cand_push;
  assign emit_match = winner_busy[emit_set] && out_free && (pending != '0) && (more || winner_finished[emit_set]);
  assign emit_empty = winner_busy[emit_set] && out_free && winner_finished[emit_set] && (winner_matched[emit_set] == '0);
  assign emit_last = (emit_match && !more) || emit_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_busy <= '0;
      winner_finished <= '0;
      winner_matched[0] <= '0;
      winner_matched[1] <= '0;
      winner_emitted[0] <= '0;
      winner_emitted[1] <= '0;
      emit_event <= '0;
    end else begin
      if (start) begin
        winner_busy[arb_event[0]] <= 1'b1;
      end
      if (resolve) begin
        winner_matched[arb_event[0]] <= winner_matched[arb_event[0]] | win;
      end
      if (finish) begin
        winner_finished[arb_event[0]] <= 1'b1;
      end
      if (emit_match) begin
        winner_emitted[emit_set] <= winner_emitted[emit_set] | pick;
      end
      if (emit_last) begin
        winner_busy[emit_set] <= 1'b0;
        winner_finished[emit_set] <= 1'b0;
        winner_matched[emit_set] <= '0;
        winner_emitted[emit_set] <= '0;
        emit_event <= emit_event + EVENT_COUNT_BITS'(1);
      end
    end
  end

  // output register and retire

  assign cand_push = out_valid && cand_room;
  assign cand_last = out_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= emit_match || emit_empty;
      end
      retire_valid <= cand_push && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_match) begin
      cand_word <= candidate_word(picked.fields, picked.score, picked.round, picked.track, pick_index);
    end else if (emit_empty) begin
      cand_word <= '0;
    end
    if (emit_match || emit_empty) begin
      out_last <= emit_last;
      out_slot <= event_slot[emit_event[2:0]];
    end
    if (cand_push) begin
      retire_slot <= out_slot;
    end
  end

  // checks

  // at most one closed event per slot waits here
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !close_taken || (closed_count - emit_event) < EVENT_COUNT_BITS'(EVENT_DEPTH))
    else $error("arbiter: more than %0d closed events", EVENT_DEPTH);

  // Winner fields are read from the engines' proposal registers in the resolve cycle. The settle
  // delays keep those registers unchanged since the input register took them.
  for (genvar s = 0; s < STUBS; s++) begin : g_stable
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(resolve && win[s]) || (prop_valid[s] && prop_track[s] == proposal_track[s] && prop_score[s] == proposal_score[s]))
      else $error("arbiter: proposal of stub %0d changed before it was resolved", s);
  end

  // the engines answer only the refills they were asked for
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (refill_done & ~refill_wait) == '0)
    else $error("arbiter: refill done from an engine that was not asked");

endmodule
