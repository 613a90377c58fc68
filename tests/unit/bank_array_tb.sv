// Unit testbench of the bank array: every word of every bank through every port
module bank_array_tb;

  parameter int LANES = 2;
  localparam int LATENCY = 3;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0]             cap_wr_valid;
  logic [3:0][7:0]        cap_wr_addr;
  logic [3:0][31:0]       cap_wr_data;
  logic [1:0]             fft_rd_valid;
  logic [1:0][2:0]        fft_rd_bank;
  logic [1:0][7:0]        fft_rd_addr;
  logic [1:0][31:0]       fft_rd_data;
  logic [1:0]             fft_wr_valid;
  logic [1:0][1:0]        fft_wr_bank;
  logic [1:0][7:0]        fft_wr_addr;
  logic [1:0][31:0]       fft_wr_data;
  logic [LANES-1:0]       lane_rd_valid;
  logic [LANES-1:0][8:0]  lane_rd_point;
  logic [LANES-1:0][31:0] lane_tx_data;
  logic [LANES-1:0][31:0] lane_rx_data;

  ske_bank_array #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cap_wr_valid  (cap_wr_valid),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .fft_rd_valid  (fft_rd_valid),
    .fft_rd_bank   (fft_rd_bank),
    .fft_rd_addr   (fft_rd_addr),
    .fft_rd_data   (fft_rd_data),
    .fft_wr_valid  (fft_wr_valid),
    .fft_wr_bank   (fft_wr_bank),
    .fft_wr_addr   (fft_wr_addr),
    .fft_wr_data   (fft_wr_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_point (lane_rd_point),
    .lane_tx_data  (lane_tx_data),
    .lane_rx_data  (lane_rx_data)
  );

  bind ske_bank_array ske_bank_array_checker #(.LANES(LANES)) u_checker (.*);

  // Contents as the testbench wrote them
  logic [31:0] contents [8][256];

  // Expected read data by request cycle
  logic [1:0]             expect_fft_valid [MAX_CYCLES];
  logic [1:0][31:0]       expect_fft_data  [MAX_CYCLES];
  logic [LANES-1:0]       expect_lane_valid [MAX_CYCLES];
  logic [LANES-1:0][31:0] expect_tx_data   [MAX_CYCLES];
  logic [LANES-1:0][31:0] expect_rx_data   [MAX_CYCLES];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int fft_reads [2][8];
  int lane_reads [LANES][4];
  int capture_writes [8];
  int fft_writes [2][8];
  int next_cycle_reads = 0;

  function automatic logic [31:0] pattern(input int bank, input int word, input int pass);
    return 32'(bank * 32'h1234_5679 + word * 32'h9e37_79b9 + pass * 32'h7f4a_7c15) ^ 32'(word << 24);
  endfunction

  function automatic logic [8:0] point_of(input int word, input int parity);
    logic [8:0] point;
    point = {8'(word), 1'b0};
    if (^point != parity[0]) begin
      point[0] = 1'b1;
    end
    return point;
  endfunction

  task automatic idle_inputs();
    cap_wr_valid = '0;
    fft_rd_valid = '0;
    fft_wr_valid = '0;
    lane_rd_valid = '0;
  endtask

  task automatic fft_read(input int port, input int bank, input int word);
    fft_rd_valid[port] = 1'b1;
    fft_rd_bank[port] = 3'(bank);
    fft_rd_addr[port] = 8'(word);
    expect_fft_valid[cycle][port] = 1'b1;
    expect_fft_data[cycle][port] = contents[bank][word];
    fft_reads[port][bank]++;
  endtask

  task automatic lane_read(input int lane, input int word, input int parity);
    logic [8:0] point;
    point = point_of(word, parity);
    lane_rd_valid[lane] = 1'b1;
    lane_rd_point[lane] = point;
    expect_lane_valid[cycle][lane] = 1'b1;
    expect_tx_data[cycle][lane] = contents[parity][word];
    expect_rx_data[cycle][lane] = contents[2 + parity][word];
    lane_reads[lane][parity]++;
    lane_reads[lane][2 + parity]++;
  endtask

  // Writes are applied to the contents at the end of the cycle
  logic [7:0]       pending_write;
  logic [7:0][7:0]  pending_addr;
  logic [7:0][31:0] pending_data;

  task automatic fft_write(input int port, input int bank, input int word, input logic [31:0] data);
    fft_wr_valid[port] = 1'b1;
    fft_wr_bank[port] = 2'(bank);
    fft_wr_addr[port] = 8'(word);
    fft_wr_data[port] = data;
    pending_write[bank] = 1'b1;
    pending_addr[bank] = 8'(word);
    pending_data[bank] = data;
    fft_writes[port][bank]++;
  endtask

  task automatic capture_write(input int bank, input int word, input logic [31:0] data);
    cap_wr_valid[bank - 4] = 1'b1;
    cap_wr_addr[bank - 4] = 8'(word);
    cap_wr_data[bank - 4] = data;
    pending_write[bank] = 1'b1;
    pending_addr[bank] = 8'(word);
    pending_data[bank] = data;
    capture_writes[bank]++;
  endtask

  task automatic write_any(input int bank, input int word, input int port, input logic [31:0] data);
    if (bank < 4) begin
      fft_write(port, bank, word, data);
    end else begin
      capture_write(bank, word, data);
    end
  endtask

  // Check the outputs of the request made three cycles ago
  task automatic check_outputs();
    int request;
    request = cycle - LATENCY;
    if (request < 0) begin
      return;
    end
    for (int port = 0; port < 2; port++) begin
      if (expect_fft_valid[request][port]) begin
        checked++;
        if (fft_rd_data[port] !== expect_fft_data[request][port]) begin
          errors++;
          if (errors <= 10) begin
            $display("FFT port %0d, request cycle %0d: read %08x, expected %08x",
                     port, request, fft_rd_data[port], expect_fft_data[request][port]);
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_lane_valid[request][lane]) begin
        checked++;
        if (lane_tx_data[lane] !== expect_tx_data[request][lane]
            || lane_rx_data[lane] !== expect_rx_data[request][lane]) begin
          errors++;
          if (errors <= 10) begin
            $display("lane %0d, request cycle %0d: read %08x %08x, expected %08x %08x",
                     lane, request, lane_tx_data[lane], lane_rx_data[lane],
                     expect_tx_data[request][lane], expect_rx_data[request][lane]);
          end
        end
      end
    end
  endtask

  // Inputs change at the falling edge and are taken at the next rising edge
  task automatic begin_cycle();
    @(negedge clk);
    check_outputs();
    idle_inputs();
    pending_write = '0;
    expect_fft_valid[cycle] = '0;
    expect_lane_valid[cycle] = '0;
  endtask

  task automatic end_cycle();
    for (int bank = 0; bank < 8; bank++) begin
      if (pending_write[bank]) begin
        contents[bank][pending_addr[bank]] = pending_data[bank];
      end
    end
    cycle++;
    if (cycle >= MAX_CYCLES) begin
      $fatal(1, "FAIL: testbench ran past %0d cycles", MAX_CYCLES);
    end
  endtask

  initial begin
    idle_inputs();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Fill every word: spectra banks through both FFT write ports, raw banks through the capture
    for (int word = 0; word < 256; word++) begin
      begin_cycle();
      fft_write(0, 0, word, pattern(0, word, 0));
      fft_write(1, 1, word, pattern(1, word, 0));
      for (int bank = 4; bank < 8; bank++) begin
        capture_write(bank, word, pattern(bank, word, 0));
      end
      end_cycle();
      begin_cycle();
      fft_write(0, 2, word, pattern(2, word, 0));
      fft_write(1, 3, word, pattern(3, word, 0));
      end_cycle();
    end

    // Lanes over banks 0 to 3, FFT ports on the other bank of each pair
    for (int word = 0; word < 256; word++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          begin_cycle();
          lane_read(lane, word, parity);
          fft_read(0, 1 - parity, 255 - word);
          fft_read(1, 3 - parity, (word + 17) % 256);
          end_cycle();
        end
      end
    end

    // Both FFT ports over all eight banks, back to back
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        begin_cycle();
        fft_read(0, bank, word);
        fft_read(1, (bank + 4) % 8, (word + 1) % 256);
        end_cycle();
      end
    end

    // Rewrite each word and read it in the next cycle, write ports swapped
    for (int word = 0; word < 256; word++) begin
      for (int bank = 0; bank < 8; bank++) begin
        begin_cycle();
        write_any(bank, word, 1 - (bank % 2), pattern(bank, word, 1));
        if (word > 0 || bank > 0) begin
          int last_bank;
          int last_word;
          last_bank = (bank + 7) % 8;
          last_word = (bank == 0) ? word - 1 : word;
          fft_read((word + bank) % 2, last_bank, last_word);
          next_cycle_reads++;
        end
        end_cycle();
      end
    end

    // Lanes again on the new contents, alone
    for (int word = 0; word < 256; word++) begin
      for (int parity = 0; parity < 2; parity++) begin
        begin_cycle();
        lane_read((word + parity) % LANES, word, parity);
        end_cycle();
      end
    end

    // Deliberate double request on one bank when asked for
    if ($test$plusargs("conflict")) begin
      begin_cycle();
      $display("requesting bank 5 from both FFT read ports in cycle %0d", cycle);
      fft_read(0, 5, 10);
      fft_read(1, 5, 11);
      end_cycle();
    end

    repeat (LATENCY + 1) begin
      begin_cycle();
      end_cycle();
    end

    // Coverage of ports and banks
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 2; port++) begin
        if (fft_reads[port][bank] < 256) begin
          errors++;
          $display("FFT port %0d read bank %0d only %0d times", port, bank, fft_reads[port][bank]);
        end
      end
      if (bank < 4) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_reads[lane][bank] < 256) begin
            errors++;
            $display("lane %0d read bank %0d only %0d times", lane, bank, lane_reads[lane][bank]);
          end
        end
        for (int port = 0; port < 2; port++) begin
          if (fft_writes[port][bank] < 256) begin
            errors++;
            $display("FFT write port %0d wrote bank %0d only %0d times", port, bank, fft_writes[port][bank]);
          end
        end
      end else if (capture_writes[bank] < 512) begin
        errors++;
        $display("capture wrote bank %0d only %0d times", bank, capture_writes[bank]);
      end
    end

    $display("%0d reads checked at %0d cycles, %0d of them in the cycle after their write, %0d errors",
             checked, LATENCY, next_cycle_reads, errors);
    if (errors == 0 && checked > 0) begin
      $display("PASS bank_array_tb");
      $finish;
    end else begin
      $display("FAIL bank_array_tb");
      $fatal(1, "bank array check failed");
    end
  end

  initial begin
    #2000000;
    $display("FAIL bank_array_tb: time-out");
    $fatal(1, "time-out");
  end

endmodule
