diff -ruN a/rtl/gibbon_ske.sv b/rtl/gibbon_ske.sv
--- a/rtl/gibbon_ske.sv
+++ b/rtl/gibbon_ske.sv
@@ -245,6 +245,11 @@
   logic [5:0]        run_exp_tt;
   logic [5:0]        run_exp_rt;
   logic [5:0]        run_exp_rr;
+  logic [24:0]       power_low;
+  logic [1:0]        power_low_carry;
+  logic [24:0]       power_high;
+  logic [1:0]        power_high_carry;
+  logic [3:0]        band;
   logic              solver_active;
   logic              solver_start;
   logic              solver_done;
@@ -280,6 +285,10 @@
     .run_exp_tt      (run_exp_tt),
     .run_exp_rt      (run_exp_rt),
     .run_exp_rr      (run_exp_rr),
+    .power_low       (power_low),
+    .power_low_carry (power_low_carry),
+    .power_high      (power_high),
+    .power_high_carry (power_high_carry),
     .lane_valid      (lane_valid),
     .lane_pair       (lane_pair),
     .lane_q          (lane_q),
@@ -306,6 +315,11 @@
     .run_exp_tt (run_exp_tt),
     .run_exp_rt (run_exp_rt),
     .run_exp_rr (run_exp_rr),
+    .band       (band),
+    .power_low   (power_low),
+    .power_low_carry (power_low_carry),
+    .power_high  (power_high),
+    .power_high_carry (power_high_carry),
     .rd_valid   (solver_rd_valid),
     .rd_pair    (solver_rd_pair),
     .rd_sums    (solver_rd_sums),
@@ -334,6 +348,7 @@
 
   // Run control
   logic [8:0]       start_frames;
+  logic [3:0]       start_band;
   logic [2:0]       start_tag;
   logic [2:0]       result_tag;
   logic [3:0][15:0] result_lane_delay;
@@ -352,6 +367,7 @@
     .scan_en           (scan_en),
     .start_req         (start_req_sync),
     .start_frames      (start_frames),
+    .start_band        (start_band),
     .start_tag         (start_tag),
     .start_ack         (start_ack),
     .result_req        (result_req),
@@ -376,6 +392,7 @@
     .accumulate_idle   (accumulate_idle),
     .solver_active     (solver_active),
     .solver_start      (solver_start),
+    .band              (band),
     .solver_done       (solver_done),
     .fit_active        (fit_active),
     .fit_start         (fit_start),
@@ -410,6 +427,7 @@
     .clk_reset_n       (rst_sync_n),
     .start_req         (start_req),
     .start_frames      (start_frames),
+    .start_band        (start_band),
     .start_tag         (start_tag),
     .start_ack         (start_ack),
     .result_req        (result_req),
diff -ruN a/rtl/ske_accumulate.sv b/rtl/ske_accumulate.sv
--- a/rtl/ske_accumulate.sv
+++ b/rtl/ske_accumulate.sv
@@ -4,6 +4,8 @@
 // fourteen sums go through seven aligners and adders in two halves on consecutive cycles, which
 // the lanes allow because results come at least two cycles apart and hold for two cycles.
 // Between mirror phases the solver and the fit reach the same macros through their own ports.
+// The transmit power q0 + q1 of pairs 1 to 255, summed since the frame pair's start, goes to the
+// solver in two halves.
 // The registers sit behind one clock gate that is open for a frame pair's read-modify-write and
 // while the solver or the fit is active, and the macros keep their own gates on the root clock.
 module ske_accumulate #(
@@ -22,6 +24,10 @@
   output logic [5:0]              run_exp_tt,  // RE_TT, RE_RT, RE_RR
   output logic [5:0]              run_exp_rt,
   output logic [5:0]              run_exp_rr,
+  output logic [24:0]             power_low,   // sums over pairs 1 to 255 of q0 + q1, bits 15:0,
+  output logic [1:0]              power_low_carry,   // with carries into bits 9 and 17 still to add
+  output logic [24:0]             power_high,  // and bits 31:16
+  output logic [1:0]              power_high_carry,
 
   // lane results
   input  logic [LANES-1:0]              lane_valid,
@@ -531,6 +537,39 @@
     end
   end
 
+  // Total transmit power
+  // The registered sums of the first half hold the pair's new q0 and q1 for two cycles from
+  // finish_valid. The low and high halves of q0 + q1 are added in the first and summed over
+  // the pairs in the second. Each total is kept in three parts, bits 8:0, 16:9 and 24:17,
+  // with the carries between them held for one update, so that no adder is longer than
+  // nine bits; the solver adds the last carries when it joins the totals.
+  logic [16:0] pair_low;
+  logic [16:0] pair_high;
+  logic        pair_power_valid;
+
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      pair_power_valid <= 1'b0;
+    end else begin
+      pair_power_valid <= finish_valid && finish_pair != 8'd0;
+    end
+    pair_low <= 17'(sum[0][15:0]) + 17'(sum[1][15:0]);
+    pair_high <= 17'(sum[0][31:16]) + 17'(sum[1][31:16]);
+    if (start) begin
+      power_low <= '0;
+      power_high <= '0;
+      power_low_carry <= '0;
+      power_high_carry <= '0;
+    end else if (pair_power_valid) begin
+      {power_low_carry[0], power_low[8:0]} <= 10'(power_low[8:0]) + 10'(pair_low[8:0]);
+      {power_low_carry[1], power_low[16:9]} <= 9'(power_low[16:9]) + 9'(pair_low[16:9]) + 9'(power_low_carry[0]);
+      power_low[24:17] <= power_low[24:17] + 8'(power_low_carry[1]);
+      {power_high_carry[0], power_high[8:0]} <= 10'(power_high[8:0]) + 10'(pair_high[8:0]);
+      {power_high_carry[1], power_high[16:9]} <= 9'(power_high[16:9]) + 9'(pair_high[16:9]) + 9'(power_high_carry[0]);
+      power_high[24:17] <= power_high[24:17] + 8'(power_high_carry[1]);
+    end
+  end
+
   assign idle = !running && !request_valid && !access_valid && !fetch_valid && !align_valid
                 && !add_valid && !finish_valid && !(|acc_write) && !phase_enable;
 
diff -ruN a/rtl/ske_regs.sv b/rtl/ske_regs.sv
--- a/rtl/ske_regs.sv
+++ b/rtl/ske_regs.sv
@@ -33,6 +33,7 @@
   // start handshake
   output logic              start_req,
   output logic [8:0]        start_frames,
+  output logic [3:0]        start_band,
   output logic [2:0]        start_tag,
   input  logic              start_ack,     // raw, synchronized here
 
@@ -142,6 +143,7 @@
   logic       config_locking;
   logic       config_out_of_range;
   logic [8:0] config_data;
+  logic [3:0] config_band;
   logic       error_first;
   logic       config_ok;
   logic       start_write;
@@ -164,6 +166,7 @@
       config_control <= data_control;
       config_frames <= data_frames;
       config_data <= hwdata[8:0];
+      config_band <= hwdata[19:16];
       config_locking <= data_frames | hwdata[0];
       config_out_of_range <= data_frames
                              & (((hwdata[8:2] == 7'd0) & ~(hwdata[1] & hwdata[0]))
@@ -219,12 +222,14 @@
   // Configuration
   logic       irq_enable;
   logic [8:0] frames;
+  logic [3:0] band;
   logic [2:0] run_tag;
 
   always_ff @(posedge config_clk) begin
     if (!hresetn) begin
       irq_enable <= 1'b0;
       frames <= 9'd3;
+      band <= '0;
       run_tag <= '0;
     end else begin
       if (config_ok && config_control) begin
@@ -232,6 +237,7 @@
       end
       if (config_ok && config_frames) begin
         frames <= config_data;
+        band <= config_band;
       end
       if (start_write) begin
         run_tag <= run_tag + 3'd1;
@@ -262,6 +268,7 @@
   end
 
   assign start_frames = frames;
+  assign start_band = band;
   assign start_tag = run_tag;
 
   // Result handshake
@@ -366,9 +373,9 @@
   // Read data
   always_comb begin
     case (data_addr)
-      ADDR_ID:          hrdata = {16'h534B, 8'h01, 8'(LANES)};
+      ADDR_ID:          hrdata = {16'h534B, 8'h02, 8'(LANES)};
       ADDR_CONTROL:     hrdata = {30'd0, irq_enable, 1'b0};
-      ADDR_FRAMES:      hrdata = {23'd0, frames};
+      ADDR_FRAMES:      hrdata = {12'd0, band, 7'd0, frames};
       ADDR_STATUS:      hrdata = {dropped, 11'd0, clk_in_reset, no_sep, no_fit, done, busy & ~clk_in_reset};
       ADDR_IRQ:         hrdata = {31'd0, irq_pending};
       ADDR_TX_I_DELAY:  hrdata = 32'(signed'(lane_delay[0]));
@@ -392,7 +399,8 @@
       assert (!(result_req_sync && !$past(result_req_sync) && result_ack))
         else $error("regs: result request raised while the acknowledge is high");
       if (start_req && $past(start_req)) begin
-        assert (start_frames == $past(start_frames) && start_tag == $past(start_tag))
+        assert (start_frames == $past(start_frames) && start_band == $past(start_band)
+                && start_tag == $past(start_tag))
           else $error("regs: start data changed while the request is high");
       end
       assert (!(result_take && start_write))
diff -ruN a/rtl/ske_sequencer.sv b/rtl/ske_sequencer.sv
--- a/rtl/ske_sequencer.sv
+++ b/rtl/ske_sequencer.sv
@@ -1,6 +1,6 @@
-// Run control on clk. An accepted start copies the frame count and tag and arms the capture,
-// and each frame pair's stage 1 starts once its block pair is ready and P cycles after the
-// previous one. After the last frame pair the solver and the fit run, and the results go back
+// Run control on clk. An accepted start copies the frame count, band and tag and arms the
+// capture, and each frame pair's stage 1 starts once its block pair is ready and P cycles after
+// the previous one. After the last frame pair the solver and the fit run, and the results go back
 // to hclk with the run's tag. A low hreset_n aborts the run at once, and the next run keeps clear
 // of any frame pair, solve or fit that is still under way. Between runs only the start
 // acceptance is clocked, and the other registers sit behind clock gates.
@@ -17,6 +17,7 @@
   // start handshake from hclk
   input  logic              start_req,     // synchronized
   input  logic [8:0]        start_frames,  // held by hclk while start_req
+  input  logic [3:0]        start_band,
   input  logic [2:0]        start_tag,
   output logic              start_ack,
 
@@ -51,6 +52,7 @@
   // solver and fit
   output logic              solver_active,
   output logic              solver_start,
+  output logic [3:0]        band,
   input  logic              solver_done,
   output logic              fit_active,
   output logic              fit_start,
@@ -211,6 +213,12 @@
     end
   end
 
+  always_ff @(posedge launch_clk) begin
+    if (accept) begin
+      band <= start_band;
+    end
+  end
+
   // Run cycles, from the first stage-1 start to the last
   // The count runs in CAPTURE only, so it stops at the last launch and is read with the results.
   // Its upper half takes the carry a cycle late, which keeps each adder at 16 bits and has
diff -ruN a/rtl/ske_solver.sv b/rtl/ske_solver.sv
--- a/rtl/ske_solver.sv
+++ b/rtl/ske_solver.sv
@@ -3,7 +3,9 @@
 // a pair at a fixed slot of the 64-cycle frame, so each unit is claimed by one pair at a time
 // without arbitration. One multiply-accumulate unit forms the adjugate, determinant and
 // coherence products, one CORDIC unit and a serial squarer handle the four paths in turn, and
-// one restoring divider serves the five shares.
+// one restoring divider serves the five shares. A pair whose transmit power lies below the run's
+// floor, the mean power shifted right by the band, is out of band and gets weight 0 like an
+// invalid one.
 module ske_solver (
   input  logic              clk,
   input  logic              rst_n,
@@ -14,6 +16,11 @@
   input  logic [5:0]        run_exp_tt,
   input  logic [5:0]        run_exp_rt,
   input  logic [5:0]        run_exp_rr,
+  input  logic [3:0]        band,
+  input  logic [24:0]       power_low,    // q0 + q1 over the pairs, bits 15:0 summed,
+  input  logic [1:0]        power_low_carry,   // with carries into bits 9 and 17 still to add
+  input  logic [24:0]       power_high,   // and bits 31:16
+  input  logic [1:0]        power_high_carry,
 
   output logic              rd_valid,
   output logic [7:0]        rd_pair,
@@ -155,6 +162,44 @@
     end
   end
 
+  // Power floor of the run: the mean over 256 pairs, shifted right by the band. The halves
+  // take their last carries in the cycle of start, are joined over the next two, 13 bits a
+  // cycle, and shifted in the one after.
+  logic [24:0] low_total;
+  logic [24:0] high_total;
+  logic [8:0]  low_middle;
+  logic [8:0]  high_middle;
+
+  assign low_middle = 9'(power_low[16:9]) + 9'(power_low_carry[0]);
+  assign high_middle = 9'(power_high[16:9]) + 9'(power_high_carry[0]);
+
+  logic [13:0] join_low;
+  logic [41:0] transmit_total;
+  logic        floor_join;
+  logic        floor_carry;
+  logic        floor_load;
+  logic [30:0] power_floor;
+
+  always_ff @(posedge gated_clk) begin
+    floor_join <= start;
+    floor_carry <= floor_join;
+    floor_load <= floor_carry;
+    if (start) begin
+      low_total <= {power_low[24:17] + 8'(power_low_carry[1]) + 8'(low_middle[8]), low_middle[7:0], power_low[8:0]};
+      high_total <= {power_high[24:17] + 8'(power_high_carry[1]) + 8'(high_middle[8]), high_middle[7:0],
+                     power_high[8:0]};
+    end
+    if (floor_join) begin
+      join_low <= 14'(high_total[12:0]) + 14'(low_total[24:16]);
+    end
+    if (floor_carry) begin
+      transmit_total <= {13'(high_total[24:13]) + 13'(join_low[13]), join_low[12:0], low_total[15:0]};
+    end
+    if (floor_load) begin
+      power_floor <= (band == 4'd0) ? 31'd0 : 31'(transmit_total >> (6'd8 + 6'(band)));
+    end
+  end
+
   // Mantissa shifts, cycle -1
   //
   // The accumulator holds the read data until the next read returns, so the sums stay on
@@ -410,11 +455,32 @@
   logic signed [49:0] den;
   logic signed [50:0] num;
   logic               pair_valid;
+  logic               in_band;
+  logic        [16:0] pair_power_low;
+  logic        [16:0] pair_power_high;  // bit 16 is never set
+  logic               floor_high_below;
+  logic               floor_high_equal;
+  logic               floor_low_reached;
 
   always_ff @(posedge gated_clk) begin
     if (slot == 6'd5) begin
       power_sum <= mac[16:0];
     end
+
+    // The pair's transmit power q0 + q1 from the held sums, a byte or two a cycle, since
+    // the sums come straight from the macros
+    if (slot == 6'd31) begin
+      pair_power_low[8:0] <= 9'(rd_sums[0][7:0]) + 9'(rd_sums[1][7:0]);
+    end
+    if (slot == 6'd32) begin
+      pair_power_low[16:8] <= 9'(rd_sums[0][15:8]) + 9'(rd_sums[1][15:8]) + 9'(pair_power_low[8]);
+    end
+    if (slot == 6'd33) begin
+      pair_power_high[8:0] <= 9'(rd_sums[0][23:16]) + 9'(rd_sums[1][23:16]) + 9'(pair_power_low[16]);
+    end
+    if (slot == 6'd34) begin
+      pair_power_high[16:8] <= 9'(rd_sums[0][31:24]) + 9'(rd_sums[1][31:24]) + 9'(pair_power_high[8]);
+    end
     if (slot == 6'd7) begin
       trace <= mac[16:0];
     end
@@ -430,6 +496,12 @@
       pair_valid <= stage0_pair != 8'd0
                     && $signed({det, 8'b0}) > $signed(41'(mac[33:0]))
                     && power_sum > 17'sd0;
+      floor_high_below <= pair_power_high[15:0] > {1'b0, power_floor[30:16]};
+      floor_high_equal <= pair_power_high[15:0] == {1'b0, power_floor[30:16]};
+      floor_low_reached <= pair_power_low[15:0] >= power_floor[15:0];
+    end
+    if (slot == 6'd36) begin
+      in_band <= floor_high_below || (floor_high_equal && floor_low_reached);
     end
     if (slot == 6'd37) begin
       den <= mac[49:0];
@@ -748,10 +820,10 @@
       quotient  <= {quotient[6:0], 1'b0};
     end
 
-    // gamma = share(num', den'); a pair that fails the validity test gets 0
+    // gamma = share(num', den'); a pair that fails the validity test or lies out of band gets 0
     if (slot == 6'd31) begin
       gamma_saturate <= (7'(source_length) > 7'd24 + 7'(num_total_shift)) || ({1'b0, divisor} <= shifted);
-      gamma_zero     <= !pair_valid || num <= 51'sd0 || !den_positive || divisor == 24'd0;
+      gamma_zero     <= !pair_valid || !in_band || num <= 51'sd0 || !den_positive || divisor == 24'd0;
     end
     if (slot == 6'd40) begin
       gamma <= gamma_zero ? 8'd0 : (gamma_saturate ? 8'd255 : quotient);
