// Table RAM wrapper

module table_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  // The macro's clock runs only in the cycles in which it acts. The gate and the macro's enable pin take the same
  // signal, with no register between them, so the gate passes exactly the edges at which the macro reads or writes.
  clock_gate u_clk_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // The macro's clock pin rises only in a cycle in which its enable or the scan enable is set. The block runs on the
  // gated edge ahead of the registers' updates, so it reads the enable that the gate's latch holds. An edge to an
  // unknown level, which comes only from an unknown enable before reset, is not counted.
  always @(posedge ram_clk) begin
    assert (ram_clk !== 1'b1 || enable || scan_en)
      else $error("table_ram %m: macro clock rose with enable %b and scan_en %b", enable, scan_en);
  end

endmodule
