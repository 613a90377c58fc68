// Tap pass-through, three register stages without reset
module ske_passthrough (
  input  logic        clk,

  input  logic [63:0] tx_tap_data,
  input  logic        tx_tap_valid,
  input  logic        tx_tap_frame,
  input  logic [63:0] rx_tap_data,
  input  logic        rx_tap_valid,
  input  logic        rx_tap_frame,

  // west stage, also the capture's input
  output logic [131:0] west,

  output logic [63:0] tx_mon_data,
  output logic        tx_mon_valid,
  output logic        tx_mon_frame,
  output logic [63:0] rx_mon_data,
  output logic        rx_mon_valid,
  output logic        rx_mon_frame
);

  logic [131:0] tap;
  logic [131:0] west_q;
  logic [131:0] middle_q;
  logic [131:0] east_q;

  assign tap = {rx_tap_frame, rx_tap_valid, rx_tap_data, tx_tap_frame, tx_tap_valid, tx_tap_data};

  // The stages have no reset so that neither reset breaks the monitor streams.
  always_ff @(posedge clk) begin
    west_q <= tap;
    middle_q <= west_q;
    east_q <= middle_q;
  end

  assign west = west_q;

  assign tx_mon_data = east_q[63:0];
  assign tx_mon_valid = east_q[64];
  assign tx_mon_frame = east_q[65];
  assign rx_mon_data = east_q[129:66];
  assign rx_mon_valid = east_q[130];
  assign rx_mon_frame = east_q[131];

endmodule
