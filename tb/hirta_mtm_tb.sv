// Hirta-MTM testbench
`timescale 1ns/100fs

module hirta_mtm_tb;

  localparam int CASE_LINES = 4096;
  localparam int STREAM_LINES = 2048;
  localparam int TABLE_LINES = 512;
  localparam int SEGMENTS = 16;
  localparam int EVENTS = 1024;
  localparam int ERROR_LIMIT = 10;
  localparam int APB_TIMEOUT = 3000;
  localparam int STALL_LIMIT = 20000;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ID = 16'h0008;
  localparam logic [31:0] ERROR_BITS = 32'h0000_003C;

  localparam int STUBS_LEAD = 1;
  localparam int TRACKS_LEAD = 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [127:0] track_data = '0;
  logic track_valid = 1'b0;
  logic track_last = 1'b0;
  logic track_ready;
  logic [63:0] stub_data = '0;
  logic stub_valid = 1'b0;
  logic stub_last = 1'b0;
  logic stub_ready;
  logic [63:0] cand_data;
  logic cand_valid;
  logic cand_last;
  logic cand_ready = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hirta_mtm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .track_data(track_data),
    .track_valid(track_valid),
    .track_last(track_last),
    .track_ready(track_ready),
    .stub_data(stub_data),
    .stub_valid(stub_valid),
    .stub_last(stub_last),
    .stub_ready(stub_ready),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 0.909;
  real clk_low_ns = 0.4545;
  real clk_high_ns = 0.4545;
  real pclk_phase_ns = 0.0003;
  bit configured = 1'b0;
  bit checking = 1'b0;

  int errors = 0;
  int checked_words = 0;
  int apb_accesses = 0;
  longint cycle = 0;
  longint progress_cycle = 0;

  // random streams
  int unsigned stub_random = 1;
  int unsigned track_random = 2;
  int unsigned cand_random = 3;
  int unsigned misc_random = 4;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit percent(inout int unsigned state, input int value);
    int unsigned draw;
    draw = next_random(state) % 100;
    return draw < value;
  endfunction

  function automatic int unsigned below(inout int unsigned state, input int unsigned bound);
    int unsigned draw;
    draw = next_random(state);
    return draw % bound;
  endfunction

  // reporting
  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  // The RTL assertions are judged only once the clk-domain reset has acted, see power_up.
  bit assertions_on = 1'b0;
  bit verdict_given = 1'b0;

  task automatic finish_bench();
    $display("[%s] %0d stub words and %0d track beats taken, %0d candidate words checked, %0d APB accesses, %0d errors",
             now(), stub_transfers, track_transfers, checked_words, apb_accesses, errors);
    if (!assertions_on && errors == 0) begin
      errors++;
      $display("[%s] ERROR: the RTL assertions were never switched on", now());
    end
    verdict_given = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%s] ERROR: %s", now(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("[%s] stopping after %0d errors", now(), errors);
      finish_bench();
    end
  endtask

  function automatic string describe(input logic [64:0] word);
    return $sformatf("stub %0d track %0d round %0d score %0d phi %0d tanl %0d curvature %0d present %0d last %0d (%h)",
                     word[62:59], word[58:53], word[52:51] + 1, word[50:39], word[11:0],
                     $signed(word[23:12]), $signed(word[38:24]), word[63], word[64], word[63:0]);
  endfunction

  // case files
  logic [135:0] case_lines [0:CASE_LINES-1];
  logic [31:0] table_image [0:255];
  logic [31:0] table_now [0:255];
  bit table_known [0:255];
  logic [64:0] stub_stream [0:STREAM_LINES-1];
  logic [128:0] track_stream [0:STREAM_LINES-1];
  logic [64:0] cand_stream [0:STREAM_LINES-1];
  logic [40:0] table_stream [0:TABLE_LINES-1];
  logic [127:0] segment_header [0:SEGMENTS-1];
  int segment_stub_first [0:SEGMENTS];
  int segment_track_first [0:SEGMENTS];
  int segment_cand_first [0:SEGMENTS];
  int segment_table_first [0:SEGMENTS];
  int segments = 0;

  function automatic int header_field(input int segment, input int low, input int width);
    logic [127:0] value;
    value = segment_header[segment] >> low;
    return int'(value[31:0] & ((32'd1 << width) - 1));
  endfunction

  function automatic int cand_percent_of(input int segment);
    return header_field(segment, 0, 8);
  endfunction

  function automatic int stub_gap_of(input int segment);
    return header_field(segment, 8, 8);
  endfunction

  function automatic int track_gap_of(input int segment);
    return header_field(segment, 16, 8);
  endfunction

  function automatic int order_of(input int segment);
    return header_field(segment, 24, 4);
  endfunction

  function automatic int lead_of(input int segment);
    return header_field(segment, 28, 4);
  endfunction

  function automatic int repeat_of(input int segment);
    return header_field(segment, 48, 16);
  endfunction

  function automatic int events_of(input int segment);
    return header_field(segment, 64, 16) * repeat_of(segment);
  endfunction

  task automatic load_case(input string name);
    int stubs;
    int tracks;
    int cands;
    int tables;
    int line;
    logic [3:0] kind;
    bit ended;
    stubs = 0;
    tracks = 0;
    cands = 0;
    tables = 0;
    ended = 1'b0;
    segments = 0;
    for (int i = 0; i < CASE_LINES; i++) case_lines[i] = '0;
    for (int i = 0; i < 256; i++) begin
      table_image[i] = '0;
      table_known[i] = 1'b0;
    end
    $readmemh("tests/cases/table.hex", table_image);
    $readmemh({"tests/cases/", name, ".hex"}, case_lines);

    // split the lines by kind
    line = 0;
    while (!ended && line < CASE_LINES) begin
      kind = case_lines[line][3:0];
      case (kind)
        4'h1: begin
          if (segments == SEGMENTS) begin
            fail("too many segments in the case file");
            ended = 1'b1;
          end else begin
            segment_header[segments] = case_lines[line][135:8];
            segment_stub_first[segments] = stubs;
            segment_track_first[segments] = tracks;
            segment_cand_first[segments] = cands;
            segment_table_first[segments] = tables;
            segments++;
          end
        end
        4'h2: begin
          stub_stream[stubs] = {case_lines[line][4], case_lines[line][71:8]};
          stubs++;
        end
        4'h3: begin
          track_stream[tracks] = {case_lines[line][4], case_lines[line][135:8]};
          tracks++;
        end
        4'h4: begin
          cand_stream[cands] = {case_lines[line][4], case_lines[line][71:8]};
          cands++;
        end
        4'h5: begin
          table_stream[tables] = {1'b0, case_lines[line][47:40], table_image[case_lines[line][47:40]]};
          tables++;
        end
        4'h6: begin
          table_stream[tables] = {1'b1, case_lines[line][47:8]};
          tables++;
        end
        4'hF: ended = 1'b1;
        default: begin
          fail($sformatf("case file %s: line %0d of the data is unreadable", name, line));
          ended = 1'b1;
        end
      endcase
      if (stubs == STREAM_LINES || tracks == STREAM_LINES || cands == STREAM_LINES || tables == TABLE_LINES) begin
        fail($sformatf("case file %s is too large for the testbench arrays", name));
        ended = 1'b1;
      end
      line++;
    end
    if (!ended || segments == 0) begin
      fail($sformatf("case file %s could not be read", name));
      finish_bench();
    end
    segment_stub_first[segments] = stubs;
    segment_track_first[segments] = tracks;
    segment_cand_first[segments] = cands;
    segment_table_first[segments] = tables;

    // compare the counts with the headers
    for (int s = 0; s < segments; s++) begin
      if (segment_stub_first[s + 1] - segment_stub_first[s] != header_field(s, 80, 16)
          || segment_track_first[s + 1] - segment_track_first[s] != header_field(s, 96, 16)
          || segment_cand_first[s + 1] - segment_cand_first[s] != header_field(s, 112, 16)
          || repeat_of(s) == 0)
        fail($sformatf("case file %s: segment %0d does not match its header", name, s));
    end
    $display("[%s] case %s: %0d segments, %0d stub words, %0d track beats, %0d candidate words",
             now(), name, segments, stubs, tracks, cands);
  endtask

  // clocks and reset edge counts
  realtime last_clk_rise = 0;
  realtime last_pclk_rise = 0;
  realtime clk_outputs_changed = 0;
  realtime apb_outputs_changed = 0;
  int rst_low_edges = 0;
  int presetn_low_edges = 0;
  bit ports_closed_expected = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) rst_low_edges++;
    else rst_low_edges = 0;
    if (checking && clk_outputs_changed > last_clk_rise && clk_outputs_changed < $realtime)
      fail($sformatf("a clk-domain output changed at %0.4f ns, between clock edges", clk_outputs_changed));
    last_clk_rise = $realtime;
  end

  always @(posedge pclk) begin
    if (!presetn) presetn_low_edges++;
    else presetn_low_edges = 0;
    if (checking && apb_outputs_changed > last_pclk_rise && apb_outputs_changed < $realtime)
      fail($sformatf("an APB output changed at %0.4f ns, between pclk edges", apb_outputs_changed));
    last_pclk_rise = $realtime;
  end

  always @(track_ready or stub_ready or cand_valid or cand_last or cand_data)
    clk_outputs_changed = $realtime;

  always @(apb_pready or apb_pslverr or apb_prdata)
    apb_outputs_changed = $realtime;

  // stream and monitor state
  bit track_on = 1'b0;
  int track_segment = 0;
  int track_position = 0;
  int track_repetition = 0;
  bit track_fire = 1'b0;
  int track_events = 0;
  int track_segment_events = 0;
  int track_event_beats = 0;
  int track_stall = 0;
  int track_transfers = 0;

  bit stub_on = 1'b0;
  int stub_segment = 0;
  int stub_position = 0;
  int stub_repetition = 0;
  bit stub_fire = 1'b0;
  int stub_events = 0;
  int stub_segment_events = 0;
  int stub_event_words = 0;
  int stub_offer_event = -1;
  longint stub_offer_cycle = 0;
  int stub_transfers = 0;

  bit monitor_on = 1'b0;
  int monitor_segment = 0;
  int monitor_position = 0;
  int monitor_repetition = 0;
  int monitor_events = 0;
  int monitor_word = 0;
  int first_valid_event = -1;
  bit cand_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int cand_percent = 100;
  bit cand_forced_low = 1'b0;
  bit hold_output = 1'b0;

  bit free_order = 1'b0;
  bit abort_request = 1'b0;
  int abort_segment = 0;

  longint last_stub_cycle [0:EVENTS-1];
  longint first_valid_cycle [0:EVENTS-1];

  function automatic bit track_done();
    return !track_on || track_repetition >= repeat_of(track_segment);
  endfunction

  function automatic bit stub_done();
    return !stub_on || stub_repetition >= repeat_of(stub_segment);
  endfunction

  function automatic bit monitor_done();
    return !monitor_on || monitor_events >= events_of(monitor_segment);
  endfunction

  function automatic bit track_may_begin();
    if (track_event_beats != 0 || free_order) return 1'b1;
    if (order_of(track_segment) != STUBS_LEAD) return 1'b1;
    if (stub_done() || stub_segment_events > track_segment_events) return 1'b1;
    return stub_offer_event == track_segment_events && cycle - stub_offer_cycle >= 8;
  endfunction

  function automatic bit stub_may_begin();
    int wanted;
    if (stub_event_words != 0 || free_order) return 1'b1;
    if (order_of(stub_segment) != TRACKS_LEAD) return 1'b1;
    wanted = stub_segment_events + lead_of(stub_segment);
    if (wanted > events_of(stub_segment)) wanted = events_of(stub_segment);
    return track_segment_events >= wanted;
  endfunction

  task automatic track_tick();
    logic [128:0] beat;
    int count;

    // account the beat taken at the last edge
    if (track_fire) begin
      track_fire = 1'b0;
      track_valid = 1'b0;
      track_transfers++;
      track_event_beats++;
      progress_cycle = cycle;
      if (track_last) begin
        track_events++;
        track_segment_events++;
        track_event_beats = 0;
      end
      count = segment_track_first[track_segment + 1] - segment_track_first[track_segment];
      track_position++;
      if (track_position == count) begin
        track_position = 0;
        track_repetition++;
      end
    end

    // offer the next beat or a gap
    if (!track_valid) begin
      if (!track_done() && track_may_begin() && !percent(track_random, track_gap_of(track_segment))) begin
        beat = track_stream[segment_track_first[track_segment] + track_position];
        track_valid = 1'b1;
        track_data = beat[127:0];
        track_last = beat[128];
      end else begin
        track_data = {next_random(track_random), next_random(track_random),
                      next_random(track_random), next_random(track_random)};
        track_last = next_random(track_random) & 1;
      end
    end

    if (track_valid && track_ready === 1'b1) track_fire = 1'b1;
    if (track_valid && track_ready !== 1'b1) track_stall++;
    else track_stall = 0;

    // release a held sorter once the track port has stopped
    if (hold_output && track_stall >= 64) begin
      $display("[%s] track port stalled with the sorter held, releasing the sorter", now());
      hold_output = 1'b0;
    end
    if (hold_output && track_done()) begin
      fail("the track port never stalled while the sorter was held");
      hold_output = 1'b0;
    end
  endtask

  task automatic stub_tick();
    logic [64:0] word;
    int count;

    if (stub_fire) begin
      stub_fire = 1'b0;
      stub_valid = 1'b0;
      stub_transfers++;
      stub_event_words++;
      progress_cycle = cycle;
      if (stub_last) begin
        stub_events++;
        stub_segment_events++;
        stub_event_words = 0;
      end
      count = segment_stub_first[stub_segment + 1] - segment_stub_first[stub_segment];
      stub_position++;
      if (stub_position == count) begin
        stub_position = 0;
        stub_repetition++;
      end
    end

    if (!stub_valid) begin
      if (!stub_done() && stub_may_begin() && !percent(stub_random, stub_gap_of(stub_segment))) begin
        word = stub_stream[segment_stub_first[stub_segment] + stub_position];
        stub_valid = 1'b1;
        stub_data = word[63:0];
        stub_last = word[64];
        if (stub_event_words == 0 && stub_offer_event != stub_segment_events) begin
          stub_offer_event = stub_segment_events;
          stub_offer_cycle = cycle;
        end
      end else begin
        stub_data = {next_random(stub_random), next_random(stub_random)};
        stub_last = next_random(stub_random) & 1;
      end
    end

    // Take a workload event's 16 stubs in 16 consecutive cycles. Its tracks are written before its first
    // stub and every engine queue has room, so whole-event gating and credits give stub_ready no reason to drop.
    if (header_field(stub_segment, 33, 1) && stub_on && stub_event_words != 0 && stub_valid
        && stub_ready !== 1'b1) begin
      errors++;
      $error("[%s] stub_ready low after %0d stubs of workload event %0d, a bubble inside the event",
             now(), stub_event_words, stub_segment_events);
    end

    if (stub_valid && stub_ready === 1'b1) begin
      stub_fire = 1'b1;
      // a stub of event n may enter only after track event n has ended
      if (stub_events >= track_events)
        fail($sformatf("stub port took a word of event %0d before that event's tracks were complete (%0d track events)",
                       stub_events, track_events));
      if (stub_last && stub_segment_events < EVENTS) last_stub_cycle[stub_segment_events] = cycle;
    end
  endtask

  task automatic cand_tick();
    logic [64:0] expected;
    int count;

    // a word not taken must stay
    if (cand_held && checking && !ports_closed_expected) begin
      if (cand_valid !== 1'b1 || cand_data !== held_data || cand_last !== held_last)
        fail($sformatf("candidate word %h changed or dropped while cand_ready was low", held_data));
    end
    cand_held = 1'b0;

    if (cand_forced_low || hold_output) cand_ready = 1'b0;
    else cand_ready = percent(cand_random, cand_percent);

    if (cand_valid === 1'b1) begin
      if (monitor_done()) begin
        // Judge no word before reset has acted, since a netlist starts from a random state.
        if (cand_ready && checking) fail($sformatf("unexpected candidate word: %s", describe({cand_last, cand_data})));
      end else begin
        if (monitor_word == 0 && first_valid_event != monitor_events) begin
          first_valid_event = monitor_events;
          if (monitor_events < EVENTS) first_valid_cycle[monitor_events] = cycle;
        end
        if (cand_ready) begin
          expected = cand_stream[segment_cand_first[monitor_segment] + monitor_position];
          if ({cand_last, cand_data} !== expected)
            fail($sformatf("segment %0d event %0d word %0d:\n    expected %s\n    got      %s",
                           monitor_segment, monitor_events, monitor_word, describe(expected),
                           describe({cand_last, cand_data})));
          checked_words++;
          progress_cycle = cycle;
          monitor_word++;
          if (expected[64]) begin
            monitor_events++;
            monitor_word = 0;
          end
          count = segment_cand_first[monitor_segment + 1] - segment_cand_first[monitor_segment];
          monitor_position++;
          if (monitor_position == count) begin
            monitor_position = 0;
            monitor_repetition++;
          end
        end
      end
      if (!cand_ready) begin
        cand_held = 1'b1;
        held_data = cand_data;
        held_last = cand_last;
      end
    end
  endtask

  task automatic abort_tick();
    // restart both streams and the monitor at the first event of another segment
    abort_request = 1'b0;
    track_fire = 1'b0;
    stub_fire = 1'b0;
    track_valid = 1'b0;
    stub_valid = 1'b0;
    track_events = 0;
    stub_events = 0;
    track_event_beats = 0;
    stub_event_words = 0;
    cand_held = 1'b0;
    track_segment = abort_segment;
    stub_segment = abort_segment;
    monitor_segment = abort_segment;
    track_position = 0;
    stub_position = 0;
    monitor_position = 0;
    track_repetition = 0;
    stub_repetition = 0;
    monitor_repetition = 0;
    track_segment_events = 0;
    stub_segment_events = 0;
    monitor_events = 0;
    monitor_word = 0;
    first_valid_event = -1;
    stub_offer_event = -1;
    track_on = 1'b1;
    stub_on = 1'b1;
    monitor_on = 1'b1;
    cand_percent = cand_percent_of(abort_segment);
    hold_output = 1'b0;
    $display("[%s] streams restart at the first event of segment %0d", now(), abort_segment);
  endtask

  always @(negedge clk) begin
    if (configured) begin
      if (rst_low_edges >= 3) ports_closed_expected = 1'b1;
      if (checking) begin
        if ($isunknown({track_ready, stub_ready, cand_valid}))
          fail($sformatf("unknown handshake output: track_ready %b stub_ready %b cand_valid %b",
                         track_ready, stub_ready, cand_valid));
        else if (cand_valid && $isunknown({cand_last, cand_data}))
          fail("cand_data or cand_last unknown while cand_valid is high");
        if (ports_closed_expected && (track_ready !== 1'b0 || stub_ready !== 1'b0 || cand_valid !== 1'b0))
          fail($sformatf("ports must be closed: track_ready %b stub_ready %b cand_valid %b",
                         track_ready, stub_ready, cand_valid));
      end
      if (abort_request) abort_tick();
      track_tick();
      stub_tick();
      cand_tick();
      if ((!track_done() || !stub_done() || !monitor_done()) && !hold_output
          && cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles in segment %0d: %0d of %0d events out, %0d stub events and %0d track events taken, track_ready %b stub_ready %b",
                       STALL_LIMIT, monitor_segment, monitor_events, events_of(monitor_segment),
                       stub_segment_events, track_segment_events, track_ready, stub_ready));
        finish_bench();
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if (presetn_low_edges >= 3 && apb_pready !== 1'b0)
        fail("apb_pready is not low while the pclk domain is in reset");
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
    end
  end

  // APB master
  task automatic apb_transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : next_random(misc_random);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited <= APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited > APB_TIMEOUT) begin
      fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
      finish_bench();
    end
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      fail($sformatf("unknown APB response from %h: pslverr %b prdata %h", address, apb_pslverr, apb_prdata));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = next_random(misc_random);
    apb_pwrite = next_random(misc_random) & 1;
    apb_pwdata = next_random(misc_random);
    apb_accesses++;
    progress_cycle = cycle;
  endtask

  task automatic apb(input logic [15:0] address, input bit write, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_transfer(address, write, data, read_data, error);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb(address, 1'b1, data, read_data, error);
    if (error) fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb(address, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_expect_error(input logic [15:0] address, input bit write, input logic [31:0] data,
                                  input string reason);
    logic [31:0] read_data;
    bit error;
    apb(address, write, data, read_data, error);
    if (!error) fail($sformatf("APB %s of %h (%s) did not end with pslverr", write ? "write" : "read", address, reason));
    else if (!write && read_data !== 32'h0)
      fail($sformatf("APB read of %h (%s) returned %h with pslverr, expected 0", address, reason, read_data));
  endtask

  function automatic logic [15:0] table_address(input int engine, input int entry);
    return 16'h1000 + 16'(engine) * 16'h0400 + 16'(entry) * 16'h0004;
  endfunction

  function automatic logic [15:0] broadcast_address(input int entry);
    return 16'h3000 + 16'(entry) * 16'h0004;
  endfunction

  int engines = 8;

  task automatic read_table(input int engine, input int entry);
    logic [31:0] value;
    apb_read(table_address(engine, entry), value);
    if (table_known[entry] && value !== table_now[entry])
      fail($sformatf("table of engine %0d entry %0d reads %h, expected %h", engine, entry, value, table_now[entry]));
  endtask

  task automatic write_tables(input int entry, input logic [31:0] value);
    apb_write(broadcast_address(entry), value);
    table_now[entry] = value;
    table_known[entry] = 1'b1;
  endtask

  task automatic load_tables(input int segment);
    logic [40:0] line;
    for (int i = segment_table_first[segment]; i < segment_table_first[segment + 1]; i++) begin
      line = table_stream[i];
      write_tables(line[39:32], line[31:0]);
    end
    $display("[%s] %0d table entries written through TABLE_ALL", now(),
             segment_table_first[segment + 1] - segment_table_first[segment]);
  endtask

  function automatic int known_entry(input int number);
    int entry;
    entry = number % 256;
    for (int i = 0; i < 256; i++) begin
      if (table_known[(entry + i) % 256]) return (entry + i) % 256;
    end
    return entry;
  endfunction

  // run control
  task automatic set_run(input bit run);
    if (run) ports_closed_expected = 1'b0;
    apb_write(CONTROL, {31'h0, run});
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[0] && polls < 2000) begin
      apb_read(STATUS, status);
      polls++;
    end
    if (!status[0]) begin
      fail("STATUS.idle never rose");
      finish_bench();
    end
  endtask

  task automatic expect_status_errors(input logic [3:0] expected, input string where);
    logic [31:0] status;
    repeat (8) @(posedge pclk);
    apb_read(STATUS, status);
    if (status[5:2] !== expected)
      fail($sformatf("%s: STATUS error bits are %b, expected %b", where, status[5:2], expected));
  endtask

  task automatic clear_status_errors();
    logic [31:0] status;
    int polls;
    apb_write(STATUS, ERROR_BITS);
    polls = 0;
    status = ERROR_BITS;
    while (status[5:2] != 0 && polls < 6) begin
      apb_read(STATUS, status);
      polls++;
    end
    if (status[5:2] != 0) fail($sformatf("STATUS error bits %b stay set after the clearing write", status[5:2]));
  endtask

  // resets
  task automatic hold_clk_reset();
    realtime start;
    int edges;
    start = $realtime;
    edges = 0;
    rst_n = 1'b0;
    while ($realtime - start < 40.0 || edges < 16) begin
      @(posedge clk);
      edges++;
    end
    #(0.1234);
  endtask

  task automatic hold_apb_reset();
    realtime start;
    int edges;
    start = $realtime;
    edges = 0;
    presetn = 1'b0;
    while ($realtime - start < 40.0 || edges < 4) begin
      @(posedge pclk);
      edges++;
    end
    #(1.0);
  endtask

  // assert at a pclk falling edge and release at the first one after the minimum length
  task automatic reset_pulse(input bit clk_domain, input bit apb_domain, input real extra_ns);
    realtime start;
    @(negedge pclk);
    start = $realtime;
    if (clk_domain) rst_n = 1'b0;
    if (apb_domain) presetn = 1'b0;
    do @(negedge pclk);
    while ($realtime - start < 40.0 + extra_ns || (clk_domain && rst_low_edges < 16)
           || (apb_domain && presetn_low_edges < 4));
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic power_up();
    checking = 1'b0;
    fork
      begin
        hold_clk_reset();
        rst_n = 1'b1;
      end
      begin
        hold_apb_reset();
        presetn = 1'b1;
      end
      begin
        // Switch the RTL assertions on once both synchronized resets are asserted (two edges of each
        // clock with its pin low), while the pins are still held low. Their own guard,
        // disable iff (reset !== 1'b0), then keeps them off until the reset is released.
        while (rst_low_edges < 3 || presetn_low_edges < 3) @(negedge clk);
        if (!assertions_on) $display("[%s] reset has acted, RTL assertions on", now());
        assertions_on = 1'b1;
        $asserton;
      end
    join
    repeat (4) @(posedge pclk);
    last_clk_rise = $realtime;
    last_pclk_rise = $realtime;
    clk_outputs_changed = 0;
    apb_outputs_changed = 0;
    ports_closed_expected = 1'b1;
    checking = 1'b1;
    progress_cycle = cycle;
    $display("[%s] reset done (rst_n and presetn at their minimum length)", now());
  endtask

  task automatic read_id();
    logic [31:0] value;
    apb_read(ID, value);
    if (value[31:8] !== 24'h4D5401 || value[7:0] < 6 || value[7:0] > 10)
      fail($sformatf("ID reads %h", value));
    else engines = value[7:0];
  endtask

  // segments
  task automatic start_segment(input int segment);
    @(posedge clk);
    track_segment = segment;
    track_position = 0;
    track_repetition = 0;
    track_segment_events = 0;
    stub_segment = segment;
    stub_position = 0;
    stub_repetition = 0;
    stub_segment_events = 0;
    stub_offer_event = -1;
    monitor_segment = segment;
    monitor_position = 0;
    monitor_repetition = 0;
    monitor_events = 0;
    monitor_word = 0;
    first_valid_event = -1;
    cand_percent = cand_percent_of(segment);
    hold_output = header_field(segment, 32, 1);
    track_on = 1'b1;
    stub_on = 1'b1;
    monitor_on = 1'b1;
    progress_cycle = cycle;
    $display("[%s] segment %0d: %0d events", now(), segment, events_of(segment));
  endtask

  task automatic finish_segment(input int segment);
    while (!(monitor_done() && track_done() && stub_done())) @(posedge clk);
    $display("[%s] segment %0d: all %0d events checked", now(), segment, events_of(segment));
    report_figures(segment);
    if (header_field(segment, 35, 1)) begin
      expect_status_errors(header_field(segment, 36, 4), $sformatf("segment %0d", segment));
      clear_status_errors();
    end
  endtask

  task automatic run_segment(input int segment);
    start_segment(segment);
    finish_segment(segment);
  endtask

  task automatic report_figures(input int segment);
    int total;
    longint latency;
    longint worst;
    int worst_event;
    string listing;
    real interval;
    total = events_of(segment);
    if (total > EVENTS || total < 10) return;
    interval = real'(first_valid_cycle[total - 1] - first_valid_cycle[8]) / real'(total - 9);
    if (header_field(segment, 33, 1)) begin
      worst = 0;
      worst_event = 0;
      for (int i = 0; i < total; i++) begin
        latency = first_valid_cycle[i] - last_stub_cycle[i];
        if (latency > worst) begin
          worst = latency;
          worst_event = i;
        end
      end
      $display("[%s] largest latency in event %0d: last stub taken in cycle %0d, first candidate valid in cycle %0d",
               now(), worst_event, last_stub_cycle[worst_event], first_valid_cycle[worst_event]);
      listing = "";
      for (int i = 0; i < total; i++) listing = {listing, $sformatf(" %0d", first_valid_cycle[i] - last_stub_cycle[i])};
      $display("[%s] latency of each event:%s", now(), listing);
      listing = "";
      for (int i = 1; i < total; i++) listing = {listing, $sformatf(" %0d", first_valid_cycle[i] - first_valid_cycle[i - 1])};
      $display("[%s] interval before each event:%s", now(), listing);
      $display("FIGURE event_interval_cycles %0.2f", interval);
      $display("FIGURE latency_cycles %0d", worst);
      // Report a missed goal without failing the run, because sign-off judges the goals.
      if (interval > 20.0) $display("[%s] NOTE: event interval %0.2f cycles is above the goal of 20", now(), interval);
      if (worst > 36) $display("[%s] NOTE: latency %0d cycles is above the goal of 36", now(), worst);
    end
    if (header_field(segment, 34, 1)) $display("FIGURE random_interval_cycles %0.2f", interval);
  endtask

  // tests
  task automatic start_traffic();
    power_up();
    read_id();
    load_tables(0);
    set_run(1'b1);
  endtask

  task automatic test_segments();
    start_traffic();
    for (int s = 0; s < segments; s++) run_segment(s);
    expect_status_errors(4'b0000, "end of run");
  endtask

  task automatic test_workload();
    start_traffic();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    run_segment(0);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    expect_status_errors(4'b0000, "end of workload");
  endtask

  task automatic test_framing();
    start_traffic();
    for (int s = 0; s < segments; s++) run_segment(s);
  endtask

  // engines in the order 7, 0, 6, 1, ... so that consecutive reads never use the same engine
  function automatic int alternate_engine(input int position);
    return position % 2 ? position / 2 : engines - 1 - position / 2;
  endfunction

  task automatic read_engine_value(input int engine, input int entry, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(table_address(engine, entry), value);
    if (value !== expected)
      fail($sformatf("table of engine %0d entry %0d reads %h, expected its own value %h", engine, entry, value, expected));
  endtask

  task automatic test_tables();
    logic [31:0] engine_values [0:15];
    logic [31:0] value;
    logic [31:0] status;
    logic [40:0] line;
    int engine;
    int entry;

    power_up();

    // check the identity and the address decoder
    read_id();
    apb_read(ID | 16'h0003, value);
    if (value[31:8] !== 24'h4D5401) fail($sformatf("ID at a byte offset reads %h", value));
    apb_read(CONTROL, value);
    if (value !== 32'h0) fail($sformatf("CONTROL reads %h after reset", value));
    wait_idle();
    apb_read(STATUS, status);
    if (status[8] !== 1'b0 || status[5:2] !== 4'b0) fail($sformatf("STATUS reads %h after reset", status));
    apb_expect_error(16'h000C, 1'b0, 0, "unmapped");
    apb_expect_error(16'h000C, 1'b1, 32'hFFFF_FFFF, "unmapped");
    apb_expect_error(16'h0FFC, 1'b0, 0, "unmapped");
    apb_expect_error(ID, 1'b1, 32'h1234_5678, "ID is read-only");
    apb_expect_error(16'h3000, 1'b0, 0, "TABLE_ALL is write-only");
    apb_expect_error(16'h33FC, 1'b0, 0, "TABLE_ALL is write-only");
    apb_expect_error(16'h3400, 1'b1, 32'h0, "unmapped");
    apb_expect_error(16'hFFFC, 1'b0, 0, "unmapped");
    if (engines < 8) apb_expect_error(table_address(engines, 3), 1'b0, 0, "engine out of range");
    read_id();

    // load every entry through TABLE_ALL and read the tables back
    load_tables(0);
    engine = seed % engines;
    for (int i = 0; i < 256; i++) read_table(engine, i);
    for (int e = 0; e < engines; e++) begin
      for (int k = 0; k < 8; k++) read_table(e, (e * 37 + k * 53 + 11) % 256);
    end
    $display("[%s] table of engine %0d read back in full, 8 entries of every engine", now(), engine);

    // write one engine's own entry
    entry = (seed * 29 + 7) % 256;
    engine = (seed + 1) % engines;
    apb_write(table_address(engine, entry), ~table_now[entry]);
    apb_read(table_address(engine, entry), value);
    if (value !== ~table_now[entry]) fail($sformatf("engine %0d entry %0d reads %h after its own write", engine, entry, value));
    read_table((engine + 1) % engines, entry);
    apb_write(table_address(engine, entry), table_now[entry]);
    read_table(engine, entry);

    // give one entry a different value in every engine and read it back changing engine each time
    entry = (seed * 53 + 19) % 256;
    for (int e = 0; e < engines; e++) begin
      engine_values[e] = {next_random(misc_random) & 32'hFFFF_FFF0} | 32'(e);
      apb_write(table_address(e, entry), engine_values[e]);
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < engines; i++) read_engine_value(alternate_engine(i), entry, engine_values[alternate_engine(i)]);
    end
    $display("[%s] entry %0d holds a different value in each of %0d engines", now(), entry, engines);

    // restore the entry through TABLE_ALL and read it from every engine
    write_tables(entry, table_now[entry]);
    for (int i = 0; i < engines; i++) read_table(alternate_engine(i), entry);

    // rewrite one engine's entry and check that the others keep the broadcast value
    engine = (seed + 3) % engines;
    entry = (seed * 71 + 101) % 256;
    value = table_now[entry] ^ 32'h5A5A_A5A5;
    apb_write(table_address(engine, entry), value);
    for (int i = 0; i < engines; i++) begin
      if (alternate_engine(i) == engine) read_engine_value(engine, entry, value);
      else read_table(alternate_engine(i), entry);
      read_table(alternate_engine(engines - 1 - i), (entry + i + 1) % 256);
    end
    apb_write(table_address(engine, entry), table_now[entry]);
    for (int i = 0; i < engines; i++) read_table(alternate_engine(i), entry);
    $display("[%s] engine %0d entry %0d rewritten alone, the other engines keep the broadcast value", now(), engine, entry);

    // refuse table access while running
    set_run(1'b1);
    apb_read(CONTROL, value);
    if (value !== 32'h1) fail($sformatf("CONTROL reads %h after run was set", value));
    repeat (4) @(posedge pclk);
    apb_read(STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.idle is set while run is set");
    apb_expect_error(broadcast_address(entry), 1'b1, 32'h0, "table write while running");
    apb_expect_error(table_address(0, entry), 1'b0, 0, "table read while running");

    // clear run while the sorter holds events, then try a table write
    cand_forced_low = 1'b1;
    start_segment(0);
    repeat (800) @(posedge clk);
    set_run(1'b0);
    repeat (4) @(posedge pclk);
    apb_read(STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.idle is set while the sorter holds candidates");
    line = table_stream[segment_table_first[1]];
    apb_expect_error(broadcast_address(line[39:32]), 1'b1, line[31:0], "table write with events held");
    apb_expect_error(table_address(engines - 1, line[39:32]), 1'b1, line[31:0], "table write with events held");
    @(posedge clk);
    cand_forced_low = 1'b0;
    wait_idle();
    check_stopped("run cleared with the sorter held");
    if (!stub_done()) begin
      set_run(1'b1);
      finish_segment(0);
      set_run(1'b0);
      wait_idle();
    end else begin
      finish_segment(0);
    end
    read_table(0, line[39:32]);

    // rewrite entries through TABLE_ALL and read them from every engine
    load_tables(1);
    for (int e = 0; e < engines; e++) read_table(e, line[39:32]);
    set_run(1'b1);
    run_segment(1);
    expect_status_errors(4'b0000, "end of run");

    // clear STATUS, which leaves idle alone
    set_run(1'b0);
    wait_idle();
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_read(STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0) fail($sformatf("STATUS reads %h after writing ones", status));
  endtask

  task automatic check_stopped(input string where);
    if (stub_events != track_events)
      fail($sformatf("%s: ports stopped at %0d stub events and %0d track events", where, stub_events, track_events));
    if (stub_event_words != 0 || track_event_beats != 0)
      fail($sformatf("%s: a port stopped inside an event (%0d stub words, %0d track beats)", where,
                     stub_event_words, track_event_beats));
    if (monitor_events != stub_segment_events)
      fail($sformatf("%s: idle with %0d events taken but %0d events out", where, stub_segment_events, monitor_events));
    $display("[%s] %s: stopped after %0d events of the segment", now(), where, stub_segment_events);
  endtask

  // the neighbours keep offering while the ports drain to the stop event
  task automatic stop_and_resume(input string where);
    free_order = 1'b1;
    set_run(1'b0);
    wait_idle();
    check_stopped(where);
    ports_closed_expected = 1'b1;
    repeat (100) @(posedge clk);
    check_stopped(where);
    set_run(1'b1);
    free_order = 1'b0;
  endtask

  task automatic test_run_stop();
    logic [31:0] status;
    start_traffic();

    // clear run at several points with tracks ahead of stubs
    start_segment(0);
    while (track_segment_events < 6) @(posedge clk);
    for (int i = 0; i < 2000 && stub_event_words == 0 && !stub_done(); i++) @(posedge clk);
    stop_and_resume("stub port inside an event");
    while (track_segment_events < 14) @(posedge clk);
    for (int i = 0; i < 2000 && track_event_beats == 0 && !track_done(); i++) @(posedge clk);
    stop_and_resume("track port inside an event");
    while (track_segment_events < 22) @(posedge clk);
    stop_and_resume("tracks ahead");
    finish_segment(0);

    // clear run while the sorter holds the output
    cand_forced_low = 1'b1;
    start_segment(1);
    for (int i = 0; i < 2000 && stub_segment_events < 4; i++) @(posedge clk);
    repeat (100) @(posedge clk);
    set_run(1'b0);
    repeat (200) @(posedge clk);
    apb_read(STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.idle is set while the sorter holds candidates");
    @(posedge clk);
    cand_forced_low = 1'b0;
    wait_idle();
    check_stopped("sorter held");
    set_run(1'b1);
    finish_segment(1);
    expect_status_errors(4'b0000, "end of run");
  endtask

  task automatic wait_mid_traffic(input int events);
    while (stub_segment_events < events) @(posedge clk);
    repeat (below(misc_random, 16)) @(posedge clk);
    #(0.1234);
  endtask

  task automatic request_abort(input int segment);
    @(posedge clk);
    while (rst_low_edges < 5) @(posedge clk);
    abort_segment = segment;
    abort_request = 1'b1;
  endtask

  task automatic check_control(input logic [31:0] expected, input string where);
    logic [31:0] value;
    apb_read(CONTROL, value);
    if (value !== expected) fail($sformatf("%s: CONTROL reads %h, expected %h", where, value, expected));
  endtask

  // restart after a clk-domain reset, which needs run to be seen low and then high
  task automatic restart_after_clk_reset(input bit run_kept);
    logic [31:0] status;
    int entry;
    entry = known_entry(seed * 13);
    if (run_kept) begin
      check_control(32'h1, "after rst_n");
      apb_expect_error(table_address(0, entry), 1'b0, 0, "table read before run was cleared");
      apb_write(CONTROL, 32'h1);
      repeat (100) @(posedge clk);
    end else begin
      check_control(32'h0, "after both resets");
    end
    apb_read(STATUS, status);
    if (status[5:2] !== 4'b0) fail($sformatf("STATUS error bits %b survive the clk-domain reset", status[5:2]));
    apb_write(CONTROL, 32'h0);
    wait_idle();
    read_table(engines - 1, entry);
    set_run(1'b1);
  endtask

  task automatic expect_clk_reset_flag();
    logic [31:0] status;
    apb_read(STATUS, status);
    if (status[1] !== 1'b1) fail("STATUS.clk_reset is not set after rst_n");
    apb_write(STATUS, 32'h2);
    apb_read(STATUS, status);
    if (status[1] !== 1'b0) fail("STATUS.clk_reset stays set after the clearing write");
  endtask

  // reset during traffic, then read STATUS in the first pclk cycle after the release
  task automatic clk_reset_in_traffic(input int next_segment, input bit long_reset, input bit with_apb_reset);
    logic [31:0] status;
    logic [31:0] value;
    realtime start;
    bit error;
    int polls;
    @(negedge pclk);
    if (with_apb_reset) $display("[%s] rst_n and presetn asserted in traffic", now());
    else $display("[%s] rst_n asserted in traffic", now());
    start = $realtime;
    rst_n = 1'b0;
    if (with_apb_reset) presetn = 1'b0;
    fork
      request_abort(next_segment);
      begin
        if (long_reset) begin
          polls = 0;
          status = '0;
          while (!status[8] && polls < 20) begin
            apb_read(STATUS, status);
            polls++;
          end
          if (!status[8]) fail("STATUS.clk_in_reset never rose during rst_n");
          apb_expect_error(table_address(0, known_entry(5)), 1'b0, 0, "table read in clk-domain reset");
        end
      end
    join
    do @(negedge pclk);
    while ($realtime - start < 40.0 || rst_low_edges < 16 || (with_apb_reset && presetn_low_edges < 4));
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_transfer(STATUS, 1'b0, 0, value, error);
    if (error) fail("STATUS read in the first cycle after the reset ended with pslverr");
    else if (!with_apb_reset && value[1] !== 1'b1)
      fail($sformatf("STATUS reads %h right after rst_n, clk_reset not set", value));
  endtask

  // resets in every cycle of a table access between the clocks
  task automatic sweep_resets(input bit clk_domain, input bit apb_domain);
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit write;
    int entry;
    longint start;
    int span;
    int tries;
    int offsets;
    int recovered;
    string which;

    // measure one table read in the clock that the sweep steps
    entry = known_entry(seed);
    @(negedge pclk);
    start = clk_domain ? cycle : longint'($realtime / 10.0);
    apb_transfer(table_address(0, entry), 1'b0, 0, value, error);
    span = int'((clk_domain ? cycle : longint'($realtime / 10.0)) - start);
    offsets = span + (clk_domain ? 6 : 3);
    if (clk_domain && apb_domain) which = "both resets";
    else if (clk_domain) which = "rst_n";
    else which = "presetn";
    $display("[%s] sweeping %s over %0d offsets of a %0d-cycle table access", now(), which, offsets, span);
    recovered = 0;

    for (int offset = 0; offset < offsets; offset++) begin
      entry = known_entry(offset * 41 + seed);
      write = offset % 2;
      fork
        begin
          apb(write ? broadcast_address(entry) : table_address(offset % engines, entry), write,
              table_now[entry], value, error);
          if (!write && !error && value !== table_now[entry])
            fail($sformatf("table read cut by a reset at offset %0d returned %h, expected %h", offset, value,
                           table_now[entry]));
          if (error && !clk_domain)
            fail($sformatf("table access cut by presetn at offset %0d ended with pslverr", offset));
          recovered += !error;
        end
        begin
          @(negedge pclk);
          if (clk_domain) begin
            repeat (offset) @(posedge clk);
            #(0.1234);
          end else begin
            repeat (offset) @(posedge pclk);
            #(1.2345);
          end
          fork
            begin
              if (clk_domain) begin
                hold_clk_reset();
                rst_n = 1'b1;
              end
            end
            begin
              if (apb_domain) begin
                hold_apb_reset();
                presetn = 1'b1;
              end
            end
          join
        end
      join

      // retry the next access while the clk domain leaves reset
      tries = 0;
      error = 1'b1;
      while (error && tries < 20) begin
        apb(table_address(engines - 1 - offset % engines, entry), 1'b0, 0, value, error);
        tries++;
      end
      if (error) fail($sformatf("table reads fail after the reset at offset %0d", offset));
      else if (value !== table_now[entry])
        fail($sformatf("table entry %0d reads %h after the reset at offset %0d, expected %h", entry, value, offset,
                       table_now[entry]));
      if (clk_domain && !apb_domain) expect_clk_reset_flag();
    end
    $display("[%s] sweep done, %0d of %0d cut accesses completed without pslverr", now(), recovered, offsets);

    // start an access in the first pclk cycle after each reset
    for (int round = 0; round < 3; round++) begin
      entry = known_entry(round * 97 + seed);
      reset_pulse(clk_domain, apb_domain, 0.0);
      apb_transfer(table_address(round % engines, entry), 1'b0, 0, value, error);
      if (!error && value !== table_now[entry])
        fail($sformatf("table read right after the reset returned %h, expected %h", value, table_now[entry]));
      if (error && !clk_domain) fail("table read right after presetn ended with pslverr");
      apb_read(ID, value);
      if (value[31:8] !== 24'h4D5401) fail($sformatf("ID reads %h after the reset", value));
      if (clk_domain && !apb_domain) expect_clk_reset_flag();
    end
    wait_idle();
  endtask

  // with scan_mode set the reset bypasses its synchronizer, so the ports close at the first edge
  task automatic scan_mode_reset();
    @(negedge clk);
    if (track_ready !== 1'b1) fail("track_ready is low on an open and empty block");
    scan_mode = 1'b1;
    @(negedge clk);
    #(0.1234);
    $display("[%s] rst_n asserted with scan_mode set", now());
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (track_ready !== 1'b0) fail("track_ready is still high one edge after rst_n fell with scan_mode set");
    hold_clk_reset();
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_mode = 1'b0;
  endtask

  task automatic test_reset_clk();
    start_traffic();

    // hold rst_n long in traffic, reading STATUS and a table during it
    start_segment(0);
    wait_mid_traffic(4);
    clk_reset_in_traffic(1, 1'b1, 1'b0);
    restart_after_clk_reset(1'b1);
    expect_clk_reset_flag();

    // pulse rst_n at its minimum length in traffic
    wait_mid_traffic(3);
    clk_reset_in_traffic(2, 1'b0, 1'b0);
    restart_after_clk_reset(1'b1);
    expect_clk_reset_flag();
    finish_segment(2);

    // assert rst_n in every cycle of a table access
    set_run(1'b0);
    wait_idle();
    ports_closed_expected = 1'b1;
    sweep_resets(1'b1, 1'b0);
    set_run(1'b1);
    repeat (20) @(posedge clk);
    scan_mode_reset();
    restart_after_clk_reset(1'b1);
    expect_clk_reset_flag();
    run_segment(3);
    expect_status_errors(4'b0000, "end of run");
  endtask

  task automatic presetn_in_traffic(input string where);
    logic [31:0] value;
    bit error;
    $display("[%s] presetn asserted in traffic", now());
    fork
      begin
        apb(STATUS, 1'b0, 0, value, error);
        if (error) fail("STATUS read across presetn ended with pslverr");
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        #(2.0);
        hold_apb_reset();
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_read(CONTROL, value);
    if (value !== 32'h0) fail($sformatf("CONTROL reads %h after presetn", value));
    apb_read(STATUS, value);
    if (value[1] !== 1'b0) fail("STATUS.clk_reset is set after presetn");
    wait_idle();
    check_stopped(where);
    set_run(1'b1);
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    start_traffic();

    // stop the clk domain at an event boundary with presetn alone, losing no event
    start_segment(0);
    wait_mid_traffic(4);
    presetn_in_traffic("presetn with an access pending");
    finish_segment(0);

    // pulse presetn at its minimum length, with an access in the first cycle after it
    start_segment(1);
    wait_mid_traffic(5);
    reset_pulse(1'b0, 1'b1, 0.0);
    apb_transfer(CONTROL, 1'b0, 0, value, error);
    if (error || value !== 32'h0) fail($sformatf("CONTROL read right after presetn: pslverr %b, data %h", error, value));
    wait_idle();
    check_stopped("presetn at minimum length");
    set_run(1'b1);
    finish_segment(1);

    // assert presetn in every cycle of a table access
    set_run(1'b0);
    wait_idle();
    ports_closed_expected = 1'b1;
    sweep_resets(1'b0, 1'b1);
    set_run(1'b1);
    run_segment(2);
    run_segment(3);
    expect_status_errors(4'b0000, "end of run");
  endtask

  task automatic random_inputs();
    $display("[%s] random stream inputs before the first reset", now());
    repeat (300) begin
      @(negedge clk);
      track_valid = next_random(track_random) & 1;
      track_last = next_random(track_random) & 1;
      track_data = {next_random(track_random), next_random(track_random), next_random(track_random),
                    next_random(track_random)};
      stub_valid = next_random(stub_random) & 1;
      stub_last = next_random(stub_random) & 1;
      stub_data = {next_random(stub_random), next_random(stub_random)};
      cand_ready = next_random(cand_random) & 1;
    end
    track_valid = 1'b0;
    stub_valid = 1'b0;
  endtask

  task automatic test_reset_both();
    start_traffic();

    // pulse both resets at their minimum length in traffic
    start_segment(0);
    wait_mid_traffic(4);
    clk_reset_in_traffic(1, 1'b0, 1'b1);
    restart_after_clk_reset(1'b0);
    finish_segment(1);

    // assert both in every cycle of a table access
    set_run(1'b0);
    wait_idle();
    ports_closed_expected = 1'b1;
    sweep_resets(1'b1, 1'b1);
    set_run(1'b1);
    run_segment(2);
    run_segment(3);
    expect_status_errors(4'b0000, "end of run");
  endtask

  // main
  initial begin : main
    real units;
    // Judge no assertion before reset has acted. Before its first reset the design's registers are
    // unknown, but reset_sync takes the high rst_n pin and drives its output to a known 0 at the second
    // clk edge, which opens the RTL assertions' guard, disable iff (reset !== 1'b0), over unknown state.
    // power_up switches them on again once the reset has acted.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    units = $floor(period_ns * 10000.0 + 0.5);
    clk_low_ns = $floor(units / 2.0) / 10000.0;
    clk_high_ns = (units - $floor(units / 2.0)) / 10000.0;
    stub_random = 32'h9E37_79B9 ^ (seed * 32'h0001_0001 + 1);
    track_random = 32'h85EB_CA6B ^ (seed * 32'h0002_0003 + 7);
    cand_random = 32'hC2B2_AE35 ^ (seed * 32'h0004_0005 + 11);
    misc_random = 32'h27D4_EB2F ^ (seed * 32'h0008_0009 + 13);
    // Keep pclk edges off the clk edges, so that no simulator has to order them. In units of 100 fs
    // the clk edges end in 0 or 5 and the pclk edges in 3.
    pclk_phase_ns = (10.0 * real'(below(misc_random, 999)) + 3.0) / 10000.0;
    for (int i = 0; i < EVENTS; i++) begin
      last_stub_cycle[i] = 0;
      first_valid_cycle[i] = 0;
    end
    $display("[%s] test %s, seed %0d, clk period %0.4f ns, pclk 10 ns", now(), test_name, seed, period_ns);

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(pclk_phase_ns);
        forever #(5.0) pclk = ~pclk;
      end
    join_none

    case (test_name)
      "workload": case_name = "workload";
      "random": case_name = "random";
      "tables": case_name = "tables";
      "limits": case_name = "limits";
      "framing": case_name = "framing";
      "refill": case_name = "refill";
      "run_stop": case_name = "run_stop";
      "reset_clk", "reset_apb", "reset_both": case_name = "resets";
      default: case_name = "";
    endcase
    if (case_name == "") begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    load_case(case_name);
    if (test_name == "reset_both") begin
      random_inputs();
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    configured = 1'b1;

    case (test_name)
      "workload": test_workload();
      "tables": test_tables();
      "framing": test_framing();
      "run_stop": test_run_stop();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: test_segments();
    endcase

    // wait for stray words after the last event
    repeat (200) @(posedge clk);
    finish_bench();
  end

  // A run that the simulator ends before the bench's verdict, for example at an assertion's $error
  // when it stops at the first error, must not look like a pass.
  final begin
    if (!verdict_given) $display("BENCH FAIL: the run ended at %s before the bench's verdict", now());
  end

  // watchdog
  initial begin : watchdog
    #(1000000.0);
    fail("watchdog: the run exceeded 1 ms of simulated time");
    finish_bench();
  end

endmodule
