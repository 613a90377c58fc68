// Block capture into the raw slots of banks 4 to 7.
// A block pair starts on a beat where both streams carry a valid frame mark and is complete
// when both blocks have 64 beats. The first complete pair after arming (or after a drop) only
// becomes the previous block, and every later contiguous pair is a frame pair that waits in
// the slots for stage 1. Lone marks, early marks and pairs that find no free slot are dropped.
// Once the run's last frame pair is complete, capture ignores every beat until it is armed again.
module ske_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beats from the pass-through's west stage
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_frame,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_frame,

  // sequencer
  input  logic        arm,            // level: capture blocks for the run
  input  logic        last_pair,      // level: the next frame pair is the run's last
  input  logic        stage1_start,   // pulse: FFT begins stage 1 on the ready pair
  input  logic        stage1_done,    // pulse: last stage-1 read issued
  output logic        pair_ready,     // a complete frame pair waits in the slots
  output logic        old_slot,       // slot of the previous block; the new one is ~old_slot
  output logic        drop,           // pulse: one dropped pair

  // raw bank write requests, index 0..3 = banks 4..7, registered
  output logic [3:0]        wr_valid,
  output logic [3:0][7:0]   wr_addr,
  output logic [3:0][31:0]  wr_data
);

  logic       filling;
  logic       blocks_done;
  logic       have_previous;
  logic       reading;
  logic       contiguity_lost;
  logic [6:0] tx_count;
  logic [6:0] rx_count;

  // Unit clock gate
  // The gate stays open for the edge after the arm falls, which clears the pair state,
  // and for stage 1 of the last frame pair, which the sequencer launches after disarming.
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = arm | filling | pair_ready | have_previous | contiguity_lost
                      | reading | stage1_start | stage1_done | drop | (|wr_valid) | ~rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Frame marks
  logic tx_mark;
  logic rx_mark;
  logic both_marks;
  logic lone_mark;
  logic slots_taken;
  logic armed;
  logic accept;
  logic dropped;

  assign tx_mark = tx_valid & tx_frame;
  assign rx_mark = rx_valid & rx_frame;
  assign both_marks = tx_mark & rx_mark;
  assign lone_mark = tx_mark ^ rx_mark;
  assign slots_taken = pair_ready | reading;
  assign armed = arm & ~blocks_done;
  assign accept = armed & both_marks & ~filling & ~slots_taken;
  assign dropped = armed & (lone_mark | (both_marks & (filling | slots_taken)));

  // Beat counts
  logic       tx_beat;
  logic       rx_beat;
  logic [6:0] tx_count_next;
  logic [6:0] rx_count_next;
  logic       completed;

  assign tx_beat = filling & tx_valid & ~tx_mark & ~tx_count[6];
  assign rx_beat = filling & rx_valid & ~rx_mark & ~rx_count[6];
  assign tx_count_next = accept ? 7'd1 : tx_count + {6'd0, tx_beat};
  assign rx_count_next = accept ? 7'd1 : rx_count + {6'd0, rx_beat};
  assign completed = filling & ~dropped & tx_count_next[6] & rx_count_next[6];

  always_ff @(posedge gated_clk) begin
    tx_count <= tx_count_next;
    rx_count <= rx_count_next;
  end

  // Pair and slot state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      blocks_done <= 1'b0;
      pair_ready <= 1'b0;
      have_previous <= 1'b0;
      contiguity_lost <= 1'b0;
    end else if (!arm) begin
      filling <= 1'b0;
      blocks_done <= 1'b0;
      pair_ready <= 1'b0;
      have_previous <= 1'b0;
      contiguity_lost <= 1'b0;
    end else begin
      if (accept) begin
        filling <= 1'b1;
      end else if (dropped || completed) begin
        filling <= 1'b0;
      end

      if (completed && have_previous && last_pair) begin
        blocks_done <= 1'b1;
      end

      if (completed && have_previous) begin
        pair_ready <= 1'b1;
      end else if (stage1_start) begin
        pair_ready <= 1'b0;
      end

      // A drop breaks the chain of blocks. While a pair waits or is read, the break
      // takes effect when stage 1 has released the old slot.
      if (completed) begin
        have_previous <= 1'b1;
      end else if (stage1_done) begin
        have_previous <= ~(contiguity_lost | dropped);
      end else if (dropped && !slots_taken) begin
        have_previous <= 1'b0;
      end

      if (stage1_done) begin
        contiguity_lost <= 1'b0;
      end else if (dropped && slots_taken) begin
        contiguity_lost <= 1'b1;
      end
    end
  end

  // The new block of a frame pair becomes the previous block of the next one once stage 1
  // has read both slots, and a first block becomes the previous block as soon as it is complete.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      old_slot <= 1'b0;
    end else begin
      if (stage1_start) begin
        reading <= 1'b1;
      end else if (stage1_done) begin
        reading <= 1'b0;
      end

      if (stage1_done || (completed && !have_previous)) begin
        old_slot <= ~old_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= dropped;
    end
  end

  // Packing and bank mapping
  // Beat b holds words 2b and 2b+1. Word w of slot s goes to bank 4 + ((w mod 2) XOR s) of
  // its stream at address 64 s + w/2, so both banks of a stream take a word at address 64 s + b.
  logic       new_slot;
  logic [5:0] tx_index;
  logic [5:0] rx_index;
  logic       tx_write;
  logic       rx_write;

  assign new_slot = ~old_slot;
  assign tx_index = accept ? 6'd0 : tx_count[5:0];
  assign rx_index = accept ? 6'd0 : rx_count[5:0];
  assign tx_write = accept | tx_beat;
  assign rx_write = accept | rx_beat;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {rx_write, rx_write, tx_write, tx_write};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tx_write) begin
      wr_addr[0] <= {1'b0, new_slot, tx_index};
      wr_addr[1] <= {1'b0, new_slot, tx_index};
      wr_data[0] <= new_slot ? tx_data[63:32] : tx_data[31:0];
      wr_data[1] <= new_slot ? tx_data[31:0] : tx_data[63:32];
    end
    if (rx_write) begin
      wr_addr[2] <= {1'b0, new_slot, rx_index};
      wr_addr[3] <= {1'b0, new_slot, rx_index};
      wr_data[2] <= new_slot ? rx_data[63:32] : rx_data[31:0];
      wr_data[3] <= new_slot ? rx_data[31:0] : rx_data[63:32];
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
      assert (!(stage1_start && !pair_ready && arm))
        else $error("capture: stage 1 started without a complete frame pair");
      assert (!(|wr_valid && reading))
        else $error("capture: raw slot written while stage 1 reads it");
      assert (!(stage1_start && reading))
        else $error("capture: stage 1 started while the previous one still reads");
      assert (!(blocks_done && (filling || drop)))
        else $error("capture: block taken or dropped after the run's last frame pair");
    end
  end

endmodule
