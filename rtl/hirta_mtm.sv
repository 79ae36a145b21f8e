// Hirta-MTM matcher top

module hirta_mtm
  import hirta_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] track_data,
  input  logic         track_valid,
  input  logic         track_last,
  output logic         track_ready,

  input  logic [63:0]  stub_data,
  input  logic         stub_valid,
  input  logic         stub_last,
  output logic         stub_ready,

  output logic [63:0]  cand_data,
  output logic         cand_valid,
  output logic         cand_last,
  input  logic         cand_ready,

  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // scan_in is read only by the chains stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int NORTH_ENGINES = MATCH_ENGINES / 2;

  // resets
  logic reset;
  logic preset;

  // run control
  logic                        run;
  logic                        run_sync;
  logic                        track_port_open;
  logic                        track_port_final;
  logic                        stub_port_open;
  logic                        stub_port_final;
  logic [EVENT_COUNT_BITS-1:0] track_events_done;
  logic                        track_event_open;
  logic [EVENT_COUNT_BITS-1:0] stub_events_done;
  logic                        stub_event_open;
  logic                        track_overflow_error;
  logic                        track_format_error;
  logic                        stub_overflow_error;
  logic                        stub_format_error;
  logic [3:0]                  errors;
  logic [3:0]                  error_clear;
  logic                        idle;
  logic                        clk_in_reset;
  logic                        clk_in_reset_sync;

  // APB handshake
  logic        request_valid;
  logic        request_ready;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        command_valid;
  logic [15:2] command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;
  logic        command_error;

  // tables
  logic [MATCH_ENGINES-1:0]                 table_enable;
  logic                                     table_write;
  logic [TABLE_ADDRESS_BITS-1:0]            table_address;
  logic [TABLE_BITS-1:0]                    table_wdata;
  logic [MATCH_ENGINES-1:0][TABLE_BITS-1:0] table_rdata;

  // track side
  logic [BANKS-1:0]                            bank_write_enable;
  logic [BANKS-1:0][ROW_BITS-1:0]              bank_write_address;
  logic [BANKS-1:0][WORD_BITS-1:0]             bank_write_data;
  logic [BANKS-1:0][SLOTS-1:0][ROW_BITS-1:0]   base_table;
  logic [SLOTS-1:0]                            slot_written;
  logic [EVENT_COUNT_BITS-1:0]                 tracks_written;
  logic [SLOTS-1:0][BANKS-1:0][COUNT_BITS-1:0] slot_count;

  // stub side
  logic [MATCH_ENGINES-1:0]           stub_push;
  logic [SLOT_BITS-1:0]               stub_slot;
  logic [STUB_INDEX_BITS-1:0]         stub_index;
  logic [STUB_FIELD_BITS-1:0]         stub_fields;
  logic [BANKS-1:0][COUNT_BITS-1:0]   stub_counts;
  logic [MATCH_ENGINES-1:0]           stub_pop;
  logic                               close_valid;
  logic [SLOT_BITS-1:0]               close_slot;
  logic [NSTUBS_BITS-1:0]             close_nstubs;
  logic                               event_go;
  logic [SLOT_BITS-1:0]               event_go_slot;

  // crossbar
  logic [MATCH_ENGINES-1:0]                       req_valid;
  logic [MATCH_ENGINES-1:0][BANK_BITS-1:0]        req_bank;
  logic [MATCH_ENGINES-1:0][SLOT_BITS-1:0]        req_slot;
  logic [MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0] req_index;
  logic [MATCH_ENGINES-1:0]                       req_credit;
  logic [BANKS-1:0]                               rd_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]                rd_slot;
  logic [BANKS-1:0][TRACK_INDEX_BITS-1:0]         rd_index;
  logic [BANKS-1:0][WORD_BITS-1:0]                rd_data;
  logic [BANKS-1:0]                               grant_valid;
  logic [BANKS-1:0][ENGINE_BITS-1:0]              grant_engine;
  logic [MATCH_ENGINES-1:0]                       ret_valid;
  logic [MATCH_ENGINES-1:0][WORD_BITS-1:0]        ret_data;

  // arbitration, indexed by local stub j * MATCH_ENGINES + engine
  logic [MATCH_ENGINES-1:0]                          done;
  logic [2*MATCH_ENGINES-1:0]                        prop_valid;
  logic [2*MATCH_ENGINES-1:0][SCORE_BITS-1:0]        prop_score;
  logic [2*MATCH_ENGINES-1:0][TRACK_INDEX_BITS-1:0]  prop_track;
  logic [2*MATCH_ENGINES-1:0][CAND_FIELD_BITS-1:0]   prop_fields;
  logic [2*MATCH_ENGINES-1:0]                        prop_refill;
  logic [MAX_TRACKS-1:0]                             claims_north;
  logic [MAX_TRACKS-1:0]                             claims_south;
  logic [LIST_SET_BITS-1:0]                          arb_set;
  logic [2*MATCH_ENGINES-1:0]                        refill_start;
  logic [MATCH_ENGINES-1:0]                          refill_done;
  logic                                              set_free;
  logic                                              retire_valid;
  logic [SLOT_BITS-1:0]                              retire_slot;

  // candidates
  logic                 cand_push;
  logic [WORD_BITS-1:0] cand_word;
  logic                 cand_word_last;
  logic                 cand_room;
  logic                 output_empty;

  // Scan chains are stitched after placement and drive scan_out then.
  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_clk_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

  reset_sync u_pclk_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .scan_mode(scan_mode),
    .reset(preset)
  );

  // APB side
  apb_regs u_apb_regs (
    .pclk(pclk),
    .preset(preset),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .run(run),
    .idle(idle),
    .errors(errors),
    .clk_in_reset(clk_in_reset),
    .clk_in_reset_sync(clk_in_reset_sync),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  apb_cdc u_apb_cdc (
    .pclk(pclk),
    .preset(preset),
    .clk_in_reset_sync(clk_in_reset_sync),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .clk(clk),
    .reset(reset),
    .command_valid(command_valid),
    .command_address(command_address),
    .command_write(command_write),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .command_rdata(command_rdata),
    .command_error(command_error)
  );

  sync_cell u_run_sync (
    .clk(clk),
    .d(run),
    .q(run_sync)
  );

  // clk-domain control
  table_loader u_table_loader (
    .clk(clk),
    .reset(reset),
    .command_valid(command_valid),
    .command_address(command_address),
    .command_write(command_write),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .command_rdata(command_rdata),
    .command_error(command_error),
    .idle(idle),
    .error_clear(error_clear),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata)
  );

  run_control u_run_control (
    .clk(clk),
    .reset(reset),
    .run_sync(run_sync),
    .track_events_done(track_events_done),
    .track_event_open(track_event_open),
    .track_port_open(track_port_open),
    .track_port_final(track_port_final),
    .stub_events_done(stub_events_done),
    .stub_event_open(stub_event_open),
    .stub_port_open(stub_port_open),
    .stub_port_final(stub_port_final),
    .retire_valid(retire_valid),
    .output_empty(output_empty),
    .stub_overflow_error(stub_overflow_error),
    .stub_format_error(stub_format_error),
    .track_overflow_error(track_overflow_error),
    .track_format_error(track_format_error),
    .error_clear(error_clear),
    .errors(errors),
    .idle(idle),
    .clk_in_reset(clk_in_reset)
  );

  // track input and banks
  track_ingest u_track_ingest (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .track_data(track_data),
    .track_valid(track_valid),
    .track_last(track_last),
    .track_ready(track_ready),
    .port_open(track_port_open),
    .port_final(track_port_final),
    .events_done(track_events_done),
    .event_open(track_event_open),
    .overflow_error(track_overflow_error),
    .format_error(track_format_error),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .base_table(base_table),
    .slot_written(slot_written),
    .tracks_written(tracks_written),
    .slot_count(slot_count)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    track_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .rd_valid(rd_valid[b]),
      .rd_slot(rd_slot[b]),
      .rd_index(rd_index[b]),
      .rd_data(rd_data[b]),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b]),
      .base_table(base_table[b]),
      .slot_written(slot_written)
    );
  end

  // stub input
  stub_ingest u_stub_ingest (
    .clk(clk),
    .reset(reset),
    .stub_data(stub_data),
    .stub_valid(stub_valid),
    .stub_last(stub_last),
    .stub_ready(stub_ready),
    .port_open(stub_port_open),
    .port_final(stub_port_final),
    .events_done(stub_events_done),
    .event_open(stub_event_open),
    .overflow_error(stub_overflow_error),
    .format_error(stub_format_error),
    .tracks_written(tracks_written),
    .slot_count(slot_count),
    .stub_push(stub_push),
    .stub_slot(stub_slot),
    .stub_index(stub_index),
    .stub_fields(stub_fields),
    .stub_counts(stub_counts),
    .stub_pop(stub_pop),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_nstubs(close_nstubs),
    .event_go(event_go),
    .event_go_slot(event_go_slot)
  );

  // crossbar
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

  xbar_return u_xbar_return (
    .clk(clk),
    .reset(reset),
    .grant_valid(grant_valid),
    .grant_engine(grant_engine),
    .rd_data(rd_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  // match engines, the first half north of the banks
  for (genvar e = 0; e < MATCH_ENGINES; e++) begin : g_engine
    logic [MAX_TRACKS-1:0] claims;

    assign claims = (e < NORTH_ENGINES) ? claims_north : claims_south;

    match_engine #(
      .ENGINE(e)
    ) u_engine (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .stub_push(stub_push[e]),
      .stub_slot(stub_slot),
      .stub_index(stub_index),
      .stub_fields(stub_fields),
      .stub_counts(stub_counts),
      .stub_pop(stub_pop[e]),
      .close_valid(close_valid),
      .close_slot(close_slot),
      .close_nstubs(close_nstubs),
      .event_go(event_go),
      .event_go_slot(event_go_slot),
      .tbl_enable(table_enable[e]),
      .tbl_write(table_write),
      .tbl_address(table_address),
      .tbl_wdata(table_wdata),
      .tbl_rdata(table_rdata[e]),
      .req_valid(req_valid[e]),
      .req_bank(req_bank[e]),
      .req_slot(req_slot[e]),
      .req_index(req_index[e]),
      .req_credit(req_credit[e]),
      .ret_valid(ret_valid[e]),
      .ret_data(ret_data[e]),
      .done(done[e]),
      .prop_valid({prop_valid[MATCH_ENGINES + e], prop_valid[e]}),
      .prop_score({prop_score[MATCH_ENGINES + e], prop_score[e]}),
      .prop_track({prop_track[MATCH_ENGINES + e], prop_track[e]}),
      .prop_fields({prop_fields[MATCH_ENGINES + e], prop_fields[e]}),
      .prop_refill({prop_refill[MATCH_ENGINES + e], prop_refill[e]}),
      .claims(claims),
      .arb_set(arb_set),
      .refill_start({refill_start[MATCH_ENGINES + e], refill_start[e]}),
      .refill_done(refill_done[e]),
      .set_free(set_free)
    );
  end

  // arbitration and output
  match_arbiter u_match_arbiter (
    .clk(clk),
    .reset(reset),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_nstubs(close_nstubs),
    .done(done),
    .prop_valid(prop_valid),
    .prop_score(prop_score),
    .prop_track(prop_track),
    .prop_fields(prop_fields),
    .prop_refill(prop_refill),
    .claims_north(claims_north),
    .claims_south(claims_south),
    .arb_set(arb_set),
    .refill_start(refill_start),
    .refill_done(refill_done),
    .set_free(set_free),
    .cand_push(cand_push),
    .cand_word(cand_word),
    .cand_last(cand_word_last),
    .cand_room(cand_room),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot)
  );

  cand_output u_cand_output (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(cand_push),
    .word(cand_word),
    .last(cand_word_last),
    .room(cand_room),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .empty(output_empty)
  );

endmodule
