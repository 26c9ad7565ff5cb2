diff -ruN -x .git -x synth -x signoff -x scripts -x tools -x constraints -x flow -x '*.md' -x doc -x tb -x model -x tests orig/design.json clip/design.json
--- orig/design.json	2026-12-22 20:30:29.811802314 +0000
+++ clip/design.json	2026-12-22 20:32:37.291235307 +0000
@@ -15,6 +15,7 @@
     "rtl/feq_partial_products.sv",
     "rtl/feq_taps.sv",
     "rtl/feq_fir.sv",
+    "rtl/feq_clip_count.sv",
     "rtl/feq_snapshot.sv",
     "rtl/feq_fft_butterfly.sv",
     "rtl/feq_fft_power.sv",
diff -ruN -x .git -x synth -x signoff -x scripts -x tools -x constraints -x flow -x '*.md' -x doc -x tb -x model -x tests orig/rtl/feq.sv clip/rtl/feq.sv
--- orig/rtl/feq.sv	2026-12-22 20:30:29.795631842 +0000
+++ clip/rtl/feq.sv	2026-12-22 20:32:37.284612810 +0000
@@ -73,6 +73,9 @@
     .gated_clk   (clk_adapt)
   );
 
+  // Register write data, which the clip counters also read
+  logic [31:0] reg_wdata;
+
   // Tap banks
   logic                 bypass_a;
   logic                 bypass_b;
@@ -126,6 +129,10 @@
   );
 
   // Filters
+  logic chan_a_clip;
+  logic chan_b_clip;
+  logic clip_toggle;
+
   feq_fir #(.TAPS(TAPS)) u_fir_a (
     .clk          (clk_dsp_root),
     .rst          (dsp_rst),
@@ -134,7 +141,8 @@
     .active_booth (active_booth_a),
     .active_mark  (active_mark_a),
     .chan_data    (chan_a_data),
-    .chan_swap    (chan_a_swap)
+    .chan_swap    (chan_a_swap),
+    .chan_clip    (chan_a_clip)
   );
 
   feq_fir #(.TAPS(TAPS)) u_fir_b (
@@ -145,7 +153,30 @@
     .active_booth (active_booth_b),
     .active_mark  (active_mark_b),
     .chan_data    (chan_b_data),
-    .chan_swap    (chan_b_swap)
+    .chan_swap    (chan_b_swap),
+    .chan_clip    (chan_b_clip)
+  );
+
+  // Clip counters beside the output registers
+  logic [15:0] clip_count_a;
+  logic [15:0] clip_count_b;
+
+  feq_clip_count u_clip_a (
+    .clk             (clk_dsp_root),
+    .rst             (dsp_rst),
+    .clip            (chan_a_clip),
+    .subtract_toggle (clip_toggle),
+    .subtract_value  (reg_wdata[15:0]),
+    .count           (clip_count_a)
+  );
+
+  feq_clip_count u_clip_b (
+    .clk             (clk_dsp_root),
+    .rst             (dsp_rst),
+    .clip            (chan_b_clip),
+    .subtract_toggle (clip_toggle),
+    .subtract_value  (reg_wdata[31:16]),
+    .count           (clip_count_b)
   );
 
   // Snapshot capture
@@ -416,7 +447,6 @@
   logic        reg_request;
   logic        reg_write;
   logic [11:0] reg_addr;
-  logic [31:0] reg_wdata;
   logic        reg_done;
   logic        reg_error;
   logic [31:0] reg_rdata;
@@ -474,7 +504,10 @@
     .deadband_shift     (deadband_shift),
     .adapt_taps_we      (adapt_taps_we),
     .adapt_taps_index   (adapt_taps_index),
-    .adapt_taps_data    (adapt_taps_data)
+    .adapt_taps_data    (adapt_taps_data),
+    .clip_count_a       (clip_count_a),
+    .clip_count_b       (clip_count_b),
+    .clip_toggle        (clip_toggle)
   );
 
   // APB slave and crossing to clk_est
diff -ruN -x .git -x synth -x signoff -x scripts -x tools -x constraints -x flow -x '*.md' -x doc -x tb -x model -x tests orig/rtl/feq_clip_count.sv clip/rtl/feq_clip_count.sv
--- orig/rtl/feq_clip_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ clip/rtl/feq_clip_count.sv	2026-12-22 21:03:46.452329251 +0000
@@ -0,0 +1,90 @@
+// Output clip counter
+
+module feq_clip_count (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        clip,
+  input  logic        subtract_toggle,
+  input  logic [15:0] subtract_value,
+  output logic [15:0] count
+);
+
+  // Add with a parallel-prefix carry
+  // The count's loop must close in one clk_dsp cycle wherever the free sites beside the output registers put
+  // its gates, so the carry takes log2 levels and never ripples.
+  function automatic logic [17:0] prefix_add(logic [17:0] a, logic [17:0] b, logic carry_in);
+    logic [17:0] half_sum;
+    logic [17:0] carry;
+    logic [17:0] pass;
+    logic [17:0] sum;
+    half_sum = a ^ b;
+    carry = a & b;
+    pass = half_sum;
+    carry[0] = carry[0] | (half_sum[0] & carry_in);
+    for (int span = 1; span < 18; span = span * 2) begin
+      for (int bit_index = 17; bit_index >= span; bit_index--) begin
+        carry[bit_index] = carry[bit_index] | (pass[bit_index] & carry[bit_index-span]);
+        pass[bit_index] = pass[bit_index] & pass[bit_index-span];
+      end
+    end
+    sum[0] = half_sum[0] ^ carry_in;
+    for (int bit_index = 1; bit_index < 18; bit_index++) begin
+      sum[bit_index] = half_sum[bit_index] ^ carry[bit_index-1];
+    end
+    return sum;
+  endfunction
+
+  // Take the value on the edge that sees a new toggle, and subtract it on the next
+  // The toggle and the value come from clk_est as timed synchronous paths, and are registered here first so
+  // that the count's own loop stays within clk_dsp. The value is kept negated.
+  logic        toggle_seen;
+  logic        load;
+  logic        take;
+  logic [17:0] negated;
+  logic [16:0] minus_value;
+
+  assign load = subtract_toggle ^ toggle_seen;
+  assign negated = prefix_add({2'b11, ~subtract_value}, 18'd0, 1'b1);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      toggle_seen <= 1'b0;
+      take <= 1'b0;
+    end else begin
+      toggle_seen <= subtract_toggle;
+      take <= load;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (load) begin
+      minus_value <= negated[16:0];
+    end
+  end
+
+  // Add the clip and subtract the value, held between 0 and 0xFFFF
+  logic [17:0] addend;
+  logic [17:0] total;
+
+  assign addend = take ? {minus_value[16], minus_value} : 18'd0;
+  assign total = prefix_add({2'b00, count}, addend, clip);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= 16'd0;
+    end else if (total[17]) begin
+      count <= 16'd0;
+    end else if (total[16]) begin
+      count <= 16'hFFFF;
+    end else begin
+      count <= total[15:0];
+    end
+  end
+
+  // Check that the value is held until it is taken
+  // The value is the register file's write data, which no access can replace within the clk_dsp cycle
+  // after the toggle.
+  value_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    load |-> $stable(subtract_value));
+
+endmodule
diff -ruN -x .git -x synth -x signoff -x scripts -x tools -x constraints -x flow -x '*.md' -x doc -x tb -x model -x tests orig/rtl/feq_est_ctrl.sv clip/rtl/feq_est_ctrl.sv
--- orig/rtl/feq_est_ctrl.sv	2026-12-22 20:30:29.796647983 +0000
+++ clip/rtl/feq_est_ctrl.sv	2026-12-22 20:32:37.283721277 +0000
@@ -54,7 +54,10 @@
   output logic [2:0]               deadband_shift,
   input  logic                     adapt_taps_we,
   input  logic [3:0]               adapt_taps_index,
-  input  logic [11:0]              adapt_taps_data
+  input  logic [11:0]              adapt_taps_data,
+  input  logic [15:0]              clip_count_a,
+  input  logic [15:0]              clip_count_b,
+  output logic                     clip_toggle
 );
 
   localparam int HALF = (TAPS + 1) / 2;
@@ -137,6 +140,7 @@
   logic        select_band_mask;
   logic        select_swap;
   logic        select_interval;
+  logic        select_clip;
   logic        refused;
   logic        access_open;
   logic        bin_read;
@@ -170,6 +174,7 @@
     select_band_mask = 1'b0;
     select_swap = 1'b0;
     select_interval = 1'b0;
+    select_clip = 1'b0;
     if (page == 6'd0) begin
       case (word)
         4'd0: begin
@@ -217,6 +222,12 @@
           select_interval = 1'b1;
           read_value = {16'd0, interval_longest};
         end
+        4'd9: begin
+          mapped = 1'b1;
+          writable = 1'b1;
+          select_clip = 1'b1;
+          read_value = {clip_count_b, clip_count_a};
+        end
         default: begin
           mapped = 1'b0;
         end
@@ -315,6 +326,16 @@
     end
   end
 
+  // Request a subtraction from the clip counts
+  // The value stays in reg_wdata, which the next access cannot replace before clk_dsp has taken it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_toggle <= 1'b0;
+    end else if (commit && select_clip) begin
+      clip_toggle <= ~clip_toggle;
+    end
+  end
+
   // Clear the average macros once after reset
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN -x .git -x synth -x signoff -x scripts -x tools -x constraints -x flow -x '*.md' -x doc -x tb -x model -x tests orig/rtl/feq_fir.sv clip/rtl/feq_fir.sv
--- orig/rtl/feq_fir.sv	2026-12-22 20:30:29.797042059 +0000
+++ clip/rtl/feq_fir.sv	2026-12-22 20:30:57.528292476 +0000
@@ -10,7 +10,8 @@
   input  logic [(TAPS+1)/2*18-1:0] active_booth,
   input  logic                     active_mark,
   output logic [47:0]              chan_data,
-  output logic                     chan_swap
+  output logic                     chan_swap,
+  output logic                     chan_clip
 );
 
   localparam int HALF = (TAPS + 1) / 2;
@@ -226,17 +227,22 @@
 
   // Saturate, or pass twice the centre sample in bypass
   logic [3:0][11:0] result_next;
+  logic [3:0]       saturated;
   logic [3:0][11:0] result;
   logic             result_marker;
+  logic             result_clip;
 
   always_comb begin
     for (int phase = 0; phase < 4; phase++) begin
+      saturated[phase] = 1'b0;
       if (sum_bypass) begin
         result_next[phase] = {sum_centre[phase][9], sum_centre[phase], 1'b0};
       end else if ($signed(sum[phase]) > 2047) begin
         result_next[phase] = 12'h7ff;
+        saturated[phase] = 1'b1;
       end else if ($signed(sum[phase]) < -2048) begin
         result_next[phase] = 12'h800;
+        saturated[phase] = 1'b1;
       end else begin
         result_next[phase] = sum[phase][11:0];
       end
@@ -246,17 +252,22 @@
   always_ff @(posedge clk) begin
     result <= result_next;
     result_marker <= sum_marker;
+    result_clip <= |saturated;
   end
 
-  // Carry the output bus east
+  // Carry the output bus east, with the clip flag beside it
   logic [47:0] bus_data;
   logic        bus_marker;
+  logic        bus_clip;
 
   always_ff @(posedge clk) begin
     bus_data <= result;
     bus_marker <= result_marker;
+    bus_clip <= result_clip;
   end
 
+  assign chan_clip = bus_clip;
+
   // Output register
   always_ff @(posedge clk) begin
     if (rst) begin
