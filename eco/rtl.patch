Release 2.1 register change: IRQ_SET at 0x0018 (write-only; writing 1 to bit i sets IRQ bit i at the
edge that ends the data phase) and STATUS bit 19 TONE_WAIT (a tone held while the engine was active,
taken from the tone writer's port registers, cleared where SLOT restarts).
Applied with patch -p1 to a copy of the release 2.0 sources.

diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-26 02:19:31.718365596 +0000
+++ b/rtl/ahb_regs.sv	2026-12-26 02:19:31.722304104 +0000
@@ -49,7 +49,8 @@
     WRITE_IRQ_ENABLE,
     WRITE_TABLE_STAGE,
     WRITE_TWIDDLE_STAGE0,
-    WRITE_TWIDDLE_STAGE1
+    WRITE_TWIDDLE_STAGE1,
+    WRITE_IRQ_SET
   } write_kind_t;
 
   write_kind_t pending_write;
@@ -71,6 +72,7 @@
   logic        transfer;
   logic        size_ok;
   logic        in_registers;
+  logic        in_irq_set;
   logic        in_table;
   logic        in_sine;
   logic        in_twiddle;
@@ -106,6 +108,9 @@
     if (pending_write == WRITE_IRQ) begin
       irq_status_next = irq_status & ~ahb_hwdata[2:0];
     end
+    if (pending_write == WRITE_IRQ_SET) begin
+      irq_status_next = irq_status | ahb_hwdata[2:0];
+    end
     irq_status_next = irq_status_next | {overflow_event, unsupported_event, report_event};
   end
 
@@ -116,11 +121,13 @@
   assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
   assign register_index = ahb_haddr[4:2];
   assign in_registers = (ahb_haddr[15:5] == 11'd0) && (register_index <= 3'd5);
+  // IRQ_SET (0x0018) is a write-only hclk register, outside the read decode of the others
+  assign in_irq_set = (ahb_haddr[15:5] == 11'd0) && (register_index == 3'd6);
   assign in_table = (ahb_haddr[15:8] == 8'h10);
   assign in_sine = (ahb_haddr[15:10] == 6'b001000);
   assign in_twiddle = (ahb_haddr[15:12] == 4'h4);
   assign twiddle_part = ahb_haddr[3:2];
-  assign mapped = in_registers || in_table || in_sine || in_twiddle;
+  assign mapped = in_registers || in_irq_set || in_table || in_sine || in_twiddle;
   assign window_locked = (in_sine || in_twiddle) && ctrl_enable_next;
   assign clk_target = in_table || in_sine || in_twiddle || (in_registers && register_index >= 3'd4);
   assign access_error = !size_ok || !mapped || window_locked || (clk_target && clk_in_reset);
@@ -138,6 +145,10 @@
           default: write_kind = WRITE_NONE;
         endcase
       end
+    end else if (in_irq_set) begin
+      if (ahb_hwrite) begin
+        write_kind = WRITE_IRQ_SET;
+      end
     end else if (in_table) begin
       clk_access = !ahb_hwrite || ahb_haddr[2];
       if (ahb_hwrite && !ahb_haddr[2]) begin
diff -ru a/rtl/greenockite.sv b/rtl/greenockite.sv
--- a/rtl/greenockite.sv	2026-12-26 02:19:31.718582563 +0000
+++ b/rtl/greenockite.sv	2026-12-26 02:19:31.722218093 +0000
@@ -183,6 +183,7 @@
   logic        enable_sync;
   logic        engine_active;
   logic        enable_rise;
+  logic        tone_wait;
   logic        branches;
   logic [2:0]  avg_shift;
   logic [11:0] last_tone;
@@ -293,6 +294,7 @@
     .reset          (reset),
     .scan_en        (scan_en),
     .engine_active  (engine_active),
+    .enable_rise    (enable_rise),
     .last_tone      (last_tone),
     .tone_valid     (tone_valid),
     .tone_ready     (tone_ready),
@@ -307,7 +309,8 @@
     .sym_number     (sym_number),
     .sym_slot_start (sym_slot_start),
     .sym_half       (sym_half),
-    .half_release   (half_release)
+    .half_release   (half_release),
+    .tone_wait      (tone_wait)
   );
 
   tone_buffer u_tone_buffer (
@@ -367,6 +370,7 @@
     .reset             (reset),
     .scan_en           (scan_en),
     .engine_active     (engine_active),
+    .tone_wait         (tone_wait),
     .enable_rise       (enable_rise),
     .branches          (branches),
     .sym_closed        (sym_closed),
diff -ru a/rtl/group_sequencer.sv b/rtl/group_sequencer.sv
--- a/rtl/group_sequencer.sv	2026-12-26 02:19:31.718628228 +0000
+++ b/rtl/group_sequencer.sv	2026-12-26 02:19:31.722452141 +0000
@@ -3,6 +3,7 @@
   input  logic        reset,
   input  logic        scan_en,
   input  logic        engine_active,
+  input  logic        tone_wait,
   input  logic        enable_rise,
   input  logic        branches,
 
@@ -379,7 +380,7 @@
     end
   end
 
-  assign status_word = {13'd0, busy, copied, engine_active, unsupported_count, slot_count};
+  assign status_word = {12'd0, tone_wait, busy, copied, engine_active, unsupported_count, slot_count};
 
   // group period monitor
   always_ff @(posedge clk) begin
diff -ru a/rtl/tone_writer.sv b/rtl/tone_writer.sv
--- a/rtl/tone_writer.sv	2026-12-26 02:19:31.719257820 +0000
+++ b/rtl/tone_writer.sv	2026-12-26 02:19:31.723102702 +0000
@@ -3,6 +3,7 @@
   input  logic          reset,
   input  logic          scan_en,
   input  logic          engine_active,
+  input  logic          enable_rise,
   input  logic [11:0]   last_tone,
   input  logic          tone_valid,
   output logic          tone_ready,
@@ -17,7 +18,8 @@
   output logic [3:0]    sym_number,
   output logic          sym_slot_start,
   output logic          sym_half,
-  input  logic          half_release
+  input  logic          half_release,
+  output logic          tone_wait
 );
 
   // port registers
@@ -46,6 +48,16 @@
 
   assign accepted = port_valid && port_taken;
 
+  // STATUS.TONE_WAIT: a tone was held while the engine was active; taken from the port registers, so
+  // that tone_valid and tone_ready reach no logic before a flip-flop. Cleared where SLOT restarts.
+  always_ff @(posedge clk) begin
+    if (reset || enable_rise) begin
+      tone_wait <= 1'b0;
+    end else if (port_valid && !port_taken && engine_active) begin
+      tone_wait <= 1'b1;
+    end
+  end
+
   // skid buffer
   logic [1:0]  skid_count;
   logic [79:0] skid_first;
