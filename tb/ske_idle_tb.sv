// Idle interval for the power measurement: taps streaming, bus idle, no run started
`timescale 1ns/1ps

module ske_idle_tb;

  // clk period of the speed grade under measurement, 0.8889 ns unless +period_ns= gives another
  function automatic real clk_period_from_plusargs();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    return period_ns;
  endfunction

  real clk_period_ns = clk_period_from_plusargs();
  localparam real Hclk_period_ns = 2.0;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam real DRIVE_SKEW_NS = 0.05;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;

  localparam int BLOCK_BEATS = 64;
  localparam int PASSTHROUGH_CYCLES = 3;
  localparam int RESET_CYCLES = 20;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic [63:0] tx_tap_data;
  logic        tx_tap_valid;
  logic        tx_tap_frame;
  logic [63:0] rx_tap_data;
  logic        rx_tap_valid;
  logic        rx_tap_frame;
  logic [63:0] tx_mon_data;
  logic        tx_mon_valid;
  logic        tx_mon_frame;
  logic [63:0] rx_mon_data;
  logic        rx_mon_valid;
  logic        rx_mon_frame;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  gibbon_ske dut (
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
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd3),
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

  // Settings
  real   window_from_ns;
  int    window_cycles;
  string gap_data;
  int    seed;

  task automatic read_settings();
    if (!$value$plusargs("from_ns=%f", window_from_ns)) begin
      window_from_ns = 2000.0;
    end
    if (!$value$plusargs("cycles=%d", window_cycles)) begin
      window_cycles = 20000;
    end
    if (!$value$plusargs("gaps=%s", gap_data)) begin
      gap_data = "hold";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  endtask

  // Clocks
  // Edge times are kept in real numbers, because half of 888.9 ps does not
  // fall on the 1 ps precision
  initial begin
    real edge_ns;
    clk = 1'b0;
    edge_ns = 0.0;
    forever begin
      edge_ns += clk_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(Hclk_period_ns / 2.0) hclk = ~hclk;
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns %s", $realtime, message);
  endtask

  // Random numbers of the bench's own, so every simulator draws the same
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Tap sender
  // One block pair of random samples every frame-pair interval, both streams
  // valid in every beat and the frame marks on the first. Between pairs the
  // valid bits are low, and the data holds (or, with +gaps=random, carries
  // random words as a tap that never stops would).
  int  pair_cycles;
  int  pairs_sent;
  bit  streaming;

  task automatic drive_gap_beat();
    tx_tap_valid = 1'b0;
    rx_tap_valid = 1'b0;
    tx_tap_frame = 1'b0;
    rx_tap_frame = 1'b0;
    if (gap_data == "random") begin
      tx_tap_data = {random_word(), random_word()};
      rx_tap_data = {random_word(), random_word()};
    end
  endtask

  initial begin : tap_sender
    tx_tap_data = '0;
    rx_tap_data = '0;
    drive_gap_beat();
    wait (streaming);
    forever begin
      for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
        @(posedge clk);
        #(DRIVE_SKEW_NS);
        tx_tap_valid = 1'b1;
        rx_tap_valid = 1'b1;
        tx_tap_frame = (beat == 0);
        rx_tap_frame = (beat == 0);
        tx_tap_data = {random_word(), random_word()};
        rx_tap_data = {random_word(), random_word()};
      end
      pairs_sent++;
      for (int beat = BLOCK_BEATS; beat < pair_cycles; beat++) begin
        @(posedge clk);
        #(DRIVE_SKEW_NS);
        drive_gap_beat();
      end
    end
  end

  // Monitor outputs against the taps of three cycles before
  logic [131:0] tap_history [PASSTHROUGH_CYCLES];
  int           beats_compared;
  bit           compare_on;

  always @(posedge clk) begin
    if (compare_on) begin
      beats_compared++;
      if ({tx_mon_data, tx_mon_valid, tx_mon_frame, rx_mon_data, rx_mon_valid, rx_mon_frame}
          !== tap_history[PASSTHROUGH_CYCLES - 1]) begin
        fail($sformatf("monitor beat differs from the tap beat %0d cycles before", PASSTHROUGH_CYCLES));
      end
    end
    for (int stage = PASSTHROUGH_CYCLES - 1; stage > 0; stage--) begin
      tap_history[stage] <= tap_history[stage - 1];
    end
    tap_history[0] <= {tx_tap_data, tx_tap_valid, tx_tap_frame, rx_tap_data, rx_tap_valid, rx_tap_frame};
  end

  bit irq_watch;

  always @(negedge hclk) begin
    if (irq_watch && irq !== 1'b0) begin
      fail($sformatf("irq is %b while no run is active", irq));
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge hclk);
    #(DRIVE_SKEW_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE_SKEW_NS);
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 16) begin
      @(posedge hclk);
      #(DRIVE_SKEW_NS);
      waits++;
    end
    data = hrdata;
    if (waits == 16 || hresp !== 1'b0) begin
      fail($sformatf("read of 0x%03h did not end with OKAY", address));
    end
  endtask

  logic [31:0] data;
  int          lanes;
  real         window_start_ns;

  initial begin
    read_settings();
    errors = 0;
    pairs_sent = 0;
    streaming = 1'b0;
    compare_on = 1'b0;
    irq_watch = 1'b0;
    beats_compared = 0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;

    // Both resets, then the main side's flag
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    #(DRIVE_SKEW_NS);
    hresetn = 1'b1;
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_STATUS, data);
      if (data[4] === 1'b0) begin
        break;
      end
    end
    if (data[4] !== 1'b0) begin
      fail("STATUS still shows the main clock in reset");
    end
    read_register(ADDRESS_ID, data);
    if (data[31:8] !== 24'h534B03) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    lanes = int'(data[7:0]);
    if (lanes != 1 && lanes != 2 && lanes != 4) begin
      fail($sformatf("ID reports %0d lanes", lanes));
      lanes = 2;
    end
    pair_cycles = 4608 + 2048 / lanes;
    read_register(ADDRESS_STATUS, data);
    if (data[1:0] !== 2'b00) begin
      fail($sformatf("STATUS reads 0x%08h after reset, expected neither busy nor done", data));
    end

    // Streaming starts, and the window opens at a fixed time so that the
    // simulator can be told where to count
    @(posedge clk);
    streaming = 1'b1;
    irq_watch = 1'b1;
    repeat (PASSTHROUGH_CYCLES + 1) @(posedge clk);
    compare_on = 1'b1;
    if ($realtime + 100 * clk_period_ns > window_from_ns) begin
      fail($sformatf("set-up ran until %0.3f ns, too close to the window at %0.3f ns", $realtime, window_from_ns));
    end
    if (window_from_ns > $realtime) begin
      #(window_from_ns - $realtime);
    end
    window_start_ns = $realtime;
    repeat (window_cycles) @(posedge clk);

    $display("IDLE window %0.3f ns to %0.3f ns, %0d clk cycles, %0d block pairs sent, %0d monitor beats compared",
             window_start_ns, $realtime, window_cycles, pairs_sent, beats_compared);
    if (errors == 0 && beats_compared > window_cycles) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("idle bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(1.0);
    #(window_from_ns + (window_cycles + 1000) * clk_period_ns);
    $error("watchdog: the window did not close in time");
    $finish;
  end

endmodule
