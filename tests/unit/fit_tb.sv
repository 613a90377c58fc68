// Unit testbench of the fit against the reference model's fit results
module fit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SETS = 64;
  localparam int WATCHDOG_CYCLES = 8000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  logic             done;
  logic             rd_valid;
  logic [7:0]       rd_pair;
  logic [63:0]      rd_data;
  logic [3:0][15:0] lane_delay;
  logic [3:0][15:0] path_delay;
  logic [3:0]       path_valid;
  logic [31:0]      residual;
  logic             no_fit;
  logic             no_sep;

  ske_fit u_fit (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .done       (done),
    .rd_valid   (rd_valid),
    .rd_pair    (rd_pair),
    .rd_data    (rd_data),
    .lane_delay (lane_delay),
    .path_delay (path_delay),
    .path_valid (path_valid),
    .residual   (residual),
    .no_fit     (no_fit),
    .no_sep     (no_sep)
  );

  // Vectors: 256 phase words per set; eleven 32-bit results per set in the order of the
  // result registers (lane delays, residual, paths, path delays, flags)
  logic [63:0] words    [256 * MAX_SETS];
  logic [31:0] expected [11 * MAX_SETS];
  logic [7:0]  set_count [1];
  int          set_index = 0;

  // Stand-in for the phase macro port: data in cycle t + 3, noise in every other cycle
  logic [2:0]  read_pipe = '0;
  logic [7:0]  read_pair [3];
  logic [63:0] noise;

  always @(posedge clk) begin
    read_pipe    <= {read_pipe[1:0], rst_n && rd_valid};
    read_pair[0] <= rd_pair;
    read_pair[1] <= read_pair[0];
    read_pair[2] <= read_pair[1];
    noise        <= {$urandom, $urandom};
  end

  assign rd_data = read_pipe[2] ? words[256 * set_index + int'(read_pair[2])] : noise;

  int reads = 0;
  int dones = 0;
  int errors = 0;
  int cycle = 0;
  int done_cycle = 0;
  int pair_reads [256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && rd_valid) begin
      reads <= reads + 1;
      pair_reads[rd_pair] <= pair_reads[rd_pair] + 1;
    end
    if (rst_n && done) begin
      dones <= dones + 1;
      done_cycle <= cycle;
    end
  end

  function automatic logic [31:0] result(input int index);
    case (index)
      0, 1, 2, 3: return 32'($signed(lane_delay[index]));
      4:          return residual;
      5:          return {28'b0, path_valid};
      6, 7, 8, 9: return 32'($signed(path_delay[index - 6]));
      default:    return {28'b0, no_sep, no_fit, 2'b0};
    endcase
  endfunction

  // Gate transparency: +open_gate holds the unit gate open and +trace=FILE writes every port in
  // every cycle
  int trace_file = 0;

  initial begin
    string trace_name;
    if ($test$plusargs("open_gate")) begin
      force u_fit.u_clock_gate.enable = 1'b1;
    end
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $fatal(1, "fit_tb: FAIL, cannot write %s", trace_name);
      end
    end
  end

  int closed_cycles = 0;

  always @(posedge clk) begin
    if (!u_fit.u_clock_gate.enable) begin
      closed_cycles++;
    end
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d %b %b %b %h %h %h %h %h %b %b\n", cycle, rst_n, done, rd_valid, rd_pair,
              lane_delay, path_delay, path_valid, residual, no_fit, no_sep);
    end
  end

  int start_cycle;
  int next_start_cycle;
  int set_errors;

  task automatic pulse_start();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic clear_counts();
    reads = 0;
    dones = 0;
    foreach (pair_reads[p]) begin
      pair_reads[p] = 0;
    end
    set_errors = errors;
  endtask

  string files [3] = '{"sets.hex", "words.hex", "expected.hex"};
  string names [11] = '{"TX_I_DELAY", "TX_Q_DELAY", "RX_I_DELAY", "RX_Q_DELAY", "RESIDUAL", "PATHS",
                        "PATH_DELAY0", "PATH_DELAY1", "PATH_DELAY2", "PATH_DELAY3", "FLAGS"};

  initial begin
    string folder;
    int    handle;
    int    sweeps;
    int    seed;
    int    gap;
    bit    started;
    int    resets;
    int    overlaps;

    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/unit_solver/fit_vectors";
    end
    foreach (files[i]) begin
      handle = $fopen({folder, "/", files[i]}, "r");
      if (handle == 0) begin
        $fatal(1, "fit_tb: FAIL, cannot open %s/%s", folder, files[i]);
      end
      $fclose(handle);
    end
    set_count[0] = '0;
    $readmemh({folder, "/sets.hex"}, set_count);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/expected.hex"}, expected);
    if (set_count[0] == 0 || int'(set_count[0]) > MAX_SETS) begin
      $fatal(1, "fit_tb: FAIL, %0d vector sets", set_count[0]);
    end

    resets = 0;
    overlaps = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Each set runs once to done. Every third set is first cut off by a reset of 1 to 3 cycles
    // at a random point and then run again. The next start follows done after a random gap,
    // which is 0 (start while done is high), 1, 2 or up to 100 cycles.
    started = 1'b0;
    for (int set = 0; set < int'(set_count[0]); set++) begin
      if (!started) begin
        set_index = set;
        start_cycle = cycle;
        pulse_start();
      end
      started = 1'b0;
      clear_counts();

      if (set % 3 == 1) begin
        repeat ($urandom_range(1, 2500)) @(negedge clk);
        rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
        rst_n = 1'b1;
        repeat ($urandom_range(0, 3)) @(negedge clk);
        resets++;
        clear_counts();
        start_cycle = cycle;
        pulse_start();
      end

      while (done !== 1'b1 && cycle - start_cycle < WATCHDOG_CYCLES) begin
        @(negedge clk);
      end
      gap = $urandom_range(0, 5);
      if (gap == 0 && set + 1 < int'(set_count[0])) begin
        next_start_cycle = cycle;
        pulse_start();
        started = 1'b1;
        overlaps++;
      end else begin
        @(negedge clk);
        repeat ((gap <= 2) ? gap - 1 : $urandom_range(3, 100)) @(negedge clk);
      end

      if (dones != 1) begin
        errors++;
        $display("set %0d: %0d done pulses", set, dones);
      end
      // One sweep for the weights, one per path for its sums and one per valid path for its errors
      sweeps = 5 + $countones(expected[11 * set + 5][3:0]);
      for (int p = 0; p < 256; p++) begin
        if (pair_reads[p] != (p == 0 ? 0 : sweeps)) begin
          errors++;
          if (errors - set_errors <= 4) begin
            $display("set %0d: pair %0d read %0d times, expected %0d", set, p, pair_reads[p], sweeps);
          end
        end
      end
      for (int i = 0; i < 11; i++) begin
        if (result(i) !== expected[11 * set + i]) begin
          errors++;
          $display("set %0d %s: got %h, expected %h", set, names[i], result(i), expected[11 * set + i]);
        end
      end
      $display("set %0d: %0d cycles from start to done, %0d errors", set, done_cycle - start_cycle,
               errors - set_errors);
      start_cycle = next_start_cycle;
      set_index = set + 1;
    end

    if (errors != 0) begin
      $fatal(1, "fit_tb: FAIL, %0d errors", errors);
    end
    $display("fit_tb: PASS, %0d sets, %0d resets in a run, %0d starts with done high",
             set_count[0], resets, overlaps);
    $display("fit_tb: unit gate closed in %0d of %0d cycles", closed_cycles, cycle);
    $finish;
  end

endmodule
