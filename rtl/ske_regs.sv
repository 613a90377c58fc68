// AHB-Lite slave with the configuration, status and result registers.
// Reads and most writes take no wait state. CONTROL and FRAMES writes take one, in which the
// written data is checked, and then end with OKAY or ERROR. A start write sets busy and raises the
// start request to clk once the synchronized acknowledge is low. Results come back through the
// result handshake and are only taken when their tag matches the current run while busy is set.
// The configuration, status and result registers sit behind clock gates that open for their loads.
// A run ended by the main reset sets a second interrupt flag, with an enable of its own.
module ske_regs #(
  parameter int LANES = 2
) (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,

  // AHB-Lite slave
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic              hmastlock,
  input  logic              hready,
  input  logic [31:0]       hwdata,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic              irq,

  // clk reset flag, raw from the clk reset synchronizer (synchronized here)
  input  logic              clk_reset_n,

  // start handshake
  output logic              start_req,
  output logic [8:0]        start_frames,
  output logic [3:0]        start_band,
  output logic [2:0]        start_tag,
  input  logic              start_ack,     // raw, synchronized here

  // result handshake
  input  logic              result_req,    // raw, synchronized here
  output logic              result_ack,
  input  logic [2:0]        result_tag,
  input  logic [3:0][15:0]  result_lane_delay,
  input  logic [3:0][15:0]  result_path_delay,
  input  logic [3:0]        result_path_valid,
  input  logic [31:0]       result_residual,
  input  logic              result_no_fit,
  input  logic              result_no_sep,
  input  logic [15:0]       result_dropped,
  input  logic [31:0]       result_run_cycles
);

  // Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONTROL    = 10'h001;
  localparam logic [9:0] ADDR_FRAMES     = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ        = 10'h004;
  localparam logic [9:0] ADDR_TX_I_DELAY = 10'h008;
  localparam logic [9:0] ADDR_TX_Q_DELAY = 10'h009;
  localparam logic [9:0] ADDR_RX_I_DELAY = 10'h00A;
  localparam logic [9:0] ADDR_RX_Q_DELAY = 10'h00B;
  localparam logic [9:0] ADDR_RESIDUAL   = 10'h00C;
  localparam logic [9:0] ADDR_PATHS      = 10'h00D;
  localparam logic [9:0] ADDR_RUN_CYCLES = 10'h00E;
  localparam logic [9:0] ADDR_PATH_DELAY0 = 10'h010;
  localparam logic [9:0] ADDR_PATH_DELAY1 = 10'h011;
  localparam logic [9:0] ADDR_PATH_DELAY2 = 10'h012;
  localparam logic [9:0] ADDR_PATH_DELAY3 = 10'h013;

  // Crossings from clk
  logic clk_reset_n_sync;
  logic start_ack_sync;
  logic result_req_sync;
  logic clk_in_reset;

  ske_sync #(.RESET_VALUE(1'b1)) u_clk_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (clk_reset_n),
    .q     (clk_reset_n_sync)
  );

  ske_sync u_start_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  ske_sync u_result_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (result_req),
    .q     (result_req_sync)
  );

  assign clk_in_reset = ~clk_reset_n_sync;

  // Address phase
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_addr;
  logic       data_control;
  logic       data_frames;
  logic       data_irq;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= hsel & htrans[1] & hready;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_addr <= '0;
      data_control <= 1'b0;
      data_frames <= 1'b0;
      data_irq <= 1'b0;
    end else if (hsel && htrans[1] && hready) begin
      data_write <= hwrite;
      data_addr <= haddr[11:2];
      data_control <= haddr[11:2] == ADDR_CONTROL;
      data_frames <= haddr[11:2] == ADDR_FRAMES;
      data_irq <= haddr[11:2] == ADDR_IRQ;
    end
  end

  // Data phase and response
  // A CONTROL or FRAMES write spends its first data-phase cycle in a wait state while hwdata is
  // checked into registers, so that hreadyout and hresp never depend on hwdata in the same cycle.
  logic       busy;
  logic       locked;
  logic       config_wait;
  logic       config_end;
  logic       config_control;
  logic       config_frames;
  logic       config_locking;
  logic       config_out_of_range;
  logic [8:0] config_data;
  logic [3:0] config_band;
  logic       error_first;
  logic       config_ok;
  logic       start_write;

  assign locked = busy | clk_in_reset;
  assign config_wait = data_phase & data_write & (data_control | data_frames);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_end <= 1'b0;
      error_second <= 1'b0;
    end else begin
      config_end <= config_wait;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_wait) begin
      config_control <= data_control;
      config_frames <= data_frames;
      config_data <= hwdata[8:0];
      config_band <= hwdata[19:16];
      config_locking <= data_frames | hwdata[0];
      config_out_of_range <= data_frames
                             & (((hwdata[8:2] == 7'd0) & ~(hwdata[1] & hwdata[0]))
                              | (hwdata[8] & (hwdata[7:0] != 8'd0)));
    end
  end

  assign error_first = config_end & (config_out_of_range | (config_locking & locked));
  assign config_ok = config_end & ~error_first;
  assign start_write = config_ok & config_control & config_data[0];

  assign hreadyout = ~(config_wait | error_first);
  assign hresp = error_first | error_second;

  // Register clock gates
  // Each gate is open in every cycle in which its group can load, and while hresetn is low. The
  // enables come from the data-phase and handshake registers and from busy with the clk reset
  // flag, never from hwdata.
  logic result_check;
  logic irq_write;
  logic abort_set;
  logic config_enable;
  logic status_enable;
  logic result_enable;
  logic config_clk;
  logic status_clk;
  logic result_clk;

  assign irq_write = data_phase & data_write & data_irq;
  assign abort_set = busy & clk_in_reset;
  assign config_enable = config_end | ~hresetn;
  assign status_enable = config_end | result_check | irq_write | abort_set | ~hresetn;
  assign result_enable = result_check | ~hresetn;

  ske_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  ske_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  ske_clock_gate u_result_gate (
    .clk         (hclk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Configuration
  logic       irq_enable;
  logic       abort_enable;
  logic [8:0] frames;
  logic [3:0] band;
  logic [2:0] run_tag;

  always_ff @(posedge config_clk) begin
    if (!hresetn) begin
      irq_enable <= 1'b0;
      abort_enable <= 1'b0;
      frames <= 9'd3;
      band <= '0;
      run_tag <= '0;
    end else begin
      if (config_ok && config_control) begin
        irq_enable <= config_data[1];
        abort_enable <= config_data[2];
      end
      if (config_ok && config_frames) begin
        frames <= config_data;
        band <= config_band;
      end
      if (start_write) begin
        run_tag <= run_tag + 3'd1;
      end
    end
  end

  // Start handshake
  logic start_pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else begin
      if (clk_in_reset) begin
        start_pending <= 1'b0;
        start_req <= 1'b0;
      end else if (start_write) begin
        start_pending <= 1'b1;
      end else if (start_pending && !start_ack_sync) begin
        start_pending <= 1'b0;
        start_req <= 1'b1;
      end else if (start_ack_sync) begin
        start_req <= 1'b0;
      end
    end
  end

  assign start_frames = frames;
  assign start_band = band;
  assign start_tag = run_tag;

  // Result handshake
  // The tag is compared a cycle after it is taken, so that no held bit reaches the enable
  // of the result registers in the cycle it is sampled.
  logic       result_arrived;
  logic [2:0] result_tag_held;
  logic       result_take;

  assign result_arrived = result_req_sync & ~result_check & ~result_ack;
  assign result_take = result_check & busy & ~clk_in_reset & (result_tag_held == run_tag);

  always_ff @(posedge hclk) begin
    if (result_arrived) begin
      result_tag_held <= result_tag;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      result_check <= 1'b0;
      result_ack <= 1'b0;
    end else begin
      result_check <= result_arrived;

      if (result_check) begin
        result_ack <= 1'b1;
      end else if (!result_req_sync) begin
        result_ack <= 1'b0;
      end
    end
  end

  // Status and results
  logic             done;
  logic             no_fit;
  logic             no_sep;
  logic             irq_pending;
  logic             abort_pending;
  logic [15:0]      dropped;
  logic [3:0][15:0] lane_delay;
  logic [3:0][15:0] path_delay;
  logic [3:0]       path_valid;
  logic [31:0]      residual;
  logic [31:0]      run_cycles;

  // busy also follows the clk reset flag in every cycle, so it stays on hclk.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      busy <= 1'b0;
    end else if (start_write) begin
      busy <= 1'b1;
    end else if (result_take || clk_in_reset) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!hresetn) begin
      done <= 1'b0;
      no_fit <= 1'b0;
      no_sep <= 1'b0;
      irq_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (start_write) begin
        done <= 1'b0;
        no_fit <= 1'b0;
        no_sep <= 1'b0;
      end else if (result_take) begin
        done <= 1'b1;
        no_fit <= result_no_fit;
        no_sep <= result_no_sep;
      end

      if (result_take) begin
        irq_pending <= 1'b1;
      end else if (irq_write && hwdata[0]) begin
        irq_pending <= 1'b0;
      end

      // Busy cleared by the main reset during a run. The set wins over a clear in the same cycle.
      if (abort_set) begin
        abort_pending <= 1'b1;
      end else if (irq_write && hwdata[1]) begin
        abort_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge result_clk) begin
    if (!hresetn) begin
      dropped <= '0;
      lane_delay <= '0;
      path_delay <= '0;
      path_valid <= '0;
      residual <= '0;
      run_cycles <= '0;
    end else if (result_take) begin
      dropped <= result_dropped;
      lane_delay <= result_lane_delay;
      path_delay <= result_path_delay;
      path_valid <= result_path_valid;
      residual <= result_residual;
      run_cycles <= result_run_cycles;
    end
  end

  assign irq = irq_enable & (irq_pending | (abort_pending & abort_enable));

  // Read data
  always_comb begin
    case (data_addr)
      ADDR_ID:          hrdata = {16'h534B, 8'h03, 8'(LANES)};
      ADDR_CONTROL:     hrdata = {29'd0, abort_enable, irq_enable, 1'b0};
      ADDR_FRAMES:      hrdata = {12'd0, band, 7'd0, frames};
      ADDR_STATUS:      hrdata = {dropped, 11'd0, clk_in_reset, no_sep, no_fit, done, busy & ~clk_in_reset};
      ADDR_IRQ:         hrdata = {30'd0, abort_pending, irq_pending};
      ADDR_TX_I_DELAY:  hrdata = 32'(signed'(lane_delay[0]));
      ADDR_TX_Q_DELAY:  hrdata = 32'(signed'(lane_delay[1]));
      ADDR_RX_I_DELAY:  hrdata = 32'(signed'(lane_delay[2]));
      ADDR_RX_Q_DELAY:  hrdata = 32'(signed'(lane_delay[3]));
      ADDR_RESIDUAL:    hrdata = residual;
      ADDR_PATHS:       hrdata = {28'd0, path_valid};
      ADDR_RUN_CYCLES:  hrdata = run_cycles;
      ADDR_PATH_DELAY0: hrdata = 32'(signed'(path_delay[0]));
      ADDR_PATH_DELAY1: hrdata = 32'(signed'(path_delay[1]));
      ADDR_PATH_DELAY2: hrdata = 32'(signed'(path_delay[2]));
      ADDR_PATH_DELAY3: hrdata = 32'(signed'(path_delay[3]));
      default:          hrdata = 32'd0;
    endcase
  end

  // Checks
  // Each waits for the first reset, so that random start values raise no false alarm
  logic reset_seen = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && reset_seen) begin
      assert (!(result_req_sync && !$past(result_req_sync) && result_ack))
        else $error("regs: result request raised while the acknowledge is high");
      if (start_req && $past(start_req)) begin
        assert (start_frames == $past(start_frames) && start_band == $past(start_band)
                && start_tag == $past(start_tag))
          else $error("regs: start data changed while the request is high");
      end
      assert (!(result_take && start_write))
        else $error("regs: start and results in the same cycle");
    end
  end

endmodule
