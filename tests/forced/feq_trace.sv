// Bench trace for the forced-open runs

`timescale 1ns/1ps

`define FEQ_FIELD(name) $sformatf(" %s=%h", `"name`", feq_tb.dut.name)

module feq_trace;

  int      trace_file = 0;
  longint  dsp_cycle = 0;
  longint  fft_starts = 0;
  longint  adapt_starts = 0;
  longint  fft_idle_edges = 0;
  longint  adapt_idle_edges = 0;
  string   last_outputs = "";

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Open the trace named by the run
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "trace: no +trace=FILE given");
    end
    trace_file = $fopen(path, "w");
    if (trace_file == 0) begin
      $fatal(1, "trace: cannot open %s", path);
    end
    $fdisplay(trace_file, "H feq_trace 1");
  end

  // Record every change of the channelizer outputs, once per clk_dsp cycle
  always @(negedge feq_tb.clk_dsp) begin
    string outputs;
    dsp_cycle++;
    outputs = $sformatf("%h %b %h %b", feq_tb.chan_a_data, feq_tb.chan_a_swap, feq_tb.chan_b_data, feq_tb.chan_b_swap);
    if (outputs != last_outputs) begin
      $fdisplay(trace_file, "O %0d %0d %s", dsp_cycle, now_ps(), outputs);
      last_outputs = outputs;
    end
  end

  // Record every completed APB access, where the bench takes its data
  always @(negedge feq_tb.pclk) begin
    if (feq_tb.apb_psel === 1'b1 && feq_tb.apb_penable === 1'b1 && feq_tb.apb_pready === 1'b1) begin
      if (feq_tb.apb_pwrite === 1'b1) begin
        $fdisplay(trace_file, "A %0d W %h %h %b", now_ps(), feq_tb.apb_paddr, feq_tb.apb_pwdata, feq_tb.apb_pslverr);
      end else begin
        $fdisplay(trace_file, "A %0d R %h %h %b", now_ps(), feq_tb.apb_paddr, feq_tb.apb_prdata, feq_tb.apb_pslverr);
      end
    end
  end

  // Record what the loop computes: bin powers, average and gain writes, and shadow tap writes
  always @(negedge feq_tb.dut.clk_est) begin
    if (feq_tb.dut.power_valid === 1'b1) begin
      $fdisplay(trace_file, "P %0d %b %h %h", now_ps(), feq_tb.dut.power_input, feq_tb.dut.power_bin,
                feq_tb.dut.power_value);
    end
    if (feq_tb.dut.avg_a_ce === 1'b1 && feq_tb.dut.avg_a_we === 1'b1) begin
      $fdisplay(trace_file, "M %0d A %h %h", now_ps(), feq_tb.dut.avg_a_addr, feq_tb.dut.avg_a_wdata);
    end
    if (feq_tb.dut.avg_b_ce === 1'b1 && feq_tb.dut.avg_b_we === 1'b1) begin
      $fdisplay(trace_file, "M %0d B %h %h", now_ps(), feq_tb.dut.avg_b_addr, feq_tb.dut.avg_b_wdata);
    end
    if (feq_tb.dut.shadow_we_a === 1'b1) begin
      $fdisplay(trace_file, "T %0d A %h %h", now_ps(), feq_tb.dut.shadow_index, feq_tb.dut.shadow_data);
    end
    if (feq_tb.dut.shadow_we_b === 1'b1) begin
      $fdisplay(trace_file, "T %0d B %h %h", now_ps(), feq_tb.dut.shadow_index, feq_tb.dut.shadow_data);
    end
  end

  // Count the edges that each unit takes while idle and out of reset
  always @(posedge feq_tb.dut.clk_fft) begin
    if (feq_tb.dut.u_fft.busy !== 1'b1 && feq_tb.dut.u_fft.start !== 1'b1 && feq_tb.dut.u_fft.rst === 1'b0) begin
      fft_idle_edges++;
    end
  end

  always @(posedge feq_tb.dut.clk_adapt) begin
    if (feq_tb.dut.u_adapt.busy !== 1'b1 && feq_tb.dut.u_adapt.start !== 1'b1 && feq_tb.dut.u_adapt.rst === 1'b0) begin
      adapt_idle_edges++;
    end
  end

  // Registers behind the FFT gate as the next transform starts
  function automatic string fft_state();
    string text;
    text = {`FEQ_FIELD(u_fft.busy), `FEQ_FIELD(u_fft.stage), `FEQ_FIELD(u_fft.cycle), `FEQ_FIELD(u_fft.selected),
            `FEQ_FIELD(u_fft.snap_upper), `FEQ_FIELD(u_fft.snap_half), `FEQ_FIELD(u_fft.first_twiddle),
            `FEQ_FIELD(u_fft.first_delayed), `FEQ_FIELD(u_fft.first_delayed_twice), `FEQ_FIELD(u_fft.second_twiddle),
            `FEQ_FIELD(u_fft.write_data), `FEQ_FIELD(u_fft.power_twiddle_bin), `FEQ_FIELD(u_fft.power_valid),
            `FEQ_FIELD(u_fft.power_input), `FEQ_FIELD(u_fft.power_bin)};
    text = {text, `FEQ_FIELD(u_fft.u_first_rank.hold_re), `FEQ_FIELD(u_fft.u_first_rank.hold_im),
            `FEQ_FIELD(u_fft.u_first_rank.u_re), `FEQ_FIELD(u_fft.u_first_rank.u_im),
            `FEQ_FIELD(u_fft.u_first_rank.t_re), `FEQ_FIELD(u_fft.u_first_rank.t_im),
            `FEQ_FIELD(u_fft.u_first_rank.cos_first), `FEQ_FIELD(u_fft.u_first_rank.real_products),
            `FEQ_FIELD(u_fft.u_first_rank.real_round), `FEQ_FIELD(u_fft.u_first_rank.real_ready),
            `FEQ_FIELD(u_fft.u_first_rank.factor_a), `FEQ_FIELD(u_fft.u_first_rank.factor_b),
            `FEQ_FIELD(u_fft.u_first_rank.product_a), `FEQ_FIELD(u_fft.u_first_rank.product_b),
            `FEQ_FIELD(u_fft.u_first_rank.v_part), `FEQ_FIELD(u_fft.u_first_rank.v_re),
            `FEQ_FIELD(u_fft.u_first_rank.u_delayed)};
    text = {text, `FEQ_FIELD(u_fft.u_second_rank.hold_re), `FEQ_FIELD(u_fft.u_second_rank.hold_im),
            `FEQ_FIELD(u_fft.u_second_rank.u_re), `FEQ_FIELD(u_fft.u_second_rank.u_im),
            `FEQ_FIELD(u_fft.u_second_rank.t_re), `FEQ_FIELD(u_fft.u_second_rank.t_im),
            `FEQ_FIELD(u_fft.u_second_rank.cos_first), `FEQ_FIELD(u_fft.u_second_rank.real_products),
            `FEQ_FIELD(u_fft.u_second_rank.real_round), `FEQ_FIELD(u_fft.u_second_rank.real_ready),
            `FEQ_FIELD(u_fft.u_second_rank.factor_a), `FEQ_FIELD(u_fft.u_second_rank.factor_b),
            `FEQ_FIELD(u_fft.u_second_rank.product_a), `FEQ_FIELD(u_fft.u_second_rank.product_b),
            `FEQ_FIELD(u_fft.u_second_rank.v_part), `FEQ_FIELD(u_fft.u_second_rank.v_re),
            `FEQ_FIELD(u_fft.u_second_rank.u_delayed)};
    text = {text, `FEQ_FIELD(u_fft.u_power.hold_re), `FEQ_FIELD(u_fft.u_power.hold_im),
            `FEQ_FIELD(u_fft.u_power.e_re), `FEQ_FIELD(u_fft.u_power.e_im),
            `FEQ_FIELD(u_fft.u_power.d_re), `FEQ_FIELD(u_fft.u_power.d_im),
            `FEQ_FIELD(u_fft.u_power.cos_first), `FEQ_FIELD(u_fft.u_power.real_products),
            `FEQ_FIELD(u_fft.u_power.real_round), `FEQ_FIELD(u_fft.u_power.real_sum),
            `FEQ_FIELD(u_fft.u_power.real_square), `FEQ_FIELD(u_fft.u_power.square_pair),
            `FEQ_FIELD(u_fft.u_power.power_load), `FEQ_FIELD(u_fft.u_power.factor_a),
            `FEQ_FIELD(u_fft.u_power.factor_b), `FEQ_FIELD(u_fft.u_power.product_a),
            `FEQ_FIELD(u_fft.u_power.product_b), `FEQ_FIELD(u_fft.u_power.r_part),
            `FEQ_FIELD(u_fft.u_power.e_delayed_re), `FEQ_FIELD(u_fft.u_power.e_delayed_im),
            `FEQ_FIELD(u_fft.u_power.x_part), `FEQ_FIELD(u_fft.u_power.square),
            `FEQ_FIELD(u_fft.u_power.square_previous), `FEQ_FIELD(u_fft.u_power.power)};
    text = {text, `FEQ_FIELD(u_snap_a0.rdata), `FEQ_FIELD(u_snap_a1.rdata), `FEQ_FIELD(u_snap_b0.rdata),
            `FEQ_FIELD(u_snap_b1.rdata), `FEQ_FIELD(u_fft_ram0.rdata), `FEQ_FIELD(u_fft_ram1.rdata)};
    return text;
  endfunction

  // Registers behind the adaptation gate as the next step starts
  function automatic string adapt_state();
    string text;
    text = {`FEQ_FIELD(u_adapt.busy), `FEQ_FIELD(u_adapt.limit_step), `FEQ_FIELD(u_adapt.upper_limit),
            `FEQ_FIELD(u_adapt.lower_limit), `FEQ_FIELD(u_adapt.deadband), `FEQ_FIELD(u_adapt.mask),
            `FEQ_FIELD(u_adapt.read_active), `FEQ_FIELD(u_adapt.read_count), `FEQ_FIELD(u_adapt.avg_input),
            `FEQ_FIELD(u_adapt.s1_decide), `FEQ_FIELD(u_adapt.s1_synth), `FEQ_FIELD(u_adapt.s1_bin),
            `FEQ_FIELD(u_adapt.s2_decide), `FEQ_FIELD(u_adapt.s2_synth), `FEQ_FIELD(u_adapt.s2_realize),
            `FEQ_FIELD(u_adapt.s2_bin), `FEQ_FIELD(u_adapt.s3_decide), `FEQ_FIELD(u_adapt.s3_synth),
            `FEQ_FIELD(u_adapt.s3_realize), `FEQ_FIELD(u_adapt.s3_bin), `FEQ_FIELD(u_adapt.s4_synth),
            `FEQ_FIELD(u_adapt.s4_realize), `FEQ_FIELD(u_adapt.s4_bin), `FEQ_FIELD(u_adapt.s5_realize),
            `FEQ_FIELD(u_adapt.s6_realize), `FEQ_FIELD(u_adapt.field), `FEQ_FIELD(u_adapt.band_sum),
            `FEQ_FIELD(u_adapt.stepped_gain), `FEQ_FIELD(u_adapt.coefficient_load), `FEQ_FIELD(u_adapt.taps_we),
            `FEQ_FIELD(u_adapt.taps_index), `FEQ_FIELD(u_adapt.response), `FEQ_FIELD(u_adapt.realized_gain),
            `FEQ_FIELD(u_adapt.write_active), `FEQ_FIELD(u_adapt.write_bin)};
    for (int band = 0; band < 16; band++) begin
      text = {text, $sformatf(" u_adapt.decision[%0d]=%h", band, feq_tb.dut.u_adapt.decision[band])};
    end
    text = {text, $sformatf(" u_adapt.coefficient=%h,%h,%h,%h,%h,%h",
                            feq_tb.dut.u_adapt.coefficient[0], feq_tb.dut.u_adapt.coefficient[1],
                            feq_tb.dut.u_adapt.coefficient[2], feq_tb.dut.u_adapt.coefficient[3],
                            feq_tb.dut.u_adapt.coefficient[4], feq_tb.dut.u_adapt.coefficient[5])};
    text = {text, $sformatf(" u_adapt.sum=%h,%h,%h,%h,%h,%h",
                            feq_tb.dut.u_adapt.sum[0], feq_tb.dut.u_adapt.sum[1], feq_tb.dut.u_adapt.sum[2],
                            feq_tb.dut.u_adapt.sum[3], feq_tb.dut.u_adapt.sum[4], feq_tb.dut.u_adapt.sum[5])};
    text = {text, `FEQ_FIELD(u_adapt.g_term[0].high_product), `FEQ_FIELD(u_adapt.g_term[0].low_product),
            `FEQ_FIELD(u_adapt.g_term[1].cosine), `FEQ_FIELD(u_adapt.g_term[1].high_product),
            `FEQ_FIELD(u_adapt.g_term[1].low_product), `FEQ_FIELD(u_adapt.g_term[2].cosine),
            `FEQ_FIELD(u_adapt.g_term[2].high_product), `FEQ_FIELD(u_adapt.g_term[2].low_product),
            `FEQ_FIELD(u_adapt.g_term[3].cosine), `FEQ_FIELD(u_adapt.g_term[3].high_product),
            `FEQ_FIELD(u_adapt.g_term[3].low_product), `FEQ_FIELD(u_adapt.g_term[4].cosine),
            `FEQ_FIELD(u_adapt.g_term[4].high_product), `FEQ_FIELD(u_adapt.g_term[4].low_product),
            `FEQ_FIELD(u_adapt.g_term[5].cosine), `FEQ_FIELD(u_adapt.g_term[5].high_product),
            `FEQ_FIELD(u_adapt.g_term[5].low_product)};
    return text;
  endfunction

  // Take the state on the falling clk_est edge ahead of the edge that starts the unit
  always @(negedge feq_tb.dut.clk_est) begin
    if (feq_tb.dut.fft_start === 1'b1) begin
      fft_starts++;
      $fdisplay(trace_file, "F %0d %0d%s", now_ps(), fft_starts, fft_state());
    end
    if (feq_tb.dut.adapt_start === 1'b1) begin
      adapt_starts++;
      $fdisplay(trace_file, "S %0d %0d%s", now_ps(), adapt_starts, adapt_state());
    end
  end

  // Close the trace with the idle edges, so that a trace cut short is told apart
  final begin
    $fdisplay(trace_file, "E %0d cycles=%0d fft_idle_edges=%0d adapt_idle_edges=%0d", now_ps(), dsp_cycle, fft_idle_edges,
              adapt_idle_edges);
    $fclose(trace_file);
  end

endmodule

bind feq_tb feq_trace u_trace ();
