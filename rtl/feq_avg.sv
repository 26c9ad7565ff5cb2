// Spectral averager

module feq_avg (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  avg_shift,
  input  logic        restart_a,
  input  logic        restart_b,
  input  logic        power_valid,
  input  logic        power_input,
  input  logic [7:0]  power_bin,
  input  logic [31:0] power_value,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        adapt_busy,
  input  logic        adapt_access,
  input  logic        adapt_we,
  input  logic        adapt_input,
  input  logic [7:0]  adapt_addr,
  input  logic [63:0] adapt_wdata,
  output logic [63:0] adapt_rdata,
  input  logic        bin_request,
  input  logic        bin_cancel,
  input  logic [1:0]  bin_view,
  input  logic [7:0]  bin_addr,
  output logic        bin_done,
  output logic [31:0] bin_rdata,
  output logic        avg_a_ce,
  output logic        avg_a_we,
  output logic [7:0]  avg_a_addr,
  output logic [63:0] avg_a_wdata,
  input  logic [63:0] avg_a_rdata,
  output logic        avg_b_ce,
  output logic        avg_b_we,
  output logic [7:0]  avg_b_addr,
  output logic [63:0] avg_b_wdata,
  input  logic [63:0] avg_b_rdata,
  input  logic        power_valid_next,
  input  logic        power_input_next,
  input  logic        fft_clock_enable,
  input  logic        adapt_access_next,
  input  logic        adapt_input_next,
  input  logic        adapt_clock_enable,
  input  logic        bin_request_next,
  input  logic        gate_off,
  output logic        avg_a_open,
  output logic        avg_b_open
);

  localparam logic [63:0] CLEAR_WORD = {16'd0, 16'd16384, 32'd0};

  // Power stream owners
  logic power_read_a;
  logic power_read_b;
  logic update_write_a;
  logic update_write_b;
  logic update_valid;
  logic update_input;

  assign power_read_a = power_valid & ~power_input;
  assign power_read_b = power_valid & power_input;
  assign update_write_a = update_valid & ~update_input;
  assign update_write_b = update_valid & update_input;

  // Engine owners
  logic engine_a;
  logic engine_b;

  assign engine_a = adapt_access & ~adapt_input;
  assign engine_b = adapt_access & adapt_input;

  // Macro occupancy ahead of the clear and APB
  logic busy_a;
  logic busy_b;

  assign busy_a = power_read_a | update_write_a | engine_a;
  assign busy_b = power_read_b | update_write_b | engine_b;

  // Fresh flags
  logic fresh_a;
  logic fresh_b;
  logic last_bin;

  assign last_bin = power_bin == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_a <= 1'b1;
      fresh_b <= 1'b1;
    end else begin
      if (restart_a || clear_start) begin
        fresh_a <= 1'b1;
      end else if (power_read_a && last_bin) begin
        fresh_a <= 1'b0;
      end
      if (restart_b || clear_start) begin
        fresh_b <= 1'b1;
      end else if (power_read_b && last_bin) begin
        fresh_b <= 1'b0;
      end
    end
  end

  // Capture the power with its bin
  logic [7:0]  update_bin;
  logic [31:0] update_power;
  logic        update_load;
  logic [2:0]  update_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_input <= power_input;
    update_bin <= power_bin;
    update_power <= power_value;
    update_load <= power_input ? fresh_b : fresh_a;
    update_shift <= avg_shift;
  end

  // Update the average from the word just read
  // The shift is split over both operands, (P >> s) - (A >> s) less a borrow
  // from the low bits, so only one adder stands between macro output and input.
  logic [31:0] old_average;
  logic [31:0] power_scaled;
  logic [31:0] average_scaled;
  logic [6:0]  low_mask;
  logic        no_borrow;
  logic [31:0] new_average;

  assign old_average = update_input ? avg_b_rdata[31:0] : avg_a_rdata[31:0];
  assign power_scaled = update_power >> update_shift;
  assign average_scaled = old_average >> update_shift;
  assign low_mask = ~(7'h7f << update_shift);
  assign no_borrow = (update_power[6:0] & low_mask) >= (old_average[6:0] & low_mask);
  assign new_average = update_load ? update_power
                     : old_average + power_scaled + ~average_scaled + 32'(no_borrow);

  // Clear after reset
  logic [7:0] clear_addr;
  logic       clear_write;

  assign clear_write = clear_busy & ~busy_a & ~busy_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_write) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Issue an APB bin read when its macros are free
  // A read waits for the whole step of the engine on its macro, so that a read answered after the loop's
  // swap finds the realized gains of that swap, which the engine writes after requesting it.
  logic bin_gain_view;
  logic bin_needs_a;
  logic bin_needs_b;
  logic bin_read;
  logic bin_read_a;
  logic bin_read_b;
  logic bin_wait;
  logic [1:0] bin_view_held;
  logic step_a;
  logic step_b;

  assign step_a = adapt_busy & ~adapt_input;
  assign step_b = adapt_busy & adapt_input;

  assign bin_gain_view = bin_view == 2'd0;
  assign bin_needs_a = bin_gain_view | (bin_view == 2'd1);
  assign bin_needs_b = bin_gain_view | bin_view[1];
  assign bin_read = bin_request & ~bin_cancel & ~bin_wait & ~clear_start & ~clear_busy
                  & ~(bin_needs_a & (busy_a | step_a)) & ~(bin_needs_b & (busy_b | step_b));
  assign bin_read_a = bin_read & bin_needs_a;
  assign bin_read_b = bin_read & bin_needs_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_wait <= 1'b0;
    end else begin
      bin_wait <= bin_read;
    end
  end

  always_ff @(posedge clk) begin
    bin_view_held <= bin_view;
  end

  // Return the bin word
  assign bin_done = bin_wait & ~bin_cancel;

  always_comb begin
    if (bin_view_held[1]) begin
      bin_rdata = avg_b_rdata[31:0];
    end else if (bin_view_held[0]) begin
      bin_rdata = avg_a_rdata[31:0];
    end else begin
      bin_rdata = {avg_b_rdata[47:32], avg_a_rdata[47:32]};
    end
  end

  // Return the engine's word
  logic engine_input_held;

  always_ff @(posedge clk) begin
    engine_input_held <= adapt_input;
  end

  assign adapt_rdata = engine_input_held ? avg_b_rdata : avg_a_rdata;

  // Drive macro A
  always_comb begin
    avg_a_ce = busy_a | clear_write | bin_read_a;
    avg_a_we = update_write_a | (engine_a & adapt_we) | clear_write;
    if (update_write_a) begin
      avg_a_addr = update_bin;
      avg_a_wdata = {16'd0, avg_a_rdata[47:32], new_average};
    end else if (power_read_a) begin
      avg_a_addr = power_bin;
      avg_a_wdata = CLEAR_WORD;
    end else if (engine_a) begin
      avg_a_addr = adapt_addr;
      avg_a_wdata = adapt_wdata;
    end else if (clear_busy) begin
      avg_a_addr = clear_addr;
      avg_a_wdata = CLEAR_WORD;
    end else begin
      avg_a_addr = bin_addr;
      avg_a_wdata = CLEAR_WORD;
    end
  end

  // Drive macro B
  always_comb begin
    avg_b_ce = busy_b | clear_write | bin_read_b;
    avg_b_we = update_write_b | (engine_b & adapt_we) | clear_write;
    if (update_write_b) begin
      avg_b_addr = update_bin;
      avg_b_wdata = {16'd0, avg_b_rdata[47:32], new_average};
    end else if (power_read_b) begin
      avg_b_addr = power_bin;
      avg_b_wdata = CLEAR_WORD;
    end else if (engine_b) begin
      avg_b_addr = adapt_addr;
      avg_b_wdata = adapt_wdata;
    end else if (clear_busy) begin
      avg_b_addr = clear_addr;
      avg_b_wdata = CLEAR_WORD;
    end else begin
      avg_b_addr = bin_addr;
      avg_b_wdata = CLEAR_WORD;
    end
  end

  // Open each macro clock one edge ahead of its accesses
  // The FFT and the engine move only on the edges that their gates pass, so their next accesses are taken
  // from the next state when the gate is open and from the present one when it is closed. An update write
  // follows each power read. A bin read can start in any cycle of its request. The reset and the clear open
  // both clocks by structure, because the clear runs before software can set GATE_OFF.
  logic power_soon_a;
  logic power_soon_b;
  logic engine_soon_a;
  logic engine_soon_b;

  assign power_soon_a = fft_clock_enable ? power_valid_next & ~power_input_next : power_read_a;
  assign power_soon_b = fft_clock_enable ? power_valid_next & power_input_next : power_read_b;
  assign engine_soon_a = adapt_clock_enable ? adapt_access_next & ~adapt_input_next : engine_a;
  assign engine_soon_b = adapt_clock_enable ? adapt_access_next & adapt_input_next : engine_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      avg_a_open <= 1'b1;
      avg_b_open <= 1'b1;
    end else begin
      avg_a_open <= clear_start | clear_busy | gate_off | power_soon_a | power_read_a | engine_soon_a
                  | (bin_request_next & bin_needs_a);
      avg_b_open <= clear_start | clear_busy | gate_off | power_soon_b | power_read_b | engine_soon_b
                  | (bin_request_next & bin_needs_b);
    end
  end

  // Owners never collide
  power_rate : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    power_valid |-> !update_valid);

  engine_apart_from_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(adapt_access && power_valid && adapt_input == power_input));

  engine_apart_from_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(adapt_access && update_valid && adapt_input == update_input));

  clear_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    clear_busy |-> !(power_valid || update_valid || adapt_access));

endmodule
