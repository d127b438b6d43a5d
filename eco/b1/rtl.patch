--- a/rtl/dpt.sv
+++ b/rtl/dpt.sv
@@ -81,6 +81,8 @@
     logic         disp_enable;
     logic         ray_enable_core;
     logic         disp_enable_core;
+    logic         leaf_hold;
+    logic         leaf_hold_core;
     logic [10:0]  error_bits;
     logic [10:0]  error_clear_request;
     logic         counters_clear_request;
@@ -184,6 +186,7 @@
         .cnt_restarts           (cnt_restarts),
         .ray_enable             (ray_enable),
         .disp_enable            (disp_enable),
+        .leaf_hold              (leaf_hold),
         .error_clear_request    (error_clear_request),
         .counters_clear_request (counters_clear_request)
     );
@@ -211,6 +214,7 @@
 
     assign ray_enable_core = ray_enable && cfg_started;
     assign disp_enable_core = disp_enable && cfg_started;
+    assign leaf_hold_core = leaf_hold && cfg_started;
 
     // ray intake
     dpt_intake u_intake (
@@ -313,6 +317,7 @@
         .leaf_valid             (leaf_valid),
         .leaf_ready             (leaf_ready),
         .leaf_data              (leaf_data),
+        .leaf_hold              (leaf_hold_core),
         .bank_rd_valid          (bank_rd_valid),
         .bank_rd_bank           (bank_rd_bank),
         .bank_rd_row            (bank_rd_row),
--- a/rtl/dpt_engine.sv
+++ b/rtl/dpt_engine.sv
@@ -42,6 +42,7 @@
     output logic         leaf_valid,
     input  logic         leaf_ready,
     output logic [63:0]  leaf_data,
+    input  logic         leaf_hold,
 
     // slot table
     output logic         resident_release_valid,
@@ -730,6 +731,7 @@
         .leaf_valid  (leaf_valid),
         .leaf_ready  (leaf_ready),
         .leaf_data   (leaf_data),
+        .leaf_hold   (leaf_hold),
         .pop         (leaf_pop),
         .sent_leaf   (sent_leaf)
     );
--- a/rtl/dpt_leaf_fifo.sv
+++ b/rtl/dpt_leaf_fifo.sv
@@ -23,6 +23,7 @@
     output logic             leaf_valid,
     input  logic             leaf_ready,
     output logic [63:0]      leaf_data,
+    input  logic             leaf_hold,
 
     output logic             pop,
     output logic             sent_leaf
@@ -99,7 +100,9 @@
     assign head = column[read_pointer[1:0]][read_pointer[POINTER_WIDTH-1:2]];
     assign taken = out_valid && core_run && leaf_ready;
     assign free = !out_valid || taken;
-    assign load = !empty && free;
+    // The hold stops loads on the FIFO side, so a record already in the
+    // output register still leaves and the leaf_ready path is untouched.
+    assign load = !empty && !leaf_hold && free;
 
     always_ff @(posedge clk) begin
         if (rst) begin
--- a/rtl/dpt_regs.sv
+++ b/rtl/dpt_regs.sv
@@ -48,11 +48,12 @@
 
     output logic          ray_enable,
     output logic          disp_enable,
+    output logic          leaf_hold,
     output logic [10:0]   error_clear_request,
     output logic          counters_clear_request
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4450_5401;
+    localparam logic [31:0] BLOCK_ID = 32'h4450_5402;
     localparam logic [3:0]  LOOP_CYCLES = (CLIP_LANES == 4) ? 4'd8 : 4'd9;
 
     // word addresses
@@ -134,6 +135,7 @@
         if (cfg_rst) begin
             ray_enable <= 1'b1;
             disp_enable <= 1'b1;
+            leaf_hold <= 1'b0;
             error_clear_request <= 11'd0;
             counters_clear_request <= 1'b0;
         end else begin
@@ -142,6 +144,7 @@
             if (write_apply && write_addr_q == ADDR_CONTROL && write_strb_q[0]) begin
                 ray_enable <= write_data_q[0];
                 disp_enable <= write_data_q[1];
+                leaf_hold <= write_data_q[2];
             end
             if (write_apply && write_addr_q == ADDR_ERROR) begin
                 error_clear_request[7:0] <= write_strb_q[0] ? write_data_q[7:0] : 8'd0;
@@ -182,7 +185,7 @@
     always_comb begin
         case (read_addr_q)
             ADDR_ID:              read_value = BLOCK_ID;
-            ADDR_CONTROL:         read_value = {30'd0, disp_enable, ray_enable};
+            ADDR_CONTROL:         read_value = {29'd0, leaf_hold, disp_enable, ray_enable};
             ADDR_STATUS:          read_value = {22'd0, ray_held, builder_busy, 1'b0, ids_in_use};
             ADDR_ERROR:           read_value = {21'd0, error_bits};
             ADDR_SLOT_STATE:      read_value = {8'd0, slot_state};
