// Snapshot capture

module feq_snapshot (
  input  logic        clk_dsp,
  input  logic        dsp_rst,
  input  logic [47:0] bus_a_data,
  input  logic [47:0] bus_b_data,
  input  logic        bus_a_swap,
  input  logic        bus_b_swap,
  output logic        snap_a0_we,
  output logic        snap_a1_we,
  output logic        snap_b0_we,
  output logic        snap_b1_we,
  output logic        snap_a0_open,
  output logic        snap_a1_open,
  output logic        snap_b0_open,
  output logic        snap_b1_open,
  output logic [5:0]  snap_a_waddr,
  output logic [5:0]  snap_b_waddr,
  output logic [63:0] snap_a_wdata,
  output logic [63:0] snap_b_wdata,
  input  logic        clk_est,
  input  logic        est_rst,
  input  logic [1:0]  snap_request,
  input  logic        gate_off,
  output logic [1:0]  snap_done,
  output logic [1:0]  snap_valid
);

  // Request and done toggles cross between clk_est and clk_dsp as timed
  // synchronous paths of one clk_dsp period, so they need no synchronizer.
  logic [1:0] request_toggle;
  logic [1:0] done_toggle;
  logic [1:0] capture_valid;

  // Frame counter
  // The capture takes the bus stage, one cycle ahead of the output register, so the counter starts at 1 and
  // each window holds the same output cycles as it would at the pins.
  logic [6:0] frame;

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      frame <= 7'd1;
    end else begin
      frame <= frame + 7'd1;
    end
  end

  // Capture control per input
  logic [1:0] accepted_toggle;
  logic [1:0] capturing;
  logic [1:0] marker_seen;
  logic [1:0] capture_last;
  logic [1:0] swap;
  logic [1:0] start;
  logic [1:0] write_lower;
  logic [1:0] write_upper;

  assign swap = {bus_b_swap, bus_a_swap};

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      start[x] = (request_toggle[x] != accepted_toggle[x]) && !capturing[x] && frame == 7'd0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      accepted_toggle <= 2'b00;
      capturing <= 2'b00;
      marker_seen <= 2'b00;
      capture_last <= 2'b00;
      write_lower <= 2'b00;
      write_upper <= 2'b00;
      done_toggle <= 2'b00;
      capture_valid <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        // Start on a frame boundary
        if (start[x]) begin
          accepted_toggle[x] <= request_toggle[x];
          capturing[x] <= 1'b1;
          marker_seen[x] <= 1'b0;
        end else if (capturing[x] && frame == 7'd127) begin
          capturing[x] <= 1'b0;
        end

        // Watch output cycles 1 to 127 for a marker
        if (capturing[x] && swap[x]) begin
          marker_seen[x] <= 1'b1;
        end

        // Write one word per output cycle
        write_lower[x] <= (start[x] || capturing[x]) && !frame[6];
        write_upper[x] <= capturing[x] && frame[6];
        capture_last[x] <= capturing[x] && frame == 7'd127;

        // Report with the write of the last word
        if (capture_last[x]) begin
          done_toggle[x] <= ~done_toggle[x];
          capture_valid[x] <= !marker_seen[x];
        end
      end
    end
  end

  // Sign-extend four samples to 16 bits
  function automatic logic [63:0] widen(input logic [47:0] samples);
    logic [63:0] word;
    for (int i = 0; i < 4; i++) begin
      word[16 * i +: 16] = {{4{samples[12 * i + 11]}}, samples[12 * i +: 12]};
    end
    return word;
  endfunction

  // Register the samples ahead of the macros
  logic [5:0] word_address;

  always_ff @(posedge clk_dsp) begin
    snap_a_wdata <= widen(bus_a_data);
    snap_b_wdata <= widen(bus_b_data);
    word_address <= frame[5:0];
  end

  // Open each write clock for its macro's write cycles
  // The enables repeat write_lower and write_upper with GATE_OFF added. GATE_OFF comes from its clk_est register
  // as a timed path of one clk_dsp period, as the request toggles do.
  logic [1:0] lower_open;
  logic [1:0] upper_open;

  always_ff @(posedge clk_dsp) begin
    if (dsp_rst) begin
      lower_open <= 2'b00;
      upper_open <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        lower_open[x] <= ((start[x] || capturing[x]) && !frame[6]) || gate_off;
        upper_open[x] <= (capturing[x] && frame[6]) || gate_off;
      end
    end
  end

  assign snap_a0_open = lower_open[0];
  assign snap_a1_open = upper_open[0];
  assign snap_b0_open = lower_open[1];
  assign snap_b1_open = upper_open[1];

  assign snap_a_waddr = word_address;
  assign snap_b_waddr = word_address;
  assign snap_a0_we = write_lower[0];
  assign snap_a1_we = write_upper[0];
  assign snap_b0_we = write_lower[1];
  assign snap_b1_we = write_upper[1];

  // Request toggles and done pulses on clk_est
  logic [1:0] done_seen;

  always_ff @(posedge clk_est) begin
    if (est_rst) begin
      request_toggle <= 2'b00;
      done_seen <= 2'b00;
      snap_done <= 2'b00;
      snap_valid <= 2'b00;
    end else begin
      request_toggle <= request_toggle ^ snap_request;
      done_seen <= done_toggle;
      snap_done <= done_toggle ^ done_seen;
      for (int x = 0; x < 2; x++) begin
        if (done_toggle[x] != done_seen[x]) begin
          snap_valid[x] <= capture_valid[x];
        end
      end
    end
  end

endmodule
