// AHB-Lite response rules of the slave: a write to CONTROL or FRAMES takes one
// wait state, every other transfer none, and only those writes may get ERROR.
// Reads of ID and FRAMES must also fit the register map.
module gibbon_ske_ahb_checker (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          violations
);

  localparam int PHASE_NONE = 0;
  localparam int PHASE_FIRST = 1;
  localparam int PHASE_WAITED = 2;
  localparam int PHASE_ERROR = 3;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_FRAMES = 10'd2;
  localparam logic [23:0] ID_UPPER = 24'h534B03;
  localparam logic [31:0] FRAMES_FIELDS = 32'h000F_01FF;

  int   phase;
  logic slow_write;
  logic data_read;
  logic [9:0] data_word;
  int   reset_edges;
  logic started;

  initial begin
    violations = 0;
    phase = PHASE_NONE;
    slow_write = 1'b0;
    data_read = 1'b0;
    data_word = '0;
    reset_edges = 0;
    started = 1'b0;
  end

  task automatic report(input string message);
    if (violations < 4) begin
      $display("ERROR %0t ns AHB-Lite: %s (hreadyout %b, hresp %b)", $time, message, hreadyout, hresp);
    end
    violations = violations + 1;
  endtask

  // Responses before the first reset are not judged, since the slave starts unknown.
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        report("slave not ready and OKAY during reset");
      end
      reset_edges = reset_edges + 1;
      started = 1'b1;
      phase = PHASE_NONE;
    end else if (started) begin
      reset_edges = 0;

      // Data phase response
      if ($isunknown({hreadyout, hresp})) begin
        report("unknown response");
        phase = PHASE_NONE;
      end else begin
        case (phase)
          PHASE_FIRST: begin
            if (slow_write) begin
              if (hreadyout || hresp) begin
                report("a write to CONTROL or FRAMES must start with one wait state");
                phase = (!hreadyout && hresp) ? PHASE_ERROR : PHASE_NONE;
              end else begin
                phase = PHASE_WAITED;
              end
            end else begin
              if (!(hreadyout && !hresp)) begin
                report("this transfer must end OKAY in its first data-phase cycle");
                phase = (!hreadyout && hresp) ? PHASE_ERROR : (!hreadyout ? PHASE_FIRST : PHASE_NONE);
              end else begin
                phase = PHASE_NONE;
                if (data_read && $isunknown(hrdata)) begin
                  report("unknown read data");
                end else if (data_read && data_word == WORD_ID && hrdata[31:8] !== ID_UPPER) begin
                  report($sformatf("ID reads 0x%08h, expected 0x%06hLL", hrdata, ID_UPPER));
                end else if (data_read && data_word == WORD_FRAMES
                             && ((hrdata & ~FRAMES_FIELDS) != 0 || hrdata[8:0] < 9'd3 || hrdata[8:0] > 9'd256)) begin
                  report($sformatf("FRAMES reads 0x%08h, expected F from 3 to 256 in bits 8:0, BAND in 19:16, 0 elsewhere",
                                   hrdata));
                end
              end
            end
          end
          PHASE_WAITED: begin
            if (!hreadyout && hresp) begin
              phase = PHASE_ERROR;
            end else if (hreadyout && !hresp) begin
              phase = PHASE_NONE;
            end else begin
              report("after its wait state a write must end OKAY or start ERROR");
              phase = hreadyout ? PHASE_NONE : PHASE_WAITED;
            end
          end
          PHASE_ERROR: begin
            if (!(hreadyout && hresp)) begin
              report("second cycle of ERROR must have hreadyout 1 and hresp 1");
            end
            phase = PHASE_NONE;
          end
          default: begin
            if (!hreadyout || hresp) begin
              report("response outside a data phase");
            end
          end
        endcase
      end

      // Address phase, taken while the bus is ready
      if (hready === 1'b1 && phase == PHASE_NONE) begin
        if (hsel && htrans[1]) begin
          phase = PHASE_FIRST;
          slow_write = hwrite && (haddr[11:2] == 10'd1 || haddr[11:2] == 10'd2);
          data_read = !hwrite;
          data_word = haddr[11:2];
        end
      end
    end
  end

endmodule
