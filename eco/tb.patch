diff -ru a/tb/gibbon_ske_ahb_checker.sv b/tb/gibbon_ske_ahb_checker.sv
--- a/tb/gibbon_ske_ahb_checker.sv
+++ b/tb/gibbon_ske_ahb_checker.sv
@@ -1,5 +1,6 @@
 // AHB-Lite response rules of the slave: a write to CONTROL or FRAMES takes one
-// wait state, every other transfer none, and only those writes may get ERROR
+// wait state, every other transfer none, and only those writes may get ERROR.
+// Reads of ID and FRAMES must also fit the register map.
 module gibbon_ske_ahb_checker (
   input  logic        hclk,
   input  logic        hresetn,
@@ -19,9 +20,15 @@
   localparam int PHASE_WAITED = 2;
   localparam int PHASE_ERROR = 3;
 
+  localparam logic [9:0] WORD_ID = 10'd0;
+  localparam logic [9:0] WORD_FRAMES = 10'd2;
+  localparam logic [23:0] ID_UPPER = 24'h534B02;
+  localparam logic [31:0] FRAMES_FIELDS = 32'h000F_01FF;
+
   int   phase;
   logic slow_write;
   logic data_read;
+  logic [9:0] data_word;
   int   reset_edges;
   logic started;
 
@@ -30,6 +37,7 @@
     phase = PHASE_NONE;
     slow_write = 1'b0;
     data_read = 1'b0;
+    data_word = '0;
     reset_edges = 0;
     started = 1'b0;
   end
@@ -75,6 +83,12 @@
                 phase = PHASE_NONE;
                 if (data_read && $isunknown(hrdata)) begin
                   report("unknown read data");
+                end else if (data_read && data_word == WORD_ID && hrdata[31:8] !== ID_UPPER) begin
+                  report($sformatf("ID reads 0x%08h, expected 0x%06hLL", hrdata, ID_UPPER));
+                end else if (data_read && data_word == WORD_FRAMES
+                             && ((hrdata & ~FRAMES_FIELDS) != 0 || hrdata[8:0] < 9'd3 || hrdata[8:0] > 9'd256)) begin
+                  report($sformatf("FRAMES reads 0x%08h, expected F from 3 to 256 in bits 8:0, BAND in 19:16, 0 elsewhere",
+                                   hrdata));
                 end
               end
             end
@@ -109,6 +123,7 @@
           phase = PHASE_FIRST;
           slow_write = hwrite && (haddr[11:2] == 10'd1 || haddr[11:2] == 10'd2);
           data_read = !hwrite;
+          data_word = haddr[11:2];
         end
       end
     end
diff -ru a/tb/gibbon_ske_tb.sv b/tb/gibbon_ske_tb.sv
--- a/tb/gibbon_ske_tb.sv
+++ b/tb/gibbon_ske_tb.sv
@@ -19,9 +19,15 @@
   localparam logic [31:0] CONTROL_START = 32'h1;
   localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
 
+  // FRAMES holds F in bits 8:0 and BAND in bits 19:16
+  localparam logic [31:0] FRAMES_FIELDS = 32'h000F_01FF;
+  localparam int FRAMES_BAND_SHIFT = 16;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+
   // Result registers in the order of expect.hex; entry 10 is the flags word
   localparam int RESULT_COUNT = 10;
   localparam int EXPECT_WORDS = 11;
+  localparam int LANE_COUNT = 4;
 
   // Clocks
   localparam real DEFAULT_CLK_PERIOD_NS = 0.8889;
@@ -341,10 +347,27 @@
 
   string       case_name;
   int          case_frames;
+  int          case_band;
+  logic [31:0] case_frames_value;
   int          case_blocks;
   logic [31:0] case_expect [EXPECT_WORDS];
+  logic [31:0] case_expect_band [EXPECT_WORDS];
+  logic [31:0] case_expect_off [EXPECT_WORDS];
+  bit          case_has_expect_off;
+  logic [31:0] case_truth [LANE_COUNT];
+  bit          case_has_truth;
   int          case_listed [$];
 
+  function automatic bit file_exists(input string path);
+    int descriptor;
+    descriptor = $fopen(path, "r");
+    if (descriptor == 0) begin
+      return 1'b0;
+    end
+    $fclose(descriptor);
+    return 1'b1;
+  endfunction
+
   task automatic require_file(input string path);
     int descriptor;
     descriptor = $fopen(path, "r");
@@ -402,11 +425,14 @@
     end
     case_blocks = tx_count / BLOCK_BEATS;
 
+    // config.hex holds the FRAMES value of the run
     read_words({folder, "/config.hex"}, count);
-    if (count != 1 || word_file[0] < 3 || word_file[0] > 256) begin
-      fail_now($sformatf("case %s: config.hex must hold one frame-pair count from 3 to 256", name));
+    if (count != 1 || (word_file[0][31:0] & ~FRAMES_FIELDS) != 0 || word_file[0][8:0] < 3 || word_file[0][8:0] > 256) begin
+      fail_now($sformatf("case %s: config.hex must hold one FRAMES value, F from 3 to 256 and BAND in bits 19:16", name));
     end
-    case_frames = int'(word_file[0]);
+    case_frames_value = word_file[0][31:0];
+    case_frames = int'(case_frames_value[8:0]);
+    case_band = int'(case_frames_value[19:16]);
 
     read_words({folder, "/expect.hex"}, count);
     if (count != EXPECT_WORDS) begin
@@ -414,6 +440,29 @@
     end
     for (int index = 0; index < EXPECT_WORDS; index++) begin
       case_expect[index] = word_file[index][31:0];
+      case_expect_band[index] = word_file[index][31:0];
+    end
+
+    case_has_expect_off = file_exists({folder, "/expect_off.hex"});
+    if (case_has_expect_off) begin
+      read_words({folder, "/expect_off.hex"}, count);
+      if (count != EXPECT_WORDS) begin
+        fail_now($sformatf("case %s: expect_off.hex holds %0d values, not %0d", name, count, EXPECT_WORDS));
+      end
+      for (int index = 0; index < EXPECT_WORDS; index++) begin
+        case_expect_off[index] = word_file[index][31:0];
+      end
+    end
+
+    case_has_truth = file_exists({folder, "/truth.hex"});
+    if (case_has_truth) begin
+      read_words({folder, "/truth.hex"}, count);
+      if (count != LANE_COUNT) begin
+        fail_now($sformatf("case %s: truth.hex holds %0d lane delays, not %0d", name, count, LANE_COUNT));
+      end
+      for (int index = 0; index < LANE_COUNT; index++) begin
+        case_truth[index] = word_file[index][31:0];
+      end
     end
 
     case_listed.delete();
@@ -936,6 +985,10 @@
     return last_stage1 - first_stage1;
   endfunction
 
+  // With late_block_edge set, the late block pair ends with the beat that the
+  // design samples at that clk edge
+  int late_block_edge;
+
   // Delivers the loaded case for a run started just before
   task automatic deliver_case(input int schedule, input int gap_percent, input int late_block);
     int first_edge;
@@ -954,7 +1007,8 @@
         target = last_stage1 + STAGE1_CLEAR;
       end
       if (block == late_block) begin
-        target = last_stage1 + frame_pair_cycles + LATE_CYCLES;
+        target = (late_block_edge > 0) ? late_block_edge - (BLOCK_BEATS - 1)
+                                       : last_stage1 + frame_pair_cycles + LATE_CYCLES;
       end
       send_pair(target, block, BLOCK_BEATS, gap_percent, 0, completion);
       note_complete(completion);
@@ -1048,42 +1102,61 @@
   end
 
 
-  // Start write followed at once by two status reads
+  // Start write followed at once by two status reads. With frames_with_start
+  // set, the FRAMES write of the case goes in the address phase right before
+  // the start, so the run must take the value of that write.
   int start_hclk_edge;
+  bit frames_with_start;
 
   task automatic start_run(input string what);
+    int first;
     sequence_clear();
+    if (frames_with_start) begin
+      sequence_write_word(ADDRESS_FRAMES, case_frames_value);
+    end
+    first = sequence_length;
     sequence_write_word(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
     sequence_read(ADDRESS_STATUS);
     sequence_read(ADDRESS_STATUS);
     ahb_sequence(1'b0);
-    start_hclk_edge = sequence_edge[0];
-    if (sequence_error[0]) begin
+    start_hclk_edge = sequence_edge[first];
+    if (frames_with_start && sequence_error[0]) begin
+      fail($sformatf("%s: FRAMES write of 0x%08h right before the start got ERROR", what, case_frames_value));
+    end
+    if (sequence_error[first]) begin
       fail($sformatf("%s: start write got ERROR", what));
     end
     note_start();
-    for (int index = 1; index < 3; index++) begin
+    for (int index = first + 1; index < first + 3; index++) begin
       if (sequence_rdata[index][3:0] !== 4'b0001) begin
         fail($sformatf("%s: status read %0d after the start reads 0x%08h, expected busy 1, done 0, no_fit 0, no_sep 0",
-                       what, index, sequence_rdata[index]));
+                       what, index - first, sequence_rdata[index]));
       end
     end
   endtask
 
-  task automatic configure_frames(input int frames);
+  task automatic configure_frames(input logic [31:0] value);
     sequence_clear();
-    sequence_write_word(ADDRESS_FRAMES, 32'(frames));
+    sequence_write_word(ADDRESS_FRAMES, value);
     sequence_read(ADDRESS_FRAMES);
     ahb_sequence(1'b0);
-    if (sequence_error[0] || sequence_rdata[1][8:0] !== 9'(frames)) begin
-      fail($sformatf("FRAMES write of %0d: response %b, reads back %0d", frames, sequence_error[0], sequence_rdata[1][8:0]));
+    if (sequence_error[0] || sequence_rdata[1] !== (value & FRAMES_FIELDS)) begin
+      fail($sformatf("FRAMES write of 0x%08h: response %b, reads back 0x%08h", value, sequence_error[0], sequence_rdata[1]));
     end
   endtask
 
+  // A FRAMES value that differs from the given one in both fields
+  function automatic logic [31:0] other_frames(input logic [31:0] value);
+    logic [31:0] other;
+    other = (value[8:0] == 9'd3) ? 32'd4 : 32'd3;
+    other[19:16] = ~value[19:16];
+    return other;
+  endfunction
+
   // Orders that the interface document defines while busy
-  task automatic busy_checks(input int frames, input string what);
-    write_refused(ADDRESS_FRAMES, 32'(frames == 3 ? 4 : 3), "FRAMES while busy");
-    expect_register(ADDRESS_FRAMES, 32'h1FF, 32'(frames), {what, ", FRAMES after a refused write"});
+  task automatic busy_checks(input logic [31:0] frames_value, input string what);
+    write_refused(ADDRESS_FRAMES, other_frames(frames_value), "FRAMES while busy");
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, frames_value, {what, ", FRAMES after a refused write"});
     write_refused(ADDRESS_CONTROL, CONTROL_START, "start while busy");
     expect_register(ADDRESS_CONTROL, 32'h3, CONTROL_IRQ_ENABLE, {what, ", CONTROL after a refused start"});
     write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
@@ -1165,7 +1238,9 @@
     string what;
     what = {"case ", case_name};
     step({what, ": configure and start"}, 20000);
-    configure_frames(case_frames);
+    if (!frames_with_start) begin
+      configure_frames(case_frames_value);
+    end
     bookkeeping_reset(case_frames);
     start_run(what);
 
@@ -1176,7 +1251,7 @@
         last_delivered_edges = hclk_count - start_hclk_edge;
       end
       if (with_busy_checks) begin
-        busy_checks(case_frames, what);
+        busy_checks(case_frames_value, what);
       end
     join
 
@@ -1276,8 +1351,8 @@
     logic [31:0] seen;
     step("ID", 1000);
     read_register(ADDRESS_ID, seen);
-    if (seen[31:16] !== 16'h534B || seen[15:8] !== 8'h01) begin
-      fail_now($sformatf("ID reads 0x%08h, expected 0x534B01LL", seen));
+    if (seen[31:16] !== 16'h534B || seen[15:8] !== ID_REVISION) begin
+      fail_now($sformatf("ID reads 0x%08h, expected 0x534B%02hLL", seen, ID_REVISION));
     end
     lanes = int'(seen[7:0]);
     if (lanes != 1 && lanes != 2 && lanes != 4) begin
@@ -1329,14 +1404,14 @@
     random_idle = 1'b0;
 
     step("workload: configure and start", 20000);
-    configure_frames(case_frames);
+    configure_frames(case_frames_value);
     bookkeeping_reset(case_frames);
     start_run("workload");
 
     step("workload: deliver blocks", (case_blocks + 2) * frame_pair_cycles);
     fork
       deliver_case(SCHEDULE_NOMINAL, 0, -1);
-      busy_checks(case_frames, "workload");
+      busy_checks(case_frames_value, "workload");
     join
 
     step("workload: wait for the results", 2 * frame_pair_cycles + RESULT_BOUND);
@@ -1355,6 +1430,24 @@
     $display("FIGURE lanes %0d", lanes);
   endtask
 
+  // Largest distance of a lane delay from the injected one, in 1/256 sample
+  int band_error;
+
+  task automatic note_band_error();
+    logic [31:0] seen;
+    int distance;
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      read_register(result_address(lane), seen);
+      distance = int'($signed(seen)) - int'($signed(case_truth[lane]));
+      if (distance < 0) begin
+        distance = -distance;
+      end
+      if (distance > band_error) begin
+        band_error = distance;
+      end
+    end
+  endtask
+
   string run_names [$];
 
   task automatic test_results();
@@ -1375,10 +1468,17 @@
       end
     end
 
+    band_error = -1;
     foreach (run_names[position]) begin
       load_case(run_names[position]);
       random_idle = (case_frames <= 32);
       run_case(SCHEDULE_EARLY, 5 * (position % 4), 1'b1);
+      if (case_has_truth) begin
+        note_band_error();
+      end
+    end
+    if (band_error >= 0) begin
+      $display("FIGURE band_error %0d", band_error);
     end
   endtask
 
@@ -1410,7 +1510,7 @@
     end
 
     step("drops: configure and start", 20000);
-    configure_frames(case_frames);
+    configure_frames(case_frames_value);
     bookkeeping_reset(case_frames);
     start_run("drops");
 
@@ -1612,7 +1712,7 @@
       fail($sformatf("%s: first FRAMES write taken at hclk edge %0d, bound %0d (%0d at the start)", what, taken_edge,
                      released_by, asserted_edge));
     end
-    expect_register(ADDRESS_FRAMES, 32'h1FF, 32'(frames_value), {what, ", FRAMES after the first write taken"});
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'(frames_value), {what, ", FRAMES after the first write taken"});
     expect_register(ADDRESS_STATUS, 32'h11, 32'h0, {what, ", STATUS after rst_n"});
   endtask
 
@@ -1661,8 +1761,8 @@
     if (kind == RESET_BOTH && sequence_rdata[1][1:0] !== 2'b10) begin
       fail($sformatf("%s: CONTROL reads 0x%08h after the first write", what, sequence_rdata[1]));
     end
-    if (kind != RESET_BOTH && sequence_rdata[1][8:0] !== 9'(frames_value)) begin
-      fail($sformatf("%s: FRAMES reads %0d after writing %0d in the first cycle", what, sequence_rdata[1][8:0], frames_value));
+    if (kind != RESET_BOTH && sequence_rdata[1] !== 32'(frames_value)) begin
+      fail($sformatf("%s: FRAMES reads 0x%08h after writing 0x%08h in the first cycle", what, sequence_rdata[1], frames_value));
     end
     if (sequence_rdata[sequence_length - 1][0] !== 1'b0) begin
       fail($sformatf("%s: IRQ reads 0x%08h after hresetn", what, sequence_rdata[sequence_length - 1]));
@@ -1767,7 +1867,7 @@
     bit  delivered;
     logic [31:0] status;
     load_case(name);
-    configure_frames(case_frames);
+    configure_frames(case_frames_value);
     bookkeeping_reset(case_frames);
     start_run(what);
     reference = (name == "low_receive") ? done_low_receive : done_frames_min;
@@ -1840,7 +1940,7 @@
     what = {label, " in mid-run"};
     step(what, 10 * frame_pair_cycles + RESULT_BOUND);
     load_case("no_rotation");
-    configure_frames(case_frames);
+    configure_frames(case_frames_value);
     bookkeeping_reset(case_frames);
     start_run(what);
     fork
@@ -1934,7 +2034,7 @@
       expect_register(ADDRESS_STATUS, 32'h11, 32'h10, {what, ", STATUS during rst_n"});
       write_refused(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE, "start while the main clock is in reset");
       write_refused(ADDRESS_FRAMES, 32'h7, "FRAMES while the main clock is in reset");
-      expect_register(ADDRESS_FRAMES, 32'h1FF, 32'h6, {what, ", FRAMES after a refused write"});
+      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h6, {what, ", FRAMES after a refused write"});
       wait (rst_n === 1'b1);
       hclk_step();
       follow_main_reset(3, 1'b0, what);
@@ -1990,7 +2090,7 @@
     // Reset values
     step("registers: reset values", 20000);
     expect_register(ADDRESS_CONTROL, 32'h3, 32'h0, "CONTROL after reset");
-    expect_register(ADDRESS_FRAMES, 32'h1FF, 32'h3, "FRAMES after reset");
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after reset");
     expect_register(ADDRESS_STATUS, 32'hFFFF_001F, 32'h0, "STATUS after reset");
     expect_register(ADDRESS_IRQ, 32'h1, 32'h0, "IRQ after reset");
     check_held("results after reset", 1'b1);
@@ -2008,7 +2108,7 @@
       expect_register(unmapped[index], 32'hFFFF_FFFF, 32'h0, "unmapped read");
     end
     expect_register(ADDRESS_CONTROL, 32'h3, 32'h0, "CONTROL after unmapped writes");
-    expect_register(ADDRESS_FRAMES, 32'h1FF, 32'h3, "FRAMES after unmapped writes");
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after unmapped writes");
     expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS after unmapped writes");
 
     // Read-only registers ignore writes
@@ -2027,8 +2127,8 @@
     step("registers: address bits and attributes", 20000);
     vary_attributes = 1'b1;
     write_register(ADDRESS_FRAMES | 12'h3, 32'd17);
-    expect_register(ADDRESS_FRAMES | 12'h1, 32'h1FF, 32'd17, "FRAMES by a byte address");
-    expect_register(ADDRESS_ID | 12'h2, 32'hFFFF_FF00, 32'h534B_0100, "ID by a byte address");
+    expect_register(ADDRESS_FRAMES | 12'h1, 32'hFFFF_FFFF, 32'd17, "FRAMES by a byte address");
+    expect_register(ADDRESS_ID | 12'h2, 32'hFFFF_FF00, {16'h534B, ID_REVISION, 8'h00}, "ID by a byte address");
     vary_attributes = 1'b0;
 
     // Only a selected, active address phase with hready high is a transfer
@@ -2039,8 +2139,8 @@
     sequence_add(KIND_BUSY, 1'b1, ADDRESS_FRAMES, 32'd42);
     sequence_read(ADDRESS_FRAMES);
     ahb_sequence(1'b0);
-    if (sequence_rdata[3][8:0] !== 9'd17) begin
-      fail($sformatf("FRAMES reads %0d after address phases that are no transfer", sequence_rdata[3][8:0]));
+    if (sequence_rdata[3] !== 32'd17) begin
+      fail($sformatf("FRAMES reads 0x%08h after address phases that are no transfer", sequence_rdata[3]));
     end
     sequence_clear();
     sequence_add(KIND_OTHER_SLAVE, 1'b0, ADDRESS_ID, 32'h0);
@@ -2048,7 +2148,7 @@
     sequence_write_word(ADDRESS_FRAMES, 32'd18);
     sequence_read(ADDRESS_FRAMES);
     ahb_sequence(1'b0);
-    if (sequence_error[1] || sequence_rdata[2][8:0] !== 9'd18) begin
+    if (sequence_error[1] || sequence_rdata[2] !== 32'd18) begin
       fail("FRAMES write held by another slave's wait states was not taken once");
     end
 
@@ -2061,7 +2161,7 @@
       write_refused(ADDRESS_FRAMES, 32'd257, "FRAMES = 257");
       write_refused(ADDRESS_FRAMES, 32'd0, "FRAMES = 0");
       write_refused(ADDRESS_FRAMES, 32'd511, "FRAMES = 511");
-      expect_register(ADDRESS_FRAMES, 32'h1FF, 32'd100, "FRAMES after refused writes");
+      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'd100, "FRAMES after refused writes");
       sequence_clear();
       sequence_write_word(ADDRESS_FRAMES, 32'd1);
       sequence_read(ADDRESS_FRAMES);
@@ -2072,16 +2172,16 @@
       sequence_write_word(ADDRESS_FRAMES, 32'd255);
       sequence_read(ADDRESS_FRAMES);
       ahb_sequence(1'b0);
-      if (!sequence_error[0] || sequence_rdata[1][8:0] !== 9'd100) begin
+      if (!sequence_error[0] || sequence_rdata[1] !== 32'd100) begin
         fail("FRAMES = 1 not refused");
       end
-      if (sequence_error[2] || sequence_rdata[3][8:0] !== 9'd3) begin
+      if (sequence_error[2] || sequence_rdata[3] !== 32'd3) begin
         fail("FRAMES = 3 not taken");
       end
-      if (sequence_error[4] || sequence_rdata[5][8:0] !== 9'd256) begin
+      if (sequence_error[4] || sequence_rdata[5] !== 32'd256) begin
         fail("FRAMES = 256 not taken");
       end
-      if (sequence_error[6] || sequence_rdata[7][8:0] !== 9'd255) begin
+      if (sequence_error[6] || sequence_rdata[7] !== 32'd255) begin
         fail("FRAMES = 255 not taken");
       end
     end
@@ -2100,7 +2200,7 @@
     // states and must be taken once
     step("registers: first run", 20000);
     load_case("zero");
-    configure_frames(case_frames);
+    configure_frames(case_frames_value);
     bookkeeping_reset(case_frames);
     sequence_clear();
     sequence_add(KIND_OTHER_SLAVE, 1'b1, ADDRESS_CONTROL, 32'h0);
@@ -2125,7 +2225,7 @@
     fork
       deliver_case(SCHEDULE_EARLY, 10, -1);
       begin
-        busy_checks(case_frames, "first run");
+        busy_checks(case_frames_value, "first run");
         write_register(ADDRESS_CONTROL, 32'h0);
       end
     join
@@ -2160,6 +2260,166 @@
     run_case(SCHEDULE_EARLY, 0, 1'b1);
     write_register(ADDRESS_STATUS, 32'h0);
     check_held("after the second run", 1'b1);
+
+    // Third run, timed against the second
+    solve_restart_run(last_stage1);
+  endtask
+
+  // A solver that went on counting after its done would pass its done cycle
+  // again SOLVE_WRAP_CYCLES later, once its frame count wraps. This run holds
+  // back its last block pair so that its solve starts in exactly that cycle,
+  // where the extra done would end the solve at once and the fit would read
+  // unsolved phase words. Every run takes the same time from its last stage-1
+  // start to its solve, and a solve lasts SOLVE_CYCLES from its start to its done.
+  localparam int SOLVE_CYCLES = 16486;
+  localparam int SOLVE_WRAP_CYCLES = 65506;
+
+  task automatic solve_restart_run(input int previous_stage1);
+    int    target;
+    int    seen_edge;
+    bit    seen;
+    string what;
+    what = "case low_receive, solve started as the previous one would repeat its done";
+    target = previous_stage1 + SOLVE_CYCLES + SOLVE_WRAP_CYCLES;
+
+    step({what, ": configure and start"}, 20000);
+    load_case("low_receive");
+    configure_frames(case_frames_value);
+    bookkeeping_reset(case_frames);
+    start_run(what);
+
+    step({what, ": deliver blocks"}, target - clk_count + frame_pair_cycles);
+    if (target < clk_count + (case_blocks + 1) * frame_pair_cycles) begin
+      fail_now($sformatf("%s: bench started too late for the last block pair at edge %0d", what, target));
+    end
+    late_block_edge = target;
+    deliver_case(SCHEDULE_EARLY, 0, case_blocks - 1);
+    late_block_edge = 0;
+    if (last_stage1 != target) begin
+      fail_now($sformatf("%s: last block pair sampled at edge %0d, expected %0d", what, last_stage1, target));
+    end
+
+    step({what, ": wait for the results"}, 2 * frame_pair_cycles + RESULT_BOUND);
+    wait_irq(2 * frame_pair_cycles + RESULT_BOUND, seen_edge, seen);
+    if (!seen) begin
+      fail_now($sformatf("%s: no irq within %0d clk cycles of the last block pair", what, 2 * frame_pair_cycles + RESULT_BOUND));
+    end
+    step({what, ": check"}, 20000);
+    check_run(what, 0, expected_run_cycles());
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // BAND field of FRAMES
+  // ---------------------------------------------------------------------------
+
+  // One run of the loaded case with the given BAND, against expect_off.hex
+  // for 0 and expect.hex for the case's own BAND
+  task automatic band_run(input int band);
+    case_frames_value = {12'h0, 4'(band), 7'h0, 9'(case_frames)};
+    for (int index = 0; index < EXPECT_WORDS; index++) begin
+      case_expect[index] = (band == 0) ? case_expect_off[index] : case_expect_band[index];
+    end
+    if (band != 0 && band != case_band) begin
+      fail_now($sformatf("bench: case %s has no expected results for BAND = %0d", case_name, band));
+    end
+    run_case(SCHEDULE_EARLY, 5, 1'b1);
+  endtask
+
+  task automatic test_band();
+    logic [31:0] written [7];
+    logic [31:0] refused [6];
+    logic [31:0] held;
+    string       what;
+
+    random_idle = 1'b1;
+    hold_reset_values();
+    compute_reset_lengths();
+
+    step("band: reset value and ID", 20000);
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after reset");
+    expect_register(ADDRESS_ID, 32'hFFFF_FF00, {16'h534B, ID_REVISION, 8'h00}, "ID revision");
+
+    // Each BAND bit alone, then values with every bit outside the two fields
+    // set, which must read 0
+    step("band: write and read back", 20000);
+    written = '{32'h0001_0005, 32'h0002_0100, 32'h0004_0003, 32'h0008_00FF, 32'hFFFF_FE07, 32'hFFF5_FE08, 32'h000A_0009};
+    foreach (written[index]) begin
+      write_register(ADDRESS_FRAMES, written[index]);
+      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, written[index] & FRAMES_FIELDS,
+                      $sformatf("FRAMES after writing 0x%08h", written[index]));
+    end
+    held = 32'h000A_0009;
+
+    // A write with F out of range changes neither field
+    step("band: F out of range", 20000);
+    refused = '{32'h0005_0002, 32'h0003_0101, 32'h000F_0000, 32'h0000_01FF, 32'hFFFF_FFFF, 32'h0006_0001};
+    foreach (refused[index]) begin
+      write_refused(ADDRESS_FRAMES, refused[index], "FRAMES with F out of range");
+      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, held, $sformatf("FRAMES after refusing 0x%08h", refused[index]));
+    end
+
+    // The same back to back, with the transfer after an ERROR withdrawn or kept
+    for (int mode = 0; mode < 2; mode++) begin
+      cancel_after_error = (mode == 0);
+      sequence_clear();
+      sequence_write_word(ADDRESS_FRAMES, 32'h0007_0002);
+      sequence_read(ADDRESS_FRAMES);
+      sequence_write_word(ADDRESS_FRAMES, 32'h0000_0100);
+      sequence_read(ADDRESS_FRAMES);
+      sequence_write_word(ADDRESS_FRAMES, 32'h000C_0200);
+      sequence_read(ADDRESS_FRAMES);
+      sequence_write_word(ADDRESS_FRAMES, held);
+      sequence_read(ADDRESS_FRAMES);
+      ahb_sequence(1'b0);
+      if (!sequence_error[0] || sequence_rdata[1] !== held) begin
+        fail($sformatf("FRAMES = 0x00070002: response %b, reads 0x%08h after it", sequence_error[0], sequence_rdata[1]));
+      end
+      if (sequence_error[2] || sequence_rdata[3] !== 32'h0000_0100) begin
+        fail($sformatf("FRAMES = 0x00000100: response %b, reads 0x%08h after it", sequence_error[2], sequence_rdata[3]));
+      end
+      if (!sequence_error[4] || sequence_rdata[5] !== 32'h0000_0100) begin
+        fail($sformatf("FRAMES = 0x000C0200: response %b, reads 0x%08h after it", sequence_error[4], sequence_rdata[5]));
+      end
+      if (sequence_error[6] || sequence_rdata[7] !== held) begin
+        fail($sformatf("FRAMES = 0x%08h: response %b, reads 0x%08h after it", held, sequence_error[6], sequence_rdata[7]));
+      end
+    end
+    cancel_after_error = 1'b1;
+
+    // Refused while the main clock is in reset, and kept through rst_n
+    what = "band: rst_n";
+    step(what, 20000);
+    fork
+      pulse_rst_n(40.0 * HCLK_PERIOD_NS);
+    join_none
+    repeat (6) hclk_step();
+    expect_register(ADDRESS_STATUS, 32'h11, 32'h10, {what, ", STATUS during rst_n"});
+    write_refused(ADDRESS_FRAMES, 32'h0003_0005, "FRAMES while the main clock is in reset");
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, held, {what, ", FRAMES after a refused write"});
+    wait (rst_n === 1'b1);
+    hclk_step();
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, held, {what, ", FRAMES after rst_n"});
+    follow_main_reset(32'h0006_000C, 1'b0, what);
+
+    // hresetn returns both fields to reset
+    what = "band: hresetn";
+    step(what, 20000);
+    apply_reset(RESET_FABRIC, 0.0);
+    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, {what, ", FRAMES after hresetn"});
+
+    // One case back to back with BAND = 0, its own BAND and 0 again. Each
+    // FRAMES write sits right before its start, so a run that takes BAND from
+    // an earlier write or an earlier run fails. The busy checks refuse a write
+    // that changes both fields during every run.
+    load_case("band_50");
+    if (case_band == 0 || !case_has_expect_off) begin
+      fail_now("case band_50 must set BAND in config.hex and hold expect_off.hex");
+    end
+    frames_with_start = 1'b1;
+    band_run(0);
+    band_run(case_band);
+    band_run(0);
+    frames_with_start = 1'b0;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2204,6 +2464,8 @@
     hclk_stretch_ns = 0.0;
     cancel_after_error = 1'b1;
     vary_attributes = 1'b0;
+    frames_with_start = 1'b0;
+    late_block_edge = 0;
     random_idle = 1'b0;
     traffic_on = 1'b0;
     traffic_busy = 1'b0;
@@ -2265,6 +2527,7 @@
       "drops": test_drops();
       "resets": test_reset(reset_kind);
       "regs": test_registers();
+      "band": test_band();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/ske_idle_tb.sv b/tb/ske_idle_tb.sv
--- a/tb/ske_idle_tb.sv
+++ b/tb/ske_idle_tb.sv
@@ -273,7 +273,7 @@
       fail("STATUS still shows the main clock in reset");
     end
     read_register(ADDRESS_ID, data);
-    if (data[31:8] !== 24'h534B01) begin
+    if (data[31:8] !== 24'h534B02) begin
       fail($sformatf("ID reads 0x%08h", data));
     end
     lanes = int'(data[7:0]);
