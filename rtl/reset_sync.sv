// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stages;

  // Synchronize both edges of the pin. No flop in the design has an
  // asynchronous reset, so assertion also waits for the second edge.
  always_ff @(posedge clk) begin
    stages[0] <= !reset_n_in;
    stages[1] <= stages[0];
  end

  // bypass in scan mode
  assign reset = scan_mode ? !reset_n_in : stages[1];

endmodule
