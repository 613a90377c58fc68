--- a/tb/ske_idle_tb.sv
+++ b/tb/ske_idle_tb.sv
@@ -273,7 +273,7 @@
       fail("STATUS still shows the main clock in reset");
     end
     read_register(ADDRESS_ID, data);
-    if (data[31:8] !== 24'h534B02) begin
+    if (data[31:8] !== 24'h534B03) begin
       fail($sformatf("ID reads 0x%08h", data));
     end
     lanes = int'(data[7:0]);
