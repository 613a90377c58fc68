// Unit testbench of the accumulator against the reference model's Accumulator
module accumulate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 2;

  localparam int PHASE_CYCLES = 2048 / LANES;
  localparam int FRAME_PAIR_CYCLES = 4608 + PHASE_CYCLES;
  localparam int MAX_FRAMES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Frame pair control
  logic       start = 1'b0;
  logic       first = 1'b0;
  logic [4:0] exp_tx = '0;
  logic [4:0] exp_rx = '0;
  logic       idle;
  logic [5:0] run_exp_tt;
  logic [5:0] run_exp_rt;
  logic [5:0] run_exp_rr;
  logic [24:0] power_low;
  logic [1:0]  power_low_carry;
  logic [24:0] power_high;
  logic [1:0]  power_high_carry;

  // Solver and fit ports
  logic              solver_active = 1'b0;
  logic              solver_rd_valid = 1'b0;
  logic [7:0]        solver_rd_pair = '0;
  logic [11:0][31:0] solver_rd_sums;
  logic [63:0]       solver_rd_phase;
  logic              solver_wr_valid = 1'b0;
  logic [7:0]        solver_wr_pair = '0;
  logic [63:0]       solver_wr_data = '0;
  logic              fit_active = 1'b0;
  logic              fit_rd_valid = 1'b0;
  logic [7:0]        fit_rd_pair = '0;
  logic [63:0]       fit_rd_data;

  // Lane results. By default a stand-in presents the model's products on the lanes' schedule.
  // With +lanes the real lanes compute them, which also checks that both units keep that schedule.
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][7:0]        lane_pair;
  logic [LANES-1:0][13:0][32:0] lane_q;
  logic [LANES-1:0]             real_valid;
  logic [LANES-1:0][7:0]        real_pair;
  logic [LANES-1:0][13:0][32:0] real_q;
  logic [LANES-1:0]             model_valid = '0;
  logic [LANES-1:0][7:0]        model_pair = '0;
  logic [LANES-1:0][13:0][32:0] model_q = '0;
  logic [LANES-1:0]             rd_valid;
  logic [LANES-1:0][8:0]        rd_point;
  logic [LANES-1:0][31:0]       tx_data;
  logic [LANES-1:0][31:0]       rx_data;
  bit                           use_lanes = 1'b0;

  assign lane_valid = use_lanes ? real_valid : model_valid;
  assign lane_pair = use_lanes ? real_pair : model_pair;
  assign lane_q = use_lanes ? real_q : model_q;

  lane_bank_model #(.LANES(LANES)) u_banks (
    .clk      (clk),
    .start    (start),
    .rd_valid (rd_valid),
    .rd_point (rd_point),
    .tx_data  (tx_data),
    .rx_data  (rx_data)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ske_lane #(.LANES(LANES), .INDEX(j)) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .start        (start && use_lanes),
      .rd_valid     (rd_valid[j]),
      .rd_point     (rd_point[j]),
      .tx_data      (tx_data[j]),
      .rx_data      (rx_data[j]),
      .result_valid (real_valid[j]),
      .result_pair  (real_pair[j]),
      .result_q     (real_q[j])
    );

    initial begin
      if ($test$plusargs("open_gate")) begin
        force u_lane.u_clock_gate.enable = 1'b1;
      end
    end
  end

  ske_accumulate #(.LANES(LANES)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .first           (first),
    .exp_tx          (exp_tx),
    .exp_rx          (exp_rx),
    .idle            (idle),
    .run_exp_tt      (run_exp_tt),
    .run_exp_rt      (run_exp_rt),
    .run_exp_rr      (run_exp_rr),
    .power_low       (power_low),
    .power_low_carry (power_low_carry),
    .power_high      (power_high),
    .power_high_carry (power_high_carry),
    .lane_valid      (lane_valid),
    .lane_pair       (lane_pair),
    .lane_q          (lane_q),
    .solver_active   (solver_active),
    .solver_rd_valid (solver_rd_valid),
    .solver_rd_pair  (solver_rd_pair),
    .solver_rd_sums  (solver_rd_sums),
    .solver_rd_phase (solver_rd_phase),
    .solver_wr_valid (solver_wr_valid),
    .solver_wr_pair  (solver_wr_pair),
    .solver_wr_data  (solver_wr_data),
    .fit_active      (fit_active),
    .fit_rd_valid    (fit_rd_valid),
    .fit_rd_pair     (fit_rd_pair),
    .fit_rd_data     (fit_rd_data)
  );

  // With +open_gate the unit clock gates are held open, for the trace comparison
  int gated_edges = 0;
  int cycles = 0;

  initial begin
    if ($test$plusargs("open_gate")) begin
      force u_dut.u_clock_gate.enable = 1'b1;
    end
  end

  always @(posedge u_dut.gated_clk) gated_edges++;
  always @(posedge clk) cycles++;

  // Output trace, one line per cycle
  int trace = 0;

  always @(negedge clk) begin
    if (trace != 0) begin
      $fwrite(trace, "%b %b %h %h %h %h %h %h %b %h %b %h %h %h %h %h %h\n", rst_n, idle, run_exp_tt, run_exp_rt,
              run_exp_rr, solver_rd_sums, solver_rd_phase, fit_rd_data, rd_valid, rd_point, real_valid,
              real_pair, real_q, power_low, power_low_carry, power_high, power_high_carry);
    end
  end

  // Stand-in lanes: pair nL + j is presented 16 + 8n + 2j cycles after start
  logic [463:0] products [256];
  int           since_start = -1;

  always @(posedge clk) begin
    automatic int next = !rst_n ? -1 : (start ? 1 : (since_start < 0 ? since_start : since_start + 1));
    since_start <= next;
    for (int j = 0; j < LANES; j++) begin
      automatic int offset = next - 16 - 2 * j;
      automatic int pair = (offset / 8) * LANES + j;
      if (!use_lanes && offset >= 0 && offset % 8 == 0 && offset / 8 < 256 / LANES) begin
        model_valid[j] <= 1'b1;
        model_pair[j] <= 8'(pair);
        for (int i = 0; i < 14; i++) begin
          model_q[j][i] <= products[pair][33 * i +: 33];
        end
      end else begin
        model_valid[j] <= 1'b0;
      end
    end
  end

  // Macro clock edges, to show that the clock gates open only for accesses
  int acc0_read_edges = 0;
  int acc0_write_edges = 0;
  int acc6_read_edges = 0;
  int phase_edges = 0;

  always @(posedge u_dut.u_acc0.read_clk) acc0_read_edges++;
  always @(posedge u_dut.u_acc0.write_clk) acc0_write_edges++;
  always @(posedge u_dut.u_acc6.read_clk) acc6_read_edges++;
  always @(posedge u_dut.u_phase.gated_clk) phase_edges++;

  // Files
  string        folder;
  int           frame_table [1 + 3 * MAX_FRAMES];
  logic [447:0] expected_sums [256];
  logic [7:0]   expected_exp [3];
  logic [63:0]  phase_words [256];
  int           errors = 0;

  task automatic read_file(input string name, output string path);
    int handle;
    path = {folder, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $fclose(handle);
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("%s", what);
      end
    end
  endtask

  // One frame pair: products or spectra loaded, start with the exponents. The next start comes
  // P cycles later, or back to back in the cycle after the accumulator is idle again.
  task automatic frame_pair(input int number, input bit first_of_run, input int exponent_tx, input int exponent_rx,
                            input bit back_to_back);
    string path;
    string rx_path;
    read_file($sformatf("acc_f%0d_products.hex", number), path);
    $readmemh(path, products);
    read_file($sformatf("acc_f%0d_tx.hex", number), path);
    read_file($sformatf("acc_f%0d_rx.hex", number), rx_path);
    u_banks.load(path, rx_path);

    @(negedge clk);
    check(idle, "accumulator not idle before start");
    start = 1'b1;
    first = first_of_run;
    exp_tx = 5'(exponent_tx);
    exp_rx = 5'(exponent_rx);
    @(negedge clk);
    start = 1'b0;
    first = 1'b0;
    exp_tx = 'x;
    exp_rx = 'x;
    check(!idle, "accumulator idle during accumulation");
    if (back_to_back) begin
      while (!idle) begin
        @(negedge clk);
      end
    end else begin
      repeat (FRAME_PAIR_CYCLES - 2) @(negedge clk);
    end
  endtask

  // A first frame pair cut by a reset; the run that follows must not see it
  task automatic reset_in_frame_pair(input int number, input int cycles_in);
    string path;
    string rx_path;
    read_file($sformatf("acc_f%0d_products.hex", number), path);
    $readmemh(path, products);
    read_file($sformatf("acc_f%0d_tx.hex", number), path);
    read_file($sformatf("acc_f%0d_rx.hex", number), rx_path);
    u_banks.load(path, rx_path);

    @(negedge clk);
    start = 1'b1;
    first = 1'b1;
    exp_tx = 5'd9;
    exp_rx = 5'd9;
    @(negedge clk);
    start = 1'b0;
    first = 1'b0;
    repeat (cycles_in) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    check(idle, "accumulator not idle after the reset");
  endtask

  // Read every pair through the solver port and compare the sums
  task automatic check_sums(input int run);
    string path;
    longint total;
    longint joined;
    read_file($sformatf("acc_r%0d_sums.hex", run), path);
    $readmemh(path, expected_sums);
    read_file($sformatf("acc_r%0d_run_exp.hex", run), path);
    $readmemh(path, expected_exp);
    check(idle, "accumulator not idle after the run");

    // Transmit power of pairs 1 to 255, joined with its pending carries as the solver does
    total = 0;
    for (int p = 1; p < 256; p++) begin
      total += longint'(expected_sums[p][31:0]) + longint'(expected_sums[p][63:32]);
    end
    joined = longint'(power_low) + (longint'(power_low_carry[0]) << 9) + (longint'(power_low_carry[1]) << 17)
             + ((longint'(power_high) + (longint'(power_high_carry[0]) << 9) + (longint'(power_high_carry[1]) << 17)) << 16);
    check(joined == total, $sformatf("run %0d transmit power %0d, expected %0d", run, joined, total));

    check(run_exp_tt == expected_exp[0][5:0] && run_exp_rt == expected_exp[1][5:0] && run_exp_rr == expected_exp[2][5:0],
          $sformatf("run %0d exponents %0d %0d %0d, expected %0d %0d %0d", run, run_exp_tt, run_exp_rt, run_exp_rr,
                    expected_exp[0], expected_exp[1], expected_exp[2]));

    // The solver port goes inactive right after its last request, as at the solver's done
    @(negedge clk);
    for (int p = 0; p < 256 + 3; p++) begin
      solver_active = p < 256;
      solver_rd_valid = p < 256;
      solver_rd_pair = 8'(p);
      if (p >= 3) begin
        for (int i = 0; i < 12; i++) begin
          check(solver_rd_sums[i] == expected_sums[p - 3][32 * i +: 32],
                $sformatf("run %0d pair %0d q%0d: %h, expected %h", run, p - 3, i, solver_rd_sums[i], expected_sums[p - 3][32 * i +: 32]));
        end
        check(solver_rd_phase == expected_sums[p - 3][384 +: 64],
              $sformatf("run %0d pair %0d q12/q13: %h, expected %h", run, p - 3, solver_rd_phase, expected_sums[p - 3][384 +: 64]));
      end
      @(negedge clk);
    end
    solver_rd_valid = 1'b0;
  endtask

  // Solver writes each phase word and reads it back in the next cycle, then the fit reads all
  task automatic check_ports();
    string path;
    read_file("acc_phase_words.hex", path);
    $readmemh(path, phase_words);

    solver_active = 1'b1;
    for (int p = 0; p < 256; p++) begin
      solver_wr_valid = 1'b1;
      solver_wr_pair = 8'(p);
      solver_wr_data = phase_words[p];
      @(negedge clk);
      solver_wr_valid = 1'b0;
      solver_rd_valid = 1'b1;
      solver_rd_pair = 8'(p);
      @(negedge clk);
      solver_rd_valid = 1'b0;
      solver_active = p < 255;
      repeat (2) @(negedge clk);
      check(solver_rd_phase == phase_words[p], $sformatf("solver read of written pair %0d: %h", p, solver_rd_phase));
    end
    solver_active = 1'b0;
    @(negedge clk);

    for (int n = 0; n < 256 + 3; n++) begin
      fit_active = n < 256;
      fit_rd_valid = n < 256;
      fit_rd_pair = 8'((n * 37) % 256);
      if (n >= 3) begin
        check(fit_rd_data == phase_words[((n - 3) * 37) % 256],
              $sformatf("fit read of pair %0d: %h", ((n - 3) * 37) % 256, fit_rd_data));
      end
      @(negedge clk);
    end
    fit_rd_valid = 1'b0;
    fit_active = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    string path;
    string mode;
    int frames;
    int frame;
    int run;
    int edges_before [4];
    int reading_frames;

    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/unit_lanes";
    end
    if ($value$plusargs("trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $fatal(1, "cannot write %s", path);
      end
    end
    use_lanes = $test$plusargs("lanes");
    read_file("acc_frames.hex", path);
    $readmemh(path, frame_table);
    frames = frame_table[0];
    if (frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "acc_frames.hex: bad frame count %0d", frames);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run = 0;
    frame = 0;
    while (frame < frames) begin
      if (run == 1) begin
        reset_in_frame_pair(frame, 400);
      end
      edges_before = '{acc0_read_edges, acc0_write_edges, acc6_read_edges, phase_edges};
      reading_frames = 0;
      frame_pair(frame, 1'b1, frame_table[2 + 3 * frame], frame_table[3 + 3 * frame], run == 1);
      frame++;
      while (frame < frames && frame_table[1 + 3 * frame] == 0) begin
        frame_pair(frame, 1'b0, frame_table[2 + 3 * frame], frame_table[3 + 3 * frame], run == 1);
        frame++;
        reading_frames++;
      end
      check(acc0_read_edges - edges_before[0] == 128 * reading_frames
            && acc6_read_edges - edges_before[2] == 128 * reading_frames
            && acc0_write_edges - edges_before[1] == 128 * (reading_frames + 1)
            && phase_edges - edges_before[3] == 256 * (2 * reading_frames + 1),
            $sformatf("run %0d macro clock edges: %0d %0d %0d %0d", run, acc0_read_edges - edges_before[0],
                      acc0_write_edges - edges_before[1], acc6_read_edges - edges_before[2], phase_edges - edges_before[3]));
      check_sums(run);
      check_ports();
      run++;
    end

    mode = use_lanes ? "products from the lanes" : "products from the model";
    $display("accumulator gated clock ran %0d of %0d cycles", gated_edges, cycles);
    if (trace != 0) begin
      $fclose(trace);
    end
    if (errors != 0) begin
      $fatal(1, "accumulate_tb LANES=%0d, %s: FAIL, %0d errors", LANES, mode, errors);
    end
    $display("accumulate_tb LANES=%0d, %s: PASS, %0d frame pairs in %0d runs, the second back to back after a reset",
             LANES, mode, frames, run);
    $finish;
  end

  initial begin
    #((MAX_FRAMES + 2) * FRAME_PAIR_CYCLES * 1ns);
    $fatal(1, "accumulate_tb: FAIL, watchdog");
  end

endmodule
