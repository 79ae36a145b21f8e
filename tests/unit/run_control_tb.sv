// Run control unit testbench

module run_control_tb;
  import hirta_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic run_sync = 1'b1;
  logic retire_valid = 1'b0;
  logic output_empty = 1'b1;

  // event counts of both ports, unbounded here and cut to the counter width at the ports
  int track_done = 0;
  bit track_open = 1'b0;
  int stub_done = 0;
  bit stub_open = 1'b0;

  logic [EVENT_COUNT_BITS-1:0] track_events_done;
  logic [EVENT_COUNT_BITS-1:0] stub_events_done;
  logic                        track_port_open;
  logic                        track_port_final;
  logic                        stub_port_open;
  logic                        stub_port_final;
  logic [3:0]                  errors;
  logic                        idle;
  logic                        clk_in_reset;

  assign track_events_done = EVENT_COUNT_BITS'(track_done);
  assign stub_events_done = EVENT_COUNT_BITS'(stub_done);

  always #0.5 clk = ~clk;

  run_control u_run_control (
    .clk(clk),
    .reset(reset),
    .run_sync(run_sync),
    .track_events_done(track_events_done),
    .track_event_open(track_open),
    .track_port_open(track_port_open),
    .track_port_final(track_port_final),
    .stub_events_done(stub_events_done),
    .stub_event_open(stub_open),
    .stub_port_open(stub_port_open),
    .stub_port_final(stub_port_final),
    .retire_valid(retire_valid),
    .output_empty(output_empty),
    .stub_overflow_error(1'b0),
    .stub_format_error(1'b0),
    .track_overflow_error(1'b0),
    .track_format_error(1'b0),
    .error_clear(4'b0000),
    .errors(errors),
    .idle(idle),
    .clk_in_reset(clk_in_reset)
  );

  // Reference phases. The fall cycle is the cycle of RUNNING in which run_sync is already 0. It and
  // PENDING form the window in which a port may only go on with the event it has open.
  typedef enum {CLOSED, RUNNING, PENDING, STOPPING} phase_t;

  phase_t phase = CLOSED;
  bit run_previous = 1'b1;
  int stop_target = 0;
  int retired = 0;
  bit idle_expected = 1'b0;

  longint cycle = 0;
  int checks = 0;
  int failures = 0;
  string current_case = "";

  task automatic fail(string message);
    failures++;
    $display("ERROR at cycle %0d (%s): %s", cycle, current_case, message);
  endtask

  function automatic string window_name();
    if (phase == RUNNING && !run_sync) return "fall cycle";
    if (phase == PENDING) return "stop_pending cycle";
    if (phase == STOPPING) return "stopping";
    if (phase == RUNNING) return "running";
    return "closed";
  endfunction

  // compare one port with the rule of its phase
  task automatic check_port(string port, int done, bit event_open, logic port_open, logic port_final);
    bit open_expected;
    bit final_expected;
    string target_note;
    if (phase == CLOSED) begin
      open_expected = 1'b0;
      final_expected = 1'b1;
    end else if (phase == RUNNING && run_sync) begin
      open_expected = 1'b1;
      final_expected = 1'b0;
    end else if (phase == STOPPING) begin
      open_expected = done != stop_target;
      final_expected = done + 1 == stop_target;
    end else begin
      open_expected = event_open;
      final_expected = 1'b1;
    end
    target_note = phase == STOPPING ? $sformatf(", stop target %0d", stop_target) : "";
    checks++;
    if (port_open !== open_expected)
      fail($sformatf("%s_port_open %b in the %s, expected %b (done %0d, event open %b%s)", port, port_open,
                     window_name(), open_expected, done, event_open, target_note));

    // the final flag only matters while the port is open
    if (open_expected) begin
      checks++;
      if (port_final !== final_expected)
        fail($sformatf("%s_port_final %b in the %s, expected %b (done %0d%s)", port, port_final, window_name(),
                       final_expected, done, target_note));
    end
  endtask

  task automatic check_outputs();
    logic [EVENT_COUNT_BITS-1:0] target_bits;
    check_port("track", track_done, track_open, track_port_open, track_port_final);
    check_port("stub", stub_done, stub_open, stub_port_open, stub_port_final);
    checks++;
    if (idle !== idle_expected) fail($sformatf("idle %b, expected %b", idle, idle_expected));
    if (phase == STOPPING) begin
      target_bits = EVENT_COUNT_BITS'(stop_target);
      checks++;
      if (u_run_control.stop_target !== target_bits)
        fail($sformatf("stop target %0d, expected %0d", u_run_control.stop_target, target_bits));
    end
    checks++;
    if (errors !== 4'b0000 || clk_in_reset !== 1'b0)
      fail($sformatf("errors %b and clk_in_reset %b without a cause", errors, clk_in_reset));
  endtask

  // advance the reference at a clock edge, with the inputs of the cycle that ends there
  task automatic advance_reference();
    bit track_closed;
    bit stub_closed;
    int track_reach;
    int stub_reach;
    bit rise;

    track_closed = !track_open && (phase == CLOSED || (phase == STOPPING && track_done == stop_target));
    stub_closed = !stub_open && (phase == CLOSED || (phase == STOPPING && stub_done == stop_target));
    idle_expected = !run_sync && phase != PENDING && track_closed && stub_closed && retired == track_done
                    && retired == stub_done && output_empty;
    if (retire_valid) retired++;

    track_reach = track_done + int'(track_open);
    stub_reach = stub_done + int'(stub_open);
    rise = run_sync && !run_previous;
    if (rise) begin
      phase = RUNNING;
    end else if (phase == RUNNING && !run_sync) begin
      phase = PENDING;
    end else if (phase == PENDING) begin
      phase = STOPPING;
      stop_target = track_reach > stub_reach ? track_reach : stub_reach;
    end
    run_previous = run_sync;
  endtask

  // check this cycle, then move to the middle of the next one, where the bench changes its inputs
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      #0.1;
      check_outputs();
      @(posedge clk);
      cycle++;
      advance_reference();
      @(negedge clk);
      retire_valid = 1'b0;
    end
  endtask

  task automatic begin_case(string name);
    current_case = name;
    $display("run_control_tb: cycle %0d, %s", cycle, name);
  endtask

  // step both ports one event at a time to the given counts
  task automatic complete_events(int track_to, int stub_to);
    while (track_done < track_to || stub_done < stub_to) begin
      if (track_done < track_to) track_open = 1'b1;
      if (stub_done < stub_to) stub_open = 1'b1;
      tick();
      if (track_open) begin
        track_done++;
        track_open = 1'b0;
      end
      if (stub_open) begin
        stub_done++;
        stub_open = 1'b0;
      end
      tick();
    end
  endtask

  task automatic retire_to(int count);
    while (retired < count) begin
      retire_valid = 1'b1;
      tick();
    end
  endtask

  task automatic check_stop_target(int expected);
    checks++;
    if (stop_target != expected)
      fail($sformatf("reference stop target %0d, expected %0d from the case", stop_target, expected));
  endtask

  // clear run_sync and let the window pass into stopping
  task automatic drop_run();
    run_sync = 1'b0;
    tick(2);
  endtask

  task automatic raise_run();
    run_sync = 1'b1;
    tick(3);
  endtask

  // retire every event, see idle, and open the ports again
  task automatic finish_case();
    retire_to(stub_done);
    tick(2);
    checks++;
    if (idle !== 1'b1) fail("idle did not rise at the stop");
    raise_run();
  endtask

  initial begin
    // reset with run held high and both event inputs set
    track_open = 1'b1;
    stub_open = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // take the edge that clears clk_in_reset before checking
    @(posedge clk);
    advance_reference();
    @(negedge clk);

    begin_case("run held high through reset keeps both ports closed");
    tick(4);
    track_open = 1'b0;
    stub_open = 1'b0;
    run_sync = 1'b0;
    tick(4);
    checks++;
    if (idle !== 1'b1) fail("not idle with the ports closed after reset");
    raise_run();

    begin_case("both ports between events at the fall");
    complete_events(5, 5);
    retire_to(5);
    drop_run();
    check_stop_target(5);
    output_empty = 1'b0;
    tick(4);
    output_empty = 1'b1;
    tick(2);
    finish_case();

    begin_case("track port inside an event at the fall, stub port between events");
    complete_events(7, 6);
    track_open = 1'b1;
    drop_run();
    check_stop_target(8);
    tick(3);
    stub_open = 1'b1;
    tick(2);
    stub_done = 7;
    stub_open = 1'b0;
    tick(2);
    track_done = 8;
    track_open = 1'b0;
    tick(2);
    stub_open = 1'b1;
    tick(2);
    stub_done = 8;
    stub_open = 1'b0;
    tick(2);
    finish_case();

    begin_case("track event begun at the first edge after the fall");
    run_sync = 1'b0;
    tick();
    track_open = 1'b1;
    tick();
    check_stop_target(9);
    tick(2);
    track_done = 9;
    track_open = 1'b0;
    tick(2);
    stub_open = 1'b1;
    tick(2);
    stub_done = 9;
    stub_open = 1'b0;
    tick(2);
    finish_case();

    begin_case("track event ended at the first edge after the fall");
    track_open = 1'b1;
    tick(2);
    run_sync = 1'b0;
    tick();
    track_done = 10;
    track_open = 1'b0;
    tick();
    check_stop_target(10);
    tick(3);
    stub_open = 1'b1;
    tick();
    stub_done = 10;
    stub_open = 1'b0;
    tick(2);
    finish_case();

    begin_case("stub port inside an event at the fall, track port at the stop");
    complete_events(11, 10);
    stub_open = 1'b1;
    drop_run();
    check_stop_target(11);
    tick(4);
    stub_done = 11;
    stub_open = 1'b0;
    tick(2);
    finish_case();

    begin_case("stub port between events at the fall, tracks ahead inside an event");
    complete_events(13, 12);
    track_open = 1'b1;
    drop_run();
    check_stop_target(14);
    tick(2);
    stub_open = 1'b1;
    tick(2);
    stub_done = 13;
    stub_open = 1'b0;
    tick(2);

    begin_case("run rises again before the stop");
    raise_run();
    track_done = 14;
    track_open = 1'b0;
    tick(2);
    complete_events(15, 15);
    retire_to(15);

    begin_case("stub event open ahead of the tracks, counts wrapping to 0");
    stub_open = 1'b1;
    drop_run();
    check_stop_target(16);
    tick(2);
    track_open = 1'b1;
    tick(2);
    track_done = 16;
    track_open = 1'b0;
    tick(2);
    stub_done = 16;
    stub_open = 1'b0;
    tick(2);
    finish_case();

    begin_case("tracks eight events ahead at the fall");
    complete_events(24, 16);
    drop_run();
    check_stop_target(24);
    tick(2);
    while (stub_done < 24) begin
      stub_open = 1'b1;
      tick();
      stub_done++;
      stub_open = 1'b0;
      tick();
    end
    finish_case();

    $display("run_control_tb: %0d cycles, %0d checks, %0d failed", cycle, checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d failed checks)", failures);
      $fatal(1, "run_control_tb failed");
    end
  end

endmodule
