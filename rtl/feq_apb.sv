// APB slave

module feq_apb (
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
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

  logic        access;
  logic        send;
  logic        pending;
  logic        ready;
  logic        closed;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  // Cross to clk_est
  feq_cdc u_cdc (
    .pclk         (pclk),
    .p_rst        (p_rst),
    .send         (send),
    .send_write   (apb_pwrite),
    .send_addr    (apb_paddr[11:2]),
    .send_wdata   (apb_pwdata),
    .pending      (pending),
    .ready        (ready),
    .closed       (closed),
    .finish       (finish),
    .finish_error (finish_error),
    .finish_rdata (finish_rdata),
    .clk_est      (clk_est),
    .est_rst      (est_rst),
    .reg_request  (reg_request),
    .reg_cancel   (reg_cancel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  // Start a selected access that is not yet answered
  // The request is raised from the setup phase on, and an access made while the clk_est side is closed is
  // refused at once.
  assign access = apb_psel & ~apb_pready & ~pending;
  assign send = access & ready;

  // Answer from registers
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (finish) begin
      apb_pready <= 1'b1;
      apb_pslverr <= finish_error;
      apb_prdata <= finish_error ? 32'd0 : finish_rdata;
    end else if (access && closed) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Check ready: one cycle, in the access phase
  // The checks are off while the reset is high or, at power-up, still unknown.
  ready_single : assert property (@(posedge pclk) disable iff (p_rst !== 1'b0)
    apb_pready |=> !apb_pready);

  ready_in_access_phase : assert property (@(posedge pclk) disable iff (p_rst !== 1'b0)
    apb_pready |-> apb_psel && apb_penable);

endmodule
