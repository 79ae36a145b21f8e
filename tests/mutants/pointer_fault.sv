// Backlog pointer fault

// A third top for the monitor's self-test only. It forces the backlog read pointer of request port 0
// to 3, an index past the end of the backlog, for FAULT_CYCLES cycles shortly after the first reset.
// The register keeps the forced value after the release until the port next loads its head from the
// backlog.
module pointer_fault;

  localparam int START_CYCLES = 20;
  localparam int FAULT_CYCLES = 4;

  initial begin
    // wait for the end of the first reset
    wait (hirta_mtm_tb.dut.u_xbar_request.reset === 1'b1);
    wait (hirta_mtm_tb.dut.u_xbar_request.reset === 1'b0);
    repeat (START_CYCLES) @(posedge hirta_mtm_tb.clk);

    // force the pointer past the backlog
    $display("pointer_fault: read_pointer of port 0 forced to 3 for %0d cycles", FAULT_CYCLES);
    force hirta_mtm_tb.dut.u_xbar_request.g_port[0].read_pointer = 2'd3;
    repeat (FAULT_CYCLES) @(posedge hirta_mtm_tb.clk);
    release hirta_mtm_tb.dut.u_xbar_request.g_port[0].read_pointer;
    $display("pointer_fault: read_pointer of port 0 released");
  end

endmodule
