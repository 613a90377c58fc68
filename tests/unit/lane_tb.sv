// Unit testbench of the product lanes against the reference model's pair products
module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 2;

  localparam int PHASE_CYCLES = 2048 / LANES;
  localparam int FRAME_PAIR_CYCLES = 4608 + PHASE_CYCLES;
  localparam int PAIRS_PER_LANE = 256 / LANES;
  localparam int FILES = 3;
  localparam int PHASES = 6;
  localparam int RESET_PHASE = 4;

  // Spectra of each mirror phase and the cycles from its start to the next one. Phases 2 and 3
  // start in the cycle after the last result of the phase before, because a start relabels
  // the pairs still in the multiplier. Phase 4 is cut by a reset.
  localparam int BACK_TO_BACK = PHASE_CYCLES + 7 + 2 * LANES;
  localparam int PHASE_FILE [PHASES] = '{0, 1, 1, 2, 2, 0};
  localparam int PHASE_GAP [PHASES] = '{FRAME_PAIR_CYCLES, BACK_TO_BACK, BACK_TO_BACK,
                                        FRAME_PAIR_CYCLES, 300, FRAME_PAIR_CYCLES};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  logic [LANES-1:0]              rd_valid;
  logic [LANES-1:0][8:0]         rd_point;
  logic [LANES-1:0][31:0]        tx_data;
  logic [LANES-1:0][31:0]        rx_data;
  logic [LANES-1:0]              result_valid;
  logic [LANES-1:0][7:0]         result_pair;
  logic [LANES-1:0][13:0][32:0]  result_q;

  lane_bank_model #(.LANES(LANES)) u_banks (
    .clk      (clk),
    .start    (start),
    .rd_valid (rd_valid),
    .rd_point (rd_point),
    .tx_data  (tx_data),
    .rx_data  (rx_data)
  );

  // With +open_gate every lane's clock gate is held open, for the trace comparison
  int gated_edges [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ske_lane #(.LANES(LANES), .INDEX(j)) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .start        (start),
      .rd_valid     (rd_valid[j]),
      .rd_point     (rd_point[j]),
      .tx_data      (tx_data[j]),
      .rx_data      (rx_data[j]),
      .result_valid (result_valid[j]),
      .result_pair  (result_pair[j]),
      .result_q     (result_q[j])
    );

    initial begin
      gated_edges[j] = 0;
      if ($test$plusargs("open_gate")) begin
        force u_lane.u_clock_gate.enable = 1'b1;
      end
    end

    always @(posedge u_lane.gated_clk) gated_edges[j]++;
  end

  // Output trace, one line per cycle
  int trace = 0;

  always @(negedge clk) begin
    if (trace != 0) begin
      $fwrite(trace, "%b %b %h %h %h %h\n", rst_n, rd_valid, rd_point, result_valid, result_pair, result_q);
    end
  end

  // Expected products, fourteen 33-bit fields per pair, q0 lowest
  logic [463:0] expected [FILES][256];
  int           phase_start [PHASES];
  int           lane_phase [LANES];
  int           lane_count [LANES];
  int           results [PHASES];
  int           started = 0;
  int           errors = 0;
  int           cycle = 0;
  string        folder;

  // Each lane's results belong to the oldest started phase that it has not finished. A reset
  // drops every phase in flight.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start) begin
      phase_start[started] = cycle;
      started++;
    end
    for (int j = 0; j < LANES; j++) begin
      if (!rst_n) begin
        lane_phase[j] = started;
        lane_count[j] = 0;
      end else if (result_valid[j]) begin
        automatic int phase = lane_phase[j];
        automatic int pair = j + LANES * lane_count[j];
        if (phase >= started) begin
          errors++;
          $display("lane %0d: result in cycle %0d outside a mirror phase", j, cycle);
        end else begin
          results[phase]++;
          if (int'(result_pair[j]) != pair) begin
            errors++;
            $display("lane %0d: pair %0d in cycle %0d, expected %0d", j, result_pair[j], cycle, pair);
          end
          if (cycle - phase_start[phase] != 16 + 8 * lane_count[j] + 2 * j) begin
            errors++;
            $display("lane %0d: pair %0d after %0d cycles", j, pair, cycle - phase_start[phase]);
          end
          for (int i = 0; i < 14; i++) begin
            if (result_q[j][i] !== expected[PHASE_FILE[phase]][pair][33 * i +: 33]) begin
              errors++;
              if (errors < 20) begin
                $display("phase %0d pair %0d q%0d: got %h, expected %h", phase, pair, i, result_q[j][i],
                         expected[PHASE_FILE[phase]][pair][33 * i +: 33]);
              end
            end
          end
          lane_count[j]++;
          if (lane_count[j] == PAIRS_PER_LANE) begin
            lane_phase[j]++;
            lane_count[j] = 0;
          end
        end
      end
    end
  end

  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $fclose(handle);
  endtask

  initial begin
    string path;
    int    reads_before_reset;
    int    reads_after_reset;
    int    loaded;

    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/unit_lanes";
    end
    if ($value$plusargs("trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $fatal(1, "cannot write %s", path);
      end
    end
    for (int f = 0; f < FILES; f++) begin
      path = $sformatf("%s/lane_f%0d_products.hex", folder, f);
      check_file(path);
      $readmemh(path, expected[f]);
    end
    for (int j = 0; j < LANES; j++) begin
      lane_phase[j] = 0;
      lane_count[j] = 0;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    loaded = -1;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (PHASE_FILE[phase] != loaded) begin
        path = $sformatf("%s/lane_f%0d_tx.hex", folder, PHASE_FILE[phase]);
        check_file(path);
        u_banks.load(path, $sformatf("%s/lane_f%0d_rx.hex", folder, PHASE_FILE[phase]));
        loaded = PHASE_FILE[phase];
      end
      if (phase == RESET_PHASE) begin
        reads_before_reset = u_banks.reads;
      end

      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (PHASE_GAP[phase] - 1) @(negedge clk);

      // Reset in the middle of the mirror phase, then a pause before the next start
      if (phase == RESET_PHASE) begin
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        reads_after_reset = u_banks.reads;
      end
    end
    repeat (40) @(negedge clk);

    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase != RESET_PHASE && results[phase] != 256) begin
        errors++;
        $display("mirror phase %0d: %0d results, expected 256", phase, results[phase]);
      end
    end
    if (reads_before_reset != 2 * 256 * RESET_PHASE || u_banks.reads - reads_after_reset != 2 * 256) begin
      errors++;
      $display("%0d lane reads before the reset and %0d after, expected %0d and %0d", reads_before_reset,
               u_banks.reads - reads_after_reset, 2 * 256 * RESET_PHASE, 2 * 256);
    end
    for (int j = 0; j < LANES; j++) begin
      $display("lane %0d: gated clock ran %0d of %0d cycles", j, gated_edges[j], cycle);
    end
    if (trace != 0) begin
      $fclose(trace);
    end

    if (errors != 0) begin
      $fatal(1, "lane_tb LANES=%0d: FAIL, %0d errors", LANES, errors);
    end
    $display("lane_tb LANES=%0d: PASS, %0d mirror phases, one cut by a reset, %0d pairs checked", LANES, PHASES,
             256 * (PHASES - 1) + results[RESET_PHASE]);
    $finish;
  end

  initial begin
    #((PHASES + 2) * FRAME_PAIR_CYCLES * 1ns);
    $fatal(1, "lane_tb: FAIL, watchdog");
  end

endmodule
