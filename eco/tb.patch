--- a/tb/gibbon_ske_ahb_checker.sv
+++ b/tb/gibbon_ske_ahb_checker.sv
@@ -22,7 +22,7 @@
 
   localparam logic [9:0] WORD_ID = 10'd0;
   localparam logic [9:0] WORD_FRAMES = 10'd2;
-  localparam logic [23:0] ID_UPPER = 24'h534B02;
+  localparam logic [23:0] ID_UPPER = 24'h534B03;
   localparam logic [31:0] FRAMES_FIELDS = 32'h000F_01FF;
 
   int   phase;
--- a/tb/gibbon_ske_tb.sv
+++ b/tb/gibbon_ske_tb.sv
@@ -18,11 +18,15 @@
 
   localparam logic [31:0] CONTROL_START = 32'h1;
   localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
+  localparam logic [31:0] CONTROL_ABORT_ENABLE = 32'h4;
+
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_ABORT = 32'h2;
 
   // FRAMES holds F in bits 8:0 and BAND in bits 19:16
   localparam logic [31:0] FRAMES_FIELDS = 32'h000F_01FF;
   localparam int FRAMES_BAND_SHIFT = 16;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   // Result registers in the order of expect.hex; entry 10 is the flags word
   localparam int RESULT_COUNT = 10;
@@ -1158,7 +1162,7 @@
     write_refused(ADDRESS_FRAMES, other_frames(frames_value), "FRAMES while busy");
     expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, frames_value, {what, ", FRAMES after a refused write"});
     write_refused(ADDRESS_CONTROL, CONTROL_START, "start while busy");
-    expect_register(ADDRESS_CONTROL, 32'h3, CONTROL_IRQ_ENABLE, {what, ", CONTROL after a refused start"});
+    expect_register(ADDRESS_CONTROL, 32'h7, CONTROL_IRQ_ENABLE, {what, ", CONTROL after a refused start"});
     write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
     expect_register(ADDRESS_STATUS, 32'h3, 32'h1, {what, ", status during the run"});
     check_held({what, ", results of the previous run during the run"}, 1'b1);
@@ -1758,13 +1762,13 @@
     if (sequence_error[0] || sequence_error[1]) begin
       fail($sformatf("%s: transfer in the first cycle after hresetn got ERROR", what));
     end
-    if (kind == RESET_BOTH && sequence_rdata[1][1:0] !== 2'b10) begin
+    if (kind == RESET_BOTH && sequence_rdata[1][2:0] !== 3'b010) begin
       fail($sformatf("%s: CONTROL reads 0x%08h after the first write", what, sequence_rdata[1]));
     end
     if (kind != RESET_BOTH && sequence_rdata[1] !== 32'(frames_value)) begin
       fail($sformatf("%s: FRAMES reads 0x%08h after writing 0x%08h in the first cycle", what, sequence_rdata[1], frames_value));
     end
-    if (sequence_rdata[sequence_length - 1][0] !== 1'b0) begin
+    if (sequence_rdata[sequence_length - 1][1:0] !== 2'b00) begin
       fail($sformatf("%s: IRQ reads 0x%08h after hresetn", what, sequence_rdata[sequence_length - 1]));
     end
 
@@ -2089,10 +2093,10 @@
 
     // Reset values
     step("registers: reset values", 20000);
-    expect_register(ADDRESS_CONTROL, 32'h3, 32'h0, "CONTROL after reset");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
     expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after reset");
     expect_register(ADDRESS_STATUS, 32'hFFFF_001F, 32'h0, "STATUS after reset");
-    expect_register(ADDRESS_IRQ, 32'h1, 32'h0, "IRQ after reset");
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after reset");
     check_held("results after reset", 1'b1);
     if (irq !== 1'b0) begin
       fail("irq set after reset");
@@ -2107,7 +2111,7 @@
       write_register(unmapped[index], 32'hFFFF_FFFF);
       expect_register(unmapped[index], 32'hFFFF_FFFF, 32'h0, "unmapped read");
     end
-    expect_register(ADDRESS_CONTROL, 32'h3, 32'h0, "CONTROL after unmapped writes");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after unmapped writes");
     expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after unmapped writes");
     expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS after unmapped writes");
 
@@ -2187,12 +2191,25 @@
     end
     cancel_after_error = 1'b1;
 
+    // CONTROL[2:1] hold what is written, start and the unused bits read 0
+    step("registers: CONTROL fields", 20000);
+    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE,
+                    "CONTROL after writing every bit but start");
+    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS after writing CONTROL without start");
+    expect_irq(1'b0, "both enables with nothing pending");
+    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_ABORT_ENABLE, "CONTROL with the abort enable alone");
+    write_register(ADDRESS_IRQ, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after writing every bit with nothing pending");
+    expect_irq(1'b0, "abort enable alone with nothing pending");
+
     // Interrupt enable alone starts nothing
     step("registers: interrupt enable", 20000);
     write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
-    expect_register(ADDRESS_CONTROL, 32'h3, CONTROL_IRQ_ENABLE, "CONTROL with the interrupt enabled");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_IRQ_ENABLE, "CONTROL with the interrupt enabled");
     write_register(ADDRESS_IRQ, 32'h1);
-    expect_register(ADDRESS_IRQ, 32'h1, 32'h0, "IRQ with no run");
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ with no run");
     expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS with the interrupt enabled");
     expect_irq(1'b0, "no run yet");
 
@@ -2216,7 +2233,7 @@
     if (sequence_rdata[2][1:0] !== 2'b01) begin
       fail($sformatf("status right after the start reads 0x%08h", sequence_rdata[2]));
     end
-    if (sequence_rdata[3][1:0] !== 2'b10) begin
+    if (sequence_rdata[3] !== CONTROL_IRQ_ENABLE) begin
       fail($sformatf("CONTROL reads 0x%08h during the run, start must read 0", sequence_rdata[3]));
     end
 
@@ -2242,8 +2259,18 @@
     if (seen[1:0] !== 2'b10) begin
       fail_now("first run: done never set");
     end
-    expect_register(ADDRESS_IRQ, 32'h1, 32'h1, "IRQ after the run with the interrupt disabled");
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_DONE, "IRQ after the run with the interrupt disabled");
     expect_irq(1'b0, "IRQ pending with the interrupt disabled");
+
+    // The abort enable does not stand in for the interrupt enable, and
+    // clearing IRQ[1] leaves IRQ[0]
+    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE);
+    expect_irq(1'b0, "IRQ[0] pending with the abort enable alone");
+    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
+    expect_irq(1'b1, "IRQ[0] pending with both enables");
+    write_register(ADDRESS_IRQ, IRQ_ABORT);
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_DONE, "IRQ after clearing bit 1 alone");
+    expect_irq(1'b1, "IRQ[0] pending after clearing IRQ[1]");
     write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
     expect_irq(1'b1, "interrupt enabled with IRQ pending");
     write_register(ADDRESS_IRQ, 32'h0);
@@ -2423,6 +2450,500 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Abort by the main reset
+  // ---------------------------------------------------------------------------
+
+  // irq as it stands after each hclk edge, by the index of that edge. It is
+  // taken ahead of the drive point, so a caller there finds the last edge.
+  bit   irq_record;
+  logic irq_after [int];
+
+  always @(posedge hclk) begin
+    if (irq_record) begin
+      #(DRIVE_SKEW_NS / 2.0);
+      irq_after[hclk_count - 1] = irq;
+    end
+  end
+
+  // Timed aborts hold rst_n longer than its minimum, so that a whole bus
+  // sequence fits inside it and the bus is free at the release.
+  localparam int ABORT_LEAD = 3;
+  localparam int ABORT_RESET_CYCLES = 16;
+
+  // An edge index that no event takes
+  localparam int ABORT_NONE = -1000;
+
+  int          abort_delay;
+  int          abort_reset_cycles;
+  int          abort_first_edge;
+  int          abort_assert_edge;
+  bit          abort_flag_held;
+  logic [31:0] control_held;
+
+  task automatic pulse_rst_n_at(input int first_edge, input int cycles);
+    while (hclk_count < first_edge) begin
+      hclk_step();
+    end
+    rst_n = 1'b0;
+    repeat (cycles) hclk_step();
+    rst_n = 1'b1;
+  endtask
+
+  // Runs the posted sequence from the drive point where it is called, with
+  // rst_n asserted ABORT_LEAD edges after the first address phase. Returns
+  // once the sequence ends, with rst_n still low and irq being recorded.
+  task automatic abort_sequence(input string what);
+    abort_first_edge = hclk_count;
+    abort_assert_edge = abort_first_edge + ABORT_LEAD;
+    irq_after.delete();
+    irq_record = 1'b1;
+    fork
+      pulse_rst_n_at(abort_assert_edge, abort_reset_cycles);
+    join_none
+    ahb_sequence(1'b1);
+    if (hclk_count >= abort_assert_edge + abort_reset_cycles) begin
+      fail_now($sformatf("bench: %s: the bus sequence outlasts rst_n", what));
+    end
+  endtask
+
+  // Leaves the caller at the drive point of the rst_n release, so that its
+  // next aligned sequence takes the first hclk cycle after it
+  task automatic wait_rst_n_release();
+    wait (rst_n === 1'b1);
+    irq_record = 1'b0;
+  endtask
+
+  task automatic wait_main_side(input string what);
+    logic [31:0] seen;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      read_register(ADDRESS_STATUS, seen);
+      if (seen[STATUS_MAIN_RESET] === 1'b0) begin
+        break;
+      end
+    end
+    if (seen[STATUS_MAIN_RESET] !== 1'b0 || seen[STATUS_BUSY] !== 1'b0) begin
+      fail_now($sformatf("%s: STATUS reads 0x%08h, expected busy 0 and the main clock out of reset", what, seen));
+    end
+  endtask
+
+  // Starts a run with the given enables once the main side is out of reset
+  task automatic abort_run_start(input logic [31:0] enables, input string what);
+    wait_main_side(what);
+    sequence_clear();
+    sequence_write_word(ADDRESS_CONTROL, CONTROL_START | enables);
+    sequence_read(ADDRESS_STATUS);
+    sequence_read(ADDRESS_CONTROL);
+    ahb_sequence(1'b0);
+    if (sequence_error[0]) begin
+      fail_now({what, ": start write got ERROR"});
+    end
+    note_start();
+    control_held = enables;
+    if (sequence_rdata[1][3:0] !== 4'b0001 || sequence_rdata[2] !== enables) begin
+      fail($sformatf("%s: STATUS reads 0x%08h and CONTROL 0x%08h after the start", what, sequence_rdata[1], sequence_rdata[2]));
+    end
+  endtask
+
+  task automatic clear_abort_flag(input string what);
+    write_register(ADDRESS_IRQ, IRQ_ABORT);
+    abort_flag_held = 1'b0;
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, {what, ", IRQ after clearing bit 1"});
+  endtask
+
+  // IRQ[1] after the given edge: set at the abort edge, cleared at the last
+  // cycle of an IRQ write with bit 1 set, the set winning in the same cycle
+  function automatic bit abort_flag_after(input int after_edge, input bit flag_before, input int set_edge,
+                                          input int clear_edge);
+    bit flag;
+    flag = flag_before;
+    for (int index = abort_first_edge; index <= after_edge; index++) begin
+      if (index == set_edge) begin
+        flag = 1'b1;
+      end else if (index == clear_edge) begin
+        flag = 1'b0;
+      end
+    end
+    return flag;
+  endfunction
+
+  // Every IRQ read of the last sequence, and irq after every recorded edge up
+  // to last_edge, against the rules above. IRQ[0] is 0 throughout, and the
+  // enables change from before to after at enables_edge.
+  task automatic check_abort_trace(input string what, input bit flag_before, input int set_edge, input int clear_edge,
+                                   input logic [31:0] enables_before, input logic [31:0] enables_after,
+                                   input int enables_edge, input int last_edge);
+    logic [31:0] enables;
+    bit          flag;
+    logic        expected;
+    for (int index = 0; index < sequence_length; index++) begin
+      if (sequence_kind[index] == KIND_TRANSFER && !sequence_write[index] && sequence_address[index] == ADDRESS_IRQ) begin
+        flag = abort_flag_after(sequence_edge[index] - 1, flag_before, set_edge, clear_edge);
+        if (sequence_error[index] || sequence_rdata[index] !== {30'h0, flag, 1'b0}) begin
+          fail($sformatf("%s: IRQ read at hclk edge %0d (abort edge %0d) reads 0x%08h, expected 0x%08h", what,
+                         sequence_edge[index], set_edge, sequence_rdata[index], {30'h0, flag, 1'b0}));
+        end
+      end
+    end
+    for (int index = abort_first_edge; index <= last_edge; index++) begin
+      enables = (index >= enables_edge) ? enables_after : enables_before;
+      expected = enables[1] & enables[2] & abort_flag_after(index, flag_before, set_edge, clear_edge);
+      if (!irq_after.exists(index)) begin
+        fail_now($sformatf("bench: %s: irq not recorded after hclk edge %0d", what, index));
+      end
+      if (irq_after[index] !== expected) begin
+        fail($sformatf("%s: irq is %b after hclk edge %0d (abort edge %0d), expected %b", what, irq_after[index], index,
+                       set_edge, expected));
+        break;
+      end
+    end
+  endtask
+
+  // First hclk cycle after the rst_n release: ID and CONTROL reads and a
+  // CONTROL write, with irq following the new enables at the write's last cycle
+  task automatic access_after_rst_n(input logic [31:0] enables, input string what);
+    int first;
+    first = hclk_count;
+    irq_after.delete();
+    irq_record = 1'b1;
+    sequence_clear();
+    sequence_read(ADDRESS_ID);
+    sequence_read(ADDRESS_CONTROL);
+    sequence_write_word(ADDRESS_CONTROL, enables);
+    sequence_read(ADDRESS_CONTROL);
+    sequence_read(ADDRESS_IRQ);
+    ahb_sequence(1'b1);
+    irq_record = 1'b0;
+    if (sequence_edge[0] != first + 1) begin
+      fail_now($sformatf("bench: %s: first read after rst_n ended at hclk edge %0d, not %0d", what, sequence_edge[0], first + 1));
+    end
+    if (sequence_error[0] || sequence_rdata[0][31:8] !== {16'h534B, ID_REVISION} || sequence_rdata[0][7:0] != 8'(lanes)) begin
+      fail($sformatf("%s: ID reads 0x%08h in the first cycle after rst_n", what, sequence_rdata[0]));
+    end
+    if (sequence_error[1] || sequence_rdata[1] !== control_held) begin
+      fail($sformatf("%s: CONTROL reads 0x%08h in the second cycle after rst_n, expected 0x%08h", what, sequence_rdata[1],
+                     control_held));
+    end
+    if (sequence_error[2] || sequence_rdata[3] !== enables) begin
+      fail($sformatf("%s: CONTROL write of 0x%08h right after rst_n: response %b, reads 0x%08h after it", what, enables,
+                     sequence_error[2], sequence_rdata[3]));
+    end
+    if (sequence_rdata[4] !== {30'h0, abort_flag_held, 1'b0}) begin
+      fail($sformatf("%s: IRQ reads 0x%08h after rst_n", what, sequence_rdata[4]));
+    end
+    for (int index = first; index < sequence_edge[4]; index++) begin
+      logic [31:0] in_force;
+      in_force = (index >= sequence_edge[2]) ? enables : control_held;
+      if (irq_after[index] !== (in_force[1] & in_force[2] & abort_flag_held)) begin
+        fail($sformatf("%s: irq is %b after hclk edge %0d, with CONTROL 0x%08h in force", what, irq_after[index], index,
+                       in_force));
+        break;
+      end
+    end
+    control_held = enables;
+  endtask
+
+  task automatic test_abort();
+    int          completion;
+    int          rise_edge;
+    int          set_edge;
+    int          clear_edge;
+    int          write_index;
+    int          reset_edge;
+    logic [31:0] seen;
+    string       what;
+
+    // Writes to CONTROL while the abort lands, by the cycle of the write that
+    // meets the abort edge (1 wait state, 2 last or first ERROR, 3 second ERROR)
+    int          control_cycle [7];
+    logic [31:0] control_before [7];
+    logic [31:0] control_written [7];
+
+    random_idle = 1'b1;
+    hold_reset_values();
+    compute_reset_lengths();
+    abort_reset_cycles = ABORT_RESET_CYCLES;
+    while (abort_reset_cycles * HCLK_PERIOD_NS < rst_n_length_ns) begin
+      abort_reset_cycles++;
+    end
+    abort_flag_held = 1'b0;
+    control_held = 32'h0;
+
+    step("abort: reset values", 20000);
+    expect_register(ADDRESS_ID, 32'hFFFF_FF00, {16'h534B, ID_REVISION, 8'h00}, "ID revision");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after reset");
+
+    // A finished run, whose results the aborted runs must keep. It sets IRQ[0] alone.
+    load_case("frames_min");
+    run_case(SCHEDULE_EARLY, 0, 1'b0);
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after a finished run and its clear");
+
+    // rst_n in mid-run, with a frame pair in stage 1 and both enables set
+    what = "abort: rst_n in mid-run";
+    step(what, 4 * frame_pair_cycles + 20000);
+    load_case("no_rotation");
+    configure_frames(case_frames_value);
+    bookkeeping_reset(case_frames);
+    abort_run_start(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, what);
+    clk_step();
+    send_pair(clk_count + ARM_MARGIN, 0, BLOCK_BEATS, 10, 0, completion);
+    note_complete(completion);
+    send_pair(clk_count, 1, BLOCK_BEATS, 10, 0, completion);
+    note_complete(completion);
+    tap_wait_until(last_stage1 + STAGE1_HIT);
+
+    // The abort edge is found from the ports. A read returns the registers as
+    // they stand after the edge that takes its address phase, so with STATUS
+    // read in every cycle the first read with STATUS[4] set gives the edge at
+    // which the flag rose. Busy clears and IRQ[1] is set at the next edge.
+    // rst_n falls just after an hclk edge and reaches the flag through the
+    // synchronizer alone, so every later abort timed the same way meets the
+    // same edge; the IRQ reads of the next abort check that.
+    hclk_step();
+    sequence_clear();
+    for (int index = 0; index < ABORT_LEAD + 6; index++) begin
+      sequence_read(ADDRESS_STATUS);
+    end
+    abort_sequence(what);
+    rise_edge = -1;
+    for (int index = 0; index < sequence_length; index++) begin
+      seen = sequence_rdata[index];
+      if (seen[STATUS_MAIN_RESET] === 1'b1 && rise_edge < 0) begin
+        rise_edge = sequence_edge[index] - 1;
+      end
+      if (rise_edge < 0 && seen[4:0] !== 5'b00001) begin
+        fail($sformatf("%s: STATUS reads 0x%08h at hclk edge %0d, before the flag rose", what, seen, sequence_edge[index]));
+      end else if (rise_edge >= 0 && seen[4:0] !== 5'b10000) begin
+        fail($sformatf("%s: STATUS reads 0x%08h at hclk edge %0d, after the flag rose", what, seen, sequence_edge[index]));
+      end
+    end
+    if (rise_edge < abort_assert_edge || rise_edge > abort_assert_edge + 3) begin
+      fail_now($sformatf("%s: STATUS[4] rose after hclk edge %0d, rst_n fell before edge %0d", what, rise_edge,
+                         abort_assert_edge));
+    end
+    abort_delay = rise_edge + 1 - abort_assert_edge;
+    set_edge = rise_edge + 1;
+    check_abort_trace(what, 1'b0, set_edge, ABORT_NONE, control_held, control_held, 0, hclk_count - 1);
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_ABORT, {what, ", IRQ after the abort"});
+    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, {what, ", STATUS after the abort"});
+    abort_flag_held = 1'b1;
+    $display("abort: STATUS[4] rises %0d and IRQ[1] %0d hclk edges after the first edge with rst_n low", abort_delay - 1,
+             abort_delay);
+
+    // The interrupt follows the abort enable from the first cycle after rst_n
+    wait_rst_n_release();
+    access_after_rst_n(CONTROL_IRQ_ENABLE, what);
+    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
+    control_held = CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE;
+    expect_irq(1'b1, {what, ", abort enable set again"});
+    check_held({what, ", results after the abort"}, 1'b1);
+    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, {what, ", done after the abort"});
+
+    // Clearing IRQ[1] drops irq at the write's data phase
+    irq_after.delete();
+    irq_record = 1'b1;
+    sequence_clear();
+    sequence_write_word(ADDRESS_IRQ, IRQ_ABORT);
+    sequence_read(ADDRESS_IRQ);
+    ahb_sequence(1'b0);
+    irq_record = 1'b0;
+    abort_flag_held = 1'b0;
+    if (sequence_error[0] || sequence_rdata[1] !== 32'h0) begin
+      fail($sformatf("%s: IRQ reads 0x%08h after writing bit 1", what, sequence_rdata[1]));
+    end
+    if (irq_after[sequence_edge[0] - 1] !== 1'b1 || irq_after[sequence_edge[0]] !== 1'b0) begin
+      fail($sformatf("%s: irq is %b before and %b after the IRQ write", what, irq_after[sequence_edge[0] - 1],
+                     irq_after[sequence_edge[0]]));
+    end
+
+    // With CONTROL[2] at 0 the flag is set at the same edge but raises no irq.
+    // IRQ is read in every cycle.
+    what = "abort: abort enable at 0";
+    step(what, 20000);
+    abort_run_start(CONTROL_IRQ_ENABLE, what);
+    hclk_step();
+    sequence_clear();
+    for (int index = 0; index < ABORT_LEAD + abort_delay + 3; index++) begin
+      sequence_read(ADDRESS_IRQ);
+    end
+    abort_sequence(what);
+    set_edge = abort_assert_edge + abort_delay;
+    check_abort_trace(what, 1'b0, set_edge, ABORT_NONE, control_held, control_held, 0, hclk_count - 1);
+    abort_flag_held = 1'b1;
+    wait_rst_n_release();
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_ABORT, {what, ", IRQ after the abort"});
+    expect_irq(1'b0, {what, ", IRQ[1] pending"});
+    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE);
+    expect_irq(1'b0, {what, ", IRQ[1] pending with the abort enable alone"});
+    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
+    expect_irq(1'b1, {what, ", IRQ[1] pending with both enables"});
+    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
+    expect_irq(1'b0, {what, ", abort enable cleared"});
+    control_held = CONTROL_IRQ_ENABLE;
+
+    // An IRQ write with bit 1 set whose last cycle falls two and one cycles
+    // before the abort edge, on it, and one after. IRQ[1] is pending before
+    // the first, and every other slot of the sequence reads IRQ.
+    for (int offset = -2; offset <= 1; offset++) begin
+      what = (offset < 0) ? $sformatf("abort: IRQ write at abort edge %0d", offset)
+                          : $sformatf("abort: IRQ write at abort edge +%0d", offset);
+      step(what, 20000);
+      abort_run_start(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, what);
+      hclk_step();
+      set_edge = hclk_count + ABORT_LEAD + abort_delay;
+      clear_edge = set_edge + offset;
+      write_index = clear_edge - 1 - hclk_count;
+      sequence_clear();
+      for (int index = 0; index < write_index; index++) begin
+        sequence_read(ADDRESS_IRQ);
+      end
+      sequence_write_word(ADDRESS_IRQ, IRQ_ABORT);
+      repeat (3) sequence_read(ADDRESS_IRQ);
+      abort_sequence(what);
+      if (sequence_edge[write_index] != clear_edge) begin
+        fail_now($sformatf("bench: %s: IRQ write ended at hclk edge %0d, not %0d", what, sequence_edge[write_index], clear_edge));
+      end
+      check_abort_trace(what, abort_flag_held, set_edge, clear_edge, control_held, control_held, 0, hclk_count - 1);
+      abort_flag_held = abort_flag_after(hclk_count - 1, abort_flag_held, set_edge, clear_edge);
+      wait_rst_n_release();
+      expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, {30'h0, abort_flag_held, 1'b0}, {what, ", IRQ after rst_n"});
+      if (offset == 0) begin
+        clear_abort_flag(what);
+      end
+    end
+
+    // CONTROL written while the abort lands, with OKAY and with ERROR for a
+    // start while busy. irq must follow the enables in force in each cycle.
+    control_cycle = '{1, 1, 2, 2, 1, 2, 3};
+    control_before = '{32'h6, 32'h2, 32'h6, 32'h2, 32'h6, 32'h6, 32'h6};
+    control_written = '{32'h2, 32'h6, 32'h2, 32'h6, 32'h3, 32'h3, 32'h3};
+    for (int point = 0; point < 7; point++) begin
+      int address_edge;
+      bit refused;
+      refused = control_written[point][0];
+      what = $sformatf("abort: CONTROL write of 0x%0h over 0x%0h, abort in its cycle %0d", control_written[point],
+                       control_before[point], control_cycle[point]);
+      step(what, 20000);
+      if (abort_flag_held) begin
+        clear_abort_flag(what);
+      end
+      abort_run_start(control_before[point], what);
+      hclk_step();
+      set_edge = hclk_count + ABORT_LEAD + abort_delay;
+      address_edge = set_edge - control_cycle[point];
+      write_index = address_edge - hclk_count;
+      sequence_clear();
+      for (int index = 0; index < write_index; index++) begin
+        sequence_read(ADDRESS_IRQ);
+      end
+      sequence_write_word(ADDRESS_CONTROL, control_written[point]);
+      sequence_read(ADDRESS_CONTROL);
+      repeat (2) sequence_read(ADDRESS_IRQ);
+      abort_sequence(what);
+      if (sequence_edge[write_index] != address_edge + (refused ? 3 : 2)) begin
+        fail_now($sformatf("bench: %s: CONTROL write ended at hclk edge %0d, its address phase at %0d", what,
+                           sequence_edge[write_index], address_edge));
+      end
+      if (sequence_error[write_index] !== refused) begin
+        fail($sformatf("%s: response %s", what, refused ? "OKAY, not ERROR" : "ERROR, not OKAY"));
+      end
+      control_held = refused ? control_before[point] : control_written[point];
+      check_abort_trace(what, 1'b0, set_edge, ABORT_NONE, control_before[point], control_held, sequence_edge[write_index],
+                        hclk_count - 1);
+      if (sequence_rdata[write_index + 1] !== control_held) begin
+        fail($sformatf("%s: CONTROL reads 0x%08h after the write, expected 0x%08h", what, sequence_rdata[write_index + 1],
+                       control_held));
+      end
+      abort_flag_held = 1'b1;
+      wait_rst_n_release();
+    end
+
+    // hresetn first sampled low one edge before the abort edge, on it and one
+    // after. Reset wins, and both new fields read 0 in the first cycle after.
+    for (int offset = -1; offset <= 1; offset++) begin
+      int first;
+      what = (offset < 0) ? $sformatf("abort: hresetn from abort edge %0d", offset)
+                          : $sformatf("abort: hresetn from abort edge +%0d", offset);
+      step(what, 20000);
+      abort_run_start(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, what);
+      hclk_step();
+      set_edge = hclk_count + ABORT_LEAD + abort_delay;
+      reset_edge = set_edge + offset;
+      sequence_clear();
+      for (int index = 0; index < reset_edge - 1 - hclk_count; index++) begin
+        sequence_read(ADDRESS_IRQ);
+      end
+      abort_sequence(what);
+      while (hclk_count < reset_edge) begin
+        hclk_step();
+      end
+      if (hclk_count != reset_edge) begin
+        fail_now($sformatf("bench: %s: at hclk edge %0d for hresetn at %0d", what, hclk_count, reset_edge));
+      end
+      check_abort_trace(what, abort_flag_held, set_edge, ABORT_NONE, control_held, control_held, 0, reset_edge - 1);
+      hresetn = 1'b0;
+      repeat (hresetn_cycles) hclk_step();
+      hresetn = 1'b1;
+      first = hclk_count;
+      hold_reset_values();
+      abort_flag_held = 1'b0;
+
+      sequence_clear();
+      sequence_read(ADDRESS_ID);
+      sequence_read(ADDRESS_CONTROL);
+      sequence_read(ADDRESS_IRQ);
+      sequence_write_word(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
+      sequence_read(ADDRESS_CONTROL);
+      sequence_read(ADDRESS_IRQ);
+      ahb_sequence(1'b1);
+      irq_record = 1'b0;
+      for (int index = reset_edge; index < first; index++) begin
+        if (irq_after[index] !== 1'b0) begin
+          fail($sformatf("%s: irq is %b after hclk edge %0d, with hresetn low", what, irq_after[index], index));
+          break;
+        end
+      end
+      if (sequence_edge[0] != first + 1 || sequence_error[0] || sequence_rdata[0][31:8] !== {16'h534B, ID_REVISION}) begin
+        fail($sformatf("%s: ID reads 0x%08h at hclk edge %0d, hresetn released before edge %0d", what, sequence_rdata[0],
+                       sequence_edge[0], first));
+      end
+      if (sequence_rdata[1] !== 32'h0 || sequence_rdata[2] !== 32'h0) begin
+        fail($sformatf("%s: CONTROL reads 0x%08h and IRQ 0x%08h after hresetn", what, sequence_rdata[1], sequence_rdata[2]));
+      end
+      if (sequence_error[3] || sequence_rdata[4] !== (CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE) || sequence_rdata[5] !== 32'h0) begin
+        fail($sformatf("%s: CONTROL write after hresetn: response %b, CONTROL reads 0x%08h, IRQ 0x%08h", what,
+                       sequence_error[3], sequence_rdata[4], sequence_rdata[5]));
+      end
+      control_held = CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE;
+      expect_irq(1'b0, {what, ", after hresetn"});
+      wait_rst_n_release();
+      expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, {what, ", IRQ after rst_n"});
+    end
+
+    // rst_n with no run in progress sets nothing
+    what = "abort: rst_n with no run";
+    step(what, 20000);
+    wait_main_side(what);
+    expect_register(ADDRESS_STATUS, 32'h13, 32'h0, {what, ", STATUS before rst_n"});
+    hclk_step();
+    sequence_clear();
+    for (int index = 0; index < ABORT_LEAD + abort_delay + 3; index++) begin
+      sequence_read(ADDRESS_IRQ);
+    end
+    abort_sequence(what);
+    check_abort_trace(what, 1'b0, ABORT_NONE, ABORT_NONE, control_held, control_held, 0, hclk_count - 1);
+    expect_register(ADDRESS_STATUS, 32'h13, 32'h10, {what, ", STATUS during rst_n"});
+    wait_rst_n_release();
+    access_after_rst_n(CONTROL_IRQ_ENABLE, what);
+
+    // A whole run after the aborts, which sets IRQ[0] alone
+    wait_main_side("abort: closing run");
+    load_case("frames_min");
+    run_case(SCHEDULE_EARLY, 0, 1'b1);
+    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "abort: IRQ after the closing run and its clear");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -2467,6 +2988,7 @@
     frames_with_start = 1'b0;
     late_block_edge = 0;
     random_idle = 1'b0;
+    irq_record = 1'b0;
     traffic_on = 1'b0;
     traffic_busy = 1'b0;
     lanes = 0;
@@ -2528,6 +3050,7 @@
       "resets": test_reset(reset_kind);
       "regs": test_registers();
       "band": test_band();
+      "abort": test_abort();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
 
