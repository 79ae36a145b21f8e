// Table loader

module table_loader
  import hirta_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic                                     command_valid,
  input  logic [15:2]                              command_address,
  input  logic                                     command_write,
  input  logic [31:0]                              command_wdata,
  output logic                                     command_done,
  output logic [31:0]                              command_rdata,
  output logic                                     command_error,

  input  logic                                     idle,
  output logic [3:0]                               error_clear,

  output logic [MATCH_ENGINES-1:0]                 table_enable,
  output logic                                     table_write,
  output logic [TABLE_ADDRESS_BITS-1:0]            table_address,
  output logic [TABLE_BITS-1:0]                    table_wdata,
  input  logic [MATCH_ENGINES-1:0][TABLE_BITS-1:0] table_rdata
);

  localparam int WAIT_BITS = $clog2(TABLE_READ_LATENCY + 1);

  logic                   is_status;
  logic                   is_engine_table;
  logic                   is_all_tables;
  logic [3:0]             engine_number;
  logic                   engine_in_range;
  logic                   table_access;
  logic                   table_read;
  logic                   refused;
  logic [ENGINE_BITS-1:0] read_engine;
  logic                   reading;
  logic [WAIT_BITS-1:0]   wait_count;

  // command decode
  assign is_status = command_address[15:2] == ADDRESS_STATUS[15:2];
  assign is_engine_table = command_address[15:12] == 4'h1 || command_address[15:12] == 4'h2;
  assign is_all_tables = command_address[15:10] == ADDRESS_TABLE_ALL[15:10];
  assign engine_number = command_address[13:10] - 4'd4;
  assign engine_in_range = engine_number < 4'(MATCH_ENGINES);

  assign table_access = idle && ((is_engine_table && engine_in_range) || (is_all_tables && command_write));
  assign table_read = table_access && !command_write;
  assign refused = !(is_status && command_write) && !table_access;

  // table port
  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= '0;
    end else begin
      table_enable <= '0;
      if (command_valid && table_access && is_all_tables)
        table_enable <= '1;
      else if (command_valid && table_access)
        table_enable[engine_number[ENGINE_BITS-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      table_write <= command_write;
      table_address <= command_address[9:2];
      table_wdata <= command_wdata;
    end
  end

  // read wait
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      wait_count <= '0;
    end else if (command_valid && table_read) begin
      reading <= 1'b1;
      wait_count <= WAIT_BITS'(TABLE_READ_LATENCY);
    end else if (reading && wait_count == '0) begin
      reading <= 1'b0;
    end else if (reading) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid)
      read_engine <= engine_number[ENGINE_BITS-1:0];
  end

  // answer and error clear
  always_ff @(posedge clk) begin
    if (reset) begin
      command_done <= 1'b0;
      command_error <= 1'b0;
      command_rdata <= '0;
      error_clear <= '0;
    end else begin
      command_done <= 1'b0;
      error_clear <= '0;
      if (command_valid && !table_read) begin
        command_done <= 1'b1;
        command_error <= refused;
        command_rdata <= '0;
        if (is_status && command_write)
          error_clear <= command_wdata[STATUS_TRACK_FORMAT:STATUS_STUB_OVERFLOW];
      end else if (reading && wait_count == '0) begin
        command_done <= 1'b1;
        command_error <= 1'b0;
        command_rdata <= table_rdata[read_engine];
      end
    end
  end

endmodule
