// Unit testbench of the AHB-Lite slave, the sequencer and the crossings between them.
// The clk units around the sequencer are behavioural stand-ins with the documented timing.
`timescale 1ns / 1ps

module control_tb;

  import ske_pkg::*;

  localparam int LANES = 2;
  localparam int P = frame_pair_cycles(LANES);
  localparam int D = FFT_LATENCY;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CONTROL    = 12'h004;
  localparam logic [11:0] FRAMES     = 12'h008;
  localparam logic [11:0] STATUS     = 12'h00C;
  localparam logic [11:0] IRQ        = 12'h010;
  localparam logic [11:0] TX_I_DELAY = 12'h020;
  localparam logic [11:0] RESIDUAL   = 12'h030;
  localparam logic [11:0] PATHS      = 12'h034;
  localparam logic [11:0] RUN_CYCLES = 12'h038;
  localparam logic [11:0] PATH_DELAY0 = 12'h040;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4445 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Crossings, as wired at the top level
  logic rst_sync_n;
  logic clk_rst_n;
  logic hreset_sync_n;
  logic start_req;
  logic start_req_sync;
  logic start_ack;
  logic result_req;
  logic result_ack;
  logic result_ack_sync;

  ske_sync #(.ASYNC(1'b1)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  assign clk_rst_n = rst_sync_n;

  ske_sync u_hreset_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (hresetn),
    .q     (hreset_sync_n)
  );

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

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // Sequencer and stand-ins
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
  logic             capture_arm;
  logic             pair_ready;
  logic             drop;
  logic             fft_start;
  logic             fft_busy;
  logic             fft_mirror_go;
  logic             mirror_start;
  logic             mirror_first;
  logic             accumulate_idle;
  logic             solver_active;
  logic             solver_start;
  logic [3:0]       band;
  logic             solver_done;
  logic             fit_active;
  logic             fit_start;
  logic             fit_done;
  logic [3:0][15:0] fit_lane_delay;
  logic [3:0][15:0] fit_path_delay;
  logic [3:0]       fit_path_valid;
  logic [31:0]      fit_residual;
  logic             fit_no_fit;
  logic             fit_no_sep;

  ske_regs #(.LANES(LANES)) u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (3'b010),
    .hburst            (3'b000),
    .hprot             (4'b0011),
    .hmastlock         (1'b0),
    .hready            (hreadyout),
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

  ske_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .hreset_n          (hreset_sync_n),
    .scan_en           (1'b0),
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
    .capture_last      (),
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

  int errors = 0;

  // BAND of the last FRAMES write that was taken, which the next run's solver must see
  logic [3:0] run_band = '0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Cycle counters
  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // Edges that pass each register gate, against the edges of its clock
  longint gate_edges [7];

  always @(posedge u_regs.u_config_gate.gated_clk) gate_edges[0]++;
  always @(posedge u_regs.u_status_gate.gated_clk) gate_edges[1]++;
  always @(posedge u_regs.u_result_gate.gated_clk) gate_edges[2]++;
  always @(posedge u_sequencer.u_run_gate.gated_clk) gate_edges[3]++;
  always @(posedge u_sequencer.u_launch_gate.gated_clk) gate_edges[4]++;
  always @(posedge u_sequencer.u_dropped_gate.gated_clk) gate_edges[5]++;
  always @(posedge u_sequencer.u_result_gate.gated_clk) gate_edges[6]++;

  task automatic report_gates();
    $display("register gate u_regs.u_config_gate open for %0d of %0d edges", gate_edges[0], hclk_cycle);
    $display("register gate u_regs.u_status_gate open for %0d of %0d edges", gate_edges[1], hclk_cycle);
    $display("register gate u_regs.u_result_gate open for %0d of %0d edges", gate_edges[2], hclk_cycle);
    $display("register gate u_sequencer.u_run_gate open for %0d of %0d edges", gate_edges[3], clk_cycle);
    $display("register gate u_sequencer.u_launch_gate open for %0d of %0d edges", gate_edges[4], clk_cycle);
    $display("register gate u_sequencer.u_dropped_gate open for %0d of %0d edges", gate_edges[5], clk_cycle);
    $display("register gate u_sequencer.u_result_gate open for %0d of %0d edges", gate_edges[6], clk_cycle);
  endtask

  // Gate transparency
  // With +open_gate every register clock gate of both units is held open, and with +trace=FILE
  // the outputs of both units are written in every cycle of their clock. The two traces of a
  // seed must be identical.
  initial begin
    if ($test$plusargs("open_gate")) begin
      force u_regs.u_config_gate.enable = 1'b1;
      force u_regs.u_status_gate.enable = 1'b1;
      force u_regs.u_result_gate.enable = 1'b1;
      force u_sequencer.u_run_gate.enable = 1'b1;
      force u_sequencer.u_launch_gate.enable = 1'b1;
      force u_sequencer.u_dropped_gate.enable = 1'b1;
      force u_sequencer.u_result_gate.enable = 1'b1;
    end
  end

  int    trace_file = 0;
  string trace_name;

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("FAIL control_tb: cannot write %s", trace_name);
        $fatal(1);
      end
    end
  end

  always @(negedge hclk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "hclk %0d %h %b %b %b %b %h %h %h %b\n", hclk_cycle, hrdata, hreadyout,
              hresp, irq, start_req, start_frames, start_band, start_tag, result_ack);
    end
  end

  always @(negedge clk) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "clk %0d %b %b %h %h %h %h %h %b %b %h %h %b %b %b %b %b %b %h %b %b\n",
              clk_cycle, start_ack, result_req, result_tag, result_lane_delay, result_path_delay,
              result_path_valid, result_residual, result_no_fit, result_no_sep, result_dropped,
              result_run_cycles, capture_arm, fft_start, mirror_start, mirror_first,
              solver_active, solver_start, band, fit_active, fit_start);
    end
  end

  // FFT stand-in: stage 1 in the cycle after start, busy until the last write request,
  // spectra complete D cycles after the last read
  int fft_count = 0;
  logic stage1_start;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      fft_count <= 0;
    end else if (fft_start) begin
      fft_count <= 1;
    end else if (fft_count != 0 && fft_count < 4609 + D) begin
      fft_count <= fft_count + 1;
    end else begin
      fft_count <= 0;
    end
  end

  assign stage1_start = fft_count == 1;
  assign fft_busy = fft_count >= 1 && fft_count <= 4608 + D;
  assign fft_mirror_go = fft_count == 4609 + D;

  // Capture stand-in: a pair is ready pair_gap cycles after arming or after each stage-1 start
  int pair_gap = 200;
  int ready_timer = 0;
  int drops_to_inject = 0;
  int drops_injected = 0;

  always @(posedge clk) begin
    drop <= 1'b0;
    if (!clk_rst_n || !capture_arm) begin
      pair_ready <= 1'b0;
      ready_timer <= pair_gap;
    end else begin
      if (stage1_start) begin
        pair_ready <= 1'b0;
        ready_timer <= pair_gap;
      end else if (ready_timer > 0) begin
        ready_timer <= ready_timer - 1;
      end else begin
        pair_ready <= 1'b1;
      end
      if (drops_to_inject > 0) begin
        drop <= 1'b1;
        drops_to_inject <= drops_to_inject - 1;
        drops_injected <= drops_injected + 1;
      end
    end
  end

  // Accumulator stand-in: busy for the mirror phase and its pipeline
  int accumulate_timer = 0;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      accumulate_timer <= 0;
    end else if (mirror_start) begin
      accumulate_timer <= mirror_cycles(LANES) + 40;
      if (accumulate_timer != 0) begin
        fail("mirror phase started while the accumulator is busy");
      end
      if (solver_active || fit_active) begin
        fail("mirror phase started while the solver or the fit owns the accumulator");
      end
    end else if (accumulate_timer > 0) begin
      accumulate_timer <= accumulate_timer - 1;
    end
  end

  assign accumulate_idle = accumulate_timer == 0;

  // Solver and fit stand-ins; the fit's results differ from run to run
  int solver_length = 100;
  int solver_timer = 0;
  int fit_timer = 0;
  int fit_runs = 0;

  function automatic logic [3:0][15:0] lane_delay_of(input int run);
    for (int i = 0; i < 4; i++) begin
      lane_delay_of[i] = 16'(-(run * 100 + i * 7 + 1));
    end
  endfunction

  function automatic logic [3:0][15:0] path_delay_of(input int run);
    for (int i = 0; i < 4; i++) begin
      path_delay_of[i] = (i == 2) ? 16'(-(run * 3 + 500)) : 16'(run * 50 + i * 3 + 1000);
    end
  endfunction

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      solver_timer <= 0;
      fit_timer <= 0;
    end else begin
      if (solver_start) begin
        solver_timer <= solver_length;
        if (!solver_active) begin
          fail("solver started while not active");
        end
        if (!accumulate_idle) begin
          fail("solver started during accumulation");
        end
        if (band != run_band) begin
          fail($sformatf("solver started with band %0d, FRAMES set %0d", band, run_band));
        end
      end else if (solver_timer > 0) begin
        solver_timer <= solver_timer - 1;
      end
      if (fit_start) begin
        fit_timer <= 80;
        fit_runs <= fit_runs + 1;
        if (!fit_active) begin
          fail("fit started while not active");
        end
      end else if (fit_timer > 0) begin
        fit_timer <= fit_timer - 1;
      end
      if (fit_timer == 2) begin
        fit_lane_delay <= lane_delay_of(fit_runs);
        fit_path_delay <= path_delay_of(fit_runs);
        fit_path_valid <= 4'(fit_runs);
        fit_residual <= 32'h1000_0000 + 32'(fit_runs);
        fit_no_fit <= fit_runs[0];
        fit_no_sep <= fit_runs[1];
      end
      if (solver_timer > 1 && !solver_active) begin
        fail("solver active dropped before done");
      end
      if (fit_timer > 1 && !fit_active) begin
        fail("fit active dropped before done");
      end
    end
  end

  assign solver_done = solver_timer == 1;
  assign fit_done = fit_timer == 1;

  // Frame-pair monitor
  longint first_launch = -1;
  longint last_launch = -1;
  int     launches = 0;
  int     mirrors = 0;
  int     firsts = 0;
  bit     exact_spacing = 1'b1;
  logic   capture_arm_previous = 1'b0;
  int     runs_armed = 0;

  always @(posedge clk) begin
    capture_arm_previous <= capture_arm;
    if (clk_rst_n) begin
      if (capture_arm && !capture_arm_previous) begin
        runs_armed <= runs_armed + 1;
        launches <= 0;
        mirrors <= 0;
        firsts <= 0;
      end
      if (fft_start) begin
        if (launches > 0 && exact_spacing && clk_cycle - last_launch != longint'(P)) begin
          fail($sformatf("frame pairs %0d cycles apart, expected %0d", clk_cycle - last_launch, P));
        end
        if (launches > 0 && clk_cycle - last_launch < longint'(P)) begin
          fail($sformatf("frame pairs only %0d cycles apart", clk_cycle - last_launch));
        end
        if (launches == 0) begin
          first_launch <= clk_cycle;
        end
        last_launch <= clk_cycle;
        launches <= launches + 1;
      end
      if (mirror_start) begin
        mirrors <= mirrors + 1;
        if (mirror_first) begin
          firsts <= firsts + 1;
        end
        if (mirror_first != (mirrors == 0)) begin
          fail("mirror_first not on the first frame pair alone");
        end
      end
    end
  end

  // AHB-Lite response shape: ERROR is hreadyout low then high, both with hresp high, and a
  // wait state is followed by OKAY or by ERROR
  logic hreadyout_previous = 1'b1;
  logic hresp_previous = 1'b0;

  always @(posedge hclk) begin
    hreadyout_previous <= hreadyout;
    hresp_previous <= hresp;
    if (!hreadyout_previous && !hresp_previous && !hreadyout && !hresp) begin
      fail("two wait states");
    end
    if (!hreadyout_previous && hresp_previous && !(hreadyout && hresp)) begin
      fail("ERROR response without its second cycle");
    end
    if (hreadyout && hresp && !(!hreadyout_previous && hresp_previous)) begin
      fail("ERROR response without its first cycle");
    end
  end

  // AHB-Lite master: inputs change on the falling edge of hclk, and responses are taken at the
  // rising edge that ends the data phase
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic address_phase(input bit write, input logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waits;
    bit expect_wait;
    @(negedge hclk);
    address_phase(write, address);
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : 32'($urandom());
    expect_wait = write && (address == CONTROL || address == FRAMES);
    waits = 0;
    @(posedge hclk);
    while (!hreadyout && !hresp) begin
      waits++;
      @(posedge hclk);
    end
    if (waits != int'(expect_wait)) begin
      fail($sformatf("%0d wait states in a transfer at %h", waits, address));
    end
    error = 1'b0;
    if (!hreadyout) begin
      error = 1'b1;
      @(posedge hclk);
    end
    read_data = hrdata;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error);
    if (address == FRAMES && !error) begin
      run_band = data[19:16];
    end
    if (error != expect_error) begin
      fail($sformatf("write %h to %h: %s, expected %s", data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // A write followed at once by a read, the read's address phase in the write's data phase
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
    @(negedge hclk);
    address_phase(1'b1, write_address);
    @(negedge hclk);
    address_phase(1'b0, read_address);
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout && !hresp) begin
      @(posedge hclk);
    end
    if (!hreadyout || hresp) begin
      fail("back-to-back write not OKAY");
    end
    @(negedge hclk);
    bus_idle();
    @(posedge hclk);
    read_data = hrdata;
  endtask

  // Reads STATUS in every cycle and returns the first cycle with the given bits
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output logic [31:0] status, output int cycles);
    @(negedge hclk);
    address_phase(1'b0, STATUS);
    @(posedge hclk);
    cycles = 0;
    forever begin
      @(posedge hclk);
      cycles++;
      status = hrdata;
      if ((status & mask) == value || cycles >= limit) begin
        break;
      end
    end
    @(negedge hclk);
    bus_idle();
  endtask

  // Run tasks
  logic [31:0] status;
  int          cycles;

  task automatic start_run(input int frames);
    write_expect(FRAMES, 32'(frames), 1'b0);
    write_expect(CONTROL, 32'h3, 1'b0);
  endtask

  task automatic wait_done(input int limit);
    poll_status(32'h2, 32'h2, limit, status, cycles);
    if (!status[1]) begin
      fail("run did not finish");
    end
  endtask

  task automatic check_results(input int run, input int frames, input int dropped, input bit flags,
                               input string what);
    logic [31:0] data;
    logic [3:0][15:0] lanes;
    logic [3:0][15:0] paths;
    lanes = lane_delay_of(run);
    paths = path_delay_of(run);
    for (int i = 0; i < 4; i++) begin
      read_expect(TX_I_DELAY + 12'(4 * i), 32'(signed'(lanes[i])), $sformatf("%s lane delay %0d", what, i));
      read_expect(PATH_DELAY0 + 12'(4 * i), 32'(signed'(paths[i])), $sformatf("%s path delay %0d", what, i));
    end
    read_expect(RESIDUAL, 32'h1000_0000 + 32'(run), {what, " residual"});
    read_expect(PATHS, 32'(run % 16), {what, " paths"});
    if (frames > 0) begin
      read(RUN_CYCLES, data);
      if (data != 32'(last_launch - first_launch)) begin
        fail($sformatf("%s RUN_CYCLES %0d, measured %0d", what, data, last_launch - first_launch));
      end
      if (pair_gap < P && data != 32'((frames - 1) * P)) begin
        fail($sformatf("%s RUN_CYCLES %0d, expected %0d", what, data, (frames - 1) * P));
      end
      if (launches != frames || mirrors != frames || firsts != 1) begin
        fail($sformatf("%s: %0d launches, %0d mirror phases, %0d first, expected %0d", what,
                       launches, mirrors, firsts, frames));
      end
    end
    read(STATUS, data);
    if (data[31:16] != 16'(dropped) || data[2] != (flags & 1'(run)) || data[3] != (flags & 1'(run >> 1))) begin
      fail($sformatf("%s STATUS %h, expected %0d dropped, run %0d", what, data, dropped, run));
    end
  endtask

  task automatic check_reset_values(input string what);
    read_expect(CONTROL, 32'd0, {what, " CONTROL"});
    read_expect(FRAMES, 32'd3, {what, " FRAMES"});
    read_expect(IRQ, 32'd0, {what, " IRQ"});
    for (int i = 0; i < 4; i++) begin
      read_expect(TX_I_DELAY + 12'(4 * i), 32'd0, {what, " lane delay"});
      read_expect(PATH_DELAY0 + 12'(4 * i), 32'd0, {what, " path delay"});
    end
    read_expect(RESIDUAL, 32'd0, {what, " RESIDUAL"});
    read_expect(PATHS, 32'd0, {what, " PATHS"});
    read_expect(RUN_CYCLES, 32'd0, {what, " RUN_CYCLES"});
    if (irq) begin
      fail({what, ": irq high after reset"});
    end
  endtask

  // irq = CONTROL[1] & (IRQ[0] | IRQ[1] & CONTROL[2]), from a read of both registers
  task automatic check_irq(input string what);
    logic [31:0] control;
    logic [31:0] pending;
    read(CONTROL, control);
    read(IRQ, pending);
    @(negedge hclk);
    if (irq !== (control[1] & (pending[0] | pending[1] & control[2]))) begin
      fail($sformatf("%s: irq %b with CONTROL %h and IRQ %h", what, irq, control, pending));
    end
  endtask

  // Edges at which the abort sets IRQ[1] and an IRQ write with bit 1 clears it
  longint abort_edge = -1;
  longint abort_clear_edge = -1;

  always @(posedge hclk) begin
    if (u_regs.abort_set) begin
      abort_edge = hclk_cycle;
    end
    if (u_regs.irq_write && hwdata[1]) begin
      abort_clear_edge = hclk_cycle;
    end
  end

  // rst_n asserted asynchronously, by default for its minimum length, in steps of 10 ps
  task automatic main_reset(input real offset, input real length = 10.0 * 0.889);
    repeat (int'(offset * 100.0)) #0.01;
    rst_n = 1'b0;
    repeat (int'(length * 100.0)) #0.01;
    rst_n = 1'b1;
  endtask

  // hresetn asserted on hclk for its minimum length
  task automatic fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    run_band = '0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic wait_clk_ready();
    poll_status(32'h10, 32'h0, 100, status, cycles);
    if (status[4]) begin
      fail("STATUS[4] stuck after rst_n");
    end
  endtask

  // No run may start by itself: capture stays disarmed for a while
  task automatic expect_no_run(input string what);
    int armed_before;
    armed_before = runs_armed;
    repeat (400) @(posedge hclk);
    if (runs_armed != armed_before || capture_arm) begin
      fail({what, ": a run started after the reset"});
    end
    read(STATUS, status);
    if (status[0] || status[1]) begin
      fail($sformatf("%s: STATUS %h after the reset", what, status));
    end
  endtask

  initial begin
    logic [31:0] data;
    int seed;
    int previous_run;
    int armed_before;
    int drops_before;
    int set_wins;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Power-up with both resets, then a transfer whose address phase ends at the first clock
    // edge that samples hresetn high
    $display("case first access after hresetn");
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    address_phase(1'b1, FRAMES);
    @(negedge hclk);
    bus_idle();
    hwdata = 32'd77;
    @(posedge hclk);
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      fail("first write after hresetn not OKAY");
    end
    read_expect(FRAMES, 32'd77, "first access");
    fabric_reset();
    check_reset_values("power-up");
    read_expect(ID, {16'h534B, 8'h03, 8'(LANES)}, "ID");
    read_expect(STATUS, 32'd0, "STATUS after reset");

    // Registers
    $display("case registers");
    write_expect(FRAMES, 32'd2, 1'b1);
    write_expect(FRAMES, 32'd257, 1'b1);
    write_expect(FRAMES, 32'd0, 1'b1);
    write_expect(FRAMES, 32'h1FF, 1'b1);
    read_expect(FRAMES, 32'd3, "FRAMES after refused writes");
    write_expect(FRAMES, 32'd256, 1'b0);
    read_expect(FRAMES, 32'd256, "FRAMES 256");
    write_expect(FRAMES, 32'h000F_0004, 1'b0);
    read_expect(FRAMES, 32'h000F_0004, "FRAMES 4 with BAND 15");
    write_expect(FRAMES, 32'h0005_0002, 1'b1);
    read_expect(FRAMES, 32'h000F_0004, "BAND after a refused write");
    write_expect(FRAMES, 32'd3, 1'b0);
    read_expect(FRAMES, 32'd3, "FRAMES 3");
    write_expect(CONTROL, 32'h2, 1'b0);
    read_expect(CONTROL, 32'h2, "CONTROL interrupt enable");
    write_expect(CONTROL, 32'h0, 1'b0);
    read_expect(CONTROL, 32'h0, "CONTROL cleared");
    write_expect(ID, 32'hFFFF_FFFF, 1'b0);
    write_expect(STATUS, 32'hFFFF_FFFF, 1'b0);
    write_expect(RESIDUAL, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'h100, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'h03C, 32'hFFFF_FFFF, 1'b0);
    write_expect(12'h404, 32'h0000_0003, 1'b0);
    write_expect(12'h808, 32'h0000_0005, 1'b0);
    write_expect(12'hC10, 32'h0000_0001, 1'b0);
    read_expect(12'h404, 32'd0, "alias of CONTROL");
    read_expect(CONTROL, 32'd0, "CONTROL after a write to its alias");
    read_expect(FRAMES, 32'd3, "FRAMES after a write to its alias");
    read_expect(STATUS, 32'd0, "STATUS after a write to an alias of CONTROL");
    read_expect(ID, {16'h534B, 8'h03, 8'(LANES)}, "ID after write");
    read_expect(12'h100, 32'd0, "unmapped");
    read_expect(12'h03C, 32'd0, "unmapped");
    read_expect(12'hFFC, 32'd0, "unmapped");
    read_expect(12'h014, 32'd0, "unmapped");
    read_expect(RESIDUAL, 32'd0, "RESIDUAL after write");
    read_expect(STATUS, 32'd0, "STATUS after write");

    // A normal run and the orders while busy
    $display("case run and orders while busy");
    write_expect(FRAMES, 32'h0009_0003, 1'b0);
    drops_to_inject = 3;
    write_then_read(CONTROL, 32'h3, STATUS, data);
    if (data[1:0] != 2'b01) begin
      fail($sformatf("STATUS %h right after the start write", data));
    end
    read_expect(CONTROL, 32'h2, "start reads 0");
    repeat (50) @(posedge hclk);
    write_expect(CONTROL, 32'h3, 1'b1);
    write_expect(CONTROL, 32'h1, 1'b1);
    write_expect(FRAMES, 32'd5, 1'b1);
    read_expect(FRAMES, 32'h0009_0003, "FRAMES while busy");
    write_expect(CONTROL, 32'h0, 1'b0);
    read_expect(CONTROL, 32'h0, "CONTROL[1] while busy");
    write_expect(CONTROL, 32'h2, 1'b0);
    write_expect(IRQ, 32'h1, 1'b0);
    read_expect(STATUS, 32'h1, "STATUS during a run");
    wait_done(40000);
    if (!irq) begin
      fail("no interrupt at the end of the run");
    end
    read_expect(IRQ, 32'h1, "IRQ pending");
    check_results(fit_runs, 3, 3, 1'b1, "first run");
    write_expect(CONTROL, 32'h0, 1'b0);
    @(negedge hclk);
    if (irq) begin
      fail("irq high with the interrupt disabled");
    end
    write_expect(IRQ, 32'h0, 1'b0);
    read_expect(IRQ, 32'h1, "IRQ after writing 0");
    write_expect(CONTROL, 32'h2, 1'b0);
    @(negedge hclk);
    if (!irq) begin
      fail("irq low with the interrupt enabled and pending");
    end
    write_expect(IRQ, 32'h1, 1'b0);
    read_expect(IRQ, 32'h0, "IRQ cleared");
    @(negedge hclk);
    if (irq) begin
      fail("irq still high after the clear");
    end

    // Second run: previous results stay until the new ones arrive
    $display("case results of the previous run");
    previous_run = fit_runs;
    start_run(4);
    repeat (3000) @(posedge hclk);
    read_expect(STATUS, {16'd3, 16'h0001}, "STATUS during the second run");
    check_results(previous_run, 0, 3, 1'b0, "during the second run");
    wait_done(40000);
    check_results(fit_runs, 4, 0, 1'b1, "second run");
    write_expect(IRQ, 32'h1, 1'b0);

    // rst_n alone during a run
    $display("case rst_n during a run");
    previous_run = fit_runs;
    start_run(3);
    repeat (3000) @(posedge hclk);
    fork
      main_reset(0.13, 60.0);
      begin
        #0.14;
        poll_status(32'h10, 32'h10, 20, status, cycles);
        if (!status[4] || status[0] || status[1]) begin
          fail($sformatf("STATUS %h after rst_n", status));
        end
        if (cycles > 2) begin
          fail($sformatf("STATUS[4] rose %0d cycles after rst_n", cycles));
        end
        write_expect(CONTROL, 32'h3, 1'b1);
        write_expect(FRAMES, 32'd4, 1'b1);
        read_expect(STATUS, 32'h10, "STATUS while rst_n is asserted");
      end
    join
    wait_clk_ready();
    read_expect(FRAMES, 32'd3, "FRAMES after writes during rst_n");
    expect_no_run("rst_n during a run");
    check_results(previous_run, 0, 0, 1'b0, "after rst_n");
    start_run(3);
    wait_done(40000);
    check_results(fit_runs, 3, 0, 1'b1, "run after rst_n");

    // hresetn alone during a run: the run is aborted and a new one finishes correctly
    $display("case hresetn during a run");
    start_run(5);
    repeat (4000) @(posedge hclk);
    previous_run = fit_runs;
    fork
      fabric_reset();
      begin
        @(negedge hresetn);
        repeat (3) @(posedge clk);
        #0.1;
        if (capture_arm) begin
          fail("capture still armed 3 cycles after hresetn");
        end
      end
    join
    check_reset_values("hresetn during a run");
    read_expect(STATUS, 32'd0, "STATUS after hresetn");
    start_run(3);
    wait_done(60000);
    if (fit_runs != previous_run + 1) begin
      fail("aborted run reached the fit");
    end
    check_results(fit_runs, 3, 0, 1'b1, "run after hresetn");

    // hresetn with a result on its way: the result is dropped
    for (int offset = 0; offset < 8; offset++) begin
      $display("case hresetn during the result return, offset %0d", offset);
      start_run(3);
      @(posedge result_req);
      repeat (offset) @(posedge hclk);
      fork
        fabric_reset();
        begin
          @(negedge hresetn);
          repeat (3) @(posedge clk);
          #0.1;
          if (result_req) begin
            fail("result request still high 3 cycles after hresetn");
          end
        end
      join
      check_reset_values("hresetn during the result return");
      read_expect(STATUS, 32'd0, "STATUS after hresetn during the result return");
      repeat (20) @(posedge hclk);
    end

    // rst_n in every cycle of the start handshake: no run after the reset
    for (int offset = 0; offset < 14; offset++) begin
      $display("case rst_n during the start handshake, offset %0d", offset);
      write_expect(FRAMES, 32'd3, 1'b0);
      write_expect(CONTROL, 32'h1, 1'b0);
      repeat (offset) @(posedge hclk);
      main_reset(0.05 * real'(offset % 7));
      wait_clk_ready();
      expect_no_run($sformatf("rst_n at offset %0d of the start handshake", offset));
    end

    // hresetn in every cycle of the start handshake: no run after the reset
    for (int offset = 0; offset < 14; offset++) begin
      $display("case hresetn during the start handshake, offset %0d", offset);
      write_expect(FRAMES, 32'd3, 1'b0);
      write_expect(CONTROL, 32'h1, 1'b0);
      repeat (offset) @(posedge hclk);
      armed_before = runs_armed;
      fabric_reset();
      repeat (8) @(posedge clk);
      if (capture_arm) begin
        fail("capture armed after hresetn");
      end
      expect_no_run($sformatf("hresetn at offset %0d of the start handshake", offset));
    end

    // rst_n pulses far below the minimum length, which hclk may miss: still no run by itself
    for (int offset = 0; offset < 10; offset++) begin
      $display("case short rst_n after a start write, offset %0d", offset);
      write_expect(FRAMES, 32'd3, 1'b0);
      write_expect(CONTROL, 32'h1, 1'b0);
      armed_before = runs_armed;
      main_reset(0.2 * real'(offset), 0.3 + 0.15 * real'(offset));
      repeat (400) @(posedge hclk);
      if (runs_armed != armed_before) begin
        fail("a run started after a short rst_n");
      end
      fabric_reset();
      repeat (10) @(posedge hclk);
    end

    // hresetn while the solver runs: the next run waits until the solver has finished
    $display("case hresetn during the solve");
    solver_length = 9000;
    start_run(3);
    @(posedge solver_start);
    repeat (100) @(posedge hclk);
    previous_run = fit_runs;
    fabric_reset();
    start_run(3);
    solver_length = 100;
    wait_done(60000);
    if (fit_runs != previous_run + 1) begin
      fail("aborted run reached the fit");
    end
    check_results(fit_runs, 3, 0, 1'b1, "run after hresetn during the solve");

    // hresetn while the solver runs, and the next start only after the solver has finished
    $display("case hresetn during the solve, next start after the solver's done");
    solver_length = 3000;
    start_run(3);
    @(posedge solver_start);
    repeat (100) @(posedge hclk);
    fabric_reset();
    repeat (2000) @(posedge hclk);
    if (solver_active) begin
      fail("solver still active long after its done");
    end
    solver_length = 100;
    start_run(3);
    wait_done(60000);
    check_results(fit_runs, 3, 0, 1'b1, "run started after the aborted solve");

    // The same with the fit
    $display("case hresetn during the fit, next start after the fit's done");
    start_run(3);
    @(posedge fit_start);
    fabric_reset();
    repeat (200) @(posedge hclk);
    if (fit_active) begin
      fail("fit still active long after its done");
    end
    start_run(3);
    wait_done(60000);
    check_results(fit_runs, 3, 0, 1'b1, "run started after the aborted fit");

    // A start request waits until the acknowledge of the previous one has fallen
    $display("case start request behind a late acknowledge");
    force u_regs.u_start_ack_sync.d = 1'b1;
    repeat (4) @(posedge hclk);
    write_expect(CONTROL, 32'h1, 1'b0);
    repeat (20) begin
      @(posedge hclk);
      if (start_req) begin
        fail("start request raised while the acknowledge is high");
      end
    end
    release u_regs.u_start_ack_sync.d;
    wait_done(40000);

    // A result whose tag is not the current run's is acknowledged and ignored
    $display("case stale result tag");
    previous_run = fit_runs;
    start_run(3);
    @(posedge result_req);
    force u_regs.result_tag = result_tag + 3'd1;
    @(negedge result_req);
    release u_regs.result_tag;
    repeat (10) @(posedge hclk);
    read(STATUS, status);
    if (status[1:0] != 2'b01) begin
      fail($sformatf("STATUS %h after a stale result", status));
    end
    fabric_reset();

    // Abort interrupt: CONTROL[2], IRQ[1] and irq
    $display("case abort interrupt");
    write_expect(CONTROL, 32'hFFFF_FFF6, 1'b0);
    read_expect(CONTROL, 32'h6, "CONTROL keeps bits 2 and 1");
    write_expect(CONTROL, 32'h4, 1'b0);
    read_expect(CONTROL, 32'h4, "CONTROL[2] alone");
    check_irq("CONTROL[2] alone");
    write_expect(FRAMES, 32'd3, 1'b0);
    write_expect(CONTROL, 32'h7, 1'b0);
    wait_done(40000);
    check_results(fit_runs, 3, 0, 1'b1, "run with both enables");
    read_expect(IRQ, 32'h1, "IRQ after a run with both enables");
    previous_run = fit_runs;
    write_expect(CONTROL, 32'h7, 1'b0);
    repeat (1000) @(posedge hclk);
    main_reset(0.13);
    wait_clk_ready();
    read_expect(IRQ, 32'h3, "IRQ after an abort with IRQ[0] pending");
    read_expect(STATUS, 32'h0, "STATUS after the abort");
    check_results(previous_run, 0, 0, 1'b0, "after the abort");
    check_irq("both pending");
    write_expect(IRQ, 32'h1, 1'b0);
    read_expect(IRQ, 32'h2, "IRQ[1] after clearing IRQ[0]");
    check_irq("IRQ[1] with both enables");
    write_expect(IRQ, 32'h0, 1'b0);
    read_expect(IRQ, 32'h2, "IRQ[1] after a write of 0");
    for (int control = 0; control < 8; control += 2) begin
      write_expect(CONTROL, 32'(control), 1'b0);
      check_irq($sformatf("IRQ[1] with CONTROL %0d", control));
    end
    write_expect(IRQ, 32'h2, 1'b0);
    read_expect(IRQ, 32'h0, "IRQ[1] cleared");
    check_irq("IRQ cleared");
    if (abort_edge < 0) begin
      fail("abort edge never seen");
    end

    // An IRQ[1] clear around the abort edge: the set wins in the same cycle
    set_wins = 0;
    for (int offset = 0; offset < 5; offset++) begin
      $display("case IRQ[1] clear at offset %0d of the abort", offset);
      write_expect(CONTROL, 32'h7, 1'b0);
      repeat (100) @(posedge hclk);
      fork
        main_reset(0.13);
        begin
          repeat (offset) @(negedge hclk);
          write_expect(IRQ, 32'h2, 1'b0);
        end
      join
      wait_clk_ready();
      read_expect(IRQ, (abort_edge >= abort_clear_edge) ? 32'h2 : 32'h0,
                  $sformatf("IRQ with the abort at edge %0d and the clear at %0d", abort_edge, abort_clear_edge));
      if (abort_edge == abort_clear_edge) begin
        set_wins++;
        write_expect(IRQ, 32'h2, 1'b0);
        read_expect(IRQ, 32'h0, "IRQ after a second clear");
      end
      check_irq("after the clear around the abort");
      write_expect(IRQ, 32'h2, 1'b0);
    end
    if (set_wins == 0) begin
      fail("no IRQ clear met the abort edge");
    end

    // No IRQ[1] from rst_n without a run, and hresetn clears both new bits
    main_reset(0.2);
    wait_clk_ready();
    read_expect(IRQ, 32'h0, "IRQ after rst_n with no run");
    write_expect(CONTROL, 32'h7, 1'b0);
    repeat (100) @(posedge hclk);
    main_reset(0.13);
    wait_clk_ready();
    read_expect(IRQ, 32'h2, "IRQ before hresetn");
    fabric_reset();
    check_reset_values("hresetn after an abort");

    // Both resets together
    $display("case both resets");
    start_run(3);
    repeat (2000) @(posedge hclk);
    fork
      main_reset(0.3);
      fabric_reset();
    join
    wait_clk_ready();
    check_reset_values("both resets");
    expect_no_run("both resets");
    start_run(3);
    wait_done(40000);
    check_results(fit_runs, 3, 0, 1'b1, "run after both resets");

    // rst_n in every cycle of the result return: either the new results or the old ones
    previous_run = fit_runs;
    for (int offset = 0; offset < 8; offset++) begin
      $display("case rst_n during the result return, offset %0d", offset);
      write_expect(IRQ, 32'h3, 1'b0);
      start_run(3);
      @(posedge result_req);
      repeat (offset) @(posedge hclk);
      main_reset(0.21);
      wait_clk_ready();
      read(STATUS, status);
      if (status[0]) begin
        fail("busy after rst_n during the result return");
      end
      if (status[1]) begin
        previous_run = fit_runs;
        check_results(fit_runs, 0, 0, 1'b1, "results taken before rst_n");
        read_expect(IRQ, 32'h1, "IRQ after results taken before rst_n");
      end else begin
        check_results(previous_run, 0, 0, 1'b0, "results dropped by rst_n");
        read_expect(IRQ, 32'h2, "IRQ after dropped results");
      end
    end

    // A drop in every armed cycle, the last one in the cycle after the capture is disarmed
    $display("case drops up to the end of the capture");
    drops_before = drops_injected;
    drops_to_inject = 1000000;
    start_run(3);
    @(negedge capture_arm);
    drops_to_inject = 0;
    wait_done(40000);
    check_results(fit_runs, 3, drops_injected - drops_before, 1'b1, "drops up to the end");

    // Late frame pairs and a saturating dropped count
    $display("case late pairs and many drops");
    pair_gap = P + 37;
    exact_spacing = 1'b0;
    drops_to_inject = 70000;
    start_run(12);
    wait_done(80000);
    check_results(fit_runs, 12, 65535, 1'b1, "late pairs");
    drops_to_inject = 0;

    report_gates();
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    if (errors == 0) begin
      $display("PASS control_tb");
    end else begin
      $display("FAIL control_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3000000;
    $display("FAIL control_tb: watchdog");
    $fatal(1);
  end

endmodule
