// Unit testbench of the capture: pairing, drops, slot order and raw bank mapping
`timescale 1ns / 1ps

module capture_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [63:0] tx_data = '0;
  logic        tx_valid = 1'b0;
  logic        tx_frame = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_frame = 1'b0;
  logic        arm = 1'b0;
  logic        stage1_start = 1'b0;
  logic        stage1_done = 1'b0;
  logic        pair_ready;
  logic        old_slot;
  logic        drop;
  logic [3:0]       wr_valid;
  logic [3:0][7:0]  wr_addr;
  logic [3:0][31:0] wr_data;

  ske_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_frame     (tx_frame),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame),
    .arm          (arm),
    .last_pair    (1'b0),
    .stage1_start (stage1_start),
    .stage1_done  (stage1_done),
    .pair_ready   (pair_ready),
    .old_slot     (old_slot),
    .drop         (drop),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Raw banks 4 to 7 as the bank array would hold them
  logic [31:0] bank [4][256];
  logic        arm_previous = 1'b0;
  int          drops = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    arm_previous <= arm;
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (wr_valid[b]) begin
          bank[b][wr_addr[b]] = wr_data[b];
          if (wr_addr[b] > 8'd127) begin
            fail($sformatf("bank %0d written at unused address %0d", b + 4, wr_addr[b]));
          end
          if (!arm_previous) begin
            fail($sformatf("bank %0d written while disarmed", b + 4));
          end
        end
      end
      if (wr_valid[1:0] != 2'b00 && wr_valid[1:0] != 2'b11) begin
        fail("transmit banks not written together");
      end
      if (wr_valid[3:2] != 2'b00 && wr_valid[3:2] != 2'b11) begin
        fail("receive banks not written together");
      end
      if (drop) begin
        drops++;
      end
    end
  end

  // Block contents, distinct for every block, stream and beat
  function automatic logic [63:0] beat_data(input int block, input int stream, input int beat);
    logic [31:0] low;
    low = {8'(block), 8'(stream), 8'(beat), 8'hA5};
    return {low ^ 32'h3C5A_9671, low};
  endfunction

  function automatic logic [31:0] block_word(input int block, input int stream, input int word);
    logic [63:0] data;
    data = beat_data(block, stream, word / 2);
    return (word % 2 == 1) ? data[63:32] : data[31:0];
  endfunction

  // Stage 1 stand-in: checks the frame in the slots against the expected block pair
  int  expected_previous [$];
  int  expected_new [$];
  bit  stage1_enable = 1'b1;
  bit  stage1_busy = 1'b0;
  int  stage1_length = 300;
  int  frames_seen = 0;
  int  last_beat_edge = -1;

  task automatic check_frame();
    int previous_block;
    int new_block;
    int slot;
    int word;
    int index;
    if (expected_previous.size() == 0) begin
      fail("frame pair ready but none expected");
      return;
    end
    previous_block = expected_previous.pop_front();
    new_block = expected_new.pop_front();
    for (int stream = 0; stream < 2; stream++) begin
      for (int s = 0; s < 2; s++) begin
        slot = (s == 0) ? int'(old_slot) : int'(!old_slot);
        for (word = 0; word < 128; word++) begin
          index = 2 * stream + ((word % 2) ^ slot);
          if (bank[index][64 * slot + word / 2] !== block_word(s == 0 ? previous_block : new_block, stream, word)) begin
            fail($sformatf("frame (%0d, %0d) stream %0d: word %0d of slot %0d in bank %0d is %h",
                           previous_block, new_block, stream, word, slot, index + 4,
                           bank[index][64 * slot + word / 2]));
            return;
          end
        end
      end
    end
    frames_seen++;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && pair_ready && stage1_enable && !stage1_busy) begin
        stage1_busy = 1'b1;
        repeat (3) @(negedge clk);
        check_frame();
        stage1_start = 1'b1;
        @(negedge clk);
        stage1_start = 1'b0;
        repeat (stage1_length - 2) @(negedge clk);
        stage1_done = 1'b1;
        @(negedge clk);
        stage1_done = 1'b0;
        stage1_busy = 1'b0;
      end
    end
  end

  // pair_ready must rise at the clock edge after the one that takes the last beat of a pair,
  // which the sequencer's frame-pair timing relies on
  logic pair_ready_previous = 1'b0;

  always @(posedge clk) begin
    pair_ready_previous <= pair_ready;
    if (pair_ready && !pair_ready_previous) begin
      if (cycle + 1 - last_beat_edge != 1) begin
        fail($sformatf("pair ready %0d cycles after the last beat", cycle + 1 - last_beat_edge));
      end
    end
  end

  // Unit outputs, one line per cycle, for the gate transparency check
  int trace_file = 0;
  int gated_edges = 0;

  always @(posedge clk) begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "%0d %b %b %b %b %b %h %h", cycle, rst_n, pair_ready, old_slot, drop,
                wr_valid, wr_addr, wr_data);
    end
  end

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // Beat drivers
  task automatic idle_cycles(input int count);
    repeat (count) begin
      tx_valid = 1'b0;
      rx_valid = 1'b0;
      tx_frame = 1'($urandom_range(1));
      rx_frame = 1'($urandom_range(1));
      @(negedge clk);
    end
    tx_frame = 1'b0;
    rx_frame = 1'b0;
  endtask

  // Sends beats first..last of a block pair with independent valid gaps per stream;
  // invalid beats carry random frame marks, which must be ignored
  task automatic send_beats(input int block, input int first, input int tx_last, input int rx_last,
                            input int gap_percent);
    int tx_beat;
    int rx_beat;
    tx_beat = first;
    rx_beat = first;
    while (tx_beat <= tx_last || rx_beat <= rx_last) begin
      if (tx_beat <= tx_last && $urandom_range(99) >= gap_percent) begin
        tx_valid = 1'b1;
        tx_frame = 1'b0;
        tx_data = beat_data(block, 0, tx_beat);
        tx_beat++;
      end else begin
        tx_valid = 1'b0;
        tx_frame = 1'($urandom_range(1));
        tx_data = 64'($urandom());
      end
      if (rx_beat <= rx_last && $urandom_range(99) >= gap_percent) begin
        rx_valid = 1'b1;
        rx_frame = 1'b0;
        rx_data = beat_data(block, 1, rx_beat);
        rx_beat++;
      end else begin
        rx_valid = 1'b0;
        rx_frame = 1'($urandom_range(1));
        rx_data = 64'($urandom());
      end
      @(negedge clk);
      last_beat_edge = cycle;
    end
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    tx_frame = 1'b0;
    rx_frame = 1'b0;
  endtask

  task automatic send_marks(input int block);
    tx_valid = 1'b1;
    rx_valid = 1'b1;
    tx_frame = 1'b1;
    rx_frame = 1'b1;
    tx_data = beat_data(block, 0, 0);
    rx_data = beat_data(block, 1, 0);
    @(negedge clk);
    tx_frame = 1'b0;
    rx_frame = 1'b0;
  endtask

  task automatic send_pair(input int block, input int gap_percent = 20);
    send_marks(block);
    send_beats(block, 1, 63, 63, gap_percent);
  endtask

  task automatic send_lone_mark(input bit on_transmit);
    tx_valid = 1'b1;
    rx_valid = 1'b1;
    tx_frame = on_transmit;
    rx_frame = !on_transmit;
    tx_data = 64'($urandom());
    rx_data = 64'($urandom());
    @(negedge clk);
    tx_valid = 1'b0;
    rx_valid = 1'b0;
    tx_frame = 1'b0;
    rx_frame = 1'b0;
  endtask

  task automatic wait_stage1_idle();
    repeat (4) @(negedge clk);
    while (pair_ready || stage1_busy) begin
      @(negedge clk);
    end
    idle_cycles(5);
  endtask

  task automatic expect_frame(input int previous_block, input int new_block);
    expected_previous.push_back(previous_block);
    expected_new.push_back(new_block);
  endtask

  task automatic begin_run(input string name);
    $display("case %s", name);
    arm = 1'b0;
    idle_cycles(3);
    arm = 1'b1;
    drops = 0;
    frames_seen = 0;
    idle_cycles(2);
  endtask

  task automatic end_run(input int frames, input int expected_drops);
    wait_stage1_idle();
    if (expected_previous.size() != 0) begin
      fail($sformatf("%0d expected frame pairs never came", expected_previous.size()));
      expected_previous.delete();
      expected_new.delete();
    end
    if (frames_seen != frames) begin
      fail($sformatf("%0d frame pairs, expected %0d", frames_seen, frames));
    end
    if (drops != expected_drops) begin
      fail($sformatf("%0d drops, expected %0d", drops, expected_drops));
    end
  endtask

  // Reset in mid-pair: the pair in progress and the one that waits are lost, and the
  // next run starts from an empty chain
  task automatic reset_pulse(input int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    expected_previous.delete();
    expected_new.delete();
  endtask

  string trace_path;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) begin
        $fatal(1, "FAIL capture_tb: cannot write %s", trace_path);
      end
    end
    if ($test$plusargs("open_gate")) begin
      force dut.u_clock_gate.enable = 1'b1;
    end

    idle_cycles(5);
    rst_n = 1'b1;
    idle_cycles(5);

    // Contiguous pairs with gaps, extra beats after a complete block and both slot orders
    begin_run("contiguous");
    expect_frame(1, 2);
    expect_frame(2, 3);
    expect_frame(3, 4);
    expect_frame(4, 5);
    send_pair(1, 0);
    idle_cycles(10);
    send_pair(2, 30);
    wait_stage1_idle();
    send_marks(3);
    send_beats(3, 1, 63, 50, 10);
    tx_valid = 1'b1;
    tx_data = 64'($urandom());
    @(negedge clk);
    tx_valid = 1'b0;
    send_beats(3, 51, -1, 63, 10);
    wait_stage1_idle();
    send_pair(4, 50);
    wait_stage1_idle();
    send_pair(5, 5);
    end_run(4, 0);

    // Lone mark while a pair is in progress
    begin_run("lone mark in a pair");
    expect_frame(10, 11);
    expect_frame(13, 14);
    expect_frame(14, 15);
    send_pair(10);
    send_pair(11);
    wait_stage1_idle();
    send_marks(12);
    send_beats(12, 1, 20, 25, 20);
    send_lone_mark(1'b1);
    idle_cycles(3);
    send_pair(13);
    send_pair(14);
    wait_stage1_idle();
    send_pair(15);
    end_run(3, 1);

    // Lone mark between pairs
    begin_run("lone mark between pairs");
    expect_frame(50, 51);
    expect_frame(52, 53);
    send_pair(50);
    send_pair(51);
    wait_stage1_idle();
    send_lone_mark(1'b0);
    send_pair(52);
    send_pair(53);
    end_run(2, 1);

    // New pair before the pair in progress is complete
    begin_run("early pair");
    expect_frame(20, 21);
    expect_frame(24, 25);
    send_pair(20);
    send_pair(21);
    wait_stage1_idle();
    send_marks(22);
    send_beats(22, 1, 62, 10, 10);
    send_pair(23);
    send_pair(24);
    send_pair(25);
    end_run(2, 1);

    // Pair starting while stage 1 reads the slots
    begin_run("pair during stage 1");
    expect_frame(30, 31);
    expect_frame(33, 34);
    send_pair(30);
    send_pair(31);
    while (!stage1_start) begin
      @(negedge clk);
    end
    idle_cycles(20);
    send_pair(32);
    wait_stage1_idle();
    send_pair(33);
    send_pair(34);
    end_run(2, 1);

    // Pair arriving while a complete pair waits for stage 1
    begin_run("no free slot");
    stage1_enable = 1'b0;
    expect_frame(40, 41);
    expect_frame(43, 44);
    send_pair(40);
    send_pair(41);
    idle_cycles(10);
    send_pair(42);
    idle_cycles(10);
    if (!pair_ready) begin
      fail("complete pair lost after a drop");
    end
    stage1_enable = 1'b1;
    wait_stage1_idle();
    send_pair(43);
    send_pair(44);
    end_run(2, 1);

    // Disarmed: nothing written, ready or counted
    $display("case disarmed");
    arm = 1'b0;
    drops = 0;
    frames_seen = 0;
    idle_cycles(3);
    send_pair(60);
    send_lone_mark(1'b1);
    send_pair(61);
    send_pair(62);
    end_run(0, 0);

    // Disarm with a frame pair in stage 1 and arm again: slots stay consistent
    begin_run("rearm");
    expect_frame(70, 71);
    expect_frame(72, 73);
    send_pair(70);
    send_pair(71);
    while (!stage1_start) begin
      @(negedge clk);
    end
    arm = 1'b0;
    wait_stage1_idle();
    arm = 1'b1;
    idle_cycles(2);
    send_pair(72);
    send_pair(73);
    end_run(2, 0);

    // Back-to-back runs: disarm in the cycle after a complete pair and arm again at once
    begin_run("back-to-back runs");
    expect_frame(80, 81);
    send_pair(80, 0);
    send_pair(81, 0);
    arm = 1'b0;
    wait_stage1_idle();
    arm = 1'b1;
    expect_frame(82, 83);
    expect_frame(83, 84);
    idle_cycles(1);
    send_pair(82, 0);
    send_pair(83, 0);
    wait_stage1_idle();
    send_pair(84, 0);
    end_run(3, 0);

    // Reset while a block pair is captured, then a whole run
    begin_run("reset in a pair");
    send_pair(90);
    send_marks(91);
    send_beats(91, 1, 30, 40, 10);
    reset_pulse(2);
    arm = 1'b0;
    idle_cycles(3);
    begin_run("run after the reset");
    expect_frame(92, 93);
    expect_frame(93, 94);
    send_pair(92);
    send_pair(93);
    wait_stage1_idle();
    send_pair(94);
    end_run(2, 0);

    // Reset while a complete pair waits and while stage 1 reads it
    begin_run("reset with a waiting pair");
    stage1_enable = 1'b0;
    send_pair(100);
    send_pair(101);
    idle_cycles(5);
    if (!pair_ready) begin
      fail("no frame pair ready before the reset");
    end
    reset_pulse(1);
    stage1_enable = 1'b1;
    idle_cycles(3);
    if (pair_ready) begin
      fail("frame pair ready after the reset");
    end
    begin_run("run after a waiting pair");
    expect_frame(102, 103);
    send_pair(102);
    send_pair(103);
    end_run(1, 0);

    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    $display("unit gate open for %0d of %0d edges", gated_edges, cycle);
    if (errors == 0) begin
      $display("PASS capture_tb");
    end else begin
      $display("FAIL capture_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL capture_tb: watchdog");
    $fatal(1);
  end

endmodule
