diff -ruN a/rtl/control_regs.v b/rtl/control_regs.v
--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -5,6 +5,7 @@
 ) (
   input  wire         lite_clk,
   input  wire         lite_reset,
+  input  wire         scan_en,
   input  wire [11:0]  s_axil_awaddr,
   input  wire         s_axil_awvalid,
   output wire         s_axil_awready,
@@ -204,34 +205,126 @@
     end
   end
 
+  // Clock gates of the registers that load only on a write, a take or a pass's done flag.
+  // Each gate is enabled by what changes its registers, and by the lite reset for those
+  // with a reset value, so that every register loads in each cycle in which it changes
+  // and in no other; scan_en opens every gate in scan shift.
+  wire read_take;
+  wire [3:0] row_base_enable;
+  wire [31:0] r_enable;
+  wire [31:0] u1_enable;
+  wire u_prime_enable = lite_reset | event_record[1];
+  wire read_enable = lite_reset | read_take;
+  wire held_word_clock;
+  wire [3:0] held_data_clock;
+  wire [3:0] row_base_clock;
+  wire [31:0] r_clock;
+  wire [31:0] u1_clock;
+  wire [7:0] u_prime_clock;
+  wire [3:0] read_clock;
+
+  clock_gate u_held_word_gate (
+    .clk         (lite_clk),
+    .enable      (address_take),
+    .test_enable (scan_en),
+    .gated_clk   (held_word_clock)
+  );
+
+  genvar byte_lane;
+  genvar word_index;
+  generate
+    for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : gen_byte_gate
+      assign row_base_enable[byte_lane] = lite_reset | (write_effect & write_row_base & write_strobe[byte_lane]);
+
+      clock_gate u_held_data_gate (
+        .clk         (lite_clk),
+        .enable      (data_take),
+        .test_enable (scan_en),
+        .gated_clk   (held_data_clock[byte_lane])
+      );
+
+      clock_gate u_row_base_gate (
+        .clk         (lite_clk),
+        .enable      (row_base_enable[byte_lane]),
+        .test_enable (scan_en),
+        .gated_clk   (row_base_clock[byte_lane])
+      );
+
+      clock_gate u_read_gate (
+        .clk         (lite_clk),
+        .enable      (read_enable),
+        .test_enable (scan_en),
+        .gated_clk   (read_clock[byte_lane])
+      );
+    end
+
+    for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : gen_word_gate
+      clock_gate u_u_prime_gate (
+        .clk         (lite_clk),
+        .enable      (u_prime_enable),
+        .test_enable (scan_en),
+        .gated_clk   (u_prime_clock[word_index])
+      );
+
+      for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : gen_byte
+        assign r_enable[4 * word_index + byte_lane] = lite_reset
+          | (write_effect & write_r & (write_word[2:0] == word_index) & write_strobe[byte_lane]);
+        assign u1_enable[4 * word_index + byte_lane] = lite_reset
+          | (write_effect & write_u1 & (write_word[2:0] == word_index) & write_strobe[byte_lane]);
+
+        clock_gate u_r_gate (
+          .clk         (lite_clk),
+          .enable      (r_enable[4 * word_index + byte_lane]),
+          .test_enable (scan_en),
+          .gated_clk   (r_clock[4 * word_index + byte_lane])
+        );
+
+        clock_gate u_u1_gate (
+          .clk         (lite_clk),
+          .enable      (u1_enable[4 * word_index + byte_lane]),
+          .test_enable (scan_en),
+          .gated_clk   (u1_clock[4 * word_index + byte_lane])
+        );
+      end
+    end
+  endgenerate
+
   // Hold an address or data beat that arrives alone
-  always @(posedge lite_clk) begin
-    if (address_take)
-      held_word <= s_axil_awaddr[11:2];
-    if (data_take)
-      held_data <= s_axil_wdata;
-    if (data_take)
-      held_strobe <= s_axil_wstrb;
-  end
+  always @(posedge held_word_clock)
+    held_word <= s_axil_awaddr[11:2];
 
-  // Update the read-write registers
-  integer word;
-  always @(posedge lite_clk) begin
-    if (lite_reset) begin
-      row_base_register <= 32'd0;
-      r_register <= 256'd0;
-      u1_register <= 256'd0;
-    end else if (write_effect) begin
-      if (write_row_base)
-        row_base_register <= (row_base_register & ~write_mask) | (write_data & write_mask);
-      for (word = 0; word < 8; word = word + 1) begin
-        if (write_r && write_word[2:0] == word[2:0])
-          r_register[32*word +: 32] <= (r_register[32*word +: 32] & ~write_mask) | (write_data & write_mask);
-        if (write_u1 && write_word[2:0] == word[2:0])
-          u1_register[32*word +: 32] <= (u1_register[32*word +: 32] & ~write_mask) | (write_data & write_mask);
+  generate
+    for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : gen_held_data
+      always @(posedge held_data_clock[byte_lane]) begin
+        held_data[8 * byte_lane +: 8] <= s_axil_wdata[8 * byte_lane +: 8];
+        held_strobe[byte_lane] <= s_axil_wstrb[byte_lane];
       end
     end
-  end
+  endgenerate
+
+  // Update the read-write registers, a byte lane behind each gate, loaded in full since
+  // the gate opens only for a written byte of the register's word
+  wire [31:0] write_value = lite_reset ? 32'd0 : write_data;
+  generate
+    for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : gen_row_base
+      always @(posedge row_base_clock[byte_lane])
+        row_base_register[8 * byte_lane +: 8] <= write_value[8 * byte_lane +: 8];
+    end
+
+    for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : gen_word
+      for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : gen_byte
+        always @(posedge r_clock[4 * word_index + byte_lane])
+          r_register[32 * word_index + 8 * byte_lane +: 8] <= write_value[8 * byte_lane +: 8];
+
+        always @(posedge u1_clock[4 * word_index + byte_lane])
+          u1_register[32 * word_index + 8 * byte_lane +: 8] <= write_value[8 * byte_lane +: 8];
+      end
+
+      // Keep u' of the last fold pass, taken when its done flag lands
+      always @(posedge u_prime_clock[word_index])
+        u_prime_register[32 * word_index +: 32] <= lite_reset ? 32'd0 : u_prime[32 * word_index +: 32];
+    end
+  endgenerate
 
   // Update the interrupt registers and the start requests
   always @(posedge lite_clk) begin
@@ -252,14 +345,6 @@
     end
   end
 
-  // Keep u' of the last fold pass, taken when its done flag lands
-  always @(posedge lite_clk) begin
-    if (lite_reset)
-      u_prime_register <= 256'd0;
-    else if (event_record[1])
-      u_prime_register <= u_prime;
-  end
-
   // Select the read value
   wire [9:0] read_word = s_axil_araddr[11:2];
   wire [7:0] read_bit = {read_word[2:0], 5'd0};
@@ -290,25 +375,29 @@
     endcase
   end
 
-  // Run the read channels
-  wire read_take = s_axil_arvalid & s_axil_arready;
+  // Run the read channels; the read data and response code load only on a take
+  assign read_take = s_axil_arvalid & s_axil_arready;
   wire read_valid_next = read_take | (read_valid & ~(s_axil_rvalid & s_axil_rready));
   always @(posedge lite_clk) begin
     if (lite_reset) begin
       read_ready <= 1'b1;
       read_valid <= 1'b0;
-      read_data <= 32'd0;
-      read_code <= RESPONSE_OKAY;
     end else begin
       read_ready <= ~read_valid_next;
       read_valid <= read_valid_next;
-      if (read_take)
-        read_data <= read_value;
-      if (read_take)
-        read_code <= read_listed ? RESPONSE_OKAY : RESPONSE_SLVERR;
     end
   end
 
+  generate
+    for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin : gen_read_data
+      always @(posedge read_clock[byte_lane])
+        read_data[8 * byte_lane +: 8] <= lite_reset ? 8'd0 : read_value[8 * byte_lane +: 8];
+    end
+  endgenerate
+
+  always @(posedge read_clock[0])
+    read_code <= (lite_reset | read_listed) ? RESPONSE_OKAY : RESPONSE_SLVERR;
+
   assign s_axil_bresp = response_code;
   assign s_axil_rdata = read_data;
   assign s_axil_rresp = read_code;
diff -ruN a/rtl/wolin_fau.v b/rtl/wolin_fau.v
--- a/rtl/wolin_fau.v
+++ b/rtl/wolin_fau.v
@@ -123,6 +123,7 @@
   ) u_control (
     .lite_clk       (lite_clock),
     .lite_reset     (lite_reset),
+    .scan_en        (scan_en),
     .s_axil_awaddr  (s_axil_awaddr),
     .s_axil_awvalid (s_axil_awvalid),
     .s_axil_awready (s_axil_awready),
