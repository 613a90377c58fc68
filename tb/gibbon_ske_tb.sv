// Top-level testbench of gibbon_ske, written from the interface document and the specification
module gibbon_ske_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ = 12'h010;
  localparam logic [11:0] ADDRESS_RUN_CYCLES = 12'h038;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_MAIN_RESET = 4;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_IRQ_ENABLE = 32'h2;
  localparam logic [31:0] CONTROL_ABORT_ENABLE = 32'h4;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ABORT = 32'h2;

  // FRAMES holds F in bits 8:0 and BAND in bits 19:16
  localparam logic [31:0] FRAMES_FIELDS = 32'h000F_01FF;
  localparam int FRAMES_BAND_SHIFT = 16;
  localparam logic [7:0] ID_REVISION = 8'h03;

  // Result registers in the order of expect.hex; entry 10 is the flags word
  localparam int RESULT_COUNT = 10;
  localparam int EXPECT_WORDS = 11;
  localparam int LANE_COUNT = 4;

  // Clocks
  localparam real DEFAULT_CLK_PERIOD_NS = 0.8889;
  localparam real HCLK_PERIOD_NS = 2.0;

  // The bench drives its inputs this long after a clock edge. Verilator runs
  // a non-blocking assignment of a task as a blocking one, which would race
  // the design's registers at the edge itself.
  localparam real DRIVE_SKEW_NS = 0.05;

  // Case storage
  localparam int BLOCK_BEATS = 64;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_LISTED = 64;

  // Delivery timing, in clk cycles. Stage 1 lasts 512 cycles.
  localparam int ARM_MARGIN = 64;
  localparam int STAGE1_HIT = 300;
  localparam int STAGE1_CLEAR = 1024;
  localparam int LATE_CYCLES = 2000;

  // Bound on the time from the last stage-1 start to the results, in clk cycles
  localparam int RESULT_BOUND = 65536;

  localparam int SCHEDULE_NOMINAL = 0;
  localparam int SCHEDULE_EARLY = 1;

  localparam int DROP_STAGE1 = 0;
  localparam int DROP_WAITING = 1;
  localparam int DROP_LONE = 2;
  localparam int DROP_INTERRUPTED = 3;

  localparam int RESET_MAIN = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  // Bus transfer kinds
  localparam int SEQUENCE_MAX = 32;
  localparam int KIND_TRANSFER = 0;
  localparam int KIND_UNSELECTED = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_BUSY = 3;
  localparam int KIND_OTHER_SLAVE = 4;

  localparam int MAX_ERRORS = 8;

  // Sender block number for a burst of single-beat lone marks
  localparam int LONE_BURST = -2;

  // Lone marks in the burst, enough to saturate the dropped count
  localparam int BURST_MARKS = 65600;

  // Design ports
  logic        clk;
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
  logic        hclk;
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

  // Another slave's wait states pull the shared ready low
  logic        hready_hold;
  assign hready = hreadyout & ~hready_hold;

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

  // Checkers that run in every test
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

  // Run settings
  string test_name;
  string case_folder;
  real   clk_period_ns;
  real   hclk_offset_ns;
  real   hclk_stretch_ns;
  bit    clocks_running;
  int    lanes;
  int    frame_pair_cycles;

  // Edge counters. Read at an edge they give the index of that edge, and read
  // at the drive point after it the index of the edge that samples the drive.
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

  // Failure reporting and watchdog
  int    error_count;
  int    watchdog_deadline;
  string step_name;

  task automatic finish_bench();
    int total;
    total = error_count + monitor_mismatches + bus_violations;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s (bench %0d, monitor %0d, AHB-Lite %0d)", total, test_name, error_count,
               monitor_mismatches, bus_violations);
    end
    $finish;
  endtask

  // The verdict comes from one process, so a failing task only asks for it
  bit finish_requested;

  initial begin : verdict
    finish_requested = 1'b0;
    wait (finish_requested);
    finish_bench();
  end

  // The caller stops here while the verdict process ends the run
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
        $display("ERROR %0t ns watchdog: step %s did not finish by clk cycle %0d", $time, step_name, watchdog_deadline);
        error_count++;
        finish_requested = 1'b1;
      end
    end
  end

  // Pseudo-random numbers of the bench's own, so every simulator draws the same
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_word(), random_word()};
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_word() % 100) < percent;
  endfunction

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
    edge_time = $realtime + hclk_offset_ns;
    forever begin
      #(edge_time - $realtime);
      hclk = 1'b1;
      edge_time = edge_time + HCLK_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      hclk = 1'b0;
      edge_time = edge_time + HCLK_PERIOD_NS / 2.0 + hclk_stretch_ns;
      hclk_stretch_ns = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [64:0] tx_beats [MAX_BEATS];
  logic [64:0] rx_beats [MAX_BEATS];
  logic [32:0] word_file [MAX_LISTED];

  string       case_name;
  int          case_frames;
  int          case_band;
  logic [31:0] case_frames_value;
  int          case_blocks;
  logic [31:0] case_expect [EXPECT_WORDS];
  logic [31:0] case_expect_band [EXPECT_WORDS];
  logic [31:0] case_expect_off [EXPECT_WORDS];
  bit          case_has_expect_off;
  logic [31:0] case_truth [LANE_COUNT];
  bit          case_has_truth;
  int          case_listed [$];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail_now($sformatf("cannot read %s", path));
    end
    $fclose(descriptor);
  endtask

  // Bit 64 (or 32) marks a line that the file did not fill.
  task automatic read_words(input string path, output int count);
    require_file(path);
    for (int index = 0; index < MAX_LISTED; index++) begin
      word_file[index] = {1'b1, 32'h0};
    end
    $readmemh(path, word_file);
    count = 0;
    while (count < MAX_LISTED && word_file[count][32] == 1'b0) begin
      count++;
    end
  endtask

  task automatic read_beats(input string path, input bit receive, output int count);
    require_file(path);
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
    folder = {case_folder, "/", name};
    case_name = name;

    read_beats({folder, "/tx.hex"}, 1'b0, tx_count);
    read_beats({folder, "/rx.hex"}, 1'b1, rx_count);
    if (tx_count == 0 || tx_count != rx_count || tx_count % BLOCK_BEATS != 0) begin
      fail_now($sformatf("case %s: %0d transmit and %0d receive beats, not equal whole blocks", name, tx_count, rx_count));
    end
    case_blocks = tx_count / BLOCK_BEATS;

    // config.hex holds the FRAMES value of the run
    read_words({folder, "/config.hex"}, count);
    if (count != 1 || (word_file[0][31:0] & ~FRAMES_FIELDS) != 0 || word_file[0][8:0] < 3 || word_file[0][8:0] > 256) begin
      fail_now($sformatf("case %s: config.hex must hold one FRAMES value, F from 3 to 256 and BAND in bits 19:16", name));
    end
    case_frames_value = word_file[0][31:0];
    case_frames = int'(case_frames_value[8:0]);
    case_band = int'(case_frames_value[19:16]);

    read_words({folder, "/expect.hex"}, count);
    if (count != EXPECT_WORDS) begin
      fail_now($sformatf("case %s: expect.hex holds %0d values, not %0d", name, count, EXPECT_WORDS));
    end
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      case_expect[index] = word_file[index][31:0];
      case_expect_band[index] = word_file[index][31:0];
    end

    case_has_expect_off = file_exists({folder, "/expect_off.hex"});
    if (case_has_expect_off) begin
      read_words({folder, "/expect_off.hex"}, count);
      if (count != EXPECT_WORDS) begin
        fail_now($sformatf("case %s: expect_off.hex holds %0d values, not %0d", name, count, EXPECT_WORDS));
      end
      for (int index = 0; index < EXPECT_WORDS; index++) begin
        case_expect_off[index] = word_file[index][31:0];
      end
    end

    case_has_truth = file_exists({folder, "/truth.hex"});
    if (case_has_truth) begin
      read_words({folder, "/truth.hex"}, count);
      if (count != LANE_COUNT) begin
        fail_now($sformatf("case %s: truth.hex holds %0d lane delays, not %0d", name, count, LANE_COUNT));
      end
      for (int index = 0; index < LANE_COUNT; index++) begin
        case_truth[index] = word_file[index][31:0];
      end
    end

    case_listed.delete();
    if (name == "drops") begin
      read_words({folder, "/drops.hex"}, count);
      if (count == 0) begin
        fail_now("case drops: drops.hex lists no block pair");
      end
      for (int index = 0; index < count; index++) begin
        if (word_file[index] >= case_blocks || (index > 0 && word_file[index] <= word_file[index - 1])) begin
          fail_now("case drops: drops.hex must list block pairs of the case in rising order");
        end
        case_listed.push_back(int'(word_file[index]));
      end
    end else if (case_blocks != case_frames + 1) begin
      fail_now($sformatf("case %s: %0d block pairs for F = %0d", name, case_blocks, case_frames));
    end
  endtask

  function automatic logic [11:0] result_address(input int index);
    return (index < 6) ? 12'h020 + 12'(4 * index) : 12'h040 + 12'(4 * (index - 6));
  endfunction

  function automatic string result_name(input int index);
    case (index)
      0: return "TX_I_DELAY";
      1: return "TX_Q_DELAY";
      2: return "RX_I_DELAY";
      3: return "RX_Q_DELAY";
      4: return "RESIDUAL";
      5: return "PATHS";
      6: return "PATH_DELAY0";
      7: return "PATH_DELAY1";
      8: return "PATH_DELAY2";
      default: return "PATH_DELAY3";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  int          sequence_length;
  int          sequence_kind [SEQUENCE_MAX];
  logic        sequence_write [SEQUENCE_MAX];
  logic [11:0] sequence_address [SEQUENCE_MAX];
  logic [31:0] sequence_wdata [SEQUENCE_MAX];
  int          sequence_waits [SEQUENCE_MAX];
  logic [31:0] sequence_rdata [SEQUENCE_MAX];
  logic        sequence_error [SEQUENCE_MAX];
  int          sequence_edge [SEQUENCE_MAX];
  bit          cancel_after_error;
  bit          vary_attributes;

  task automatic sequence_clear();
    sequence_length = 0;
  endtask

  task automatic sequence_add(input int kind, input logic write, input logic [11:0] address, input logic [31:0] data);
    if (sequence_length == SEQUENCE_MAX) begin
      fail_now("bench: bus sequence too long");
    end
    sequence_kind[sequence_length] = kind;
    sequence_write[sequence_length] = write;
    sequence_address[sequence_length] = address;
    sequence_wdata[sequence_length] = data;
    sequence_waits[sequence_length] = 0;
    sequence_rdata[sequence_length] = '0;
    sequence_error[sequence_length] = 1'b0;
    sequence_edge[sequence_length] = 0;
    sequence_length++;
  endtask

  task automatic sequence_read(input logic [11:0] address);
    sequence_add(KIND_TRANSFER, 1'b0, address, random_word());
  endtask

  task automatic sequence_write_word(input logic [11:0] address, input logic [31:0] data);
    sequence_add(KIND_TRANSFER, 1'b1, address, data);
  endtask

  task automatic drive_address(input int index);
    int kind;
    kind = sequence_kind[index];
    hsel = (kind != KIND_UNSELECTED && kind != KIND_OTHER_SLAVE);
    if (kind == KIND_IDLE) begin
      htrans = 2'b00;
    end else if (kind == KIND_BUSY) begin
      htrans = 2'b01;
    end else if (vary_attributes && random_percent(50)) begin
      htrans = 2'b11;
    end else begin
      htrans = 2'b10;
    end
    hwrite = sequence_write[index];
    haddr = sequence_address[index];
    if (vary_attributes) begin
      hsize = 3'(random_word());
      hburst = 3'(random_word());
      hprot = 4'(random_word());
      hmastlock = 1'(random_word());
    end else begin
      hsize = 3'b010;
      hburst = 3'b000;
      hprot = 4'b0011;
      hmastlock = 1'b0;
    end
  endtask

  task automatic drive_bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'(random_word());
  endtask

  // Single accesses with their checks, also run by the master
  localparam int ACCESS_SEQUENCE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_REFUSED = 3;
  localparam int ACCESS_EXPECT = 4;

  int          access_mode;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  string       access_what;

  // The master runs posted sequences, every address phase right behind the
  // previous one. With bus_aligned set the poster stands at the drive point
  // after an hclk edge and the first address phase starts there.
  bit bus_posted;
  bit bus_aligned;

  task automatic ahb_sequence(input bit aligned);
    bus_aligned = aligned;
    bus_posted = 1'b1;
    wait (!bus_posted);
  endtask

  initial begin : bus_master
    int next;
    int data;
    int waits_left;
    int cycles;
    int edge_index;
    bit presented;
    bit ready;
    logic response;
    logic [31:0] read_data;

    bus_posted = 1'b0;
    access_mode = ACCESS_SEQUENCE;
    forever begin
      wait (bus_posted);
      if (access_mode != ACCESS_SEQUENCE) begin
        sequence_clear();
        if (access_mode == ACCESS_WRITE || access_mode == ACCESS_REFUSED) begin
          sequence_write_word(access_address, access_data);
        end else begin
          sequence_read(access_address);
        end
      end
      next = 0;
      data = -1;
      waits_left = 0;
      cycles = 0;
      presented = 1'b0;
      if (!bus_aligned) begin
        hclk_step();
      end
      if (sequence_length > 0) begin
        drive_address(0);
        presented = 1'b1;
      end

      while (presented || data >= 0) begin
        @(posedge hclk);
        ready = (hready === 1'b1);
        response = hresp;
        read_data = hrdata;
        edge_index = hclk_count;
        #(DRIVE_SKEW_NS);
        cycles++;

        // Data phase
        if (data >= 0) begin
          if (ready) begin
            sequence_rdata[data] = read_data;
            sequence_error[data] = response;
            sequence_edge[data] = edge_index;
            data = -1;
          end else if (sequence_kind[data] == KIND_OTHER_SLAVE) begin
            waits_left--;
            if (waits_left <= 0) begin
              hready_hold = 1'b0;
            end
          end else if (response === 1'b1 && cancel_after_error && presented) begin
            // First ERROR cycle: withdraw the next transfer and present it again afterwards
            drive_bus_idle();
            presented = 1'b0;
          end
        end

        // Address phase
        if (presented && ready) begin
          if (sequence_kind[next] == KIND_TRANSFER || sequence_kind[next] == KIND_OTHER_SLAVE) begin
            data = next;
            hwdata = sequence_write[next] ? sequence_wdata[next] : random_word();
            if (sequence_kind[next] == KIND_OTHER_SLAVE && sequence_waits[next] > 0) begin
              hready_hold = 1'b1;
              waits_left = sequence_waits[next];
            end
          end else begin
            hwdata = random_word();
          end
          next++;
          if (next < sequence_length) begin
            drive_address(next);
          end else begin
            drive_bus_idle();
            presented = 1'b0;
          end
        end else if (!presented && data < 0 && next < sequence_length) begin
          drive_address(next);
          presented = 1'b1;
        end

        if (cycles > 4 * sequence_length + 40) begin
          drive_bus_idle();
          hready_hold = 1'b0;
          fail("AHB-Lite: the slave does not complete its transfers");
          for (int index = 0; index < sequence_length; index++) begin
            sequence_error[index] = 1'b1;
          end
          presented = 1'b0;
          data = -1;
        end
      end

      // Checks of a single access
      case (access_mode)
        ACCESS_READ: begin
          if (sequence_error[0]) begin
            fail($sformatf("read of 0x%03h got ERROR", access_address));
          end
        end
        ACCESS_WRITE: begin
          if (sequence_error[0]) begin
            fail($sformatf("write of 0x%08h to 0x%03h got ERROR", access_data, access_address));
          end
        end
        ACCESS_REFUSED: begin
          if (!sequence_error[0]) begin
            fail($sformatf("write of 0x%08h to 0x%03h (%s) got OKAY, not ERROR", access_data, access_address, access_what));
          end
        end
        ACCESS_EXPECT: begin
          if (sequence_error[0]) begin
            fail($sformatf("%s: read of 0x%03h got ERROR", access_what, access_address));
          end else if ((sequence_rdata[0] & access_mask) !== (access_data & access_mask)) begin
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", access_what, access_address,
                           sequence_rdata[0], access_data, access_mask));
          end
        end
        default: begin
        end
      endcase
      bus_posted = 1'b0;
    end
  end

  task automatic single_access(input int mode, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input string what);
    access_mode = mode;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_what = what;
    ahb_sequence(1'b0);
    access_mode = ACCESS_SEQUENCE;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    single_access(ACCESS_READ, address, '0, '0, "");
    value = sequence_rdata[0];
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    single_access(ACCESS_WRITE, address, value, '0, "");
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] value, input string reason);
    single_access(ACCESS_REFUSED, address, value, '0, reason);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    single_access(ACCESS_EXPECT, address, value, mask, what);
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (2) @(posedge hclk);
    if (irq !== level) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tap streams
  // ---------------------------------------------------------------------------

  bit random_idle;

  task automatic drive_idle_beat();
    tx_tap_valid = 1'b0;
    rx_tap_valid = 1'b0;
    if (random_idle) begin
      tx_tap_data = random_beat();
      rx_tap_data = random_beat();
      tx_tap_frame = random_percent(10);
      rx_tap_frame = random_percent(10);
    end else begin
      tx_tap_frame = 1'b0;
      rx_tap_frame = 1'b0;
    end
  endtask

  // Idles until the drive point of the given clk edge
  task automatic tap_wait_until(input int target);
    while (clk_count < target) begin
      clk_step();
    end
  endtask

  // The sender runs one posted block pair at a time and idles in between. A
  // negative block sends random data, and LONE_BURST sends as many beats of
  // transmit frame marks alone, each a lone mark. Each stream leaves out beats at random
  // after the common first beat. With a lone beat given, the transmit stream
  // carries a second frame mark in that beat while the receive stream carries
  // none, which is a lone mark in the middle of the pair.
  bit tap_posted;
  int tap_target;
  int tap_block;
  int tap_beats;
  int tap_gap_percent;
  int tap_lone_beat;
  int tap_completion;

  // Returns at the drive point after the last beat, with the edge at which
  // the design samples that beat
  task automatic send_pair(input int target, input int block, input int beats, input int gap_percent,
                           input int lone_beat, output int completion);
    tap_target = target;
    tap_block = block;
    tap_beats = beats;
    tap_gap_percent = gap_percent;
    tap_lone_beat = lone_beat;
    tap_posted = 1'b1;
    wait (!tap_posted);
    completion = tap_completion;
  endtask

  initial begin : tap_sender
    int tx_sent;
    int rx_sent;
    bit tx_go;
    bit rx_go;
    tap_posted = 1'b0;
    wait (clocks_running);
    clk_step();
    forever begin
      if (!random_idle && (!tap_posted || clk_count < tap_target - 4)) begin
        // Held idle beats need no update, so the sender sleeps until shortly
        // before the next pair
        drive_idle_beat();
        if (!tap_posted) begin
          wait (tap_posted);
        end else begin
          #((tap_target - clk_count - 3) * clk_period_ns);
        end
        clk_step();
      end else if (!tap_posted || clk_count < tap_target) begin
        drive_idle_beat();
        clk_step();
      end else if (tap_block == LONE_BURST) begin
        for (int beat = 0; beat < tap_beats; beat++) begin
          drive_idle_beat();
          tx_tap_valid = 1'b1;
          tx_tap_frame = 1'b1;
          tx_tap_data = random_beat();
          tap_completion = clk_count;
          clk_step();
        end
        tap_posted = 1'b0;
      end else begin
        tx_sent = 0;
        rx_sent = 0;
        while (tx_sent < tap_beats || rx_sent < tap_beats) begin
          if (tx_sent == 0 && rx_sent == 0) begin
            tx_go = 1'b1;
            rx_go = 1'b1;
          end else begin
            tx_go = tx_sent < tap_beats && !random_percent(tap_gap_percent);
            rx_go = rx_sent < tap_beats && !random_percent(tap_gap_percent);
          end
          if (tap_lone_beat > 0 && tx_sent == tap_lone_beat) begin
            tx_go = 1'b1;
            rx_go = 1'b0;
          end

          drive_idle_beat();
          tx_tap_valid = tx_go;
          rx_tap_valid = rx_go;
          if (tx_go) begin
            tx_tap_data = (tap_block < 0) ? random_beat() : tx_beats[tap_block * BLOCK_BEATS + tx_sent][63:0];
            tx_tap_frame = (tx_sent == 0) || (tap_lone_beat > 0 && tx_sent == tap_lone_beat);
          end
          if (rx_go) begin
            rx_tap_data = (tap_block < 0) ? random_beat() : rx_beats[tap_block * BLOCK_BEATS + rx_sent][63:0];
            rx_tap_frame = (rx_sent == 0);
          end

          tap_completion = clk_count;
          clk_step();
          if (tx_go) begin
            tx_sent++;
          end
          if (rx_go) begin
            rx_sent++;
          end
        end
        tap_posted = 1'b0;
      end
    end
  end

  // Random block pairs with random gaps while traffic_on is set
  bit traffic_on;
  bit traffic_busy;

  task automatic traffic_loop();
    int completion;
    traffic_busy = 1'b1;
    clk_step();
    while (traffic_on) begin
      send_pair(0, -1, BLOCK_BEATS, 15, 0, completion);
      tap_wait_until(clk_count + 40 + int'(random_word() % 200));
    end
    traffic_busy = 1'b0;
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait (!traffic_busy);
  endtask

  // ---------------------------------------------------------------------------
  // Stage-1 bookkeeping
  // ---------------------------------------------------------------------------

  // Stage 1 of a frame pair starts a fixed latency after its block pair is
  // complete, or P cycles after the previous start, whichever is later. The
  // bench tracks these starts less that latency, so differences are exact.
  int  frames_formed;
  int  frames_needed;
  int  first_stage1;
  int  last_stage1;
  bit  previous_held;
  int  drops_expected;
  bit  capture_armed;

  task automatic bookkeeping_reset(input int frames);
    frames_formed = 0;
    frames_needed = frames;
    first_stage1 = 0;
    last_stage1 = 0;
    previous_held = 1'b0;
    drops_expected = 0;
    capture_armed = 1'b1;
  endtask

  task automatic note_complete(input int completion);
    int start;
    if (!capture_armed) begin
      return;
    end
    if (previous_held) begin
      if (frames_formed == 0) begin
        start = completion;
        first_stage1 = start;
      end else begin
        start = (last_stage1 + frame_pair_cycles > completion) ? last_stage1 + frame_pair_cycles : completion;
      end
      last_stage1 = start;
      frames_formed++;
      if (frames_formed == frames_needed) begin
        capture_armed = 1'b0;
      end
    end
    previous_held = 1'b1;
  endtask

  task automatic note_drop();
    if (capture_armed) begin
      drops_expected++;
    end
    previous_held = 1'b0;
  endtask

  function automatic int expected_run_cycles();
    return last_stage1 - first_stage1;
  endfunction

  // With late_block_edge set, the late block pair ends with the beat that the
  // design samples at that clk edge
  int late_block_edge;

  // Delivers the loaded case for a run started just before
  task automatic deliver_case(input int schedule, input int gap_percent, input int late_block);
    int first_edge;
    int target;
    int completion;
    clk_step();
    first_edge = clk_count + ARM_MARGIN;
    for (int block = 0; block < case_blocks; block++) begin
      if (schedule == SCHEDULE_NOMINAL) begin
        target = first_edge + block * frame_pair_cycles;
      end else if (block == 0) begin
        target = first_edge;
      end else if (frames_formed == 0) begin
        target = clk_count;
      end else begin
        target = last_stage1 + STAGE1_CLEAR;
      end
      if (block == late_block) begin
        target = (late_block_edge > 0) ? late_block_edge - (BLOCK_BEATS - 1)
                                       : last_stage1 + frame_pair_cycles + LATE_CYCLES;
      end
      send_pair(target, block, BLOCK_BEATS, gap_percent, 0, completion);
      note_complete(completion);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // What the result registers and STATUS should show between runs
  logic [31:0] held_result [RESULT_COUNT];
  logic [31:0] held_run_cycles;
  logic [15:0] held_dropped;
  logic [1:0]  held_flags;
  bit          held_done;
  bit          held_pending;

  task automatic hold_reset_values();
    for (int index = 0; index < RESULT_COUNT; index++) begin
      held_result[index] = '0;
    end
    held_run_cycles = '0;
    held_dropped = '0;
    held_flags = '0;
    held_done = 1'b0;
    held_pending = 1'b0;
  endtask

  task automatic hold_case_results(input int run_cycles, input int dropped);
    for (int index = 0; index < RESULT_COUNT; index++) begin
      held_result[index] = case_expect[index];
    end
    held_run_cycles = 32'(run_cycles);
    held_dropped = 16'(dropped);
    held_flags = case_expect[10][3:2];
    held_done = 1'b1;
    held_pending = 1'b1;
  endtask

  // A start clears done and both flags at once
  task automatic note_start();
    held_flags = '0;
    held_done = 1'b0;
  endtask

  // Every result register, the dropped count and the flags against the held values
  task automatic check_held_work(input string what, input bit with_run_cycles);
    logic [31:0] seen;
    logic [31:0] mask;
    for (int index = 0; index < RESULT_COUNT; index++) begin
      read_register(result_address(index), seen);
      mask = (index == 5) ? 32'h0000_000F : 32'hFFFF_FFFF;
      if ((seen & mask) !== (held_result[index] & mask)) begin
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, result_name(index), seen, held_result[index]));
      end
    end
    if (with_run_cycles) begin
      read_register(ADDRESS_RUN_CYCLES, seen);
      if (seen !== held_run_cycles) begin
        fail($sformatf("%s: RUN_CYCLES reads %0d, expected %0d", what, seen, held_run_cycles));
      end
    end
    read_register(ADDRESS_STATUS, seen);
    if (seen[31:16] !== held_dropped || seen[3:2] !== held_flags) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected dropped count %0d and flags no_fit %b no_sep %b", what, seen,
                     held_dropped, held_flags[0], held_flags[1]));
    end
  endtask

  // The heavier checks run in processes of their own and are posted to,
  // because Verilator copies a task's body into every place that calls it.
  string check_held_what;
  bit check_held_with_run_cycles;
  bit check_held_posted;

  task automatic check_held(input string what, input bit with_run_cycles);
    check_held_what = what;
    check_held_with_run_cycles = with_run_cycles;
    check_held_posted = 1'b1;
    wait (!check_held_posted);
  endtask

  initial begin : check_held_process
    check_held_posted = 1'b0;
    forever begin
      wait (check_held_posted);
      check_held_work(check_held_what, check_held_with_run_cycles);
      check_held_posted = 1'b0;
    end
  end


  // Start write followed at once by two status reads. With frames_with_start
  // set, the FRAMES write of the case goes in the address phase right before
  // the start, so the run must take the value of that write.
  int start_hclk_edge;
  bit frames_with_start;

  task automatic start_run(input string what);
    int first;
    sequence_clear();
    if (frames_with_start) begin
      sequence_write_word(ADDRESS_FRAMES, case_frames_value);
    end
    first = sequence_length;
    sequence_write_word(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
    sequence_read(ADDRESS_STATUS);
    sequence_read(ADDRESS_STATUS);
    ahb_sequence(1'b0);
    start_hclk_edge = sequence_edge[first];
    if (frames_with_start && sequence_error[0]) begin
      fail($sformatf("%s: FRAMES write of 0x%08h right before the start got ERROR", what, case_frames_value));
    end
    if (sequence_error[first]) begin
      fail($sformatf("%s: start write got ERROR", what));
    end
    note_start();
    for (int index = first + 1; index < first + 3; index++) begin
      if (sequence_rdata[index][3:0] !== 4'b0001) begin
        fail($sformatf("%s: status read %0d after the start reads 0x%08h, expected busy 1, done 0, no_fit 0, no_sep 0",
                       what, index - first, sequence_rdata[index]));
      end
    end
  endtask

  task automatic configure_frames(input logic [31:0] value);
    sequence_clear();
    sequence_write_word(ADDRESS_FRAMES, value);
    sequence_read(ADDRESS_FRAMES);
    ahb_sequence(1'b0);
    if (sequence_error[0] || sequence_rdata[1] !== (value & FRAMES_FIELDS)) begin
      fail($sformatf("FRAMES write of 0x%08h: response %b, reads back 0x%08h", value, sequence_error[0], sequence_rdata[1]));
    end
  endtask

  // A FRAMES value that differs from the given one in both fields
  function automatic logic [31:0] other_frames(input logic [31:0] value);
    logic [31:0] other;
    other = (value[8:0] == 9'd3) ? 32'd4 : 32'd3;
    other[19:16] = ~value[19:16];
    return other;
  endfunction

  // Orders that the interface document defines while busy
  task automatic busy_checks(input logic [31:0] frames_value, input string what);
    write_refused(ADDRESS_FRAMES, other_frames(frames_value), "FRAMES while busy");
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, frames_value, {what, ", FRAMES after a refused write"});
    write_refused(ADDRESS_CONTROL, CONTROL_START, "start while busy");
    expect_register(ADDRESS_CONTROL, 32'h7, CONTROL_IRQ_ENABLE, {what, ", CONTROL after a refused start"});
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h1, {what, ", status during the run"});
    check_held({what, ", results of the previous run during the run"}, 1'b1);

    // The IRQ clear comes last and hwdata keeps its 1 on the idle bus, so a
    // clear taken outside a data phase would also clear the IRQ[0] of the result.
    write_register(ADDRESS_IRQ, 32'h1);
    held_pending = 1'b0;
  endtask

  // Waits for irq, with the interrupt enabled; returns the edge at which it is seen
  task automatic wait_irq(input int bound, output int seen_edge, output bit seen);
    int deadline;
    deadline = clk_count + bound;
    seen = 1'b0;
    seen_edge = 0;
    while (clk_count < deadline) begin
      @(posedge hclk);
      if (irq === 1'b1) begin
        seen = 1'b1;
        seen_edge = hclk_count;
        return;
      end
    end
  endtask

  // Results of the loaded case after irq
  task automatic check_run_work(input string what, input int dropped, input int run_cycles);
    logic [31:0] seen;
    read_register(ADDRESS_STATUS, seen);
    if (seen[1:0] !== 2'b10) begin
      fail($sformatf("%s: STATUS reads 0x%08h after irq, expected busy 0 and done 1", what, seen));
    end
    hold_case_results(run_cycles, dropped);
    check_held(what, 1'b1);
    expect_register(ADDRESS_IRQ, 32'h1, 32'h1, {what, ", IRQ after the run"});

    // Clear the interrupt
    write_register(ADDRESS_IRQ, 32'h1);
    held_pending = 1'b0;
    expect_register(ADDRESS_IRQ, 32'h1, 32'h0, {what, ", IRQ after clearing"});
    expect_irq(1'b0, {what, ", after clearing IRQ"});
    expect_register(ADDRESS_STATUS, 32'h3, 32'h2, {what, ", done after clearing IRQ"});
  endtask

  string check_run_what;
  int check_run_dropped;
  int check_run_run_cycles;
  bit check_run_posted;

  task automatic check_run(input string what, input int dropped, input int run_cycles);
    check_run_what = what;
    check_run_dropped = dropped;
    check_run_run_cycles = run_cycles;
    check_run_posted = 1'b1;
    wait (!check_run_posted);
  endtask

  initial begin : check_run_process
    check_run_posted = 1'b0;
    forever begin
      wait (check_run_posted);
      check_run_work(check_run_what, check_run_dropped, check_run_run_cycles);
      check_run_posted = 1'b0;
    end
  end


  // One whole run of the loaded case, with the hclk edges of its last block
  // pair and of its irq counted from the start
  int last_delivered_edges;
  int last_done_edges;

  task automatic run_case_work(input int schedule, input int gap_percent, input bit with_busy_checks);
    int  seen_edge;
    bit  seen;
    string what;
    what = {"case ", case_name};
    step({what, ": configure and start"}, 20000);
    if (!frames_with_start) begin
      configure_frames(case_frames_value);
    end
    bookkeeping_reset(case_frames);
    start_run(what);

    step({what, ": deliver blocks"}, (case_blocks + 2) * frame_pair_cycles + 3 * LATE_CYCLES);
    fork
      begin
        deliver_case(schedule, gap_percent, -1);
        last_delivered_edges = hclk_count - start_hclk_edge;
      end
      if (with_busy_checks) begin
        busy_checks(case_frames_value, what);
      end
    join

    step({what, ": wait for the results"}, 2 * frame_pair_cycles + RESULT_BOUND);
    wait_irq(2 * frame_pair_cycles + RESULT_BOUND, seen_edge, seen);
    if (!seen) begin
      fail_now($sformatf("%s: no irq within %0d clk cycles of the last block pair", what, 2 * frame_pair_cycles + RESULT_BOUND));
    end
    last_done_edges = seen_edge - start_hclk_edge;
    step({what, ": check"}, 20000);
    check_run(what, 0, expected_run_cycles());
  endtask

  int run_case_schedule;
  int run_case_gap_percent;
  bit run_case_with_busy_checks;
  bit run_case_posted;

  task automatic run_case(input int schedule, input int gap_percent, input bit with_busy_checks);
    run_case_schedule = schedule;
    run_case_gap_percent = gap_percent;
    run_case_with_busy_checks = with_busy_checks;
    run_case_posted = 1'b1;
    wait (!run_case_posted);
  endtask

  initial begin : run_case_process
    run_case_posted = 1'b0;
    forever begin
      wait (run_case_posted);
      run_case_work(run_case_schedule, run_case_gap_percent, run_case_with_busy_checks);
      run_case_posted = 1'b0;
    end
  end


  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real rst_n_length_ns;
  int  hresetn_cycles;
  int  both_hresetn_cycles;

  task automatic compute_reset_lengths();
    rst_n_length_ns = 10.0 * clk_period_ns;
    if (4.0 * HCLK_PERIOD_NS > rst_n_length_ns) begin
      rst_n_length_ns = 4.0 * HCLK_PERIOD_NS;
    end
    hresetn_cycles = 4;
    while (hresetn_cycles * HCLK_PERIOD_NS < 4.0 * clk_period_ns) begin
      hresetn_cycles++;
    end
    both_hresetn_cycles = hresetn_cycles;
    while (both_hresetn_cycles * HCLK_PERIOD_NS < rst_n_length_ns) begin
      both_hresetn_cycles++;
    end
  endtask

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Power-up, ID and pass-through latency
  // ---------------------------------------------------------------------------

  int passthrough_cycles;

  task automatic power_up();
    logic [31:0] seen;
    step("power-up", 2000);
    hold_reset_values();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    hclk_step();
    hresetn = 1'b1;
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;

    // The main side is out of reset once STATUS[4] reads 0
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_STATUS, seen);
      if (seen[STATUS_MAIN_RESET] === 1'b0) begin
        break;
      end
      if (attempt == 39) begin
        fail_now($sformatf("STATUS reads 0x%08h 80 ns after reset, main clock still in reset", seen));
      end
    end
  endtask

  task automatic read_identity();
    logic [31:0] seen;
    step("ID", 1000);
    read_register(ADDRESS_ID, seen);
    if (seen[31:16] !== 16'h534B || seen[15:8] !== ID_REVISION) begin
      fail_now($sformatf("ID reads 0x%08h, expected 0x534B%02hLL", seen, ID_REVISION));
    end
    lanes = int'(seen[7:0]);
    if (lanes != 1 && lanes != 2 && lanes != 4) begin
      fail_now($sformatf("ID reports LANES = %0d, expected 1, 2 or 4", lanes));
    end
    frame_pair_cycles = 4608 + 2048 / lanes;
    step("test", 1000);
  endtask

  // A marked beat on both taps, timed from the input to the output ports
  task automatic measure_passthrough();
    logic [63:0] probe;
    int sampled;
    step("pass-through", 100);
    clk_step();
    probe = random_beat();
    tx_tap_valid = 1'b0;
    rx_tap_valid = 1'b0;
    tx_tap_data = probe;
    rx_tap_data = ~probe;
    sampled = clk_count;
    clk_step();
    tx_tap_data = ~probe;
    rx_tap_data = probe;
    passthrough_cycles = -1;
    for (int cycle = 1; cycle <= 16; cycle++) begin
      @(posedge clk);
      if (tx_mon_data === probe && rx_mon_data === ~probe) begin
        passthrough_cycles = clk_count - sampled;
        break;
      end
    end
    if (passthrough_cycles < 0) begin
      fail("pass-through: the marked beat never reached the monitor outputs");
    end
    #(DRIVE_SKEW_NS);
    $display("FIGURE passthrough_cycles %0d", passthrough_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int seen_edge;
    bit seen;
    logic [31:0] run_cycles;
    load_case("workload");
    random_idle = 1'b0;

    step("workload: configure and start", 20000);
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    start_run("workload");

    step("workload: deliver blocks", (case_blocks + 2) * frame_pair_cycles);
    fork
      deliver_case(SCHEDULE_NOMINAL, 0, -1);
      busy_checks(case_frames_value, "workload");
    join

    step("workload: wait for the results", 2 * frame_pair_cycles + RESULT_BOUND);
    wait_irq(2 * frame_pair_cycles + RESULT_BOUND, seen_edge, seen);
    if (!seen) begin
      fail_now("workload: no irq after the last block pair");
    end

    step("workload: check", 20000);
    if (expected_run_cycles() != (case_frames - 1) * frame_pair_cycles) begin
      fail("bench: nominal schedule did not give exact frame-pair intervals");
    end
    check_run("workload", 0, expected_run_cycles());
    read_register(ADDRESS_RUN_CYCLES, run_cycles);
    $display("FIGURE frame_pair_cycles %0.2f", real'(run_cycles) / real'(case_frames - 1));
    $display("FIGURE lanes %0d", lanes);
  endtask

  // Largest distance of a lane delay from the injected one, in 1/256 sample
  int band_error;

  task automatic note_band_error();
    logic [31:0] seen;
    int distance;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      read_register(result_address(lane), seen);
      distance = int'($signed(seen)) - int'($signed(case_truth[lane]));
      if (distance < 0) begin
        distance = -distance;
      end
      if (distance > band_error) begin
        band_error = distance;
      end
    end
  endtask

  string run_names [$];

  task automatic test_results();
    string names;
    string name;
    if (!$value$plusargs("names=%s", names)) begin
      fail_now("test results needs +names=CASE,CASE,...");
    end
    name = "";
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (name.len() > 0) begin
          run_names.push_back(name);
        end
        name = "";
      end else begin
        name = {name, string'(names[index])};
      end
    end

    band_error = -1;
    foreach (run_names[position]) begin
      load_case(run_names[position]);
      random_idle = (case_frames <= 32);
      run_case(SCHEDULE_EARLY, 5 * (position % 4), 1'b1);
      if (case_has_truth) begin
        note_band_error();
      end
    end
    if (band_error >= 0) begin
      $display("FIGURE band_error %0d", band_error);
    end
  endtask

  function automatic string drop_way_name(input int way);
    case (way)
      DROP_STAGE1: return "during stage 1";
      DROP_WAITING: return "while a complete pair waits";
      DROP_LONE: return "by a lone mark";
      default: return "by an early frame mark";
    endcase
  endfunction

  // Drops, each made in one of the ways that the interface document lists
  task automatic test_drops();
    int  method_used [4];
    int  listed_index;
    int  target;
    int  completion;
    int  method;
    int  seen_edge;
    bit  seen;
    bit  listed;
    bit  stacked;

    load_case("drops");
    random_idle = 1'b1;
    for (int index = 0; index < 4; index++) begin
      method_used[index] = 0;
    end

    step("drops: configure and start", 20000);
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    start_run("drops");

    step("drops: deliver blocks", (case_blocks + 4) * frame_pair_cycles + 2 * LATE_CYCLES + BURST_MARKS);
    clk_step();

    // Lone marks in every beat take the dropped count to its saturation.
    // They come before the first pair, so they delay no frame pair.
    send_pair(clk_count + ARM_MARGIN, LONE_BURST, BURST_MARKS, 0, 0, completion);
    for (int mark = 0; mark < BURST_MARKS; mark++) begin
      note_drop();
    end
    listed_index = 0;
    stacked = 1'b0;
    for (int block = 0; block < case_blocks; block++) begin
      listed = listed_index < case_listed.size() && case_listed[listed_index] == block;
      if (!listed) begin
        // Accepted pair: right behind the previous one until the first frame
        // pair, later after the last stage 1, and the last one late
        if (frames_formed == 0) begin
          target = clk_count;
        end else begin
          target = last_stage1 + STAGE1_CLEAR;
        end
        if (block == case_blocks - 1 && previous_held) begin
          target = last_stage1 + frame_pair_cycles + LATE_CYCLES;
        end
        send_pair(target, block, BLOCK_BEATS, 10, 0, completion);
        note_complete(completion);
        continue;
      end

      // Choose the first unused way that the present state allows
      listed_index++;
      method = -1;
      for (int pass = 0; pass < 2 && method < 0; pass++) begin
        for (int candidate = 0; candidate < 4 && method < 0; candidate++) begin
          if (pass == 0 && method_used[candidate] > 0) begin
            continue;
          end
          if (candidate == DROP_STAGE1 && previous_held && frames_formed > 0 && last_stage1 + STAGE1_HIT > clk_count + 4) begin
            method = candidate;
          end else if (candidate == DROP_WAITING && previous_held && frames_formed > 1 && last_stage1 > clk_count + 400) begin
            method = candidate;
          end else if (candidate == DROP_LONE || candidate == DROP_INTERRUPTED) begin
            method = candidate;
          end
        end
      end
      method_used[method]++;

      case (method)
        DROP_STAGE1: begin
          send_pair(last_stage1 + STAGE1_HIT, block, BLOCK_BEATS, 0, 0, completion);
          note_drop();
        end
        DROP_WAITING: begin
          send_pair(clk_count + 100, block, BLOCK_BEATS, 0, 0, completion);
          note_drop();
        end
        DROP_LONE: begin
          send_pair(last_stage1 + STAGE1_CLEAR, block, BLOCK_BEATS, 0, BLOCK_BEATS / 2, completion);
          note_drop();
        end
        default: begin
          // A pair in progress is cut short by this one
          send_pair(last_stage1 + STAGE1_CLEAR, -1, 20, 0, 0, completion);
          send_pair(0, block, BLOCK_BEATS, 0, 0, completion);
          note_drop();
        end
      endcase

      // The first drop also carries random pairs dropped in the ways not yet
      // seen, since the sequence is broken there anyway
      if (!stacked && listed_index == 1) begin
        stacked = 1'b1;
        if (method == DROP_STAGE1 && last_stage1 + STAGE1_HIT + 120 > clk_count) begin
          send_pair(last_stage1 + STAGE1_HIT + 120, -1, BLOCK_BEATS, 0, 0, completion);
          note_drop();
        end
        if (method == DROP_WAITING) begin
          send_pair(last_stage1 + STAGE1_HIT, -1, BLOCK_BEATS, 0, 0, completion);
          note_drop();
          method_used[DROP_STAGE1]++;
        end
        send_pair(last_stage1 + STAGE1_CLEAR, -1, BLOCK_BEATS, 0, 5, completion);
        note_drop();
        method_used[DROP_LONE]++;
        send_pair(clk_count + 100, -1, 30, 0, 0, completion);
        send_pair(0, -1, BLOCK_BEATS, 0, 0, completion);
        note_drop();
        method_used[DROP_INTERRUPTED]++;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (method_used[index] == 0) begin
        fail($sformatf("bench: this case leaves the drop %s untried", drop_way_name(index)));
      end
    end

    step("drops: wait for the results", 2 * frame_pair_cycles + RESULT_BOUND);
    wait_irq(2 * frame_pair_cycles + RESULT_BOUND, seen_edge, seen);
    if (!seen) begin
      fail_now("drops: no irq after the last block pair");
    end
    step("drops: check", 20000);
    check_run("drops", (drops_expected > 65535) ? 65535 : drops_expected, expected_run_cycles());
    $display("drops: %0d drops made, RUN_CYCLES %0d with one pair %0d cycles late", drops_expected,
             expected_run_cycles(), LATE_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Reset tests
  // ---------------------------------------------------------------------------

  function automatic string reset_label(input int kind);
    case (kind)
      RESET_MAIN: return "rst_n";
      RESET_FABRIC: return "hresetn";
      default: return "both resets";
    endcase
  endfunction

  // Asserts the reset of the given kind at the drive point after an hclk
  // edge, at its minimum length. rst_n alone may start later by delay_ns and
  // runs on by itself; otherwise the task returns at the drive point where
  // hresetn is released.
  task automatic apply_reset(input int kind, input real delay_ns);
    if (kind == RESET_MAIN) begin
      fork
        begin
          #(delay_ns);
          pulse_rst_n(rst_n_length_ns);
        end
      join_none
      return;
    end
    hresetn = 1'b0;
    if (kind == RESET_BOTH) begin
      fork
        pulse_rst_n(rst_n_length_ns);
      join_none
    end
    repeat ((kind == RESET_BOTH) ? both_hresetn_cycles : hresetn_cycles) hclk_step();
    hresetn = 1'b1;
  endtask

  // rst_n seen from hclk: STATUS[4] rises within three hclk cycles and busy
  // clears with it, then falls once the main side is out of reset. A FRAMES
  // write is refused until then and taken in the first cycle after.
  task automatic follow_main_reset_work(input int frames_value, input bit at_assertion, input string what);
    int asserted_edge;
    int rise_edge;
    int taken_edge;
    int released_by;
    asserted_edge = hclk_count;

    sequence_clear();
    for (int index = 0; index < 8; index++) begin
      sequence_read(ADDRESS_STATUS);
    end
    ahb_sequence(1'b1);
    rise_edge = -1;
    for (int index = 0; index < 8; index++) begin
      if (sequence_rdata[index][STATUS_MAIN_RESET] === 1'b1) begin
        if (rise_edge < 0) begin
          rise_edge = sequence_edge[index];
        end
        if (sequence_rdata[index][STATUS_BUSY] !== 1'b0) begin
          fail($sformatf("%s: STATUS reads 0x%08h, busy set while the main clock is in reset", what, sequence_rdata[index]));
        end
      end
    end
    if (at_assertion && (rise_edge < 0 || rise_edge > asserted_edge + 5)) begin
      fail($sformatf("%s: STATUS[4] did not rise within three hclk cycles of rst_n", what));
    end

    // Writes in every cycle until one is taken. The bound allows for the
    // reset, the clk synchronizer, a phase step, the three hclk cycles of the
    // flag and one refused write.
    released_by = asserted_edge + $rtoi($ceil(((at_assertion ? rst_n_length_ns : 0.0) + 3.0 * clk_period_ns) / HCLK_PERIOD_NS))
                  + 1 + 3 + 5;
    taken_edge = -1;
    for (int attempt = 0; attempt < 8 && taken_edge < 0; attempt++) begin
      sequence_clear();
      for (int index = 0; index < 4; index++) begin
        sequence_write_word(ADDRESS_FRAMES, 32'(frames_value));
      end
      ahb_sequence(1'b1);
      for (int index = 0; index < 4; index++) begin
        if (!sequence_error[index] && taken_edge < 0) begin
          taken_edge = sequence_edge[index];
        end else if (sequence_error[index] && taken_edge >= 0) begin
          fail($sformatf("%s: FRAMES write refused after an earlier one was taken", what));
        end
      end
    end
    if (taken_edge < 0 || taken_edge > released_by) begin
      fail($sformatf("%s: first FRAMES write taken at hclk edge %0d, bound %0d (%0d at the start)", what, taken_edge,
                     released_by, asserted_edge));
    end
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'(frames_value), {what, ", FRAMES after the first write taken"});
    expect_register(ADDRESS_STATUS, 32'h11, 32'h0, {what, ", STATUS after rst_n"});
  endtask

  int follow_main_reset_frames_value;
  bit follow_main_reset_at_assertion;
  string follow_main_reset_what;
  bit follow_main_reset_posted;

  task automatic follow_main_reset(input int frames_value, input bit at_assertion, input string what);
    follow_main_reset_frames_value = frames_value;
    follow_main_reset_at_assertion = at_assertion;
    follow_main_reset_what = what;
    follow_main_reset_posted = 1'b1;
    wait (!follow_main_reset_posted);
  endtask

  initial begin : follow_main_reset_process
    follow_main_reset_posted = 1'b0;
    forever begin
      wait (follow_main_reset_posted);
      follow_main_reset_work(follow_main_reset_frames_value, follow_main_reset_at_assertion, follow_main_reset_what);
      follow_main_reset_posted = 1'b0;
    end
  end


  // hresetn seen from the bus: a write and its read back in the first cycle
  // after release, every register at its reset value
  task automatic follow_fabric_reset_work(input int kind, input int frames_value, input string what);
    logic [31:0] seen;
    hold_reset_values();
    sequence_clear();
    if (kind == RESET_BOTH) begin
      sequence_write_word(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
      sequence_read(ADDRESS_CONTROL);
    end else begin
      sequence_write_word(ADDRESS_FRAMES, 32'(frames_value));
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    end
    sequence_read(ADDRESS_IRQ);
    ahb_sequence(1'b1);
    if (sequence_error[0] || sequence_error[1]) begin
      fail($sformatf("%s: transfer in the first cycle after hresetn got ERROR", what));
    end
    if (kind == RESET_BOTH && sequence_rdata[1][2:0] !== 3'b010) begin
      fail($sformatf("%s: CONTROL reads 0x%08h after the first write", what, sequence_rdata[1]));
    end
    if (kind != RESET_BOTH && sequence_rdata[1] !== 32'(frames_value)) begin
      fail($sformatf("%s: FRAMES reads 0x%08h after writing 0x%08h in the first cycle", what, sequence_rdata[1], frames_value));
    end
    if (sequence_rdata[sequence_length - 1][1:0] !== 2'b00) begin
      fail($sformatf("%s: IRQ reads 0x%08h after hresetn", what, sequence_rdata[sequence_length - 1]));
    end

    if (kind == RESET_BOTH) begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        read_register(ADDRESS_STATUS, seen);
        if (seen[STATUS_MAIN_RESET] === 1'b0) begin
          break;
        end
        if (seen[STATUS_BUSY] !== 1'b0) begin
          fail($sformatf("%s: STATUS reads 0x%08h, busy during reset", what, seen));
        end
      end
      configure_frames(frames_value);
    end
    expect_register(ADDRESS_STATUS, 32'hFFFF_001F, 32'h0, {what, ", STATUS after hresetn"});
    check_held({what, ", results after hresetn"}, 1'b1);
  endtask

  int follow_fabric_reset_kind;
  int follow_fabric_reset_frames_value;
  string follow_fabric_reset_what;
  bit follow_fabric_reset_posted;

  task automatic follow_fabric_reset(input int kind, input int frames_value, input string what);
    follow_fabric_reset_kind = kind;
    follow_fabric_reset_frames_value = frames_value;
    follow_fabric_reset_what = what;
    follow_fabric_reset_posted = 1'b1;
    wait (!follow_fabric_reset_posted);
  endtask

  initial begin : follow_fabric_reset_process
    follow_fabric_reset_posted = 1'b0;
    forever begin
      wait (follow_fabric_reset_posted);
      follow_fabric_reset_work(follow_fabric_reset_kind, follow_fabric_reset_frames_value, follow_fabric_reset_what);
      follow_fabric_reset_posted = 1'b0;
    end
  end


  // No run may follow a reset by itself
  task automatic quiet_window_work(input int cycles, input string what);
    int deadline;
    deadline = clk_count + cycles;
    while (clk_count < deadline) begin
      @(posedge hclk);
      if (irq !== held_pending) begin
        fail($sformatf("%s: irq is %b with no run in progress", what, irq));
        break;
      end
    end
    expect_register(ADDRESS_STATUS, 32'h3, {30'h0, held_done, 1'b0}, {what, ", STATUS after the quiet window"});
    expect_register(ADDRESS_IRQ, 32'h1, {31'h0, held_pending}, {what, ", IRQ after the quiet window"});
    check_held({what, ", results after the quiet window"}, 1'b1);
  endtask

  int quiet_window_cycles;
  string quiet_window_what;
  bit quiet_window_posted;

  task automatic quiet_window(input int cycles, input string what);
    quiet_window_cycles = cycles;
    quiet_window_what = what;
    quiet_window_posted = 1'b1;
    wait (!quiet_window_posted);
  endtask

  initial begin : quiet_window_process
    quiet_window_posted = 1'b0;
    forever begin
      wait (quiet_window_posted);
      quiet_window_work(quiet_window_cycles, quiet_window_what);
      quiet_window_posted = 1'b0;
    end
  end


  // Follows a reset just applied at the drive point
  task automatic follow_reset(input int kind, input int frames_value, input string what);
    if (kind == RESET_MAIN) begin
      follow_main_reset(frames_value, 1'b1, what);
    end else begin
      follow_fabric_reset(kind, frames_value, what);
    end
  endtask

  // A full run with a reset at a given hclk edge after the start, taken from
  // a clean run of the same case, so the reset falls before, during or after
  // the result return
  int done_frames_min;
  int delivered_frames_min;
  int done_low_receive;

  task automatic run_with_reset(input int kind, input string name, input int offset, input string what);
    int  reference;
    int  reset_edge;
    bit  seen;
    bit  delivered;
    logic [31:0] status;
    load_case(name);
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    start_run(what);
    reference = (name == "low_receive") ? done_low_receive : done_frames_min;
    delivered = 1'b0;
    fork
      begin
        deliver_case(SCHEDULE_EARLY, 0, -1);
        delivered = 1'b1;
      end
    join_none

    reset_edge = start_hclk_edge + reference + offset;
    seen = 1'b0;
    while (hclk_count < reset_edge) begin
      hclk_step();
      if (irq === 1'b1 && !seen) begin
        seen = 1'b1;
        if (hclk_count < start_hclk_edge + reference - 3) begin
          fail($sformatf("%s: irq %0d hclk cycles before the clean run of the case", what,
                         start_hclk_edge + reference - hclk_count));
        end
      end
    end
    if (!delivered) begin
      fail_now("bench: blocks still being delivered at the reset");
    end
    apply_reset(kind, 0.37 * HCLK_PERIOD_NS);

    if (kind == RESET_MAIN) begin
      // Either the whole result arrived or none of it
      follow_main_reset(case_frames, 1'b1, what);
      read_register(ADDRESS_STATUS, status);
      if (status[STATUS_DONE] === 1'b1) begin
        hold_case_results(expected_run_cycles(), 0);
      end else if (seen) begin
        fail($sformatf("%s: irq was seen before rst_n, but done reads 0 after it", what));
      end
      check_held({what, ", results after rst_n"}, 1'b1);
      quiet_window(200, what);
      if (held_pending) begin
        write_register(ADDRESS_IRQ, 32'h1);
        held_pending = 1'b0;
      end
    end else begin
      // The main side may still finish the solve or fit of the aborted run
      // before the next one can use the accumulator, so the window lasts as
      // long as the clean run had left.
      follow_fabric_reset(kind, case_frames, what);
      quiet_window(200 + ((offset < 0) ? $rtoi(-offset * HCLK_PERIOD_NS / clk_period_ns) : 0), what);
    end
  endtask

  task automatic test_reset(input int kind);
    string label;
    string what;
    int    completion;
    label = reset_label(kind);
    compute_reset_lengths();
    random_idle = 1'b1;
    hold_reset_values();

    // Clean run: results to keep and the time of their return
    load_case("frames_min");
    run_case(SCHEDULE_EARLY, 0, 1'b0);
    done_frames_min = last_done_edges;
    delivered_frames_min = last_delivered_edges;

    // Reset in mid-run with blocks arriving. The aborted run needs four frame
    // pairs, so it would take blocks of the next run if it went on.
    what = {label, " in mid-run"};
    step(what, 10 * frame_pair_cycles + RESULT_BOUND);
    load_case("no_rotation");
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    start_run(what);
    fork
      begin
        clk_step();
        send_pair(clk_count + ARM_MARGIN, 0, BLOCK_BEATS, 10, 0, completion);
        note_complete(completion);
        for (int block = 1; block < 3; block++) begin
          send_pair(frames_formed == 0 ? clk_count : last_stage1 + STAGE1_CLEAR, block, BLOCK_BEATS, 10, 0, completion);
          note_complete(completion);
        end
        send_pair(last_stage1 + STAGE1_CLEAR, 3, BLOCK_BEATS, 10, 0, completion);
      end
      begin
        wait (frames_formed == 2);
        wait (clk_count > last_stage1 + STAGE1_CLEAR + 20);
        hclk_step();
        apply_reset(kind, 0.61 * HCLK_PERIOD_NS);
        follow_reset(kind, 5, what);
      end
    join

    // The frame pair in progress may still finish, and a start is taken only
    // after it, so the bench waits one interval before starting again.
    quiet_window(frame_pair_cycles + 1024, what);
    load_case("frames_min");
    run_case(SCHEDULE_EARLY, 0, 1'b0);

    // Reset in each cycle of the start handshake, with traffic on the taps.
    // The run asks for five frame pairs, so a run that survived would hold
    // off the next one.
    traffic_start();
    for (int point = 0; point < 24; point++) begin
      what = $sformatf("%s at start cycle %0d", label, point);
      step(what, 20000);
      hclk_stretch_ns = 0.137 * (point % 7);
      configure_frames(5);
      sequence_clear();
      sequence_write_word(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
      ahb_sequence(1'b0);
      if (sequence_error[0]) begin
        fail({what, ": start write got ERROR"});
      end
      note_start();
      repeat (point / 2) hclk_step();
      if (kind == RESET_MAIN) begin
        // Steps of half an hclk cycle, so every clk cycle is met
        apply_reset(kind, (point % 2) * 0.5 * HCLK_PERIOD_NS + 0.05);
      end else begin
        apply_reset(kind, 0.0);
      end
      follow_reset(kind, 3, what);
      quiet_window(100, what);
    end
    traffic_stop();

    // The next run must not meet a survivor of the sweep
    load_case("low_receive");
    run_case(SCHEDULE_EARLY, 0, 1'b0);
    done_low_receive = last_done_edges;

    // Reset in each cycle around the result return, alternating two cases so
    // a late answer of one run cannot pass for the next. Both have results
    // other than the reset values, so a result taken after its source was
    // reset shows at whichever offset meets the window.
    for (int offset = -4; offset <= 7; offset++) begin
      what = $sformatf("%s at result return %0d", label, offset);
      step(what, 10 * frame_pair_cycles + RESULT_BOUND);
      run_with_reset(kind, (offset % 2 == 0) ? "low_receive" : "frames_min", offset, what);
    end

    // Reset at half and at a twentieth of the time from the last block pair
    // to the result before the result, which puts it in the solve and in the fit
    for (int point = 0; point < 2; point++) begin
      int offset;
      offset = (done_frames_min - delivered_frames_min) / ((point == 0) ? 2 : 20);
      what = $sformatf("%s %0d hclk cycles before the result", label, offset);
      step(what, 10 * frame_pair_cycles + RESULT_BOUND);
      run_with_reset(kind, (point == 0) ? "frames_min" : "low_receive", -offset, what);
    end

    if (kind != RESET_FABRIC) begin
      // A start written while the main clock is in reset is refused
      what = "rst_n with a start written during it";
      step(what, 20000);
      configure_frames(6);
      fork
        pulse_rst_n(40.0 * HCLK_PERIOD_NS);
      join_none
      repeat (6) hclk_step();
      expect_register(ADDRESS_STATUS, 32'h11, 32'h10, {what, ", STATUS during rst_n"});
      write_refused(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE, "start while the main clock is in reset");
      write_refused(ADDRESS_FRAMES, 32'h7, "FRAMES while the main clock is in reset");
      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h6, {what, ", FRAMES after a refused write"});
      wait (rst_n === 1'b1);
      hclk_step();
      follow_main_reset(3, 1'b0, what);
      quiet_window(100, what);

      // A request still pending when rst_n falls must not launch a run after it
      what = "rst_n with a start request pending";
      step(what, 20000);
      configure_frames(4);
      sequence_clear();
      sequence_write_word(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
      ahb_sequence(1'b0);
      note_start();
      apply_reset(RESET_MAIN, 0.1);
      follow_main_reset(3, 1'b1, what);
      quiet_window(100, what);
    end

    if (kind == RESET_MAIN) begin
      // With test_mode high, rst_n reaches the main side without its
      // synchronizer. A reset and a run in that mode must behave as usual.
      what = "rst_n with test_mode high";
      step(what, 20000);
      test_mode = 1'b1;
      hclk_step();
      apply_reset(RESET_MAIN, 0.1);
      follow_main_reset(3, 1'b1, what);
      quiet_window(100, what);
      load_case("frames_min");
      run_case(SCHEDULE_EARLY, 0, 1'b1);
      test_mode = 1'b0;
    end

    // The closing run must find the design idle and take all its blocks
    load_case("frames_min");
    run_case(SCHEDULE_EARLY, 0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Register test
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] seen;
    logic [11:0] unmapped [14];
    int          seen_edge;
    bit          seen_irq;
    string       what;

    random_idle = 1'b1;
    hold_reset_values();

    // Reset values
    step("registers: reset values", 20000);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after reset");
    expect_register(ADDRESS_STATUS, 32'hFFFF_001F, 32'h0, "STATUS after reset");
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after reset");
    check_held("results after reset", 1'b1);
    if (irq !== 1'b0) begin
      fail("irq set after reset");
    end

    // Unmapped addresses read 0 and ignore writes, including aliases of the
    // mapped ones in the upper address bits
    step("registers: unmapped", 20000);
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h050, 12'h07C, 12'h080, 12'h104, 12'h108, 12'h20C,
                 12'h410, 12'h800, 12'h824, 12'hFFC};
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'hFFFF_FFFF, 32'h0, "unmapped read");
    end
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after unmapped writes");
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after unmapped writes");
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS after unmapped writes");

    // Read-only registers ignore writes
    step("registers: read-only", 20000);
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_RUN_CYCLES, 32'hFFFF_FFFF);
    for (int index = 0; index < RESULT_COUNT; index++) begin
      write_register(result_address(index), 32'hFFFF_FFFF);
    end
    expect_register(ADDRESS_ID, 32'hFFFF_0000, 32'h534B_0000, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'hFFFF_001F, 32'h0, "STATUS after a write");
    check_held("results after writes", 1'b1);

    // The low address bits and the transfer attributes are ignored
    step("registers: address bits and attributes", 20000);
    vary_attributes = 1'b1;
    write_register(ADDRESS_FRAMES | 12'h3, 32'd17);
    expect_register(ADDRESS_FRAMES | 12'h1, 32'hFFFF_FFFF, 32'd17, "FRAMES by a byte address");
    expect_register(ADDRESS_ID | 12'h2, 32'hFFFF_FF00, {16'h534B, ID_REVISION, 8'h00}, "ID by a byte address");
    vary_attributes = 1'b0;

    // Only a selected, active address phase with hready high is a transfer
    step("registers: transfer qualifiers", 20000);
    sequence_clear();
    sequence_add(KIND_UNSELECTED, 1'b1, ADDRESS_FRAMES, 32'd40);
    sequence_add(KIND_IDLE, 1'b1, ADDRESS_FRAMES, 32'd41);
    sequence_add(KIND_BUSY, 1'b1, ADDRESS_FRAMES, 32'd42);
    sequence_read(ADDRESS_FRAMES);
    ahb_sequence(1'b0);
    if (sequence_rdata[3] !== 32'd17) begin
      fail($sformatf("FRAMES reads 0x%08h after address phases that are no transfer", sequence_rdata[3]));
    end
    sequence_clear();
    sequence_add(KIND_OTHER_SLAVE, 1'b0, ADDRESS_ID, 32'h0);
    sequence_waits[0] = 3;
    sequence_write_word(ADDRESS_FRAMES, 32'd18);
    sequence_read(ADDRESS_FRAMES);
    ahb_sequence(1'b0);
    if (sequence_error[1] || sequence_rdata[2] !== 32'd18) begin
      fail("FRAMES write held by another slave's wait states was not taken once");
    end

    // FRAMES range, with the transfer after an ERROR withdrawn or kept
    step("registers: FRAMES range", 20000);
    for (int mode = 0; mode < 2; mode++) begin
      cancel_after_error = (mode == 0);
      configure_frames(100);
      write_refused(ADDRESS_FRAMES, 32'd2, "FRAMES = 2");
      write_refused(ADDRESS_FRAMES, 32'd257, "FRAMES = 257");
      write_refused(ADDRESS_FRAMES, 32'd0, "FRAMES = 0");
      write_refused(ADDRESS_FRAMES, 32'd511, "FRAMES = 511");
      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'd100, "FRAMES after refused writes");
      sequence_clear();
      sequence_write_word(ADDRESS_FRAMES, 32'd1);
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_FRAMES, 32'd3);
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_FRAMES, 32'd256);
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_FRAMES, 32'd255);
      sequence_read(ADDRESS_FRAMES);
      ahb_sequence(1'b0);
      if (!sequence_error[0] || sequence_rdata[1] !== 32'd100) begin
        fail("FRAMES = 1 not refused");
      end
      if (sequence_error[2] || sequence_rdata[3] !== 32'd3) begin
        fail("FRAMES = 3 not taken");
      end
      if (sequence_error[4] || sequence_rdata[5] !== 32'd256) begin
        fail("FRAMES = 256 not taken");
      end
      if (sequence_error[6] || sequence_rdata[7] !== 32'd255) begin
        fail("FRAMES = 255 not taken");
      end
    end
    cancel_after_error = 1'b1;

    // CONTROL[2:1] hold what is written, start and the unused bits read 0
    step("registers: CONTROL fields", 20000);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE,
                    "CONTROL after writing every bit but start");
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS after writing CONTROL without start");
    expect_irq(1'b0, "both enables with nothing pending");
    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_ABORT_ENABLE, "CONTROL with the abort enable alone");
    write_register(ADDRESS_IRQ, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after writing every bit with nothing pending");
    expect_irq(1'b0, "abort enable alone with nothing pending");

    // Interrupt enable alone starts nothing
    step("registers: interrupt enable", 20000);
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_IRQ_ENABLE, "CONTROL with the interrupt enabled");
    write_register(ADDRESS_IRQ, 32'h1);
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ with no run");
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, "STATUS with the interrupt enabled");
    expect_irq(1'b0, "no run yet");

    // First run, zero input; the start waits behind another slave's wait
    // states and must be taken once
    step("registers: first run", 20000);
    load_case("zero");
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    sequence_clear();
    sequence_add(KIND_OTHER_SLAVE, 1'b1, ADDRESS_CONTROL, 32'h0);
    sequence_waits[0] = 2;
    sequence_write_word(ADDRESS_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
    sequence_read(ADDRESS_STATUS);
    sequence_read(ADDRESS_CONTROL);
    ahb_sequence(1'b0);
    if (sequence_error[1]) begin
      fail("start behind wait states got ERROR");
    end
    note_start();
    if (sequence_rdata[2][1:0] !== 2'b01) begin
      fail($sformatf("status right after the start reads 0x%08h", sequence_rdata[2]));
    end
    if (sequence_rdata[3] !== CONTROL_IRQ_ENABLE) begin
      fail($sformatf("CONTROL reads 0x%08h during the run, start must read 0", sequence_rdata[3]));
    end

    // Interrupt masked at the end, so irq must wait for the enable
    step("registers: first run blocks", (case_blocks + 4) * frame_pair_cycles + RESULT_BOUND);
    fork
      deliver_case(SCHEDULE_EARLY, 10, -1);
      begin
        busy_checks(case_frames_value, "first run");
        write_register(ADDRESS_CONTROL, 32'h0);
      end
    join
    for (int poll = 0; poll < (2 * frame_pair_cycles + RESULT_BOUND) / 256; poll++) begin
      read_register(ADDRESS_STATUS, seen);
      if (seen[STATUS_DONE] === 1'b1) begin
        break;
      end
      if (irq !== 1'b0) begin
        fail("irq set with the interrupt disabled");
      end
      repeat (100) @(posedge hclk);
    end
    if (seen[1:0] !== 2'b10) begin
      fail_now("first run: done never set");
    end
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_DONE, "IRQ after the run with the interrupt disabled");
    expect_irq(1'b0, "IRQ pending with the interrupt disabled");

    // The abort enable does not stand in for the interrupt enable, and
    // clearing IRQ[1] leaves IRQ[0]
    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE);
    expect_irq(1'b0, "IRQ[0] pending with the abort enable alone");
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
    expect_irq(1'b1, "IRQ[0] pending with both enables");
    write_register(ADDRESS_IRQ, IRQ_ABORT);
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_DONE, "IRQ after clearing bit 1 alone");
    expect_irq(1'b1, "IRQ[0] pending after clearing IRQ[1]");
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    expect_irq(1'b1, "interrupt enabled with IRQ pending");
    write_register(ADDRESS_IRQ, 32'h0);
    expect_irq(1'b1, "IRQ written with 0");
    hold_case_results(expected_run_cycles(), 0);
    check_held("first run", 1'b1);
    write_register(ADDRESS_IRQ, 32'h1);
    expect_irq(1'b0, "IRQ cleared");
    expect_register(ADDRESS_STATUS, 32'h3, 32'h2, "done after clearing IRQ");

    // Second run: the start clears done and both flags, and the first run's
    // results stay until the new ones arrive
    load_case("frames_min");
    run_case(SCHEDULE_EARLY, 0, 1'b1);
    write_register(ADDRESS_STATUS, 32'h0);
    check_held("after the second run", 1'b1);

    // Third run, timed against the second
    solve_restart_run(last_stage1);
  endtask

  // A solver that went on counting after its done would pass its done cycle
  // again SOLVE_WRAP_CYCLES later, once its frame count wraps. This run holds
  // back its last block pair so that its solve starts in exactly that cycle,
  // where the extra done would end the solve at once and the fit would read
  // unsolved phase words. Every run takes the same time from its last stage-1
  // start to its solve, and a solve lasts SOLVE_CYCLES from its start to its done.
  localparam int SOLVE_CYCLES = 16486;
  localparam int SOLVE_WRAP_CYCLES = 65506;

  task automatic solve_restart_run(input int previous_stage1);
    int    target;
    int    seen_edge;
    bit    seen;
    string what;
    what = "case low_receive, solve started as the previous one would repeat its done";
    target = previous_stage1 + SOLVE_CYCLES + SOLVE_WRAP_CYCLES;

    step({what, ": configure and start"}, 20000);
    load_case("low_receive");
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    start_run(what);

    step({what, ": deliver blocks"}, target - clk_count + frame_pair_cycles);
    if (target < clk_count + (case_blocks + 1) * frame_pair_cycles) begin
      fail_now($sformatf("%s: bench started too late for the last block pair at edge %0d", what, target));
    end
    late_block_edge = target;
    deliver_case(SCHEDULE_EARLY, 0, case_blocks - 1);
    late_block_edge = 0;
    if (last_stage1 != target) begin
      fail_now($sformatf("%s: last block pair sampled at edge %0d, expected %0d", what, last_stage1, target));
    end

    step({what, ": wait for the results"}, 2 * frame_pair_cycles + RESULT_BOUND);
    wait_irq(2 * frame_pair_cycles + RESULT_BOUND, seen_edge, seen);
    if (!seen) begin
      fail_now($sformatf("%s: no irq within %0d clk cycles of the last block pair", what, 2 * frame_pair_cycles + RESULT_BOUND));
    end
    step({what, ": check"}, 20000);
    check_run(what, 0, expected_run_cycles());
  endtask

  // ---------------------------------------------------------------------------
  // BAND field of FRAMES
  // ---------------------------------------------------------------------------

  // One run of the loaded case with the given BAND, against expect_off.hex
  // for 0 and expect.hex for the case's own BAND
  task automatic band_run(input int band);
    case_frames_value = {12'h0, 4'(band), 7'h0, 9'(case_frames)};
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      case_expect[index] = (band == 0) ? case_expect_off[index] : case_expect_band[index];
    end
    if (band != 0 && band != case_band) begin
      fail_now($sformatf("bench: case %s has no expected results for BAND = %0d", case_name, band));
    end
    run_case(SCHEDULE_EARLY, 5, 1'b1);
  endtask

  task automatic test_band();
    logic [31:0] written [7];
    logic [31:0] refused [6];
    logic [31:0] held;
    string       what;

    random_idle = 1'b1;
    hold_reset_values();
    compute_reset_lengths();

    step("band: reset value and ID", 20000);
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, "FRAMES after reset");
    expect_register(ADDRESS_ID, 32'hFFFF_FF00, {16'h534B, ID_REVISION, 8'h00}, "ID revision");

    // Each BAND bit alone, then values with every bit outside the two fields
    // set, which must read 0
    step("band: write and read back", 20000);
    written = '{32'h0001_0005, 32'h0002_0100, 32'h0004_0003, 32'h0008_00FF, 32'hFFFF_FE07, 32'hFFF5_FE08, 32'h000A_0009};
    foreach (written[index]) begin
      write_register(ADDRESS_FRAMES, written[index]);
      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, written[index] & FRAMES_FIELDS,
                      $sformatf("FRAMES after writing 0x%08h", written[index]));
    end
    held = 32'h000A_0009;

    // A write with F out of range changes neither field
    step("band: F out of range", 20000);
    refused = '{32'h0005_0002, 32'h0003_0101, 32'h000F_0000, 32'h0000_01FF, 32'hFFFF_FFFF, 32'h0006_0001};
    foreach (refused[index]) begin
      write_refused(ADDRESS_FRAMES, refused[index], "FRAMES with F out of range");
      expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, held, $sformatf("FRAMES after refusing 0x%08h", refused[index]));
    end

    // The same back to back, with the transfer after an ERROR withdrawn or kept
    for (int mode = 0; mode < 2; mode++) begin
      cancel_after_error = (mode == 0);
      sequence_clear();
      sequence_write_word(ADDRESS_FRAMES, 32'h0007_0002);
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_FRAMES, 32'h0000_0100);
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_FRAMES, 32'h000C_0200);
      sequence_read(ADDRESS_FRAMES);
      sequence_write_word(ADDRESS_FRAMES, held);
      sequence_read(ADDRESS_FRAMES);
      ahb_sequence(1'b0);
      if (!sequence_error[0] || sequence_rdata[1] !== held) begin
        fail($sformatf("FRAMES = 0x00070002: response %b, reads 0x%08h after it", sequence_error[0], sequence_rdata[1]));
      end
      if (sequence_error[2] || sequence_rdata[3] !== 32'h0000_0100) begin
        fail($sformatf("FRAMES = 0x00000100: response %b, reads 0x%08h after it", sequence_error[2], sequence_rdata[3]));
      end
      if (!sequence_error[4] || sequence_rdata[5] !== 32'h0000_0100) begin
        fail($sformatf("FRAMES = 0x000C0200: response %b, reads 0x%08h after it", sequence_error[4], sequence_rdata[5]));
      end
      if (sequence_error[6] || sequence_rdata[7] !== held) begin
        fail($sformatf("FRAMES = 0x%08h: response %b, reads 0x%08h after it", held, sequence_error[6], sequence_rdata[7]));
      end
    end
    cancel_after_error = 1'b1;

    // Refused while the main clock is in reset, and kept through rst_n
    what = "band: rst_n";
    step(what, 20000);
    fork
      pulse_rst_n(40.0 * HCLK_PERIOD_NS);
    join_none
    repeat (6) hclk_step();
    expect_register(ADDRESS_STATUS, 32'h11, 32'h10, {what, ", STATUS during rst_n"});
    write_refused(ADDRESS_FRAMES, 32'h0003_0005, "FRAMES while the main clock is in reset");
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, held, {what, ", FRAMES after a refused write"});
    wait (rst_n === 1'b1);
    hclk_step();
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, held, {what, ", FRAMES after rst_n"});
    follow_main_reset(32'h0006_000C, 1'b0, what);

    // hresetn returns both fields to reset
    what = "band: hresetn";
    step(what, 20000);
    apply_reset(RESET_FABRIC, 0.0);
    expect_register(ADDRESS_FRAMES, 32'hFFFF_FFFF, 32'h3, {what, ", FRAMES after hresetn"});

    // One case back to back with BAND = 0, its own BAND and 0 again. Each
    // FRAMES write sits right before its start, so a run that takes BAND from
    // an earlier write or an earlier run fails. The busy checks refuse a write
    // that changes both fields during every run.
    load_case("band_50");
    if (case_band == 0 || !case_has_expect_off) begin
      fail_now("case band_50 must set BAND in config.hex and hold expect_off.hex");
    end
    frames_with_start = 1'b1;
    band_run(0);
    band_run(case_band);
    band_run(0);
    frames_with_start = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Abort by the main reset
  // ---------------------------------------------------------------------------

  // irq as it stands after each hclk edge, by the index of that edge. It is
  // taken ahead of the drive point, so a caller there finds the last edge.
  bit   irq_record;
  logic irq_after [int];

  always @(posedge hclk) begin
    if (irq_record) begin
      #(DRIVE_SKEW_NS / 2.0);
      irq_after[hclk_count - 1] = irq;
    end
  end

  // Timed aborts hold rst_n longer than its minimum, so that a whole bus
  // sequence fits inside it and the bus is free at the release.
  localparam int ABORT_LEAD = 3;
  localparam int ABORT_RESET_CYCLES = 16;

  // An edge index that no event takes
  localparam int ABORT_NONE = -1000;

  int          abort_delay;
  int          abort_reset_cycles;
  int          abort_first_edge;
  int          abort_assert_edge;
  bit          abort_flag_held;
  logic [31:0] control_held;

  task automatic pulse_rst_n_at(input int first_edge, input int cycles);
    while (hclk_count < first_edge) begin
      hclk_step();
    end
    rst_n = 1'b0;
    repeat (cycles) hclk_step();
    rst_n = 1'b1;
  endtask

  // Runs the posted sequence from the drive point where it is called, with
  // rst_n asserted ABORT_LEAD edges after the first address phase. Returns
  // once the sequence ends, with rst_n still low and irq being recorded.
  task automatic abort_sequence(input string what);
    abort_first_edge = hclk_count;
    abort_assert_edge = abort_first_edge + ABORT_LEAD;
    irq_after.delete();
    irq_record = 1'b1;
    fork
      pulse_rst_n_at(abort_assert_edge, abort_reset_cycles);
    join_none
    ahb_sequence(1'b1);
    if (hclk_count >= abort_assert_edge + abort_reset_cycles) begin
      fail_now($sformatf("bench: %s: the bus sequence outlasts rst_n", what));
    end
  endtask

  // Leaves the caller at the drive point of the rst_n release, so that its
  // next aligned sequence takes the first hclk cycle after it
  task automatic wait_rst_n_release();
    wait (rst_n === 1'b1);
    irq_record = 1'b0;
  endtask

  task automatic wait_main_side(input string what);
    logic [31:0] seen;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDRESS_STATUS, seen);
      if (seen[STATUS_MAIN_RESET] === 1'b0) begin
        break;
      end
    end
    if (seen[STATUS_MAIN_RESET] !== 1'b0 || seen[STATUS_BUSY] !== 1'b0) begin
      fail_now($sformatf("%s: STATUS reads 0x%08h, expected busy 0 and the main clock out of reset", what, seen));
    end
  endtask

  // Starts a run with the given enables once the main side is out of reset
  task automatic abort_run_start(input logic [31:0] enables, input string what);
    wait_main_side(what);
    sequence_clear();
    sequence_write_word(ADDRESS_CONTROL, CONTROL_START | enables);
    sequence_read(ADDRESS_STATUS);
    sequence_read(ADDRESS_CONTROL);
    ahb_sequence(1'b0);
    if (sequence_error[0]) begin
      fail_now({what, ": start write got ERROR"});
    end
    note_start();
    control_held = enables;
    if (sequence_rdata[1][3:0] !== 4'b0001 || sequence_rdata[2] !== enables) begin
      fail($sformatf("%s: STATUS reads 0x%08h and CONTROL 0x%08h after the start", what, sequence_rdata[1], sequence_rdata[2]));
    end
  endtask

  task automatic clear_abort_flag(input string what);
    write_register(ADDRESS_IRQ, IRQ_ABORT);
    abort_flag_held = 1'b0;
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, {what, ", IRQ after clearing bit 1"});
  endtask

  // IRQ[1] after the given edge: set at the abort edge, cleared at the last
  // cycle of an IRQ write with bit 1 set, the set winning in the same cycle
  function automatic bit abort_flag_after(input int after_edge, input bit flag_before, input int set_edge,
                                          input int clear_edge);
    bit flag;
    flag = flag_before;
    for (int index = abort_first_edge; index <= after_edge; index++) begin
      if (index == set_edge) begin
        flag = 1'b1;
      end else if (index == clear_edge) begin
        flag = 1'b0;
      end
    end
    return flag;
  endfunction

  // Every IRQ read of the last sequence, and irq after every recorded edge up
  // to last_edge, against the rules above. IRQ[0] is 0 throughout, and the
  // enables change from before to after at enables_edge.
  task automatic check_abort_trace(input string what, input bit flag_before, input int set_edge, input int clear_edge,
                                   input logic [31:0] enables_before, input logic [31:0] enables_after,
                                   input int enables_edge, input int last_edge);
    logic [31:0] enables;
    bit          flag;
    logic        expected;
    for (int index = 0; index < sequence_length; index++) begin
      if (sequence_kind[index] == KIND_TRANSFER && !sequence_write[index] && sequence_address[index] == ADDRESS_IRQ) begin
        flag = abort_flag_after(sequence_edge[index] - 1, flag_before, set_edge, clear_edge);
        if (sequence_error[index] || sequence_rdata[index] !== {30'h0, flag, 1'b0}) begin
          fail($sformatf("%s: IRQ read at hclk edge %0d (abort edge %0d) reads 0x%08h, expected 0x%08h", what,
                         sequence_edge[index], set_edge, sequence_rdata[index], {30'h0, flag, 1'b0}));
        end
      end
    end
    for (int index = abort_first_edge; index <= last_edge; index++) begin
      enables = (index >= enables_edge) ? enables_after : enables_before;
      expected = enables[1] & enables[2] & abort_flag_after(index, flag_before, set_edge, clear_edge);
      if (!irq_after.exists(index)) begin
        fail_now($sformatf("bench: %s: irq not recorded after hclk edge %0d", what, index));
      end
      if (irq_after[index] !== expected) begin
        fail($sformatf("%s: irq is %b after hclk edge %0d (abort edge %0d), expected %b", what, irq_after[index], index,
                       set_edge, expected));
        break;
      end
    end
  endtask

  // First hclk cycle after the rst_n release: ID and CONTROL reads and a
  // CONTROL write, with irq following the new enables at the write's last cycle
  task automatic access_after_rst_n(input logic [31:0] enables, input string what);
    int first;
    first = hclk_count;
    irq_after.delete();
    irq_record = 1'b1;
    sequence_clear();
    sequence_read(ADDRESS_ID);
    sequence_read(ADDRESS_CONTROL);
    sequence_write_word(ADDRESS_CONTROL, enables);
    sequence_read(ADDRESS_CONTROL);
    sequence_read(ADDRESS_IRQ);
    ahb_sequence(1'b1);
    irq_record = 1'b0;
    if (sequence_edge[0] != first + 1) begin
      fail_now($sformatf("bench: %s: first read after rst_n ended at hclk edge %0d, not %0d", what, sequence_edge[0], first + 1));
    end
    if (sequence_error[0] || sequence_rdata[0][31:8] !== {16'h534B, ID_REVISION} || sequence_rdata[0][7:0] != 8'(lanes)) begin
      fail($sformatf("%s: ID reads 0x%08h in the first cycle after rst_n", what, sequence_rdata[0]));
    end
    if (sequence_error[1] || sequence_rdata[1] !== control_held) begin
      fail($sformatf("%s: CONTROL reads 0x%08h in the second cycle after rst_n, expected 0x%08h", what, sequence_rdata[1],
                     control_held));
    end
    if (sequence_error[2] || sequence_rdata[3] !== enables) begin
      fail($sformatf("%s: CONTROL write of 0x%08h right after rst_n: response %b, reads 0x%08h after it", what, enables,
                     sequence_error[2], sequence_rdata[3]));
    end
    if (sequence_rdata[4] !== {30'h0, abort_flag_held, 1'b0}) begin
      fail($sformatf("%s: IRQ reads 0x%08h after rst_n", what, sequence_rdata[4]));
    end
    for (int index = first; index < sequence_edge[4]; index++) begin
      logic [31:0] in_force;
      in_force = (index >= sequence_edge[2]) ? enables : control_held;
      if (irq_after[index] !== (in_force[1] & in_force[2] & abort_flag_held)) begin
        fail($sformatf("%s: irq is %b after hclk edge %0d, with CONTROL 0x%08h in force", what, irq_after[index], index,
                       in_force));
        break;
      end
    end
    control_held = enables;
  endtask

  task automatic test_abort();
    int          completion;
    int          rise_edge;
    int          set_edge;
    int          clear_edge;
    int          write_index;
    int          reset_edge;
    logic [31:0] seen;
    string       what;

    // Writes to CONTROL while the abort lands, by the cycle of the write that
    // meets the abort edge (1 wait state, 2 last or first ERROR, 3 second ERROR)
    int          control_cycle [7];
    logic [31:0] control_before [7];
    logic [31:0] control_written [7];

    random_idle = 1'b1;
    hold_reset_values();
    compute_reset_lengths();
    abort_reset_cycles = ABORT_RESET_CYCLES;
    while (abort_reset_cycles * HCLK_PERIOD_NS < rst_n_length_ns) begin
      abort_reset_cycles++;
    end
    abort_flag_held = 1'b0;
    control_held = 32'h0;

    step("abort: reset values", 20000);
    expect_register(ADDRESS_ID, 32'hFFFF_FF00, {16'h534B, ID_REVISION, 8'h00}, "ID revision");
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after reset");

    // A finished run, whose results the aborted runs must keep. It sets IRQ[0] alone.
    load_case("frames_min");
    run_case(SCHEDULE_EARLY, 0, 1'b0);
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ after a finished run and its clear");

    // rst_n in mid-run, with a frame pair in stage 1 and both enables set
    what = "abort: rst_n in mid-run";
    step(what, 4 * frame_pair_cycles + 20000);
    load_case("no_rotation");
    configure_frames(case_frames_value);
    bookkeeping_reset(case_frames);
    abort_run_start(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, what);
    clk_step();
    send_pair(clk_count + ARM_MARGIN, 0, BLOCK_BEATS, 10, 0, completion);
    note_complete(completion);
    send_pair(clk_count, 1, BLOCK_BEATS, 10, 0, completion);
    note_complete(completion);
    tap_wait_until(last_stage1 + STAGE1_HIT);

    // The abort edge is found from the ports. A read returns the registers as
    // they stand after the edge that takes its address phase, so with STATUS
    // read in every cycle the first read with STATUS[4] set gives the edge at
    // which the flag rose. Busy clears and IRQ[1] is set at the next edge.
    // rst_n falls just after an hclk edge and reaches the flag through the
    // synchronizer alone, so every later abort timed the same way meets the
    // same edge; the IRQ reads of the next abort check that.
    hclk_step();
    sequence_clear();
    for (int index = 0; index < ABORT_LEAD + 6; index++) begin
      sequence_read(ADDRESS_STATUS);
    end
    abort_sequence(what);
    rise_edge = -1;
    for (int index = 0; index < sequence_length; index++) begin
      seen = sequence_rdata[index];
      if (seen[STATUS_MAIN_RESET] === 1'b1 && rise_edge < 0) begin
        rise_edge = sequence_edge[index] - 1;
      end
      if (rise_edge < 0 && seen[4:0] !== 5'b00001) begin
        fail($sformatf("%s: STATUS reads 0x%08h at hclk edge %0d, before the flag rose", what, seen, sequence_edge[index]));
      end else if (rise_edge >= 0 && seen[4:0] !== 5'b10000) begin
        fail($sformatf("%s: STATUS reads 0x%08h at hclk edge %0d, after the flag rose", what, seen, sequence_edge[index]));
      end
    end
    if (rise_edge < abort_assert_edge || rise_edge > abort_assert_edge + 3) begin
      fail_now($sformatf("%s: STATUS[4] rose after hclk edge %0d, rst_n fell before edge %0d", what, rise_edge,
                         abort_assert_edge));
    end
    abort_delay = rise_edge + 1 - abort_assert_edge;
    set_edge = rise_edge + 1;
    check_abort_trace(what, 1'b0, set_edge, ABORT_NONE, control_held, control_held, 0, hclk_count - 1);
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_ABORT, {what, ", IRQ after the abort"});
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, {what, ", STATUS after the abort"});
    abort_flag_held = 1'b1;
    $display("abort: STATUS[4] rises %0d and IRQ[1] %0d hclk edges after the first edge with rst_n low", abort_delay - 1,
             abort_delay);

    // The interrupt follows the abort enable from the first cycle after rst_n
    wait_rst_n_release();
    access_after_rst_n(CONTROL_IRQ_ENABLE, what);
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
    control_held = CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE;
    expect_irq(1'b1, {what, ", abort enable set again"});
    check_held({what, ", results after the abort"}, 1'b1);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h0, {what, ", done after the abort"});

    // Clearing IRQ[1] drops irq at the write's data phase
    irq_after.delete();
    irq_record = 1'b1;
    sequence_clear();
    sequence_write_word(ADDRESS_IRQ, IRQ_ABORT);
    sequence_read(ADDRESS_IRQ);
    ahb_sequence(1'b0);
    irq_record = 1'b0;
    abort_flag_held = 1'b0;
    if (sequence_error[0] || sequence_rdata[1] !== 32'h0) begin
      fail($sformatf("%s: IRQ reads 0x%08h after writing bit 1", what, sequence_rdata[1]));
    end
    if (irq_after[sequence_edge[0] - 1] !== 1'b1 || irq_after[sequence_edge[0]] !== 1'b0) begin
      fail($sformatf("%s: irq is %b before and %b after the IRQ write", what, irq_after[sequence_edge[0] - 1],
                     irq_after[sequence_edge[0]]));
    end

    // With CONTROL[2] at 0 the flag is set at the same edge but raises no irq.
    // IRQ is read in every cycle.
    what = "abort: abort enable at 0";
    step(what, 20000);
    abort_run_start(CONTROL_IRQ_ENABLE, what);
    hclk_step();
    sequence_clear();
    for (int index = 0; index < ABORT_LEAD + abort_delay + 3; index++) begin
      sequence_read(ADDRESS_IRQ);
    end
    abort_sequence(what);
    set_edge = abort_assert_edge + abort_delay;
    check_abort_trace(what, 1'b0, set_edge, ABORT_NONE, control_held, control_held, 0, hclk_count - 1);
    abort_flag_held = 1'b1;
    wait_rst_n_release();
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, IRQ_ABORT, {what, ", IRQ after the abort"});
    expect_irq(1'b0, {what, ", IRQ[1] pending"});
    write_register(ADDRESS_CONTROL, CONTROL_ABORT_ENABLE);
    expect_irq(1'b0, {what, ", IRQ[1] pending with the abort enable alone"});
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
    expect_irq(1'b1, {what, ", IRQ[1] pending with both enables"});
    write_register(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE);
    expect_irq(1'b0, {what, ", abort enable cleared"});
    control_held = CONTROL_IRQ_ENABLE;

    // An IRQ write with bit 1 set whose last cycle falls two and one cycles
    // before the abort edge, on it, and one after. IRQ[1] is pending before
    // the first, and every other slot of the sequence reads IRQ.
    for (int offset = -2; offset <= 1; offset++) begin
      what = (offset < 0) ? $sformatf("abort: IRQ write at abort edge %0d", offset)
                          : $sformatf("abort: IRQ write at abort edge +%0d", offset);
      step(what, 20000);
      abort_run_start(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, what);
      hclk_step();
      set_edge = hclk_count + ABORT_LEAD + abort_delay;
      clear_edge = set_edge + offset;
      write_index = clear_edge - 1 - hclk_count;
      sequence_clear();
      for (int index = 0; index < write_index; index++) begin
        sequence_read(ADDRESS_IRQ);
      end
      sequence_write_word(ADDRESS_IRQ, IRQ_ABORT);
      repeat (3) sequence_read(ADDRESS_IRQ);
      abort_sequence(what);
      if (sequence_edge[write_index] != clear_edge) begin
        fail_now($sformatf("bench: %s: IRQ write ended at hclk edge %0d, not %0d", what, sequence_edge[write_index], clear_edge));
      end
      check_abort_trace(what, abort_flag_held, set_edge, clear_edge, control_held, control_held, 0, hclk_count - 1);
      abort_flag_held = abort_flag_after(hclk_count - 1, abort_flag_held, set_edge, clear_edge);
      wait_rst_n_release();
      expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, {30'h0, abort_flag_held, 1'b0}, {what, ", IRQ after rst_n"});
      if (offset == 0) begin
        clear_abort_flag(what);
      end
    end

    // CONTROL written while the abort lands, with OKAY and with ERROR for a
    // start while busy. irq must follow the enables in force in each cycle.
    control_cycle = '{1, 1, 2, 2, 1, 2, 3};
    control_before = '{32'h6, 32'h2, 32'h6, 32'h2, 32'h6, 32'h6, 32'h6};
    control_written = '{32'h2, 32'h6, 32'h2, 32'h6, 32'h3, 32'h3, 32'h3};
    for (int point = 0; point < 7; point++) begin
      int address_edge;
      bit refused;
      refused = control_written[point][0];
      what = $sformatf("abort: CONTROL write of 0x%0h over 0x%0h, abort in its cycle %0d", control_written[point],
                       control_before[point], control_cycle[point]);
      step(what, 20000);
      if (abort_flag_held) begin
        clear_abort_flag(what);
      end
      abort_run_start(control_before[point], what);
      hclk_step();
      set_edge = hclk_count + ABORT_LEAD + abort_delay;
      address_edge = set_edge - control_cycle[point];
      write_index = address_edge - hclk_count;
      sequence_clear();
      for (int index = 0; index < write_index; index++) begin
        sequence_read(ADDRESS_IRQ);
      end
      sequence_write_word(ADDRESS_CONTROL, control_written[point]);
      sequence_read(ADDRESS_CONTROL);
      repeat (2) sequence_read(ADDRESS_IRQ);
      abort_sequence(what);
      if (sequence_edge[write_index] != address_edge + (refused ? 3 : 2)) begin
        fail_now($sformatf("bench: %s: CONTROL write ended at hclk edge %0d, its address phase at %0d", what,
                           sequence_edge[write_index], address_edge));
      end
      if (sequence_error[write_index] !== refused) begin
        fail($sformatf("%s: response %s", what, refused ? "OKAY, not ERROR" : "ERROR, not OKAY"));
      end
      control_held = refused ? control_before[point] : control_written[point];
      check_abort_trace(what, 1'b0, set_edge, ABORT_NONE, control_before[point], control_held, sequence_edge[write_index],
                        hclk_count - 1);
      if (sequence_rdata[write_index + 1] !== control_held) begin
        fail($sformatf("%s: CONTROL reads 0x%08h after the write, expected 0x%08h", what, sequence_rdata[write_index + 1],
                       control_held));
      end
      abort_flag_held = 1'b1;
      wait_rst_n_release();
    end

    // hresetn first sampled low one edge before the abort edge, on it and one
    // after. Reset wins, and both new fields read 0 in the first cycle after.
    for (int offset = -1; offset <= 1; offset++) begin
      int first;
      what = (offset < 0) ? $sformatf("abort: hresetn from abort edge %0d", offset)
                          : $sformatf("abort: hresetn from abort edge +%0d", offset);
      step(what, 20000);
      abort_run_start(CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE, what);
      hclk_step();
      set_edge = hclk_count + ABORT_LEAD + abort_delay;
      reset_edge = set_edge + offset;
      sequence_clear();
      for (int index = 0; index < reset_edge - 1 - hclk_count; index++) begin
        sequence_read(ADDRESS_IRQ);
      end
      abort_sequence(what);
      while (hclk_count < reset_edge) begin
        hclk_step();
      end
      if (hclk_count != reset_edge) begin
        fail_now($sformatf("bench: %s: at hclk edge %0d for hresetn at %0d", what, hclk_count, reset_edge));
      end
      check_abort_trace(what, abort_flag_held, set_edge, ABORT_NONE, control_held, control_held, 0, reset_edge - 1);
      hresetn = 1'b0;
      repeat (hresetn_cycles) hclk_step();
      hresetn = 1'b1;
      first = hclk_count;
      hold_reset_values();
      abort_flag_held = 1'b0;

      sequence_clear();
      sequence_read(ADDRESS_ID);
      sequence_read(ADDRESS_CONTROL);
      sequence_read(ADDRESS_IRQ);
      sequence_write_word(ADDRESS_CONTROL, CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE);
      sequence_read(ADDRESS_CONTROL);
      sequence_read(ADDRESS_IRQ);
      ahb_sequence(1'b1);
      irq_record = 1'b0;
      for (int index = reset_edge; index < first; index++) begin
        if (irq_after[index] !== 1'b0) begin
          fail($sformatf("%s: irq is %b after hclk edge %0d, with hresetn low", what, irq_after[index], index));
          break;
        end
      end
      if (sequence_edge[0] != first + 1 || sequence_error[0] || sequence_rdata[0][31:8] !== {16'h534B, ID_REVISION}) begin
        fail($sformatf("%s: ID reads 0x%08h at hclk edge %0d, hresetn released before edge %0d", what, sequence_rdata[0],
                       sequence_edge[0], first));
      end
      if (sequence_rdata[1] !== 32'h0 || sequence_rdata[2] !== 32'h0) begin
        fail($sformatf("%s: CONTROL reads 0x%08h and IRQ 0x%08h after hresetn", what, sequence_rdata[1], sequence_rdata[2]));
      end
      if (sequence_error[3] || sequence_rdata[4] !== (CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE) || sequence_rdata[5] !== 32'h0) begin
        fail($sformatf("%s: CONTROL write after hresetn: response %b, CONTROL reads 0x%08h, IRQ 0x%08h", what,
                       sequence_error[3], sequence_rdata[4], sequence_rdata[5]));
      end
      control_held = CONTROL_IRQ_ENABLE | CONTROL_ABORT_ENABLE;
      expect_irq(1'b0, {what, ", after hresetn"});
      wait_rst_n_release();
      expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, {what, ", IRQ after rst_n"});
    end

    // rst_n with no run in progress sets nothing
    what = "abort: rst_n with no run";
    step(what, 20000);
    wait_main_side(what);
    expect_register(ADDRESS_STATUS, 32'h13, 32'h0, {what, ", STATUS before rst_n"});
    hclk_step();
    sequence_clear();
    for (int index = 0; index < ABORT_LEAD + abort_delay + 3; index++) begin
      sequence_read(ADDRESS_IRQ);
    end
    abort_sequence(what);
    check_abort_trace(what, 1'b0, ABORT_NONE, ABORT_NONE, control_held, control_held, 0, hclk_count - 1);
    expect_register(ADDRESS_STATUS, 32'h13, 32'h10, {what, ", STATUS during rst_n"});
    wait_rst_n_release();
    access_after_rst_n(CONTROL_IRQ_ENABLE, what);

    // A whole run after the aborts, which sets IRQ[0] alone
    wait_main_side("abort: closing run");
    load_case("frames_min");
    run_case(SCHEDULE_EARLY, 0, 1'b1);
    expect_register(ADDRESS_IRQ, 32'hFFFF_FFFF, 32'h0, "abort: IRQ after the closing run and its clear");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    int seed;
    int reset_kind;
    string reset_name;
    string names;
    string label;

    // Inputs defined from time 0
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
    hready_hold = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    clk_count = 0;
    hclk_count = 0;
    error_count = 0;
    watchdog_deadline = 4000;
    step_name = "setup";
    hclk_stretch_ns = 0.0;
    cancel_after_error = 1'b1;
    vary_attributes = 1'b0;
    frames_with_start = 1'b0;
    late_block_edge = 0;
    random_idle = 1'b0;
    irq_record = 1'b0;
    traffic_on = 1'b0;
    traffic_busy = 1'b0;
    lanes = 0;
    frame_pair_cycles = 0;
    clocks_running = 1'b0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = DEFAULT_CLK_PERIOD_NS;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset=%s", reset_name)) begin
      reset_name = "";
    end
    if (!$value$plusargs("names=%s", names)) begin
      names = "";
    end

    // Every run draws its own numbers and its own hclk phase
    label = {test_name, reset_name, names};
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    for (int index = 0; index < label.len(); index++) begin
      random_state = random_state * 32'd31 + 32'(label[index]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    hclk_offset_ns = 0.3137 + 0.0913 * (random_state % 11);
    clocks_running = 1'b1;

    if (test_name == "") begin
      fail_now("no +test=NAME given");
    end
    if (test_name == "resets") begin
      case (reset_name)
        "main": reset_kind = RESET_MAIN;
        "fabric": reset_kind = RESET_FABRIC;
        "both": reset_kind = RESET_BOTH;
        default: fail_now("test resets needs +reset=main, fabric or both");
      endcase
    end
    power_up();
    measure_passthrough();
    read_identity();

    case (test_name)
      "workload": test_workload();
      "results": test_results();
      "drops": test_drops();
      "resets": test_reset(reset_kind);
      "regs": test_registers();
      "band": test_band();
      "abort": test_abort();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    step("end", 100);
    repeat (4) @(posedge clk);
    stop_here();
  end

endmodule
