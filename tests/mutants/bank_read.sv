// Bank read path

// One track bank between the request and return crossbars. Engine requests,
// bank writes and the other banks' read data are left free.
module bank_read
  import hirta_pkg::*;
#(
  parameter int BANK = 7
) (
  input  logic                                      clk,
  input  logic                                      reset,

  input  logic [MATCH_ENGINES-1:0]                  req_valid,
  input  logic [MATCH_ENGINES-1:0][BANK_BITS-1:0]   req_bank,
  input  logic [MATCH_ENGINES-1:0][SLOT_BITS-1:0]   req_slot,
  input  logic [MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] req_index,
  output logic [MATCH_ENGINES-1:0]                  req_credit,

  output logic [BANKS-1:0]                          rd_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0]           rd_slot,
  output logic [BANKS-1:0][TRACK_INDEX_BITS-1:0]    rd_index,
  input  logic [BANKS-1:0][WORD_BITS-1:0]           other_data,

  input  logic                                      write_enable,
  input  logic [ROW_BITS-1:0]                       write_address,
  input  logic [WORD_BITS-1:0]                      write_data,
  input  logic [SLOTS-1:0][ROW_BITS-1:0]            base_table,
  input  logic [SLOTS-1:0]                          slot_written,

  output logic [MATCH_ENGINES-1:0]                  ret_valid,
  output logic [MATCH_ENGINES-1:0][WORD_BITS-1:0]   ret_data
);

  logic [BANKS-1:0]                    grant_valid;
  logic [BANKS-1:0][ENGINE_BITS-1:0]   grant_engine;
  logic [WORD_BITS-1:0]                bank_data;
  logic [BANKS-1:0][WORD_BITS-1:0]     rd_data;

  xbar_request u_xbar_request (
    .clk(clk),
    .reset(reset),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_slot(req_slot),
    .req_index(req_index),
    .req_credit(req_credit),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_index(rd_index),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine)
  );

  track_bank #(
    .BANK(BANK)
  ) u_bank (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .rd_valid(rd_valid[BANK]),
    .rd_slot(rd_slot[BANK]),
    .rd_index(rd_index[BANK]),
    .rd_data(bank_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .base_table(base_table),
    .slot_written(slot_written)
  );

  // take the bank under test into the return mux
  always_comb begin
    rd_data = other_data;
    rd_data[BANK] = bank_data;
  end

  xbar_return u_xbar_return (
    .clk(clk),
    .reset(reset),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .rd_data(rd_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

endmodule
