// Unit testbench of the solver against the reference model's phase words
module solver_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SETS = 64;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int IDLE_CYCLES = 70000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  logic              done;
  logic [5:0]        run_exp_tt;
  logic [5:0]        run_exp_rt;
  logic [5:0]        run_exp_rr;
  logic [3:0]        band;
  logic [24:0]       power_low;
  logic [1:0]        power_low_carry;
  logic [24:0]       power_high;
  logic [1:0]        power_high_carry;
  logic              rd_valid;
  logic [7:0]        rd_pair;
  logic [11:0][31:0] rd_sums;
  logic [63:0]       rd_phase;
  logic              wr_valid;
  logic [7:0]        wr_pair;
  logic [63:0]       wr_data;

  ske_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .done       (done),
    .run_exp_tt (run_exp_tt),
    .run_exp_rt (run_exp_rt),
    .run_exp_rr (run_exp_rr),
    .band       (band),
    .power_low  (power_low),
    .power_low_carry (power_low_carry),
    .power_high (power_high),
    .power_high_carry (power_high_carry),
    .rd_valid   (rd_valid),
    .rd_pair    (rd_pair),
    .rd_sums    (rd_sums),
    .rd_phase   (rd_phase),
    .wr_valid   (wr_valid),
    .wr_pair    (wr_pair),
    .wr_data    (wr_data)
  );

  // Vectors: fourteen 32-bit sums per pair (q0 lowest), three run exponents and one phase word,
  // and for each set its band and the two power totals, each with its pending carries
  logic [447:0] sums     [256 * MAX_SETS];
  logic [7:0]   run_exp  [3 * MAX_SETS];
  logic [24:0]  floor_data [5 * MAX_SETS];
  logic [63:0]  expected [256 * MAX_SETS];
  logic [7:0]   set_count [1];
  int           set_index = 0;

  // Stand-in for the accumulator port: data from cycle t + 3, held until the next read returns
  logic [1:0]   read_pipe = '0;
  logic [7:0]   read_pair [2];
  logic [447:0] read_data;

  always @(posedge clk) begin
    read_pipe    <= {read_pipe[0], rst_n && rd_valid};
    read_pair[0] <= rd_pair;
    read_pair[1] <= read_pair[0];
    if (read_pipe[1]) begin
      read_data <= sums[256 * set_index + int'(read_pair[1])];
    end
  end

  initial begin
    for (int i = 0; i < 14; i++) begin
      read_data[32 * i +: 32] = $urandom;
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      rd_sums[i] = read_data[32 * i +: 32];
    end
    rd_phase = read_data[447:384];
  end

  // Written phase words
  logic [63:0] written [256];
  bit          seen [256];
  int          writes = 0;
  int          reads = 0;
  int          dones = 0;
  int          errors = 0;
  int          cycle = 0;
  int          done_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rd_valid) begin
        reads++;
      end
      if (rd_valid && wr_valid) begin
        errors++;
        $display("cycle %0d: read and write of the phase macro in one cycle", cycle);
      end
      if (wr_valid) begin
        writes++;
        if (seen[wr_pair]) begin
          errors++;
          $display("cycle %0d: pair %0d written twice", cycle, wr_pair);
        end
        seen[wr_pair] = 1'b1;
        written[wr_pair] = wr_data;
      end
      if (done) begin
        dones++;
        done_cycle = cycle;
      end
    end
  end

  // Gate transparency: +open_gate holds the unit gate open and +trace=FILE writes the ports in
  // every cycle. The read pair, write pair and phase word are written under their valid only,
  // because the accumulator takes them in no other cycle; +trace_raw writes them always.
  int trace_file = 0;
  bit trace_raw = 1'b0;

  initial begin
    string trace_name;
    if ($test$plusargs("open_gate")) begin
      force u_solver.u_clock_gate.enable = 1'b1;
    end
    trace_raw = $test$plusargs("trace_raw");
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $fatal(1, "solver_tb: FAIL, cannot write %s", trace_name);
      end
    end
  end

  int closed_cycles = 0;

  always @(posedge clk) begin
    if (!u_solver.u_clock_gate.enable) begin
      closed_cycles++;
    end
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d %b %b %b %s %b %s\n", cycle, rst_n, done, rd_valid,
              (rd_valid || trace_raw) ? $sformatf("%h", rd_pair) : "--", wr_valid,
              (wr_valid || trace_raw) ? $sformatf("%h %h", wr_pair, wr_data) : "-");
    end
  end

  task automatic load(input string path, output logic ok);
    int handle;
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (handle != 0) begin
      $fclose(handle);
    end
  endtask

  string files [5] = '{"sets.hex", "sums.hex", "run_exp.hex", "expected.hex", "floor.hex"};

  int start_cycle;
  int next_start_cycle;
  int set_errors;

  task automatic select_set(input int set);
    set_index = set;
    run_exp_tt = run_exp[3 * set][5:0];
    run_exp_rt = run_exp[3 * set + 1][5:0];
    run_exp_rr = run_exp[3 * set + 2][5:0];
    band = floor_data[5 * set][3:0];
    power_low = floor_data[5 * set + 1];
    power_low_carry = floor_data[5 * set + 2][1:0];
    power_high = floor_data[5 * set + 3];
    power_high_carry = floor_data[5 * set + 4][1:0];
  endtask

  task automatic pulse_start();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic clear_counts();
    for (int p = 0; p < 256; p++) begin
      seen[p] = 1'b0;
    end
    writes = 0;
    reads = 0;
    dones = 0;
    set_errors = errors;
  endtask

  initial begin
    string folder;
    logic  ok;
    int    seed;
    int    gap;
    bit    started;
    int    resets;
    int    overlaps;

    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/unit_solver/vectors";
    end
    foreach (set_count[i]) begin
      set_count[i] = '0;
    end
    foreach (files[i]) begin
      load({folder, "/", files[i]}, ok);
      if (!ok) begin
        $fatal(1, "solver_tb: FAIL, cannot open %s/%s", folder, files[i]);
      end
    end
    $readmemh({folder, "/sets.hex"}, set_count);
    $readmemh({folder, "/sums.hex"}, sums);
    $readmemh({folder, "/run_exp.hex"}, run_exp);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/floor.hex"}, floor_data);
    if (set_count[0] == 0 || int'(set_count[0]) > MAX_SETS) begin
      $fatal(1, "solver_tb: FAIL, %0d vector sets", set_count[0]);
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
        select_set(set);
        start_cycle = cycle;
        pulse_start();
      end
      started = 1'b0;
      clear_counts();

      if (set % 3 == 1) begin
        repeat ($urandom_range(1, 16000)) @(negedge clk);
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
        select_set(set + 1);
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
      if (reads != 256 || writes != 256) begin
        errors++;
        $display("set %0d: %0d reads and %0d writes, expected 256 each", set, reads, writes);
      end
      for (int p = 0; p < 256; p++) begin
        if (!seen[p] || written[p] !== expected[256 * set + p]) begin
          errors++;
          if (errors - set_errors <= 8) begin
            $display("set %0d pair %0d: got %h, expected %h", set, p, written[p], expected[256 * set + p]);
          end
        end
      end
      $display("set %0d: %0d cycles from start to done, %0d errors", set, done_cycle - start_cycle,
               errors - set_errors);
      start_cycle = next_start_cycle;
    end

    // Idle after the last run
    // A solver that missed its stop would start over from frame 258 and read again after about
    // 49,000 cycles, so the bench waits longer than a whole frame count with start low.
    clear_counts();
    repeat (IDLE_CYCLES) @(negedge clk);
    if (reads != 0 || writes != 0 || dones != 0) begin
      errors++;
      $display("idle: %0d reads, %0d writes and %0d done pulses in %0d cycles without a start", reads, writes,
               dones, IDLE_CYCLES);
    end

    if (errors != 0) begin
      $fatal(1, "solver_tb: FAIL, %0d errors", errors);
    end
    $display("solver_tb: PASS, %0d sets of 256 pairs, %0d resets in a run, %0d starts with done high",
             set_count[0], resets, overlaps);
    $display("solver_tb: unit gate closed in %0d of %0d cycles", closed_cycles, cycle);
    $finish;
  end

endmodule
