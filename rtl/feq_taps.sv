// Shadow and active tap banks

module feq_taps #(
  parameter int TAPS = 7
) (
  input  logic                     clk_est,
  input  logic                     est_rst,
  input  logic                     shadow_we,
  input  logic [3:0]               shadow_index,
  input  logic [11:0]              shadow_data,
  output logic [(TAPS+1)/2*12-1:0] shadow_taps,
  input  logic                     swap_request,
  output logic                     swap_pending,
  output logic                     swap_done,
  input  logic                     clk_dsp,
  input  logic                     dsp_rst,
  output logic [(TAPS+1)/2*18-1:0] active_booth,
  output logic                     active_mark
);

  localparam int HALF = (TAPS + 1) / 2;

  // Edges from the pre-add register of the filter to its output register
  localparam int FILTER_DELAY = 6;

  // Identity set, c[0] = 1.0
  localparam logic [11:0] UNITY = 12'd1024;

  // Radix-4 Booth digits as {neg, two, one}
  function automatic logic [17:0] booth_recode(logic [11:0] coefficient);
    logic [12:0] bits;
    logic [17:0] digits;
    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      digits[3*digit] = bits[2*digit+1] ^ bits[2*digit];
      digits[3*digit+1] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                        | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      digits[3*digit+2] = bits[2*digit+2] & ~(bits[2*digit+1] & bits[2*digit]);
    end
    return digits;
  endfunction

  // Shadow bank
  logic [HALF-1:0][11:0] shadow;

  always_ff @(posedge clk_est) begin
    if (est_rst) begin
      shadow <= '0;
      shadow[0] <= UNITY;
    end else if (shadow_we && !swap_pending && shadow_index < 4'(HALF)) begin
      shadow[shadow_index] <= shadow_data;
    end
  end

  assign shadow_taps = shadow;

  // Toggle the request and capture the acknowledge
  // The acknowledge toggle comes from clk_dsp and is sampled here as a timed synchronous path.
  logic request_toggle;
  logic acknowledge_seen;
  logic acknowledge_last;
  logic acknowledge_toggle;

  always_ff @(posedge clk_est) begin
    if (est_rst) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      acknowledge_last <= 1'b0;
    end else begin
      if (swap_request && !swap_pending) begin
        request_toggle <= ~request_toggle;
      end
      acknowledge_seen <= acknowledge_toggle;
      acknowledge_last <= acknowledge_seen;
    end
  end

  assign swap_pending = request_toggle ^ acknowledge_seen;
  assign swap_done = acknowledge_seen ^ acknowledge_last;

  // Check that the shadow bank is frozen while a swap is pending
  shadow_write_while_pending : assert property (
    @(posedge clk_est) disable iff (est_rst !== 1'b0) !(shadow_we && swap_pending)
  );

  swap_request_while_pending : assert property (
    @(posedge clk_est) disable iff (est_rst !== 1'b0) !(swap_request && swap_pending)
  );

  // Load the active bank on the edge that sees a new request
  // The request toggle and the shadow bank come from clk_est as timed synchronous paths.
  logic                  request_seen;
  logic                  load;
  logic [HALF-1:0][17:0] active;

  assign load = request_toggle ^ request_seen;

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      request_seen <= 1'b0;
      active_mark <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      active_mark <= load;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      for (int distance = 0; distance < HALF; distance++) begin
        active[distance] <= (distance == 0) ? booth_recode(UNITY) : booth_recode(12'd0);
      end
    end else if (load) begin
      for (int distance = 0; distance < HALF; distance++) begin
        active[distance] <= booth_recode(shadow[distance]);
      end
    end
  end

  assign active_booth = active;

  // Acknowledge once the first output cycle with the new bank is in the filter output register
  logic [FILTER_DELAY-2:0] mark_delay;

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      mark_delay <= '0;
      acknowledge_toggle <= 1'b0;
    end else begin
      mark_delay <= {mark_delay[FILTER_DELAY-3:0], active_mark};
      acknowledge_toggle <= acknowledge_toggle ^ mark_delay[FILTER_DELAY-2];
    end
  end

endmodule
