// Phase fit: unwraps each path's phase over frequency, regresses it and forms the lane delays.
// A first sweep over the 255 phase words sums the weights of all four paths. Then each path in
// turn gets a sweep that unwraps its phase and forms the regression sums, a serial multiplier
// and a restoring divider that turn them into slope and intercept, and, for a valid path, a
// second sweep that adds up its weighted squared errors for the residual. A sweep reads one
// word per cycle, so only one path's state and sums are ever held.
module ske_fit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,       // pulse
  output logic              done,        // pulse; results held until the next start

  output logic              rd_valid,
  output logic [7:0]        rd_pair,
  input  logic [63:0]       rd_data,

  output logic [3:0][15:0]  lane_delay,  // TI, TQ, RI, RQ
  output logic [3:0][15:0]  path_delay,  // II, QI, IQ, QQ
  output logic [3:0]        path_valid,
  output logic [31:0]       residual,
  output logic              no_fit,
  output logic              no_sep
);

  // A sweep reads pair c + 1 in cycle c (c = 0 to 254); the word reaches the unwrap stage in
  // cycle c + 5, and the last result of the error pipeline lands in cycle 264.
  localparam logic [8:0] SWEEP_LAST_READ = 9'd254;
  localparam logic [8:0] SWEEP_END       = 9'd265;

  typedef enum logic [3:0] {
    IDLE,
    SWEEP_WEIGHTS,
    SWEEP_SUMS,
    FORM_D,
    CHECK,
    FORM_N,
    DIVIDE_SLOPE,
    FORM_A,
    DIVIDE_INTERCEPT,
    STORE,
    SWEEP_ERRORS,
    NEXT_PATH,
    DIVIDE_RESIDUAL,
    FINISH
  } state_t;

  state_t     state;
  logic [8:0] sweep_cycle;
  logic [5:0] step;
  logic [1:0] path;
  logic       sweeping;

  assign sweeping = state == SWEEP_WEIGHTS || state == SWEEP_SUMS || state == SWEEP_ERRORS;

  // Unit clock gate
  //
  // The gate stays open for the cycle after done, in which the idle state clears the weight,
  // error and valid totals. A closed gate with pipeline stages left over from a reset in
  // mid-run is harmless, because the next start clears the totals itself and the weight sweep
  // flushes the pipelines before the sums sweep uses them.
  logic [2:0] read_pipe;
  logic       field_valid;
  logic       clock_enable;
  logic       gated_clk;

  assign clock_enable = start | (state != IDLE) | done | rd_valid | (|read_pipe) | field_valid | !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Reads and the phase field of the current path

  logic [15:0] field;
  logic [7:0]  field_pair;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rd_valid    <= 1'b0;
      read_pipe   <= '0;
      field_valid <= 1'b0;
    end else begin
      rd_valid    <= sweeping && sweep_cycle <= SWEEP_LAST_READ;
      read_pipe   <= {read_pipe[1:0], rd_valid};
      field_valid <= read_pipe[2];
    end
    rd_pair <= 8'(sweep_cycle + 9'd1);
    if (read_pipe[2]) begin
      if (state == SWEEP_WEIGHTS) begin
        field <= {rd_data[63:60], rd_data[47:44], rd_data[31:28], rd_data[15:12]};
      end else begin
        field <= rd_data[16 * path +: 16];
      end
    end
  end

  assign field_pair = 8'(sweep_cycle - 9'd4);

  // Unwrap stage

  logic        [11:0] last_raw;
  logic signed [19:0] last_unwrapped;
  logic               started;
  logic        [3:0]  field_weight;
  logic        [11:0] field_phase;
  logic               field_active;
  logic signed [11:0] phase_step;
  logic signed [19:0] unwrapped;

  always_comb begin
    field_weight = field[15:12];
    field_phase  = field[11:0];
    field_active = field_valid && field_weight != 4'd0;
    phase_step   = $signed(field_phase - last_raw);
    unwrapped    = started ? last_unwrapped + 20'(phase_step) : $signed({8'b0, field_phase});
  end

  always_ff @(posedge gated_clk) begin
    if (sweeping && sweep_cycle == 9'd0) begin
      started <= 1'b0;
    end else if (field_active) begin
      last_raw       <= field_phase;
      last_unwrapped <= unwrapped;
      started        <= 1'b1;
    end
  end

  // Weight totals of the four paths, and the largest
  logic [11:0] weight_total [4];
  logic [11:0] weight_max;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      for (int i = 0; i < 4; i++) begin
        weight_total[i] <= '0;
      end
    end else if (state == SWEEP_WEIGHTS && field_valid) begin
      for (int i = 0; i < 4; i++) begin
        weight_total[i] <= weight_total[i] + 12'(field[4 * i +: 4]);
      end
    end
  end

  always_comb begin
    weight_max = weight_total[0];
    for (int i = 1; i < 4; i++) begin
      if (weight_total[i] > weight_max) begin
        weight_max = weight_total[i];
      end
    end
  end

  // Sums pipeline: weight products in stage 1, u * w * p in the multiplier
  logic        [3:0]  sums_weight   [3];
  logic        [11:0] sums_wp       [3];
  logic        [15:0] sums_pair_sq;
  logic signed [19:0] sums_unwrapped;
  logic        [19:0] sums_wp2      [2];
  logic signed [23:0] sums_wu       [2];

  // Error pipeline: e = (256 u - icpt - slope p) >> 8, with icpt + slope p kept as a ramp
  logic        [3:0]  error_weight  [2];
  logic signed [19:0] error_unwrapped;
  logic signed [29:0] error_ramp;
  logic signed [22:0] error;
  logic               error_overflow [3];
  logic signed [20:0] slope;
  logic signed [29:0] ramp;
  logic signed [29:0] ramp_next;

  assign ramp_next = ramp + 30'(slope);

  // Shared multiplier, 21 x 17 bits in two stages
  logic signed [20:0] mul_x;
  logic signed [16:0] mul_y;
  logic signed [27:0] part_low;
  logic signed [27:0] part_mid;
  logic signed [25:0] part_high;
  logic signed [37:0] product;

  logic signed [30:0] error_scaled;
  logic        [21:0] error_magnitude;

  always_comb begin
    error_scaled    = (31'(error_unwrapped) <<< 8) - 31'(error_ramp);
    error_magnitude = error[22] ? 22'(-error) : 22'(error);
  end

  always_ff @(posedge gated_clk) begin
    // Stage 1
    sums_weight[0]  <= field_active ? field_weight : 4'd0;
    sums_wp[0]      <= field_active ? 12'(field_weight * field_pair) : 12'd0;
    sums_pair_sq    <= 16'(field_pair) * 16'(field_pair);
    sums_unwrapped  <= unwrapped;
    error_weight[0] <= field_active ? field_weight : 4'd0;
    error_unwrapped <= unwrapped;
    error_ramp      <= ramp_next;

    // Stage 2
    sums_weight[1]  <= sums_weight[0];
    sums_wp[1]      <= sums_wp[0];
    sums_wp2[0]     <= 20'(sums_weight[0] * sums_pair_sq);
    sums_wu[0]      <= 24'($signed({1'b0, sums_weight[0]}) * sums_unwrapped);
    error_weight[1] <= error_weight[0];
    error           <= 23'(error_scaled >>> 8);

    // Stage 3
    sums_weight[2]    <= sums_weight[1];
    sums_wp[2]        <= sums_wp[1];
    sums_wp2[1]       <= sums_wp2[0];
    sums_wu[1]        <= sums_wu[0];
    error_overflow[0] <= error_weight[1] != 4'd0 && error_magnitude[21:16] != 6'd0;
    error_overflow[1] <= error_overflow[0];
    error_overflow[2] <= error_overflow[1];

    // Multiplier operands: u and w * p for the sums, w * |e| and |e| for the errors. A pair
    // without weight feeds zeros, which also keeps an unset ramp out of the sum.
    if (state == SWEEP_ERRORS) begin
      mul_x <= (error_weight[1] == 4'd0) ? 21'sd0 : $signed({1'b0, 20'(error_weight[1] * error_magnitude[15:0])});
      mul_y <= (error_weight[1] == 4'd0) ? 17'sd0 : $signed({1'b0, error_magnitude[15:0]});
    end else begin
      mul_x <= 21'(unwrapped);
      mul_y <= field_active ? $signed({5'b0, 12'(field_weight * field_pair)}) : 17'sd0;
    end
    part_low  <= mul_x * $signed({1'b0, mul_y[5:0]});
    part_mid  <= mul_x * $signed({1'b0, mul_y[11:6]});
    part_high <= mul_x * $signed(mul_y[16:12]);
    product   <= 38'(part_low) + (38'(part_mid) <<< 6) + (38'(part_high) <<< 12);
  end

  // Regression sums of the current path, taken three cycles after the unwrap stage
  logic        [11:0] s0;
  logic        [18:0] s1;
  logic        [26:0] s2;
  logic signed [30:0] sf;
  logic signed [38:0] spf;

  always_ff @(posedge gated_clk) begin
    if (state == SWEEP_SUMS && sweep_cycle == 9'd0) begin
      s0  <= '0;
      s1  <= '0;
      s2  <= '0;
      sf  <= '0;
      spf <= '0;
    end else if (state == SWEEP_SUMS) begin
      s0  <= s0 + 12'(sums_weight[2]);
      s1  <= s1 + 19'(sums_wp[2]);
      s2  <= s2 + 27'(sums_wp2[1]);
      sf  <= sf + 31'(sums_wu[1]);
      spf <= spf + 39'(product);
    end
  end

  // Serial products: D = S0 S2 - S1^2, N = S0 Spf - S1 Sf, A = S2 Sf - S1 Spf, one bit of each
  // multiplier per cycle, least significant first, over 27 cycles
  logic signed [41:0] mac_high;
  logic        [26:0] mac_low;
  logic        [26:0] mac_bits_plus;
  logic        [26:0] mac_bits_minus;
  logic signed [41:0] mac_plus;
  logic signed [41:0] mac_minus;
  logic signed [41:0] mac_trial;
  logic signed [68:0] mac_result;
  logic               forming;

  assign forming    = state == FORM_D || state == FORM_N || state == FORM_A;
  assign mac_result = {mac_high, mac_low};

  always_comb begin
    case (state)
      FORM_D: begin
        mac_plus  = 42'(s2);
        mac_minus = 42'(s1);
      end
      FORM_N: begin
        mac_plus  = 42'(spf);
        mac_minus = 42'(sf);
      end
      default: begin
        mac_plus  = 42'(sf);
        mac_minus = 42'(spf);
      end
    endcase
    mac_trial = mac_high + (mac_bits_plus[0] ? mac_plus : 42'sd0) - (mac_bits_minus[0] ? mac_minus : 42'sd0);
  end

  always_ff @(posedge gated_clk) begin
    if (forming && step == 6'd0) begin
      mac_high       <= '0;
      mac_low        <= '0;
      mac_bits_plus  <= (state == FORM_A) ? s2 : 27'(s0);
      mac_bits_minus <= 27'(s1);
    end else if (forming && step <= 6'd27) begin
      mac_high       <= mac_trial >>> 1;
      mac_low        <= {mac_trial[0], mac_low[26:1]};
      mac_bits_plus  <= mac_bits_plus >> 1;
      mac_bits_minus <= mac_bits_minus >> 1;
    end
  end

  // Division of 512 |N| by D (21 quotient bits) or 512 |A| by D (29 quotient bits), keeping
  // only the quotient bits that can be nonzero: the slope is at most 2^19 and the intercept
  // under 2^28, because the phase moves at most half a turn from one weighted pair to the next.
  logic        [38:0] fit_d;
  logic               path_ok;
  logic        [57:0] dividend;
  logic               dividend_negative;
  logic        [39:0] div_rem;
  logic        [28:0] div_bits;
  logic        [28:0] div_quotient;
  logic signed [41:0] div_trial;
  logic        [28:0] quotient_rounded;
  logic        [20:0] slope_magnitude;
  logic               slope_negative;

  assign dividend_negative = mac_result[68];
  assign dividend          = dividend_negative ? 58'(-mac_result) : 58'(mac_result);
  assign div_trial         = $signed({1'b0, div_rem, div_bits[28]}) - $signed({3'b0, fit_d});
  assign quotient_rounded  = (div_quotient + 29'd1) >> 1;
  assign path_ok           = fit_d != 39'd0 && ({4'b0, s0} << 4) >= {4'b0, weight_max};

  always_ff @(posedge gated_clk) begin
    if (state == FORM_D && step == 6'd28) begin
      fit_d <= mac_result[39] ? 39'd0 : mac_result[38:0];
    end
    if ((state == FORM_N || state == FORM_A) && step == 6'd28) begin
      div_quotient <= '0;
      if (state == FORM_A) begin
        div_rem  <= 40'(dividend >> 20);
        div_bits <= {dividend[19:0], 9'b0};
      end else begin
        div_rem  <= 40'(dividend >> 12);
        div_bits <= {dividend[11:0], 17'b0};
      end
    end
    if (state == DIVIDE_SLOPE || state == DIVIDE_INTERCEPT) begin
      if (!div_trial[41]) begin
        div_rem      <= 40'(div_trial);
        div_quotient <= {div_quotient[27:0], 1'b1};
      end else begin
        div_rem      <= {div_rem[38:0], div_bits[28]};
        div_quotient <= {div_quotient[27:0], 1'b0};
      end
      div_bits <= {div_bits[27:0], 1'b0};
    end
    if (state == FORM_N && step == 6'd28) begin
      slope_negative <= dividend_negative;
    end
    if (state == FORM_A && step == 6'd0) begin
      slope_magnitude <= 21'(quotient_rounded);
    end
  end

  // Path delay: tau = sat16(-rdiv(slope, 8))
  logic [17:0]        delay_magnitude;
  logic signed [15:0] delay_next;

  always_comb begin
    delay_magnitude = 18'((22'(slope_magnitude) + 22'd4) >> 3);
    if (slope_negative) begin
      delay_next = (delay_magnitude > 18'd32767) ? 16'sd32767 : 16'(delay_magnitude);
    end else begin
      delay_next = (delay_magnitude > 18'd32768) ? -16'sd32768 : 16'(-delay_magnitude);
    end
  end

  // Per-path results; the ramp starts at the intercept, since p counts from 0
  logic [13:0] weight_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      path_valid <= '0;
      path_delay <= '0;
    end else if (state == STORE) begin
      path_valid[path] <= path_ok;
      path_delay[path] <= path_ok ? delay_next : 16'sd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == STORE) begin
      slope            <= slope_negative ? -21'(slope_magnitude) : 21'(slope_magnitude);
      ramp             <= dividend_negative ? -30'(quotient_rounded) : 30'(quotient_rounded);
    end else if (state == SWEEP_ERRORS && field_valid) begin
      ramp <= ramp_next;
    end
    if (state == IDLE) begin
      weight_valid <= '0;
    end else if (state == STORE && path_ok) begin
      weight_valid <= weight_valid + 14'(s0);
    end
  end

  // Residual sum, saturating at 2^32 - 1
  logic [31:0] error_sum;
  logic [37:0] error_sum_next;

  assign error_sum_next = 38'(error_sum) + 38'(product);

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      error_sum <= '0;
    end else if (state == SWEEP_ERRORS) begin
      if (error_overflow[2] || error_sum_next[37:32] != 6'd0) begin
        error_sum <= 32'hFFFF_FFFF;
      end else begin
        error_sum <= error_sum_next[31:0];
      end
    end
  end

  // Residual division; the quotient bits replace the dividend bits in the same register
  logic [14:0]        res_rem;
  logic [31:0]        res_bits;
  logic signed [15:0] res_trial;
  logic               res_zero;

  assign res_trial = $signed({res_rem, res_bits[31]}) - $signed({2'b0, weight_valid});

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      res_zero <= 1'b1;
    end else if (state == NEXT_PATH) begin
      res_zero <= weight_valid == 14'd0;
    end
    if (state == NEXT_PATH) begin
      res_rem  <= '0;
      res_bits <= error_sum;
    end else if (state == DIVIDE_RESIDUAL) begin
      if (!res_trial[15]) begin
        res_rem <= 15'(res_trial);
      end else begin
        res_rem <= {res_rem[13:0], res_bits[31]};
      end
      res_bits <= {res_bits[30:0], !res_trial[15]};
    end
  end

  assign residual = res_zero ? 32'd0 : res_bits;

  // Sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= SWEEP_WEIGHTS;
            sweep_cycle <= '0;
            path        <= '0;
          end
        end

        SWEEP_WEIGHTS, SWEEP_SUMS, SWEEP_ERRORS: begin
          sweep_cycle <= sweep_cycle + 9'd1;
          step        <= '0;
          if (sweep_cycle == SWEEP_END) begin
            sweep_cycle <= '0;
            case (state)
              SWEEP_WEIGHTS: state <= SWEEP_SUMS;
              SWEEP_SUMS:    state <= FORM_D;
              default:       state <= NEXT_PATH;
            endcase
          end
        end

        // Each product takes a load cycle and 27 steps; its result is read in step 28
        FORM_D: begin
          step <= step + 6'd1;
          if (step == 6'd28) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          step  <= '0;
          state <= path_ok ? FORM_N : STORE;
        end

        FORM_N, FORM_A: begin
          step <= step + 6'd1;
          if (step == 6'd28) begin
            step  <= '0;
            state <= (state == FORM_N) ? DIVIDE_SLOPE : DIVIDE_INTERCEPT;
          end
        end

        DIVIDE_SLOPE: begin
          step <= step + 6'd1;
          if (step == 6'd20) begin
            step  <= '0;
            state <= FORM_A;
          end
        end

        DIVIDE_INTERCEPT: begin
          step <= step + 6'd1;
          if (step == 6'd28) begin
            state <= STORE;
          end
        end

        STORE: begin
          sweep_cycle <= '0;
          state       <= path_ok ? SWEEP_ERRORS : NEXT_PATH;
        end

        NEXT_PATH: begin
          path <= path + 2'd1;
          step <= '0;
          if (path == 2'd3) begin
            state <= DIVIDE_RESIDUAL;
          end else begin
            state <= SWEEP_SUMS;
          end
        end

        DIVIDE_RESIDUAL: begin
          step <= step + 6'd1;
          if (step == 6'd31) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Lane delays from the held path results
  logic signed [18:0] path_s [4];
  logic signed [18:0] skew_tx;
  logic signed [18:0] skew_rx;
  logic signed [18:0] sum_rx;
  logic signed [18:0] lane_ti;
  logic signed [18:0] lane_tq;
  logic signed [18:0] lane_ri;
  logic signed [18:0] lane_rq;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      path_s[i] = 19'($signed(path_delay[i]));
    end
    skew_tx = ((path_s[1] - path_s[0]) + (path_s[3] - path_s[2])) >>> 1;
    skew_rx = ((path_s[2] - path_s[0]) + (path_s[3] - path_s[1])) >>> 1;
    sum_rx  = (path_s[0] + path_s[1] + path_s[2] + path_s[3]) >>> 1;
    lane_ti = -(skew_tx >>> 1);
    lane_tq = skew_tx + lane_ti;
    lane_ri = (sum_rx - skew_rx) >>> 1;
    lane_rq = sum_rx - lane_ri;

    no_fit = !(path_valid[0] && path_valid[3]);
    no_sep = !(path_valid[1] && path_valid[2]);
    if (no_fit) begin
      lane_delay = '0;
    end else if (no_sep) begin
      lane_delay = {path_delay[3], path_delay[0], 16'd0, 16'd0};
    end else begin
      lane_delay = {sat16(lane_rq), sat16(lane_ri), sat16(lane_tq), sat16(lane_ti)};
    end
  end

  // Checks
  // Each waits for the first reset, so that random start values raise no false alarm
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if ((state == FORM_N || state == FORM_A) && step == 6'd28) begin
        assert (mac_result[68:58] == {11{mac_result[58]}}) else $error("fit: N or A exceeds 59 bits");
        if (state == FORM_A) begin
          assert ((dividend >> 20) < 58'(fit_d)) else $error("fit: intercept quotient exceeds 29 bits");
        end else begin
          assert ((dividend >> 12) < 58'(fit_d)) else $error("fit: slope quotient exceeds 21 bits");
        end
      end
      if (state == DIVIDE_SLOPE || state == DIVIDE_INTERCEPT) begin
        assert (div_trial[41] || !div_trial[40]) else $error("fit: division remainder above its divisor");
      end
    end
  end

endmodule
