// Clip count scoreboard

  // The bench cannot see the clk_est edge that executes a CLIP_CNT write, so
  // while a write is in flight every clk_dsp edge may take its subtraction.
  // Each possible count pair is kept as a candidate, and every CLIP_CNT read
  // keeps only the candidates that it matches.
  typedef struct packed {
    logic        pending;
    logic [15:0] count_b;
    logic [15:0] count_a;
  } clip_state_t;

  localparam int CLIP_ABORT_EDGES = 30;

  clip_state_t clip_states [$];
  longint      clip_cycles [2] = '{0, 0};
  string       clip_context = "";

  // Write in flight
  bit          clip_write_open = 1'b0;
  logic [31:0] clip_write_value = '0;
  longint      clip_write_close_edge = 0;
  bit          clip_write_clipped [2] = '{1'b0, 1'b0};

  // Aimed write: the bench knows the pclk edge that raises its request, and from it the clk_dsp edge
  // that takes the subtraction. The counts that a subtraction one edge early or late would give are
  // followed beside it, so that a read can tell the edge from its neighbours.
  bit          clip_aim_request = 1'b0;
  bit          clip_write_aimed = 1'b0;
  longint      clip_subtract_edge = 0;
  longint      clip_cycles_before_subtract [2] = '{0, 0};
  bit          clip_neighbours_valid = 1'b0;
  clip_state_t clip_neighbours [2];
  int          clip_edge_checks = 0;

  // Read in flight: every value each candidate held, as {candidate, count pair}
  bit          clip_read_open = 1'b0;
  bit          clip_read_reset = 1'b0;
  bit          clip_read_moved = 1'b0;
  logic [47:0] clip_trail [$];
  int          clip_reads_checked = 0;
  int          clip_reads_moving = 0;

  initial begin
    clip_states.push_back('0);
  end

  function automatic logic [15:0] clip_update(logic [15:0] count, bit clipped, logic [15:0] subtract);
    int value;
    value = int'(count) + int'(clipped) - int'(subtract);
    if (value < 0) begin
      return 16'h0;
    end
    if (value > 65535) begin
      return 16'hFFFF;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] clip_value(clip_state_t state);
    return {state.count_b, state.count_a};
  endfunction

  function automatic string clip_candidates_text();
    string text;
    text = "";
    foreach (clip_states[i]) begin
      if (i > 0) begin
        text = {text, " or "};
      end
      text = {text, $sformatf("0x%08h", clip_value(clip_states[i]))};
      if (clip_states[i].pending) begin
        text = {text, " (subtraction not taken)"};
      end
    end
    return text;
  endfunction

  // Drop candidates that hold the same state
  function automatic void clip_merge();
    clip_state_t kept [$];
    bit          seen;
    foreach (clip_states[i]) begin
      seen = 1'b0;
      foreach (kept[k]) begin
        seen |= kept[k] == clip_states[i];
      end
      if (!seen) begin
        kept.push_back(clip_states[i]);
      end
    end
    clip_states = kept;
  endfunction

  function automatic void clip_record_trail();
    foreach (clip_states[i]) begin
      clip_trail.push_back({16'(i), clip_value(clip_states[i])});
    end
  endfunction

  // End a write: taken when it completed, none when refused, either when presetn cut it short
  function automatic void clip_write_settle(bit taken, bit either);
    clip_state_t kept [$];
    foreach (clip_states[i]) begin
      if (either || clip_states[i].pending != taken) begin
        kept.push_back(clip_states[i]);
        kept[kept.size() - 1].pending = 1'b0;
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("bench: the CLIP_CNT write of 0x%08h %s left no count", clip_write_value, clip_context));
      kept.push_back('0);
    end
    clip_states = kept;
    clip_write_open = 1'b0;
    clip_write_close_edge = 0;
    clip_write_aimed = 1'b0;
    clip_merge();
  endfunction

  // One edge of a count pair, with or without the subtraction of the open write
  function automatic clip_state_t clip_step(clip_state_t state, bit subtract);
    clip_state_t result;
    result.pending = state.pending && !subtract;
    result.count_a = clip_update(state.count_a, edge_clip[0], subtract ? clip_write_value[15:0] : 16'h0);
    result.count_b = clip_update(state.count_b, edge_clip[1], subtract ? clip_write_value[31:16] : 16'h0);
    return result;
  endfunction

  // Follow one clk_dsp edge: the counts clear while the clk_dsp reset is held
  function automatic void clip_edge(longint edge_now, bit held);
    clip_state_t next [$];
    clip_state_t state;
    logic [31:0] previous;
    bit          moved;
    if (held) begin
      clip_states.delete();
      clip_states.push_back('0);
      clip_write_open = 1'b0;
      clip_write_close_edge = 0;
      clip_write_aimed = 1'b0;
      clip_neighbours_valid = 1'b0;
      if (clip_read_open) begin
        clip_read_reset = 1'b1;
        clip_record_trail();
      end
      return;
    end
    if (clip_write_aimed && edge_now == clip_subtract_edge) begin
      clip_cycles_before_subtract = clip_cycles;
    end
    for (int x = 0; x < 2; x++) begin
      clip_cycles[x] += longint'(edge_clip[x]);
      clip_write_clipped[x] &= edge_clip[x];
    end

    // An open write may take its subtraction on this edge, with the clip of this cycle. An aimed
    // write takes it on its own edge alone.
    moved = 1'b0;
    foreach (clip_states[i]) begin
      state = clip_states[i];
      previous = clip_value(state);
      if (clip_write_open && state.pending) begin
        if (!clip_write_aimed) begin
          next.push_back(clip_step(state, 1'b1));
        end else if (edge_now == clip_subtract_edge) begin
          state = clip_step(state, 1'b1);
          moved |= clip_value(state) != previous;
          next.push_back(state);
          continue;
        end
      end
      state = clip_step(state, 1'b0);
      moved |= clip_value(state) != previous;
      next.push_back(state);
    end
    clip_states = next;

    // Neighbours of an aimed write, one edge early and one edge late
    if (clip_neighbours_valid) begin
      for (int n = 0; n < 2; n++) begin
        clip_neighbours[n] = clip_step(clip_neighbours[n], clip_neighbours[n].pending && clip_subtract_edge != 0
                                       && edge_now == clip_subtract_edge + (n ? 1 : -1));
      end
    end

    // Candidates keep their places while a read is open, so the trail stays valid
    if (clip_read_open) begin
      if (moved) begin
        clip_read_moved = 1'b1;
        clip_record_trail();
      end
    end else begin
      clip_merge();
    end
    if (clip_write_open && clip_write_close_edge != 0 && edge_now >= clip_write_close_edge) begin
      clip_write_settle(1'b0, 1'b1);
    end
  endfunction

  // Start of an APB access to CLIP_CNT
  function automatic void clip_access_open(bit write, logic [31:0] wdata);
    if (clip_write_open) begin
      clip_write_settle(1'b0, 1'b1);
    end
    if (write) begin
      clip_write_open = 1'b1;
      clip_write_value = wdata;
      clip_write_close_edge = 0;
      clip_write_clipped = '{1'b1, 1'b1};
      foreach (clip_states[i]) begin
        clip_states[i].pending = 1'b1;
      end

      // The edge of an aimed write is set once its request is raised
      clip_write_aimed = clip_aim_request;
      clip_subtract_edge = 0;
      clip_neighbours_valid = clip_aim_request;
      if (clip_aim_request) begin
        if (clip_states.size() != 1) begin
          fail($sformatf("bench: the aimed CLIP_CNT write %s starts from %0d possible counts", clip_context,
                         clip_states.size()));
        end
        clip_neighbours = '{clip_states[0], clip_states[0]};
      end
    end else begin
      clip_read_open = 1'b1;
      clip_read_reset = 1'b0;
      clip_read_moved = 1'b0;
      clip_trail.delete();
      clip_record_trail();
    end
  endfunction

  // End of an APB access to CLIP_CNT: a served read must be a count pair that one candidate held
  function automatic void clip_access_close(bit write, bit aborted, logic error, logic [31:0] rdata);
    bit          matched [$];
    bit          any;
    bit          early;
    string       side;
    int          index;
    clip_state_t kept [$];
    if (write) begin
      if (!clip_write_open) begin
        return;
      end
      if (aborted) begin
        clip_write_close_edge = dsp_edge + CLIP_ABORT_EDGES;
      end else begin
        clip_write_settle(error === 1'b0, 1'b0);
      end
      return;
    end
    clip_read_open = 1'b0;
    if (aborted || error !== 1'b0) begin
      return;
    end
    clip_reads_checked++;
    clip_reads_moving += int'(clip_read_moved);
    any = 1'b0;
    foreach (clip_states[i]) begin
      matched.push_back(1'b0);
    end
    foreach (clip_trail[t]) begin
      index = int'(clip_trail[t][47:32]);
      if (clip_trail[t][31:0] === rdata) begin
        any = 1'b1;
        if (!clip_read_reset && index < matched.size()) begin
          matched[index] = 1'b1;
        end
      end
    end
    early = rdata === clip_value(clip_neighbours[0]);
    if (!any && clip_neighbours_valid && !clip_read_moved && !clip_read_reset
        && (early || rdata === clip_value(clip_neighbours[1]))) begin
      side = early ? "early" : "late";
      fail($sformatf("CLIP_CNT %s: read 0x%08h, the count of a subtraction on clk_dsp edge %0d, one edge %s; expected 0x%08h from edge %0d",
                     clip_context, rdata, clip_subtract_edge + (early ? -1 : 1), side, clip_value(clip_states[0]),
                     clip_subtract_edge));
      clip_states.delete();
      clip_states.push_back({1'b0, rdata});
    end else if (!any) begin
      fail($sformatf("CLIP_CNT %s: read 0x%08h, which no count of the bench held during the access (now %s)",
                     clip_context, rdata, clip_candidates_text()));
      // Take the value read when the counts were still, so one fault is reported once
      if (!clip_read_moved && !clip_read_reset) begin
        clip_states.delete();
        clip_states.push_back({1'b0, rdata});
      end
    end else if (!clip_read_reset) begin
      foreach (clip_states[i]) begin
        if (matched[i]) begin
          kept.push_back(clip_states[i]);
        end
      end
      clip_states = kept;

      // A still read that neither neighbour gives tells the subtraction edge apart
      if (clip_neighbours_valid && !clip_read_moved && rdata !== clip_value(clip_neighbours[0])
          && rdata !== clip_value(clip_neighbours[1])) begin
        clip_edge_checks++;
      end
    end
    clip_trail.delete();
    clip_merge();
  endfunction

  // The one count pair the bench expects, when the accesses so far leave only one
  function automatic bit clip_known(output logic [31:0] value);
    value = clip_value(clip_states[0]);
    return clip_states.size() == 1 && !clip_states[0].pending;
  endfunction

  // APB accesses to CLIP_CNT are handed over here, so the scoreboard is not copied into every transfer
  event        clip_access_event;
  bit          clip_request_open = 1'b0;
  bit          clip_request_write = 1'b0;
  bit          clip_request_aborted = 1'b0;
  logic        clip_request_error = 1'b0;
  logic [31:0] clip_request_data = '0;

  always @(clip_access_event) begin
    if (clip_request_open) begin
      clip_access_open(clip_request_write, clip_request_data);
    end else begin
      clip_access_close(clip_request_write, clip_request_aborted, clip_request_error, clip_request_data);
    end
  end
