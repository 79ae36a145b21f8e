// SRAM clock gate forced open

// A second top for the gate self-test only. It forces the latch of one SRAM clock gate to 1 for
// FAULT_CYCLES cycles shortly after the first reset, so that the macro clock pin rises in cycles in
// which its enable is clear. The gate's enable port is left alone, because forcing it would also force
// the wrapper's enable, which the assertion reads. The plusarg gate_open selects the gate: table (the
// table of engine 0) or bank_read (the read port of bank 0).
module gate_open;

  localparam int START_CYCLES = 20;
  localparam int FAULT_CYCLES = 8;

  string gate;

  initial begin
    if (!$value$plusargs("gate_open=%s", gate)) gate = "";
    if (gate != "table" && gate != "bank_read") begin
      $display("gate_open: no gate selected, +gate_open=table or +gate_open=bank_read");
      $fatal(1, "gate_open: no gate selected");
    end

    // wait for the end of the first reset, after which the bench has switched its assertions on
    wait (hirta_mtm_tb.dut.g_engine[0].u_engine.reset === 1'b1);
    wait (hirta_mtm_tb.dut.g_engine[0].u_engine.reset === 1'b0);
    repeat (START_CYCLES) @(posedge hirta_mtm_tb.clk);

    // open the latch while the clock is low, so that the next rising edge is the first one passed
    @(negedge hirta_mtm_tb.clk);
    if (gate == "table") begin
      $display("gate_open: latch of the engine 0 table gate forced to 1 for %0d cycles", FAULT_CYCLES);
      force hirta_mtm_tb.dut.g_engine[0].u_engine.u_table.u_clk_gate.u_cell.enable_latched = 1'b1;
    end else begin
      $display("gate_open: latch of the bank 0 read gate forced to 1 for %0d cycles", FAULT_CYCLES);
      force hirta_mtm_tb.dut.g_bank[0].u_bank.u_ram.u_read_gate.u_cell.enable_latched = 1'b1;
    end
    repeat (FAULT_CYCLES) @(negedge hirta_mtm_tb.clk);

    release hirta_mtm_tb.dut.g_engine[0].u_engine.u_table.u_clk_gate.u_cell.enable_latched;
    release hirta_mtm_tb.dut.g_bank[0].u_bank.u_ram.u_read_gate.u_cell.enable_latched;
    $display("gate_open: latch released");
  end

endmodule
