// Survivor monitor

// Analysis of the two surviving mutants that are not proved (see survivors.rst). It is a second top
// beside the bench, reads the design by hierarchical names and judges nothing: it counts, and at the
// end prints one MONITOR line. It is no part of the bench, which may not reach inside dut.
//
// Mutant 19: refill_finish[0] of engine 6 never comes from the path of a refill without fetches
// (start_refill with an empty plan). The monitor counts refills and empty refills in every engine.
//
// Mutant 14 of the draw without the SRAM gates: the list of engine 3, set 1, position 1 is clocked on
// the falling clk edge, half a cycle before the rising edge that writes it in the design. Only a
// proposal register loaded at the rising edge right after a list write differs, so the mutant shows
// only if the arbiter evaluates (or resolves, which reads the engine's prop_fields directly) within
// two cycles of a write to a list of the set under arbitration. The monitor gives the smallest such
// distance.
//
// Backlog pointers: the three-entry replay backlog of every request port is read at read_pointer, and
// synthesis warns that a two-bit index can pass its end. The monitor counts every sample of the read
// and write pointers after reset, and every sample that is unknown or above 2.
module survivor_monitor;

  localparam int ENGINES = 8;
  localparam int BACKLOG_DEPTH = hirta_pkg::QUEUE_DEPTH - 1;

  longint cycle = 0;
  longint last_write [ENGINES][2];
  longint min_evaluate_gap = 1000000;
  longint min_resolve_gap = 1000000;
  int refills = 0;
  int empty_refills = 0;
  int evaluates = 0;
  int resolves = 0;
  int list_writes = 0;
  int list_refill_writes = 0;
  int pointer_samples = 0;
  int pointer_violations = 0;
  bit crossbar_reset_seen = 1'b0;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < 2; s++) last_write[e][s] = -100;
    end
  end

  for (genvar ge = 0; ge < ENGINES; ge++) begin : g_engine
    always @(negedge hirta_mtm_tb.clk) begin
      if (hirta_mtm_tb.dut.reset === 1'b0) begin
        if (hirta_mtm_tb.dut.g_engine[ge].u_engine.start_refill === 1'b1) begin
          refills++;
          if (hirta_mtm_tb.dut.g_engine[ge].u_engine.start_empty === 1'b1) empty_refills++;
        end
        for (int s = 0; s < 2; s++) begin
          for (int j = 0; j < 2; j++) begin
            if (hirta_mtm_tb.dut.g_engine[ge].u_engine.list_write[s][j] === 1'b1) begin
              last_write[ge][s] = cycle;
              if (ge == 3 && s == 1 && j == 1) begin
                list_writes++;
                if (hirta_mtm_tb.dut.g_engine[ge].u_engine.s3_tag.refill === 1'b1) list_refill_writes++;
              end
            end
          end
        end
      end
    end
  end

  always @(negedge hirta_mtm_tb.clk) begin
    if (hirta_mtm_tb.dut.reset === 1'b0) begin
      if (hirta_mtm_tb.dut.u_match_arbiter.evaluate === 1'b1) begin
        evaluates++;
        for (int e = 0; e < ENGINES; e++) begin
          if (cycle - last_write[e][hirta_mtm_tb.dut.u_match_arbiter.arb_set] < min_evaluate_gap)
            min_evaluate_gap = cycle - last_write[e][hirta_mtm_tb.dut.u_match_arbiter.arb_set];
        end
      end
      if (hirta_mtm_tb.dut.u_match_arbiter.resolve === 1'b1) begin
        resolves++;
        for (int e = 0; e < ENGINES; e++) begin
          if (cycle - last_write[e][hirta_mtm_tb.dut.u_match_arbiter.arb_set] < min_resolve_gap)
            min_resolve_gap = cycle - last_write[e][hirta_mtm_tb.dut.u_match_arbiter.arb_set];
        end
      end
    end else begin
      // a reset clears every list
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < 2; s++) last_write[e][s] = -100;
      end
    end
  end

  // The bench drives its inputs for a while before the first reset, when the pointers are still
  // unknown, so the check starts only once the crossbar has seen its reset.
  always @(negedge hirta_mtm_tb.clk) begin
    if (hirta_mtm_tb.dut.u_xbar_request.reset === 1'b1) crossbar_reset_seen = 1'b1;
  end

  // check both backlog pointers of every request port
  for (genvar gp = 0; gp < ENGINES; gp++) begin : g_port
    always @(negedge hirta_mtm_tb.clk) begin
      if (crossbar_reset_seen && hirta_mtm_tb.dut.u_xbar_request.reset === 1'b0) begin
        check_pointer(gp, "read_pointer", hirta_mtm_tb.dut.u_xbar_request.g_port[gp].read_pointer);
        check_pointer(gp, "write_pointer", hirta_mtm_tb.dut.u_xbar_request.g_port[gp].write_pointer);
      end
    end
  end

  // count one sample, and print the first few violations
  function automatic void check_pointer(int port, string name, logic [31:0] value);
    pointer_samples++;
    if ($isunknown(value) || value >= BACKLOG_DEPTH) begin
      pointer_violations++;
      if (pointer_violations <= 5)
        $display("pointer out of range: cycle %0d port %0d %s %0d", cycle, port, name, value);
    end
  endfunction

  // Every signal is sampled at the falling edge, in the middle of its cycle, so the order of the
  // blocks at the rising edge does not matter.
  always @(posedge hirta_mtm_tb.clk) cycle++;

  final begin
    $display("MONITOR refills %0d empty_refills %0d evaluates %0d resolves %0d min_evaluate_gap %0d min_resolve_gap %0d list_3_1_1_writes %0d refill_writes %0d pointer_samples %0d pointer_violations %0d",
             refills, empty_refills, evaluates, resolves, min_evaluate_gap, min_resolve_gap, list_writes,
             list_refill_writes, pointer_samples, pointer_violations);
  end

endmodule
