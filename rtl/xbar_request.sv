// Crossbar request side

module xbar_request
  import hirta_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,

  // engine ports
  input  logic [MATCH_ENGINES-1:0]                  req_valid,
  input  logic [MATCH_ENGINES-1:0][BANK_BITS-1:0]   req_bank,
  input  logic [MATCH_ENGINES-1:0][SLOT_BITS-1:0]   req_slot,
  input  logic [MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] req_index,
  output logic [MATCH_ENGINES-1:0]                  req_credit,

  // bank reads, combinational in the grant cycle
  output logic [BANKS-1:0]                          rd_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0]           rd_slot,
  output logic [BANKS-1:0][TRACK_INDEX_BITS-1:0]    rd_index,

  // grant tag, one cycle after the grant
  output logic [BANKS-1:0]                          grant_valid,
  output logic [BANKS-1:0][ENGINE_BITS-1:0]         grant_engine
);

  localparam int BACKLOG_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = (BACKLOG_DEPTH > 1) ? $clog2(BACKLOG_DEPTH) : 1;
  localparam int BACKLOG_COUNT_BITS = $clog2(QUEUE_DEPTH);

  // Queue heads. The bank is one-hot and all zero when the port is empty, so the heads are the arbiter
  // requests straight from flops.
  logic [MATCH_ENGINES-1:0][BANKS-1:0]            head_bank;
  logic [MATCH_ENGINES-1:0][SLOT_BITS-1:0]        head_slot;
  logic [MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] head_index;

  // arbiter state, engines after the last winner
  logic [BANKS-1:0][MATCH_ENGINES-1:1] priority_mask;

  logic [BANKS-1:0][MATCH_ENGINES-1:0] request;
  logic [BANKS-1:0][MATCH_ENGINES-1:0] grant;
  logic [BANKS-1:0][MATCH_ENGINES-1:0] winner_above;
  logic [MATCH_ENGINES-1:0]            pop;

  // lowest set bit, one-hot
  function automatic logic [MATCH_ENGINES-1:0] lowest_one(input logic [MATCH_ENGINES-1:0] vector);
    logic [MATCH_ENGINES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < MATCH_ENGINES; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
    return vector & ~below;
  endfunction

  // bits above a one-hot position
  function automatic logic [MATCH_ENGINES-1:0] above_one(input logic [MATCH_ENGINES-1:0] onehot);
    logic [MATCH_ENGINES-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < MATCH_ENGINES; i++) begin
      above[i] = above[i-1] | onehot[i-1];
    end
    return above;
  endfunction

  // one-hot to binary
  function automatic logic [ENGINE_BITS-1:0] encode(input logic [MATCH_ENGINES-1:0] onehot);
    logic [ENGINE_BITS-1:0] number;
    number = '0;
    for (int i = 0; i < MATCH_ENGINES; i++) begin
      if (onehot[i]) begin
        number = number | ENGINE_BITS'(i);
      end
    end
    return number;
  endfunction

  // rotating grant per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        request[b][e] = head_bank[e][b];
      end
      if (|(request[b] & {priority_mask[b], 1'b0})) begin
        grant[b] = lowest_one(request[b] & {priority_mask[b], 1'b0});
      end else begin
        grant[b] = lowest_one(request[b]);
      end
      winner_above[b] = above_one(grant[b]);
    end
  end

  // pop the granted heads
  always_comb begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      pop[e] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[e] = pop[e] | grant[b][e];
      end
    end
  end

  // granted head to each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_valid[b] = |request[b];
      rd_slot[b] = '0;
      rd_index[b] = '0;
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        rd_slot[b] = rd_slot[b] | (head_slot[e] & {SLOT_BITS{grant[b][e]}});
        rd_index[b] = rd_index[b] | (head_index[e] & {TRACK_INDEX_BITS{grant[b][e]}});
      end
    end
  end

  // rotate priority past the winner
  // The pointer is 0 after reset, becomes the winner plus one after a grant, and holds in a cycle without one.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        priority_mask[b] <= '0;
      end else if (rd_valid[b]) begin
        priority_mask[b] <= winner_above[b][MATCH_ENGINES-1:1];
      end
    end
  end

  // replay queues: the head, and a backlog behind it
  for (genvar e = 0; e < MATCH_ENGINES; e++) begin : g_port
    logic [BACKLOG_DEPTH-1:0][BANKS-1:0]            backlog_bank;
    logic [BACKLOG_DEPTH-1:0][SLOT_BITS-1:0]        backlog_slot;
    logic [BACKLOG_DEPTH-1:0][TRACK_INDEX_BITS-1:0] backlog_index;
    logic [POINTER_BITS-1:0]                        read_pointer;
    logic [POINTER_BITS-1:0]                        write_pointer;
    logic [BACKLOG_COUNT_BITS-1:0]                  backlog_count;
    logic [BANKS-1:0]                               new_bank;
    logic                                           head_valid;
    logic                                           backlog_empty;
    logic                                           bypass;
    logic                                           refill;

    // decode the bank once, on entry
    always_comb begin
      new_bank = '0;
      new_bank[req_bank[e]] = req_valid[e];
    end

    // A new request goes straight to the head when nothing waits ahead of it.
    always_comb begin
      head_valid = |head_bank[e];
      backlog_empty = backlog_count == '0;
      bypass = backlog_empty && (!head_valid || pop[e]);
      refill = pop[e] && !backlog_empty;
    end

    // Reload the head on pop. The data comes ready from flops, so the late pop only selects.
    always_ff @(posedge clk) begin
      if (reset) begin
        head_bank[e] <= '0;
      end else if (pop[e] || !head_valid) begin
        head_bank[e] <= backlog_empty ? new_bank : backlog_bank[read_pointer];
      end
    end

    always_ff @(posedge clk) begin
      if (pop[e] || !head_valid) begin
        head_slot[e] <= backlog_empty ? req_slot[e] : backlog_slot[read_pointer];
        head_index[e] <= backlog_empty ? req_index[e] : backlog_index[read_pointer];
      end
    end

    // Write every request at the backlog tail, and keep it there only when it did not go to the head.
    always_ff @(posedge clk) begin
      if (req_valid[e]) begin
        backlog_bank[write_pointer] <= new_bank;
        backlog_slot[write_pointer] <= req_slot[e];
        backlog_index[write_pointer] <= req_index[e];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        backlog_count <= '0;
      end else begin
        if (refill) begin
          read_pointer <= (read_pointer == POINTER_BITS'(BACKLOG_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        if (req_valid[e] && !bypass) begin
          write_pointer <= (write_pointer == POINTER_BITS'(BACKLOG_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        backlog_count <= backlog_count + BACKLOG_COUNT_BITS'(req_valid[e] && !bypass) - BACKLOG_COUNT_BITS'(refill);
      end
    end

    // A request into a full queue means the engine overran its credits.
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
                     !req_valid[e] || pop[e] || !head_valid || backlog_count != BACKLOG_COUNT_BITS'(BACKLOG_DEPTH));
  end

  // credits and grant tag
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= '0;
      grant_valid <= '0;
    end else begin
      req_credit <= pop;
      grant_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      grant_engine[b] <= encode(grant[b]);
    end
  end

endmodule
