// APB crossing handshake

module feq_cdc (
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        send,
  input  logic        send_write,
  input  logic [11:2] send_addr,
  input  logic [31:0] send_wdata,
  output logic        pending,
  output logic        ready,
  output logic        closed,
  output logic        finish,
  output logic        finish_error,
  output logic [31:0] finish_rdata,
  input  logic        clk_est,
  input  logic        est_rst,
  output logic        reg_request,
  output logic        reg_cancel,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        est_closed;
  logic        closed_seen;
  logic        request_seen;
  logic        capture;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // Synchronize the other side's levels
  // These synchronizers are not reset, so that after a reset of either side they show the other side's
  // real level and never a cleared one that would let a stale request or acknowledge through.
  feq_sync u_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  feq_sync u_closed_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (est_closed),
    .q   (closed_seen)
  );

  feq_sync u_request_sync (
    .clk (clk_est),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // Raise the request, drop it at the answer
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      request <= 1'b0;
    end else if (finish) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end
  end

  // Hold the access while the request is high
  always_ff @(posedge pclk) begin
    if (send) begin
      held_write <= send_write;
      held_addr <= send_addr;
      held_wdata <= send_wdata;
    end
  end

  assign pending = request;
  assign ready = ~request & ~acknowledge_seen & ~closed_seen;
  assign closed = closed_seen;

  // Answer on the acknowledge or on a closed clk_est side
  assign finish = request & (acknowledge_seen | closed_seen);
  assign finish_error = closed_seen | answer_error;
  assign finish_rdata = answer_rdata;

  // Stay closed after reset until the request is seen low
  // This closed level, not the bare reset, crosses to pclk, so a pending access is refused even after a
  // reset too short for the synchronizer, and is never served by the clk_est side after that reset.
  always_ff @(posedge clk_est) begin
    if (est_rst) begin
      est_closed <= 1'b1;
    end else if (!request_seen) begin
      est_closed <= 1'b0;
    end
  end

  // Serve one access per request
  assign capture = request_seen & ~est_closed & ~reg_request & ~acknowledge;

  always_ff @(posedge clk_est) begin
    if (est_rst) begin
      reg_request <= 1'b0;
      reg_cancel <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_cancel <= 1'b0;
      if (reg_request) begin
        if (reg_done) begin
          reg_request <= 1'b0;
          acknowledge <= 1'b1;
        end else if (!request_seen) begin
          reg_request <= 1'b0;
          reg_cancel <= 1'b1;
        end
      end else if (acknowledge) begin
        if (!request_seen) begin
          acknowledge <= 1'b0;
        end
      end else if (capture) begin
        reg_request <= 1'b1;
      end
    end
  end

  // Capture the access fields
  // Address bits 1:0 are ignored by the register map, so they are not carried across.
  assign reg_addr[1:0] = 2'b00;

  always_ff @(posedge clk_est) begin
    if (capture) begin
      reg_write <= held_write;
      reg_addr[11:2] <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Hold the answer with the acknowledge
  always_ff @(posedge clk_est) begin
    if (reg_request && reg_done) begin
      answer_error <= reg_error;
      answer_rdata <= reg_rdata;
    end
  end

  // Check the handshake rules
  // The checks are off while the reset is high or, at power-up, still unknown.
  send_when_ready : assert property (@(posedge pclk) disable iff (p_rst !== 1'b0)
    send |-> ready);

  acknowledge_after_done : assert property (@(posedge clk_est) disable iff (est_rst !== 1'b0)
    $rose(acknowledge) |-> $past(reg_request && reg_done));

  done_with_request : assert property (@(posedge clk_est) disable iff (est_rst !== 1'b0)
    reg_done |-> reg_request);

  request_or_acknowledge : assert property (@(posedge clk_est) disable iff (est_rst !== 1'b0)
    !(reg_request && acknowledge));

endmodule
