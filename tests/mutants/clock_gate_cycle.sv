// Clock gate stand-in for the mutant proofs

// The proofs run on one clock with plain flip-flops only. A macro behind a gate
// acts only on the edges at which its enable is set, and the gate passes
// exactly those edges, so at the cycle level a gate that passes every edge
// behaves the same. Where a mutant holds an enable at 1, the real gate then
// passes every edge too.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
