--- a/tb/unit/control_regs_tb.sv
+++ b/tb/unit/control_regs_tb.sv
@@ -105,6 +105,7 @@
   control_regs #(.LANES(LANES)) u_control (
     .lite_clk       (lite_clk),
     .lite_reset     (lite_reset),
+    .scan_en        (1'b0),
     .s_axil_awaddr  (awaddr),
     .s_axil_awvalid (awvalid),
     .s_axil_awready (awready),
