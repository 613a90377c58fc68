// Per-pair solve: turns the fourteen sums of each bin pair into four path phases and weights.
// We start one pair every 64 cycles and keep up to three pairs in flight, with every step of
// a pair at a fixed slot of the 64-cycle frame, so each unit is claimed by one pair at a time
// without arbitration. One multiply-accumulate unit forms the adjugate, determinant and
// coherence products, one CORDIC unit and a serial squarer handle the four paths in turn, and
// one restoring divider serves the five shares. A pair whose transmit power lies below the run's
// floor, the mean power shifted right by the band, is out of band and gets weight 0 like an
// invalid one.
module ske_solver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,       // pulse
  output logic              done,        // pulse after the last phase word write
  input  logic [5:0]        run_exp_tt,
  input  logic [5:0]        run_exp_rt,
  input  logic [5:0]        run_exp_rr,
  input  logic [3:0]        band,
  input  logic [24:0]       power_low,    // q0 + q1 over the pairs, bits 15:0 summed,
  input  logic [1:0]        power_low_carry,   // with carries into bits 9 and 17 still to add
  input  logic [24:0]       power_high,   // and bits 31:16
  input  logic [1:0]        power_high_carry,

  output logic              rd_valid,
  output logic [7:0]        rd_pair,
  input  logic [11:0][31:0] rd_sums,
  input  logic [63:0]       rd_phase,
  output logic              wr_valid,
  output logic [7:0]        wr_pair,
  output logic [63:0]       wr_data
);

  // Helpers

  function automatic logic [5:0] bit_length(input logic [62:0] value);
    bit_length = '0;
    for (int i = 0; i < 63; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [31:0] magnitude32(input logic [31:0] value);
    return value ^ {32{value[31]}};
  endfunction

  function automatic logic [34:0] magnitude35(input logic [34:0] value);
    return value ^ {35{value[34]}};
  endfunction

  function automatic logic [4:0] mantissa_shift(input logic [31:0] merged);
    logic [5:0] length;
    length = bit_length(63'(merged));
    return (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
  endfunction

  function automatic logic [15:0] cordic_angle(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [11:0] phase_of(input logic [15:0] angle);
    return 12'((angle + 16'd8) >> 4);
  endfunction

  // Frame control
  //
  // The pair read in frame n is in stage k during frame n + 1 + k. A pair's cycle o counts
  // from the start of its stage 0, so cycle o falls in slot o mod 64 of stage o / 64; the
  // comments below give these cycles.

  logic       running;
  logic [5:0] slot;
  logic [9:0] frame;
  logic       stage0_live;
  logic       stage1_live;
  logic       stage2_live;
  logic [7:0] stage0_pair;
  logic [7:0] stage2_pair;

  assign stage0_pair = 8'(frame - 10'd1);
  assign stage2_pair = 8'(frame - 10'd3);
  assign stage0_live = running && frame >= 10'd1 && frame <= 10'd256;
  assign stage1_live = running && frame >= 10'd2 && frame <= 10'd257;
  assign stage2_live = running && frame >= 10'd3 && frame <= 10'd258;

  // Unit clock gate
  //
  // The gate opens on start and stays open while a run is under way and until the done, read
  // and write pulses are back at 0. While it is closed the datapath may stop in any state,
  // because each run reloads every register that it reads before the first phase word write.
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = start | running | done | rd_valid | wr_valid | !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Between runs the slot rests at 62, where the CORDIC and the squarer reload steady values
  // and the multiplier is idle, so the datapath does not toggle.
  localparam logic [5:0] REST_SLOT = 6'd62;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      slot     <= REST_SLOT;
      frame    <= '0;
      rd_valid <= 1'b0;
      rd_pair  <= '0;
      wr_valid <= 1'b0;
      done     <= 1'b0;
    end else begin
      rd_valid <= 1'b0;
      wr_valid <= 1'b0;
      done     <= 1'b0;
      if (start) begin
        running <= 1'b1;
        slot    <= 6'd59;
        frame   <= '0;
      end else if (running) begin
        slot <= slot + 6'd1;
        if (slot == 6'd63) begin
          frame <= frame + 10'd1;
        end
        // Read in cycle -4, data from cycle -1
        if (slot == 6'd59 && frame <= 10'd255) begin
          rd_valid <= 1'b1;
          rd_pair  <= frame[7:0];
        end
        // Write in cycle 159
        if (slot == 6'd30 && stage2_live) begin
          wr_valid <= 1'b1;
        end
        if (slot == 6'd31 && frame == 10'd258) begin
          done    <= 1'b1;
          running <= 1'b0;
          slot    <= REST_SLOT;
        end
      end
    end
  end

  // Power floor of the run: the mean over 256 pairs, shifted right by the band. The halves
  // take their last carries in the cycle of start, are joined over the next two, 13 bits a
  // cycle, and shifted in the one after.
  logic [24:0] low_total;
  logic [24:0] high_total;
  logic [8:0]  low_middle;
  logic [8:0]  high_middle;

  assign low_middle = 9'(power_low[16:9]) + 9'(power_low_carry[0]);
  assign high_middle = 9'(power_high[16:9]) + 9'(power_high_carry[0]);

  logic [13:0] join_low;
  logic [41:0] transmit_total;
  logic        floor_join;
  logic        floor_carry;
  logic        floor_load;
  logic [30:0] power_floor;

  always_ff @(posedge gated_clk) begin
    floor_join <= start;
    floor_carry <= floor_join;
    floor_load <= floor_carry;
    if (start) begin
      low_total <= {power_low[24:17] + 8'(power_low_carry[1]) + 8'(low_middle[8]), low_middle[7:0], power_low[8:0]};
      high_total <= {power_high[24:17] + 8'(power_high_carry[1]) + 8'(high_middle[8]), high_middle[7:0],
                     power_high[8:0]};
    end
    if (floor_join) begin
      join_low <= 14'(high_total[12:0]) + 14'(low_total[24:16]);
    end
    if (floor_carry) begin
      transmit_total <= {13'(high_total[24:13]) + 13'(join_low[13]), join_low[12:0], low_total[15:0]};
    end
    if (floor_load) begin
      power_floor <= (band == 4'd0) ? 31'd0 : 31'(transmit_total >> (6'd8 + 6'(band)));
    end
  end

  // Mantissa shifts, cycle -1
  //
  // The accumulator holds the read data until the next read returns, so the sums stay on
  // rd_sums and rd_phase from cycle -1 to cycle 62 and the multiplier takes them from there.

  logic [4:0] tt_shift;
  logic [4:0] rt_shift;
  logic [4:0] rr_shift;

  always_ff @(posedge gated_clk) begin
    if (slot == 6'd63) begin
      logic [31:0] tt_merged;
      logic [31:0] rt_merged;
      tt_merged = '0;
      for (int i = 0; i < 4; i++) begin
        tt_merged = tt_merged | magnitude32(rd_sums[i]);
      end
      rt_merged = '0;
      for (int i = 4; i < 12; i++) begin
        rt_merged = rt_merged | magnitude32(rd_sums[i]);
      end
      tt_shift <= mantissa_shift(tt_merged);
      rt_shift <= mantissa_shift(rt_merged);
      rr_shift <= mantissa_shift(magnitude32(rd_phase[31:0]) | magnitude32(rd_phase[63:32]));
    end
  end

  // Multiply-accumulate schedule, cycles 0 to 49
  //
  // A product issued in cycle s reaches the accumulator at the end of s + 3, so a chain whose
  // last product issues in s is taken from the accumulator in s + 4. The 33-bit adjugate parts
  // and det enter the wide products as a signed upper and an unsigned lower half.
  //
  //   0-1    ys = y1 + y2                    taken in 5
  //   2-3    trace = a + b                   taken in 7
  //   4-6    det = a b - cr^2 - ci^2         taken in 10
  //   7-30   k11r k11i k12r k12i k21r k21i k22r k22i, three products each, taken in 13 + 3c
  //   31     trace^2                         checked in 35
  //   32-33  den = det ys                    taken in 37
  //   34-49  num = sum of k s, two products per part, taken in 53

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_LOAD,
    OP_ADD,
    OP_SUB,
    OP_LOAD_HIGH,
    OP_ADD_HIGH
  } mac_op_t;

  typedef enum logic [2:0] {
    X_SUM,      // a sum, shifted to its mantissa
    X_TRACE,
    X_POWER
  } x_source_t;

  typedef enum logic [2:0] {
    Y_TT,       // a TT sum, shifted to its mantissa
    Y_ONE,
    Y_TRACE,
    Y_DET_HIGH,
    Y_DET_LOW,
    Y_PART_HIGH,
    Y_PART_LOW
  } y_source_t;

  // The schedule is decoded a cycle ahead, from slot + 1, and registered.
  logic      [5:0] slot_ahead;
  logic      [3:0] x_index_ahead;   // q0 to q13
  x_source_t       x_source_ahead;
  logic      [1:0] y_index_ahead;   // a, b, cr, ci
  y_source_t       y_source_ahead;
  logic      [2:0] part_index_ahead;
  mac_op_t         op_ahead;

  assign slot_ahead = slot + 6'd1;

  // One product of the short chains and the adjugate chains
  typedef struct packed {
    logic [3:0] x_index;
    logic [1:0] y_index;
    y_source_t  y_source;
    mac_op_t    op;
  } issue_t;

  always_comb begin
    logic [4:0] step;
    logic [1:0] row;
    logic [1:0] term;
    issue_t     issue;

    step  = 5'(slot_ahead - 6'd7);
    row   = 2'(step / 5'd3);
    term  = 2'(step % 5'd3);
    issue = '{4'd0, 2'd0, Y_TT, OP_IDLE};

    x_source_ahead   = X_SUM;
    part_index_ahead = '0;

    if (slot_ahead <= 6'd6) begin
      case (slot_ahead[2:0])
        3'd0:    issue = '{4'd12, 2'd0, Y_ONE, OP_LOAD};
        3'd1:    issue = '{4'd13, 2'd0, Y_ONE, OP_ADD};
        3'd2:    issue = '{4'd0, 2'd0, Y_ONE, OP_LOAD};
        3'd3:    issue = '{4'd1, 2'd0, Y_ONE, OP_ADD};
        3'd4:    issue = '{4'd0, 2'd1, Y_TT, OP_LOAD};
        3'd5:    issue = '{4'd2, 2'd2, Y_TT, OP_SUB};
        default: issue = '{4'd3, 2'd3, Y_TT, OP_SUB};
      endcase
    end else if (slot_ahead <= 6'd30) begin
      // Adjugate chain c = step / 3, row c mod 4: k11 and k12 use q4 to q7, k21 and k22 q8 to q11
      case ({row, term})
        4'b00_00: issue = '{4'd0, 2'd1, Y_TT, OP_LOAD};
        4'b00_01: issue = '{4'd2, 2'd2, Y_TT, OP_SUB};
        4'b00_10: issue = '{4'd3, 2'd3, Y_TT, OP_SUB};
        4'b01_00: issue = '{4'd1, 2'd1, Y_TT, OP_LOAD};
        4'b01_01: issue = '{4'd3, 2'd2, Y_TT, OP_SUB};
        4'b01_10: issue = '{4'd2, 2'd3, Y_TT, OP_ADD};
        4'b10_00: issue = '{4'd2, 2'd0, Y_TT, OP_LOAD};
        4'b10_01: issue = '{4'd0, 2'd2, Y_TT, OP_SUB};
        4'b10_10: issue = '{4'd1, 2'd3, Y_TT, OP_ADD};
        4'b11_00: issue = '{4'd3, 2'd0, Y_TT, OP_LOAD};
        4'b11_01: issue = '{4'd0, 2'd3, Y_TT, OP_SUB};
        default:  issue = '{4'd1, 2'd2, Y_TT, OP_SUB};
      endcase
      issue.x_index = issue.x_index + ((step >= 5'd12) ? 4'd8 : 4'd4);
    end else if (slot_ahead <= 6'd33) begin
      // trace^2 in 31, den = det ys in 32 and 33
      x_source_ahead = (slot_ahead == 6'd31) ? X_TRACE : X_POWER;
      case (slot_ahead[1:0])
        2'd3:    issue = '{4'd0, 2'd0, Y_TRACE, OP_LOAD};
        2'd0:    issue = '{4'd0, 2'd0, Y_DET_HIGH, OP_LOAD_HIGH};
        default: issue = '{4'd0, 2'd0, Y_DET_LOW, OP_ADD};
      endcase
    end else if (slot_ahead <= 6'd49) begin
      part_index_ahead = 3'((slot_ahead - 6'd34) >> 1);
      if (slot_ahead[0]) begin
        issue = '{4'd4 + 4'(part_index_ahead), 2'd0, Y_PART_LOW, OP_ADD};
      end else if (slot_ahead == 6'd34) begin
        issue = '{4'd4 + 4'(part_index_ahead), 2'd0, Y_PART_HIGH, OP_LOAD_HIGH};
      end else begin
        issue = '{4'd4 + 4'(part_index_ahead), 2'd0, Y_PART_HIGH, OP_ADD_HIGH};
      end
    end else begin
      // Idle: take the operands from steady registers rather than the read data
      x_source_ahead = X_TRACE;
      issue          = '{4'd0, 2'd0, Y_TRACE, OP_IDLE};
    end

    x_index_ahead  = issue.x_index;
    y_index_ahead  = issue.y_index;
    y_source_ahead = issue.y_source;
    op_ahead       = issue.op;
  end

  logic      [3:0] x_index;
  x_source_t       x_source;
  logic      [1:0] y_index;
  y_source_t       y_source;
  logic      [2:0] part_index;
  mac_op_t         issue_op;

  always_ff @(posedge gated_clk) begin
    x_index    <= x_index_ahead;
    x_source   <= x_source_ahead;
    y_index    <= y_index_ahead;
    y_source   <= y_source_ahead;
    part_index <= part_index_ahead;
    issue_op   <= op_ahead;
  end

  // Operands
  logic signed [15:0] x_mantissa;
  logic signed [15:0] y_mantissa;
  logic signed [16:0] trace;
  logic signed [16:0] power_sum;
  logic signed [32:0] det;
  logic signed [32:0] adjugate [8];  // k11r k11i k12r k12i k21r k21i k22r k22i
  logic signed [16:0] mul_x_next;
  logic signed [16:0] mul_y_next;

  always_comb begin
    logic [31:0] x_raw;
    logic [4:0]  x_shift;
    if (x_index >= 4'd12) begin
      x_raw   = x_index[0] ? rd_phase[63:32] : rd_phase[31:0];
      x_shift = rr_shift;
    end else begin
      x_raw   = rd_sums[x_index];
      x_shift = (x_index < 4'd4) ? tt_shift : rt_shift;
    end
    x_mantissa = 16'($signed(x_raw) >>> x_shift);
    y_mantissa = 16'($signed(rd_sums[y_index]) >>> tt_shift);

    case (x_source)
      X_TRACE: mul_x_next = trace;
      X_POWER: mul_x_next = power_sum;
      default: mul_x_next = 17'(x_mantissa);
    endcase

    case (y_source)
      Y_ONE:       mul_y_next = 17'sd1;
      Y_TRACE:     mul_y_next = trace;
      Y_DET_HIGH:  mul_y_next = det[32:16];
      Y_DET_LOW:   mul_y_next = {1'b0, det[15:0]};
      Y_PART_HIGH: mul_y_next = adjugate[part_index][32:16];
      Y_PART_LOW:  mul_y_next = {1'b0, adjugate[part_index][15:0]};
      default:     mul_y_next = 17'(y_mantissa);
    endcase
  end

  // 17 x 17 multiplier: three partial products, their sum, then the accumulator
  logic signed [16:0] mul_x;
  logic signed [16:0] mul_y;
  logic signed [23:0] part_low;
  logic signed [23:0] part_mid;
  logic signed [21:0] part_high;
  logic signed [33:0] product;
  logic signed [51:0] mac;
  logic signed [51:0] addend;
  mac_op_t            mul_op;
  mac_op_t            part_op;
  mac_op_t            product_op;

  always_ff @(posedge gated_clk) begin
    mul_x  <= mul_x_next;
    mul_y  <= mul_y_next;
    mul_op <= issue_op;

    part_low  <= mul_x * $signed({1'b0, mul_y[5:0]});
    part_mid  <= mul_x * $signed({1'b0, mul_y[11:6]});
    part_high <= mul_x * $signed(mul_y[16:12]);
    part_op   <= mul_op;

    product    <= 34'(part_low) + (34'(part_mid) <<< 6) + (34'(part_high) <<< 12);
    product_op <= part_op;
  end

  assign addend = (product_op == OP_LOAD_HIGH || product_op == OP_ADD_HIGH) ? 52'(product) <<< 16
                                                                            : 52'(product);

  always_ff @(posedge gated_clk) begin
    logic               subtract;
    logic signed [51:0] base;
    subtract = product_op == OP_SUB;
    base     = (product_op == OP_LOAD || product_op == OP_LOAD_HIGH) ? 52'sd0 : mac;
    if (product_op != OP_IDLE) begin
      mac <= base + (addend ^ {52{subtract}}) + 52'(subtract);
    end
  end

  // Results taken from the accumulator
  logic signed [49:0] den;
  logic signed [50:0] num;
  logic               pair_valid;
  logic               in_band;
  logic        [16:0] pair_power_low;
  logic        [16:0] pair_power_high;  // bit 16 is never set
  logic               floor_high_below;
  logic               floor_high_equal;
  logic               floor_low_reached;

  always_ff @(posedge gated_clk) begin
    if (slot == 6'd5) begin
      power_sum <= mac[16:0];
    end

    // The pair's transmit power q0 + q1 from the held sums, a byte or two a cycle, since
    // the sums come straight from the macros
    if (slot == 6'd31) begin
      pair_power_low[8:0] <= 9'(rd_sums[0][7:0]) + 9'(rd_sums[1][7:0]);
    end
    if (slot == 6'd32) begin
      pair_power_low[16:8] <= 9'(rd_sums[0][15:8]) + 9'(rd_sums[1][15:8]) + 9'(pair_power_low[8]);
    end
    if (slot == 6'd33) begin
      pair_power_high[8:0] <= 9'(rd_sums[0][23:16]) + 9'(rd_sums[1][23:16]) + 9'(pair_power_low[16]);
    end
    if (slot == 6'd34) begin
      pair_power_high[16:8] <= 9'(rd_sums[0][31:24]) + 9'(rd_sums[1][31:24]) + 9'(pair_power_high[8]);
    end
    if (slot == 6'd7) begin
      trace <= mac[16:0];
    end
    if (slot == 6'd10) begin
      det <= mac[32:0];
    end
    for (int c = 0; c < 8; c++) begin
      if (slot == 6'(13 + 3 * c)) begin
        adjugate[c] <= mac[32:0];
      end
    end
    if (slot == 6'd35) begin
      pair_valid <= stage0_pair != 8'd0
                    && $signed({det, 8'b0}) > $signed(41'(mac[33:0]))
                    && power_sum > 17'sd0;
      floor_high_below <= pair_power_high[15:0] > {1'b0, power_floor[30:16]};
      floor_high_equal <= pair_power_high[15:0] == {1'b0, power_floor[30:16]};
      floor_low_reached <= pair_power_low[15:0] >= power_floor[15:0];
    end
    if (slot == 6'd36) begin
      in_band <= floor_high_below || (floor_high_equal && floor_low_reached);
    end
    if (slot == 6'd37) begin
      den <= mac[49:0];
    end
    if (slot == 6'd53) begin
      num <= mac[50:0];
    end
  end

  // Path responses
  //
  // One adder tree forms a part of g from the four adjugate parts as (k11 +- k12) +- (k21 +- k22),
  // with the order of each subtraction chosen so that no part is negated as a whole, and its
  // result is registered. Cycles 35 to 42 form the eight parts for the shared normalization.
  // Cycles 44 to 47, 59, 60, 74 and 75 form them again to be scaled for the CORDIC; path 3 is
  // kept aside because the next pair overwrites the adjugate parts from cycle 77.

  logic [2:0] g_part;        // path * 2 + (1 for the imaginary part), a cycle ahead
  logic [4:0] g_control_ahead;
  logic       g_imaginary;   // built from the imaginary parts of k
  logic [3:0] g_negate;      // k11, k12, k21, k22

  always_comb begin
    case (slot_ahead)
      6'd44, 6'd45: g_part = {2'd0, slot_ahead[0]};
      6'd46, 6'd47: g_part = {2'd3, slot_ahead[0]};
      6'd59, 6'd60: g_part = {2'd1, !slot_ahead[0]};
      6'd10, 6'd11: g_part = {2'd2, slot_ahead[0]};
      default:      g_part = 3'(slot_ahead - 6'd35);
    endcase

    // Imaginary flag, then the signs of k11, k12, k21 and k22:
    //   g0.re =  k11r + k12r + k21r + k22r    g0.im =  k11i + k12i + k21i + k22i
    //   g1.re = -k11i + k12i - k21i + k22i    g1.im =  k11r - k12r + k21r - k22r
    //   g2.re =  k11i + k12i - k21i - k22i    g2.im = -k11r - k12r + k21r + k22r
    //   g3.re =  k11r - k12r - k21r + k22r    g3.im =  k11i - k12i - k21i + k22i
    case (g_part)
      3'd0:    g_control_ahead = 5'b0_0000;
      3'd1:    g_control_ahead = 5'b1_0000;
      3'd2:    g_control_ahead = 5'b1_1010;
      3'd3:    g_control_ahead = 5'b0_0101;
      3'd4:    g_control_ahead = 5'b1_0011;
      3'd5:    g_control_ahead = 5'b0_1100;
      3'd6:    g_control_ahead = 5'b0_0110;
      default: g_control_ahead = 5'b1_0110;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    {g_imaginary, g_negate} <= g_control_ahead;
  end

  // Two of the four terms are negated or none, so the correction for the inversions is 0 or 2
  logic signed [34:0] g_value;
  logic signed [34:0] g_sum;

  always_comb begin
    logic [34:0] term [4];
    for (int i = 0; i < 4; i++) begin
      term[i] = 35'(g_imaginary ? adjugate[2 * i + 1] : adjugate[2 * i]) ^ {35{g_negate[3 - i]}};
    end
    g_value = term[0] + term[1] + term[2] + term[3] + {33'd0, |g_negate, 1'b0};
  end

  always_ff @(posedge gated_clk) begin
    g_sum <= g_value;
  end

  logic        [34:0] path_merged;
  logic        [3:0]  path_shift;
  logic signed [20:0] g_scaled;
  logic signed [20:0] next_re;
  logic signed [20:0] next_im;
  logic signed [20:0] last_re;
  logic signed [20:0] last_im;

  assign g_scaled = 21'(g_sum >>> path_shift);

  always_ff @(posedge gated_clk) begin
    if (slot >= 6'd36 && slot <= 6'd43) begin
      path_merged <= ((slot == 6'd36) ? 35'd0 : path_merged) | magnitude35(g_sum);
    end
    if (slot == 6'd44) begin
      path_shift <= (bit_length(63'(path_merged)) > 6'd20) ? 4'(bit_length(63'(path_merged)) - 6'd20) : 4'd0;
    end
    case (slot)
      6'd45, 6'd60, 6'd11: next_re <= g_scaled;
      6'd46, 6'd61, 6'd12: next_im <= g_scaled;
      6'd47: last_re <= g_scaled;
      6'd48: last_im <= g_scaled;
      default: ;
    endcase
  end

  // CORDIC, loaded in cycles 47, 62, 77 and 92, results in 62, 77, 92 and 107

  logic               cordic_load;
  logic        [3:0]  cordic_step;
  logic signed [22:0] cordic_x;
  logic signed [22:0] cordic_y;
  logic        [15:0] cordic_angle_acc;
  logic signed [20:0] start_re;
  logic signed [20:0] start_im;
  logic               cordic_down;
  logic signed [22:0] cordic_x_step;
  logic signed [22:0] cordic_y_step;

  assign cordic_x_step = cordic_x >>> cordic_step;
  assign cordic_y_step = cordic_y >>> cordic_step;
  assign cordic_load = slot == 6'd47 || slot == 6'd62 || slot == 6'd13 || slot == 6'd28;
  assign start_re    = (slot == 6'd28) ? last_re : next_re;
  assign start_im    = (slot == 6'd28) ? last_im : next_im;
  assign cordic_down = cordic_y[22];

  always_ff @(posedge gated_clk) begin
    if (cordic_load) begin
      cordic_step <= '0;
    end else if (cordic_step != 4'd15) begin
      cordic_step <= cordic_step + 4'd1;
    end

    if (cordic_load) begin
      if (start_re < 0) begin
        cordic_x         <= -23'(start_re);
        cordic_y         <= -23'(start_im);
        cordic_angle_acc <= 16'h8000;
      end else begin
        cordic_x         <= 23'(start_re);
        cordic_y         <= 23'(start_im);
        cordic_angle_acc <= 16'h0000;
      end
    end else begin
      // y >= 0 rotates clockwise: x + (y >> i), y - (x >> i), angle + A[i]; y < 0 the other way
      cordic_x         <= cordic_x + (cordic_y_step ^ {23{cordic_down}}) + 23'(cordic_down);
      cordic_y         <= cordic_y + (cordic_x_step ^ {23{!cordic_down}}) + 23'(!cordic_down);
      cordic_angle_acc <= cordic_angle_acc + (cordic_angle(cordic_step) ^ {16{cordic_down}}) + 16'(cordic_down);
    end
  end

  // Phases, cycles 62, 77, 92 and 107
  logic [11:0] phase [4];

  always_ff @(posedge gated_clk) begin
    case (slot)
      6'd62: phase[0] <= phase_of(cordic_angle_acc);
      6'd13: phase[1] <= phase_of(cordic_angle_acc);
      6'd28: phase[2] <= phase_of(cordic_angle_acc);
      6'd43: phase[3] <= phase_of(cordic_angle_acc);
      default: ;
    endcase
  end

  // Squared magnitudes: radix 4 over 11 cycles from each CORDIC result, ready in cycles 74,
  // 89, 104 and 119

  logic [21:0] square_high;
  logic [21:0] square_low;
  logic [21:0] square_base;
  logic [23:0] square_partial;
  logic [43:0] square [4];
  logic [45:0] power_total;

  assign square_partial = 24'(square_high)
                          + (square_low[0] ? 24'(square_base) : 24'd0)
                          + (square_low[1] ? {1'b0, square_base, 1'b0} : 24'd0);

  always_ff @(posedge gated_clk) begin
    if (slot == 6'd62 || slot == 6'd13 || slot == 6'd28 || slot == 6'd43) begin
      square_high <= '0;
      square_low  <= cordic_x[21:0];
      square_base <= cordic_x[21:0];
    end else begin
      square_high <= square_partial[23:2];
      square_low  <= {square_partial[1:0], square_low[21:2]};
    end
    case (slot)
      6'd10: begin
        square[0]   <= {square_high, square_low};
        power_total <= 46'({square_high, square_low});
      end
      6'd25: begin
        square[1]   <= {square_high, square_low};
        power_total <= power_total + 46'({square_high, square_low});
      end
      6'd40: begin
        square[2]   <= {square_high, square_low};
        power_total <= power_total + 46'({square_high, square_low});
      end
      6'd55: begin
        square[3]   <= {square_high, square_low};
        power_total <= power_total + 46'({square_high, square_low});
      end
      default: ;
    endcase
  end

  // Shares
  //
  // One shifter and one divider serve gamma (cycles 92 to 104) and the four power shares
  // (cycles 119 to 157). For gamma the class exponent shift and the share's own normalization
  // are folded into one shift of each operand: den by min(x, 63) + r and num by
  // min(-x, 63) + r. Shifts past 63 change nothing, because num and den are under 51 bits.
  //
  //   92   length of den        120  length of the total power, r
  //   93   shift amounts        121  divisor = total >> r
  //   94   divisor = den''      122, 131, 140, 149  divide square i >> r
  //   95   divide num''         131, 140, 149, 158  weight i
  //   104  gamma

  logic signed [8:0]  class_shift;
  logic        [6:0]  den_exp_shift;
  logic        [6:0]  num_exp_shift;
  logic        [5:0]  den_length;
  logic               den_positive;
  logic        [5:0]  den_total_shift;
  logic        [5:0]  num_total_shift;
  logic        [4:0]  power_shift;
  logic               power_zero;

  logic        [51:0] shift_source;
  logic        [5:0]  shift_amount;
  logic        [5:0]  source_length;
  logic        [24:0] shifted;

  always_comb begin
    case (slot)
      6'd28, 6'd30: begin
        shift_source = 52'(den);
        shift_amount = den_total_shift;
      end
      6'd31: begin
        shift_source = 52'(num);
        shift_amount = num_total_shift;
      end
      6'd56, 6'd57: begin
        shift_source = 52'(power_total);
        shift_amount = 6'(power_shift);
      end
      6'd58: begin
        shift_source = 52'(square[0]);
        shift_amount = 6'(power_shift);
      end
      6'd3: begin
        shift_source = 52'(square[1]);
        shift_amount = 6'(power_shift);
      end
      6'd12: begin
        shift_source = 52'(square[2]);
        shift_amount = 6'(power_shift);
      end
      default: begin
        shift_source = 52'(square[3]);
        shift_amount = 6'(power_shift);
      end
    endcase
    source_length = bit_length(63'(shift_source));
    shifted       = 25'($signed(shift_source) >>> shift_amount);
  end

  logic signed [7:0] den_spare;
  logic        [6:0] share_shift;

  always_comb begin
    den_spare   = 8'(den_length) - 8'(den_exp_shift) - 8'sd24;
    share_shift = den_spare[7] ? 7'd0 : den_spare[6:0];
  end

  always_ff @(posedge gated_clk) begin
    class_shift <= $signed({({2'b0, run_exp_rt} + {3'b0, rt_shift}), 1'b0})
                   - $signed({2'b0, run_exp_tt} + {3'b0, tt_shift})
                   - $signed({2'b0, run_exp_rr} + {3'b0, rr_shift});
    if (slot == 6'd40) begin
      den_exp_shift <= class_shift[8] ? 7'd0 : ((class_shift > 9'sd63) ? 7'd63 : 7'(class_shift));
      num_exp_shift <= !class_shift[8] ? 7'd0 : ((class_shift < -9'sd63) ? 7'd63 : 7'(-class_shift));
    end
    if (slot == 6'd28) begin
      den_length   <= source_length;
      den_positive <= den > 50'sd0;
    end
    if (slot == 6'd29) begin
      den_total_shift <= (den_exp_shift + share_shift > 7'd63) ? 6'd63 : 6'(den_exp_shift + share_shift);
      num_total_shift <= (num_exp_shift + share_shift > 7'd63) ? 6'd63 : 6'(num_exp_shift + share_shift);
    end
    if (slot == 6'd56) begin
      power_shift <= (source_length > 6'd24) ? 5'(source_length - 6'd24) : 5'd0;
      power_zero  <= power_total == 46'd0;
    end
  end

  // Restoring divider, eight quotient bits
  logic        [23:0] divisor;
  logic        [24:0] remainder;
  logic        [7:0]  quotient;
  logic signed [26:0] trial;
  logic               divide_load;
  logic               gamma_saturate;
  logic               gamma_zero;
  logic        [7:0]  gamma;
  logic        [3:0]  weight;

  assign trial       = $signed({1'b0, remainder, 1'b0}) - $signed({3'b0, divisor});
  assign divide_load = slot == 6'd31 || slot == 6'd58 || slot == 6'd3 || slot == 6'd12 || slot == 6'd21;

  always_ff @(posedge gated_clk) begin
    if (slot == 6'd30 || slot == 6'd57) begin
      divisor <= shifted[23:0];
    end
    if (divide_load) begin
      remainder <= shifted;
      quotient  <= '0;
    end else if (!trial[26]) begin
      remainder <= 25'(trial);
      quotient  <= {quotient[6:0], 1'b1};
    end else begin
      remainder <= {remainder[23:0], 1'b0};
      quotient  <= {quotient[6:0], 1'b0};
    end

    // gamma = share(num', den'); a pair that fails the validity test or lies out of band gets 0
    if (slot == 6'd31) begin
      gamma_saturate <= (7'(source_length) > 7'd24 + 7'(num_total_shift)) || ({1'b0, divisor} <= shifted);
      gamma_zero     <= !pair_valid || !in_band || num <= 51'sd0 || !den_positive || divisor == 24'd0;
    end
    if (slot == 6'd40) begin
      gamma <= gamma_zero ? 8'd0 : (gamma_saturate ? 8'd255 : quotient);
    end
  end

  assign weight = power_zero ? 4'd0 : 4'((16'(gamma) * 16'(quotient)) >> 12);

  // Phase word
  always_ff @(posedge gated_clk) begin
    if (slot == 6'd56) begin
      for (int i = 0; i < 4; i++) begin
        wr_data[16 * i +: 12] <= phase[i];
      end
    end
    case (slot)
      6'd3:  wr_data[15:12] <= weight;
      6'd12: wr_data[31:28] <= weight;
      6'd21: wr_data[47:44] <= weight;
      6'd30: wr_data[63:60] <= weight;
      default: ;
    endcase
    if (slot == 6'd30) begin
      wr_pair <= stage2_pair;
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
      assert (!(rd_valid && wr_valid)) else $error("solver: phase macro read and write in one cycle");
      if (stage0_live && (slot == 6'd10 || (slot >= 6'd13 && slot <= 6'd34 && (slot - 6'd13) % 3 == 0))) begin
        assert (mac[51:32] == {20{mac[32]}}) else $error("solver: adjugate part or det exceeds 33 bits");
      end
      if (stage0_live && slot == 6'd37) begin
        assert (mac[51:49] == {3{mac[49]}}) else $error("solver: den exceeds 50 bits");
      end
      if (stage0_live && slot == 6'd53) begin
        assert (mac[51:50] == {2{mac[50]}}) else $error("solver: num exceeds 51 bits");
      end
      if ((stage0_live && slot == 6'd62) || (stage1_live && (slot == 6'd13 || slot == 6'd28 || slot == 6'd43))) begin
        assert (!cordic_x[22]) else $error("solver: CORDIC magnitude exceeds 22 bits");
      end
      if (stage2_live && slot <= 6'd29 && !divide_load) begin
        assert (trial[26] || !trial[25]) else $error("solver: share remainder above its divisor");
      end
    end
  end

endmodule
