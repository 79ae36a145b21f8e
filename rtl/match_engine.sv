// Match engine

module match_engine
  import hirta_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // stub queue
  input  logic                                   stub_push,
  input  logic [SLOT_BITS-1:0]                   stub_slot,
  input  logic [STUB_INDEX_BITS-1:0]             stub_index,
  input  logic [STUB_FIELD_BITS-1:0]             stub_fields,
  input  logic [BANKS-1:0][COUNT_BITS-1:0]       stub_counts,
  output logic                                   stub_pop,

  // event close and start
  input  logic                                   close_valid,
  input  logic [SLOT_BITS-1:0]                   close_slot,
  input  logic [NSTUBS_BITS-1:0]                 close_nstubs,
  input  logic                                   event_go,
  input  logic [SLOT_BITS-1:0]                   event_go_slot,

  // table loader port
  input  logic                                   tbl_enable,
  input  logic                                   tbl_write,
  input  logic [TABLE_ADDRESS_BITS-1:0]          tbl_address,
  input  logic [TABLE_BITS-1:0]                  tbl_wdata,
  output logic [TABLE_BITS-1:0]                  tbl_rdata,

  // crossbar requests and credits
  output logic                                   req_valid,
  output logic [BANK_BITS-1:0]                   req_bank,
  output logic [SLOT_BITS-1:0]                   req_slot,
  output logic [TRACK_INDEX_BITS-1:0]            req_index,
  input  logic                                   req_credit,

  // crossbar returns
  input  logic                                   ret_valid,
  input  logic [WORD_BITS-1:0]                   ret_data,

  // arbiter, local stub j is stub ENGINE + j * MATCH_ENGINES
  output logic                                   done,
  output logic [1:0]                             prop_valid,
  output logic [1:0][SCORE_BITS-1:0]             prop_score,
  output logic [1:0][TRACK_INDEX_BITS-1:0]       prop_track,
  output logic [1:0][CAND_FIELD_BITS-1:0]        prop_fields,
  output logic [1:0]                             prop_refill,
  input  logic [MAX_TRACKS-1:0]                  claims,
  input  logic [LIST_SET_BITS-1:0]               arb_set,
  input  logic [1:0]                             refill_start,
  output logic                                   refill_done,
  input  logic                                   set_free
);

  localparam int LIST_LENGTH = 4;
  localparam int TAG_DEPTH = 16;
  localparam int TAG_POINTER_BITS = 4;
  localparam int CLOSE_DEPTH = 8;
  localparam int CLOSE_POINTER_BITS = 3;
  localparam int WIDE_BITS = 14;
  localparam int ETA_WIDE_BITS = 13;
  localparam int KP_BITS = 7;

  // Every engine starts an event's fetches three cycles after its go, which is when the engine that
  // took the go's own stub has it propagated (table stage, table read, propagation register).
  localparam int GO_DELAY = 3;

  typedef struct packed {
    logic [SLOT_BITS-1:0]                slot;
    logic                                position;
    logic [EVENT_COUNT_BITS-1:0]         event_number;
    logic [LIST_SET_BITS-1:0]            set;
    logic [STUB_FIELD_BITS-1:0]          fields;
    logic [BANKS-1:0][COUNT_BITS-1:0]    counts;
  } stub_entry_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]                slot;
    logic                                position;
    logic [EVENT_COUNT_BITS-1:0]         event_number;
    logic [LIST_SET_BITS-1:0]            set;
    logic [BANKS-1:0][COUNT_BITS-1:0]    counts;
    logic [PHI_BITS-1:0]                 phi;
    logic [ETA_BITS-1:0]                 eta;
    logic                                charge;
    logic                                wheel_sign;
  } table_stage_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]                slot;
    logic                                position;
    logic [EVENT_COUNT_BITS-1:0]         event_number;
    logic [LIST_SET_BITS-1:0]            set;
    logic [BANKS-1:0][COUNT_BITS-1:0]    counts;
    logic signed [WIDE_BITS-1:0]         phi_low;
    logic signed [WIDE_BITS-1:0]         phi_high;
    logic signed [WIDE_BITS-1:0]         pred_phi;
    logic [4:0]                          phi_window;
    logic signed [ETA_WIDE_BITS-1:0]     pred_eta;
    logic [3:0]                          eta_window;
    logic signed [KP_BITS-1:0]           kp;
    logic [2:0]                          weights;
  } propagation_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]                slot;
    logic [BANK_BITS-1:0]                first_bank;
    logic [COUNT_BITS-1:0]               first_count;
    logic [BANK_BITS-1:0]                second_bank;
    logic [COUNT_BITS-1:0]               second_count;
  } fetch_plan_t;

  typedef struct packed {
    logic signed [WIDE_BITS-1:0]         pred_phi;
    logic [4:0]                          phi_window;
    logic signed [ETA_WIDE_BITS-1:0]     pred_eta;
    logic [3:0]                          eta_window;
    logic signed [KP_BITS-1:0]           kp;
    logic [2:0]                          weights;
  } score_context_t;

  typedef struct packed {
    logic [LIST_SET_BITS-1:0]            set;
    logic                                position;
    logic                                refill;
    logic                                last;
  } tag_t;

  typedef struct packed {
    logic [SCORE_BITS-1:0]               score;
    logic [TRACK_INDEX_BITS-1:0]         track;
    logic [CAND_FIELD_BITS-1:0]          fields;
  } list_entry_t;

  // look up the claim of a track
  function automatic logic claimed(input logic [MAX_TRACKS-1:0] vector, input logic [TRACK_INDEX_BITS-1:0] track);
    logic [(1 << TRACK_INDEX_BITS)-1:0] padded;
    padded = '0;
    padded[MAX_TRACKS-1:0] = vector;
    return padded[track];
  endfunction

  // register the table port

  logic                          table_access;
  logic                          table_access_write;
  logic [TABLE_ADDRESS_BITS-1:0] table_access_address;
  logic [TABLE_BITS-1:0]         table_access_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_access <= 1'b0;
    end else begin
      table_access <= tbl_enable;
    end
  end

  always_ff @(posedge clk) begin
    table_access_write <= tbl_write;
    table_access_address <= tbl_address;
    table_access_wdata <= tbl_wdata;
  end

  // event numbering and close queue

  logic [EVENT_COUNT_BITS-1:0]   close_count;
  logic [LIST_SET_BITS-1:0]      close_set;
  logic [1:0]                    close_expected [CLOSE_DEPTH];
  logic [CLOSE_POINTER_BITS-1:0] close_write_pointer;
  logic [CLOSE_POINTER_BITS-1:0] close_read_pointer;
  logic [CLOSE_POINTER_BITS:0]   close_pending;
  logic [1:0]                    new_expected;

  // count the local stubs of a closed event
  always_comb begin
    new_expected = 2'd0;
    if (32'(close_nstubs) > ENGINE) begin
      new_expected = new_expected + 2'd1;
    end
    if (32'(close_nstubs) > ENGINE + MATCH_ENGINES) begin
      new_expected = new_expected + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_expected[close_write_pointer] <= new_expected;
    end
  end

  // stub queue and table stage

  stub_entry_t                   queue [STUB_QUEUE_DEPTH];
  logic [1:0]                    queue_write_pointer;
  logic [1:0]                    queue_read_pointer;
  logic [2:0]                    queue_count;
  stub_entry_t                   incoming;
  logic                          queue_empty;
  logic                          bypass;
  logic                          queue_write;
  logic                          queue_read;

  logic                          t0_valid;
  stub_entry_t                   t0;
  logic                          t0_load;
  logic                          t0_advance;
  logic                          t1_valid;
  table_stage_t                  t1;
  logic                          t1_advance;
  logic                          p1_valid;
  propagation_t                  p1;
  propagation_t                  p1_next;
  logic                          p1_take;

  logic [TABLE_BITS-1:0]         table_read_data;
  logic                          table_enable;
  logic [TABLE_ADDRESS_BITS-1:0] table_address;

  assign incoming.slot = stub_slot;
  assign incoming.position = (32'(stub_index) >= MATCH_ENGINES);
  assign incoming.event_number = close_count;
  assign incoming.set = close_set;
  assign incoming.fields = stub_fields;
  assign incoming.counts = stub_counts;

  assign queue_empty = (queue_count == 3'd0);

  // Advance the table stages from register state only, so the macro's enable stays a few gates from flops.
  // A stub taken from P1 lets the next one in a cycle later, which the sequencer never notices.
  assign t1_advance = t1_valid && !p1_valid;
  assign t0_advance = t0_valid && !table_access && (!t1_valid || t1_advance);
  assign t0_load = !t0_valid || t0_advance;

  assign bypass = stub_push && queue_empty && t0_load;
  assign queue_write = stub_push && !bypass;
  assign queue_read = t0_load && !queue_empty;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[queue_write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_read) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_write) - 3'(queue_read);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      p1_valid <= 1'b0;
      stub_pop <= 1'b0;
    end else begin
      if (t0_load) begin
        t0_valid <= queue_read || bypass;
      end
      t1_valid <= t0_advance || (t1_valid && !t1_advance);
      p1_valid <= t1_advance || (p1_valid && !p1_take);
      stub_pop <= queue_read || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      t0 <= queue[queue_read_pointer];
    end else if (bypass) begin
      t0 <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (t0_advance) begin
      t1.slot <= t0.slot;
      t1.position <= t0.position;
      t1.event_number <= t0.event_number;
      t1.set <= t0.set;
      t1.counts <= t0.counts;
      t1.phi <= t0.fields[STUB_PHI_LSB +: PHI_BITS];
      t1.eta <= t0.fields[STUB_ETA_LSB +: ETA_BITS];
      t1.charge <= t0.fields[STUB_CHARGE_BIT];
      t1.wheel_sign <= t0.fields[STUB_WHEEL_SIGN_BIT];
    end
  end

  // The loader has the port to itself while the block is idle, so it simply takes priority.
  assign table_enable = table_access || t0_advance;
  assign table_address = table_access ? table_access_address : stub_table_address(t0.fields);

  table_ram u_table (
    .clk(clk),
    .scan_en(scan_en),
    .enable(table_enable),
    .write(table_access && table_access_write),
    .address(table_address),
    .write_data(table_access_wdata),
    .read_data(table_read_data)
  );

  assign tbl_rdata = table_read_data;

  // propagation

  logic signed [8:0]               phi_shift;
  logic signed [4:0]               eta_shift;
  logic signed [5:0]               curv_pred;
  logic signed [WIDE_BITS-1:0]     shift_wide;
  logic signed [WIDE_BITS-1:0]     window_wide;
  logic signed [WIDE_BITS-1:0]     pred_phi;
  logic signed [WIDE_BITS-1:0]     phi_low;
  logic signed [WIDE_BITS-1:0]     phi_high;
  logic signed [ETA_WIDE_BITS-1:0] stub_eta_wide;
  logic signed [ETA_WIDE_BITS-1:0] eta_offset;
  logic signed [KP_BITS-1:0]       curv_wide;

  always_comb begin
    phi_shift = entry_phi_shift(table_read_data);
    eta_shift = entry_eta_shift(table_read_data);
    curv_pred = entry_curv_pred(table_read_data);

    // predict phi and the window edges
    shift_wide = WIDE_BITS'(phi_shift);
    window_wide = WIDE_BITS'(entry_phi_window(table_read_data));
    pred_phi = $signed({2'b00, t1.phi}) + shift_wide;
    phi_low = pred_phi - window_wide;
    phi_high = pred_phi + window_wide;

    // mirror the eta shift on negative wheels
    stub_eta_wide = ETA_WIDE_BITS'($signed(t1.eta));
    eta_offset = ETA_WIDE_BITS'(eta_shift);
    if (t1.wheel_sign) begin
      eta_offset = -eta_offset;
    end

    // flip the curvature bin for negative charge
    curv_wide = KP_BITS'(curv_pred);
    if (t1.charge) begin
      curv_wide = -curv_wide;
    end

    p1_next.slot = t1.slot;
    p1_next.position = t1.position;
    p1_next.event_number = t1.event_number;
    p1_next.set = t1.set;
    p1_next.counts = t1.counts;
    p1_next.phi_low = phi_low;
    p1_next.phi_high = phi_high;
    p1_next.pred_phi = pred_phi;
    p1_next.phi_window = entry_phi_window(table_read_data);
    p1_next.pred_eta = stub_eta_wide + eta_offset;
    p1_next.eta_window = entry_eta_window(table_read_data);
    p1_next.kp = curv_wide;
    p1_next.weights = {entry_curv_weight(table_read_data), entry_eta_weight(table_read_data), entry_phi_weight(table_read_data)};
  end

  always_ff @(posedge clk) begin
    if (t1_advance) begin
      p1 <= p1_next;
    end
  end

  // fetch sequencer

  fetch_plan_t                   stub_plan [LIST_SETS][2];
  score_context_t                stub_context [LIST_SETS][2];
  fetch_plan_t                   p1_plan;
  score_context_t                p1_context;
  fetch_plan_t                   start_plan;
  logic [EVENT_COUNT_BITS-1:0]   freed_count;
  logic [LIST_SET_BITS-1:0]      freed_set;
  logic [LIST_SET_BITS-1:0]      arb_set_copy;
  logic [1:0]                    refill_waiting;
  logic [1:0]                    refill_running;
  logic [1:0]                    refill_finish;
  logic                          refill_pick;
  logic                          start_refill;
  logic                          start_normal;
  logic                          start;
  logic [LIST_SET_BITS-1:0]      start_set;
  logic                          start_position;
  logic                          start_empty;
  logic [EVENT_COUNT_BITS-1:0]   p1_distance;
  logic [GO_DELAY-2:0]           go_delay;
  logic [EVENT_COUNT_BITS-1:0]   released_count;
  logic                          p1_released;

  logic                          job_active;
  logic [LIST_SET_BITS-1:0]      job_set;
  logic                          job_position;
  logic                          job_refill;
  logic [SLOT_BITS-1:0]          job_slot;
  logic [BANK_BITS-1:0]          job_bank;
  logic [COUNT_BITS-1:0]         job_count;
  logic [TRACK_INDEX_BITS-1:0]   job_index;
  logic                          job_more;
  logic [BANK_BITS-1:0]          job_next_bank;
  logic [COUNT_BITS-1:0]         job_next_count;

  logic                          current_active;
  logic [LIST_SET_BITS-1:0]      current_set;
  logic                          current_position;
  logic                          current_refill;
  logic [SLOT_BITS-1:0]          current_slot;
  logic [BANK_BITS-1:0]          current_bank;
  logic [COUNT_BITS-1:0]         current_count;
  logic [TRACK_INDEX_BITS-1:0]   current_index;
  logic                          current_more;
  logic [BANK_BITS-1:0]          current_next_bank;
  logic [COUNT_BITS-1:0]         current_next_count;
  logic                          bank_end;
  logic                          send;
  logic                          send_last;
  logic [2:0]                    credits;

  logic                          low_negative;
  logic                          low_over;
  logic                          high_negative;
  logic                          high_over;
  logic [BANK_BITS-1:0]          bank_low;
  logic [BANK_BITS-1:0]          bank_high;

  // Window edges lie in -287..4381, so bit 12 of a positive edge means beyond 4095.
  assign low_negative = p1.phi_low[WIDE_BITS-1];
  assign low_over = !p1.phi_low[WIDE_BITS-1] && p1.phi_low[PHI_BITS];
  assign high_negative = p1.phi_high[WIDE_BITS-1];
  assign high_over = !p1.phi_high[WIDE_BITS-1] && p1.phi_high[PHI_BITS];
  assign bank_low = low_negative ? '0 : p1.phi_low[PHI_BITS-1 -: BANK_BITS];
  assign bank_high = high_over ? '1 : p1.phi_high[PHI_BITS-1 -: BANK_BITS];

  // pick the banks, the first by engine parity
  always_comb begin
    p1_plan.slot = p1.slot;
    p1_plan.first_bank = (ENGINE % 2 == 0) ? bank_low : bank_high;
    p1_plan.second_bank = (ENGINE % 2 == 0) ? bank_high : bank_low;
    p1_plan.first_count = p1.counts[p1_plan.first_bank];
    p1_plan.second_count = p1.counts[p1_plan.second_bank];
    if (bank_low == bank_high) begin
      p1_plan.second_count = '0;
    end
    if (high_negative || low_over) begin
      p1_plan.first_count = '0;
      p1_plan.second_count = '0;
    end
  end

  assign p1_context.pred_phi = p1.pred_phi;
  assign p1_context.phi_window = p1.phi_window;
  assign p1_context.pred_eta = p1.pred_eta;
  assign p1_context.eta_window = p1.eta_window;
  assign p1_context.kp = p1.kp;
  assign p1_context.weights = p1.weights;

  // A stub may start once the list set of LIST_SETS events back is free.
  assign p1_distance = p1.event_number - freed_count;

  // Engines start an event together, so that even and odd engines sharing two banks stay on
  // opposite banks. Starting at their own pace, they meet on a bank at each bank switch.
  always_ff @(posedge clk) begin
    if (reset) begin
      go_delay <= '0;
      released_count <= '0;
    end else begin
      go_delay <= {go_delay[GO_DELAY-3:0], event_go};
      if (go_delay[GO_DELAY-2]) begin
        released_count <= released_count + EVENT_COUNT_BITS'(1);
      end
    end
  end

  assign p1_released = (released_count != p1.event_number);

  // Refills go first, because the arbiter waits for them.
  assign refill_pick = !refill_waiting[0];
  assign start_refill = !job_active && (refill_waiting != 2'b00);
  assign start_normal = !job_active && (refill_waiting == 2'b00) && p1_valid && p1_released && (p1_distance < EVENT_COUNT_BITS'(LIST_SETS));
  assign start = start_refill || start_normal;
  assign p1_take = start_normal;

  always_comb begin
    if (start_refill) begin
      start_plan = stub_plan[arb_set_copy][refill_pick];
      start_set = arb_set_copy;
      start_position = refill_pick;
    end else begin
      start_plan = p1_plan;
      start_set = p1.set;
      start_position = p1.position;
    end
  end

  // select a new job or the running one
  always_comb begin
    if (start) begin
      current_active = (start_plan.first_count != '0) || (start_plan.second_count != '0);
      current_set = start_set;
      current_position = start_position;
      current_refill = start_refill;
      current_slot = start_plan.slot;
      current_index = '0;
      current_more = (start_plan.first_count != '0) && (start_plan.second_count != '0);
      current_next_bank = start_plan.second_bank;
      current_next_count = start_plan.second_count;
      if (start_plan.first_count != '0) begin
        current_bank = start_plan.first_bank;
        current_count = start_plan.first_count;
      end else begin
        current_bank = start_plan.second_bank;
        current_count = start_plan.second_count;
      end
    end else begin
      current_active = job_active;
      current_set = job_set;
      current_position = job_position;
      current_refill = job_refill;
      current_slot = job_slot;
      current_index = job_index;
      current_more = job_more;
      current_next_bank = job_next_bank;
      current_next_count = job_next_count;
      current_bank = job_bank;
      current_count = job_count;
    end
  end

  assign start_empty = start && !current_active;
  assign bank_end = (COUNT_BITS'(current_index) + COUNT_BITS'(1) == current_count);
  assign send = current_active && ((credits != 3'd0) || req_credit);
  assign send_last = send && bank_end && !current_more;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
    end else if (send) begin
      job_active <= !(bank_end && !current_more);
    end else begin
      job_active <= current_active;
    end
  end

  always_ff @(posedge clk) begin
    job_set <= current_set;
    job_position <= current_position;
    job_refill <= current_refill;
    job_slot <= current_slot;
    job_next_bank <= current_next_bank;
    job_next_count <= current_next_count;
    if (send && bank_end) begin
      job_bank <= current_next_bank;
      job_count <= current_next_count;
      job_index <= '0;
      job_more <= 1'b0;
    end else if (send) begin
      job_bank <= current_bank;
      job_count <= current_count;
      job_index <= current_index + TRACK_INDEX_BITS'(1);
      job_more <= current_more;
    end else begin
      job_bank <= current_bank;
      job_count <= current_count;
      job_index <= current_index;
      job_more <= current_more;
    end
  end

  // keep the propagation of every started stub for scoring and refills
  always_ff @(posedge clk) begin
    if (start_normal) begin
      stub_plan[p1.set][p1.position] <= p1_plan;
      stub_context[p1.set][p1.position] <= p1_context;
    end
  end

  // count credits and load the request register
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(QUEUE_DEPTH);
      req_valid <= 1'b0;
    end else begin
      credits <= credits + 3'(req_credit) - 3'(send);
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    req_bank <= current_bank;
    req_slot <= current_slot;
    req_index <= current_index;
  end

  // tags of outstanding requests

  tag_t                          tag_queue [TAG_DEPTH];
  logic [TAG_POINTER_BITS-1:0]   tag_write_pointer;
  logic [TAG_POINTER_BITS-1:0]   tag_read_pointer;
  logic                          tag_push;
  tag_t                          tag_held;

  // Tags enter the queue a cycle after their request, off the sequencer's path. The first return
  // comes five cycles after its request.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= send;
    end
  end

  always_ff @(posedge clk) begin
    tag_held.set <= current_set;
    tag_held.position <= current_position;
    tag_held.refill <= current_refill;
    tag_held.last <= send_last;
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_queue[tag_write_pointer] <= tag_held;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + TAG_POINTER_BITS'(1);
      end
      if (ret_valid) begin
        tag_read_pointer <= tag_read_pointer + TAG_POINTER_BITS'(1);
      end
    end
  end

  // scoring pipeline

  logic                          score_clk;
  logic                          score_enable;

  logic                          r_valid;
  logic [TRACK_INDEX_BITS-1:0]   r_track;
  logic [CAND_FIELD_BITS-1:0]    r_fields;
  tag_t                          r_tag;
  score_context_t                r_context;

  logic                          s1_valid;
  tag_t                          s1_tag;
  logic signed [WIDE_BITS-1:0]   s1_dphi;
  logic signed [WIDE_BITS-1:0]   s1_deta;
  logic signed [KP_BITS-1:0]     s1_dk;
  logic [4:0]                    s1_phi_window;
  logic [3:0]                    s1_eta_window;
  logic [2:0]                    s1_weights;
  logic [TRACK_INDEX_BITS-1:0]   s1_track;
  logic [CAND_FIELD_BITS-1:0]    s1_fields;

  logic                          s2_valid;
  tag_t                          s2_tag;
  logic                          s2_in_window;
  logic [SCORE_BITS-1:0]         s2_phi_term;
  logic [SCORE_BITS-1:0]         s2_eta_term;
  logic [SCORE_BITS-1:0]         s2_curv_term;
  logic [TRACK_INDEX_BITS-1:0]   s2_track;
  logic [CAND_FIELD_BITS-1:0]    s2_fields;

  logic                          s3_valid;
  tag_t                          s3_tag;
  logic                          s3_in_window;
  logic [SCORE_BITS-1:0]         s3_score;
  logic [TRACK_INDEX_BITS-1:0]   s3_track;
  logic [CAND_FIELD_BITS-1:0]    s3_fields;

  logic [WIDE_BITS-1:0]          phi_magnitude;
  logic [WIDE_BITS-1:0]          eta_magnitude;
  logic [KP_BITS-1:0]            dk_magnitude;
  logic [4:0]                    phi_low_bits;
  logic [3:0]                    eta_low_bits;
  logic [9:0]                    phi_square;
  logic [7:0]                    eta_square;

  assign score_enable = ret_valid || r_valid || s1_valid || s2_valid;

  clock_gate u_score_gate (
    .clk(clk),
    .enable(score_enable),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      r_valid <= ret_valid;
      s1_valid <= r_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // engine input register
  always_ff @(posedge score_clk) begin
    r_track <= row_index(ret_data);
    r_fields <= ret_data[CAND_FIELD_BITS-1:0];
    r_tag <= tag_queue[tag_read_pointer];
  end

  assign r_context = stub_context[r_tag.set][r_tag.position];

  // compute the residuals
  always_ff @(posedge score_clk) begin
    s1_tag <= r_tag;
    s1_dphi <= $signed({2'b00, r_fields[TRACK_PHI_LSB +: PHI_BITS]}) - $signed(r_context.pred_phi);
    s1_deta <= WIDE_BITS'($signed(r_fields[TRACK_TANL_LSB +: ETA_BITS])) - WIDE_BITS'($signed(r_context.pred_eta));
    s1_dk <= KP_BITS'($signed(r_fields[TRACK_CURVATURE_LSB + 9 +: 6])) - $signed(r_context.kp);
    s1_phi_window <= r_context.phi_window;
    s1_eta_window <= r_context.eta_window;
    s1_weights <= r_context.weights;
    s1_track <= r_track;
    s1_fields <= r_fields;
  end

  // take magnitudes and squares
  always_comb begin
    phi_magnitude = (s1_dphi < 0) ? WIDE_BITS'(-s1_dphi) : WIDE_BITS'(s1_dphi);
    eta_magnitude = (s1_deta < 0) ? WIDE_BITS'(-s1_deta) : WIDE_BITS'(s1_deta);
    dk_magnitude = (s1_dk < 0) ? KP_BITS'(-s1_dk) : KP_BITS'(s1_dk);
    phi_low_bits = phi_magnitude[4:0];
    eta_low_bits = eta_magnitude[3:0];
    phi_square = 10'(phi_low_bits) * 10'(phi_low_bits);
    eta_square = 8'(eta_low_bits) * 8'(eta_low_bits);
  end

  // Only in-window residuals are squared, and those fit in 5 and 4 bits.
  always_ff @(posedge score_clk) begin
    s2_tag <= s1_tag;
    s2_in_window <= (phi_magnitude <= WIDE_BITS'(s1_phi_window)) && (eta_magnitude <= WIDE_BITS'(s1_eta_window));
    s2_phi_term <= SCORE_BITS'(phi_square) << s1_weights[0];
    s2_eta_term <= SCORE_BITS'(eta_square) << s1_weights[1];
    s2_curv_term <= SCORE_BITS'(dk_magnitude) << s1_weights[2];
    s2_track <= s1_track;
    s2_fields <= s1_fields;
  end

  // add the weighted terms
  always_ff @(posedge score_clk) begin
    s3_tag <= s2_tag;
    s3_in_window <= s2_in_window;
    s3_score <= s2_phi_term + s2_eta_term + s2_curv_term;
    s3_track <= s2_track;
    s3_fields <= s2_fields;
  end

  // best-four lists

  logic [LIST_SETS-1:0][1:0]     list_clk;
  logic [LIST_SETS-1:0][1:0]     list_write;
  logic [MAX_TRACKS-1:0]         claim_copy;
  logic [LIST_LENGTH-1:0]        list_valid [LIST_SETS][2];
  list_entry_t [LIST_SETS-1:0][1:0][LIST_LENGTH-1:0] list_entry;

  logic                          insert;
  list_entry_t                   new_entry;
  logic [LIST_LENGTH-1:0]        target_valid;
  list_entry_t                   target_entry [LIST_LENGTH];
  logic [LIST_LENGTH-1:0]        ahead;
  logic [LIST_LENGTH-1:0]        merged_valid;
  list_entry_t                   merged_entry [LIST_LENGTH];
  logic                          clear_freed;
  logic                          clear_refill;

  always_ff @(posedge clk) begin
    claim_copy <= claims;
  end

  // Refill inserts skip claimed tracks, so the rebuilt list holds the best free ones.
  assign insert = s3_valid && s3_in_window && !(s3_tag.refill && claimed(claim_copy, s3_track));
  assign clear_freed = set_free;
  assign clear_refill = start_refill;

  assign new_entry.score = s3_score;
  assign new_entry.track = s3_track;
  assign new_entry.fields = s3_fields;

  // insert in order, equal scores by track index
  always_comb begin
    target_valid = list_valid[s3_tag.set][s3_tag.position];
    for (int k = 0; k < LIST_LENGTH; k++) begin
      target_entry[k] = list_entry[s3_tag.set][s3_tag.position][k];
      ahead[k] = target_valid[k] && ({target_entry[k].score, target_entry[k].track} < {new_entry.score, new_entry.track});
    end
    merged_valid[0] = 1'b1;
    merged_entry[0] = ahead[0] ? target_entry[0] : new_entry;
    for (int k = 1; k < LIST_LENGTH; k++) begin
      if (ahead[k]) begin
        merged_valid[k] = 1'b1;
        merged_entry[k] = target_entry[k];
      end else if (ahead[k-1]) begin
        merged_valid[k] = 1'b1;
        merged_entry[k] = new_entry;
      end else begin
        merged_valid[k] = target_valid[k-1];
        merged_entry[k] = target_entry[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LIST_SETS; s++) begin
      for (int j = 0; j < 2; j++) begin
        if (reset) begin
          list_valid[s][j] <= '0;
        end else if (list_write[s][j]) begin
          list_valid[s][j] <= merged_valid;
        end else if ((clear_freed && freed_set == LIST_SET_BITS'(s)) || (clear_refill && arb_set_copy == LIST_SET_BITS'(s) && refill_pick == 1'(j))) begin
          list_valid[s][j] <= '0;
        end
      end
    end
  end

  // Each list has its own clock gate and takes the merged entries whenever it is written, so the
  // list flops need no hold multiplexers.
  for (genvar gs = 0; gs < LIST_SETS; gs++) begin : g_set
    for (genvar gj = 0; gj < 2; gj++) begin : g_list
      assign list_write[gs][gj] = insert && s3_tag.set == LIST_SET_BITS'(gs) && s3_tag.position == 1'(gj);

      clock_gate u_list_gate (
        .clk(clk),
        .enable(list_write[gs][gj]),
        .test_enable(scan_en),
        .gated_clk(list_clk[gs][gj])
      );

      list_entry_t [LIST_LENGTH-1:0] entries;

      always_ff @(posedge list_clk[gs][gj]) begin
        for (int k = 0; k < LIST_LENGTH; k++) begin
          entries[k] <= merged_entry[k];
        end
      end

      assign list_entry[gs][gj] = entries;
    end
  end

  // completion

  logic                          pipe_complete;
  logic                          empty_complete;
  logic [LIST_SET_BITS-1:0]      empty_set;
  logic                          empty_refill;
  logic                          empty_position;
  logic [LIST_SETS-1:0][1:0]     normal_complete;
  logic [1:0]                    completed [LIST_SETS];
  logic [1:0]                    completed_total;
  logic [LIST_SET_BITS-1:0]      done_set;
  logic                          done_fire;
  logic [1:0]                    head_expected;
  logic [1:0]                    refill_waiting_next;
  logic [1:0]                    refill_running_next;

  assign pipe_complete = s3_valid && s3_tag.last;

  // count the lists completed this cycle
  always_comb begin
    for (int s = 0; s < LIST_SETS; s++) begin
      normal_complete[s] = 2'd0;
      if (pipe_complete && !s3_tag.refill && s3_tag.set == LIST_SET_BITS'(s)) begin
        normal_complete[s] = normal_complete[s] + 2'd1;
      end
      if (empty_complete && !empty_refill && empty_set == LIST_SET_BITS'(s)) begin
        normal_complete[s] = normal_complete[s] + 2'd1;
      end
    end
    for (int j = 0; j < 2; j++) begin
      refill_finish[j] = (pipe_complete && s3_tag.refill && s3_tag.position == 1'(j))
                         || (empty_complete && empty_refill && empty_position == 1'(j));
    end
  end

  // A job without fetches is counted a cycle after its start, to keep the start logic off the done path.
  always_ff @(posedge clk) begin
    if (reset) begin
      empty_complete <= 1'b0;
    end else begin
      empty_complete <= start_empty;
    end
  end

  always_ff @(posedge clk) begin
    empty_set <= start_set;
    empty_refill <= start_refill;
    empty_position <= start_position;
  end

  // signal done for the oldest closed event
  assign head_expected = close_expected[close_read_pointer];
  assign completed_total = completed[done_set] + normal_complete[done_set];
  assign done_fire = (close_pending != '0) && (completed_total >= head_expected);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < LIST_SETS; s++) begin
        completed[s] <= '0;
      end
      done_set <= '0;
      done <= 1'b0;
      close_count <= '0;
      close_set <= '0;
      close_write_pointer <= '0;
      close_read_pointer <= '0;
      close_pending <= '0;
      freed_count <= '0;
      freed_set <= '0;
    end else begin
      for (int s = 0; s < LIST_SETS; s++) begin
        if (done_fire && done_set == LIST_SET_BITS'(s)) begin
          completed[s] <= completed[s] + normal_complete[s] - head_expected;
        end else begin
          completed[s] <= completed[s] + normal_complete[s];
        end
      end
      done <= done_fire;
      if (done_fire) begin
        done_set <= next_list_set(done_set);
        close_read_pointer <= close_read_pointer + CLOSE_POINTER_BITS'(1);
      end
      if (close_valid) begin
        close_count <= close_count + EVENT_COUNT_BITS'(1);
        close_set <= next_list_set(close_set);
        close_write_pointer <= close_write_pointer + CLOSE_POINTER_BITS'(1);
      end
      close_pending <= close_pending + (CLOSE_POINTER_BITS+1)'(close_valid) - (CLOSE_POINTER_BITS+1)'(done_fire);
      if (set_free) begin
        freed_count <= freed_count + EVENT_COUNT_BITS'(1);
        freed_set <= next_list_set(freed_set);
      end
    end
  end

  // track refill requests and jobs
  always_comb begin
    refill_waiting_next = refill_waiting | refill_start;
    refill_running_next = refill_running;
    if (start_refill) begin
      refill_waiting_next[refill_pick] = 1'b0;
      refill_running_next[refill_pick] = 1'b1;
    end
    refill_running_next = refill_running_next & ~refill_finish;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_waiting <= '0;
      refill_running <= '0;
      refill_done <= 1'b0;
      arb_set_copy <= '0;
    end else begin
      refill_waiting <= refill_waiting_next;
      refill_running <= refill_running_next;
      refill_done <= ((refill_waiting | refill_running) != 2'b00) && ((refill_waiting_next | refill_running_next) == 2'b00);
      arb_set_copy <= arb_set;
    end
  end

  // proposals

  list_entry_t [1:0][LIST_LENGTH-1:0] arb_entry;
  logic [1:0][LIST_LENGTH-1:0]   arb_valid;
  logic [1:0][LIST_LENGTH-1:0]   entry_taken;
  logic [1:0][LIST_LENGTH-1:0]   entry_open;
  logic [1:0]                    proposal_found;
  list_entry_t                   proposal [2];

  // select the set under arbitration
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      arb_entry[j] = list_entry[arb_set_copy][j];
      arb_valid[j] = list_valid[arb_set_copy][j];
    end
  end

  // pick the first unclaimed entry
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < LIST_LENGTH; k++) begin
        entry_taken[j][k] = claimed(claim_copy, arb_entry[j][k].track);
      end
      entry_open[j] = arb_valid[j] & ~entry_taken[j];
      proposal_found[j] = (entry_open[j] != '0);
      proposal[j] = arb_entry[j][LIST_LENGTH-1];
      for (int k = LIST_LENGTH - 2; k >= 0; k--) begin
        if (entry_open[j][k]) begin
          proposal[j] = arb_entry[j][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prop_valid <= '0;
      prop_refill <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        prop_valid[j] <= proposal_found[j];
        prop_refill[j] <= (&arb_valid[j]) && (&entry_taken[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      prop_score[j] <= proposal[j].score;
      prop_track[j] <= proposal[j].track;
      prop_fields[j] <= proposal[j].fields;
    end
  end

  // checks

  // stub_ingest keeps within the queue's credits
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !queue_write || queue_count != 3'(STUB_QUEUE_DEPTH))
    else $error("engine %0d: stub pushed into a full queue", ENGINE);

  // every return has an outstanding request
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !ret_valid || tag_read_pointer != tag_write_pointer)
    else $error("engine %0d: return without a request", ENGINE);

  // requests stay within the tag queue
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !tag_push || (tag_write_pointer + TAG_POINTER_BITS'(1)) != tag_read_pointer)
    else $error("engine %0d: tag queue overrun", ENGINE);

  // at most eight events wait for done
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !close_valid || close_pending != (CLOSE_POINTER_BITS+1)'(CLOSE_DEPTH))
    else $error("engine %0d: close queue overrun", ENGINE);

  // the arbiter asks for a refill only when none is outstanding
  assert property (@(posedge clk) disable iff (reset !== 1'b0) refill_start == 2'b00 || (refill_waiting | refill_running) == 2'b00)
    else $error("engine %0d: refill requested while one is outstanding", ENGINE);

  // the last stub of an event comes with its close
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(close_valid && stub_push) || stub_slot == close_slot)
    else $error("engine %0d: push and close of different events in one cycle", ENGINE);

  // a go with a push is the go of that stub's event
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(event_go && stub_push) || stub_slot == event_go_slot)
    else $error("engine %0d: push and go of different events in one cycle", ENGINE);

  // the set under arbitration is a list set in use
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !start_refill || arb_set_copy == freed_set)
    else $error("engine %0d: refill of a set that is not the oldest", ENGINE);

endmodule
