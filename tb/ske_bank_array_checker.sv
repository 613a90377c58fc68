// Bank array checker: one request per bank and cycle, and every read in exactly three cycles
module ske_bank_array_checker #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             cap_wr_valid,
  input  logic [3:0][7:0]        cap_wr_addr,
  input  logic [3:0][31:0]       cap_wr_data,
  input  logic [1:0]             fft_rd_valid,
  input  logic [1:0][2:0]        fft_rd_bank,
  input  logic [1:0][7:0]        fft_rd_addr,
  input  logic [1:0][31:0]       fft_rd_data,
  input  logic [1:0]             fft_wr_valid,
  input  logic [1:0][1:0]        fft_wr_bank,
  input  logic [1:0][7:0]        fft_wr_addr,
  input  logic [1:0][31:0]       fft_wr_data,
  input  logic [LANES-1:0]       lane_rd_valid,
  input  logic [LANES-1:0][8:0]  lane_rd_point,
  input  logic [LANES-1:0][31:0] lane_tx_data,
  input  logic [LANES-1:0][31:0] lane_rx_data
);

  localparam int LATENCY = 3;

  // A lane point reads the bank of its parity in each spectrum
  function automatic logic [2:0] tx_bank(input logic [8:0] point);
    return {2'b00, ^point};
  endfunction

  function automatic logic [2:0] rx_bank(input logic [8:0] point);
    return {2'b01, ^point};
  endfunction

  // Requests per bank
  int requests [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      requests[bank] = 0;
    end
    for (int slot_bank = 0; slot_bank < 4; slot_bank++) begin
      if (cap_wr_valid[slot_bank]) begin
        requests[slot_bank + 4]++;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (fft_rd_valid[port]) begin
        requests[fft_rd_bank[port]]++;
      end
      if (fft_wr_valid[port]) begin
        requests[{1'b0, fft_wr_bank[port]}]++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_rd_valid[lane]) begin
        requests[tx_bank(lane_rd_point[lane])]++;
        requests[rx_bank(lane_rd_point[lane])]++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int bank = 0; bank < 8; bank++) begin
        assert (requests[bank] <= 1)
          else $error("bank conflict: bank %0d has %0d requests in one cycle", bank, requests[bank]);
      end
    end
  end

  // Shadow of the banks, written as the writes are presented
  logic [31:0]  shadow [8][256];
  logic [255:0] written [8];

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int bank = 0; bank < 8; bank++) begin
        written[bank] <= '0;
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (fft_wr_valid[port]) begin
          shadow[{1'b0, fft_wr_bank[port]}][fft_wr_addr[port]] <= fft_wr_data[port];
          written[{1'b0, fft_wr_bank[port]}][fft_wr_addr[port]] <= 1'b1;
        end
      end
      for (int slot_bank = 0; slot_bank < 4; slot_bank++) begin
        if (cap_wr_valid[slot_bank]) begin
          shadow[slot_bank + 4][cap_wr_addr[slot_bank]] <= cap_wr_data[slot_bank];
          written[slot_bank + 4][cap_wr_addr[slot_bank]] <= 1'b1;
        end
      end
    end
  end

  // Expected operands, one stage per cycle
  logic [1:0]             fft_check [LATENCY];
  logic [1:0][31:0]       fft_word [LATENCY];
  logic [1:0][10:0]       fft_place [LATENCY];
  logic [LANES-1:0]       lane_check [LATENCY];
  logic [LANES-1:0][31:0] tx_word [LATENCY];
  logic [LANES-1:0][31:0] rx_word [LATENCY];
  logic [LANES-1:0][8:0]  lane_place [LATENCY];

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      fft_check[0][port] <= rst_n === 1'b1 && fft_rd_valid[port] === 1'b1
                            && written[fft_rd_bank[port]][fft_rd_addr[port]] === 1'b1;
      fft_word[0][port] <= shadow[fft_rd_bank[port]][fft_rd_addr[port]];
      fft_place[0][port] <= {fft_rd_bank[port], fft_rd_addr[port]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_check[0][lane] <= rst_n === 1'b1 && lane_rd_valid[lane] === 1'b1
                             && written[tx_bank(lane_rd_point[lane])][lane_rd_point[lane][8:1]] === 1'b1
                             && written[rx_bank(lane_rd_point[lane])][lane_rd_point[lane][8:1]] === 1'b1;
      tx_word[0][lane] <= shadow[tx_bank(lane_rd_point[lane])][lane_rd_point[lane][8:1]];
      rx_word[0][lane] <= shadow[rx_bank(lane_rd_point[lane])][lane_rd_point[lane][8:1]];
      lane_place[0][lane] <= lane_rd_point[lane];
    end
    for (int stage = 1; stage < LATENCY; stage++) begin
      fft_check[stage] <= fft_check[stage - 1];
      fft_word[stage] <= fft_word[stage - 1];
      fft_place[stage] <= fft_place[stage - 1];
      lane_check[stage] <= lane_check[stage - 1];
      tx_word[stage] <= tx_word[stage - 1];
      rx_word[stage] <= rx_word[stage - 1];
      lane_place[stage] <= lane_place[stage - 1];
    end
  end

  // Operands in the third cycle after the request
  longint fft_checked = 0;
  longint lane_checked = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int port = 0; port < 2; port++) begin
        fft_checked += longint'(fft_check[LATENCY - 1][port]);
        assert (!fft_check[LATENCY - 1][port] || fft_rd_data[port] === fft_word[LATENCY - 1][port])
          else $error("bank read latency: FFT port %0d holds %08h three cycles after reading bank %0d word %0d, which holds %08h",
                      port, fft_rd_data[port], fft_place[LATENCY - 1][port][10:8],
                      fft_place[LATENCY - 1][port][7:0], fft_word[LATENCY - 1][port]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_checked += longint'(lane_check[LATENCY - 1][lane]);
        assert (!lane_check[LATENCY - 1][lane]
                || (lane_tx_data[lane] === tx_word[LATENCY - 1][lane]
                    && lane_rx_data[lane] === rx_word[LATENCY - 1][lane]))
          else $error("bank read latency: lane %0d holds %08h %08h three cycles after reading point %0d, which holds %08h %08h",
                      lane, lane_tx_data[lane], lane_rx_data[lane], lane_place[LATENCY - 1][lane],
                      tx_word[LATENCY - 1][lane], rx_word[LATENCY - 1][lane]);
      end
    end
  end

  final begin
    $display("bank array checker %m: %0d FFT reads and %0d lane reads checked",
             fft_checked, lane_checked);
  end

endmodule
