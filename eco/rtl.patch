Release 1.1 register change: IRQ bit 2 (OVERFLOW), set for each slot whose report header carries overflow.
Applied with patch -p1 to a copy of the release 1.0.1 sources.

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -17,6 +17,7 @@
   input  logic        clk_in_reset,
   input  logic        report_event,
   input  logic        unsupported_event,
+  input  logic        overflow_event,
 
   output logic        ctrl_enable,
   output logic        ctrl_branches,
@@ -54,8 +55,8 @@
   write_kind_t pending_write;
   logic        error_first;
   logic        started;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic [31:0] table_stage;
   logic [31:0] twiddle_stage0;
   logic [31:0] twiddle_stage1;
@@ -64,8 +65,8 @@
   logic        ctrl_branches_next;
   logic [2:0]  ctrl_avg_shift_next;
   logic [11:0] ctrl_last_tone_next;
-  logic [1:0]  irq_status_next;
-  logic [1:0]  irq_enable_next;
+  logic [2:0]  irq_status_next;
+  logic [2:0]  irq_enable_next;
 
   logic        transfer;
   logic        size_ok;
@@ -103,12 +104,12 @@
   always_comb begin
     irq_status_next = irq_status;
     if (pending_write == WRITE_IRQ) begin
-      irq_status_next = irq_status & ~ahb_hwdata[1:0];
+      irq_status_next = irq_status & ~ahb_hwdata[2:0];
     end
-    irq_status_next = irq_status_next | {unsupported_event, report_event};
+    irq_status_next = irq_status_next | {overflow_event, unsupported_event, report_event};
   end
 
-  assign irq_enable_next = (pending_write == WRITE_IRQ_ENABLE) ? ahb_hwdata[1:0] : irq_enable;
+  assign irq_enable_next = (pending_write == WRITE_IRQ_ENABLE) ? ahb_hwdata[2:0] : irq_enable;
 
   // address phase decode
   assign transfer = ahb_hsel && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ahb_hready;
@@ -161,8 +162,8 @@
     if (in_registers) begin
       case (register_index)
         3'd0: read_value = {4'd0, ctrl_last_tone_next, 9'd0, ctrl_avg_shift_next, 2'd0, ctrl_branches_next, ctrl_enable_next};
-        3'd1: read_value = {30'd0, irq_status_next};
-        3'd2: read_value = {30'd0, irq_enable_next};
+        3'd1: read_value = {29'd0, irq_status_next};
+        3'd2: read_value = {29'd0, irq_enable_next};
         3'd3: read_value = {31'd0, clk_in_reset};
         default: read_value = 32'd0;
       endcase
@@ -176,8 +177,8 @@
       ctrl_branches <= 1'b1;
       ctrl_avg_shift <= 3'd0;
       ctrl_last_tone <= 12'hfff;
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
       irq <= 1'b0;
     end else begin
       ctrl_enable <= ctrl_enable_next;
diff -ru a/rtl/greenockite.sv b/rtl/greenockite.sv
--- a/rtl/greenockite.sv
+++ b/rtl/greenockite.sv
@@ -78,6 +78,7 @@
   logic [11:0] ctrl_last_tone;
   logic        report_event;
   logic        unsupported_event;
+  logic        overflow_event;
   logic        host_start;
   logic        host_write;
   logic [1:0]  host_target;
@@ -106,6 +107,7 @@
     .clk_in_reset      (clk_in_reset),
     .report_event      (report_event),
     .unsupported_event (unsupported_event),
+    .overflow_event    (overflow_event),
     .ctrl_enable       (ctrl_enable),
     .ctrl_branches     (ctrl_branches),
     .ctrl_avg_shift    (ctrl_avg_shift),
@@ -222,14 +224,20 @@
   logic unsupported_toggle_sync;
   logic report_toggle_seen;
   logic unsupported_toggle_seen;
+  logic overflow_found;
+  logic overflow_toggle;
+  logic overflow_toggle_sync;
+  logic overflow_toggle_seen;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       report_toggle <= 1'b0;
       unsupported_toggle <= 1'b0;
+      overflow_toggle <= 1'b0;
     end else begin
       report_toggle <= report_toggle ^ report_done;
       unsupported_toggle <= unsupported_toggle ^ unsupported_found;
+      overflow_toggle <= overflow_toggle ^ overflow_found;
     end
   end
 
@@ -247,13 +255,22 @@
     .data_out (unsupported_toggle_sync)
   );
 
+  sync_cell u_overflow_sync (
+    .clk      (hclk),
+    .reset    (1'b0),
+    .data_in  (overflow_toggle),
+    .data_out (overflow_toggle_sync)
+  );
+
   always_ff @(posedge hclk) begin
     report_toggle_seen <= report_toggle_sync;
     unsupported_toggle_seen <= unsupported_toggle_sync;
+    overflow_toggle_seen <= overflow_toggle_sync;
   end
 
   assign report_event = (report_toggle_sync != report_toggle_seen) && !clk_in_reset;
   assign unsupported_event = (unsupported_toggle_sync != unsupported_toggle_seen) && !clk_in_reset;
+  assign overflow_event = (overflow_toggle_sync != overflow_toggle_seen) && !clk_in_reset;
 
   // tone input
   logic [7:0]    wr_en;
@@ -401,7 +418,8 @@
     .eos_noise_taps    (eos_noise_taps),
     .eos_header        (eos_header),
     .eos_done          (eos_done),
-    .unsupported_found (unsupported_found)
+    .unsupported_found (unsupported_found),
+    .overflow_found    (overflow_found)
   );
 
   // descrambler
diff -ru a/rtl/group_sequencer.sv b/rtl/group_sequencer.sv
--- a/rtl/group_sequencer.sv
+++ b/rtl/group_sequencer.sv
@@ -61,7 +61,8 @@
   output logic [15:0] eos_header,
   input  logic        eos_done,
 
-  output logic        unsupported_found
+  output logic        unsupported_found,
+  output logic        overflow_found
 );
 
   typedef enum logic [3:0] {
@@ -269,11 +270,13 @@
       slot_begin <= 1'b0;
       eos_start <= 1'b0;
       unsupported_found <= 1'b0;
+      overflow_found <= 1'b0;
     end else begin
       half_release <= 1'b0;
       slot_begin <= 1'b0;
       eos_start <= search_launch;
       unsupported_found <= 1'b0;
+      overflow_found <= 1'b0;
       if (search_launch) begin
         copied <= 1'b0;
       end
@@ -323,6 +326,7 @@
           if (scan_done) begin
             copied <= 1'b1;
             unsupported_found <= found_unsupported;
+            overflow_found <= overflow;
             state <= SYMBOL;
           end
         end
