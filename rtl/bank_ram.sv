// Track bank RAM wrapper

module bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Each macro port's clock runs only in the cycles in which that port acts. Each gate and its port's enable pin
  // take the same signal, with no register between them.
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // Each macro clock pin rises only in a cycle in which its port's enable or the scan enable is set. Each block runs
  // on the gated edge ahead of the registers' updates, so it reads the enable that the gate's latch holds. An edge
  // to an unknown level, which comes only from an unknown enable before reset, is not counted.
  always @(posedge read_clk) begin
    assert (read_clk !== 1'b1 || read_enable || scan_en)
      else $error("bank_ram %m: read clock rose with read_enable %b and scan_en %b", read_enable, scan_en);
  end

  always @(posedge write_clk) begin
    assert (write_clk !== 1'b1 || write_enable || scan_en)
      else $error("bank_ram %m: write clock rose with write_enable %b and scan_en %b", write_enable, scan_en);
  end

endmodule
