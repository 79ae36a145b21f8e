// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int SECTION = PATTERN_LENGTH / 3;
  localparam int REPORTED_ERRORS = 4;
  localparam int PROGRESS_CYCLES = 500;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic [127:0]  track_data = '0;
  logic          track_valid = 1'b0;
  logic          track_last = 1'b0;
  logic          track_ready;
  logic [63:0]   stub_data = '0;
  logic          stub_valid = 1'b0;
  logic          stub_last = 1'b0;
  logic          stub_ready;
  logic [63:0]   cand_data;
  logic          cand_valid;
  logic          cand_last;
  logic          cand_ready = 1'b0;
  logic [15:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b1;
  logic          scan_mode = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  int checked [CHAINS];
  int wrong [CHAINS];
  logic observed [CHAINS][$];

  hirta_mtm dut (.*);

  // Place the walking bit of each chain elsewhere, so that two swapped chains of equal length differ.
  function automatic int walking_position(int chain);
    return 3 + chain * (SECTION - 6) / CHAINS;
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN_LENGTH) begin
      return 1'b0;
    end
    if (index < SECTION) begin
      return logic'(index % 2);
    end
    if (index < 2 * SECTION) begin
      return logic'(index - SECTION == walking_position(chain));
    end
    return logic'(index - 2 * SECTION != walking_position(chain));
  endfunction

  // Find the stage count that explains a chain's output, to help the reader of a failure.
  function automatic int explaining_length(int chain);
    for (int stages = 1; stages <= MAX_LENGTH + PATTERN_LENGTH; stages++) begin
      bit fits = 1'b1;
      int compared = 0;
      for (int cycle = stages; cycle < observed[chain].size() && fits; cycle++) begin
        fits = observed[chain][cycle] === (pattern_bit(chain, cycle - stages) ^ logic'(stages % 2));
        compared++;
      end
      if (fits && compared > 2 * SECTION) begin
        return stages;
      end
    end
    return -1;
  endfunction

  function automatic string length_list();
    string text = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = {text, chain == 0 ? "" : " ", $sformatf("%0d", CHAIN_LENGTH[chain])};
    end
    return text;
  endfunction

  initial begin
    int total_wrong;
    int cycles;
    int index;
    int stages;
    logic expected;

    total_wrong = 0;
    cycles = PATTERN_LENGTH + MAX_LENGTH;

    $display("chain lengths %s, pattern of %0d bits, %0d cycles", length_list(), PATTERN_LENGTH, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // check the bits that have come through
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - CHAIN_LENGTH[chain];
        observed[chain].push_back(scan_out[chain]);
        if (index >= 0) begin
          expected = pattern_bit(chain, index) ^ logic'(CHAIN_INVERSIONS[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORTED_ERRORS) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (pattern bit %0d)", chain, cycle,
                       scan_out[chain], expected, index);
            end
          end
        end
      end

      // present the next bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      pclk = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < PATTERN_LENGTH) begin
        wrong[chain]++;
        $display("chain %0d: only %0d bits checked", chain, checked[chain]);
      end
      if (wrong[chain] == 0) begin
        $display("chain %0d: %0d stages, %0d bits checked, all correct", chain, CHAIN_LENGTH[chain],
                 checked[chain]);
      end else begin
        stages = explaining_length(chain);
        $display("chain %0d: %0d stages, %0d of %0d bits wrong, %s", chain, CHAIN_LENGTH[chain], wrong[chain],
                 checked[chain], stages < 0 ? "no stage count explains the output" :
                 $sformatf("the output fits a chain of %0d stages", stages));
      end
      total_wrong += wrong[chain];
    end

    if (total_wrong == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", total_wrong);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
