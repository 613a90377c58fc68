--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -62,9 +62,9 @@
   return $held
 }
 
-# Frame count and run tag are held by hclk while the start request is high, and the
-# sequencer copies them only after its synchronizer has seen the request.
-set start_words [held_registers hclk {u_regs.frames* u_regs.run_tag*}]
+# Frame count, band floor and run tag are held by hclk while the start request is
+# high, and the sequencer copies them only after its synchronizer has seen the request.
+set start_words [held_registers hclk {u_regs.frames* u_regs.band* u_regs.run_tag*}]
 set_max_delay $clk_period -ignore_clock_latency -from $start_words -to [get_clocks clk]
 set_false_path -hold -from $start_words -to [get_clocks clk]
 
