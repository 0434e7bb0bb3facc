--- a/rtl/vdsp_collect.sv
+++ b/rtl/vdsp_collect.sv
@@ -191,8 +191,20 @@
 
   logic out_last;
 
+  // SYMMETRIC SATURATION
+  // From release 1.3 a part that would leave as 0x8000 (-32768) leaves as
+  // 0x8001. Only bit 0 of a part is touched, as in the metal-only change.
+  function automatic logic [LANES*32-1:0] symmetric(input logic [LANES*32-1:0] beat);
+    logic [LANES*32-1:0] result;
+
+    result = beat;
+    for (int part = 0; part < 2 * LANES; part++)
+      result[16*part] = beat[16*part] | (beat[16*part +: 16] == 16'h8000);
+    return result;
+  endfunction
+
   always_ff @(posedge out_clk) begin
-    m_axis_tdata <= fifo_data[rd_row[ROW_BITS-1:0]];
+    m_axis_tdata <= symmetric(fifo_data[rd_row[ROW_BITS-1:0]]);
     out_last <= fifo_last[rd_row[ROW_BITS-1:0]];
   end
 
