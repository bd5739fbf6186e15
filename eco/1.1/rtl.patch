diff -ru a/rtl/itria_ce.sv b/rtl/itria_ce.sv
--- a/rtl/itria_ce.sv	2026-12-21 06:49:51.747296217 +0000
+++ b/rtl/itria_ce.sv	2026-12-21 06:49:52.000874787 +0000
@@ -74,6 +74,7 @@
     logic [3:0]                               cfg_served;
     logic [15:0]                              cfg_thresh;
     logic                                     sym_start;
+    logic                                     pil_peak;
     logic                                     srv_close;
     logic                                     int_close;
     logic                                     coef_hold;
@@ -181,6 +182,7 @@
         .cfg_served     (cfg_served),
         .cfg_thresh     (cfg_thresh),
         .sym_start      (sym_start),
+        .pil_peak       (pil_peak),
         .srv_close      (srv_close),
         .int_close      (int_close),
         .coef_hold      (coef_hold),
@@ -212,6 +214,7 @@
         .cfg_served       (cfg_served),
         .cfg_thresh       (cfg_thresh),
         .sym_start        (sym_start),
+        .pil_peak         (pil_peak),
         .sh_served        (sh_served),
         .sh_thresh        (sh_thresh),
         .sh_noise         (sh_noise),
diff -ru a/rtl/itria_ingest.sv b/rtl/itria_ingest.sv
--- a/rtl/itria_ingest.sv	2026-12-21 06:49:51.747566956 +0000
+++ b/rtl/itria_ingest.sv	2026-12-21 06:49:52.000421042 +0000
@@ -29,6 +29,9 @@
     output logic [15:0]                sh_thresh,
     output logic [15:0]                sh_noise,
 
+    // a pilot value of at least 1024 or at most -1025
+    output logic                       pil_peak,
+
     // descrambled pilots to the detector
     output logic                       ing_z_valid,
     output logic [3:0][1:0][1:0][13:0] ing_z,
@@ -81,6 +84,22 @@
     assign input_full = (input_loaded & input_valid) | input_held;
 
     // ------------------------------------------------------------------------
+    // Peak detection
+    // ------------------------------------------------------------------------
+    // A value is at least 1024 or at most -1025 where its bits 11 and 10
+    // differ. Only a beat loaded in the last cycle counts, so a held beat
+    // does not set the flag again.
+    logic [7:0] peak_values;
+
+    always_comb begin
+        for (int value = 0; value < 8; value++) begin
+            peak_values[value] = input_data[12*value+11] ^ input_data[12*value+10];
+        end
+    end
+
+    assign pil_peak = input_loaded & input_valid & (|peak_values);
+
+    // ------------------------------------------------------------------------
     // Captured settings
     // ------------------------------------------------------------------------
     // The capture registers follow the live configuration with one cycle of
diff -ru a/rtl/itria_seq.sv b/rtl/itria_seq.sv
--- a/rtl/itria_seq.sv	2026-12-21 06:49:51.747834386 +0000
+++ b/rtl/itria_seq.sv	2026-12-21 06:49:52.001219524 +0000
@@ -30,6 +30,7 @@
 
     // symbol tracking
     input  logic        sym_start,
+    input  logic        pil_peak,
     input  logic        srv_close,
     input  logic        int_close,
     output logic        coef_hold,
@@ -67,6 +68,8 @@
     logic        apb_down;
     logic        fence;
     logic        busy;
+    logic        peak;
+    logic        peak_clear;
     logic        apb_open;
 
     logic        ack;
@@ -163,19 +166,10 @@
     assign csr_index = req_addr[2:0];
     assign nprb_bad  = (req_wdata[8:0] == 9'd0) | (req_wdata[8:0] > NPRB_MAX);
 
-    always_comb begin
-        csr_error = 1'b0;
-        if (req_write) begin
-            if (csr_index == REG_STATUS) begin
-                csr_error = 1'b1;
-            end
-            if ((csr_index == REG_NPRB) & nprb_bad) begin
-                csr_error = 1'b1;
-            end
-        end
-    end
+    assign csr_error = req_write & (csr_index == REG_NPRB) & nprb_bad;
 
     assign csr_write    = accept & csr_hit & req_write & ~csr_error;
+    assign peak_clear   = csr_write & (csr_index == REG_STATUS) & req_wdata[1];
     assign coef_start   = accept & coef_hit & ~busy;
     assign direct_done  = accept & ~coef_start;
     assign direct_error = (csr_hit & csr_error) | (coef_hit & busy) | (~csr_hit & ~coef_hit);
@@ -184,7 +178,7 @@
         csr_value = '0;
         case (csr_index)
             REG_CTRL:      csr_value[0]    = cfg_enable;
-            REG_STATUS:    csr_value[0]    = busy;
+            REG_STATUS:    csr_value[1:0]  = {peak, busy};
             REG_NPRB:      csr_value[8:0]  = cfg_nprb;
             REG_START_PRB: csr_value[8:0]  = cfg_start_prb;
             REG_CINIT0:    csr_value[30:0] = cfg_cinit0;
@@ -204,7 +198,7 @@
         if (rst) begin
             csr_load <= '0;
         end
-        else if (csr_write) begin
+        else if (csr_write & (csr_index != REG_STATUS)) begin
             csr_load <= 8'd1 << csr_index;
         end
         else begin
@@ -254,6 +248,19 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Peak flag
+    // ------------------------------------------------------------------------
+    // A peak in the cycle of a clear leaves the flag set.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            peak <= 1'b0;
+        end
+        else begin
+            peak <= pil_peak | (peak & ~peak_clear);
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Coefficient table access
     // ------------------------------------------------------------------------
