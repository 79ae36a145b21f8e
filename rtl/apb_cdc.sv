// APB to clk handshake

module apb_cdc (
  input  logic        pclk,
  input  logic        preset,
  input  logic        clk_in_reset_sync,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [15:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,

  input  logic        clk,
  input  logic        reset,
  output logic        command_valid,
  output logic [15:2] command_address,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata,
  input  logic        command_error
);

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_WAIT_ACK,
    REQUEST_WAIT_LOW
  } request_state_t;

  request_state_t request_state;
  logic           req;
  logic           req_sync;
  logic           ack;
  logic           ack_sync;
  logic [15:2]    payload_address;
  logic           payload_write;
  logic [31:0]    payload_wdata;
  logic [31:0]    answer_rdata;
  logic           answer_error;
  logic           armed;
  logic           busy;

  // pclk half

  sync_cell u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  assign request_ready = request_state == REQUEST_IDLE;

  // After a pclk reset the side waits for ack low before its first request,
  // because the clk side may still finish a request begun before the reset.
  // A request is refused at once while the clk domain shows reset, and an
  // ack that arrives wins over a reset seen in the same cycle, because the
  // command has then been carried out.
  always_ff @(posedge pclk) begin
    if (preset) begin
      request_state <= REQUEST_WAIT_LOW;
      req <= 1'b0;
      response_valid <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (request_state)
        REQUEST_IDLE: begin
          if (request_valid && clk_in_reset_sync) begin
            response_valid <= 1'b1;
            response_rdata <= '0;
            response_error <= 1'b1;
          end else if (request_valid) begin
            req <= 1'b1;
            request_state <= REQUEST_WAIT_ACK;
          end
        end
        REQUEST_WAIT_ACK: begin
          if (ack_sync) begin
            req <= 1'b0;
            response_valid <= 1'b1;
            response_rdata <= answer_rdata;
            response_error <= answer_error;
            request_state <= REQUEST_WAIT_LOW;
          end else if (clk_in_reset_sync) begin
            req <= 1'b0;
            response_valid <= 1'b1;
            response_rdata <= '0;
            response_error <= 1'b1;
            request_state <= REQUEST_WAIT_LOW;
          end
        end
        default: begin
          if (!ack_sync)
            request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  // payload, stable while req is high
  always_ff @(posedge pclk) begin
    if (request_valid && request_ready && !clk_in_reset_sync) begin
      payload_address <= request_address;
      payload_write <= request_write;
      payload_wdata <= request_wdata;
    end
  end

  // clk half

  sync_cell u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // After a clk reset a request is taken only once req has been seen low,
  // so a request that the pclk side has already abandoned is never run.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      if (!req_sync)
        armed <= 1'b1;
      if (req_sync && armed && !ack && !busy) begin
        busy <= 1'b1;
        command_valid <= 1'b1;
      end
      if (command_done) begin
        busy <= 1'b0;
        ack <= 1'b1;
      end
      if (ack && !req_sync)
        ack <= 1'b0;
    end
  end

  // command payload, taken from the pclk registers under req
  always_ff @(posedge clk) begin
    if (req_sync && armed && !ack && !busy) begin
      command_address <= payload_address;
      command_write <= payload_write;
      command_wdata <= payload_wdata;
    end
  end

  // answer, held while ack is high
  always_ff @(posedge clk) begin
    if (command_done) begin
      answer_rdata <= command_rdata;
      answer_error <= command_error;
    end
  end

endmodule
