// Eight 256x32 banks shared by the capture, the FFT and the lanes. Each bank
// takes the one request aimed at it into a bank-side register that drives the
// macro pins and its clock gate. Read data passes a per-port bank select into
// the operand registers, so every read returns exactly three cycles after its
// request, whichever bank it hits.
module ske_bank_array #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // capture writes, index 0..3 = banks 4..7
  input  logic [3:0]             cap_wr_valid,
  input  logic [3:0][7:0]        cap_wr_addr,
  input  logic [3:0][31:0]       cap_wr_data,

  // FFT read ports A and B, any bank; data in cycle t + 3
  input  logic [1:0]             fft_rd_valid,
  input  logic [1:0][2:0]        fft_rd_bank,
  input  logic [1:0][7:0]        fft_rd_addr,
  output logic [1:0][31:0]       fft_rd_data,

  // FFT write ports, banks 0..3
  input  logic [1:0]             fft_wr_valid,
  input  logic [1:0][1:0]        fft_wr_bank,
  input  logic [1:0][7:0]        fft_wr_addr,
  input  logic [1:0][31:0]       fft_wr_data,

  // lane reads: point address a selects bank parity(a) of each spectrum,
  // word a[8:1]; transmit and receive data in cycle t + 3
  input  logic [LANES-1:0]       lane_rd_valid,
  input  logic [LANES-1:0][8:0]  lane_rd_point,
  output logic [LANES-1:0][31:0] lane_tx_data,
  output logic [LANES-1:0][31:0] lane_rx_data
);

  logic [LANES-1:0] lane_parity;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_parity[lane] = ^lane_rd_point[lane];
    end
  end

  // Request select per bank
  logic [7:0]       request_enable;
  logic [7:0]       request_write;
  logic [7:0][7:0]  request_addr;
  logic [7:0][31:0] request_data;

  always_comb begin
    request_enable = '0;
    request_write = '0;
    request_addr = '0;
    request_data = '0;

    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        if (fft_rd_valid[port] && fft_rd_bank[port] == 3'(bank)) begin
          request_enable[bank] = 1'b1;
          request_addr[bank] |= fft_rd_addr[port];
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < 2; port++) begin
        if (fft_wr_valid[port] && fft_wr_bank[port] == 2'(bank)) begin
          request_enable[bank] = 1'b1;
          request_write[bank] = 1'b1;
          request_addr[bank] |= fft_wr_addr[port];
          request_data[bank] |= fft_wr_data[port];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rd_valid[lane] && lane_parity[lane] == bank[0]) begin
          request_enable[bank] = 1'b1;
          request_addr[bank] |= lane_rd_point[lane][8:1];
        end
      end
    end

    for (int slot_bank = 0; slot_bank < 4; slot_bank++) begin
      if (cap_wr_valid[slot_bank]) begin
        request_enable[slot_bank + 4] = 1'b1;
        request_write[slot_bank + 4] = 1'b1;
        request_addr[slot_bank + 4] |= cap_wr_addr[slot_bank];
      end
      request_data[slot_bank + 4] = cap_wr_data[slot_bank];
    end
  end

  // Bank-side registers
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][31:0] bank_data;
  logic [7:0][31:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else begin
      bank_enable <= request_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_write <= request_write;
    bank_addr <= request_addr;
    bank_data <= request_data;
  end

  // Banks
  ske_sram_sp256x32 u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_data[0]),
    .rdata       (bank_rdata[0])
  );

  ske_sram_sp256x32 u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_data[1]),
    .rdata       (bank_rdata[1])
  );

  ske_sram_sp256x32 u_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[2]),
    .write       (bank_write[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_data[2]),
    .rdata       (bank_rdata[2])
  );

  ske_sram_sp256x32 u_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[3]),
    .write       (bank_write[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_data[3]),
    .rdata       (bank_rdata[3])
  );

  ske_sram_sp256x32 u_bank4 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[4]),
    .write       (bank_write[4]),
    .addr        (bank_addr[4]),
    .wdata       (bank_data[4]),
    .rdata       (bank_rdata[4])
  );

  ske_sram_sp256x32 u_bank5 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[5]),
    .write       (bank_write[5]),
    .addr        (bank_addr[5]),
    .wdata       (bank_data[5]),
    .rdata       (bank_rdata[5])
  );

  ske_sram_sp256x32 u_bank6 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[6]),
    .write       (bank_write[6]),
    .addr        (bank_addr[6]),
    .wdata       (bank_data[6]),
    .rdata       (bank_rdata[6])
  );

  ske_sram_sp256x32 u_bank7 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[7]),
    .write       (bank_write[7]),
    .addr        (bank_addr[7]),
    .wdata       (bank_data[7]),
    .rdata       (bank_rdata[7])
  );

  // Read select, delayed to the access cycle
  // The second select stage and the operand registers load only behind the
  // registered valid of the stage before, so synthesis gates them per port. The
  // first stage stays free because its valid is the far request itself. An operand
  // register holds its last read, which no port uses outside the third cycle.
  logic [1:0]             fft_valid_1;
  logic [1:0]             fft_valid_2;
  logic [LANES-1:0]       lane_valid_1;
  logic [LANES-1:0]       lane_valid_2;
  logic [1:0][2:0]        fft_select_1;
  logic [1:0][2:0]        fft_select_2;
  logic [LANES-1:0]       lane_select_1;
  logic [LANES-1:0]       lane_select_2;

  // A read in flight returns across a reset, as the bank-side registers have already taken it
  always_ff @(posedge clk) begin
    fft_valid_1 <= fft_rd_valid;
    fft_valid_2 <= fft_valid_1;
    lane_valid_1 <= lane_rd_valid;
    lane_valid_2 <= lane_valid_1;
  end

  always_ff @(posedge clk) begin
    fft_select_1 <= fft_rd_bank;
    lane_select_1 <= lane_parity;
    for (int port = 0; port < 2; port++) begin
      if (fft_valid_1[port]) begin
        fft_select_2[port] <= fft_select_1[port];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid_1[lane]) begin
        lane_select_2[lane] <= lane_select_1[lane];
      end
    end
  end

  // Operand registers
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (fft_valid_2[port]) begin
        fft_rd_data[port] <= bank_rdata[fft_select_2[port]];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid_2[lane]) begin
        lane_tx_data[lane] <= bank_rdata[{2'b00, lane_select_2[lane]}];
        lane_rx_data[lane] <= bank_rdata[{2'b01, lane_select_2[lane]}];
      end
    end
  end

endmodule
