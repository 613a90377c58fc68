// Accumulator. Each lane result is summed into its pair's word of the accumulator macros and of
// the phase macro by a read-modify-write. We issue the reads from the lanes' own schedule three
// cycles ahead of each result, so the old sums and the new products meet without buffering. The
// fourteen sums go through seven aligners and adders in two halves on consecutive cycles, which
// the lanes allow because results come at least two cycles apart and hold for two cycles.
// Between mirror phases the solver and the fit reach the same macros through their own ports.
// The transmit power q0 + q1 of pairs 1 to 255, summed since the frame pair's start, goes to the
// solver in two halves.
// The registers sit behind one clock gate that is open for a frame pair's read-modify-write and
// while the solver or the fit is active, and the macros keep their own gates on the root clock.
module ske_accumulate #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // frame pair control
  input  logic                    start,       // pulse in cycle G with the frame's exponents
  input  logic                    first,       // held with start: first frame pair of the run
  input  logic [4:0]              exp_tx,
  input  logic [4:0]              exp_rx,
  output logic                    idle,        // no accumulation in flight
  output logic [5:0]              run_exp_tt,  // RE_TT, RE_RT, RE_RR
  output logic [5:0]              run_exp_rt,
  output logic [5:0]              run_exp_rr,
  output logic [24:0]             power_low,   // sums over pairs 1 to 255 of q0 + q1, bits 15:0,
  output logic [1:0]              power_low_carry,   // with carries into bits 9 and 17 still to add
  output logic [24:0]             power_high,  // and bits 31:16
  output logic [1:0]              power_high_carry,

  // lane results
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][7:0]         lane_pair,
  input  logic [LANES-1:0][13:0][32:0]  lane_q,

  // solver port: read sums and phase word of a pair, write the phase word
  input  logic                    solver_active,
  input  logic                    solver_rd_valid,
  input  logic [7:0]              solver_rd_pair,
  output logic [11:0][31:0]       solver_rd_sums,   // q0..q11, cycle t + 3
  output logic [63:0]             solver_rd_phase,  // q12 in 31:0, q13 in 63:32
  input  logic                    solver_wr_valid,
  input  logic [7:0]              solver_wr_pair,
  input  logic [63:0]             solver_wr_data,

  // fit port: read phase words
  input  logic                    fit_active,
  input  logic                    fit_rd_valid,
  input  logic [7:0]              fit_rd_pair,
  output logic [63:0]             fit_rd_data       // cycle t + 3
);

  localparam int FRAMES = 256 / LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SCHEDULE_CYCLES = 8 * FRAMES;

  logic gated_clk;

  // Lane 0 presents its first result 16 cycles after start (see ske_lane). The schedule counter
  // starts 12 below zero so that it reaches zero in the first read request cycle, three cycles
  // ahead of that result.
  localparam int RESULT_LATENCY = 16;
  localparam logic [11:0] SCHEDULE_ORIGIN = 12'(4096 - (RESULT_LATENCY - 4));

  // Sum classes: q0..q3 TT, q4..q11 RT, q12 and q13 RR
  function automatic int class_of(input int index);
    if (index < 4) begin
      return 0;
    end
    if (index < 12) begin
      return 1;
    end
    return 2;
  endfunction

  // Frame exponents
  logic       first_frame;
  logic       exponent_update;
  logic [5:0] frame_exp [3];
  logic [5:0] run_exp [3];
  logic [5:0] sum_shift [3];
  logic [5:0] increment_shift [3];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      frame_exp[0] <= {exp_tx, 1'b0};
      frame_exp[1] <= 6'(exp_tx) + 6'(exp_rx);
      frame_exp[2] <= {exp_rx, 1'b0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      first_frame <= 1'b0;
      exponent_update <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        run_exp[c] <= '0;
        sum_shift[c] <= '0;
        increment_shift[c] <= '0;
      end
    end else begin
      exponent_update <= start;
      if (start) begin
        first_frame <= first;
      end
      if (exponent_update) begin
        for (int c = 0; c < 3; c++) begin
          if (first_frame) begin
            run_exp[c] <= frame_exp[c];
            sum_shift[c] <= '0;
            increment_shift[c] <= '0;
          end else if (frame_exp[c] > run_exp[c]) begin
            run_exp[c] <= frame_exp[c];
            sum_shift[c] <= frame_exp[c] - run_exp[c];
            increment_shift[c] <= '0;
          end else begin
            sum_shift[c] <= '0;
            increment_shift[c] <= run_exp[c] - frame_exp[c];
          end
        end
      end
    end
  end

  assign run_exp_tt = run_exp[0];
  assign run_exp_rt = run_exp[1];
  assign run_exp_rr = run_exp[2];

  // Read schedule
  logic        running;
  logic [11:0] position;
  logic        next_running;
  logic [11:0] next_position;
  logic        next_request;

  always_comb begin
    next_position = start ? SCHEDULE_ORIGIN : position + 12'(running);
    next_running = start || (running && position != 12'(SCHEDULE_CYCLES - 1));
    next_request = next_running && next_position < 12'(SCHEDULE_CYCLES) && !next_position[0]
                   && 32'(next_position[2:1]) < LANES;
  end

  // Pipeline control: request, macro access, read data, first half, second half, finish
  logic                 request_valid;
  logic [7:0]           request_pair;
  logic [LANE_BITS-1:0] request_lane;
  logic                 access_valid;
  logic [7:0]           access_pair;
  logic [LANE_BITS-1:0] access_lane;
  logic                 fetch_valid;
  logic [7:0]           fetch_pair;
  logic [LANE_BITS-1:0] fetch_lane;
  logic                 align_valid;
  logic [7:0]           align_pair;
  logic [LANE_BITS-1:0] align_lane;
  logic                 add_valid;
  logic [7:0]           add_pair;
  logic [LANE_BITS-1:0] add_lane;
  logic                 finish_valid;
  logic [7:0]           finish_pair;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      fetch_valid <= 1'b0;
      align_valid <= 1'b0;
      add_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      running <= next_running;
      position <= next_position;
      request_valid <= next_request;
      access_valid <= request_valid;
      fetch_valid <= access_valid;
      align_valid <= fetch_valid;
      add_valid <= align_valid;
      finish_valid <= add_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_pair <= 8'(next_position[10:3] * LANES) + 8'(next_position[2:1]);
    request_lane <= LANE_BITS'(next_position[2:1]);
    if (request_valid) begin
      access_pair <= request_pair;
      access_lane <= request_lane;
    end
    if (access_valid) begin
      fetch_pair <= access_pair;
      fetch_lane <= access_lane;
    end
    if (fetch_valid) begin
      align_pair <= fetch_pair;
      align_lane <= fetch_lane;
    end
    if (align_valid) begin
      add_pair <= align_pair;
      add_lane <= align_lane;
    end
    if (add_valid) begin
      finish_pair <= add_pair;
    end
  end

  // Accumulator macro requests
  logic       read_request;
  logic [7:0] read_pair;
  logic [1:0] acc_read;
  logic [6:0] acc_read_address [2];
  logic [1:0] acc_write;
  logic [6:0] acc_write_address [2];

  always_comb begin
    read_request = (request_valid && !first_frame) || (solver_active && solver_rd_valid);
    read_pair = solver_active ? solver_rd_pair : request_pair;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_read <= '0;
      acc_write <= '0;
    end else begin
      acc_read[0] <= read_request && !read_pair[0];
      acc_read[1] <= read_request && read_pair[0];
      acc_write[0] <= finish_valid && !finish_pair[0];
      acc_write[1] <= finish_valid && finish_pair[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_request && read_pair[0] == 1'(s)) begin
        acc_read_address[s] <= read_pair[7:1];
      end
      if (finish_valid && finish_pair[0] == 1'(s)) begin
        acc_write_address[s] <= finish_pair[7:1];
      end
    end
  end

  // Phase macro requests
  logic        phase_read_request;
  logic        phase_write_request;
  logic [7:0]  phase_request_pair;
  logic        phase_enable;
  logic        phase_write;
  logic [7:0]  phase_address;
  logic [63:0] phase_wdata;
  logic [31:0] sum [14];

  always_comb begin
    phase_read_request = (request_valid && !first_frame) || (solver_active && solver_rd_valid)
                         || (fit_active && fit_rd_valid);
    phase_write_request = finish_valid || (solver_active && solver_wr_valid);
    if (finish_valid) begin
      phase_request_pair = finish_pair;
    end else if (solver_active && solver_wr_valid) begin
      phase_request_pair = solver_wr_pair;
    end else if (fit_active) begin
      phase_request_pair = fit_rd_pair;
    end else begin
      phase_request_pair = read_pair;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase_enable <= 1'b0;
      phase_write <= 1'b0;
    end else begin
      phase_enable <= phase_read_request || phase_write_request;
      phase_write <= phase_write_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase_read_request || phase_write_request) begin
      phase_address <= phase_request_pair;
    end
    if (phase_write_request) begin
      phase_wdata <= finish_valid ? {sum[13], sum[12]} : solver_wr_data;
    end
  end

  // Macros
  logic [63:0] acc_rdata [12];
  logic [63:0] phase_rdata;

  ske_sram_1r1w128x64 u_acc0 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[0]),
    .read_addr   (acc_read_address[0]),
    .rdata       (acc_rdata[0]),
    .write       (acc_write[0]),
    .write_addr  (acc_write_address[0]),
    .wdata       ({sum[1], sum[0]})
  );

  ske_sram_1r1w128x64 u_acc1 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[0]),
    .read_addr   (acc_read_address[0]),
    .rdata       (acc_rdata[1]),
    .write       (acc_write[0]),
    .write_addr  (acc_write_address[0]),
    .wdata       ({sum[3], sum[2]})
  );

  ske_sram_1r1w128x64 u_acc2 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[0]),
    .read_addr   (acc_read_address[0]),
    .rdata       (acc_rdata[2]),
    .write       (acc_write[0]),
    .write_addr  (acc_write_address[0]),
    .wdata       ({sum[5], sum[4]})
  );

  ske_sram_1r1w128x64 u_acc3 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[0]),
    .read_addr   (acc_read_address[0]),
    .rdata       (acc_rdata[3]),
    .write       (acc_write[0]),
    .write_addr  (acc_write_address[0]),
    .wdata       ({sum[7], sum[6]})
  );

  ske_sram_1r1w128x64 u_acc4 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[0]),
    .read_addr   (acc_read_address[0]),
    .rdata       (acc_rdata[4]),
    .write       (acc_write[0]),
    .write_addr  (acc_write_address[0]),
    .wdata       ({sum[9], sum[8]})
  );

  ske_sram_1r1w128x64 u_acc5 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[0]),
    .read_addr   (acc_read_address[0]),
    .rdata       (acc_rdata[5]),
    .write       (acc_write[0]),
    .write_addr  (acc_write_address[0]),
    .wdata       ({sum[11], sum[10]})
  );

  ske_sram_1r1w128x64 u_acc6 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[1]),
    .read_addr   (acc_read_address[1]),
    .rdata       (acc_rdata[6]),
    .write       (acc_write[1]),
    .write_addr  (acc_write_address[1]),
    .wdata       ({sum[1], sum[0]})
  );

  ske_sram_1r1w128x64 u_acc7 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[1]),
    .read_addr   (acc_read_address[1]),
    .rdata       (acc_rdata[7]),
    .write       (acc_write[1]),
    .write_addr  (acc_write_address[1]),
    .wdata       ({sum[3], sum[2]})
  );

  ske_sram_1r1w128x64 u_acc8 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[1]),
    .read_addr   (acc_read_address[1]),
    .rdata       (acc_rdata[8]),
    .write       (acc_write[1]),
    .write_addr  (acc_write_address[1]),
    .wdata       ({sum[5], sum[4]})
  );

  ske_sram_1r1w128x64 u_acc9 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[1]),
    .read_addr   (acc_read_address[1]),
    .rdata       (acc_rdata[9]),
    .write       (acc_write[1]),
    .write_addr  (acc_write_address[1]),
    .wdata       ({sum[7], sum[6]})
  );

  ske_sram_1r1w128x64 u_acc10 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[1]),
    .read_addr   (acc_read_address[1]),
    .rdata       (acc_rdata[10]),
    .write       (acc_write[1]),
    .write_addr  (acc_write_address[1]),
    .wdata       ({sum[9], sum[8]})
  );

  ske_sram_1r1w128x64 u_acc11 (
    .clk         (clk),
    .test_enable (scan_en),
    .read        (acc_read[1]),
    .read_addr   (acc_read_address[1]),
    .rdata       (acc_rdata[11]),
    .write       (acc_write[1]),
    .write_addr  (acc_write_address[1]),
    .wdata       ({sum[11], sum[10]})
  );

  ske_sram_sp256x64 u_phase (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (phase_enable),
    .write       (phase_write),
    .addr        (phase_address),
    .wdata       (phase_wdata),
    .rdata       (phase_rdata)
  );

  // Read data registers
  logic        acc_fetch;
  logic        fetch_set;
  logic        phase_fetch;
  logic [31:0] acc_data [12];
  logic [63:0] phase_data;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_fetch <= 1'b0;
      phase_fetch <= 1'b0;
    end else begin
      acc_fetch <= |acc_read;
      phase_fetch <= phase_enable && !phase_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_set <= acc_read[1];
    if (acc_fetch) begin
      for (int i = 0; i < 12; i++) begin
        acc_data[i] <= fetch_set ? acc_rdata[6 + i / 2][32 * (i % 2) +: 32]
                                 : acc_rdata[i / 2][32 * (i % 2) +: 32];
      end
    end
    if (phase_fetch) begin
      phase_data <= phase_rdata;
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      solver_rd_sums[i] = acc_data[i];
    end
  end

  assign solver_rd_phase = phase_data;
  assign fit_rd_data = phase_data;

  // Alignment, seven sums a cycle
  localparam int FIRST_HALF [7] = '{0, 1, 2, 3, 10, 12, 13};
  localparam int SECOND_HALF [7] = '{4, 5, 6, 7, 8, 9, 11};

  logic [LANE_BITS-1:0] shift_lane;
  logic [31:0]          old_sum [14];
  logic [32:0]          selected_q [7];
  logic [31:0]          selected_old [7];
  logic [5:0]           selected_sum_shift [7];
  logic [5:0]           selected_increment_shift [7];
  logic [31:0]          aligned [7];
  logic signed [23:0]   increment [7];

  always_comb begin
    shift_lane = add_valid ? add_lane : align_lane;
    for (int i = 0; i < 14; i++) begin
      if (i < 12) begin
        old_sum[i] = acc_data[i];
      end else begin
        old_sum[i] = phase_data[32 * (i - 12) +: 32];
      end
    end
    for (int k = 0; k < 7; k++) begin
      if (add_valid) begin
        selected_q[k] = lane_q[shift_lane][SECOND_HALF[k]];
        selected_old[k] = old_sum[SECOND_HALF[k]];
        selected_sum_shift[k] = sum_shift[class_of(SECOND_HALF[k])];
        selected_increment_shift[k] = increment_shift[class_of(SECOND_HALF[k])];
      end else begin
        selected_q[k] = lane_q[shift_lane][FIRST_HALF[k]];
        selected_old[k] = old_sum[FIRST_HALF[k]];
        selected_sum_shift[k] = sum_shift[class_of(FIRST_HALF[k])];
        selected_increment_shift[k] = increment_shift[class_of(FIRST_HALF[k])];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (align_valid || add_valid) begin
      for (int k = 0; k < 7; k++) begin
        aligned[k] <= first_frame ? 32'd0 : 32'($signed(selected_old[k]) >>> selected_sum_shift[k]);
        increment[k] <= 24'(($signed(selected_q[k]) >>> 9) >>> selected_increment_shift[k]);
      end
    end
  end

  // Add
  logic [31:0] total [7];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      total[k] = aligned[k] + 32'(increment[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (add_valid) begin
        sum[FIRST_HALF[k]] <= total[k];
      end
      if (finish_valid) begin
        sum[SECOND_HALF[k]] <= total[k];
      end
    end
  end

  // Total transmit power
  // The registered sums of the first half hold the pair's new q0 and q1 for two cycles from
  // finish_valid. The low and high halves of q0 + q1 are added in the first and summed over
  // the pairs in the second. Each total is kept in three parts, bits 8:0, 16:9 and 24:17,
  // with the carries between them held for one update, so that no adder is longer than
  // nine bits; the solver adds the last carries when it joins the totals.
  logic [16:0] pair_low;
  logic [16:0] pair_high;
  logic        pair_power_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pair_power_valid <= 1'b0;
    end else begin
      pair_power_valid <= finish_valid && finish_pair != 8'd0;
    end
    pair_low <= 17'(sum[0][15:0]) + 17'(sum[1][15:0]);
    pair_high <= 17'(sum[0][31:16]) + 17'(sum[1][31:16]);
    if (start) begin
      power_low <= '0;
      power_high <= '0;
      power_low_carry <= '0;
      power_high_carry <= '0;
    end else if (pair_power_valid) begin
      {power_low_carry[0], power_low[8:0]} <= 10'(power_low[8:0]) + 10'(pair_low[8:0]);
      {power_low_carry[1], power_low[16:9]} <= 9'(power_low[16:9]) + 9'(pair_low[16:9]) + 9'(power_low_carry[0]);
      power_low[24:17] <= power_low[24:17] + 8'(power_low_carry[1]);
      {power_high_carry[0], power_high[8:0]} <= 10'(power_high[8:0]) + 10'(pair_high[8:0]);
      {power_high_carry[1], power_high[16:9]} <= 9'(power_high[16:9]) + 9'(pair_high[16:9]) + 9'(power_high_carry[0]);
      power_high[24:17] <= power_high[24:17] + 8'(power_high_carry[1]);
    end
  end

  assign idle = !running && !request_valid && !access_valid && !fetch_valid && !align_valid
                && !add_valid && !finish_valid && !(|acc_write) && !phase_enable;

  // Unit clock gate
  // The solver's and the fit's requests count only while their active flag is set, so the flags
  // open the gate for them. The enable also holds every pulse register, so the gate closes only
  // once each one is back at 0. The request pair and lane follow the schedule counter and are
  // read only under request_valid.
  logic accumulate_enable;

  assign accumulate_enable = start || exponent_update || running || request_valid || access_valid
                             || fetch_valid || align_valid || add_valid || finish_valid
                             || (|acc_read) || (|acc_write) || phase_enable || acc_fetch
                             || phase_fetch || solver_active || fit_active || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Schedule checks
  // Each waits for the first reset, so that random start values raise no false alarm
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(start && !idle)) else $error("accumulate: start while a frame pair is in flight");
      assert (!(running && (solver_active || fit_active)))
        else $error("accumulate: port active during accumulation");
      assert (!(solver_active && fit_active))
        else $error("accumulate: solver and fit active together");
      assert (solver_active || !(solver_rd_valid || solver_wr_valid))
        else $error("accumulate: solver request while inactive");
      assert (fit_active || !fit_rd_valid) else $error("accumulate: fit request while inactive");
      assert (32'(phase_read_request) + 32'(phase_write_request) <= 1)
        else $error("accumulate: two phase macro requests in one cycle");
      assert (!(align_valid && add_valid))
        else $error("accumulate: lane results less than two cycles apart");
      for (int j = 0; j < LANES; j++) begin
        assert (lane_valid[j] == (align_valid && 32'(align_lane) == j))
          else $error("accumulate: lane %0d result off schedule", j);
        assert (!lane_valid[j] || lane_pair[j] == align_pair)
          else $error("accumulate: lane %0d pair %0d, expected %0d", j, lane_pair[j], align_pair);
      end
      if (request_valid) begin
        assert (!(access_valid && access_pair == request_pair) && !(fetch_valid && fetch_pair == request_pair)
                && !(align_valid && align_pair == request_pair) && !(add_valid && add_pair == request_pair)
                && !(finish_valid && finish_pair == request_pair)
                && !(acc_write[request_pair[0]] && acc_write_address[request_pair[0]] == request_pair[7:1])
                && !(phase_enable && phase_write && phase_address == request_pair))
        else $error("accumulate: read of pair %0d before its write landed", request_pair);
      end
    end
  end

endmodule
