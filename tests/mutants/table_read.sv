// Table access path

// The clk half of the APB handshake feeding the table loader. The pclk half is
// cut away by the proof script, which leaves req and the payload free.
module table_read
  import hirta_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     pclk,
  input  logic                                     preset,
  input  logic                                     clk_in_reset_sync,
  input  logic                                     request_valid,
  input  logic [15:2]                              request_address,
  input  logic                                     request_write,
  input  logic [31:0]                              request_wdata,
  input  logic                                     idle,
  input  logic [MATCH_ENGINES-1:0][TABLE_BITS-1:0] table_rdata,
  output logic [3:0]                               error_clear,
  output logic [MATCH_ENGINES-1:0]                 table_enable,
  output logic                                     table_write,
  output logic [TABLE_ADDRESS_BITS-1:0]            table_address,
  output logic [TABLE_BITS-1:0]                    table_wdata
);

  logic        command_valid;
  logic [15:2] command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;
  logic        command_error;
  logic        request_ready;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;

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

  // The induction needs the handshake's own rules. Each is checked here as well.
  always_comb begin
    assert (!u_table_loader.reading || (u_apb_cdc.busy && !u_apb_cdc.ack && !command_valid && !command_done));
    assert (!command_valid || (u_apb_cdc.busy && !u_apb_cdc.ack && !u_table_loader.reading && !command_done));
    assert (!command_done || (u_apb_cdc.busy && !u_apb_cdc.ack));
    assert (!u_apb_cdc.ack || !u_apb_cdc.busy);
    assert (!u_table_loader.reading || u_table_loader.wait_count == 2'd2
            || u_table_loader.read_engine == ENGINE_BITS'(command_address[13:10] - 4'd4));
  end

endmodule
