--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -31,7 +31,7 @@
   output logic        early_stop_en
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -45,11 +45,13 @@
   localparam logic [3:0] PERF_ITERATION = 4'd7;
   localparam logic [3:0] PERF_ROUND_TRIP = 4'd8;
   localparam logic [3:0] PERF_CHECK_INTERVAL = 4'd9;
+  localparam logic [3:0] FRAMES_FAILED = 4'd10;
 
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
   logic [31:0] frames_decoded;
   logic [31:0] frames_dropped;
+  logic [31:0] frames_failed;
   logic [4:0]  frame_iterations;
   logic        frame_converged;
   logic [11:0] iteration_cycles;
@@ -57,7 +59,7 @@
   logic [7:0]  check_interval_cycles;
 
   // WRITE CHANNEL
-  // Byte address bits [1:0] are ignored, and words 10 and up are unmapped.
+  // Byte address bits [1:0] are ignored, and words 11 and up are unmapped.
   logic       write_accept;
   logic       write_mapped;
   logic [3:0] write_index;
@@ -65,7 +67,7 @@
 
   assign wready = awready;
   assign write_accept = awvalid & wvalid & awready;
-  assign write_mapped = (awaddr[11:6] == 6'd0) && (awaddr[5:2] <= PERF_CHECK_INTERVAL);
+  assign write_mapped = (awaddr[11:6] == 6'd0) && (awaddr[5:2] <= FRAMES_FAILED);
   assign write_index = awaddr[5:2];
   assign bvalid_next = write_accept | (bvalid & !bready);
 
@@ -92,7 +94,7 @@
   logic [31:0] read_value;
 
   assign read_accept = arvalid & arready;
-  assign read_mapped = (araddr[11:6] == 6'd0) && (araddr[5:2] <= PERF_CHECK_INTERVAL);
+  assign read_mapped = (araddr[11:6] == 6'd0) && (araddr[5:2] <= FRAMES_FAILED);
   assign rvalid_next = read_accept | (rvalid & !rready);
 
   always_comb begin
@@ -103,8 +105,8 @@
         read_value[4:0] = max_iter;
         read_value[8] = early_stop_en;
       end
-      IRQ_ENABLE: read_value[1:0] = irq_enable;
-      IRQ_STATUS: read_value[1:0] = irq_status;
+      IRQ_ENABLE: read_value[2:0] = irq_enable;
+      IRQ_STATUS: read_value[2:0] = irq_status;
       FRAMES_DECODED: read_value = frames_decoded;
       FRAMES_DROPPED: read_value = frames_dropped;
       LAST_FRAME: begin
@@ -114,6 +116,7 @@
       PERF_ITERATION: read_value[11:0] = iteration_cycles;
       PERF_ROUND_TRIP: read_value[7:0] = round_trip_cycles;
       PERF_CHECK_INTERVAL: read_value[7:0] = check_interval_cycles;
+      FRAMES_FAILED: read_value = frames_failed;
       default: read_value = '0;
     endcase
     if (!read_mapped) begin
@@ -159,20 +162,24 @@
         early_stop_en <= wdata[8];
       end
       if (write_irq_enable && wstrb[0]) begin
-        irq_enable <= wdata[1:0];
+        irq_enable <= wdata[2:0];
       end
     end
   end
 
   // INTERRUPT
   // A hardware event wins over a clear of the same bit at the same edge.
-  logic [1:0] status_clear;
-  logic [1:0] status_next;
-  logic [1:0] enable_next;
-
-  assign status_clear = (write_irq_status && wstrb[0]) ? wdata[1:0] : 2'b00;
-  assign status_next = (irq_status & ~status_clear) | {dropped_pulse, done_pulse};
-  assign enable_next = (write_irq_enable && wstrb[0]) ? wdata[1:0] : irq_enable;
+  // last_converged is held through a core reset, so a done pulse that
+  // finishes after the reset still reports its own frame.
+  logic       failed_pulse;
+  logic [2:0] status_clear;
+  logic [2:0] status_next;
+  logic [2:0] enable_next;
+
+  assign failed_pulse = done_pulse & !last_converged;
+  assign status_clear = (write_irq_status && wstrb[0]) ? wdata[2:0] : 3'b000;
+  assign status_next = (irq_status & ~status_clear) | {failed_pulse, dropped_pulse, done_pulse};
+  assign enable_next = (write_irq_enable && wstrb[0]) ? wdata[2:0] : irq_enable;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -191,6 +198,7 @@
     if (!rst_n) begin
       frames_decoded <= '0;
       frames_dropped <= '0;
+      frames_failed <= '0;
       frame_iterations <= '0;
       frame_converged <= 1'b0;
       iteration_cycles <= '0;
@@ -208,6 +216,9 @@
       if (dropped_pulse) begin
         frames_dropped <= frames_dropped + 32'd1;
       end
+      if (failed_pulse) begin
+        frames_failed <= frames_failed + 32'd1;
+      end
     end
   end
 
