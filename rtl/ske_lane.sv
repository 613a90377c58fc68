// Product lane. The mirror phase runs from the cycle after start as 8-cycle slot frames, one pair
// of this lane per frame, with T(k) and R(k) read in slot 2*INDEX and T(m) and R(m) in the slot
// after. One pipelined complex multiplier of four 16x16 multipliers forms the fourteen products
// of a pair over seven cycles. All fourteen are presented together 16 + 8n + 2*INDEX cycles after
// start for the lane's n-th pair, and stay unchanged in the next cycle too. All registers sit
// behind one clock gate, which is open from start until the last result has been presented.
module ske_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,       // pulse in cycle G: reads begin next cycle
  output logic              rd_valid,    // to the bank array, registered
  output logic [8:0]        rd_point,
  input  logic [31:0]       tx_data,
  input  logic [31:0]       rx_data,

  // one result per pair; result_q also holds in the cycle after result_valid
  output logic              result_valid,
  output logic [7:0]        result_pair,
  output logic [13:0][32:0] result_q
);

  localparam int PHASE_CYCLES = 2048 / LANES;

  logic gated_clk;

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    for (int i = 0; i < 9; i++) begin
      bit_reverse[i] = value[8 - i];
    end
  endfunction

  // Read sequencing
  logic        reading;
  logic [10:0] position;
  logic        next_reading;
  logic [10:0] next_position;
  logic [7:0]  next_pair;
  logic [8:0]  next_bin;
  logic        rd_mirror;

  always_comb begin
    next_position = start ? 11'd0 : position + 11'(reading);
    next_reading = start || (reading && position != 11'(PHASE_CYCLES - 1));
    next_pair = 8'(next_position[10:3] * LANES + INDEX);
    next_bin = next_position[0] ? 9'd0 - {1'b0, next_pair} : {1'b0, next_pair};
  end

  // The read point resets to the value that it settles on between mirror phases, so that the
  // clock can stop right after reset without leaving it different from an ungated lane.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      position <= '0;
      rd_valid <= 1'b0;
      rd_point <= bit_reverse(9'(INDEX));
      rd_mirror <= 1'b0;
    end else begin
      reading <= next_reading;
      position <= next_position;
      rd_valid <= next_reading && next_position[2:1] == 2'(INDEX);
      rd_point <= bit_reverse(next_bin);
      rd_mirror <= next_position[0];
    end
  end

  // Checks wait for the first reset, so that random start values raise no false alarm
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(start && reading)) else $error("lane %0d: start during a mirror phase", INDEX);
    end
  end

  // Operand capture
  logic [2:0]  near_arrival;
  logic [2:0]  mirror_arrival;
  logic [31:0] tk;
  logic [31:0] tm;
  logic [31:0] rk;
  logic [31:0] rm;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      near_arrival <= '0;
      mirror_arrival <= '0;
    end else begin
      near_arrival <= {near_arrival[1:0], rd_valid && !rd_mirror};
      mirror_arrival <= {mirror_arrival[1:0], rd_valid && rd_mirror};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (near_arrival[2]) begin
      tk <= tx_data;
      rk <= rx_data;
    end
    if (mirror_arrival[2]) begin
      tm <= tx_data;
      rm <= rx_data;
    end
  end

  // Operation sequencing
  logic       op_valid;
  logic [2:0] op_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_index <= '0;
    end else begin
      op_valid <= mirror_arrival[2] || (op_valid && op_index != 3'd6);
      op_index <= mirror_arrival[2] ? 3'd0 : op_index + 3'd1;
    end
  end

  // Operand select
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [15:0] d;
  logic signed [15:0] e;
  logic signed [15:0] f;
  logic signed [15:0] g;
  logic signed [15:0] h;
  logic signed [15:0] left [4];
  logic signed [15:0] right [4];
  logic               subtract_real;
  logic [1:0]         negate_imag;

  assign a = tk[15:0];
  assign b = tk[31:16];
  assign c = tm[15:0];
  assign d = tm[31:16];
  assign e = rk[15:0];
  assign f = rk[31:16];
  assign g = rm[15:0];
  assign h = rm[31:16];

  // Products of each operation: real = P0 +/- P1, imaginary = +/-P2 +/- P3 (negate bit 0 for P2)
  always_comb begin
    subtract_real = 1'b0;
    negate_imag = 2'b00;
    case (op_index)
      3'd0: begin
        left = '{a, b, c, d};
        right = '{a, b, c, d};
      end
      3'd1: begin
        left = '{a, b, a, b};
        right = '{c, d, d, c};
        subtract_real = 1'b1;
      end
      3'd2: begin
        left = '{a, b, a, b};
        right = '{e, f, f, e};
        negate_imag = 2'b10;
      end
      3'd3: begin
        left = '{c, d, d, c};
        right = '{e, f, e, f};
        subtract_real = 1'b1;
      end
      3'd4: begin
        left = '{a, b, b, a};
        right = '{g, h, g, h};
        subtract_real = 1'b1;
        negate_imag = 2'b11;
      end
      3'd5: begin
        left = '{c, d, d, c};
        right = '{g, h, g, h};
        negate_imag = 2'b10;
      end
      default: begin
        left = '{e, f, g, h};
        right = '{e, f, g, h};
      end
    endcase
  end

  // Multiplier pipeline
  // Each multiplier cuts its right operand into slices of 5, 5 and 6 bits, so that a partial
  // product fits one cycle at the slow corner. The slices are summed in the next stage.
  logic               operand_valid;
  logic [2:0]         operand_index;
  logic signed [15:0] operand_left [4];
  logic signed [15:0] operand_right [4];
  logic               operand_subtract;
  logic [1:0]         operand_negate;
  logic               partial_valid;
  logic [2:0]         partial_index;
  logic signed [21:0] partial_low [4];
  logic signed [21:0] partial_middle [4];
  logic signed [21:0] partial_high [4];
  logic               partial_subtract;
  logic [1:0]         partial_negate;
  logic               product_valid;
  logic [2:0]         product_index;
  logic signed [31:0] product [4];
  logic               product_subtract;
  logic [1:0]         product_negate;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (op_valid) begin
      operand_index <= op_index;
      operand_left <= left;
      operand_right <= right;
      operand_subtract <= subtract_real;
      operand_negate <= negate_imag;
    end

    if (operand_valid) begin
      partial_index <= operand_index;
      partial_subtract <= operand_subtract;
      partial_negate <= operand_negate;
      for (int n = 0; n < 4; n++) begin
        partial_low[n] <= operand_left[n] * $signed({1'b0, operand_right[n][4:0]});
        partial_middle[n] <= operand_left[n] * $signed({1'b0, operand_right[n][9:5]});
        partial_high[n] <= operand_left[n] * $signed(operand_right[n][15:10]);
      end
    end

    if (partial_valid) begin
      product_index <= partial_index;
      product_subtract <= partial_subtract;
      product_negate <= partial_negate;
      for (int n = 0; n < 4; n++) begin
        product[n] <= (32'(partial_high[n]) << 10) + (32'(partial_middle[n]) << 5) + 32'(partial_low[n]);
      end
    end
  end

  // Complex sums
  // Negation is folded into the adders as inverted operands plus carry-in, to avoid a
  // separate negate ahead of each add.
  logic [32:0] operand_p1;
  logic [32:0] operand_p2;
  logic [32:0] operand_p3;
  logic [32:0] sum_real;
  logic [32:0] sum_imag;

  always_comb begin
    operand_p1 = 33'(product[1]) ^ {33{product_subtract}};
    operand_p2 = 33'(product[2]) ^ {33{product_negate[0]}};
    operand_p3 = 33'(product[3]) ^ {33{product_negate[1]}};
    sum_real = 33'(product[0]) + operand_p1 + 33'(product_subtract);
    sum_imag = operand_p2 + operand_p3 + 33'(product_negate[0]) + 33'(product_negate[1]);
  end

  // Result registers
  logic [32:0] hold_real [7];
  logic [32:0] hold_imag [7];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 7; i++) begin
      if (product_valid && product_index == 3'(i)) begin
        hold_real[i] <= sum_real;
        hold_imag[i] <= sum_imag;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pair <= 8'(INDEX);
    end else begin
      result_valid <= product_valid && product_index == 3'd6;
      if (start) begin
        result_pair <= 8'(INDEX);
      end else if (result_valid) begin
        result_pair <= result_pair + 8'(LANES);
      end
    end
  end

  // The accumulator reads result_q over two cycles, so no hold register may load while a
  // result is presented.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(result_valid && product_valid))
        else $error("lane %0d: result changes under result_valid", INDEX);
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      result_q[2 * i] = hold_real[i];
      result_q[2 * i + 1] = hold_imag[i];
    end
  end

  // Unit clock gate
  // Every valid and pulse register is in the enable, so the gate closes only once all of them
  // are back at 0. The operation index keeps counting while the gate is open but is read only
  // under a valid, and the mirror arrival that raises op_valid also clears it.
  logic lane_enable;

  assign lane_enable = start || reading || rd_valid || (|near_arrival) || (|mirror_arrival)
                       || op_valid || operand_valid || partial_valid || product_valid
                       || result_valid || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
