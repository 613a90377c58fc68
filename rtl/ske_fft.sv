// Radix-2 decimation-in-frequency FFT shared by the transmit and receive
// streams. From the stage-1 start it issues one butterfly per cycle for 4,608
// cycles, transmit on even and receive on odd cycles, and writes each result
// nine cycles (FFT_LATENCY) after its read, in the other stream's read cycles.
// Stage 1 reads one raw word of each slot for two butterflies, and every
// stage takes its shift from the largest output of the stage two back.
module ske_fft #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,        // pulse: stage 1 of a frame pair begins next cycle
  input  logic              old_slot,     // held from start to stage1_done
  output logic              stage1_start, // pulse: first stage-1 read request
  output logic              stage1_done,  // pulse: last stage-1 read request
  output logic              mirror_go,    // pulse in cycle S + 4608 + D, at four lanes a cycle earlier
  output logic              busy,         // from start until the last write request
  output logic [4:0]        exp_tx,       // block exponents, valid from mirror_go until next start
  output logic [4:0]        exp_rx,

  // bank array ports, requests registered here
  output logic [1:0]        rd_valid,
  output logic [1:0][2:0]   rd_bank,
  output logic [1:0][7:0]   rd_addr,
  input  logic [1:0][31:0]  rd_data,
  output logic [1:0]        wr_valid,
  output logic [1:0][1:0]   wr_bank,
  output logic [1:0][7:0]   wr_addr,
  output logic [1:0][31:0]  wr_data
);

  localparam logic [12:0] LAST_SLOT = 13'd4607;
  localparam logic [12:0] LAST_STAGE1_READ = 13'd509;

  // Span bit of a stage (0 = stage 1)
  function automatic logic [8:0] span_bit(input logic [3:0] stage);
    return 9'h100 >> stage;
  endfunction

  // Upper point of butterfly n: a zero inserted at the span bit
  function automatic logic [8:0] upper_point(input logic [3:0] stage, input logic [7:0] index);
    logic [8:0] low_mask;
    low_mask = span_bit(stage) - 9'd1;
    return ({index, 1'b0} & ~{low_mask[7:0], 1'b1}) | ({1'b0, index} & low_mask);
  endfunction

  // Raw sample to point: I and Q times 64
  function automatic logic [31:0] raw_point(input logic [15:0] sample);
    return {{2{sample[15]}}, sample[15:8], 6'd0, {2{sample[7]}}, sample[7:0], 6'd0};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Bits set up to the highest bit that differs from the sign
  function automatic logic [14:0] magnitude_mask(input logic [15:0] value);
    return value[14:0] ^ {15{value[15]}};
  endfunction

  function automatic logic [3:0] bit_length(input logic [14:0] mask);
    logic [3:0] length;
    length = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (mask[bit_index]) begin
        length = 4'(bit_index + 1);
      end
    end
    return length;
  endfunction

  // Shift of a stage, 0 past stage 9
  function automatic logic [1:0] shift_of(input logic [8:0][1:0] shifts, input logic [3:0] stage);
    logic [1:0] shift;
    shift = 2'd0;
    for (int index = 0; index < 9; index++) begin
      if (stage == 4'(index)) begin
        shift = shifts[index];
      end
    end
    return shift;
  endfunction

  // Radix-4 Booth digits of a 16-bit twiddle, {negative, two, one} each
  function automatic logic [7:0][2:0] booth_encode(input logic [15:0] value);
    logic [7:0][2:0] digits;
    logic [16:0]     bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digits[digit][2] = bits[2 * digit + 2];
      digits[digit][1] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                       | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      digits[digit][0] = bits[2 * digit + 1] ^ bits[2 * digit];
    end
    return digits;
  endfunction

  // Product of a difference and four Booth digits. A negative row is inverted
  // and its +1 added as a separate bit, to keep carry chains out of the rows.
  function automatic logic signed [25:0] booth_product(input logic signed [16:0] multiplicand,
                                                       input logic [3:0][2:0] digits);
    logic signed [25:0] total;
    logic signed [17:0] magnitude;
    logic signed [17:0] row;
    total = '0;
    for (int digit = 0; digit < 4; digit++) begin
      if (digits[digit][1]) begin
        magnitude = {multiplicand, 1'b0};
      end else if (digits[digit][0]) begin
        magnitude = 18'(multiplicand);
      end else begin
        magnitude = '0;
      end
      row = digits[digit][2] ? ~magnitude : magnitude;
      total = total + (26'(row) <<< (2 * digit)) + (26'(digits[digit][2]) << (2 * digit));
    end
    return total;
  endfunction

  // sin and cos times 16384 over the first eighth of a turn, {sin, cos}
  function automatic logic [29:0] octant(input logic [6:0] angle);
    case (angle)
      7'd0: octant = {15'd0, 15'd16384};
      7'd1: octant = {15'd201, 15'd16383};
      7'd2: octant = {15'd402, 15'd16379};
      7'd3: octant = {15'd603, 15'd16373};
      7'd4: octant = {15'd804, 15'd16364};
      7'd5: octant = {15'd1005, 15'd16353};
      7'd6: octant = {15'd1205, 15'd16340};
      7'd7: octant = {15'd1406, 15'd16324};
      7'd8: octant = {15'd1606, 15'd16305};
      7'd9: octant = {15'd1806, 15'd16284};
      7'd10: octant = {15'd2006, 15'd16261};
      7'd11: octant = {15'd2205, 15'd16235};
      7'd12: octant = {15'd2404, 15'd16207};
      7'd13: octant = {15'd2603, 15'd16176};
      7'd14: octant = {15'd2801, 15'd16143};
      7'd15: octant = {15'd2999, 15'd16107};
      7'd16: octant = {15'd3196, 15'd16069};
      7'd17: octant = {15'd3393, 15'd16029};
      7'd18: octant = {15'd3590, 15'd15986};
      7'd19: octant = {15'd3786, 15'd15941};
      7'd20: octant = {15'd3981, 15'd15893};
      7'd21: octant = {15'd4176, 15'd15843};
      7'd22: octant = {15'd4370, 15'd15791};
      7'd23: octant = {15'd4563, 15'd15736};
      7'd24: octant = {15'd4756, 15'd15679};
      7'd25: octant = {15'd4948, 15'd15619};
      7'd26: octant = {15'd5139, 15'd15557};
      7'd27: octant = {15'd5330, 15'd15493};
      7'd28: octant = {15'd5520, 15'd15426};
      7'd29: octant = {15'd5708, 15'd15357};
      7'd30: octant = {15'd5897, 15'd15286};
      7'd31: octant = {15'd6084, 15'd15213};
      7'd32: octant = {15'd6270, 15'd15137};
      7'd33: octant = {15'd6455, 15'd15059};
      7'd34: octant = {15'd6639, 15'd14978};
      7'd35: octant = {15'd6823, 15'd14896};
      7'd36: octant = {15'd7005, 15'd14811};
      7'd37: octant = {15'd7186, 15'd14724};
      7'd38: octant = {15'd7366, 15'd14635};
      7'd39: octant = {15'd7545, 15'd14543};
      7'd40: octant = {15'd7723, 15'd14449};
      7'd41: octant = {15'd7900, 15'd14354};
      7'd42: octant = {15'd8076, 15'd14256};
      7'd43: octant = {15'd8250, 15'd14155};
      7'd44: octant = {15'd8423, 15'd14053};
      7'd45: octant = {15'd8595, 15'd13949};
      7'd46: octant = {15'd8765, 15'd13842};
      7'd47: octant = {15'd8935, 15'd13733};
      7'd48: octant = {15'd9102, 15'd13623};
      7'd49: octant = {15'd9269, 15'd13510};
      7'd50: octant = {15'd9434, 15'd13395};
      7'd51: octant = {15'd9598, 15'd13279};
      7'd52: octant = {15'd9760, 15'd13160};
      7'd53: octant = {15'd9921, 15'd13039};
      7'd54: octant = {15'd10080, 15'd12916};
      7'd55: octant = {15'd10238, 15'd12792};
      7'd56: octant = {15'd10394, 15'd12665};
      7'd57: octant = {15'd10549, 15'd12537};
      7'd58: octant = {15'd10702, 15'd12406};
      7'd59: octant = {15'd10853, 15'd12274};
      7'd60: octant = {15'd11003, 15'd12140};
      7'd61: octant = {15'd11151, 15'd12004};
      7'd62: octant = {15'd11297, 15'd11866};
      7'd63: octant = {15'd11442, 15'd11727};
      7'd64: octant = {15'd11585, 15'd11585};
      default: octant = '0;
    endcase
  endfunction

  // Unit clock gate
  // Every pulse and valid of the unit is in the enable, so the gate closes only
  // once the last write, the block scaling and mirror_go have all returned to rest.
  logic        reading;
  logic [12:0] slot_count;
  logic        issue;
  logic [9:0]  slot_valid;
  logic        scale_valid;
  logic        final_valid;
  logic        clock_enable;
  logic        gated_clk;

  assign clock_enable = start | busy | reading | stage1_start | stage1_done | mirror_go
                      | (|rd_valid) | (|slot_valid) | (|wr_valid) | scale_valid | final_valid
                      | ~rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slot counter
  assign issue = start | reading;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot_count <= '0;
    end else if (issue) begin
      reading <= slot_count != LAST_SLOT;
      slot_count <= (slot_count == LAST_SLOT) ? 13'd0 : slot_count + 13'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage1_start <= 1'b0;
      stage1_done <= 1'b0;
    end else begin
      stage1_start <= start;
      stage1_done <= issue && slot_count == LAST_STAGE1_READ;
    end
  end

  // Read requests
  logic [3:0] issue_stage;
  logic       issue_stream;
  logic [7:0] issue_index;
  logic [8:0] issue_upper;
  logic [8:0] issue_lower;
  logic       issue_parity;

  assign issue_stage = slot_count[12:9];
  assign issue_stream = slot_count[0];
  assign issue_index = slot_count[8:1];
  assign issue_upper = upper_point(issue_stage, issue_index);
  assign issue_lower = issue_upper | span_bit(issue_stage);
  assign issue_parity = ^issue_upper;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= {2{issue & ((issue_stage != 4'd0) | ~issue_index[0])}};
    end
  end

  // Stage 1 reads word n/2 of the old slot on port A and of the new slot on port B
  always_ff @(posedge gated_clk) begin
    if (issue) begin
      if (issue_stage == 4'd0) begin
        rd_bank[0] <= {1'b1, issue_stream, issue_index[1] ^ old_slot};
        rd_bank[1] <= {1'b1, issue_stream, issue_index[1] ^ ~old_slot};
        rd_addr[0] <= {1'b0, old_slot, issue_index[7:2]};
        rd_addr[1] <= {1'b0, ~old_slot, issue_index[7:2]};
      end else begin
        rd_bank[0] <= {1'b0, issue_stream, issue_parity};
        rd_bank[1] <= {1'b0, issue_stream, ~issue_parity};
        rd_addr[0] <= issue_upper[8:1];
        rd_addr[1] <= issue_lower[8:1];
      end
    end
  end

  // Slot pipeline, index = cycles after the read request
  logic [9:0][12:0] slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[8:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    slot <= {slot[8:0], slot_count};
  end

  // Twiddle index, two cycles ahead of the read data
  logic [7:0] twiddle_index;

  always_ff @(posedge gated_clk) begin
    twiddle_index <= slot[1][8:1] << slot[1][12:9];
  end

  // Operands
  logic [1:0][31:0] raw_hold;
  logic [31:0]      operand_a;
  logic [31:0]      operand_b;

  always_ff @(posedge gated_clk) begin
    raw_hold[0] <= {rd_data[1][31:16], rd_data[0][31:16]};
    raw_hold[1] <= raw_hold[0];
  end

  always_comb begin
    if (slot[3][12:9] != 4'd0) begin
      operand_a = rd_data[0];
      operand_b = rd_data[1];
    end else if (slot[3][1]) begin
      operand_a = raw_point(raw_hold[1][15:0]);
      operand_b = raw_point(raw_hold[1][31:16]);
    end else begin
      operand_a = raw_point(rd_data[0][15:0]);
      operand_b = raw_point(rd_data[1][15:0]);
    end
  end

  // Twiddle from the octant table; sin is never negative over t = 0..255
  logic        twiddle_fold;
  logic [6:0]  octant_angle;
  logic [29:0] octant_value;
  logic [15:0] cos_part;
  logic [15:0] sin_part;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  assign twiddle_fold = twiddle_index[6:0] > 7'd64;
  assign octant_angle = twiddle_fold ? 7'd0 - twiddle_index[6:0] : twiddle_index[6:0];
  assign octant_value = octant(octant_angle);
  assign cos_part = twiddle_fold ? {1'b0, octant_value[29:15]} : {1'b0, octant_value[14:0]};
  assign sin_part = twiddle_fold ? {1'b0, octant_value[14:0]} : {1'b0, octant_value[29:15]};
  assign twiddle_re = twiddle_index[7] ? 16'd0 - sin_part : cos_part;
  assign twiddle_im = twiddle_index[7] ? 16'd0 - cos_part : 16'd0 - sin_part;

  logic [15:0] twiddle_re_e0;
  logic [15:0] twiddle_im_e0;

  always_ff @(posedge gated_clk) begin
    twiddle_re_e0 <= twiddle_re;
    twiddle_im_e0 <= twiddle_im;
  end

  // E0: sum, difference and Booth digits of the twiddle
  logic signed [16:0] sum_re_e1;
  logic signed [16:0] sum_im_e1;
  logic signed [16:0] diff_re_e1;
  logic signed [16:0] diff_im_e1;
  logic [7:0][2:0]    cos_digits_e1;
  logic [7:0][2:0]    sin_digits_e1;

  always_ff @(posedge gated_clk) begin
    sum_re_e1 <= {operand_a[15], operand_a[15:0]} + {operand_b[15], operand_b[15:0]};
    sum_im_e1 <= {operand_a[31], operand_a[31:16]} + {operand_b[31], operand_b[31:16]};
    diff_re_e1 <= {operand_a[15], operand_a[15:0]} - {operand_b[15], operand_b[15:0]};
    diff_im_e1 <= {operand_a[31], operand_a[31:16]} - {operand_b[31], operand_b[31:16]};
    cos_digits_e1 <= booth_encode(twiddle_re_e0);
    sin_digits_e1 <= booth_encode(twiddle_im_e0);
  end

  // E1: partial products over the low and the high four digits
  logic signed [25:0] product_rr_high_e2;
  logic signed [25:0] product_rr_low_e2;
  logic signed [25:0] product_ii_high_e2;
  logic signed [25:0] product_ii_low_e2;
  logic signed [25:0] product_ri_high_e2;
  logic signed [25:0] product_ri_low_e2;
  logic signed [25:0] product_ir_high_e2;
  logic signed [25:0] product_ir_low_e2;
  logic signed [16:0] sum_re_e2;
  logic signed [16:0] sum_im_e2;

  always_ff @(posedge gated_clk) begin
    product_rr_high_e2 <= booth_product(diff_re_e1, cos_digits_e1[7:4]);
    product_rr_low_e2 <= booth_product(diff_re_e1, cos_digits_e1[3:0]);
    product_ii_high_e2 <= booth_product(diff_im_e1, sin_digits_e1[7:4]);
    product_ii_low_e2 <= booth_product(diff_im_e1, sin_digits_e1[3:0]);
    product_ri_high_e2 <= booth_product(diff_re_e1, sin_digits_e1[7:4]);
    product_ri_low_e2 <= booth_product(diff_re_e1, sin_digits_e1[3:0]);
    product_ir_high_e2 <= booth_product(diff_im_e1, cos_digits_e1[7:4]);
    product_ir_low_e2 <= booth_product(diff_im_e1, cos_digits_e1[3:0]);
    sum_re_e2 <= sum_re_e1;
    sum_im_e2 <= sum_im_e1;
  end

  // E2: real and imaginary partial sums
  logic signed [26:0] re_high_e3;
  logic signed [26:0] re_low_e3;
  logic signed [26:0] im_high_e3;
  logic signed [26:0] im_low_e3;
  logic signed [16:0] sum_re_e3;
  logic signed [16:0] sum_im_e3;

  always_ff @(posedge gated_clk) begin
    re_high_e3 <= 27'(product_rr_high_e2) - 27'(product_ii_high_e2);
    re_low_e3 <= 27'(product_rr_low_e2) - 27'(product_ii_low_e2);
    im_high_e3 <= 27'(product_ri_high_e2) + 27'(product_ir_high_e2);
    im_low_e3 <= 27'(product_ri_low_e2) + 27'(product_ir_low_e2);
    sum_re_e3 <= sum_re_e2;
    sum_im_e3 <= sum_im_e2;
  end

  // E3: full products; bits below 2^14 only carry into the result
  logic signed [34:0] re_full;
  logic signed [34:0] im_full;
  logic signed [20:0] re_e4;
  logic signed [20:0] im_e4;
  logic signed [16:0] sum_re_e4;
  logic signed [16:0] sum_im_e4;

  assign re_full = (35'(re_high_e3) <<< 8) + 35'(re_low_e3);
  assign im_full = (35'(im_high_e3) <<< 8) + 35'(im_low_e3);

  always_ff @(posedge gated_clk) begin
    re_e4 <= re_full[34:14];
    im_e4 <= im_full[34:14];
    sum_re_e4 <= sum_re_e3;
    sum_im_e4 <= sum_im_e3;
  end

  // E4: stage shift
  logic [1:0][8:0][1:0] shift_table;
  logic [1:0]           stage_shift;
  logic signed [20:0]   re_e5;
  logic signed [20:0]   im_e5;
  logic signed [16:0]   sum_re_e5;
  logic signed [16:0]   sum_im_e5;

  assign stage_shift = shift_of(shift_table[slot[7][0]], slot[7][12:9]);

  always_ff @(posedge gated_clk) begin
    re_e5 <= re_e4 >>> stage_shift;
    im_e5 <= im_e4 >>> stage_shift;
    sum_re_e5 <= sum_re_e4 >>> stage_shift;
    sum_im_e5 <= sum_im_e4 >>> stage_shift;
  end

  // E5: saturation and write requests
  logic [3:0] write_stage;
  logic [8:0] write_upper;
  logic [8:0] write_lower;
  logic       write_parity;

  assign write_stage = slot[8][12:9];
  assign write_upper = upper_point(write_stage, slot[8][8:1]);
  assign write_lower = write_upper | span_bit(write_stage);
  assign write_parity = ^write_upper;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {2{slot_valid[8]}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_valid[8]) begin
      wr_bank[0] <= {slot[8][0], write_parity};
      wr_bank[1] <= {slot[8][0], ~write_parity};
      wr_addr[0] <= write_upper[8:1];
      wr_addr[1] <= write_lower[8:1];
      wr_data[0] <= {saturate(21'(sum_im_e5)), saturate(21'(sum_re_e5))};
      wr_data[1] <= {saturate(im_e5), saturate(re_e5)};
    end
  end

  // Block scaling: OR of the magnitude masks of every output of a stage
  logic        scale_last;
  logic        scale_stream;
  logic [3:0]  scale_stage;
  logic [14:0] scale_mask;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= slot_valid[9];
    end
  end

  always_ff @(posedge gated_clk) begin
    scale_last <= slot[9][8:1] == 8'hff;
    scale_stream <= slot[9][0];
    scale_stage <= slot[9][12:9];
    scale_mask <= magnitude_mask(wr_data[0][15:0]) | magnitude_mask(wr_data[0][31:16])
                | magnitude_mask(wr_data[1][15:0]) | magnitude_mask(wr_data[1][31:16]);
  end

  logic [1:0][14:0] stage_mask;
  logic             final_stream;
  logic [3:0]       final_stage;
  logic [14:0]      final_mask;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      stage_mask <= '0;
    end else if (scale_valid) begin
      stage_mask[scale_stream] <= scale_last ? 15'd0 : stage_mask[scale_stream] | scale_mask;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= scale_valid & scale_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    final_stream <= scale_stream;
    final_stage <= scale_stage;
    final_mask <= stage_mask[scale_stream] | scale_mask;
  end

  // Shift of stage s + 2 from B of stage s, clamped to 0..2
  logic [3:0]        final_bits;
  logic [1:0]        next_stage_shift;
  logic signed [5:0] shift_excess;
  logic [1:0]        next_shift;
  logic [1:0][4:0]   exponent;

  assign final_bits = bit_length(final_mask);
  assign next_stage_shift = shift_of(shift_table[final_stream], final_stage + 4'd1);
  assign shift_excess = 6'(final_bits) - 6'(next_stage_shift) - 6'sd12;
  assign next_shift = (shift_excess < 0) ? 2'd0 : (shift_excess > 2) ? 2'd2 : shift_excess[1:0];

  // Stage 1 never shifts and B[0] = 13 fixes the shift of stage 2 at 1
  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int stream = 0; stream < 2; stream++) begin
        shift_table[stream][0] <= 2'd0;
        shift_table[stream][1] <= 2'd1;
        exponent[stream] <= 5'd1;
      end
    end else if (final_valid && final_stage < 4'd7) begin
      for (int index = 2; index < 9; index++) begin
        if (final_stage + 4'd2 == 4'(index)) begin
          shift_table[final_stream][index] <= next_shift;
        end
      end
      exponent[final_stream] <= exponent[final_stream] + 5'(next_shift);
    end
  end

  // Frame status
  // At four lanes the last mirror read would meet the next frame pair's first write, so
  // mirror_go comes with the last write request and the lanes read from the cycle after it.
  logic last_write;
  logic spectra_done;

  assign last_write = slot_valid[9] && slot[9] == LAST_SLOT;
  assign spectra_done = (LANES == 4) ? slot_valid[8] && slot[8] == LAST_SLOT : last_write;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mirror_go <= 1'b0;
      exp_tx <= '0;
      exp_rx <= '0;
    end else begin
      mirror_go <= spectra_done;
      if (start) begin
        busy <= 1'b1;
      end else if (last_write) begin
        busy <= 1'b0;
      end
      if (spectra_done) begin
        exp_tx <= exponent[0];
        exp_rx <= exponent[1];
      end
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
      assert (!(start && busy))
        else $error("FFT start while a frame pair is in progress");
    end
  end

endmodule
