// Smoke run of the top level: one case at the nominal block interval
`timescale 1ns / 1ps

module top_smoke_tb;

  import ske_pkg::*;

  parameter int LANES = 2;
  localparam int P = frame_pair_cycles(LANES);
  localparam int MAX_BLOCKS = 257;
  localparam int MAX_BEATS = MAX_BLOCKS * 64;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] tx_tap_data = '0;
  logic        tx_tap_valid = 1'b0;
  logic        tx_tap_frame = 1'b0;
  logic [63:0] rx_tap_data = '0;
  logic        rx_tap_valid = 1'b0;
  logic        rx_tap_frame = 1'b0;
  logic [63:0] tx_mon_data;
  logic        tx_mon_valid;
  logic        tx_mon_frame;
  logic [63:0] rx_mon_data;
  logic        rx_mon_valid;
  logic        rx_mon_frame;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  always #0.44445 clk = ~clk;

  initial begin
    #0.31;
    forever #1.0 hclk = ~hclk;
  end

  gibbon_ske #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_tap_data  (tx_tap_data),
    .tx_tap_valid (tx_tap_valid),
    .tx_tap_frame (tx_tap_frame),
    .rx_tap_data  (rx_tap_data),
    .rx_tap_valid (rx_tap_valid),
    .rx_tap_frame (rx_tap_frame),
    .tx_mon_data  (tx_mon_data),
    .tx_mon_valid (tx_mon_valid),
    .tx_mon_frame (tx_mon_frame),
    .rx_mon_data  (rx_mon_data),
    .rx_mon_valid (rx_mon_valid),
    .rx_mon_frame (rx_mon_frame),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'b010),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Gate transparency
  // With +open_gate the register clock gates of the sequencer and the AHB-Lite slave are held
  // open, and with +trace=FILE the outputs of both units are written in every cycle of their
  // clock. The two traces of a case must be identical.
  initial begin
    if ($test$plusargs("open_gate")) begin
      force dut.u_regs.u_config_gate.enable = 1'b1;
      force dut.u_regs.u_status_gate.enable = 1'b1;
      force dut.u_regs.u_result_gate.enable = 1'b1;
      force dut.u_sequencer.u_run_gate.enable = 1'b1;
      force dut.u_sequencer.u_launch_gate.enable = 1'b1;
      force dut.u_sequencer.u_dropped_gate.enable = 1'b1;
      force dut.u_sequencer.u_result_gate.enable = 1'b1;
    end
  end

  int     trace_file = 0;
  string  trace_name;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("FAIL top_smoke_tb: cannot write %s", trace_name);
        $fatal(1);
      end
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // Edges that pass each register gate, against the edges of its clock
  longint gate_edges [7];

  always @(posedge dut.u_regs.u_config_gate.gated_clk) gate_edges[0]++;
  always @(posedge dut.u_regs.u_status_gate.gated_clk) gate_edges[1]++;
  always @(posedge dut.u_regs.u_result_gate.gated_clk) gate_edges[2]++;
  always @(posedge dut.u_sequencer.u_run_gate.gated_clk) gate_edges[3]++;
  always @(posedge dut.u_sequencer.u_launch_gate.gated_clk) gate_edges[4]++;
  always @(posedge dut.u_sequencer.u_dropped_gate.gated_clk) gate_edges[5]++;
  always @(posedge dut.u_sequencer.u_result_gate.gated_clk) gate_edges[6]++;

  task automatic report_gates();
    $display("register gate u_regs.u_config_gate open for %0d of %0d edges", gate_edges[0], hclk_cycle);
    $display("register gate u_regs.u_status_gate open for %0d of %0d edges", gate_edges[1], hclk_cycle);
    $display("register gate u_regs.u_result_gate open for %0d of %0d edges", gate_edges[2], hclk_cycle);
    $display("register gate u_sequencer.u_run_gate open for %0d of %0d edges", gate_edges[3], clk_cycle);
    $display("register gate u_sequencer.u_launch_gate open for %0d of %0d edges", gate_edges[4], clk_cycle);
    $display("register gate u_sequencer.u_dropped_gate open for %0d of %0d edges", gate_edges[5], clk_cycle);
    $display("register gate u_sequencer.u_result_gate open for %0d of %0d edges", gate_edges[6], clk_cycle);
  endtask

  always @(negedge hclk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "hclk %0d %h %b %b %b %b %h %h %b\n", hclk_cycle, hrdata, hreadyout,
              hresp, irq, dut.u_regs.start_req, dut.u_regs.start_frames, dut.u_regs.start_tag,
              dut.u_regs.result_ack);
    end
  end

  always @(negedge clk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "clk %0d %b %b %h %h %h %h %h %b %b %h %h %b %b %b %b %b %b %b %b\n",
              clk_cycle, dut.u_sequencer.start_ack, dut.u_sequencer.result_req,
              dut.u_sequencer.result_tag, dut.u_sequencer.result_lane_delay,
              dut.u_sequencer.result_path_delay, dut.u_sequencer.result_path_valid,
              dut.u_sequencer.result_residual, dut.u_sequencer.result_no_fit,
              dut.u_sequencer.result_no_sep, dut.u_sequencer.result_dropped,
              dut.u_sequencer.result_run_cycles, dut.u_sequencer.capture_arm,
              dut.u_sequencer.fft_start, dut.u_sequencer.mirror_start,
              dut.u_sequencer.mirror_first, dut.u_sequencer.solver_active,
              dut.u_sequencer.solver_start, dut.u_sequencer.fit_active,
              dut.u_sequencer.fit_start);
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // AHB-Lite master, inputs on the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout && !hresp) begin
      @(posedge hclk);
    end
    if (!hreadyout || hresp) begin
      fail($sformatf("transfer at %h not OKAY", address));
    end
    read_data = hrdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    transfer(1'b0, address, 32'd0, data);
    if (data !== value) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  // irq = CONTROL[1] & (IRQ[0] | IRQ[1] & CONTROL[2]), from a read of both registers
  task automatic check_irq(input string what);
    logic [31:0] control;
    logic [31:0] pending;
    transfer(1'b0, 12'h004, 32'd0, control);
    transfer(1'b0, 12'h010, 32'd0, pending);
    @(negedge hclk);
    if (irq !== (control[1] & (pending[0] | pending[1] & control[2]))) begin
      fail($sformatf("%s: irq %b with CONTROL %h and IRQ %h", what, irq, control, pending));
    end
  endtask

  // rst_n for 10 clk cycles, then until STATUS[4] reads 0
  task automatic main_reset();
    logic [31:0] data;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    for (int attempt = 0; attempt < 20; attempt++) begin
      transfer(1'b0, 12'h00C, 32'd0, data);
      if (!data[4]) begin
        return;
      end
    end
    fail("STATUS[4] stays 1 after rst_n");
  endtask

  // Edges at which the abort sets IRQ[1] and an IRQ write with bit 1 clears it
  longint abort_edge = -1;
  longint abort_clear_edge = -1;

  always @(posedge hclk) begin
    if (dut.u_regs.abort_set) begin
      abort_edge = hclk_cycle;
    end
    if (dut.u_regs.irq_write && hwdata[1]) begin
      abort_clear_edge = hclk_cycle;
    end
  end

  // Case files
  logic [63:0] tx_beats [MAX_BEATS];
  logic [63:0] rx_beats [MAX_BEATS];
  logic [31:0] config_words [1];
  logic [31:0] expected [11];
  bit          listed [MAX_BLOCKS];

  initial begin
    string name;
    string folder;
    int frames;
    int drop_file;
    int block;
    int listed_count;
    int drops;
    int formed;
    int last_block;
    bit previous_held;
    int set_wins;
    logic [31:0] data;
    logic [31:0] flags;
    logic [11:0] result_address [10];

    if (!$value$plusargs("case=%s", name)) begin
      name = "frames_min";
    end
    folder = {"tests/cases/", name, "/"};
    // Entries that a short file leaves alone keep an impossible value
    config_words[0] = 32'hFFFF_FFFF;
    expected[10] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_BEATS; i++) begin
      tx_beats[i] = 64'hFFFF_FFFF_FFFF_FFFF;
      rx_beats[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "tx.hex"}, tx_beats);
    $readmemh({folder, "rx.hex"}, rx_beats);
    frames = int'(config_words[0]);
    if (frames < 3 || frames > 256 || expected[10] == 32'hFFFF_FFFF) begin
      $display("FAIL top_smoke_tb: case %s not readable", name);
      $fatal(1);
    end

    // Block pairs to drop
    listed_count = 0;
    drop_file = $fopen({folder, "drops.hex"}, "r");
    if (drop_file != 0) begin
      while ($fscanf(drop_file, "%h", block) == 1) begin
        if (block < 0 || block >= MAX_BLOCKS) begin
          $display("FAIL top_smoke_tb: case %s drops block pair %0d", name, block);
          $fatal(1);
        end
        listed[block] = 1'b1;
        listed_count++;
      end
      $fclose(drop_file);
    end
    if (name == "drops" && listed_count == 0) begin
      $display("FAIL top_smoke_tb: case drops lists no dropped block pair");
      $fatal(1);
    end

    // After a dropped pair the next one only becomes the previous block of a frame pair
    drops = 0;
    formed = 0;
    previous_held = 1'b0;
    for (last_block = 0; last_block < MAX_BLOCKS; last_block++) begin
      if (listed[last_block]) begin
        drops++;
        previous_held = 1'b0;
      end else begin
        formed += int'(previous_held);
        previous_held = 1'b1;
      end
      if (formed == frames) begin
        break;
      end
    end
    if (last_block == MAX_BLOCKS || tx_beats[(last_block + 1) * 64 - 1] == 64'hFFFF_FFFF_FFFF_FFFF
        || rx_beats[(last_block + 1) * 64 - 1] == 64'hFFFF_FFFF_FFFF_FFFF) begin
      $display("FAIL top_smoke_tb: case %s has fewer than %0d block pairs", name, last_block + 1);
      $fatal(1);
    end
    $display("case %s, F = %0d, %0d block pairs, %0d dropped", name, frames, last_block + 1, drops);

    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge hclk);

    transfer(1'b0, 12'h000, 32'd0, data);
    if (data != {16'h534B, 8'h03, 8'(LANES)}) begin
      fail($sformatf("ID %h", data));
    end
    transfer(1'b1, 12'h008, 32'(frames), data);
    transfer(1'b1, 12'h004, 32'h3, data);

    // Block pairs back to back within a block and P cycles apart.
    // A listed pair gets a lone transmit mark in beat 32, which abandons it
    // and counts one drop. Its start at this spacing falls outside stage 1
    // and finds a free slot, so nothing else drops it.
    repeat (200) @(negedge clk);
    for (int pair = 0; pair <= last_block; pair++) begin
      for (int beat = 0; beat < 64; beat++) begin
        tx_tap_valid = 1'b1;
        rx_tap_valid = 1'b1;
        tx_tap_frame = beat == 0 || (listed[pair] && beat == 32);
        rx_tap_frame = beat == 0;
        tx_tap_data = tx_beats[pair * 64 + beat];
        rx_tap_data = rx_beats[pair * 64 + beat];
        @(negedge clk);
      end
      tx_tap_valid = 1'b0;
      rx_tap_valid = 1'b0;
      tx_tap_frame = 1'b0;
      rx_tap_frame = 1'b0;
      if (pair < last_block) begin
        repeat (P - 64) @(negedge clk);
      end
    end

    wait (irq);
    result_address = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
                       12'h040, 12'h044, 12'h048, 12'h04C};
    for (int i = 0; i < 10; i++) begin
      transfer(1'b0, result_address[i], 32'd0, data);
      if (data !== expected[i]) begin
        fail($sformatf("register %h is %h, expected %h", result_address[i], data, expected[i]));
      end
    end
    transfer(1'b0, 12'h00C, 32'd0, data);
    flags = {28'd0, data[3:2], 2'b00};
    if (data[1:0] != 2'b10 || data[31:16] != 16'(drops) || flags != expected[10]) begin
      fail($sformatf("STATUS %h, expected flags %h and %0d dropped", data, expected[10], drops));
    end

    // The first frame pair ends with block 1 and the last with last_block.
    // After a drop the next frame pair starts at its completion, which comes
    // a whole number of block intervals later.
    transfer(1'b0, 12'h038, 32'd0, data);
    $display("RUN_CYCLES %0d, %0d per block interval", data, data / 32'(last_block - 1));
    if (data != 32'((last_block - 1) * P)) begin
      fail($sformatf("RUN_CYCLES %0d, expected %0d", data, (last_block - 1) * P));
    end

    // Abort interrupt: rst_n during a second run sets IRQ[1] beside the pending IRQ[0], each bit
    // clears only by its own bit and the results of the first run stay
    expect_read(12'h004, 32'h2, "CONTROL after the run");
    expect_read(12'h010, 32'h1, "IRQ after the run");
    transfer(1'b1, 12'h004, 32'h7, data);
    repeat (200) @(negedge clk);
    main_reset();
    expect_read(12'h010, 32'h3, "IRQ after the abort");
    expect_read(12'h00C, {16'(drops), 16'h0000}, "STATUS after the abort");
    check_irq("both pending");
    transfer(1'b1, 12'h010, 32'h1, data);
    expect_read(12'h010, 32'h2, "IRQ[1] after clearing IRQ[0]");
    transfer(1'b1, 12'h010, 32'h0, data);
    expect_read(12'h010, 32'h2, "IRQ[1] after a write of 0");
    for (int control = 0; control < 8; control += 2) begin
      transfer(1'b1, 12'h004, 32'(control), data);
      check_irq($sformatf("IRQ[1] with CONTROL %0d", control));
    end
    transfer(1'b1, 12'h010, 32'h2, data);
    expect_read(12'h010, 32'h0, "IRQ cleared");
    check_irq("IRQ cleared");

    // An IRQ[1] clear around the abort edge: the set wins in the same cycle
    set_wins = 0;
    for (int offset = 0; offset < 5; offset++) begin
      transfer(1'b1, 12'h004, 32'h7, data);
      repeat (50) @(posedge hclk);
      fork
        main_reset();
        begin
          repeat (offset) @(negedge hclk);
          transfer(1'b1, 12'h010, 32'h2, data);
        end
      join
      expect_read(12'h010, (abort_edge >= abort_clear_edge) ? 32'h2 : 32'h0,
                  $sformatf("IRQ with the abort at edge %0d and the clear at %0d", abort_edge, abort_clear_edge));
      if (abort_edge == abort_clear_edge) begin
        set_wins++;
      end
      transfer(1'b1, 12'h010, 32'h2, data);
      expect_read(12'h010, 32'h0, "IRQ after the second clear");
    end
    if (set_wins == 0) begin
      fail("no IRQ clear met the abort edge");
    end
    main_reset();
    expect_read(12'h010, 32'h0, "IRQ after rst_n with no run");
    for (int i = 0; i < 10; i++) begin
      expect_read(result_address[i], expected[i], "results after the aborts");
    end

    report_gates();
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    if (errors == 0) begin
      $display("PASS top_smoke_tb");
    end else begin
      $display("FAIL top_smoke_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog: the largest case takes about 1.5 million clk cycles
  initial begin
    #2000000;
    $display("FAIL top_smoke_tb: watchdog");
    $fatal(1);
  end

endmodule
