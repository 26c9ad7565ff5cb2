// Register file and loop schedule

module feq_est_ctrl #(
  parameter int TAPS = 7
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     reg_request,
  input  logic                     reg_cancel,
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_done,
  output logic                     reg_error,
  output logic [31:0]              reg_rdata,
  output logic                     bypass_a,
  output logic                     bypass_b,
  input  logic [(TAPS+1)/2*12-1:0] shadow_taps_a,
  input  logic [(TAPS+1)/2*12-1:0] shadow_taps_b,
  output logic                     shadow_we_a,
  output logic                     shadow_we_b,
  output logic [3:0]               shadow_index,
  output logic [11:0]              shadow_data,
  output logic                     swap_request_a,
  output logic                     swap_request_b,
  input  logic                     swap_pending_a,
  input  logic                     swap_pending_b,
  input  logic                     swap_done_a,
  input  logic                     swap_done_b,
  output logic [1:0]               snap_request,
  input  logic [1:0]               snap_done,
  input  logic [1:0]               snap_valid,
  output logic                     fft_clock_enable,
  output logic                     fft_start,
  output logic                     fft_input,
  input  logic                     fft_busy,
  output logic [2:0]               avg_shift,
  output logic                     avg_restart_a,
  output logic                     avg_restart_b,
  output logic                     clear_start,
  input  logic                     clear_busy,
  output logic                     bin_request,
  output logic                     bin_request_next,
  output logic                     bin_cancel,
  output logic [1:0]               bin_view,
  output logic [7:0]               bin_addr,
  input  logic                     bin_done,
  input  logic [31:0]              bin_rdata,
  output logic                     adapt_clock_enable,
  output logic                     gate_off,
  output logic                     adapt_start,
  output logic                     adapt_select,
  input  logic                     adapt_busy,
  output logic [31:0]              target_power,
  output logic [15:0]              band_mask,
  output logic [2:0]               deadband_shift,
  input  logic                     adapt_taps_we,
  input  logic [3:0]               adapt_taps_index,
  input  logic [11:0]              adapt_taps_data,
  input  logic [15:0]              clip_count_a,
  input  logic [15:0]              clip_count_b,
  output logic                     clip_toggle
);

  localparam int HALF = (TAPS + 1) / 2;
  localparam logic [31:0] IDENTIFIER = 32'h4645_5131;
  localparam logic [7:0]  REVISION = 8'h32;

  typedef enum logic [2:0] {
    LOOP_IDLE,
    LOOP_SNAP,
    LOOP_READY,
    LOOP_FFT,
    LOOP_WAIT,
    LOOP_STEP,
    LOOP_SWAP
  } loop_state_t;

  // Gather both inputs, A at index 0
  logic [1:0]          swap_pending;
  logic [1:0]          swap_done;
  logic [1:0]          swap_request;
  logic [1:0]          avg_restart;
  logic [HALF*12-1:0]  shadow_taps [2];

  assign swap_pending = {swap_pending_b, swap_pending_a};
  assign swap_done = {swap_done_b, swap_done_a};
  assign swap_request_a = swap_request[0];
  assign swap_request_b = swap_request[1];
  assign avg_restart_a = avg_restart[0];
  assign avg_restart_b = avg_restart[1];
  assign shadow_taps[0] = shadow_taps_a;
  assign shadow_taps[1] = shadow_taps_b;

  // Control registers
  logic [1:0]  adapt_enable;
  logic [1:0]  bypass;
  logic [7:0]  spectra;
  logic        clearing;
  logic [15:0] spectra_total [2];
  logic [15:0] swap_total [2];
  logic [15:0] interval_count;
  logic [15:0] interval_longest;

  assign bypass_a = bypass[0];
  assign bypass_b = bypass[1];

  // Loop state
  loop_state_t loop_state [2];
  logic [7:0]  spectra_count [2];
  logic [1:0]  halted;
  logic [1:0]  restart_wanted;
  logic [1:0]  bypass_last;
  logic [1:0]  run;
  logic [1:0]  owned;
  logic [1:0]  fft_reading;
  logic [1:0]  snapshot_allowed;
  logic [1:0]  loop_begin;
  logic [1:0]  spectra_complete;
  logic [7:0]  spectra_target;

  // Shared FFT and engine
  logic        fft_active;
  logic        fft_finished;
  logic [1:0]  fft_ready;
  logic [1:0]  fft_grant;
  logic        adapt_active;
  logic        adapt_finished;
  logic        adapt_taps_last;
  logic        stepping;
  logic [1:0]  adapt_ready;
  logic [1:0]  adapt_grant;

  // Decode the access
  logic [5:0]  page;
  logic [3:0]  word;
  logic        bin_window;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;
  logic [31:0] tap_value [2];
  logic [1:0]  select_tap;
  logic        select_control;
  logic        select_target;
  logic        select_band_mask;
  logic        select_swap;
  logic        select_interval;
  logic        select_clip;
  logic        refused;
  logic        access_open;
  logic        bin_read;
  logic        stall;
  logic        commit;

  assign page = reg_addr[11:6];
  assign word = reg_addr[5:2];
  assign bin_window = reg_addr[11:10] != 2'd0;

  // Sign-extend the addressed shadow coefficient
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      tap_value[x] = 32'd0;
      for (int d = 0; d < HALF; d++) begin
        if (word == 4'(d)) begin
          tap_value[x] = {{20{shadow_taps[x][12*d+11]}}, shadow_taps[x][12*d +: 12]};
        end
      end
    end
  end

  // Select the register
  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    read_value = 32'd0;
    select_tap = 2'b00;
    select_control = 1'b0;
    select_target = 1'b0;
    select_band_mask = 1'b0;
    select_swap = 1'b0;
    select_interval = 1'b0;
    select_clip = 1'b0;
    if (page == 6'd0) begin
      case (word)
        4'd0: begin
          mapped = 1'b1;
          read_value = IDENTIFIER;
        end
        4'd1: begin
          mapped = 1'b1;
          writable = 1'b1;
          select_control = 1'b1;
          read_value = {12'd0, gate_off, deadband_shift, spectra, 1'b0, avg_shift, bypass, adapt_enable};
        end
        4'd2: begin
          mapped = 1'b1;
          read_value = {REVISION, 19'd0, stepping, fft_active, swap_pending | swap_request, clearing};
        end
        4'd3: begin
          mapped = 1'b1;
          writable = 1'b1;
          select_target = 1'b1;
          read_value = target_power;
        end
        4'd4: begin
          mapped = 1'b1;
          writable = 1'b1;
          select_band_mask = 1'b1;
          read_value = {16'd0, band_mask};
        end
        4'd5: begin
          mapped = 1'b1;
          writable = 1'b1;
          select_swap = 1'b1;
        end
        4'd6: begin
          mapped = 1'b1;
          read_value = {spectra_total[1], spectra_total[0]};
        end
        4'd7: begin
          mapped = 1'b1;
          read_value = {swap_total[1], swap_total[0]};
        end
        4'd8: begin
          mapped = 1'b1;
          writable = 1'b1;
          select_interval = 1'b1;
          read_value = {16'd0, interval_longest};
        end
        4'd9: begin
          mapped = 1'b1;
          writable = 1'b1;
          select_clip = 1'b1;
          read_value = {clip_count_b, clip_count_a};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (page == 6'd1 || page == 6'd2) begin
      if (word < 4'(HALF)) begin
        mapped = 1'b1;
        writable = 1'b1;
        select_tap = page[1] ? 2'b10 : 2'b01;
        read_value = page[1] ? tap_value[1] : tap_value[0];
      end
    end else if (bin_window) begin
      mapped = 1'b1;
    end
  end

  // Refuse by the interface rules
  // A tap bank or its swap is refused while the loop owns the input: ADAPT set, a step started, or a
  // swap requested or pending.
  assign refused = ~mapped
                 | (reg_write & ~writable)
                 | (reg_write & |(select_tap & owned))
                 | (reg_write & select_swap & |(reg_wdata[1:0] & owned));

  // Complete the access or wait
  // A tap write waits while the engine writes its own tap, since the two share the shadow port, and a
  // bin read waits until the clear has ended.
  assign access_open = reg_request & ~bin_request;
  assign bin_read = bin_window & ~reg_write;
  assign stall = adapt_taps_we & reg_write & (|select_tap);
  assign commit = access_open & reg_write & ~refused & ~stall;

  assign reg_done = (reg_request & bin_request & bin_done) | (access_open & ~stall & ~bin_read);
  assign reg_error = ~bin_request & refused;
  assign reg_rdata = bin_request ? bin_rdata : read_value;

  // Read bin windows through the averager
  assign bin_view = reg_addr[11:10] - 2'd1;
  assign bin_addr = reg_addr[9:2];
  assign bin_cancel = bin_request & reg_cancel;

  always_comb begin
    bin_request_next = bin_request;
    if (rst) begin
      bin_request_next = 1'b0;
    end else if (bin_request) begin
      if (bin_done || reg_cancel) begin
        bin_request_next = 1'b0;
      end
    end else if (access_open && bin_read && !clearing) begin
      bin_request_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bin_request <= bin_request_next;
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 2'b00;
      bypass <= 2'b00;
      avg_shift <= 3'd2;
      spectra <= 8'd4;
      deadband_shift <= 3'd3;
      gate_off <= 1'b0;
      target_power <= 32'h0001_0000;
      band_mask <= 16'hFFFF;
    end else if (commit) begin
      if (select_control) begin
        adapt_enable <= reg_wdata[1:0];
        bypass <= reg_wdata[3:2];
        avg_shift <= reg_wdata[6:4];
        spectra <= reg_wdata[15:8];
        deadband_shift <= reg_wdata[18:16];
        gate_off <= reg_wdata[19];
      end
      if (select_target) begin
        target_power <= reg_wdata;
      end
      if (select_band_mask) begin
        band_mask <= reg_wdata[15:0];
      end
    end
  end

  // Share the shadow port between APB and the engine
  assign shadow_we_a = (adapt_taps_we & ~adapt_select) | (commit & select_tap[0]);
  assign shadow_we_b = (adapt_taps_we & adapt_select) | (commit & select_tap[1]);
  assign shadow_index = adapt_taps_we ? adapt_taps_index : word;
  assign shadow_data = adapt_taps_we ? adapt_taps_data : reg_wdata[11:0];

  // Request swaps from APB and from the loop
  // The loop requests its swap with the last coefficient written to the shadow bank. The engine's
  // realized-gain pass follows the swap, beside the next snapshot, and ends long before that snapshot's
  // transform reaches its power pass, the first access to the average macro.
  assign adapt_taps_last = adapt_taps_we & (adapt_taps_index == 4'(HALF - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_request <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        swap_request[x] <= (commit & select_swap & reg_wdata[x])
                         | (loop_state[x] == LOOP_STEP && adapt_taps_last && adapt_select == x[0]);
      end
    end
  end

  // Request a subtraction from the clip counts
  // The value stays in reg_wdata, which the next access cannot replace before clk_dsp has taken it.
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_toggle <= 1'b0;
    end else if (commit && select_clip) begin
      clip_toggle <= ~clip_toggle;
    end
  end

  // Clear the average macros once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start <= 1'b1;
      clearing <= 1'b1;
    end else begin
      clear_start <= 1'b0;
      clearing <= clear_start | clear_busy;
    end
  end

  // Derive the loop conditions per input
  assign spectra_target = (spectra == 8'd0) ? 8'd1 : spectra;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      run[x] = adapt_enable[x] & ~bypass[x];
      owned[x] = adapt_enable[x]
               | (loop_state[x] == LOOP_STEP)
               | (loop_state[x] == LOOP_SWAP)
               | swap_request[x]
               | swap_pending[x];
      fft_reading[x] = fft_active & (fft_input == x[0]);
      snapshot_allowed[x] = ~swap_pending[x] & ~swap_request[x] & ~fft_reading[x];
      loop_begin[x] = (loop_state[x] == LOOP_IDLE) & run[x] & snapshot_allowed[x];
      spectra_complete[x] = {1'b0, spectra_count[x]} + 9'd1 >= {1'b0, spectra_target};
      fft_ready[x] = (loop_state[x] == LOOP_READY) & run[x];
      adapt_ready[x] = (loop_state[x] == LOOP_WAIT) & run[x];
    end
  end

  // Step through snapshot, transform, step and swap
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < 2; x++) begin
        loop_state[x] <= LOOP_IDLE;
        spectra_count[x] <= 8'd0;
      end
      snap_request <= 2'b00;
      halted <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        snap_request[x] <= 1'b0;
        case (loop_state[x])
          LOOP_IDLE: begin
            if (loop_begin[x]) begin
              loop_state[x] <= LOOP_SNAP;
              snap_request[x] <= 1'b1;
              spectra_count[x] <= 8'd0;
              halted[x] <= 1'b0;
            end
          end
          LOOP_SNAP: begin
            if (snap_done[x]) begin
              if (halted[x] || !run[x]) begin
                loop_state[x] <= LOOP_IDLE;
              end else if (snap_valid[x]) begin
                loop_state[x] <= LOOP_READY;
              end else begin
                snap_request[x] <= 1'b1;
              end
            end else if (!run[x]) begin
              halted[x] <= 1'b1;
            end
          end
          LOOP_READY: begin
            if (!run[x]) begin
              loop_state[x] <= LOOP_IDLE;
            end else if (fft_grant[x]) begin
              loop_state[x] <= LOOP_FFT;
            end
          end
          LOOP_FFT: begin
            if (fft_finished && fft_input == x[0]) begin
              if (halted[x] || !run[x]) begin
                loop_state[x] <= LOOP_IDLE;
              end else if (spectra_complete[x]) begin
                loop_state[x] <= LOOP_WAIT;
              end else begin
                loop_state[x] <= LOOP_SNAP;
                snap_request[x] <= 1'b1;
                spectra_count[x] <= spectra_count[x] + 8'd1;
              end
            end else if (!run[x]) begin
              halted[x] <= 1'b1;
            end
          end
          LOOP_WAIT: begin
            if (!run[x]) begin
              loop_state[x] <= LOOP_IDLE;
            end else if (adapt_grant[x]) begin
              loop_state[x] <= LOOP_STEP;
            end
          end
          LOOP_STEP: begin
            if (adapt_taps_last && adapt_select == x[0]) begin
              loop_state[x] <= LOOP_SWAP;
            end
          end
          LOOP_SWAP: begin
            if (swap_done[x]) begin
              loop_state[x] <= LOOP_IDLE;
            end
          end
          default: begin
            loop_state[x] <= LOOP_IDLE;
          end
        endcase
      end
    end
  end

  // Restart the average outside a transform of that input
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_wanted <= 2'b00;
      avg_restart <= 2'b00;
      bypass_last <= 2'b00;
    end else begin
      bypass_last <= bypass;
      for (int x = 0; x < 2; x++) begin
        avg_restart[x] <= restart_wanted[x] & ~fft_reading[x];
        if (loop_begin[x] || swap_done[x] || (bypass_last[x] && !bypass[x])) begin
          restart_wanted[x] <= 1'b1;
        end else if (!fft_reading[x]) begin
          restart_wanted[x] <= 1'b0;
        end
      end
    end
  end

  // Hand ready snapshots to the FFT, alternating
  assign fft_finished = fft_active & ~fft_start & ~fft_busy;
  assign fft_grant[0] = ~fft_active & ~clearing & fft_ready[0] & (~fft_ready[1] | fft_input);
  assign fft_grant[1] = ~fft_active & ~clearing & fft_ready[1] & (~fft_ready[0] | ~fft_input);

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_active <= 1'b0;
      fft_start <= 1'b0;
      fft_input <= 1'b1;
    end else begin
      fft_start <= |fft_grant;
      if (|fft_grant) begin
        fft_active <= 1'b1;
        fft_input <= fft_grant[1];
      end else if (fft_finished) begin
        fft_active <= 1'b0;
      end
    end
  end

  // Open the FFT clock from the start until the cycle after busy falls
  assign fft_clock_enable = fft_active | rst | gate_off;

  // Start the engine for one input at a time
  assign adapt_finished = adapt_active & ~adapt_start & ~adapt_busy;
  assign adapt_grant[0] = ~adapt_active & adapt_ready[0] & (~adapt_ready[1] | adapt_select);
  assign adapt_grant[1] = ~adapt_active & adapt_ready[1] & (~adapt_ready[0] | ~adapt_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_active <= 1'b0;
      adapt_start <= 1'b0;
      adapt_select <= 1'b1;
    end else begin
      adapt_start <= |adapt_grant;
      if (|adapt_grant) begin
        adapt_active <= 1'b1;
        adapt_select <= adapt_grant[1];
      end else if (adapt_finished) begin
        adapt_active <= 1'b0;
      end
    end
  end

  assign adapt_clock_enable = adapt_active | rst | gate_off;

  // Show a step as busy until it requests its swap
  assign stepping = (loop_state[0] == LOOP_STEP) | (loop_state[1] == LOOP_STEP);

  // Count spectra and swaps
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < 2; x++) begin
        spectra_total[x] <= 16'd0;
        swap_total[x] <= 16'd0;
      end
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (fft_finished && fft_input == x[0]) begin
          spectra_total[x] <= spectra_total[x] + 16'd1;
        end
        if (swap_done[x]) begin
          swap_total[x] <= swap_total[x] + 16'd1;
        end
      end
    end
  end

  // Keep the longest interval between spectra
  // The count stays 0 until the first spectrum, so the wait from reset is not an interval.
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_count <= 16'd0;
      interval_longest <= 16'd0;
    end else begin
      if (fft_finished) begin
        interval_count <= 16'd1;
      end else if (interval_count != 16'd0 && interval_count != 16'hFFFF) begin
        interval_count <= interval_count + 16'd1;
      end
      if (commit && select_interval) begin
        interval_longest <= 16'd0;
      end else if (fft_finished && interval_count > interval_longest) begin
        interval_longest <= interval_count;
      end
    end
  end

  // Check the schedule rules
  // The checks are off while the reset is high or, at power-up, still unknown.
  generate
    for (genvar x = 0; x < 2; x++) begin : g_rules
      swap_request_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        swap_request[x] |-> !swap_pending[x]);

      snapshot_after_swap : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        snap_request[x] |-> !swap_pending[x] && !fft_reading[x]);

      restart_outside_transform : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        avg_restart[x] |-> !fft_reading[x]);
    end
  endgenerate

  fft_start_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fft_start |-> !fft_busy && !clear_busy);

  adapt_start_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    adapt_start |-> !adapt_busy);

  engine_taps_in_step : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    adapt_taps_we |-> adapt_active && loop_state[adapt_select] == LOOP_STEP);

  step_within_engine : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stepping |-> adapt_active);

  shadow_port_single : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(adapt_taps_we && commit && |select_tap));

  bin_after_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    bin_request |-> !clear_busy);

endmodule
