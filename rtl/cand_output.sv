// Candidate output

module cand_output
  import hirta_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 last,
  output logic                 room,

  output logic [WORD_BITS-1:0] cand_data,
  output logic                 cand_valid,
  output logic                 cand_last,
  input  logic                 cand_ready,

  output logic                 empty
);

  localparam int POINTER_BITS = $clog2(OUTPUT_QUEUE_DEPTH);
  localparam int LEVEL_BITS = $clog2(OUTPUT_QUEUE_DEPTH + 1);

  logic                    queue_clk;
  logic [WORD_BITS:0]      entries [OUTPUT_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic [LEVEL_BITS-1:0]   level_if_free;
  logic [LEVEL_BITS-1:0]   level_if_held;
  logic [LEVEL_BITS-1:0]   level_next;
  logic                    queue_empty;
  logic                    port_free;
  logic                    load;
  logic                    valid_next;
  logic [WORD_BITS:0]      load_word;

  // queue storage
  // Write every pushed word, also one that bypasses the empty queue. The
  // entry is free then, and the gate enable stays off the cand_ready path.
  clock_gate u_queue_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    entries[write_pointer] <= {last, word};
  end

  // queue and port control
  // Both outcomes of cand_ready are formed from registers and the push, so
  // the pin only drives the final selects.
  assign queue_empty = level == '0;
  assign port_free = !cand_valid || cand_ready;
  assign level_if_free = queue_empty ? '0 : level - LEVEL_BITS'(!push);
  assign level_if_held = level + LEVEL_BITS'(push);
  assign level_next = port_free ? level_if_free : level_if_held;
  assign load = port_free && (!queue_empty || push);
  assign valid_next = port_free ? (!queue_empty || push) : 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      room <= 1'b0;
      cand_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push && !(port_free && queue_empty))
        write_pointer <= write_pointer + 1'b1;
      if (port_free && !queue_empty)
        read_pointer <= read_pointer + 1'b1;
      level <= level_next;
      room <= level_next != LEVEL_BITS'(OUTPUT_QUEUE_DEPTH);
      cand_valid <= valid_next;
      empty <= level_next == '0 && !valid_next;
    end
  end

  // candidate port register
  assign load_word = queue_empty ? {last, word} : entries[read_pointer];

  // Load the data whenever the port is free, also with nothing to show, so
  // that cand_ready reaches the 64 enables through one gate.
  always_ff @(posedge clk) begin
    if (port_free)
      cand_data <= load_word[WORD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      cand_last <= 1'b0;
    else if (load)
      cand_last <= load_word[WORD_BITS];
  end

endmodule
