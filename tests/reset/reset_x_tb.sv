// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 1.7;
  localparam real RESET_SKEW_NS = 2.3;
  localparam real RST_N_LOW_NS = 40.0;
  localparam int  RST_N_LOW_CYCLES = 16;
  localparam int  PRESETN_LOW_CYCLES = 4;
  localparam int  CLK_RESET_EDGES = 4;
  localparam int  PCLK_RESET_EDGES = 3;
  localparam int  IDLE_CLK_CYCLES = 400;
  localparam int  APB_TIMEOUT = 64;
  localparam int  STREAM_TIMEOUT = 2000;
  localparam int  REPORTED_UNKNOWNS = 3;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ID = 16'h0008;
  localparam logic [15:0] TABLE_ENGINE_0 = 16'h1000;
  localparam logic [15:0] TABLE_ALL = 16'h3000;

  // The widest windows and no shifts, so that a stub at the track's phi matches.
  localparam logic [31:0] OPEN_ENTRY = {9'd0, 4'd15, 5'd31, 5'd0, 9'd0};

  // The payload inputs are X until both power-up resets have ended, with every valid and select at 0.
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [127:0]  track_data = 'x;
  logic          track_valid = 1'b0;
  logic          track_last = 1'bx;
  logic          track_ready;
  logic [63:0]   stub_data = 'x;
  logic          stub_valid = 1'b0;
  logic          stub_last = 1'bx;
  logic          stub_ready;
  logic [63:0]   cand_data;
  logic          cand_valid;
  logic          cand_last;
  logic          cand_ready = 1'b0;
  logic [15:0]   apb_paddr = 'x;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'bx;
  logic [31:0]   apb_pwdata = 'x;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  // cand_data and apb_prdata are data, qualified by cand_valid and apb_pready, and are not checked here.
  typedef enum int {TRACK_READY, STUB_READY, CAND_VALID, CAND_LAST, SCAN_OUT, APB_PREADY, APB_PSLVERR, OUTPUTS}
    control_output_t;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{"track_ready", "stub_ready", "cand_valid", "cand_last", "scan_out",
                                               "apb_pready", "apb_pslverr"};

  bit    clk_checking = 1'b0;
  bit    pclk_checking = 1'b0;
  bit    failed = 1'b0;
  string phase = "power-up reset";
  int    samples [OUTPUTS];
  int    unknowns [OUTPUTS];
  int    events_out = 0;
  int    random_state = 7;

  hirta_mtm dut (.*);

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  // check the control outputs in the middle of every cycle
  function automatic void sample(control_output_t which, logic [15:0] value);
    samples[which]++;
    if ($isunknown(value)) begin
      unknowns[which]++;
      if (unknowns[which] <= REPORTED_UNKNOWNS) begin
        $display("unknown: %s is %s at %.3f ns (%s)", OUTPUT_NAMES[which],
                 which == SCAN_OUT ? $sformatf("%b", value) : $sformatf("%b", value[0]), $realtime, phase);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (clk_checking) begin
      sample(TRACK_READY, 16'(track_ready));
      sample(STUB_READY, 16'(stub_ready));
      sample(CAND_VALID, 16'(cand_valid));
      sample(CAND_LAST, 16'(cand_last));
      if (scan_mode === 1'b0) begin
        sample(SCAN_OUT, scan_out);
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      sample(APB_PREADY, 16'(apb_pready));
      sample(APB_PSLVERR, 16'(apb_pslverr));
    end
  end

  // start checking once each reset has acted
  initial begin
    repeat (CLK_RESET_EDGES) @(posedge clk);
    clk_checking = 1'b1;
  end

  initial begin
    repeat (PCLK_RESET_EDGES) @(posedge pclk);
    pclk_checking = 1'b1;
  end

  // The sorter takes candidates on most cycles.
  always @(negedge clk) begin
    random_state = random_state * 1103515245 + 12345;
    cand_ready = random_state[20:18] != 3'd0;
  end

  task automatic fail(input string message);
    $display("RESET X FAIL: %s (%s, %.3f ns)", message, phase, $realtime);
    failed = 1'b1;
  endtask

  task automatic enter(input string name);
    phase = name;
    $display("phase %s from %.3f ns", name, $realtime);
  endtask

  task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited <= APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited > APB_TIMEOUT) begin
      fail($sformatf("APB access to %h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(address, 1'b1, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of %h to %h ended with pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_access(address, 1'b0, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h ended with pslverr %b", address, error));
    end
  endtask

  task automatic send_track_event(input logic [11:0] phi);
    int waited = 0;
    @(negedge clk);
    track_data = {64'd0, 1'b1, 51'd0, phi};
    track_last = 1'b1;
    track_valid = 1'b1;
    while (track_ready !== 1'b1 && waited <= STREAM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited > STREAM_TIMEOUT) begin
      fail("the track port never took the event");
    end
    @(negedge clk);
    track_valid = 1'b0;
    track_last = 1'b0;
    track_data = '0;
  endtask

  task automatic send_stub_event(input logic [11:0] phi);
    int waited = 0;
    @(negedge clk);
    stub_data = {1'b1, 51'd0, phi};
    stub_last = 1'b1;
    stub_valid = 1'b1;
    while (stub_ready !== 1'b1 && waited <= STREAM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited > STREAM_TIMEOUT) begin
      fail("the stub port never took the event");
    end
    @(negedge clk);
    stub_valid = 1'b0;
    stub_last = 1'b0;
    stub_data = '0;
  endtask

  // count finished candidate events
  always @(posedge clk) begin
    if (cand_valid === 1'b1 && cand_ready === 1'b1 && cand_last === 1'b1) begin
      events_out++;
    end
  end

  task automatic run_event(input logic [11:0] phi);
    int events_before = events_out;
    int waited = 0;
    fork
      send_track_event(phi);
      send_stub_event(phi);
    join
    while (events_out == events_before && waited <= STREAM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (events_out == events_before) begin
      fail("no candidate came out for the event");
    end
  endtask

  task automatic idle_for(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // define the payload inputs
  task automatic release_inputs();
    track_data = '0;
    track_last = 1'b0;
    stub_data = '0;
    stub_last = 1'b0;
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    int clk_low_cycles;

    // power up in both resets at their minimum lengths
    $display("phase %s from %.3f ns, rst_n low %.1f ns, presetn low %0d pclk cycles", phase, $realtime,
             RST_N_LOW_NS, PRESETN_LOW_CYCLES);
    clk_low_cycles = 0;
    fork
      begin
        #(RST_N_LOW_NS);
        rst_n = 1'b1;
      end
      begin
        #(PRESETN_LOW_CYCLES * PCLK_PERIOD_NS);
        presetn = 1'b1;
      end
      while (rst_n !== 1'b1) begin
        @(posedge clk);
        clk_low_cycles += rst_n === 1'b0;
      end
    join
    if (clk_low_cycles < RST_N_LOW_CYCLES) begin
      fail($sformatf("rst_n was low for only %0d clk cycles", clk_low_cycles));
    end
    release_inputs();

    enter("idle after power-up");
    idle_for(IDLE_CLK_CYCLES);

    enter("bring-up over APB");
    apb_read(ID, value);
    if (value !== 32'h4D540108) begin
      fail($sformatf("ID reads %h", value));
    end
    apb_write(STATUS, 32'h0000003E);
    apb_write(TABLE_ALL, OPEN_ENTRY);
    apb_write(CONTROL, 32'h1);

    enter("traffic");
    run_event(12'd100);
    run_event(12'd2000);

    enter("rst_n alone in mid-event");
    fork
      send_track_event(12'd300);
      send_stub_event(12'd300);
    join
    idle_for(3);

    // Offer the next track event while the reset is low, and drop it after the reset as the neighbours must.
    track_data = {64'd0, 1'b1, 51'd0, 12'd900};
    track_last = 1'b1;
    track_valid = 1'b1;
    #(RESET_SKEW_NS);
    rst_n = 1'b0;
    #(RST_N_LOW_NS);
    rst_n = 1'b1;
    idle_for(8);
    track_valid = 1'b0;
    track_last = 1'b0;
    track_data = '0;

    enter("idle after rst_n");
    idle_for(IDLE_CLK_CYCLES);

    enter("restart after rst_n");
    apb_write(STATUS, 32'h0000003E);
    apb_write(CONTROL, 32'h0);
    apb_write(CONTROL, 32'h1);
    run_event(12'd500);

    enter("presetn alone during a table read");
    fork
      apb_access(TABLE_ENGINE_0, 1'b0, 32'h0, value, error);
      begin
        repeat (2) @(posedge pclk);
        #(RESET_SKEW_NS);
        presetn = 1'b0;
        #(PRESETN_LOW_CYCLES * PCLK_PERIOD_NS);
        presetn = 1'b1;
      end
    join

    enter("idle after presetn");
    idle_for(IDLE_CLK_CYCLES);

    enter("restart after presetn");
    apb_write(CONTROL, 32'h1);
    run_event(12'd700);
    apb_write(CONTROL, 32'h0);

    enter("idle at the end");
    idle_for(IDLE_CLK_CYCLES);

    // report each output
    for (int which = 0; which < OUTPUTS; which++) begin
      $display("output %s: %0d samples, %0d unknown", OUTPUT_NAMES[which], samples[which], unknowns[which]);
      if (samples[which] == 0 || unknowns[which] > 0) begin
        failed = 1'b1;
      end
    end
    $display("events: %0d candidate events came out", events_out);
    if (failed) begin
      $display("RESET X FAIL");
      $error("a control output was unknown after reset, or the sequence did not complete");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
