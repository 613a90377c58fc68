// Unit testbench of the FFT engine on the bank array: frame pairs of a case P cycles apart and back to back, and resets in mid-transform
module fft_tb;

  import ske_pkg::*;

  parameter int LANES = 2;
  localparam int D = FFT_LATENCY;
  localparam int P = frame_pair_cycles(LANES);
  localparam int MIRROR = mirror_cycles(LANES);

  // mirror_go comes with the last write request at four lanes, after it at one and two
  localparam int GO = (LANES == 4) ? 4607 + D : 4608 + D;

  // Every cycle of a four-lane mirror phase carries a lane read, so bin 256 (point 1) is
  // read only at one and two lanes, in a spare slot
  localparam bit SPARE_SLOT = LANES < 4;
  localparam int POINTS = SPARE_SLOT ? 512 : 511;
  localparam int FRAMES = 2;
  localparam int BLOCKS = FRAMES + 1;
  localparam int BEATS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Bank array ports
  logic [3:0]             cap_wr_valid;
  logic [3:0][7:0]        cap_wr_addr;
  logic [3:0][31:0]       cap_wr_data;
  logic [1:0]             fft_rd_valid;
  logic [1:0][2:0]        fft_rd_bank;
  logic [1:0][7:0]        fft_rd_addr;
  logic [1:0][31:0]       fft_rd_data;
  logic [1:0]             fft_wr_valid;
  logic [1:0][1:0]        fft_wr_bank;
  logic [1:0][7:0]        fft_wr_addr;
  logic [1:0][31:0]       fft_wr_data;
  logic [LANES-1:0]       lane_rd_valid;
  logic [LANES-1:0][8:0]  lane_rd_point;
  logic [LANES-1:0][31:0] lane_tx_data;
  logic [LANES-1:0][31:0] lane_rx_data;

  // FFT control
  logic       start;
  logic       old_slot;
  logic       stage1_start;
  logic       stage1_done;
  logic       mirror_go;
  logic       busy;
  logic [4:0] exp_tx;
  logic [4:0] exp_rx;

  ske_bank_array #(.LANES(LANES)) u_bank_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cap_wr_valid  (cap_wr_valid),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .fft_rd_valid  (fft_rd_valid),
    .fft_rd_bank   (fft_rd_bank),
    .fft_rd_addr   (fft_rd_addr),
    .fft_rd_data   (fft_rd_data),
    .fft_wr_valid  (fft_wr_valid),
    .fft_wr_bank   (fft_wr_bank),
    .fft_wr_addr   (fft_wr_addr),
    .fft_wr_data   (fft_wr_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_point (lane_rd_point),
    .lane_tx_data  (lane_tx_data),
    .lane_rx_data  (lane_rx_data)
  );

  bind ske_bank_array ske_bank_array_checker #(.LANES(LANES)) u_checker (.*);

  ske_fft #(.LANES(LANES)) u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .old_slot     (old_slot),
    .stage1_start (stage1_start),
    .stage1_done  (stage1_done),
    .mirror_go    (mirror_go),
    .busy         (busy),
    .exp_tx       (exp_tx),
    .exp_rx       (exp_rx),
    .rd_valid     (fft_rd_valid),
    .rd_bank      (fft_rd_bank),
    .rd_addr      (fft_rd_addr),
    .rd_data      (fft_rd_data),
    .wr_valid     (fft_wr_valid),
    .wr_bank      (fft_wr_bank),
    .wr_addr      (fft_wr_addr),
    .wr_data      (fft_wr_data)
  );

  // Case files
  logic [63:0] tx_beats [BLOCKS * BEATS];
  logic [63:0] rx_beats [BLOCKS * BEATS];
  logic [31:0] expect_spectrum [FRAMES][2][512];
  logic [4:0]  expect_exponent [FRAMES][2];

  int errors = 0;

  // Cycle count: cycle k starts at the k-th rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int open_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL fft_tb: cannot open %s", path);
      $fatal(1, "missing case file");
    end
    return handle;
  endfunction

  task automatic read_beats(input string path, input int stream);
    int handle;
    logic [63:0] beat;
    handle = open_file(path);
    for (int line = 0; line < BLOCKS * BEATS; line++) begin
      if ($fscanf(handle, "%h", beat) == 1) begin
        if (stream == 0) begin
          tx_beats[line] = beat;
        end else begin
          rx_beats[line] = beat;
        end
      end else begin
        $display("FAIL fft_tb: %s ends at line %0d", path, line);
        $fatal(1, "short case file");
      end
    end
    $fclose(handle);
  endtask

  logic [31:0] words [512];

  task automatic read_words(input string path, input int count);
    int handle;
    handle = open_file(path);
    for (int line = 0; line < count; line++) begin
      if ($fscanf(handle, "%h", words[line]) != 1) begin
        $display("FAIL fft_tb: %s ends at line %0d", path, line);
        $fatal(1, "short case file");
      end
    end
    $fclose(handle);
  endtask

  task automatic read_case(input string folder);
    read_beats({folder, "/tx.hex"}, 0);
    read_beats({folder, "/rx.hex"}, 1);
    for (int frame = 0; frame < FRAMES; frame++) begin
      read_words($sformatf("%s/units/spectra_f%0d_tx.hex", folder, frame), 512);
      for (int line = 0; line < 512; line++) begin
        expect_spectrum[frame][0][line] = words[line];
      end
      read_words($sformatf("%s/units/spectra_f%0d_rx.hex", folder, frame), 512);
      for (int line = 0; line < 512; line++) begin
        expect_spectrum[frame][1][line] = words[line];
      end
      read_words($sformatf("%s/units/exp_f%0d.hex", folder, frame), 2);
      expect_exponent[frame][0] = words[0][4:0];
      expect_exponent[frame][1] = words[1][4:0];
    end
  endtask

  function automatic logic [8:0] bitrev9(input logic [8:0] bin);
    logic [8:0] point;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      point[bit_index] = bin[8 - bit_index];
    end
    return point;
  endfunction


  // Frame schedule as seen from the FFT outputs
  // Each start queues the expected spectra (set 0 or 1 of the case) and whether
  // the mirror reads take them; a reset drops the frame pair in flight.
  int frame_start [FRAMES];
  int frames_started = 0;
  int frames_mirrored = 0;
  int frames_aborted = 0;
  int current_start = -1000000;
  int pending_set [$];
  bit pending_read [$];
  int mirror_set = 0;
  int frame_writes = 0;

  task automatic track_start();
    if (stage1_start) begin
      if (frames_started < FRAMES) begin
        frame_start[frames_started] = cycle;
      end
      frames_started++;
      current_start = cycle;
    end
  endtask

  task automatic check_schedule();
    int offset;
    offset = cycle - current_start;
    begin
      if (stage1_done != (offset == 509)) begin
        fail($sformatf("stage1_done %0d at %0d cycles after stage 1 start", stage1_done, offset));
      end
      if (busy != (offset >= 0 && offset <= 4607 + D)) begin
        fail($sformatf("busy %0d at %0d cycles after stage 1 start", busy, offset));
      end
      if (mirror_go != (offset == GO)) begin
        fail($sformatf("mirror_go %0d at %0d cycles after stage 1 start", mirror_go, offset));
      end
      if (fft_wr_valid != {2{offset >= D && offset <= 4607 + D}}) begin
        fail($sformatf("write valid %b at %0d cycles after stage 1 start", fft_wr_valid, offset));
      end
      if (mirror_go) begin
        if (pending_set.size() == 0) begin
          fail("mirror_go without a frame pair in flight");
        end else begin
          mirror_set = pending_set.pop_front();
          void'(pending_read.pop_front());
          if (exp_tx != expect_exponent[mirror_set][0] || exp_rx != expect_exponent[mirror_set][1]) begin
            fail($sformatf("frame %0d exponents %0d %0d, expected %0d %0d", frames_mirrored,
                           exp_tx, exp_rx, expect_exponent[mirror_set][0],
                           expect_exponent[mirror_set][1]));
          end
        end
        frames_mirrored++;
      end
    end
  endtask

  // Read-after-write order of every point, and the closest approach
  int point_stage [2][512];
  int point_written [2][512];
  int closest = 1000000;
  int writes_seen = 0;

  function automatic logic [8:0] point_at(input logic parity, input logic [7:0] word);
    return {word, ^word ^ parity};
  endfunction

  task automatic check_order();
    int offset;
    int stage;
    logic [8:0] point;
    logic stream;
    offset = cycle - current_start;
    begin

      if (stage1_start) begin
        frame_writes = 0;
        for (int point_index = 0; point_index < 512; point_index++) begin
          point_stage[0][point_index] = 0;
          point_stage[1][point_index] = 0;
        end
      end

      // reads first: a write is seen only from the next cycle on
      for (int port = 0; port < 2; port++) begin
        if (fft_rd_valid[port]) begin
          stage = offset / 512 + 1;
          if (fft_rd_bank[port][2]) begin
            if (stage != 1) begin
              fail($sformatf("raw bank read in stage %0d", stage));
            end
          end else begin
            stream = fft_rd_bank[port][1];
            point = point_at(fft_rd_bank[port][0], fft_rd_addr[port]);
            if (point_stage[stream][point] != stage - 1) begin
              fail($sformatf("stage %0d reads stream %0d point %0d after stage %0d wrote it",
                             stage, stream, point, point_stage[stream][point]));
            end
            if (cycle - point_written[stream][point] < closest) begin
              closest = cycle - point_written[stream][point];
            end
          end
        end
      end

      for (int port = 0; port < 2; port++) begin
        if (fft_wr_valid[port]) begin
          stage = (offset - D) / 512 + 1;
          stream = fft_wr_bank[port][1];
          point = point_at(fft_wr_bank[port][0], fft_wr_addr[port]);
          if (point_stage[stream][point] != stage - 1) begin
            fail($sformatf("stage %0d writes stream %0d point %0d, last written in stage %0d",
                           stage, stream, point, point_stage[stream][point]));
          end
          point_stage[stream][point] = stage;
          point_written[stream][point] = cycle;
          writes_seen++;
          frame_writes++;
        end
      end

      if (mirror_go) begin
        if (frame_writes != 2 * 4608) begin
          fail($sformatf("%0d point writes in the frame pair", frame_writes));
        end
        for (int point_index = 0; point_index < 512; point_index++) begin
          if (point_stage[0][point_index] != 9 || point_stage[1][point_index] != 9) begin
            fail($sformatf("point %0d ends at stages %0d and %0d", point_index,
                           point_stage[0][point_index], point_stage[1][point_index]));
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      track_start();
      check_schedule();
      check_order();
    end else if (current_start >= 0) begin
      current_start = -1000000;
      if (pending_set.size() != 0) begin
        void'(pending_set.pop_back());
        void'(pending_read.pop_back());
        frames_aborted++;
      end
    end
  end

  // Mirror reads in the lanes' slot pattern, plus point 1 (bin 256) in a spare slot
  int          mirror_base = -1000000;
  int          mirror_frame = -1;
  logic [8:0]  requested_point [LANES][8];
  logic        requested [LANES][8];
  logic [31:0] read_spectrum [2][512];
  logic        read_done [512];
  int          points_checked = 0;

  task automatic check_spectrum(input int frame, input int set);
    int mismatches;
    mismatches = 0;
    for (int point_index = 0; point_index < 512; point_index++) begin
      if (!SPARE_SLOT && point_index == 1) begin
        continue;
      end
      if (!read_done[point_index]) begin
        fail($sformatf("frame %0d point %0d never read", frame, point_index));
      end
      for (int stream = 0; stream < 2; stream++) begin
        points_checked++;
        if (read_spectrum[stream][point_index] !== expect_spectrum[set][stream][point_index]) begin
          mismatches++;
          fail($sformatf("frame %0d stream %0d point %0d: %08x, expected %08x", frame, stream,
                         point_index, read_spectrum[stream][point_index],
                         expect_spectrum[set][stream][point_index]));
        end
      end
    end
    $display("frame %0d: %0d of %0d points differ", frame, mismatches, 2 * POINTS);
  endtask

  always @(negedge clk) begin
    int offset;
    int slot;
    int pair;
    int lane;
    logic [8:0] bin;

    // results of the requests made three cycles ago
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (requested[lane_index][(cycle + 5) % 8]) begin
        read_spectrum[0][requested_point[lane_index][(cycle + 5) % 8]] = lane_tx_data[lane_index];
        read_spectrum[1][requested_point[lane_index][(cycle + 5) % 8]] = lane_rx_data[lane_index];
        read_done[requested_point[lane_index][(cycle + 5) % 8]] = 1'b1;
      end
      requested[lane_index][(cycle + 5) % 8] = 1'b0;
    end

    if (rst_n && mirror_go && pending_read.size() != 0 && pending_read[0]) begin
      mirror_base = cycle + 1;
      mirror_frame++;
      for (int point_index = 0; point_index < 512; point_index++) begin
        read_done[point_index] = 1'b0;
      end
    end

    lane_rd_valid = '0;
    offset = cycle - mirror_base;
    if (offset == MIRROR + 4) begin
      check_spectrum(mirror_frame, mirror_set);
    end
    if (offset >= 0 && offset < MIRROR) begin
      slot = offset % 8;
      lane = slot / 2;
      if (lane < LANES) begin
        pair = (offset / 8) * LANES + lane;
        bin = (slot % 2 == 0) ? 9'(pair) : 9'((512 - pair) % 512);
        lane_rd_valid[lane] = 1'b1;
        lane_rd_point[lane] = bitrev9(bin);
      end else if (SPARE_SLOT && offset == 4) begin
        lane_rd_valid[0] = 1'b1;
        lane_rd_point[0] = bitrev9(9'd256);
      end
    end
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      requested[lane_index][cycle % 8] = lane_rd_valid[lane_index];
      requested_point[lane_index][cycle % 8] = lane_rd_point[lane_index];
    end
  end

  // Raw block writes through the capture ports, one beat per cycle
  task automatic write_block(input int block, input logic slot);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      cap_wr_valid = 4'b1111;
      for (int stream = 0; stream < 2; stream++) begin
        logic [63:0] data;
        data = (stream == 0) ? tx_beats[block * BEATS + beat] : rx_beats[block * BEATS + beat];
        cap_wr_addr[2 * stream + int'(slot)] = {1'b0, slot, 6'(beat)};
        cap_wr_addr[2 * stream + int'(!slot)] = {1'b0, slot, 6'(beat)};
        cap_wr_data[2 * stream + int'(slot)] = data[31:0];
        cap_wr_data[2 * stream + int'(!slot)] = data[63:32];
      end
    end
    @(negedge clk);
    cap_wr_valid = '0;
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
    if (cycle != target) begin
      $fatal(1, "FAIL fft_tb: schedule overrun at cycle %0d, target %0d", cycle, target);
    end
  endtask

  // Start pulse in the current cycle
  task automatic start_frame(input logic slot, input int set, input bit read);
    old_slot = slot;
    pending_set.push_back(set);
    pending_read.push_back(read);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic reset_at(input int target, input int length);
    wait_until(target);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Unit outputs, one line per cycle, for the gate transparency check
  int trace_file = 0;

  always @(posedge clk) begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "%0d %b %b %b %b %b %h %h %b %h %h %b %h %h %h", cycle, rst_n,
                stage1_start, stage1_done, mirror_go, busy, exp_tx, exp_rx, fft_rd_valid,
                fft_rd_bank, fft_rd_addr, fft_wr_valid, fft_wr_bank, fft_wr_addr, fft_wr_data);
    end
  end

  // Edges that pass the unit gate
  int gated_edges = 0;

  always @(posedge u_fft.gated_clk) begin
    gated_edges++;
  end

  string folder;
  string trace_path;
  logic first_old_slot;
  int first_start;
  int next_start;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL fft_tb: no +case=FOLDER given");
      $fatal(1, "no case");
    end
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) begin
        $fatal(1, "FAIL fft_tb: cannot write %s", trace_path);
      end
    end
    if ($test$plusargs("open_gate")) begin
      force u_fft.u_clock_gate.enable = 1'b1;
    end
    first_old_slot = $test$plusargs("old_slot_0") ? 1'b0 : 1'b1;
    read_case(folder);

    start = 1'b0;
    old_slot = first_old_slot;
    cap_wr_valid = '0;
    lane_rd_valid = '0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      for (int slot_index = 0; slot_index < 8; slot_index++) begin
        requested[lane_index][slot_index] = 1'b0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Frame pair 0: blocks 0 and 1
    write_block(0, first_old_slot);
    write_block(1, ~first_old_slot);
    @(negedge clk);
    first_start = cycle + 1;
    start_frame(first_old_slot, 0, 1'b1);

    // Block 2 into the slot that stage 1 has just released
    wait_until(first_start + 600);
    write_block(2, first_old_slot);

    // Frame pair 1 exactly P cycles later: blocks 1 and 2
    wait_until(first_start + P - 1);
    if (busy) begin
      fail("FFT still busy one cycle before the next stage 1");
    end
    start_frame(~first_old_slot, 1, 1'b1);

    // Frame pair 1 again P cycles later, unread, and once more from the first
    // cycle without busy, which is also that of mirror_go at one and two lanes
    wait_until(first_start + 2 * P - 1);
    start_frame(~first_old_slot, 1, 1'b0);
    wait_until(first_start + 2 * P + 4608 + D);
    if (busy || (mirror_go != (GO == 4608 + D))) begin
      fail($sformatf("busy %0d and mirror_go %0d in the first cycle after the last write", busy, mirror_go));
    end
    start_frame(~first_old_slot, 1, 1'b1);
    next_start = first_start + 2 * P + 4608 + D + 1;
    wait_until(next_start + P - 1);

    // Resets within stage 1, a later stage and the write pipeline, each followed
    // by a complete frame pair
    start_frame(~first_old_slot, 1, 1'b1);
    reset_at(next_start + P + 300, 3);
    wait_until(next_start + 2 * P - 1);
    start_frame(~first_old_slot, 1, 1'b1);
    reset_at(next_start + 2 * P + 2500, 1);
    wait_until(next_start + 3 * P - 1);
    start_frame(~first_old_slot, 1, 1'b1);
    reset_at(next_start + 3 * P + 4608 + 3, 2);
    wait_until(next_start + 4 * P - 1);
    start_frame(~first_old_slot, 1, 1'b1);

    wait_until(next_start + 4 * P + 4608 + D + MIRROR + 10);

    if (frames_started != 8 || frames_mirrored != 5 || frames_aborted != 3) begin
      fail($sformatf("%0d frame pairs started, %0d finished and %0d reset", frames_started,
                     frames_mirrored, frames_aborted));
    end
    if (frames_started >= FRAMES && frame_start[1] - frame_start[0] != P) begin
      fail($sformatf("stage 1 starts %0d cycles apart", frame_start[1] - frame_start[0]));
    end
    if (closest < 1) begin
      fail("a read came before the write of its point");
    end
    if (trace_file != 0) begin
      $fclose(trace_file);
    end

    $display("case %s: LANES = %0d, D = %0d, P = %0d, %0d points checked, closest read after write %0d cycles, exponents %0d %0d",
             folder, LANES, D, P, points_checked, closest, exp_tx, exp_rx);
    $display("unit gate open for %0d of %0d edges", gated_edges, cycle);
    if (errors == 0 && points_checked == 4 * 2 * POINTS) begin
      $display("PASS fft_tb");
      $finish;
    end else begin
      $display("FAIL fft_tb: %0d errors", errors);
      $fatal(1, "FFT check failed");
    end
  end

  initial begin
    #1000000;
    $display("FAIL fft_tb: time-out");
    $fatal(1, "time-out");
  end

endmodule
