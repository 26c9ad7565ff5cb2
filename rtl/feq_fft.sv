// Shared FFT and bin power

module feq_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        input_select,
  output logic        busy,
  output logic [3:0]  snap_re,
  output logic [5:0]  snap_raddr,
  input  logic [63:0] snap_a0_rdata,
  input  logic [63:0] snap_a1_rdata,
  input  logic [63:0] snap_b0_rdata,
  input  logic [63:0] snap_b1_rdata,
  output logic        ram0_ce,
  output logic        ram0_we,
  output logic [7:0]  ram0_addr,
  output logic [31:0] ram0_wdata,
  input  logic [31:0] ram0_rdata,
  output logic        ram1_ce,
  output logic        ram1_we,
  output logic [7:0]  ram1_addr,
  output logic [31:0] ram1_wdata,
  input  logic [31:0] ram1_rdata,
  output logic        power_valid,
  output logic        power_input,
  output logic [7:0]  power_bin,
  output logic [31:0] power_value,
  output logic        power_valid_next,
  output logic        power_input_next,
  input  logic        clk_est,
  input  logic        clock_enable,
  input  logic        gate_off,
  output logic [3:0]  snap_read_open
);

  // Stages 0 to 3 are memory passes of two ranks each, stage 4 the split.
  // Every position in the pipeline is the stage cycle minus a fixed latency:
  // read at cycle, first rank at cycle-1, second rank at cycle-6, write at
  // cycle-11.
  localparam logic [2:0] SPLIT = 3'd4;
  localparam logic [9:0] PASS_LAST = 10'd266;
  localparam logic [9:0] SPLIT_LAST = 10'd519;
  localparam logic [7:0] SECOND_RANK_DELAY = 8'd6;
  localparam logic [7:0] WRITE_DELAY = 8'd11;
  localparam logic [9:0] POWER_DELAY = 10'd8;

  // Sequencer
  logic [2:0] stage;
  logic [9:0] cycle;
  logic       selected;

  logic       busy_next;
  logic [2:0] stage_next;
  logic [9:0] cycle_next;
  logic       selected_next;

  always_comb begin
    busy_next = busy;
    stage_next = stage;
    cycle_next = cycle;
    selected_next = selected;
    if (rst) begin
      busy_next = 1'b0;
      stage_next = 3'd0;
      cycle_next = 10'd0;
      selected_next = 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy_next = 1'b1;
        stage_next = 3'd0;
        cycle_next = 10'd0;
        selected_next = input_select;
      end
    end else if (stage == SPLIT) begin
      if (cycle == SPLIT_LAST) begin
        busy_next = 1'b0;
      end
      cycle_next = cycle + 10'd1;
    end else if (cycle == PASS_LAST) begin
      stage_next = stage + 3'd1;
      cycle_next = 10'd0;
    end else begin
      cycle_next = cycle + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    busy <= busy_next;
    stage <= stage_next;
    cycle <= cycle_next;
    selected <= selected_next;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !busy);

  // Pipeline positions
  logic       first_rank_second;
  logic       second_rank_second;
  logic [1:0] second_rank_slot;
  logic [7:0] write_position;
  logic [9:0] power_position;

  assign first_rank_second = !cycle[0];
  assign second_rank_slot = cycle[1:0] - 2'(SECOND_RANK_DELAY);
  assign second_rank_second = second_rank_slot[0];
  assign write_position = cycle[7:0] - WRITE_DELAY;
  assign power_position = cycle - POWER_DELAY;

  // Read and write windows
  logic pass_active;
  logic read_active;
  logic write_active;
  logic split_read;

  assign pass_active = busy && stage != SPLIT;
  assign read_active = pass_active && cycle[9:8] == 2'd0;
  assign write_active = pass_active && cycle >= 10'(WRITE_DELAY);
  assign split_read = busy && stage == SPLIT && cycle[9] == 1'b0;

  // Pass addresses, four words of a group read as p0, p2, p1, p3
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [5:0] read_group;
  logic [1:0] read_slot;
  logic [5:0] write_group;
  logic [1:0] write_slot;

  assign read_group = cycle[7:2];
  assign read_slot = cycle[1:0];
  assign write_group = write_position[7:2];
  assign write_slot = write_position[1:0];

  always_comb begin
    case (stage[1:0])
      2'd0: read_address = {read_slot[0], read_slot[1], read_group};
      2'd1: read_address = {read_group[5:4], read_slot[0], read_slot[1], read_group[3:0]};
      2'd2: read_address = {read_group[5:2], read_slot[0], read_slot[1], read_group[1:0]};
      default: read_address = {read_group, read_slot[0], read_slot[1]};
    endcase
  end

  always_comb begin
    case (stage[1:0])
      2'd0: write_address = {write_slot, write_group};
      2'd1: write_address = {write_group[5:4], write_slot, write_group[3:0]};
      2'd2: write_address = {write_group[5:2], write_slot, write_group[1:0]};
      default: write_address = {write_group, write_slot};
    endcase
  end

  // Split addresses, F[k] then F[256-k] in bit-reversed order
  logic [7:0] split_bin;
  logic [7:0] split_index;
  logic [7:0] split_address;

  assign split_bin = cycle[8:1];

  always_comb begin
    if (cycle[0]) begin
      split_index = 8'd0 - split_bin;
    end else begin
      split_index = split_bin;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      split_address[i] = split_index[7 - i];
    end
  end

  // Snapshot read port, complex sample n in half n[0] of word n[7:1]
  // Each macro holds one input and one half of the words, and bit 7 of a stage 0 read address is cycle[0], so
  // the read enable is split by the selected input and cycle[0] while the address stays shared.
  logic       snap_read;
  logic       snap_read_next;
  logic [3:0] snap_re_next;

  assign snap_read = read_active && stage == 3'd0;
  assign snap_raddr = read_address[6:1];
  assign snap_read_next = busy_next && stage_next == 3'd0 && cycle_next[9:8] == 2'd0;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      snap_re[m] = snap_read && {selected, cycle[0]} == 2'(m);
      snap_re_next[m] = snap_read_next && {selected_next, cycle_next[0]} == 2'(m);
    end
  end

  // Open each read clock one clk_est edge ahead of its macro's reads
  // The FFT state moves only on the edges that its own gate passes, so the enable follows the next state
  // when that gate is open and the present one when it is closed.
  always_ff @(posedge clk_est) begin
    if (rst) begin
      snap_read_open <= 4'd0;
    end else begin
      snap_read_open <= (clock_enable ? snap_re_next : snap_re) | {4{gate_off}};
    end
  end

  logic snap_upper;
  logic snap_half;

  always_ff @(posedge clk) begin
    snap_upper <= read_address[7];
    snap_half <= read_address[0];
  end

  // Working store ports, even passes write ram0 and odd passes ram1
  logic [31:0] write_data;

  always_comb begin
    ram0_ce = 1'b0;
    ram0_we = 1'b0;
    ram0_addr = read_address;
    ram1_ce = 1'b0;
    ram1_we = 1'b0;
    ram1_addr = read_address;
    if (stage == SPLIT) begin
      ram1_ce = split_read;
      ram1_addr = split_address;
    end else if (stage[0]) begin
      ram0_ce = read_active;
      ram1_ce = write_active;
      ram1_we = write_active;
      ram1_addr = write_address;
    end else begin
      ram0_ce = write_active;
      ram0_we = write_active;
      ram0_addr = write_address;
      ram1_ce = read_active && stage != 3'd0;
    end
  end

  assign ram0_wdata = write_data;
  assign ram1_wdata = write_data;

  // Select the pass input
  logic [63:0] snap_word;
  logic [31:0] snap_pair;
  logic [31:0] snap_scaled;
  logic [31:0] pass_input;

  always_comb begin
    case ({selected, snap_upper})
      2'b00: snap_word = snap_a0_rdata;
      2'b01: snap_word = snap_a1_rdata;
      2'b10: snap_word = snap_b0_rdata;
      default: snap_word = snap_b1_rdata;
    endcase
  end

  assign snap_pair = snap_half ? snap_word[63:32] : snap_word[31:0];
  assign snap_scaled = {snap_pair[27], snap_pair[27:16], 3'd0, snap_pair[11], snap_pair[11:0], 3'd0};

  always_comb begin
    case (stage)
      3'd0: pass_input = snap_scaled;
      3'd2: pass_input = ram1_rdata;
      default: pass_input = ram0_rdata;
    endcase
  end

  // Twiddle of the first rank, registered one position ahead
  logic [5:0] first_group_next;
  logic [8:0] first_twiddle;

  assign first_group_next = cycle[7:2];

  always_ff @(posedge clk) begin
    case (stage[1:0])
      2'd0: first_twiddle <= {1'b0, cycle[1], first_group_next, 1'b0};
      2'd1: first_twiddle <= {1'b0, cycle[1], first_group_next[3:0], 3'd0};
      2'd2: first_twiddle <= {1'b0, cycle[1], first_group_next[1:0], 5'd0};
      default: first_twiddle <= {1'b0, cycle[1], 7'd0};
    endcase
  end

  // First rank of the pass
  logic [31:0] first_output;

  feq_fft_butterfly u_first_rank (
    .clk           (clk),
    .second        (first_rank_second),
    .twiddle_index (first_twiddle),
    .in_data       (pass_input),
    .out_data      (first_output)
  );

  // Reorder p0, p2, p1, p3 into p0, p1, p2, p3
  logic [31:0] first_delayed;
  logic [31:0] first_delayed_twice;
  logic [31:0] second_input;

  always_ff @(posedge clk) begin
    first_delayed <= first_output;
    first_delayed_twice <= first_delayed;
  end

  always_comb begin
    case (second_rank_slot)
      2'd1: second_input = first_output;
      2'd2: second_input = first_delayed_twice;
      default: second_input = first_delayed;
    endcase
  end

  // Twiddle of the second rank, registered one position ahead
  logic [5:0] second_group_next;
  logic [8:0] second_twiddle;

  assign second_group_next = 6'((cycle[7:0] - (SECOND_RANK_DELAY - 8'd1)) >> 2);

  always_ff @(posedge clk) begin
    case (stage[1:0])
      2'd0: second_twiddle <= {1'b0, second_group_next, 2'd0};
      2'd1: second_twiddle <= {1'b0, second_group_next[3:0], 4'd0};
      2'd2: second_twiddle <= {1'b0, second_group_next[1:0], 6'd0};
      default: second_twiddle <= 9'd0;
    endcase
  end

  // Second rank of the pass
  logic [31:0] second_output;

  feq_fft_butterfly u_second_rank (
    .clk           (clk),
    .second        (second_rank_second),
    .twiddle_index (second_twiddle),
    .in_data       (second_input),
    .out_data      (second_output)
  );

  always_ff @(posedge clk) begin
    write_data <= second_output;
  end

  // Split and power, with the bin registered one position ahead
  logic [7:0] power_twiddle_bin;

  always_ff @(posedge clk) begin
    power_twiddle_bin <= cycle[8:1];
  end

  feq_fft_power u_power (
    .clk     (clk),
    .second  (first_rank_second),
    .bin     (power_twiddle_bin),
    .in_data (ram1_rdata),
    .power   (power_value)
  );

  assign power_valid_next = !rst && busy && stage == SPLIT && power_position[9] == 1'b0 && power_position[0] == 1'b0;
  assign power_input_next = rst ? 1'b0 : (busy && stage == SPLIT && power_position[0] == 1'b0) ? selected : power_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_bin <= 8'd0;
    end else if (busy && stage == SPLIT && power_position[0] == 1'b0) begin
      power_bin <= power_position[8:1];
    end
  end

  always_ff @(posedge clk) begin
    power_valid <= power_valid_next;
    power_input <= power_input_next;
  end

endmodule
