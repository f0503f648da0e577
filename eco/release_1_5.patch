diff -ruN a/ldc_east_timing.sv b/ldc_east_timing.sv
--- a/ldc_east_timing.sv
+++ b/ldc_east_timing.sv
@@ -15,20 +15,21 @@
 
   // STROBE EDGE
   logic [3:0] txhf_pin;
-  logic       strobe_last;
+  logic [3:0] strobe_last;
   logic       strobe_edge;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       txhf_pin <= '0;
-      strobe_last <= 1'b0;
+      strobe_last <= '0;
     end else begin
       txhf_pin <= txhf;
-      strobe_last <= txhf_pin[source];
+      strobe_last <= txhf_pin;
     end
   end
 
-  assign strobe_edge = txhf_pin[source] && !strobe_last;
+  // Each pin keeps its own last level, so that a source written while its strobe is high shows no edge.
+  assign strobe_edge = txhf_pin[source] && !strobe_last[source];
 
   // START DELAY
   // The edge is seen one cycle after the pins and the ports take 7 cycles to the east pins, so the
diff -ruN a/ldc_reg_if.sv b/ldc_reg_if.sv
--- a/ldc_reg_if.sv
+++ b/ldc_reg_if.sv
@@ -56,30 +56,26 @@
   logic        hold_we;
   logic [15:0] hold_addr;
   logic [27:0] hold_wdata;
+  logic        core_engaged;   // the core holds or is taking an access
+  logic        engaged_synced;
 
   always_ff @(posedge clk_reg or negedge rst_side_n) begin
     if (!rst_side_n) begin
       reg_state <= R_WAIT_IDLE;
       req_pin <= 1'b0;
       req_level <= 1'b0;
-      hold_we <= 1'b0;
-      hold_addr <= '0;
-      hold_wdata <= '0;
       reg_ack <= 1'b0;
       reg_rdata <= '0;
     end else begin
       req_pin <= reg_req;
       case (reg_state)
         R_WAIT_IDLE: begin
-          if (!ack_synced) begin
+          if (!ack_synced && !engaged_synced) begin
             reg_state <= R_IDLE;
           end
         end
         R_IDLE: begin
           if (req_pin) begin
-            hold_we <= reg_we;
-            hold_addr <= reg_addr;
-            hold_wdata <= reg_wdata;
             req_level <= 1'b1;
             reg_state <= R_BUSY;
           end
@@ -102,8 +98,26 @@
     end
   end
 
-  // A register port reset withdraws the request, and the core drops its acknowledge within four core
-  // cycles, well inside the minimum reset length. The acknowledge synchroniser can start from 0 for that reason.
+  // HELD REQUEST
+  // A register port reset withdraws the request, but an access that the core has already taken runs to
+  // its end. The held request is therefore cleared by the core reset alone, so that the core never takes
+  // a bus that the register port reset is clearing.
+  always_ff @(posedge clk_reg or negedge rst_core_reg_n) begin
+    if (!rst_core_reg_n) begin
+      hold_we <= 1'b0;
+      hold_addr <= '0;
+      hold_wdata <= '0;
+    end else if ((reg_state == R_IDLE) && req_pin) begin
+      hold_we <= reg_we;
+      hold_addr <= reg_addr;
+      hold_wdata <= reg_wdata;
+    end
+  end
+
+  // The acknowledge synchroniser restarts from 0 with the register port, so R_WAIT_IDLE also waits until
+  // the core's side is seen idle through a synchroniser that only the core reset clears. After a register
+  // port reset the core registers a request still on its way within three core cycles, which the reset's
+  // two clk_reg cycles and its release cover with clk_reg at 50 MHz or less.
   ldc_sync u_ack_sync (
     .clk(clk_reg),
     .rst_n(rst_side_n),
@@ -111,6 +125,13 @@
     .q(ack_synced)
   );
 
+  ldc_sync u_engaged_sync (
+    .clk(clk_reg),
+    .rst_n(rst_core_reg_n),
+    .d(core_engaged),
+    .q(engaged_synced)
+  );
+
   // CORE HANDSHAKE
   ldc_sync u_req_sync (
     .clk(clk_core),
@@ -144,4 +165,12 @@
     end
   end
 
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      core_engaged <= 1'b0;
+    end else begin
+      core_engaged <= req_synced || core_busy || core_ack;
+    end
+  end
+
 endmodule
diff -ruN a/ldc_release_1_5.sv b/ldc_release_1_5.sv
--- a/ldc_release_1_5.sv
+++ b/ldc_release_1_5.sv
@@ -0,0 +1,8 @@
+// Release 1.5: the constants that set the release.
+package ldc_release_pkg;
+
+  localparam logic [7:0] REVISION = 8'h02;        // low byte of LDC_ID
+  localparam logic [3:0] IDCODE_VERSION = 4'h4;   // version field of IDCODE
+  localparam bit LOCK_LOSS_CLEAR = 1'b1;          // a write to PORT_STATUS clears its lock_losses
+
+endpackage
diff -ruN a/ldc_remapper.sv b/ldc_remapper.sv
--- a/ldc_remapper.sv
+++ b/ldc_remapper.sv
@@ -70,7 +70,9 @@
   assign run = run_delay[DELAY-1];
 
   // CONTROL WORD
-  // Loaded at word 0 and used five cycles later, it holds for the whole basic frame.
+  // Loaded at word 0 and used five cycles later, it holds for the whole basic frame. It loads only while
+  // the timing runs: a stopped timing holds word and frame at 0, which would turn the control word of a
+  // frame still in the word pipeline into a K28.5.
   logic [15:0] control_data;
   logic        control_comma;
 
@@ -78,7 +80,7 @@
     if (!rst_n) begin
       control_data <= '0;
       control_comma <= 1'b0;
-    end else if (east_word == '0) begin
+    end else if (east_run && (east_word == '0)) begin
       control_comma <= (east_bf == 8'd0);
       case (east_bf)
         8'd0: control_data <= EAST_K_WORD;
