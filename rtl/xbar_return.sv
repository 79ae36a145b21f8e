// Crossbar return side

module xbar_return
  import hirta_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [BANKS-1:0]                     grant_valid,
  input  logic [BANKS-1:0][ENGINE_BITS-1:0]    grant_engine,
  input  logic [BANKS-1:0][WORD_BITS-1:0]      rd_data,
  output logic [MATCH_ENGINES-1:0]             ret_valid,
  output logic [MATCH_ENGINES-1:0][WORD_BITS-1:0] ret_data
);

  // bank to engine selects, lined up with the bank data
  logic [MATCH_ENGINES-1:0][BANKS-1:0] select;
  logic [MATCH_ENGINES-1:0][WORD_BITS-1:0] selected_data;

  // decode the tag one stage early
  always_ff @(posedge clk) begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (reset) begin
          select[e][b] <= 1'b0;
        end else begin
          select[e][b] <= grant_valid[b] && (grant_engine[b] == ENGINE_BITS'(e));
        end
      end
    end
  end

  // One head per engine port means at most one bank answers an engine in a cycle, so an AND-OR mux is enough.
  always_comb begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      selected_data[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected_data[e] = selected_data[e] | (rd_data[b] & {WORD_BITS{select[e][b]}});
      end
    end
  end

  // return registers
  // No stage of the return path may stall, because returns keep issue order only through the fixed bank latency.
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= '0;
    end else begin
      for (int e = 0; e < MATCH_ENGINES; e++) begin
        ret_valid[e] <= |select[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MATCH_ENGINES; e++) begin
      if (|select[e]) begin
        ret_data[e] <= selected_data[e];
      end
    end
  end

  // check the one-bank-per-engine rule
  for (genvar e = 0; e < MATCH_ENGINES; e++) begin : g_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) (select[e] & (select[e] - 1'b1)) == '0);
  end

endmodule
