// Track bank

module track_bank
  import hirta_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // read from the crossbar
  input  logic                                 rd_valid,
  input  logic [SLOT_BITS-1:0]                 rd_slot,
  input  logic [TRACK_INDEX_BITS-1:0]          rd_index,
  output logic [WORD_BITS-1:0]                 rd_data,

  // write from the bank's write queue
  input  logic                                 write_enable,
  input  logic [ROW_BITS-1:0]                  write_address,
  input  logic [WORD_BITS-1:0]                 write_data,

  // per-slot state from track ingest
  input  logic [SLOTS-1:0][ROW_BITS-1:0]       base_table,
  input  logic [SLOTS-1:0]                     slot_written
);

  logic                read_enable;
  logic [ROW_BITS-1:0] read_address;

  // read address register next to the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_address <= base_table[rd_slot] + ROW_BITS'(rd_index);
    end
  end

  bank_ram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(rd_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  // A read may only reach an event whose rows are all written. slot_written rises no earlier than the edge
  // of the event's last write, and the macro reads two edges after the grant, so it always sees the new row.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !rd_valid || slot_written[rd_slot])
    else $error("bank %0d: read of slot %0d before its tracks are written", BANK, rd_slot);

endmodule
