// Hirta-MTM shared definitions

// Field extractors take a whole word and read a part of it, and not every
// constant is used by every unit, so these two lint rules are off here.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

package hirta_pkg;

  // sizes
  localparam int MATCH_ENGINES = 8;
  localparam int BANKS = 8;
  localparam int SLOTS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_STUBS = 16;
  localparam int MAX_TRACKS = 40;
  localparam int ROUNDS = 4;
  localparam int BANK_ROWS = 128;
  localparam int TABLE_ENTRIES = 256;
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int STUB_QUEUE_DEPTH = 4;
  localparam int OUTPUT_QUEUE_DEPTH = 4;
  localparam int TABLE_READ_LATENCY = 2;

  // index and count widths
  localparam int ENGINE_BITS = (MATCH_ENGINES > 1) ? $clog2(MATCH_ENGINES) : 1;
  localparam int BANK_BITS = 3;
  localparam int SLOT_BITS = 3;
  localparam int ROW_BITS = 7;
  localparam int STUB_INDEX_BITS = 4;
  localparam int TRACK_INDEX_BITS = 6;
  localparam int COUNT_BITS = 6;
  localparam int NSTUBS_BITS = 5;
  localparam int EVENT_COUNT_BITS = 4;
  localparam int TABLE_ADDRESS_BITS = 8;
  localparam int SCORE_BITS = 12;
  localparam int ROUND_BITS = 2;
  localparam int LIST_SETS = 3;
  localparam int LIST_SET_BITS = 2;

  // common field widths
  localparam int PHI_BITS = 12;
  localparam int ETA_BITS = 12;
  localparam int CURVATURE_BITS = 15;
  localparam int Z0_BITS = 10;
  localparam int WORD_BITS = 64;
  localparam int TABLE_BITS = 32;

  // stub word
  localparam int STUB_PHI_LSB = 0;
  localparam int STUB_ETA_LSB = 12;
  localparam int STUB_CHARGE_BIT = 24;
  localparam int STUB_PT_BIN_LSB = 25;
  localparam int STUB_STATION_LSB = 28;
  localparam int STUB_WHEEL_LSB = 30;
  localparam int STUB_WHEEL_SIGN_BIT = 32;
  localparam int STUB_PRESENT_BIT = 63;
  localparam int STUB_FIELD_BITS = 33;

  // track word
  localparam int TRACK_PHI_LSB = 0;
  localparam int TRACK_TANL_LSB = 12;
  localparam int TRACK_CURVATURE_LSB = 24;
  localparam int TRACK_Z0_LSB = 39;
  localparam int TRACK_QUALITY_LSB = 49;
  localparam int TRACK_PRESENT_BIT = 63;
  localparam int TRACK_STORED_BITS = 58;

  // bank row
  localparam int ROW_INDEX_LSB = 58;

  // table entry
  localparam int ENTRY_PHI_SHIFT_LSB = 0;
  localparam int ENTRY_ETA_SHIFT_LSB = 9;
  localparam int ENTRY_PHI_WINDOW_LSB = 14;
  localparam int ENTRY_ETA_WINDOW_LSB = 19;
  localparam int ENTRY_CURV_PRED_LSB = 23;
  localparam int ENTRY_PHI_WEIGHT_BIT = 29;
  localparam int ENTRY_ETA_WEIGHT_BIT = 30;
  localparam int ENTRY_CURV_WEIGHT_BIT = 31;

  // candidate word
  localparam int CAND_PHI_LSB = 0;
  localparam int CAND_TANL_LSB = 12;
  localparam int CAND_CURVATURE_LSB = 24;
  localparam int CAND_SCORE_LSB = 39;
  localparam int CAND_ROUND_LSB = 51;
  localparam int CAND_TRACK_LSB = 53;
  localparam int CAND_STUB_LSB = 59;
  localparam int CAND_PRESENT_BIT = 63;
  localparam int CAND_FIELD_BITS = 39;

  // APB register map
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_ID = 16'h0008;
  localparam logic [15:0] ADDRESS_TABLE_BASE = 16'h1000;
  localparam logic [15:0] ADDRESS_TABLE_ALL = 16'h3000;
  localparam logic [31:0] ID_VALUE = {16'h4D54, 8'h01, 8'(MATCH_ENGINES)};

  // STATUS bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CLK_RESET = 1;
  localparam int STATUS_STUB_OVERFLOW = 2;
  localparam int STATUS_STUB_FORMAT = 3;
  localparam int STATUS_TRACK_OVERFLOW = 4;
  localparam int STATUS_TRACK_FORMAT = 5;
  localparam int STATUS_CLK_IN_RESET = 8;

  // clk-domain error bits, in STATUS order
  localparam int ERROR_STUB_OVERFLOW = 0;
  localparam int ERROR_STUB_FORMAT = 1;
  localparam int ERROR_TRACK_OVERFLOW = 2;
  localparam int ERROR_TRACK_FORMAT = 3;

  // stub fields
  function automatic logic [PHI_BITS-1:0] stub_phi(input logic [WORD_BITS-1:0] word);
    return word[STUB_PHI_LSB +: PHI_BITS];
  endfunction

  function automatic logic signed [ETA_BITS-1:0] stub_eta(input logic [WORD_BITS-1:0] word);
    return word[STUB_ETA_LSB +: ETA_BITS];
  endfunction

  function automatic logic stub_charge(input logic [WORD_BITS-1:0] word);
    return word[STUB_CHARGE_BIT];
  endfunction

  function automatic logic [2:0] stub_pt_bin(input logic [WORD_BITS-1:0] word);
    return word[STUB_PT_BIN_LSB +: 3];
  endfunction

  function automatic logic [1:0] stub_station(input logic [WORD_BITS-1:0] word);
    return word[STUB_STATION_LSB +: 2];
  endfunction

  function automatic logic [1:0] stub_wheel(input logic [WORD_BITS-1:0] word);
    return word[STUB_WHEEL_LSB +: 2];
  endfunction

  function automatic logic stub_wheel_sign(input logic [WORD_BITS-1:0] word);
    return word[STUB_WHEEL_SIGN_BIT];
  endfunction

  function automatic logic stub_present(input logic [WORD_BITS-1:0] word);
    return word[STUB_PRESENT_BIT];
  endfunction

  // table address from the stub fields
  function automatic logic [TABLE_ADDRESS_BITS-1:0] stub_table_address(input logic [STUB_FIELD_BITS-1:0] fields);
    return {fields[STUB_CHARGE_BIT], fields[STUB_PT_BIN_LSB +: 3], fields[STUB_STATION_LSB +: 2], fields[STUB_WHEEL_LSB +: 2]};
  endfunction

  // track fields
  function automatic logic [PHI_BITS-1:0] track_phi(input logic [WORD_BITS-1:0] word);
    return word[TRACK_PHI_LSB +: PHI_BITS];
  endfunction

  function automatic logic signed [ETA_BITS-1:0] track_tanl(input logic [WORD_BITS-1:0] word);
    return word[TRACK_TANL_LSB +: ETA_BITS];
  endfunction

  function automatic logic signed [CURVATURE_BITS-1:0] track_curvature(input logic [WORD_BITS-1:0] word);
    return word[TRACK_CURVATURE_LSB +: CURVATURE_BITS];
  endfunction

  function automatic logic signed [Z0_BITS-1:0] track_z0(input logic [WORD_BITS-1:0] word);
    return word[TRACK_Z0_LSB +: Z0_BITS];
  endfunction

  function automatic logic track_present(input logic [WORD_BITS-1:0] word);
    return word[TRACK_PRESENT_BIT];
  endfunction

  function automatic logic [BANK_BITS-1:0] track_bank(input logic [WORD_BITS-1:0] word);
    return word[PHI_BITS-1 -: BANK_BITS];
  endfunction

  // bank row
  function automatic logic [WORD_BITS-1:0] bank_row(input logic [TRACK_INDEX_BITS-1:0] index, input logic [WORD_BITS-1:0] word);
    return {index, word[TRACK_STORED_BITS-1:0]};
  endfunction

  function automatic logic [TRACK_INDEX_BITS-1:0] row_index(input logic [WORD_BITS-1:0] row);
    return row[ROW_INDEX_LSB +: TRACK_INDEX_BITS];
  endfunction

  // table entry fields
  function automatic logic signed [8:0] entry_phi_shift(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_PHI_SHIFT_LSB +: 9];
  endfunction

  function automatic logic signed [4:0] entry_eta_shift(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_ETA_SHIFT_LSB +: 5];
  endfunction

  function automatic logic [4:0] entry_phi_window(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_PHI_WINDOW_LSB +: 5];
  endfunction

  function automatic logic [3:0] entry_eta_window(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_ETA_WINDOW_LSB +: 4];
  endfunction

  function automatic logic signed [5:0] entry_curv_pred(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_CURV_PRED_LSB +: 6];
  endfunction

  function automatic logic entry_phi_weight(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_PHI_WEIGHT_BIT];
  endfunction

  function automatic logic entry_eta_weight(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_ETA_WEIGHT_BIT];
  endfunction

  function automatic logic entry_curv_weight(input logic [TABLE_BITS-1:0] entry);
    return entry[ENTRY_CURV_WEIGHT_BIT];
  endfunction

  // candidate word
  function automatic logic [WORD_BITS-1:0] candidate_word(
    input logic [CAND_FIELD_BITS-1:0] track_fields,
    input logic [SCORE_BITS-1:0] score,
    input logic [ROUND_BITS-1:0] round_minus_one,
    input logic [TRACK_INDEX_BITS-1:0] track_index,
    input logic [STUB_INDEX_BITS-1:0] stub_index
  );
    return {1'b1, stub_index, track_index, round_minus_one, score, track_fields};
  endfunction

  // step a list set number, which wraps at LIST_SETS
  function automatic logic [LIST_SET_BITS-1:0] next_list_set(input logic [LIST_SET_BITS-1:0] set);
    return (32'(set) == LIST_SETS - 1) ? '0 : set + LIST_SET_BITS'(1);
  endfunction

endpackage

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
