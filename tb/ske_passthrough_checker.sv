// Pass-through checker: every monitor beat is the tap beat of three clk cycles earlier
module ske_passthrough_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tx_tap_data,
  input  logic        tx_tap_valid,
  input  logic        tx_tap_frame,
  input  logic [63:0] rx_tap_data,
  input  logic        rx_tap_valid,
  input  logic        rx_tap_frame,
  input  logic [63:0] tx_mon_data,
  input  logic        tx_mon_valid,
  input  logic        tx_mon_frame,
  input  logic [63:0] rx_mon_data,
  input  logic        rx_mon_valid,
  input  logic        rx_mon_frame
);

  localparam int LATENCY = 3;

  logic [131:0] tap;
  logic [131:0] monitor;
  logic [131:0] history [LATENCY];
  int           settled = 0;
  longint       checked = 0;

  assign tap = {rx_tap_frame, rx_tap_valid, rx_tap_data, tx_tap_frame, tx_tap_valid, tx_tap_data};
  assign monitor = {rx_mon_frame, rx_mon_valid, rx_mon_data, tx_mon_frame, tx_mon_valid, tx_mon_data};

  // The stages have no reset, so judging starts three cycles after the main
  // reset is first released and then goes on through every later reset.
  always @(posedge clk) begin
    if (settled == LATENCY) begin
      checked++;
      assert (monitor === history[LATENCY - 1])
        else $error("pass-through latency: monitor beat %h is not the tap beat %h of three cycles earlier",
                    monitor, history[LATENCY - 1]);
    end else if (rst_n === 1'b1) begin
      settled <= settled + 1;
    end else begin
      settled <= 0;
    end
    history[0] <= tap;
    for (int stage = 1; stage < LATENCY; stage++) begin
      history[stage] <= history[stage - 1];
    end
  end

  final begin
    $display("pass-through checker %m: %0d beats checked", checked);
  end

endmodule
