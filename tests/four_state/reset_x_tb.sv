// Control outputs from an unknown start, after both resets at their minimum length
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.8889;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_OFFSET_NS = 0.37;

  // Minimum reset lengths when both are applied (the longer of the two)
  localparam int RESET_CLK_CYCLES = 10;
  localparam int RESET_HCLK_CYCLES = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_FRAMES = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ = 12'h010;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [63:0] tx_mon_data;
  logic        tx_mon_valid;
  logic        tx_mon_frame;
  logic [63:0] rx_mon_data;
  logic        rx_mon_valid;
  logic        rx_mon_frame;
  logic [7:0]  scan_out;

  gibbon_ske dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_tap_data  (64'd0),
    .tx_tap_valid (1'b0),
    .tx_tap_frame (1'b0),
    .rx_tap_data  (64'd0),
    .rx_tap_valid (1'b0),
    .rx_tap_frame (1'b0),
    .tx_mon_data  (tx_mon_data),
    .tx_mon_valid (tx_mon_valid),
    .tx_mon_frame (tx_mon_frame),
    .rx_mon_data  (rx_mon_data),
    .rx_mon_valid (rx_mon_valid),
    .rx_mon_frame (rx_mon_frame),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hmastlock    (1'b0),
    .hready       (hreadyout),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  int  clk_edges;
  int  hclk_edges;
  bit  reset_done;
  int  unknowns;
  int  reported [string];

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  function automatic void judge(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("%0.3f ns: %0s is unknown (%b)", $realtime, name, value);
      end
    end
  endfunction

  // Monitor bits, from the fourth clk edge on, whatever the resets do
  always @(negedge clk) begin
    if (clk_edges > 3) begin
      judge("tx_mon_valid", {7'd0, tx_mon_valid});
      judge("tx_mon_frame", {7'd0, tx_mon_frame});
      judge("rx_mon_valid", {7'd0, rx_mon_valid});
      judge("rx_mon_frame", {7'd0, rx_mon_frame});
    end
    if (reset_done) begin
      judge("scan_out", scan_out);
    end
  end

  // Slave outputs, from the release of the resets on
  always @(negedge hclk) begin
    if (reset_done) begin
      judge("hreadyout", {7'd0, hreadyout});
      judge("hresp", {7'd0, hresp});
      judge("irq", {7'd0, irq});
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic transfer(logic [11:0] address, bit write, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 16);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 16);
    read_data = hrdata;
    if (waits == 16) begin
      $error("transfer to 0x%03h never completes", address);
    end
  endtask

  logic [31:0] read_data;
  int          polls;

  initial begin
    clk_edges = 0;
    hclk_edges = 0;
    reset_done = 1'b0;
    unknowns = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;

    // Both resets from time 0. rst_n is released as soon as both lengths have
    // passed, and hresetn, which is synchronous, just after the next hclk edge.
    wait (clk_edges >= RESET_CLK_CYCLES && hclk_edges >= RESET_HCLK_CYCLES);
    #0.1;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    reset_done = 1'b1;
    $display("%0.3f ns: resets released after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);

    // Software start-up: wait for the main clock's reset flag, then set up
    polls = 0;
    do begin
      transfer(ADDR_STATUS, 1'b0, 32'd0, read_data);
      polls++;
    end while (read_data[4] !== 1'b0 && polls < 20);
    if (read_data[4] !== 1'b0) begin
      $error("STATUS[4] still %b after %0d reads", read_data[4], polls);
    end
    transfer(ADDR_ID, 1'b0, 32'd0, read_data);
    // any known revision, since release 1.2 reads 0x02 here
    if (read_data[31:16] !== 16'h534B || $isunknown(read_data)) begin
      $error("ID reads %h", read_data);
    end
    transfer(ADDR_FRAMES, 1'b1, 32'd3, read_data);
    transfer(ADDR_CONTROL, 1'b1, 32'd2, read_data);
    transfer(ADDR_IRQ, 1'b0, 32'd0, read_data);
    transfer(ADDR_STATUS, 1'b0, 32'd0, read_data);
    repeat (50) @(posedge hclk);

    if (unknowns > 0) begin
      $error("%0d unknown samples of control outputs", unknowns);
      $display("FOUR_STATE FAIL: %0d unknown samples", unknowns);
    end else begin
      $display("FOUR_STATE PASS: no control output unknown after %0d clk and %0d hclk edges", clk_edges, hclk_edges);
    end
    $finish;
  end

endmodule
