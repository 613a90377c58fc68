// Run control on clk. An accepted start copies the frame count, band and tag and arms the
// capture, and each frame pair's stage 1 starts once its block pair is ready and P cycles after
// the previous one. After the last frame pair the solver and the fit run, and the results go back
// to hclk with the run's tag. A low hreset_n aborts the run at once, and the next start is
// accepted only once any frame pair, solve or fit left over from it has finished. Between runs
// only the start acceptance is clocked, and the other registers sit behind clock gates.
module ske_sequencer
  import ske_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,         // synchronized clk reset
  input  logic              hreset_n,      // hresetn synchronized into clk, active low
  input  logic              scan_en,

  // start handshake from hclk
  input  logic              start_req,     // synchronized
  input  logic [8:0]        start_frames,  // held by hclk while start_req
  input  logic [3:0]        start_band,
  input  logic [2:0]        start_tag,
  output logic              start_ack,

  // result handshake to hclk
  output logic              result_req,
  input  logic              result_ack,    // synchronized
  output logic [2:0]        result_tag,
  output logic [3:0][15:0]  result_lane_delay,
  output logic [3:0][15:0]  result_path_delay,
  output logic [3:0]        result_path_valid,
  output logic [31:0]       result_residual,
  output logic              result_no_fit,
  output logic              result_no_sep,
  output logic [15:0]       result_dropped,
  output logic [31:0]       result_run_cycles,

  // capture
  output logic              capture_arm,
  output logic              capture_last,  // the next frame pair is the run's last
  input  logic              pair_ready,
  input  logic              drop,

  // FFT
  output logic              fft_start,
  input  logic              fft_busy,
  input  logic              fft_mirror_go,

  // lanes and accumulator
  output logic              mirror_start,
  output logic              mirror_first,
  input  logic              accumulate_idle,

  // solver and fit
  output logic              solver_active,
  output logic              solver_start,
  output logic [3:0]        band,
  input  logic              solver_done,
  output logic              fit_active,
  output logic              fit_start,
  input  logic              fit_done,
  input  logic [3:0][15:0]  fit_lane_delay,
  input  logic [3:0][15:0]  fit_path_delay,
  input  logic [3:0]        fit_path_valid,
  input  logic [31:0]       fit_residual,
  input  logic              fit_no_fit,
  input  logic              fit_no_sep
);

  localparam int FRAME_PAIR_CYCLES = frame_pair_cycles(LANES);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    FINISH,
    SOLVE,
    FIT,
    COLLECT,
    REPORT
  } state_t;

  state_t      state;
  logic        request_seen_low;
  logic        fft_pending;
  logic        fft_stale;
  logic [12:0] interval;
  logic [8:0]  frames_left;
  logic [31:0] elapsed;
  logic        first_launch;
  logic        elapsed_carry;
  logic [15:0] dropped;

  // Register clock gates
  // The run state and the launch, run-cycle and dropped counters are idle between runs. The
  // start request opens every gate directly, because a run is accepted in the cycle it arrives.
  // The held results load only in COLLECT. They start the crossing bound into hclk, so
  // synthesis gives their enable no gate of its own, and they get this one.
  logic run_enable;
  logic launch_enable;
  logic dropped_enable;
  logic result_enable;
  logic run_clk;
  logic launch_clk;
  logic dropped_clk;
  logic result_clk;

  assign run_enable = start_req | (state != IDLE) | solver_active | fit_active | ~rst_n;
  assign launch_enable = start_req | (state == CAPTURE) | fft_pending | fft_mirror_go
                       | (interval != 13'd0) | elapsed_carry | ~rst_n;
  assign dropped_enable = start_req | drop | ~rst_n;
  assign result_enable = state == COLLECT;

  ske_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  ske_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_enable),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  ske_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_enable),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  ske_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Start acceptance
  // After an abort the state is IDLE at once, but a frame pair, solve or fit of the old run may
  // still hold the raw slots, the FFT or the accumulator. The start waits until all have finished,
  // so that the new run's first block pair meets free slots.
  logic accept;

  assign accept = (state == IDLE) & start_req & ~start_ack & request_seen_low & hreset_n
                & ~fft_pending & ~solver_active & ~fit_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      if (!start_req) begin
        request_seen_low <= 1'b1;
      end

      if (accept) begin
        start_ack <= 1'b1;
      end else if (!start_req) begin
        start_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge launch_clk) begin
    if (accept) begin
      result_tag <= start_tag;
    end
  end

  // Frame-pair launch
  // The interval counter also runs across an abort, so the first frame pair of the next run
  // keeps P cycles from the last one of the aborted run.
  logic launch;
  logic last_launch;

  assign launch = (state == CAPTURE) & hreset_n & pair_ready & (interval == 13'd0);
  assign capture_last = frames_left == 9'd1;
  assign last_launch = launch & capture_last;

  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      fft_pending <= 1'b0;
      fft_stale <= 1'b0;
      interval <= '0;
    end else begin
      fft_start <= launch;

      if (launch) begin
        fft_pending <= 1'b1;
      end else if (fft_mirror_go) begin
        fft_pending <= 1'b0;
      end

      // The spectra of a frame pair launched by an aborted run are never used.
      if (fft_mirror_go) begin
        fft_stale <= 1'b0;
      end else if (!hreset_n && fft_pending) begin
        fft_stale <= 1'b1;
      end

      if (launch) begin
        interval <= 13'(FRAME_PAIR_CYCLES - 1);
      end else if (interval != 13'd0) begin
        interval <= interval - 13'd1;
      end
    end
  end

  always_ff @(posedge launch_clk) begin
    if (accept) begin
      frames_left <= start_frames;
    end else if (launch) begin
      frames_left <= frames_left - 9'd1;
    end
  end

  always_ff @(posedge launch_clk) begin
    if (accept) begin
      band <= start_band;
    end
  end

  // Run cycles, from the first stage-1 start to the last
  // The count runs in CAPTURE only, so it stops at the last launch and is read with the results.
  // Its upper half takes the carry a cycle late, which keeps each adder at 16 bits and has
  // settled long before the read.
  always_ff @(posedge launch_clk) begin
    if (accept) begin
      first_launch <= 1'b1;
    end else if (launch) begin
      first_launch <= 1'b0;
    end

    if (launch && first_launch) begin
      elapsed <= 32'd0;
      elapsed_carry <= 1'b0;
    end else begin
      if (state == CAPTURE) begin
        elapsed[15:0] <= elapsed[15:0] + 16'd1;
      end
      if (elapsed_carry) begin
        elapsed[31:16] <= elapsed[31:16] + 16'd1;
      end
      elapsed_carry <= (state == CAPTURE) && elapsed[15:0] == 16'hFFFF;
    end
  end

  // Mirror phase
  assign mirror_start = fft_mirror_go & ~fft_stale;

  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      mirror_first <= 1'b0;
    end else begin
      if (accept) begin
        mirror_first <= 1'b1;
      end else if (mirror_start) begin
        mirror_first <= 1'b0;
      end
    end
  end

  // Dropped pairs, saturating
  // The full flag is set one count ahead, which keeps the compare out of the counter's path.
  logic dropped_full;

  always_ff @(posedge dropped_clk) begin
    if (accept) begin
      dropped <= '0;
      dropped_full <= 1'b0;
    end else if (drop && !dropped_full) begin
      dropped <= dropped + 16'd1;
      dropped_full <= dropped == 16'hFFFE;
    end
  end

  // Run state
  logic solve_go;

  assign solve_go = (state == FINISH) & ~fft_pending & accumulate_idle;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_arm <= 1'b0;
      solver_active <= 1'b0;
      solver_start <= 1'b0;
      fit_active <= 1'b0;
      fit_start <= 1'b0;
      result_req <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      fit_start <= 1'b0;

      if (solver_done) begin
        solver_active <= 1'b0;
      end
      if (fit_done) begin
        fit_active <= 1'b0;
      end

      if (!hreset_n) begin
        state <= IDLE;
        capture_arm <= 1'b0;
        result_req <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (accept) begin
              state <= CAPTURE;
              capture_arm <= 1'b1;
            end
          end

          CAPTURE: begin
            if (last_launch) begin
              state <= FINISH;
              capture_arm <= 1'b0;
            end
          end

          FINISH: begin
            if (solve_go) begin
              state <= SOLVE;
              solver_active <= 1'b1;
              solver_start <= 1'b1;
            end
          end

          SOLVE: begin
            if (solver_done) begin
              state <= FIT;
              fit_active <= 1'b1;
              fit_start <= 1'b1;
            end
          end

          FIT: begin
            if (fit_done) begin
              state <= COLLECT;
            end
          end

          COLLECT: begin
            state <= REPORT;
            result_req <= 1'b1;
          end

          REPORT: begin
            if (result_ack) begin
              result_req <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Results, held while result_req is high
  always_ff @(posedge result_clk) begin
    if (state == COLLECT) begin
      result_lane_delay <= fit_lane_delay;
      result_path_delay <= fit_path_delay;
      result_path_valid <= fit_path_valid;
      result_residual <= fit_residual;
      result_no_fit <= fit_no_fit;
      result_no_sep <= fit_no_sep;
      result_dropped <= dropped;
      result_run_cycles <= elapsed;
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
      assert (!(request_seen_low && start_req && !$past(start_req) && start_ack))
        else $error("sequencer: start request raised while the acknowledge is high");
      assert (!(fft_start && fft_busy))
        else $error("sequencer: FFT started while busy");
      assert (!(result_req && !$past(result_req) && result_ack))
        else $error("sequencer: result request raised while the acknowledge is high");
      assert (!($past(mirror_start) && accumulate_idle))
        else $error("sequencer: accumulator idle in the cycle after its start");
      assert (!(solver_active && fit_active))
        else $error("sequencer: solver and fit active together");
      assert (!(state == CAPTURE && (solver_active || fit_active)))
        else $error("sequencer: solve or fit active during capture");
      if (result_req && $past(result_req)) begin
        assert (result_tag == $past(result_tag)
                && result_lane_delay == $past(result_lane_delay)
                && result_path_delay == $past(result_path_delay)
                && result_path_valid == $past(result_path_valid)
                && result_residual == $past(result_residual)
                && result_no_fit == $past(result_no_fit)
                && result_no_sep == $past(result_no_sep)
                && result_dropped == $past(result_dropped)
                && result_run_cycles == $past(result_run_cycles))
          else $error("sequencer: result data changed while the request is high");
      end
    end
  end

endmodule
