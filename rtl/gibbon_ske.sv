// Gibbon-SKE top level: reset synchronizers, crossings and unit instances

`ifndef SKE_LANES
`define SKE_LANES 2
`endif

module gibbon_ske #(
  parameter int LANES = `SKE_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // taps, west edge
  input  logic [63:0] tx_tap_data,
  input  logic        tx_tap_valid,
  input  logic        tx_tap_frame,
  input  logic [63:0] rx_tap_data,
  input  logic        rx_tap_valid,
  input  logic        rx_tap_frame,

  // monitor, east edge
  output logic [63:0] tx_mon_data,
  output logic        tx_mon_valid,
  output logic        tx_mon_frame,
  output logic [63:0] rx_mon_data,
  output logic        rx_mon_valid,
  output logic        rx_mon_frame,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // A slot frame of 8 cycles holds a whole number of pairs at 1, 2 and 4 lanes
  if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "gibbon_ske: LANES must be 1, 2 or 4, not %0d", LANES);
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // clk reset
  logic rst_sync_n;
  logic clk_rst_n;

  ske_sync #(.ASYNC(1'b1)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  ske_reset_mux u_reset_mux (
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .func_reset_n (rst_sync_n),
    .reset_n      (clk_rst_n)
  );

  // Crossings into clk
  logic hreset_sync_n;
  logic start_req;
  logic start_req_sync;
  logic start_ack;
  logic result_req;
  logic result_ack;
  logic result_ack_sync;

  ske_sync u_hreset_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (hresetn),
    .q     (hreset_sync_n)
  );

  // Resets to high, so that a request left high by hclk is never taken for a new one.
  ske_sync #(.RESET_VALUE(1'b1)) u_start_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (start_req),
    .q     (start_req_sync)
  );

  ske_sync u_result_ack_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (result_ack),
    .q     (result_ack_sync)
  );

  // Pass-through
  logic [131:0] west;

  ske_passthrough u_passthrough (
    .clk          (clk),
    .tx_tap_data  (tx_tap_data),
    .tx_tap_valid (tx_tap_valid),
    .tx_tap_frame (tx_tap_frame),
    .rx_tap_data  (rx_tap_data),
    .rx_tap_valid (rx_tap_valid),
    .rx_tap_frame (rx_tap_frame),
    .west         (west),
    .tx_mon_data  (tx_mon_data),
    .tx_mon_valid (tx_mon_valid),
    .tx_mon_frame (tx_mon_frame),
    .rx_mon_data  (rx_mon_data),
    .rx_mon_valid (rx_mon_valid),
    .rx_mon_frame (rx_mon_frame)
  );

  // Capture
  logic              capture_arm;
  logic              capture_last;
  logic              pair_ready;
  logic              old_slot;
  logic              drop;
  logic              stage1_start;
  logic              stage1_done;
  logic [3:0]        cap_wr_valid;
  logic [3:0][7:0]   cap_wr_addr;
  logic [3:0][31:0]  cap_wr_data;

  ske_capture u_capture (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .tx_data      (west[63:0]),
    .tx_valid     (west[64]),
    .tx_frame     (west[65]),
    .rx_data      (west[129:66]),
    .rx_valid     (west[130]),
    .rx_frame     (west[131]),
    .arm          (capture_arm),
    .last_pair    (capture_last),
    .stage1_start (stage1_start),
    .stage1_done  (stage1_done),
    .pair_ready   (pair_ready),
    .old_slot     (old_slot),
    .drop         (drop),
    .wr_valid     (cap_wr_valid),
    .wr_addr      (cap_wr_addr),
    .wr_data      (cap_wr_data)
  );

  // Bank array and FFT
  logic                   fft_start;
  logic                   fft_busy;
  logic                   fft_mirror_go;
  logic [4:0]             exp_tx;
  logic [4:0]             exp_rx;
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

  ske_bank_array #(.LANES(LANES)) u_bank_array (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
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

  ske_fft #(.LANES(LANES)) u_fft (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .start        (fft_start),
    .old_slot     (old_slot),
    .stage1_start (stage1_start),
    .stage1_done  (stage1_done),
    .mirror_go    (fft_mirror_go),
    .busy         (fft_busy),
    .exp_tx       (exp_tx),
    .exp_rx       (exp_rx),
    .rd_valid     (fft_rd_valid),
    .rd_bank      (fft_rd_bank),
    .rd_addr      (fft_rd_addr),
    .rd_data      (fft_rd_data),
    .wr_valid     (fft_wr_valid),
    .wr_bank      (fft_wr_bank),
    .wr_addr      (fft_wr_addr),
    .wr_data      (fft_wr_data)
  );

  // Product lanes
  logic                         mirror_start;
  logic                         mirror_first;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][7:0]        lane_pair;
  logic [LANES-1:0][13:0][32:0] lane_q;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ske_lane #(.LANES(LANES), .INDEX(j)) u_lane (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .scan_en      (scan_en),
      .start        (mirror_start),
      .rd_valid     (lane_rd_valid[j]),
      .rd_point     (lane_rd_point[j]),
      .tx_data      (lane_tx_data[j]),
      .rx_data      (lane_rx_data[j]),
      .result_valid (lane_valid[j]),
      .result_pair  (lane_pair[j]),
      .result_q     (lane_q[j])
    );
  end

  // Accumulator, solver and fit
  logic              accumulate_idle;
  logic [5:0]        run_exp_tt;
  logic [5:0]        run_exp_rt;
  logic [5:0]        run_exp_rr;
  logic [24:0]       power_low;
  logic [1:0]        power_low_carry;
  logic [24:0]       power_high;
  logic [1:0]        power_high_carry;
  logic [3:0]        band;
  logic              solver_active;
  logic              solver_start;
  logic              solver_done;
  logic              solver_rd_valid;
  logic [7:0]        solver_rd_pair;
  logic [11:0][31:0] solver_rd_sums;
  logic [63:0]       solver_rd_phase;
  logic              solver_wr_valid;
  logic [7:0]        solver_wr_pair;
  logic [63:0]       solver_wr_data;
  logic              fit_active;
  logic              fit_start;
  logic              fit_done;
  logic              fit_rd_valid;
  logic [7:0]        fit_rd_pair;
  logic [63:0]       fit_rd_data;
  logic [3:0][15:0]  fit_lane_delay;
  logic [3:0][15:0]  fit_path_delay;
  logic [3:0]        fit_path_valid;
  logic [31:0]       fit_residual;
  logic              fit_no_fit;
  logic              fit_no_sep;

  ske_accumulate #(.LANES(LANES)) u_accumulate (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .start           (mirror_start),
    .first           (mirror_first),
    .exp_tx          (exp_tx),
    .exp_rx          (exp_rx),
    .idle            (accumulate_idle),
    .run_exp_tt      (run_exp_tt),
    .run_exp_rt      (run_exp_rt),
    .run_exp_rr      (run_exp_rr),
    .power_low       (power_low),
    .power_low_carry (power_low_carry),
    .power_high      (power_high),
    .power_high_carry (power_high_carry),
    .lane_valid      (lane_valid),
    .lane_pair       (lane_pair),
    .lane_q          (lane_q),
    .solver_active   (solver_active),
    .solver_rd_valid (solver_rd_valid),
    .solver_rd_pair  (solver_rd_pair),
    .solver_rd_sums  (solver_rd_sums),
    .solver_rd_phase (solver_rd_phase),
    .solver_wr_valid (solver_wr_valid),
    .solver_wr_pair  (solver_wr_pair),
    .solver_wr_data  (solver_wr_data),
    .fit_active      (fit_active),
    .fit_rd_valid    (fit_rd_valid),
    .fit_rd_pair     (fit_rd_pair),
    .fit_rd_data     (fit_rd_data)
  );

  ske_solver u_solver (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .start      (solver_start),
    .done       (solver_done),
    .run_exp_tt (run_exp_tt),
    .run_exp_rt (run_exp_rt),
    .run_exp_rr (run_exp_rr),
    .band       (band),
    .power_low   (power_low),
    .power_low_carry (power_low_carry),
    .power_high  (power_high),
    .power_high_carry (power_high_carry),
    .rd_valid   (solver_rd_valid),
    .rd_pair    (solver_rd_pair),
    .rd_sums    (solver_rd_sums),
    .rd_phase   (solver_rd_phase),
    .wr_valid   (solver_wr_valid),
    .wr_pair    (solver_wr_pair),
    .wr_data    (solver_wr_data)
  );

  ske_fit u_fit (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .start      (fit_start),
    .done       (fit_done),
    .rd_valid   (fit_rd_valid),
    .rd_pair    (fit_rd_pair),
    .rd_data    (fit_rd_data),
    .lane_delay (fit_lane_delay),
    .path_delay (fit_path_delay),
    .path_valid (fit_path_valid),
    .residual   (fit_residual),
    .no_fit     (fit_no_fit),
    .no_sep     (fit_no_sep)
  );

  // Run control
  logic [8:0]       start_frames;
  logic [3:0]       start_band;
  logic [2:0]       start_tag;
  logic [2:0]       result_tag;
  logic [3:0][15:0] result_lane_delay;
  logic [3:0][15:0] result_path_delay;
  logic [3:0]       result_path_valid;
  logic [31:0]      result_residual;
  logic             result_no_fit;
  logic             result_no_sep;
  logic [15:0]      result_dropped;
  logic [31:0]      result_run_cycles;

  ske_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .hreset_n          (hreset_sync_n),
    .scan_en           (scan_en),
    .start_req         (start_req_sync),
    .start_frames      (start_frames),
    .start_band        (start_band),
    .start_tag         (start_tag),
    .start_ack         (start_ack),
    .result_req        (result_req),
    .result_ack        (result_ack_sync),
    .result_tag        (result_tag),
    .result_lane_delay (result_lane_delay),
    .result_path_delay (result_path_delay),
    .result_path_valid (result_path_valid),
    .result_residual   (result_residual),
    .result_no_fit     (result_no_fit),
    .result_no_sep     (result_no_sep),
    .result_dropped    (result_dropped),
    .result_run_cycles (result_run_cycles),
    .capture_arm       (capture_arm),
    .capture_last      (capture_last),
    .pair_ready        (pair_ready),
    .drop              (drop),
    .fft_start         (fft_start),
    .fft_busy          (fft_busy),
    .fft_mirror_go     (fft_mirror_go),
    .mirror_start      (mirror_start),
    .mirror_first      (mirror_first),
    .accumulate_idle   (accumulate_idle),
    .solver_active     (solver_active),
    .solver_start      (solver_start),
    .band              (band),
    .solver_done       (solver_done),
    .fit_active        (fit_active),
    .fit_start         (fit_start),
    .fit_done          (fit_done),
    .fit_lane_delay    (fit_lane_delay),
    .fit_path_delay    (fit_path_delay),
    .fit_path_valid    (fit_path_valid),
    .fit_residual      (fit_residual),
    .fit_no_fit        (fit_no_fit),
    .fit_no_sep        (fit_no_sep)
  );

  // AHB-Lite slave
  ske_regs #(.LANES(LANES)) u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hmastlock         (hmastlock),
    .hready            (hready),
    .hwdata            (hwdata),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .irq               (irq),
    .clk_reset_n       (rst_sync_n),
    .start_req         (start_req),
    .start_frames      (start_frames),
    .start_band        (start_band),
    .start_tag         (start_tag),
    .start_ack         (start_ack),
    .result_req        (result_req),
    .result_ack        (result_ack),
    .result_tag        (result_tag),
    .result_lane_delay (result_lane_delay),
    .result_path_delay (result_path_delay),
    .result_path_valid (result_path_valid),
    .result_residual   (result_residual),
    .result_no_fit     (result_no_fit),
    .result_no_sep     (result_no_sep),
    .result_dropped    (result_dropped),
    .result_run_cycles (result_run_cycles)
  );

endmodule
