--- a/rtl/ske_regs.sv
+++ b/rtl/ske_regs.sv
@@ -4,6 +4,8 @@
 // start request to clk once the synchronized acknowledge is low. Results come back through the
 // result handshake and are only taken when their tag matches the current run while busy is set.
 // The configuration, status and result registers sit behind clock gates that open for their loads.
+// An abort of a run by the main reset sets a second interrupt flag, whose two registers were added
+// on metal from spare cells and so run on the free hclk without a reset pin.
 module ske_regs #(
   parameter int LANES = 2
 ) (
@@ -245,6 +247,28 @@
     end
   end
 
+  // Abort flag and its interrupt enable
+  // These two registers are spare flip-flops joined on metal, which have no reset pin and sit on
+  // a free-running hclk net. Each clears through its data input on an hclk edge while hresetn is
+  // low, and each is written here exactly as the spare cells build it.
+  logic config_write;
+  logic abort_clear;
+  logic abort_enable;
+  logic abort_pending;
+
+  assign config_write = config_ok & config_control;
+  assign abort_clear = irq_write & hwdata[1];
+
+  always_ff @(posedge hclk) begin
+    abort_enable <= hresetn & (config_write ? config_data[2] : abort_enable);
+  end
+
+  // Set in the cycle in which busy clears because the main side is in reset. A set wins over a
+  // clear in the same cycle.
+  always_ff @(posedge hclk) begin
+    abort_pending <= hresetn & ((busy & clk_in_reset) | (abort_pending & ~abort_clear));
+  end
+
   // Start handshake
   logic start_pending;
 
@@ -368,12 +392,12 @@
     end
   end
 
-  assign irq = irq_pending & irq_enable;
+  assign irq = irq_enable & (irq_pending | (abort_pending & abort_enable));
 
   // Read data
   always_comb begin
     case (data_addr)
-      ADDR_ID:          hrdata = {16'h534B, 8'h02, 8'(LANES)};
+      ADDR_ID:          hrdata = {16'h534B, 8'h03, 8'(LANES)};
       ADDR_CONTROL:     hrdata = {30'd0, irq_enable, 1'b0};
       ADDR_FRAMES:      hrdata = {12'd0, band, 7'd0, frames};
       ADDR_STATUS:      hrdata = {dropped, 11'd0, clk_in_reset, no_sep, no_fit, done, busy & ~clk_in_reset};
@@ -391,6 +415,12 @@
       ADDR_PATH_DELAY3: hrdata = 32'(signed'(path_delay[3]));
       default:          hrdata = 32'd0;
     endcase
+
+    // The abort bits are selected by the data-phase decode registers, which the metal fix reaches
+    // without a new address decoder. data_irq and data_control load with data_addr and equal its
+    // decode in every cycle.
+    hrdata[1] = hrdata[1] | (data_irq & abort_pending);
+    hrdata[2] = hrdata[2] | (data_control & abort_enable);
   end
 
   // Checks
