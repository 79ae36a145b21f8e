// APB registers

module apb_regs
  import hirta_pkg::*;
(
  input  logic        pclk,
  input  logic        preset,
  // The byte offset apb_paddr[1:0] is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        run,

  input  logic        idle,
  input  logic [3:0]  errors,
  input  logic        clk_in_reset,
  output logic        clk_in_reset_sync,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_WAIT,
    ACCESS_RESPOND,
    ACCESS_FINISH
  } access_state_t;

  access_state_t access_state;
  logic [15:2]   address;
  logic          select;
  logic          enable;
  logic          write;
  logic [31:0]   wdata;
  logic          start;
  logic          is_control;
  logic          is_status;
  logic          is_id;
  logic          is_table;
  logic          remote;
  logic [31:0]   local_rdata;
  logic          local_error;
  logic          idle_sync;
  logic [3:0]    errors_sync;
  logic          clk_reset;
  logic          clk_in_reset_previous;
  logic [31:0]   status;

  // APB inputs at the pins
  always_ff @(posedge pclk) begin
    address <= apb_paddr[15:2];
    select <= apb_psel;
    enable <= apb_penable;
    write <= apb_pwrite;
    wdata <= apb_pwdata;
  end

  // clk-domain status
  sync_cell #(
    .WIDTH(6)
  ) u_status_sync (
    .clk(pclk),
    .d({clk_in_reset, errors, idle}),
    .q({clk_in_reset_sync, errors_sync, idle_sync})
  );

  // address decode
  assign is_control = address == ADDRESS_CONTROL[15:2];
  assign is_status = address == ADDRESS_STATUS[15:2];
  assign is_id = address == ADDRESS_ID[15:2];
  assign is_table = address[15:12] == 4'h1 || address[15:12] == 4'h2 || address[15:10] == ADDRESS_TABLE_ALL[15:10];
  assign remote = is_table || (is_status && write);

  assign status = {23'b0, clk_in_reset_sync, 2'b0, errors_sync, clk_reset, idle_sync};

  // local read data and errors
  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    if (is_control && !write)
      local_rdata = {31'b0, run};
    else if (is_status && !write)
      local_rdata = status;
    else if (is_id && !write)
      local_rdata = ID_VALUE;
    else if (!is_control)
      local_error = 1'b1;
  end

  // The inputs are registered, so penable still reads high in the cycle
  // after the response. ACCESS_FINISH waits for it to fall before the next access.
  assign start = access_state == ACCESS_IDLE && select && enable;

  // access sequence
  always_ff @(posedge pclk) begin
    if (preset) begin
      access_state <= ACCESS_IDLE;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (start && remote) begin
            access_state <= ACCESS_REQUEST;
          end else if (start) begin
            apb_pready <= 1'b1;
            apb_prdata <= local_rdata;
            apb_pslverr <= local_error;
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_REQUEST: begin
          if (request_ready)
            access_state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          if (response_valid) begin
            apb_pready <= 1'b1;
            apb_prdata <= (write || response_error) ? '0 : response_rdata;
            apb_pslverr <= response_error;
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RESPOND: begin
          access_state <= ACCESS_FINISH;
        end
        default: begin
          if (!enable)
            access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // handshake request
  assign request_valid = access_state == ACCESS_REQUEST && request_ready;
  assign request_address = address;
  assign request_write = write;
  assign request_wdata = wdata;

  // CONTROL
  always_ff @(posedge pclk) begin
    if (preset)
      run <= 1'b0;
    else if (start && is_control && write)
      run <= wdata[0];
  end

  // STATUS.clk_reset, set by the start of each clk-domain reset
  always_ff @(posedge pclk) begin
    if (preset) begin
      clk_in_reset_previous <= 1'b0;
      clk_reset <= 1'b0;
    end else begin
      clk_in_reset_previous <= clk_in_reset_sync;
      if (clk_in_reset_sync && !clk_in_reset_previous)
        clk_reset <= 1'b1;
      else if (start && is_status && write && wdata[STATUS_CLK_RESET])
        clk_reset <= 1'b0;
    end
  end

endmodule
