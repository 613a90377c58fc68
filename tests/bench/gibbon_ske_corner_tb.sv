// Corner cases of gibbon_ske beside the main testbench, at the ports only
module gibbon_ske_corner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ = 12'h010;
  localparam logic [11:0] ADDRESS_RUN_CYCLES = 12'h038;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
  localparam logic [31:0] CONTROL_ABORT_ENABLE = 32'h4;

  localparam int STATUS_MAIN_RESET = 4;
  localparam int EXPECT_WORDS = 11;
  localparam int RESULT_COUNT = 10;

  // Clocks
  localparam real DEFAULT_CLK_PERIOD_NS = 0.8889;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_OFFSET_NS = 0.37;

  // Inputs change this long after the edge of their clock, so that no
  // simulator races the design's registers at the edge
  localparam real DRIVE_SKEW_NS = 0.05;

  localparam int BLOCK_BEATS = 64;
  localparam int MAX_BEATS = 1024;
  localparam int BUS_MAX = 16;
  localparam int IRQ_LOG = 1024;
  localparam int MAX_ERRORS = 8;

  // From the last block pair to the results: a frame pair, the solve and the
  // fit take about 25,000 clk cycles
  localparam int RESULT_BOUND = 40000;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n;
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
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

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
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int monitor_mismatches;
  int bus_violations;

  gibbon_ske_monitor_checker monitor_checker (
    .clk          (clk),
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
    .mismatches   (monitor_mismatches)
  );

  gibbon_ske_ahb_checker bus_checker (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .violations (bus_violations)
  );

  // The clocks wait for the settings, also when variables start random
  string test_name;
  real   clk_period_ns = DEFAULT_CLK_PERIOD_NS;
  bit    clocks_running = 1'b0;
  int    lanes;
  int    frame_pair_cycles;

  // Edge counters. Read at an edge they give the index of that edge, and
  // read at the drive point after it the index of the next edge.
  int clk_count;
  int hclk_count;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  always @(posedge hclk) begin
    hclk_count <= hclk_count + 1;
  end

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_SKEW_NS);
  endtask

  // irq as it stands after each hclk edge
  bit irq_after [IRQ_LOG];

  always @(posedge hclk) begin
    irq_after[(hclk_count - 1) % IRQ_LOG] = irq;
  end

  // Verdict and watchdog
  int    error_count;
  int    watchdog_deadline;
  string step_name;
  bit    finish_requested;

  initial begin : verdict
    int total;
    finish_requested = 1'b0;
    wait (finish_requested);
    total = error_count + monitor_mismatches + bus_violations;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s (bench %0d, monitor %0d, AHB-Lite %0d)", total, test_name,
               error_count, monitor_mismatches, bus_violations);
    end
    $finish;
  end

  task automatic stop_here();
    finish_requested = 1'b1;
    forever begin
      #(100.0);
    end
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0t ns [%s] %s", $time, step_name, message);
    if (error_count >= MAX_ERRORS) begin
      stop_here();
    end
  endtask

  task automatic fail_now(input string message);
    error_count++;
    $display("ERROR %0t ns [%s] %s", $time, step_name, message);
    stop_here();
  endtask

  task automatic step(input string name, input int bound);
    step_name = name;
    watchdog_deadline = clk_count + bound;
  endtask

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      #(64 * clk_period_ns);
      if (clk_count > watchdog_deadline) begin
        $display("ERROR %0t ns watchdog: step %s did not finish by clk cycle %0d", $time, step_name,
                 watchdog_deadline);
        error_count++;
        finish_requested = 1'b1;
      end
    end
  end

  // Clocks
  initial begin : main_clock
    real edge_time;
    clk = 1'b0;
    wait (clocks_running);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + clk_period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin : fabric_clock
    real edge_time;
    hclk = 1'b0;
    wait (clocks_running);
    edge_time = $realtime + HCLK_OFFSET_NS;
    forever begin
      #(edge_time - $realtime);
      hclk = 1'b1;
      edge_time = edge_time + HCLK_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      hclk = 1'b0;
      edge_time = edge_time + HCLK_PERIOD_NS / 2.0;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // Transfers run back to back from the drive point where bus_run is called.
  // bus_edge is the hclk edge that ends a transfer's data phase, so a read
  // returns the registers as they stand after edge bus_edge - 1.
  int          bus_length;
  logic        bus_write [BUS_MAX];
  logic [11:0] bus_address [BUS_MAX];
  logic [31:0] bus_wdata [BUS_MAX];
  logic [31:0] bus_rdata [BUS_MAX];
  logic        bus_error [BUS_MAX];
  int          bus_edge [BUS_MAX];

  task automatic bus_clear();
    bus_length = 0;
  endtask

  task automatic bus_add(input logic write, input logic [11:0] address, input logic [31:0] data);
    if (bus_length == BUS_MAX) begin
      fail_now("bench: bus sequence too long");
    end
    bus_write[bus_length] = write;
    bus_address[bus_length] = address;
    bus_wdata[bus_length] = data;
    bus_rdata[bus_length] = '0;
    bus_error[bus_length] = 1'b0;
    bus_edge[bus_length] = 0;
    bus_length++;
  endtask

  task automatic bus_present(input int index);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = bus_write[index];
    haddr = bus_address[index];
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // The next transfer stays on the bus through an ERROR response. Read data
  // phases carry all ones on hwdata, so that a write taken outside a write
  // data phase shows.
  task automatic bus_run();
    int next;
    int data;
    int cycles;
    bit ready;
    logic response;
    logic [31:0] read_data;
    int edge_index;
    next = 0;
    data = -1;
    cycles = 0;
    if (bus_length > 0) begin
      bus_present(0);
    end
    while (next < bus_length || data >= 0) begin
      @(posedge hclk);
      ready = hready === 1'b1;
      response = hresp;
      read_data = hrdata;
      edge_index = hclk_count;
      #(DRIVE_SKEW_NS);
      if (data >= 0 && ready) begin
        bus_rdata[data] = read_data;
        bus_error[data] = response;
        bus_edge[data] = edge_index;
        data = -1;
      end
      if (ready && next < bus_length) begin
        data = next;
        hwdata = bus_write[next] ? bus_wdata[next] : 32'hFFFF_FFFF;
        next++;
        if (next < bus_length) begin
          bus_present(next);
        end else begin
          bus_idle();
        end
      end
      cycles++;
      if (cycles > 4 * bus_length + 16) begin
        fail_now("AHB-Lite: the slave does not complete its transfers");
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bus_clear();
    bus_add(1'b0, address, '0);
    hclk_step();
    bus_run();
    if (bus_error[0]) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
    value = bus_rdata[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    read_register(address, seen);
    if (seen !== value) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, seen, value));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit refused,
                                input string what);
    bus_clear();
    bus_add(1'b1, address, value);
    hclk_step();
    bus_run();
    if (bus_error[0] !== refused) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h got %s", what, value, address, bus_error[0] ? "ERROR" : "OKAY"));
    end
  endtask

  // irq two edges after the caller's drive point, once the last write has acted
  task automatic expect_irq(input logic level, input string what);
    repeat (2) @(posedge hclk);
    if (irq !== level) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real rst_n_length_ns;

  task automatic power_up();
    logic [31:0] seen;
    step("power-up", 2000);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    hclk_step();
    hresetn = 1'b1;
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    wait_main_side("power-up");
    read_register(ADDRESS_ID, seen);
    if (seen[31:8] !== 24'h534B03) begin
      fail_now($sformatf("ID reads 0x%08h, expected 0x534B03LL", seen));
    end
    take_lanes(seen);
  endtask

  task automatic take_lanes(input logic [31:0] id);
    lanes = int'(id[7:0]);
    if (lanes != 1 && lanes != 2 && lanes != 4) begin
      fail_now($sformatf("ID gives LANES = %0d", lanes));
    end
    frame_pair_cycles = 4608 + 2048 / lanes;
    $display("LANES = %0d, frame pair of %0d clk cycles", lanes, frame_pair_cycles);
  endtask

  task automatic wait_main_side(input string what);
    logic [31:0] seen;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_STATUS, seen);
      if (seen[STATUS_MAIN_RESET] === 1'b0) begin
        return;
      end
    end
    fail_now($sformatf("%s: STATUS reads 0x%08h, the main clock stays in reset", what, seen));
  endtask

  // rst_n at its minimum length, from the caller's drive point
  task automatic main_reset(input string what);
    rst_n = 1'b0;
    #(rst_n_length_ns);
    rst_n = 1'b1;
    wait_main_side(what);
  endtask

  // ---------------------------------------------------------------------------
  // Taps and cases
  // ---------------------------------------------------------------------------

  // Bit 64 (or 32) marks a line that the file did not fill
  logic [64:0] tx_beats [MAX_BEATS];
  logic [64:0] rx_beats [MAX_BEATS];
  logic [32:0] word_file [16];
  int          case_blocks;
  logic [31:0] case_frames_value;
  logic [31:0] case_expect [EXPECT_WORDS];
  string       case_name;

  task automatic read_words(input string path, output int count);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail_now($sformatf("cannot read %s", path));
    end
    $fclose(descriptor);
    for (int index = 0; index < 16; index++) begin
      word_file[index] = {1'b1, 32'h0};
    end
    $readmemh(path, word_file);
    count = 0;
    while (count < 16 && word_file[count][32] == 1'b0) begin
      count++;
    end
  endtask

  task automatic read_beats(input string path, input bit receive, output int count);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail_now($sformatf("cannot read %s", path));
    end
    $fclose(descriptor);
    for (int index = 0; index < MAX_BEATS; index++) begin
      if (receive) begin
        rx_beats[index] = {1'b1, 64'h0};
      end else begin
        tx_beats[index] = {1'b1, 64'h0};
      end
    end
    if (receive) begin
      $readmemh(path, rx_beats);
    end else begin
      $readmemh(path, tx_beats);
    end
    count = 0;
    while (count < MAX_BEATS && (receive ? rx_beats[count][64] : tx_beats[count][64]) == 1'b0) begin
      count++;
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int    tx_count;
    int    rx_count;
    int    count;
    folder = {"tests/cases/", name};
    case_name = name;
    read_beats({folder, "/tx.hex"}, 1'b0, tx_count);
    read_beats({folder, "/rx.hex"}, 1'b1, rx_count);
    if (tx_count == 0 || tx_count != rx_count || tx_count % BLOCK_BEATS != 0) begin
      fail_now($sformatf("case %s: %0d transmit and %0d receive beats", name, tx_count, rx_count));
    end
    case_blocks = tx_count / BLOCK_BEATS;
    read_words({folder, "/config.hex"}, count);
    if (count != 1 || int'(word_file[0][8:0]) + 1 != case_blocks) begin
      fail_now($sformatf("case %s: config.hex does not fit %0d block pairs", name, case_blocks));
    end
    case_frames_value = word_file[0][31:0];
    read_words({folder, "/expect.hex"}, count);
    if (count != EXPECT_WORDS) begin
      fail_now($sformatf("case %s: expect.hex holds %0d values", name, count));
    end
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      case_expect[index] = word_file[index][31:0];
    end
  endtask

  task automatic drive_idle_beat();
    tx_tap_valid = 1'b0;
    rx_tap_valid = 1'b0;
    tx_tap_frame = 1'b0;
    rx_tap_frame = 1'b0;
  endtask

  // Sends block pair n back to back from clk edge target; returns at the
  // drive point after its last beat, with the edge that samples that beat
  task automatic send_pair(input int target, input int block, output int completion);
    while (clk_count < target) begin
      clk_step();
    end
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      tx_tap_valid = 1'b1;
      rx_tap_valid = 1'b1;
      tx_tap_frame = beat == 0;
      rx_tap_frame = beat == 0;
      tx_tap_data = tx_beats[block * BLOCK_BEATS + beat][63:0];
      rx_tap_data = rx_beats[block * BLOCK_BEATS + beat][63:0];
      completion = clk_count;
      clk_step();
    end
    drive_idle_beat();
  endtask

  // One block pair every P cycles, the first from clk edge first
  task automatic deliver_case_at(input int first, output int last_completion);
    for (int block = 0; block < case_blocks; block++) begin
      send_pair(first + block * frame_pair_cycles, block, last_completion);
    end
  endtask

  // The same, the first 64 clk cycles from now
  task automatic deliver_case(output int last_completion);
    clk_step();
    deliver_case_at(clk_count + 64, last_completion);
  endtask

  // One valid beat with a frame mark on one stream alone, sampled at clk
  // edge target
  task automatic send_lone_mark(input int target, input bit receive);
    while (clk_count < target) begin
      clk_step();
    end
    tx_tap_valid = !receive;
    tx_tap_frame = !receive;
    rx_tap_valid = receive;
    rx_tap_frame = receive;
    clk_step();
    drive_idle_beat();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  function automatic logic [11:0] result_address(input int index);
    return (index < 6) ? 12'h020 + 12'(4 * index) : 12'h040 + 12'(4 * (index - 6));
  endfunction

  // FRAMES of the loaded case and a start with the given enables; returns
  // the hclk edge that ends the start's data phase
  task automatic start_run(input logic [31:0] enables, output int start_edge);
    bus_clear();
    bus_add(1'b1, ADDRESS_FRAMES, case_frames_value);
    bus_add(1'b1, ADDRESS_CONTROL, CONTROL_START | enables);
    bus_add(1'b0, ADDRESS_STATUS, '0);
    hclk_step();
    bus_run();
    if (bus_error[0] || bus_error[1]) begin
      fail_now($sformatf("case %s: FRAMES or start write got ERROR", case_name));
    end
    if (bus_rdata[2][1:0] !== 2'b01) begin
      fail($sformatf("case %s: STATUS reads 0x%08h after the start", case_name, bus_rdata[2]));
    end
    start_edge = bus_edge[1];
  endtask

  task automatic wait_irq(input string what);
    int deadline;
    deadline = clk_count + RESULT_BOUND;
    while (irq !== 1'b1) begin
      if (clk_count > deadline) begin
        fail_now($sformatf("%s: no irq within %0d clk cycles of the last block pair", what, RESULT_BOUND));
      end
      @(posedge hclk);
    end
  endtask

  task automatic check_result_values(input string what);
    logic [31:0] seen;
    for (int index = 0; index < RESULT_COUNT; index++) begin
      read_register(result_address(index), seen);
      if (seen !== case_expect[index]) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, result_address(index), seen,
                       case_expect[index]));
      end
    end
  endtask

  // Result registers and RUN_CYCLES against the loaded case, delivered by
  // deliver_case
  task automatic check_result_registers(input string what);
    logic [31:0] seen;
    check_result_values(what);
    read_register(ADDRESS_RUN_CYCLES, seen);
    if (seen !== 32'((case_blocks - 2) * frame_pair_cycles)) begin
      fail($sformatf("%s: RUN_CYCLES reads %0d, expected %0d", what, seen, (case_blocks - 2) * frame_pair_cycles));
    end
  endtask

  task automatic check_results(input string what);
    logic [31:0] seen;
    check_result_registers(what);
    read_register(ADDRESS_STATUS, seen);
    if (seen[31:16] !== 16'd0 || {28'd0, seen[3:2], 2'b00} !== case_expect[10]) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected flags 0x%h and no dropped pair", what, seen,
                     case_expect[10]));
    end
  endtask

  // A whole run of the loaded case; returns the clk cycles from the edge
  // that samples the last beat to the first hclk edge with irq high
  task automatic run_case(input string what, output int latency);
    int start_edge;
    int last_completion;
    step({what, ": start"}, 2000);
    start_run(CONTROL_IRQ_ENABLE, start_edge);
    step({what, ": blocks"}, (case_blocks + 1) * frame_pair_cycles);
    deliver_case(last_completion);
    step({what, ": results"}, RESULT_BOUND + 1000);
    wait_irq(what);
    latency = clk_count - last_completion;
    step({what, ": check"}, 4000);
    check_results(what);
    expect_register(ADDRESS_STATUS, {16'd0, 12'd0, case_expect[10][3:2], 2'b10}, {what, ", STATUS after irq"});
    write_register(ADDRESS_IRQ, 32'h1, 1'b0, what);
  endtask

  // ---------------------------------------------------------------------------
  // Reset window after hresetn (interface document, Resets)
  // ---------------------------------------------------------------------------

  localparam int WINDOW_READS = 6;

  // Edges after the first one with hresetn high at which STATUS[4] first
  // reads 1, and the transfers that read it 0 before
  int window_rise;
  int window_zeros;

  // Releases hresetn at the drive point after an hclk edge, with rst_n falling
  // offset_ns from that point (before it if negative), and runs the posted
  // transfers from the first cycle after the release. Returns the index of the
  // first edge that samples hresetn high.
  task automatic window_release(input real offset_ns, output int first_edge);
    int  cycles;
    real release_ns;
    hclk_step();
    hresetn = 1'b0;
    cycles = 6 + ((offset_ns < 0.0) ? int'($ceil(-offset_ns / HCLK_PERIOD_NS)) : 0);
    release_ns = $realtime + cycles * HCLK_PERIOD_NS;
    fork
      begin
        #(release_ns + offset_ns - $realtime);
        rst_n = 1'b0;
      end
    join_none
    repeat (cycles) hclk_step();
    hresetn = 1'b1;
    first_edge = hclk_count;
    bus_run();
  endtask

  task automatic window_recover(input string what);
    logic [31:0] seen;
    repeat (12) hclk_step();
    rst_n = 1'b1;
    wait_main_side(what);
    repeat (100) hclk_step();
    read_register(ADDRESS_STATUS, seen);
    if (seen[1:0] !== 2'b00) begin
      fail($sformatf("%s: STATUS reads 0x%08h after rst_n, a run started by itself", what, seen));
    end
  endtask

  // STATUS read in every cycle. STATUS[4] reads 0 as long as the synchronizer
  // cannot have seen rst_n low, then rises and stays: within two transfers of
  // the release if rst_n was already low, else within 3 hclk cycles of the
  // first edge with rst_n low.
  task automatic window_status(input real offset_ns, input string what);
    int first_edge;
    int low_edge;
    bus_clear();
    for (int index = 0; index < WINDOW_READS; index++) begin
      bus_add(1'b0, ADDRESS_STATUS, '0);
    end
    window_release(offset_ns, first_edge);
    low_edge = 0;
    if (offset_ns > HCLK_PERIOD_NS - DRIVE_SKEW_NS) begin
      low_edge = int'($ceil((offset_ns - HCLK_PERIOD_NS + DRIVE_SKEW_NS) / HCLK_PERIOD_NS));
    end
    window_rise = -1;
    window_zeros = 0;
    for (int index = 0; index < WINDOW_READS; index++) begin
      if (bus_error[index] || bus_rdata[index][3:0] !== 4'b0000) begin
        fail($sformatf("%s: STATUS read %0d reads 0x%08h", what, index, bus_rdata[index]));
      end
      if (bus_rdata[index][STATUS_MAIN_RESET] === 1'b1) begin
        if (window_rise < 0) begin
          window_rise = bus_edge[index] - 1 - first_edge;
        end
      end else if (window_rise >= 0) begin
        fail($sformatf("%s: STATUS[4] falls again in read %0d", what, index));
      end else begin
        window_zeros++;
      end
      if (bus_rdata[index][STATUS_MAIN_RESET] !== 1'b0 && bus_edge[index] - 1 - first_edge <= low_edge) begin
        fail($sformatf("%s: STATUS[4] reads 1 after edge %0d, before the synchronizer can have seen rst_n low", what,
                       bus_edge[index] - 1 - first_edge));
      end
      if (index > 0 && bus_edge[index] != bus_edge[index - 1] + 1) begin
        fail_now("bench: STATUS reads not back to back");
      end
    end
    if (bus_edge[0] != first_edge + 1) begin
      fail_now($sformatf("bench: first read after hresetn ends at edge %0d, not %0d", bus_edge[0], first_edge + 1));
    end
    if (window_rise < 0 || (offset_ns < 0.0 && window_zeros > 2) || window_rise > low_edge + 3) begin
      fail($sformatf("%s: STATUS[4] reads 0 in %0d transfers and first 1 after edge %0d, rst_n low from edge %0d",
                     what, window_zeros, window_rise, low_edge));
    end
    window_recover(what);
  endtask

  // A start with the given enables in the first transfer, then IRQ in every
  // cycle. It must follow Run control with the STATUS[4] that the same timing
  // gave in window_status: ERROR when STATUS[4] is 1 in the cycle after the
  // wait state, else accepted and aborted at the edge after STATUS[4] rises.
  task automatic window_start(input real offset_ns, input logic [31:0] enables, input string what);
    int  first_edge;
    int  set_edge;
    int  enables_edge;
    bit  refused;
    string outcome;
    bit  flag;
    logic expected;
    logic [31:0] seen;
    bus_clear();
    bus_add(1'b1, ADDRESS_CONTROL, CONTROL_START | enables);
    for (int index = 1; index < WINDOW_READS; index++) begin
      bus_add(1'b0, ADDRESS_IRQ, '0);
    end
    window_release(offset_ns, first_edge);
    refused = window_rise <= 1;
    outcome = refused ? "refused" : "accepted and aborted";
    $display("%s: STATUS[4] reads 0 in %0d transfers, start %s", what, window_zeros, outcome);
    if (bus_error[0] !== refused) begin
      fail($sformatf("%s: start got %s, STATUS[4] reads 1 from the cycle after edge %0d", what,
                     bus_error[0] ? "ERROR" : "OKAY", first_edge + window_rise));
    end
    set_edge = refused ? -1 : first_edge + window_rise + 1;
    enables_edge = bus_edge[0];
    for (int index = 1; index < WINDOW_READS; index++) begin
      flag = set_edge >= 0 && bus_edge[index] - 1 >= set_edge;
      if (bus_error[index] || bus_rdata[index] !== {30'd0, flag, 1'b0}) begin
        fail($sformatf("%s: IRQ read after edge %0d reads 0x%08h, expected 0x%08h", what, bus_edge[index] - 1,
                       bus_rdata[index], {30'd0, flag, 1'b0}));
      end
    end
    for (int index = first_edge; index < bus_edge[WINDOW_READS - 1]; index++) begin
      flag = set_edge >= 0 && index >= set_edge;
      expected = !refused && index >= enables_edge && enables[1] && enables[2] && flag;
      if (irq_after[index % IRQ_LOG] !== expected) begin
        fail($sformatf("%s: irq is %b after edge %0d, expected %b", what, irq_after[index % IRQ_LOG], index,
                       expected));
        break;
      end
    end
    expect_register(ADDRESS_CONTROL, refused ? 32'd0 : enables, {what, ", CONTROL"});
    read_register(ADDRESS_STATUS, seen);
    if (seen[3:0] !== 4'b0000 || seen[STATUS_MAIN_RESET] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected busy and done 0 with rst_n low", what, seen));
    end
    window_recover(what);
    expect_register(ADDRESS_IRQ, {30'd0, !refused, 1'b0}, {what, ", IRQ after rst_n"});
    write_register(ADDRESS_IRQ, 32'h2, 1'b0, what);
    expect_irq(1'b0, {what, ", after the IRQ clear"});
    for (int index = 0; index < RESULT_COUNT; index++) begin
      expect_register(result_address(index), 32'd0, {what, ", results"});
    end
  endtask

  // rst_n falls from 20 ns before the release to three hclk cycles after it,
  // and each timing runs once with reads and once with a start
  task automatic test_window();
    real offsets [11] = '{-20.0, -1.5, -0.5, 0.6, 1.4, 2.1, 2.5, 3.0, 3.9, 4.3, 6.0};
    string what;
    for (int index = 0; index < 11; index++) begin
      for (int mode = 0; mode < 2; mode++) begin
        what = $sformatf("rst_n %0.1f ns from the hresetn release, CONTROL[2] %0d", offsets[index], 1 - mode);
        step("window", 4000);
        window_status(offsets[index], what);
        window_start(offsets[index], (mode == 0) ? CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE : CONTROL_IRQ_ENABLE,
                     what);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt flags: each IRQ bit clears only by its own bit
  // ---------------------------------------------------------------------------

  task automatic test_flags();
    int latency;
    int start_edge;
    int last_completion;
    load_case("frames_min");
    run_case("frames_min", latency);

    // IRQ[0] set again by a second run, IRQ[1] by an abort of a third
    step("flags: done and abort", 2 * RESULT_BOUND);
    start_run(CONTROL_IRQ_ENABLE, start_edge);
    deliver_case(last_completion);
    wait_irq("flags: second run");
    start_run(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, start_edge);
    repeat (200) clk_step();
    main_reset("flags: abort");
    expect_register(ADDRESS_IRQ, 32'h3, "flags: both set");
    expect_irq(1'b1, "flags: both set");

    write_register(ADDRESS_IRQ, 32'h1, 1'b0, "flags: clear IRQ[0]");
    expect_register(ADDRESS_IRQ, 32'h2, "flags: IRQ[0] cleared, IRQ[1] kept");
    expect_irq(1'b1, "flags: IRQ[1] alone with both enables");
    write_register(ADDRESS_IRQ, 32'h0, 1'b0, "flags: write 0");
    expect_register(ADDRESS_IRQ, 32'h2, "flags: a write of 0 clears nothing");
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE, 1'b0, "flags: abort enable off");
    expect_irq(1'b0, "flags: IRQ[1] with CONTROL[2] at 0");
    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE, 1'b0, "flags: interrupt enable off");
    expect_irq(1'b0, "flags: IRQ[1] with CONTROL[1] at 0");
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, 1'b0, "flags: both enables");
    expect_irq(1'b1, "flags: IRQ[1] with both enables");
    write_register(ADDRESS_IRQ, 32'h2, 1'b0, "flags: clear IRQ[1]");
    expect_register(ADDRESS_IRQ, 32'h0, "flags: both cleared");
    expect_irq(1'b0, "flags: both cleared");
    check_result_registers("flags: results after the abort");
  endtask

  // ---------------------------------------------------------------------------
  // A start request left high across rst_n starts no run (interface document,
  // Run control). Only a pulse far below the minimum length, which hclk never
  // samples, leaves the request high when the main side leaves reset.
  // ---------------------------------------------------------------------------

  task automatic test_request();
    int start_edge;
    int last_completion;
    int latency;
    logic [31:0] seen;
    load_case("frames_min");
    step("request: start and a short rst_n", 2000);

    // The request rises at the edge after the start's data phase, and the
    // pulse ends with the main side in reset until before the next hclk edge
    start_run(CONTROL_IRQ_ENABLE, start_edge);
    while (hclk_count <= start_edge + 1) begin
      hclk_step();
    end
    rst_n = 1'b0;
    #(DRIVE_SKEW_NS);
    rst_n = 1'b1;

    step("request: blocks", (case_blocks + 1) * frame_pair_cycles);
    deliver_case(last_completion);
    step("request: no results", RESULT_BOUND + 1000);
    while (clk_count < last_completion + RESULT_BOUND) begin
      @(posedge hclk);
      if (irq !== 1'b0) begin
        fail_now("request: a run started after rst_n from the request that was high when it fell");
      end
    end
    read_register(ADDRESS_STATUS, seen);
    if (seen[1] !== 1'b0) begin
      fail($sformatf("request: STATUS reads 0x%08h, done after the short rst_n", seen));
    end

    // A full rst_n ends the stalled run, and the next one runs as usual
    step("request: recovery", 4000);
    main_reset("request: recovery");
    write_register(ADDRESS_IRQ, 32'h3, 1'b0, "request: recovery");
    run_case("request: run after recovery", latency);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n during the fit, then a clean run that depends on the fit's weight
  // sweep: tone_full has a weak QI path that only the full weight total keeps
  // out of the fit
  // ---------------------------------------------------------------------------

  task automatic test_fit_abort();
    int latency;
    int start_edge;
    int last_completion;
    int leads [2] = '{100, 150};
    string what;
    load_case("tone_full");
    run_case("tone_full", latency);
    for (int index = 0; index < 2; index++) begin
      what = $sformatf("tone_full, rst_n %0d clk cycles before irq", leads[index]);
      step({what, ": start"}, 2000);
      start_run(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, start_edge);
      step({what, ": blocks"}, (case_blocks + 1) * frame_pair_cycles);
      deliver_case(last_completion);
      step({what, ": abort"}, RESULT_BOUND);
      while (clk_count < last_completion + latency - leads[index]) begin
        clk_step();
      end
      if (irq !== 1'b0) begin
        fail_now({what, ": irq before the abort"});
      end
      main_reset(what);
      expect_register(ADDRESS_IRQ, 32'h2, {what, ", IRQ"});
      expect_register(ADDRESS_STATUS, 32'h0, {what, ", STATUS"});
      check_result_registers({what, ", results of the run before"});
      write_register(ADDRESS_IRQ, 32'h2, 1'b0, what);
      run_case({what, ", next run"}, latency);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Weak line: blocks 0 to 3 carry the transmit tap at full level and the
  // receive tap at one unit, blocks 5 to 8 the other way round, and block 4
  // is at one unit on both, so every frame pair has one loud stream. The run
  // exponents come out at 12, 7 and 12, the coherence of every valid pair
  // rounds to 0, and six pairs fold in a class shift of -16. The reference
  // model gives no fit (tests/bench/weak_line.py).
  // ---------------------------------------------------------------------------

  localparam string WEAK_PATTERN = "AAAACBBBB";
  localparam logic [31:0] WEAK_SEED = 32'd2;
  localparam logic [63:0] WEAK_CHECKSUM = 64'h8375_3C26_9766_87D5;

  int unsigned weak_state;

  function automatic int unsigned weak_word();
    weak_state ^= weak_state << 13;
    weak_state ^= weak_state >> 17;
    weak_state ^= weak_state << 5;
    return weak_state;
  endfunction

  function automatic logic [7:0] weak_level(input bit loud, input logic [1:0] code);
    logic [7:0] loud_levels [4] = '{-8'sd127, -8'sd43, 8'sd42, 8'sd127};
    logic [7:0] quiet_levels [4] = '{-8'sd1, -8'sd1, 8'sd0, 8'sd1};
    return loud ? loud_levels[code] : quiet_levels[code];
  endfunction

  // 256 samples into beats at block, four per beat with I in the low byte
  task automatic weak_block(input bit loud, input bit receive, input int block);
    logic [63:0] beat;
    int unsigned word;
    for (int index = 0; index < BLOCK_BEATS; index++) begin
      for (int sample = 0; sample < 4; sample++) begin
        word = weak_word();
        beat[16 * sample +: 16] = {weak_level(loud, word[3:2]), weak_level(loud, word[1:0])};
      end
      if (receive) begin
        rx_beats[block * BLOCK_BEATS + index] = {1'b0, beat};
      end else begin
        tx_beats[block * BLOCK_BEATS + index] = {1'b0, beat};
      end
    end
  endtask

  task automatic load_weak_line();
    case_name = "weak line";
    case_blocks = WEAK_PATTERN.len();
    case_frames_value = 32'(case_blocks - 1);
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      case_expect[index] = '0;
    end
    case_expect[10] = 32'hC;
    weak_state = WEAK_SEED;
    for (int block = 0; block < case_blocks; block++) begin
      case (WEAK_PATTERN[block])
        "A": begin
          weak_block(1'b1, 1'b0, block);
          weak_block(1'b0, 1'b1, block);
        end
        "B": begin
          weak_block(1'b1, 1'b1, block);
          weak_block(1'b0, 1'b0, block);
        end
        default: begin
          weak_block(1'b1, 1'b1, block);
          weak_block(1'b0, 1'b0, block);
          weak_block(1'b0, 1'b1, block);
        end
      endcase
    end
  endtask

  // The checksum ties the generator to the script's
  task automatic test_weak_line();
    int latency;
    logic [63:0] checksum;
    load_weak_line();
    checksum = '0;
    for (int index = 0; index < case_blocks * BLOCK_BEATS; index++) begin
      checksum = checksum * 64'd31 + tx_beats[index][63:0] + 64'd3 * rx_beats[index][63:0];
    end
    if (checksum !== WEAK_CHECKSUM) begin
      fail_now($sformatf("weak line: beat checksum 0x%016h, tests/bench/weak_line.py gives 0x%016h", checksum,
                         WEAK_CHECKSUM));
    end
    run_case("weak line", latency);
  endtask

  // ---------------------------------------------------------------------------
  // Random start: the run's plusargs make the simulator start every state
  // variable of the design at a random value, and both resets then hold for
  // their minimum lengths from time 0 (interface document, Resets)
  // ---------------------------------------------------------------------------

  localparam int HRESETN_EDGES = 4;

  logic [131:0] start_monitor;

  function automatic logic [131:0] monitor_word();
    return {tx_mon_data, tx_mon_valid, tx_mon_frame, rx_mon_data, rx_mon_valid, rx_mon_frame};
  endfunction

  task automatic check_reset_values(input string what);
    logic [31:0] seen;
    read_register(ADDRESS_ID, seen);
    if (seen[31:8] !== 24'h534B03) begin
      fail_now($sformatf("%s: ID reads 0x%08h, expected 0x534B03LL", what, seen));
    end
    take_lanes(seen);
    expect_register(ADDRESS_CONTROL, 32'd0, {what, ", CONTROL"});
    expect_register(ADDRESS_FRAMES, 32'd3, {what, ", FRAMES"});
    expect_register(ADDRESS_STATUS, 32'd0, {what, ", STATUS"});
    expect_register(ADDRESS_IRQ, 32'd0, {what, ", IRQ"});
    for (int index = 0; index < RESULT_COUNT; index++) begin
      expect_register(result_address(index), 32'd0, {what, ", results"});
    end
    expect_register(ADDRESS_RUN_CYCLES, 32'd0, {what, ", RUN_CYCLES"});
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq is %b", what, irq));
    end
  endtask

  // rst_n is low from time 0 for its minimum length, and hresetn is sampled
  // low by exactly four hclk edges. The main side leaves reset two clk cycles
  // after rst_n rises and STATUS[4] clears at most three hclk cycles later, so
  // the first register read waits that long. The pass-through has no reset,
  // so its random values at the monitor outputs show that the start is random.
  task automatic cold_power_up();
    step("random start: resets", 200);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(DRIVE_SKEW_NS);
    start_monitor = monitor_word();
    $display("monitor outputs at time 0: %h", start_monitor);
    if ($isunknown(start_monitor) || start_monitor == '0 || start_monitor == '1) begin
      fail_now("random start: the monitor outputs do not start random, so neither does the design");
    end
    fork
      begin
        repeat (HRESETN_EDGES) hclk_step();
        hresetn = 1'b1;
      end
      begin
        #(rst_n_length_ns - $realtime);
        rst_n = 1'b1;
      end
    join
    $display("rst_n released at %0.3f ns, hresetn after %0d hclk edges", rst_n_length_ns, HRESETN_EDGES);
    repeat (4) clk_step();
    repeat (3) hclk_step();
    check_reset_values("random start");
  endtask

  task automatic test_random_start();
    int latency;
    load_case("frames_min");
    run_case("random start: frames_min", latency);
  endtask

  // ---------------------------------------------------------------------------
  // Block acceptance after an hresetn abort (interface document, Run control):
  // the main side finishes the frame pair, solve or fit in flight before it
  // takes the new start, so the new run may neither take nor count a block
  // pair that comes earlier
  // ---------------------------------------------------------------------------

  localparam int FRAME_ABORT_DELAY = 64;
  localparam int SOLVE_ABORT_DELAY = 2000;
  localparam int SOLVE_CYCLES = 16486;

  // The solve starts a few tens of cycles more than P after the last
  // stage-1 start, so no block pair may start this close to the expected
  // acceptance, P + SOLVE_CYCLES after it
  localparam int ACCEPT_EARLY = 64;
  localparam int ACCEPT_LATE = 256;

  bit stream_stop;

  // hresetn low for four hclk edges, then FRAMES, CONTROL 2 and a start from
  // the first cycle after the release
  task automatic fabric_reset_and_start(input string what);
    hclk_step();
    hresetn = 1'b0;
    repeat (4) hclk_step();
    hresetn = 1'b1;
    bus_clear();
    bus_add(1'b1, ADDRESS_FRAMES, case_frames_value);
    bus_add(1'b1, ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    bus_add(1'b1, ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
    bus_add(1'b0, ADDRESS_STATUS, '0);
    bus_run();
    if (bus_error[0] || bus_error[1] || bus_error[2]) begin
      fail_now($sformatf("%s: FRAMES, CONTROL or start write after hresetn got ERROR", what));
    end
    if (bus_rdata[3][1:0] !== 2'b01) begin
      fail($sformatf("%s: STATUS reads 0x%08h after the start", what, bus_rdata[3]));
    end
  endtask

  // One block pair every P cycles from clk edge first until stream_stop.
  // Pair n carries case block n - offset, modulo the case's blocks.
  task automatic stream_pairs(input int first, input int offset);
    int completion;
    int block;
    for (int pair = 0; !stream_stop; pair++) begin
      while (clk_count < first + pair * frame_pair_cycles && !stream_stop) begin
        clk_step();
      end
      if (stream_stop) begin
        break;
      end
      block = ((pair - offset) % case_blocks + case_blocks) % case_blocks;
      send_pair(first + pair * frame_pair_cycles, block, completion);
    end
  endtask

  // For a run whose stage-1 starts were P apart: the dropped count and
  // RUN_CYCLES first, then the flags and results
  task automatic check_run_without_drops(input string what);
    logic [31:0] status;
    logic [31:0] cycles;
    int expected_cycles;
    expected_cycles = (case_blocks - 2) * frame_pair_cycles;
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_RUN_CYCLES, cycles);
    if (status[31:16] !== 16'd0 || cycles !== 32'(expected_cycles)) begin
      fail($sformatf("%s: %0d dropped pairs and RUN_CYCLES %0d, expected 0 and %0d", what, status[31:16], cycles,
                     expected_cycles));
    end
    if (status[3:0] !== {case_expect[10][3:2], 2'b10}) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected flags 0x%h with done", what, status, case_expect[10]));
    end
    check_result_values(what);
    write_register(ADDRESS_IRQ, 32'h1, 1'b0, what);
  endtask

  task automatic test_abort_start();
    int start_edge;
    int first;
    int completion;
    int stage1_start;
    int last_completion;
    int latency;
    int accept;
    int taken;
    int last_taken;
    string what;
    load_case("frames_min");

    // hresetn just after the first frame pair's stage 1 starts, and a block
    // pair right behind the new start, while that stage 1 reads the raw blocks
    what = "abort_start, hresetn in a frame pair";
    step({what, ": first run"}, 3 * frame_pair_cycles);
    start_run(CONTROL_IRQ_ENABLE, start_edge);
    clk_step();
    first = clk_count + 64;
    send_pair(first, 0, completion);
    send_pair(first + frame_pair_cycles, 1, stage1_start);
    while (clk_count < stage1_start + FRAME_ABORT_DELAY) begin
      clk_step();
    end
    fabric_reset_and_start(what);
    send_pair(clk_count + 32, 2, completion);

    // The frame pair in flight ends within P of its stage-1 start, and the
    // case follows 1,024 cycles later, as early as the bench sends its pairs
    step({what, ": new run"}, 5 * frame_pair_cycles + RESULT_BOUND);
    deliver_case_at(stage1_start + frame_pair_cycles + 1024, last_completion);
    wait_irq(what);
    latency = clk_count - last_completion;
    step({what, ": check"}, 4000);
    check_run_without_drops(what);

    // hresetn in the solve while the DSP sends a block pair every P cycles.
    // The new run is accepted once that solve has ended, so the bench knows
    // the first pair it takes and sends the case from there.
    what = "abort_start, hresetn in the solve";
    step({what, ": first run"}, 2000);
    start_run(CONTROL_IRQ_ENABLE, start_edge);
    clk_step();
    first = clk_count + 64;
    accept = first + 4 * frame_pair_cycles + BLOCK_BEATS - 1 + SOLVE_CYCLES;
    taken = (accept + ACCEPT_LATE - first) / frame_pair_cycles + 1;
    if (first + (taken - 1) * frame_pair_cycles >= accept - ACCEPT_EARLY) begin
      fail_now($sformatf("bench: block pair %0d starts %0d clk cycles after the expected acceptance", taken - 1,
                         first + (taken - 1) * frame_pair_cycles - accept));
    end
    $display("%s: the new run should start with block pair %0d, %0d clk cycles after the solve ends", what, taken,
             first + taken * frame_pair_cycles - accept);
    stream_stop = 1'b0;
    step({what, ": first run"}, 5 * frame_pair_cycles + SOLVE_ABORT_DELAY);
    fork
      stream_pairs(first, taken);
      begin
        while (clk_count < first + 4 * frame_pair_cycles + BLOCK_BEATS - 1 + SOLVE_ABORT_DELAY) begin
          clk_step();
        end
        fabric_reset_and_start(what);
        step({what, ": new run"}, taken * frame_pair_cycles + RESULT_BOUND);
        while (clk_count <= first + (taken + 3) * frame_pair_cycles + BLOCK_BEATS) begin
          clk_step();
        end
        wait_irq(what);
        stream_stop = 1'b1;
      end
    join

    // The clean run above gives the latency from the last block pair to irq,
    // and so the pair with which this run ended
    last_taken = (clk_count - latency - first - BLOCK_BEATS + 1 + frame_pair_cycles / 2) / frame_pair_cycles;
    if (last_taken != taken + 3) begin
      fail($sformatf("%s: irq comes %0d clk cycles after block pair %0d, so the run ended with that pair, not %0d",
                     what, latency, last_taken, taken + 3));
    end
    step({what, ": check"}, 4000);
    check_run_without_drops(what);
  endtask

  // ---------------------------------------------------------------------------
  // Marks after a run's last block pair (interface document, Capture and
  // block acceptance). The last pair comes 640 cycles after the third, past
  // its frame pair's stage-1 window, and waits for its stage 1 until P after
  // the one before. Capture is disarmed once that pair is complete, so a lone
  // transmit mark, a whole block pair and a lone receive mark while it waits
  // must not count.
  // ---------------------------------------------------------------------------

  localparam int LAST_PAIR_DELAY = 640;
  localparam int LATE_TRANSMIT_MARK = 100;
  localparam int LATE_PAIR = 3000;
  localparam int LATE_RECEIVE_MARK = 4500;

  task automatic test_last_pair();
    int start_edge;
    int first;
    int completion;
    int last_completion;
    load_case("frames_min");
    step("last_pair: start", 2000);
    start_run(CONTROL_IRQ_ENABLE, start_edge);

    step("last_pair: blocks", (case_blocks + 1) * frame_pair_cycles);
    clk_step();
    first = clk_count + 64;
    for (int block = 0; block < case_blocks - 1; block++) begin
      send_pair(first + block * frame_pair_cycles, block, completion);
    end
    send_pair(completion + LAST_PAIR_DELAY, case_blocks - 1, last_completion);
    send_lone_mark(last_completion + LATE_TRANSMIT_MARK, 1'b0);
    send_pair(last_completion + LATE_PAIR, 0, completion);
    send_lone_mark(last_completion + LATE_RECEIVE_MARK, 1'b1);

    step("last_pair: results", RESULT_BOUND + frame_pair_cycles);
    wait_irq("last_pair");
    step("last_pair: check", 4000);
    check_run_without_drops("last_pair");
  endtask

  // ---------------------------------------------------------------------------

  initial begin : main
    rst_n = 1'b0;
    hresetn = 1'b0;
    tx_tap_data = '0;
    tx_tap_valid = 1'b0;
    tx_tap_frame = 1'b0;
    rx_tap_data = '0;
    rx_tap_valid = 1'b0;
    rx_tap_frame = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_count = 0;
    hclk_count = 0;
    error_count = 0;
    watchdog_deadline = 4000;
    step_name = "setup";
    clocks_running = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = DEFAULT_CLK_PERIOD_NS;
    end
    rst_n_length_ns = (10.0 * clk_period_ns > 4.0 * HCLK_PERIOD_NS) ? 10.0 * clk_period_ns : 4.0 * HCLK_PERIOD_NS;
    clocks_running = 1'b1;
    if (test_name == "") begin
      fail_now("no +test=NAME given");
    end

    if (test_name == "random_start") begin
      cold_power_up();
    end else begin
      power_up();
    end
    step(test_name, 4000);
    case (test_name)
      "window": test_window();
      "flags": test_flags();
      "request": test_request();
      "fit_abort": test_fit_abort();
      "weak_line": test_weak_line();
      "random_start": test_random_start();
      "abort_start": test_abort_start();
      "last_pair": test_last_pair();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    step("end", 100);
    repeat (4) @(posedge clk);
    stop_here();
  end

endmodule
