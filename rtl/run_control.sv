// Run control

module run_control
  import hirta_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        run_sync,

  input  logic [EVENT_COUNT_BITS-1:0] track_events_done,
  input  logic                        track_event_open,
  output logic                        track_port_open,
  output logic                        track_port_final,
  input  logic [EVENT_COUNT_BITS-1:0] stub_events_done,
  input  logic                        stub_event_open,
  output logic                        stub_port_open,
  output logic                        stub_port_final,

  input  logic                        retire_valid,
  input  logic                        output_empty,

  input  logic                        stub_overflow_error,
  input  logic                        stub_format_error,
  input  logic                        track_overflow_error,
  input  logic                        track_format_error,
  input  logic [3:0]                  error_clear,
  output logic [3:0]                  errors,

  output logic                        idle,
  output logic                        clk_in_reset
);

  logic                        run_previous;
  logic                        run_rise;
  logic                        run_fall;
  logic                        opened;
  logic                        stop_pending;
  logic                        stopping;
  logic                        running;
  logic [EVENT_COUNT_BITS-1:0] stop_target;
  logic [EVENT_COUNT_BITS-1:0] stop_next;
  logic [EVENT_COUNT_BITS-1:0] track_reach;
  logic [EVENT_COUNT_BITS-1:0] stub_reach;
  logic [EVENT_COUNT_BITS-1:0] reach_difference;
  logic [EVENT_COUNT_BITS-1:0] retired;
  logic                        track_closed;
  logic                        stub_closed;
  logic                        all_retired;
  logic [3:0]                  error_set;

  // run edges
  always_ff @(posedge clk) begin
    if (reset)
      run_previous <= 1'b1;
    else
      run_previous <= run_sync;
  end

  // A run bit that stays set through a clk reset is not an edge, so the
  // ports stay closed until run has been seen low and then high again.
  assign run_rise = run_sync && !run_previous;
  assign run_fall = !run_sync && run_previous;

  // open, stop and reopen
  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 1'b0;
      stop_pending <= 1'b0;
      stopping <= 1'b0;
    end else if (run_rise) begin
      opened <= 1'b1;
      stop_pending <= 1'b0;
      stopping <= 1'b0;
    end else if (run_fall && opened) begin
      stop_pending <= 1'b1;
    end else if (stop_pending) begin
      stop_pending <= 1'b0;
      stopping <= 1'b1;
    end
  end

  // stop target
  assign track_reach = track_events_done + EVENT_COUNT_BITS'(track_event_open);
  assign stub_reach = stub_events_done + EVENT_COUNT_BITS'(stub_event_open);
  assign reach_difference = track_reach - stub_reach;

  // The track port leads by at most SLOTS events and the stub port by at
  // most one, so a difference above SLOTS means the stub port is ahead.
  assign stop_next = (reach_difference > EVENT_COUNT_BITS'(SLOTS)) ? stub_reach : track_reach;

  // capture one cycle after the fall, once both ports have stopped beginning events
  always_ff @(posedge clk) begin
    if (reset)
      stop_target <= '0;
    else if (stop_pending)
      stop_target <= stop_next;
  end

  // port permissions
  assign running = opened && run_sync && !stop_pending && !stopping;

  always_comb begin
    if (running) begin
      track_port_open = 1'b1;
      track_port_final = 1'b0;
      stub_port_open = 1'b1;
      stub_port_final = 1'b0;
    end else if (stopping) begin
      track_port_open = track_events_done != stop_target;
      track_port_final = track_events_done + 1'b1 == stop_target;
      stub_port_open = stub_events_done != stop_target;
      stub_port_final = stub_events_done + 1'b1 == stop_target;
    end else begin
      track_port_open = opened && track_event_open;
      track_port_final = 1'b1;
      stub_port_open = opened && stub_event_open;
      stub_port_final = 1'b1;
    end
  end

  // retire count
  always_ff @(posedge clk) begin
    if (reset)
      retired <= '0;
    else if (retire_valid)
      retired <= retired + 1'b1;
  end

  // idle
  assign track_closed = !track_event_open && (!opened || (stopping && track_events_done == stop_target));
  assign stub_closed = !stub_event_open && (!opened || (stopping && stub_events_done == stop_target));
  assign all_retired = retired == track_events_done && retired == stub_events_done;

  always_ff @(posedge clk) begin
    if (reset)
      idle <= 1'b0;
    else
      idle <= !run_sync && !stop_pending && track_closed && stub_closed && all_retired && output_empty;
  end

  // sticky errors, a set wins over a clear in the same cycle
  assign error_set[ERROR_STUB_OVERFLOW] = stub_overflow_error;
  assign error_set[ERROR_STUB_FORMAT] = stub_format_error;
  assign error_set[ERROR_TRACK_OVERFLOW] = track_overflow_error;
  assign error_set[ERROR_TRACK_FORMAT] = track_format_error;

  always_ff @(posedge clk) begin
    if (reset)
      errors <= '0;
    else
      errors <= (errors & ~error_clear) | error_set;
  end

  // reset status for the pclk domain
  always_ff @(posedge clk) begin
    clk_in_reset <= reset;
  end

endmodule
