Release 2.1 testbench: IRQ_SET bit by bit with and without its enable, irq at the edge of each write, a set in
the cycle of an UNSUPPORTED event, reads of 0x0018 and ERROR at 0x001C and for a wrong HSIZE; STATUS.TONE_WAIT
edge by edge under back-pressure, against a disable, over an enable, with the engine off and through each
reset; the resets run then plays the release 2.1 case.
The ahb run also reads twiddle parts and table words back to back and plays slots with a tone left out of a
staged word, and the workload run holds the group period to its cycle budget.
Applied with patch -p1 to a copy of the release 2.0 sources.

diff -ruN a/tb/ahb_test.svh b/tb/ahb_test.svh
--- a/tb/ahb_test.svh	2026-12-26 03:50:24.986477403 +0000
+++ b/tb/ahb_test.svh	2026-12-26 03:55:05.049299200 +0000
@@ -29,8 +29,9 @@
     read_check(IRQ_ADDRESS, '1, 32'h0);
     read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
     read_check(HSTATUS_ADDRESS, 32'h1, 32'h0);
-    read_check(STATUS_ADDRESS, 32'h7_FFFF, 32'h0);
+    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
     read_check(PERF_ADDRESS, '1, 32'h0);
+    read_check(IRQ_SET_ADDRESS, '1, 32'h0);
     if (irq !== 1'b0) complain($sformatf("irq is %b after reset", irq));
   endtask
 
@@ -59,7 +60,7 @@
     write_word(HSTATUS_ADDRESS, 32'hFFFF_FFFF);
     read_check(HSTATUS_ADDRESS, 32'h1, 32'h0);
     write_word(STATUS_ADDRESS, 32'hFFFF_FFFF);
-    read_check(STATUS_ADDRESS, 32'h7_FFFF, 32'h0);
+    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
     write_word(PERF_ADDRESS, 32'hFFFF_FFFF);
     read_check(PERF_ADDRESS, '1, 32'h0);
 
@@ -84,11 +85,11 @@
   task automatic check_errors();
     ahb_transfer first;
     ahb_transfer second;
-    bit [15:0] unmapped [20] = '{16'h0018, 16'h001C, 16'h0020, 16'h0024, 16'h0040, 16'h0100, 16'h0800, 16'h0FFC,
+    bit [15:0] unmapped [20] = '{16'h0028, 16'h001C, 16'h0020, 16'h0024, 16'h0040, 16'h0100, 16'h0800, 16'h0FFC,
                                  16'h1100, 16'h1104, 16'h1800, 16'h1FFC, 16'h2400, 16'h3000, 16'h3FFC, 16'h5000,
                                  16'h6000, 16'h8000, 16'hC000, 16'hFFFC};
-    bit [15:0] targets [6] = '{CTRL_ADDRESS, IRQ_ENABLE_ADDRESS, STATUS_ADDRESS, PERF_ADDRESS, TABLE_ADDRESS + 16'h0008,
-                               SINE_ADDRESS + 16'h0010};
+    bit [15:0] targets [7] = '{CTRL_ADDRESS, IRQ_ENABLE_ADDRESS, STATUS_ADDRESS, PERF_ADDRESS, TABLE_ADDRESS + 16'h0008,
+                               SINE_ADDRESS + 16'h0010, IRQ_SET_ADDRESS};
 
     // sizes other than a word
     foreach (targets[t]) begin
@@ -100,6 +101,7 @@
     end
     read_check(CTRL_ADDRESS, '1, CTRL_RESET);
     read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
+    read_check(IRQ_ADDRESS, '1, 32'h0);
 
     // addresses not listed
     foreach (unmapped[i]) begin
@@ -107,13 +109,14 @@
       read_check(unmapped[i], '1, '0, ERROR);
     end
     read_check(CTRL_ADDRESS, '1, CTRL_RESET);
+    read_check(IRQ_ADDRESS, '1, 32'h0);
 
     // the transfer held during an ERROR goes ahead after it
-    first = new(16'h0018, 1'b0, '0, 3'd2);
+    first = new(16'h001C, 1'b0, '0, 3'd2);
     first.expected_response = ERROR;
     second = new(CTRL_ADDRESS, 1'b0, '0, 3'd2);
     run_pair(first, second);
-    if (first.response != ERROR) complain("read of 0x0018 not answered with ERROR");
+    if (first.response != ERROR) complain("read of 0x001C not answered with ERROR");
     if (second.response != OKAY || second.read_data != CTRL_RESET) complain("CTRL read after an ERROR went wrong");
 
     // transfers that are not for this slave, and idle transfers, are ignored
@@ -377,11 +380,18 @@
   // the clk-domain targets while rst_n holds the clk domain in reset
   task automatic check_clk_domain_in_reset();
     bit [45:0] entry;
+    ahb_transfer item;
     read_entry(3, entry);
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_TONE_WAIT);
     @(negedge clk);
     rst_n = 1'b0;
     hclk_cycles(4);
     read_check(HSTATUS_ADDRESS, 32'h1, 32'h1);
+    item = new(IRQ_SET_ADDRESS, 1'b1, 32'h2, 3'd2);
+    ahb_access(item, OKAY, '0, '0);
+    if (item.waits != 0) complain($sformatf("IRQ_SET write with the clk domain in reset took %0d wait states", item.waits));
+    read_check(IRQ_ADDRESS, '1, 32'h2);
+    write_word(IRQ_ADDRESS, 32'h2);
     read_check(STATUS_ADDRESS, '1, '0, ERROR);
     write_word(STATUS_ADDRESS, 32'h0, ERROR);
     read_check(PERF_ADDRESS, '1, '0, ERROR);
@@ -398,7 +408,7 @@
     @(negedge clk);
     rst_n = 1'b1;
     poll(HSTATUS_ADDRESS, 32'h1, 32'h0, 10000);
-    read_check(STATUS_ADDRESS, 32'h7_FFFF, 32'h0);
+    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
     read_check(PERF_ADDRESS, '1, 32'h0);
     check_entry(3, entry);
     read_check(SINE_ADDRESS + 16'h0004, '1, sine_word(1));
@@ -420,4 +430,8 @@
     check_copy_sweep();
     check_status_timing();
     run_overflow_test();
+    run_irq_set_test();
+    run_tone_wait_test();
+    check_pipelined_reads();
+    check_left_out_tones();
   endtask
diff -ruN a/tb/greenockite_tb.sv b/tb/greenockite_tb.sv
--- a/tb/greenockite_tb.sv	2026-12-26 03:50:24.986619109 +0000
+++ b/tb/greenockite_tb.sv	2026-12-26 04:19:07.479693817 +0000
@@ -390,6 +390,9 @@
   localparam int LONG_PRIME = 1019;
   localparam bit [11:0] LONG_LAST_TONE = 12'(2 * (LONG_TONES - 1));
 
+  // group period budget at 1,024 points: 528 cycles to descramble and five transform stages of 276
+  localparam int GROUP_BUDGET = 1910;
+
   task automatic push_symbol(bit [3:0] symbol, int first_tone, int step, int count, int root, int prime,
                              real amplitude, random_source noise);
     real phase;
@@ -448,6 +451,9 @@
     else if (perf_longest > port_longest + port_longest / 20 || perf_longest < port_longest - port_longest / 20)
       complain($sformatf("mismatch: PERF gives %0d clk cycles, the tone port %0d", perf_longest, port_longest));
     if (perf_longest < case_longest) perf_longest = case_longest;
+    if (perf_longest > GROUP_BUDGET || port_longest > GROUP_BUDGET)
+      complain($sformatf("group period of %0d clk cycles (PERF) and %0d (tone port) over the budget of %0d", perf_longest,
+                         port_longest, GROUP_BUDGET));
     $display("FIGURE group_cycles %0d", perf_longest);
   endtask
 
@@ -570,6 +576,10 @@
   `include "copy_test.svh"
   `include "status_timing_test.svh"
   `include "overflow_test.svh"
+  `include "irq_set_test.svh"
+  `include "tone_wait_test.svh"
+  `include "pipelined_read_test.svh"
+  `include "left_out_tone_test.svh"
   `include "reset_test.svh"
 
   initial begin
@@ -608,7 +618,10 @@
       run_ahb_test();
       if (case_path != "") run_case(case_path);
     end
-    else if (test_name == "resets") run_reset_test();
+    else if (test_name == "resets") begin
+      run_reset_test();
+      if (case_path != "") run_case(case_path);
+    end
     else begin
       run_case(case_path);
       if (test_name == "workload") begin
diff -ruN a/tb/greenockite_tb_pkg.sv b/tb/greenockite_tb_pkg.sv
--- a/tb/greenockite_tb_pkg.sv	2026-12-26 03:50:24.986689791 +0000
+++ b/tb/greenockite_tb_pkg.sv	2026-12-26 03:50:24.989759420 +0000
@@ -8,6 +8,7 @@
   localparam logic [15:0] HSTATUS_ADDRESS = 16'h000C;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0010;
   localparam logic [15:0] PERF_ADDRESS = 16'h0014;
+  localparam logic [15:0] IRQ_SET_ADDRESS = 16'h0018;
   localparam logic [15:0] TABLE_ADDRESS = 16'h1000;
   localparam logic [15:0] SINE_ADDRESS = 16'h2000;
   localparam logic [15:0] TWIDDLE_ADDRESS = 16'h4000;
@@ -15,6 +16,11 @@
   localparam logic [31:0] CTRL_RESET = 32'h0FFF_0002;
   localparam logic [31:0] CTRL_FIELDS = 32'h0FFF_0073;
 
+  // STATUS fields of release 2.1
+  localparam logic [31:0] STATUS_FIELDS = 32'h000F_FFFF;
+  localparam logic [31:0] STATUS_ACTIVE = 32'h0001_0000;
+  localparam logic [31:0] STATUS_TONE_WAIT = 32'h0008_0000;
+
   localparam bit OKAY = 1'b0;
   localparam bit ERROR = 1'b1;
 
diff -ruN a/tb/irq_set_test.svh b/tb/irq_set_test.svh
--- a/tb/irq_set_test.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/irq_set_test.svh	2026-12-26 03:50:24.989805376 +0000
@@ -0,0 +1,261 @@
+  // IRQ_SET of release 2.1
+
+  // IRQ read in every hclk cycle around one write; each read must give the bits as they stand after the edge of
+  // its address phase, and the reads next to the write on both sides must be among them
+  task automatic irq_stream_around(ahb_transfer item, bit [2:0] old_bits, bit [2:0] new_bits, string what);
+    bit seen_before;
+    bit seen_after;
+    seen_before = 1'b0;
+    seen_after = 1'b0;
+    start_irq_stream();
+    hclk_cycles(3);
+    u_ahb.issue(item);
+    hclk_cycles(6);
+    stop_irq_stream();
+    ahb_wait(item);
+    if (item.response != OKAY || item.waits != 0)
+      complain($sformatf("%s: %s with %0d wait states", what, response_name(item.response), item.waits));
+    foreach (irq_stream[i]) begin
+      bit [31:0] expected;
+      expected = irq_stream[i].address_cycle >= item.end_cycle ? 32'(new_bits) : 32'(old_bits);
+      if (irq_stream[i].response != OKAY || irq_stream[i].unknown || irq_stream[i].read_data != expected)
+        complain($sformatf("mismatch: %s: IRQ read with its address phase at hclk edge %0d reads %h, expected %h (write ended at %0d)",
+                           what, irq_stream[i].address_cycle, irq_stream[i].read_data, expected, item.end_cycle));
+      if (irq_stream[i].address_cycle == item.end_cycle - 2) seen_before = 1'b1;
+      if (irq_stream[i].address_cycle == item.end_cycle) seen_after = 1'b1;
+    end
+    if (!seen_before || !seen_after) complain($sformatf("%s: the IRQ reads missed the edge of the write", what));
+  endtask
+
+  // each bit alone, with its enable and with every other enable
+  task automatic check_irq_set_bits();
+    ahb_transfer item;
+    longint edge_cycle;
+    bit [2:0] bit_value;
+    bit [2:0] enable;
+    string what;
+    write_word(IRQ_ADDRESS, 32'h7);
+    for (int b = 0; b < 3; b++) begin
+      for (int enabled = 0; enabled < 2; enabled++) begin
+        bit_value = 3'(1 << b);
+        enable = enabled ? bit_value : ~bit_value;
+        what = $sformatf("IRQ_SET bit %0d with IRQ_EN %b", b, enable);
+        write_word(IRQ_ENABLE_ADDRESS, 32'(enable));
+        check_irq(1'b0, {"before ", what});
+        irq_rise = -1;
+        irq_fall = -1;
+        item = new(IRQ_SET_ADDRESS, 1'b1, 32'(bit_value), 3'd2);
+        irq_stream_around(item, 3'b000, bit_value, what);
+        if (enabled && (irq_rise != item.end_cycle || irq !== 1'b1))
+          complain($sformatf("%s: irq rose in hclk cycle %0d, the write ended in %0d", what, irq_rise, item.end_cycle));
+        if (!enabled && (irq_rise >= 0 || irq !== 1'b0))
+          complain($sformatf("%s: irq rose in hclk cycle %0d with the bit masked", what, irq_rise));
+
+        // set again, then the enable and a clear move irq at the edges of their writes
+        timed_write(IRQ_SET_ADDRESS, 32'(bit_value), edge_cycle);
+        read_check(IRQ_ADDRESS, '1, 32'(bit_value));
+        if (!enabled) begin
+          timed_write(IRQ_ENABLE_ADDRESS, 32'(bit_value), edge_cycle);
+          if (irq_rise != edge_cycle || irq !== 1'b1)
+            complain($sformatf("%s: irq rose in hclk cycle %0d, the write of IRQ_EN ended in %0d", what, irq_rise, edge_cycle));
+        end
+        item = new(IRQ_ADDRESS, 1'b1, 32'(bit_value), 3'd2);
+        irq_stream_around(item, bit_value, 3'b000, {what, ", then cleared"});
+        if (irq_fall != item.end_cycle || irq !== 1'b0)
+          complain($sformatf("%s: irq fell in hclk cycle %0d, the clear ended in %0d", what, irq_fall, item.end_cycle));
+      end
+    end
+
+    // bits 31:3 are ignored, and the register reads 0 whatever IRQ holds
+    write_word(IRQ_ENABLE_ADDRESS, 32'h7);
+    item = new(IRQ_SET_ADDRESS, 1'b1, 32'hFFFF_FFF8, 3'd2);
+    irq_stream_around(item, 3'b000, 3'b000, "IRQ_SET of bits 31:3");
+    check_irq(1'b0, "after IRQ_SET of bits 31:3");
+    item = new(IRQ_SET_ADDRESS, 1'b1, 32'h0000_0005, 3'd2);
+    irq_stream_around(item, 3'b000, 3'b101, "IRQ_SET of bits 2 and 0");
+    item = new(IRQ_SET_ADDRESS, 1'b1, 32'hFFFF_FFFF, 3'd2);
+    irq_stream_around(item, 3'b101, 3'b111, "IRQ_SET of all bits");
+    item = new(IRQ_SET_ADDRESS, 1'b0, '0, 3'd2);
+    ahb_access(item, OKAY, '1, 32'h0);
+    if (item.waits != 0) complain($sformatf("read of IRQ_SET took %0d wait states", item.waits));
+    read_check(IRQ_ADDRESS, '1, 32'h7);
+    write_word(IRQ_ADDRESS, 32'h7);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
+  endtask
+
+  // accesses that are not a word write or read of 0x0018 set nothing
+  task automatic check_irq_set_errors();
+    ahb_transfer first;
+    ahb_transfer second;
+    bit [15:0] unaligned [3] = '{16'h0019, 16'h001A, 16'h001B};
+    write_word(IRQ_ENABLE_ADDRESS, 32'h7);
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2) continue;
+      write_word(IRQ_SET_ADDRESS, 32'hFFFF_FFFF, ERROR, 3'(size));
+      read_check(IRQ_SET_ADDRESS, '1, '0, ERROR, 3'(size));
+    end
+    foreach (unaligned[i]) begin
+      write_word(unaligned[i], 32'hFFFF_FFFF, ERROR);
+      read_check(unaligned[i], '1, '0, ERROR);
+    end
+    write_word(16'h001C, 32'hFFFF_FFFF, ERROR);
+    read_check(16'h001C, '1, '0, ERROR);
+    read_check(IRQ_ADDRESS, '1, 32'h0);
+    check_irq(1'b0, "after ERROR accesses around IRQ_SET");
+
+    // a read of IRQ in the data phase of a set, and of IRQ_SET in the data phase of an ERROR
+    first = new(IRQ_SET_ADDRESS, 1'b1, 32'h2, 3'd2);
+    second = new(IRQ_ADDRESS, 1'b0, '0, 3'd2);
+    run_pair(first, second);
+    if (second.read_data != 32'h2 || second.waits != 0)
+      complain($sformatf("mismatch: IRQ read right after IRQ_SET reads %h", second.read_data));
+    first = new(16'h001C, 1'b1, 32'h7, 3'd2);
+    first.expected_response = ERROR;
+    second = new(IRQ_SET_ADDRESS, 1'b0, '0, 3'd2);
+    run_pair(first, second);
+    if (first.response != ERROR || second.response != OKAY || second.read_data != 32'h0)
+      complain($sformatf("mismatch: 0x001C gave %s and IRQ_SET read after it %s %h", response_name(first.response),
+                         response_name(second.response), second.read_data));
+    read_check(IRQ_ADDRESS, '1, 32'h2);
+    write_word(IRQ_ADDRESS, 32'h7);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
+  endtask
+
+  // A write of IRQ_SET swept over the hclk edge at which a slot sets UNSUPPORTED. Even steps set OVERFLOW, which
+  // the slot never sets, so UNSUPPORTED must arrive whatever the write does; odd steps set UNSUPPORTED itself.
+  // IRQ_EN holds UNSUPPORTED alone, so irq rises at the event's edge in even steps.
+  task automatic check_irq_set_against_event();
+    bit [32:0] words[$];
+    bit [31:0] data;
+    ahb_transfer item;
+    longint anchor;
+    longint reference;
+    longint target;
+    int offset;
+    int outcomes[3];
+    clear_table();
+    for (int t = 0; t < 4; t++) begin
+      write_entry(t, mini_entry(2'(t)));
+      write_entry(4 + t, short_entry(2'(t)));
+    end
+    write_word(IRQ_ADDRESS, 32'h7);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h2);
+    enable_engine(mini_ctrl(1'b0));
+    skip_reports();
+    irq_rise = -1;
+    overflow_anchor(200, anchor);
+    take_report(words);
+    reference = irq_rise - anchor;
+    if (irq_rise < 0) complain("IRQ_SET sweep: the reference slot set no UNSUPPORTED");
+    foreach (outcomes[i]) outcomes[i] = 0;
+    for (int step = 0; step < 20 && irq_rise >= 0; step++) begin
+      bit [2:0] set_bits;
+      set_bits = step % 2 == 0 ? 3'b100 : 3'b010;
+      write_word(IRQ_ADDRESS, 32'h7);
+      irq_rise = -1;
+      overflow_anchor(201 + step, anchor);
+      target = anchor + reference + (step / 2) % 5 - 2;
+      write_at(IRQ_SET_ADDRESS, 32'(set_bits), target, item);
+      take_report(words);
+      poll(IRQ_ADDRESS, 32'h1, 32'h1, 20000);
+      read_word(IRQ_ADDRESS, data);
+      if (data != 32'h7 && set_bits[2] || data != 32'h3 && set_bits[1])
+        complain($sformatf("mismatch: IRQ_SET sweep step %0d: IRQ_SET %b ended at hclk edge %0d, IRQ reads %h after the report",
+                           step, set_bits, item.end_cycle, data));
+      if (set_bits[2]) begin
+        if (irq_rise < 0) complain($sformatf("IRQ_SET sweep step %0d: irq never rose", step));
+        else begin
+          offset = int'(item.end_cycle - irq_rise);
+          outcomes[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
+        end
+      end else if (irq_rise < 0 || irq_rise > item.end_cycle)
+        complain($sformatf("mismatch: IRQ_SET sweep step %0d: irq rose at hclk edge %0d, the set of UNSUPPORTED ended at %0d",
+                           step, irq_rise, item.end_cycle));
+    end
+    $display("IRQ_SET against UNSUPPORTED: the write ended before the event %0d times, at its edge %0d times, after it %0d times",
+             outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+      complain("the IRQ_SET sweep did not cross the event's edge");
+    write_word(IRQ_ADDRESS, 32'h7);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
+    disable_engine(mini_ctrl(1'b0));
+  endtask
+
+  task automatic run_irq_set_test();
+    check_irq_set_bits();
+    check_irq_set_errors();
+    check_irq_set_against_event();
+  endtask
+
+  // resets alone in mid-traffic, for the resets run
+
+  // rst_n alone: bits that IRQ_SET raised stay, and IRQ_SET is served while the clk domain is in reset
+  task automatic reset_clk_domain_with_irq_set();
+    ahb_transfer item;
+    clear_table();
+    for (int t = 0; t < 4; t++) write_entry(t, mini_entry(2'(t)));
+    write_word(IRQ_ADDRESS, 32'h7);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h4);
+    enable_engine(mini_ctrl(1'b0));
+    write_word(IRQ_SET_ADDRESS, 32'h4);
+    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
+    wait_accepted(20);
+    @(negedge clk);
+    rst_n = 1'b0;
+    release_clk_reset_after(reset_minimum);
+    u_tone.flush();
+    hclk_cycles(4);
+    read_check(HSTATUS_ADDRESS, 32'h1, 32'h1);
+    item = new(IRQ_SET_ADDRESS, 1'b1, 32'h2, 3'd2);
+    ahb_access(item, OKAY, '0, '0);
+    if (item.waits != 0) complain($sformatf("IRQ_SET write during rst_n took %0d wait states", item.waits));
+    read_check(IRQ_ADDRESS, 32'h6, 32'h6);
+    if (irq !== 1'b1) complain($sformatf("irq %b with OVERFLOW set by IRQ_SET and enabled, during rst_n", irq));
+    while (rst_n !== 1'b1) @(posedge clk);
+    wait_engine_back(1'b1);
+    u_report.resync();
+    read_check(IRQ_ADDRESS, 32'h6, 32'h6);
+    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h4);
+    write_word(IRQ_ADDRESS, 32'h7);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
+    disable_engine(mini_ctrl(1'b0));
+  endtask
+
+  // hrst_n alone: every bit clears, a set in the last cycle of reset is ignored and one in the first cycle after
+  // it is taken
+  task automatic reset_hclk_domain_with_irq_set();
+    ahb_transfer ignored;
+    ahb_transfer first;
+    write_word(IRQ_ADDRESS, 32'h7);
+    u_report.resync();
+    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
+    poll(STATUS_ADDRESS, STATUS_ACTIVE, STATUS_ACTIVE, 20000);
+    write_word(IRQ_ENABLE_ADDRESS, 32'h7);
+    write_word(IRQ_SET_ADDRESS, 32'h7);
+    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
+    wait_accepted(20);
+    @(negedge hclk);
+    hrst_n = 1'b0;
+    release_hclk_reset_after(reset_minimum);
+    hclk_cycles(4);
+    if (irq !== 1'b0) complain($sformatf("irq %b while hrst_n holds the hclk domain after IRQ_SET", irq));
+    ignored = new(IRQ_SET_ADDRESS, 1'b1, 32'h7, 3'd2);
+    ahb_access(ignored, OKAY, '0, '0);
+    wait (hrst_n === 1'b1);
+    hclk_cycles(3);
+    ignored = new(IRQ_SET_ADDRESS, 1'b1, 32'h1, 3'd2);
+    first = new(IRQ_SET_ADDRESS, 1'b1, 32'h4, 3'd2);
+    u_ahb.issue(ignored);
+    u_ahb.issue(first);
+    ahb_wait(first);
+    if (first.address_cycle != ignored.address_cycle + 1)
+      complain($sformatf("IRQ_SET writes around the end of hrst_n were not back to back: hclk cycles %0d and %0d",
+                         ignored.address_cycle, first.address_cycle));
+    read_check(IRQ_ADDRESS, '1, 32'h4);
+    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
+    if (irq !== 1'b0) complain($sformatf("irq %b with IRQ_EN at its reset value", irq));
+    write_word(IRQ_ADDRESS, 32'h7);
+    wait_tones();
+    poll(STATUS_ADDRESS, STATUS_ACTIVE, 32'h0, 20000);
+    clk_cycles(3000);
+  endtask
diff -ruN a/tb/left_out_tone_test.svh b/tb/left_out_tone_test.svh
--- a/tb/left_out_tone_test.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/left_out_tone_test.svh	2026-12-26 04:19:04.899737060 +0000
@@ -0,0 +1,80 @@
+  // tones left out of a staged word
+
+  // A tone left out of a word that received other tones of its symbol reads as zero. The resource lies on comb 8
+  // from tone 22, so its tones fall on positions 6 and 14 of their words, and every other symbol closes with a
+  // random tone at position 14 of word 18. A slot with one tone left out must report exactly as one with that
+  // tone sent as zero, whatever the staged words held before.
+  localparam int GAP_FIRST_TONE = 22;
+  localparam bit [11:0] GAP_LAST_TONE = 12'(GAP_FIRST_TONE + 8 * (MINI_TONES - 1));
+  localparam int GAP_ROUNDS = 3;
+
+  typedef enum int {
+    GAP_ZERO,
+    GAP_LEFT_OUT,
+    GAP_SENT
+  } gap_kind_t;
+
+  function automatic bit [45:0] gap_entry(bit [1:0] tag);
+    return table_entry(tag, 4'd0, 2'd0, 2'd2, 12'(GAP_FIRST_TONE), 9'd24, 11'(MINI_ROOT), 4'd0);
+  endfunction
+
+  task automatic push_gap_slot(gap_kind_t kind, int gap_tone, int noise_seed);
+    random_source noise;
+    real phase;
+    bit [31:0] sample;
+    int index;
+    noise = new(noise_seed);
+    for (int i = 0; i < MINI_TONES; i++) begin
+      phase = -3.14159265358979 * real'(MINI_ROOT) * real'(i) * real'(i + 1) / real'(MINI_PRIME);
+      sample = {clamp16(6000.0 * $sin(phase) + real'(noise.below(2001) - 1000)),
+                clamp16(6000.0 * $cos(phase) + real'(noise.below(2001) - 1000))};
+      index = GAP_FIRST_TONE + 8 * i;
+      if (index != gap_tone) u_tone.push(4'd0, 12'(index), {sample, sample});
+      else if (kind == GAP_ZERO) u_tone.push(4'd0, 12'(index), '0);
+      else if (kind == GAP_SENT) u_tone.push(4'd0, 12'(index), {sample, sample});
+    end
+    for (int s = 1; s < 14; s++) u_tone.push(4'(s), GAP_LAST_TONE, {32'(noise.next()), 32'(noise.next())});
+  endtask
+
+  task automatic gap_slot(gap_kind_t kind, int gap_tone, int noise_seed, output bit [32:0] words[$]);
+    push_gap_slot(kind, gap_tone, noise_seed);
+    take_report(words);
+    wait_tones();
+  endtask
+
+  function automatic bit same_measurement(bit [32:0] words[$], bit [32:0] reference[$]);
+    return words.size() == 3 && reference.size() == 3 && words[1][31:5] == reference[1][31:5] && words[2] == reference[2];
+  endfunction
+
+  // tones at position 14 of words 1 and 2, and at position 6 of word 1
+  task automatic check_left_out_tones();
+    bit [32:0] zero_record[$];
+    bit [32:0] sent_record[$];
+    bit [32:0] words[$];
+    int gap_tones[3] = '{30, 46, 22};
+    bit [31:0] ctrl;
+
+    clear_table();
+    for (int t = 0; t < 4; t++) write_entry(t, gap_entry(2'(t)));
+    ctrl = ctrl_word(1'b0, 1'b0, 3'd0, GAP_LAST_TONE);
+    write_word(CTRL_ADDRESS, ctrl);
+    u_tone.last_tone = GAP_LAST_TONE;
+    enable_engine(ctrl);
+    skip_reports();
+    for (int round = 0; round < GAP_ROUNDS; round++) begin
+      foreach (gap_tones[g]) begin
+        gap_slot(GAP_ZERO, gap_tones[g], 90 + round, zero_record);
+        gap_slot(GAP_LEFT_OUT, gap_tones[g], 90 + round, words);
+        gap_slot(GAP_SENT, gap_tones[g], 90 + round, sent_record);
+        if (!same_measurement(words, zero_record))
+          complain($sformatf("mismatch: tone %0d left out: report%s, with the tone sent as zero%s", gap_tones[g],
+                             show_report(words), show_report(zero_record)));
+        if (same_measurement(sent_record, zero_record))
+          complain($sformatf("left-out tones: tone %0d does not change the record%s", gap_tones[g],
+                             show_report(sent_record)));
+      end
+    end
+    disable_engine(ctrl);
+    u_tone.last_tone = MINI_LAST_TONE;
+    write_word(CTRL_ADDRESS, CTRL_RESET);
+  endtask
diff -ruN a/tb/pipelined_read_test.svh b/tb/pipelined_read_test.svh
--- a/tb/pipelined_read_test.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/pipelined_read_test.svh	2026-12-26 04:31:01.885884123 +0000
@@ -0,0 +1,72 @@
+  // clk-domain reads back to back
+
+  // Each read's address phase is taken at the edge that ends the read before it, while the handshake may still be
+  // returning to idle, so the register file can hold the read's fields for an hclk cycle before the handshake
+  // takes them. STATUS and PERF reads in a series are timed against the prompt answer from an idle handshake,
+  // which shows whether the series met a busy one.
+  localparam int PIPELINE_SERIES = 24;
+
+  function automatic bit [45:0] pipeline_entry(int entry);
+    return {14'(16'h2A5A ^ 16'(entry * 16'h0357)), 32'(32'hC3A5_0000 + entry * 32'h0001_0203)};
+  endfunction
+
+  task automatic pipeline_read(bit [15:0] address, bit [31:0] mask, bit [31:0] value, ref ahb_transfer items[$]);
+    ahb_transfer item;
+    item = new(address, 1'b0, '0, 3'd2);
+    item.mask = mask;
+    item.expected = value;
+    items.push_back(item);
+    u_ahb.issue(item);
+  endtask
+
+  task automatic check_pipelined_reads();
+    ahb_transfer items[$];
+    bit [45:0] entry;
+    longint prompt[$];
+    longint address_cycle;
+    bit known;
+    int word;
+    int held;
+    int quick;
+
+    disable_engine(mini_ctrl(1'b0));
+    for (int e = 0; e < 8; e++) write_entry(e, pipeline_entry(e));
+    word = 11;
+    held = 0;
+    quick = 0;
+    for (int series = 0; series < PIPELINE_SERIES; series++) begin
+      hclk_ps.delete();
+      clk_ps.delete();
+      timing_log = 1'b1;
+      items.delete();
+
+      // twiddle parts 2, 0 and 1 of one word, then both halves of table entries, all back to back
+      for (int part = 2; part < 5; part++)
+        pipeline_read(TWIDDLE_ADDRESS + 16'(16 * word + 4 * (part % 3)), '1, twiddle_part((part % 3 + 1) * word), items);
+      pipeline_read(STATUS_ADDRESS, '0, '0, items);
+      entry = pipeline_entry(series % 7);
+      pipeline_read(TABLE_ADDRESS + 16'(8 * (series % 7) + 4), '1, {18'b0, entry[45:32]}, items);
+      pipeline_read(TABLE_ADDRESS + 16'(8 * (series % 7)), '1, entry[31:0], items);
+      pipeline_read(PERF_ADDRESS, '0, '0, items);
+      entry = pipeline_entry(series % 7 + 1);
+      pipeline_read(TABLE_ADDRESS + 16'(8 * (series % 7) + 12), '1, {18'b0, entry[45:32]}, items);
+      pipeline_read(TWIDDLE_ADDRESS + 16'(16 * word + 8), '1, twiddle_part(3 * word), items);
+      ahb_wait(items[items.size() - 1]);
+
+      foreach (items[i]) begin
+        if (i == 0 || (items[i].address != STATUS_ADDRESS && items[i].address != PERF_ADDRESS)) continue;
+        address_cycle = items[i].address_cycle;
+        if (items[i - 1].end_cycle > address_cycle) address_cycle = items[i - 1].end_cycle;
+        predicted_ends(address_cycle, 0, prompt, known);
+        if (!known) complain($sformatf("pipelined reads: series %0d: read %0d not placed in the edge log", series, i));
+        else if (listed(items[i].end_cycle, prompt)) quick++;
+        else held++;
+      end
+      timing_log = 1'b0;
+      word = (word + 37) % 256;
+      hclk_cycles(1 + series % 5);
+    end
+    $display("pipelined reads: %0d STATUS and PERF reads answered as from an idle handshake, %0d later", quick, held);
+    if (held == 0 || quick == 0) complain("pipelined reads: the series did not meet both an idle and a busy handshake");
+    clear_table();
+  endtask
diff -ruN a/tb/reset_test.svh b/tb/reset_test.svh
--- a/tb/reset_test.svh	2026-12-26 03:50:24.986851906 +0000
+++ b/tb/reset_test.svh	2026-12-26 03:50:24.990331853 +0000
@@ -121,6 +121,7 @@
     wait_tones(20000);
     if (u_report.words != words) complain("report words were accepted from a report that the reset dropped");
     wait_engine_back(1'b1);
+    read_check(STATUS_ADDRESS, STATUS_TONE_WAIT, 32'h0);
     u_report.resync();
     for (int e = 0; e < 4; e++) check_entry(e, mini_entry(2'(e)));
     check_first_slot("first slot after rst_n alone");
@@ -132,9 +133,14 @@
     ahb_transfer ignored;
     ahb_transfer first;
     longint words;
+    bit [31:0] status;
     write_word(IRQ_ENABLE_ADDRESS, 32'h3);
     hclk_cycles(3);
     if (irq !== 1'b1) complain("irq is not raised by the reports before hrst_n");
+
+    // the slot before stalled the tone stream, and hrst_n leaves TONE_WAIT as it is
+    read_word(STATUS_ADDRESS, status);
+    if ((status & STATUS_TONE_WAIT) == 0) complain("STATUS.TONE_WAIT is clear before hrst_n, so the check of its hold is weak");
     push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
     wait_accepted(20);
     words = u_report.words;
@@ -169,7 +175,7 @@
 
     wait_tones();
     expect_no_report(words, 3000, "hrst_n in mid-slot");
-    read_check(STATUS_ADDRESS, 32'h1_0000, 32'h0);
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, status & STATUS_TONE_WAIT);
   endtask
 
   // hrst_n alone once a report is offered and the next is held back: the offered report completes, nothing follows
@@ -225,7 +231,7 @@
     read_check(CTRL_ADDRESS, '1, CTRL_RESET);
     read_check(IRQ_ADDRESS, '1, 32'h0);
     read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
-    read_check(STATUS_ADDRESS, 32'h7_FFFF, 32'h0);
+    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
     for (int e = 0; e < 4; e++) check_entry(e, mini_entry(2'(e)));
     for (int k = 0; k < 256; k += 51) read_check(SINE_ADDRESS + 16'(4 * k), '1, sine_word(k));
     read_check(TWIDDLE_ADDRESS + 16'h0100, '1, twiddle_part(16));
@@ -376,4 +382,7 @@
     reset_view_edges();
     reset_clk_domain_in_overflow();
     reset_hclk_domain_in_overflow();
+    reset_clk_domain_with_irq_set();
+    reset_hclk_domain_with_irq_set();
+    reset_clk_domain_in_tone_wait();
   endtask
diff -ruN a/tb/tone_wait_test.svh b/tb/tone_wait_test.svh
--- a/tb/tone_wait_test.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/tone_wait_test.svh	2026-12-26 03:50:24.989966057 +0000
@@ -0,0 +1,375 @@
+  // STATUS.TONE_WAIT of release 2.1
+
+  // The interface specification (Registers) gives the bit edge by edge: it is set at the second clk edge after a
+  // cycle in which tone_valid is 1, tone_ready is 0 and STATUS.ACTIVE is 1, if ACTIVE is still 1 after the next
+  // edge. A STATUS read takes its fields as they stand after the third clk edge that follows the hclk edge at which
+  // its request rises. The bench logs both clocks and the tone port and predicts every read from the log.
+  localparam int WAIT_SYMBOL = 4;
+  localparam int WAIT_SETTLE = 300;
+  localparam int WAIT_SET_STEPS = 36;
+  localparam int WAIT_DISABLE_STEPS = 24;
+
+  // a resource in symbol 4 on every tag, so that the symbols before it close at once, with an unsupported entry
+  // beside it so that STATUS.UNSUPPORTED moves
+  function automatic bit [45:0] wait_entry(bit [1:0] tag);
+    return table_entry(tag, 4'(WAIT_SYMBOL), 2'd0, 2'd2, 12'(MINI_FIRST_TONE), 9'd24, 11'(MINI_ROOT), 4'd0);
+  endfunction
+
+  // rising edges of both clocks counted from the start of the run; each clk cycle is logged under the edge that
+  // ends it
+  longint wait_clk_edge = 0;
+  longint wait_hclk_edge = 0;
+  bit wait_log = 1'b0;
+  longint wait_clk_ps[longint];
+  longint wait_hclk_ps[longint];
+  bit wait_held[longint];
+  bit wait_valid[longint];
+
+  always @(posedge clk) begin
+    wait_clk_edge = wait_clk_edge + 1;
+    if (wait_log) wait_clk_ps[wait_clk_edge] = now_ps();
+  end
+
+  always @(posedge hclk) begin
+    wait_hclk_edge = wait_hclk_edge + 1;
+    if (wait_log) wait_hclk_ps[wait_hclk_edge] = now_ps();
+  end
+
+  // the driver changes tone_valid at the falling edge, so the port is sampled a little after it
+  always @(negedge clk) begin
+    #0.05;
+    if (wait_log) begin
+      wait_held[wait_clk_edge + 1] = tone_valid === 1'b1 && tone_ready === 1'b0;
+      wait_valid[wait_clk_edge + 1] = tone_valid === 1'b1;
+    end
+  end
+
+  task automatic start_wait_log();
+    wait_clk_ps.delete();
+    wait_hclk_ps.delete();
+    wait_held.delete();
+    wait_valid.delete();
+    wait_log = 1'b1;
+  endtask
+
+  function automatic longint first_held(longint from);
+    longint n;
+    n = from;
+    if (!wait_held.first(n)) return -1;
+    do begin
+      if (n >= from && wait_held[n]) return n;
+    end while (wait_held.next(n));
+    return -1;
+  endfunction
+
+  // the clk edges after which a read may take STATUS, from the earliest to the latest order of coincident edges
+  function automatic bit status_edges(ahb_transfer item, output longint earliest, output longint latest);
+    longint request_ps;
+    longint n;
+    earliest = -1;
+    latest = -1;
+    if (!wait_hclk_ps.exists(item.address_cycle + 2)) return 1'b0;
+    request_ps = wait_hclk_ps[item.address_cycle + 2];
+    if (!wait_clk_ps.first(n)) return 1'b0;
+    do begin
+      if (earliest < 0 && wait_clk_ps[n] >= request_ps) earliest = n + 2;
+      if (latest < 0 && wait_clk_ps[n] > request_ps) latest = n + 2;
+    end while (latest < 0 && wait_clk_ps.next(n));
+    return latest >= 0 && wait_clk_ps.exists(latest);
+  endfunction
+
+  // TONE_WAIT after a clk edge, as the log gives it, for an engine active through the log
+  function automatic bit wait_expected(longint after_edge, longint from);
+    longint held;
+    held = first_held(from);
+    return held >= 0 && held + 1 <= after_edge;
+  endfunction
+
+  task automatic push_wait_symbols(int noise_seed, int first, int last);
+    random_source noise;
+    noise = new(noise_seed);
+    for (int s = first; s <= last; s++) begin
+      if (s == WAIT_SYMBOL) push_symbol(4'(s), MINI_FIRST_TONE, 8, MINI_TONES, MINI_ROOT, MINI_PRIME, 6000.0, noise);
+      else u_tone.push(4'(s), MINI_LAST_TONE, {32'(noise.next()), 32'(noise.next())});
+    end
+  endtask
+
+  // ENABLE written 1 with STATUS read back to back through the rise: TONE_WAIT clears at the edge at which SLOT
+  // and UNSUPPORTED restart, so every read shows it with the old counts or 0 with the new ones
+  int wait_rise_reads = 0;
+
+  task automatic enable_through_status(bit [31:0] ctrl, string what);
+    bit [31:0] previous;
+    bit [31:0] data;
+    int restarted;
+    longint start;
+    read_word(STATUS_ADDRESS, previous);
+    u_report.resync();
+    write_word(CTRL_ADDRESS, ctrl | 32'h1);
+    restarted = 0;
+    start = u_tone.cycle;
+    while (restarted < 2) begin
+      read_word(STATUS_ADDRESS, data);
+      if (data[15:0] == 16'h0 && (data & STATUS_TONE_WAIT) != 0)
+        complain($sformatf("mismatch: %s: STATUS %h, TONE_WAIT set with SLOT and UNSUPPORTED restarted", what, data));
+      if (data[15:0] == previous[15:0] && (data & STATUS_TONE_WAIT) != (previous & STATUS_TONE_WAIT))
+        complain($sformatf("mismatch: %s: STATUS %h before the restart, %h before the enable", what, data, previous));
+      if ((data & STATUS_ACTIVE) != 0 && previous[15:0] != 16'h0 && data[15:0] == previous[15:0]) wait_rise_reads++;
+      if ((data & STATUS_ACTIVE) != 0 && data[15:0] == 16'h0) restarted++;
+      if (u_tone.cycle - start > 20000) begin
+        complain($sformatf("time-out: %s: STATUS %h", what, data));
+        give_up();
+      end
+    end
+  endtask
+
+  // one slot from an enable: symbols 0 to 3 apart, so that nothing waits, then symbol 4 and the rest back to
+  // back from a logged clk edge, whose tones wait while symbol 4's group runs
+  task automatic wait_slot_start(int noise_seed, string what, output longint reference);
+    disable_engine(mini_ctrl(1'b0));
+    enable_through_status(mini_ctrl(1'b0), what);
+    skip_reports();
+    for (int s = 0; s < WAIT_SYMBOL; s++) begin
+      push_wait_symbols(noise_seed, s, s);
+      wait_tones();
+      clk_cycles(WAIT_SETTLE);
+    end
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_ACTIVE);
+    start_wait_log();
+    @(posedge clk);
+    reference = wait_clk_edge;
+    push_wait_symbols(noise_seed, WAIT_SYMBOL, 13);
+  endtask
+
+  // a STATUS read swept over the edge that sets TONE_WAIT; the delay is steered towards the edge before it and
+  // the edge itself in turn
+  longint wait_stall_length = 0;
+
+  task automatic check_tone_wait_set();
+    bit [32:0] words[$];
+    ahb_transfer item;
+    longint reference;
+    longint held;
+    longint earliest;
+    longint latest;
+    int delay;
+    int offset;
+    int decisive[int];
+    int target;
+    bit expected;
+    string what;
+    delay = 30;
+    for (int step = 0; step < WAIT_SET_STEPS; step++) begin
+      what = $sformatf("TONE_WAIT set, step %0d", step);
+      wait_slot_start(300 + step, what, reference);
+      clk_cycles(delay);
+      item = new(STATUS_ADDRESS, 1'b0, '0, 3'd2);
+      item.checked = 1'b0;
+      u_ahb.issue(item);
+      ahb_wait(item);
+      wait_tones();
+      take_report(words);
+      held = first_held(reference);
+      if (held < 0) begin
+        complain($sformatf("%s: no tone waited", what));
+        continue;
+      end
+      if (!status_edges(item, earliest, latest)) begin
+        complain($sformatf("%s: the clock log does not place the read", what));
+        continue;
+      end
+      expected = wait_expected(earliest, reference);
+      if (item.response != OKAY || item.unknown || (item.read_data & STATUS_ACTIVE) == 0)
+        complain($sformatf("%s: STATUS %s %h", what, response_name(item.response), item.read_data));
+      else if (wait_expected(latest, reference) != expected) begin
+        // either value may be read where coincident edges leave the order open
+      end else if (((item.read_data & STATUS_TONE_WAIT) != 0) != expected)
+        complain($sformatf("mismatch: %s: STATUS %h taken after clk edge %0d, the first waiting tone in the cycle ending at %0d",
+                           what, item.read_data, earliest - reference, held - reference));
+      else begin
+        offset = int'(earliest - (held + 1));
+        if (decisive.exists(offset)) decisive[offset]++;
+        else decisive[offset] = 1;
+      end
+      read_check(STATUS_ADDRESS, STATUS_TONE_WAIT, STATUS_TONE_WAIT);
+
+      // the stall of an undisturbed slot, for the log
+      if (wait_stall_length == 0) begin
+        while (wait_held.exists(held + wait_stall_length) && wait_held[held + wait_stall_length]) wait_stall_length++;
+        $display("TONE_WAIT: the first tone waited %0d clk cycles from edge %0d after the logged edge", wait_stall_length,
+                 held - reference);
+      end
+
+      // steer the read to the edge before the set and to the set's own edge in turn
+      target = step % 3 == 2 ? 0 : -1;
+      delay = delay + target - int'(latest - (held + 1));
+      if (delay < 0) delay = 0;
+    end
+    wait_log = 1'b0;
+    foreach (decisive[i]) $display("TONE_WAIT set: %0d reads taken %0d clk edges from the set's edge", decisive[i], i);
+    if (!decisive.exists(-1) || !decisive.exists(0))
+      complain("the TONE_WAIT reads did not take STATUS both at the edge before the set and at the set's edge");
+    disable_engine(mini_ctrl(1'b0));
+  endtask
+
+  // ENABLE written 0 around the first waiting tone. ACTIVE falls at an edge k and tone_ready is 1 from edge k + 1
+  // on, so a stall seen for L cycles ended by the disable held the tone while ACTIVE stayed 1 over the next edge
+  // only where L is 3 or more.
+  task automatic check_tone_wait_disable();
+    ahb_transfer item;
+    longint reference;
+    longint held;
+    longint length;
+    int delay;
+    int target;
+    int lengths[int];
+    bit expected;
+    bit [31:0] data;
+    string what;
+    delay = 35;
+    for (int step = 0; step < WAIT_DISABLE_STEPS; step++) begin
+      what = $sformatf("TONE_WAIT against a disable, step %0d", step);
+      wait_slot_start(400 + step, what, reference);
+      clk_cycles(delay);
+      write_word(CTRL_ADDRESS, mini_ctrl(1'b0));
+      poll(STATUS_ADDRESS, STATUS_ACTIVE, 32'h0, 20000);
+      wait_tones();
+      held = first_held(reference);
+      length = 0;
+      if (held >= 0) while (wait_held.exists(held + length) && wait_held[held + length]) length++;
+
+      // a stall that the disable did not cut has its full length, at least 3
+      expected = length >= 3;
+      read_word(STATUS_ADDRESS, data);
+      if (((data & STATUS_TONE_WAIT) != 0) != expected || (data & STATUS_ACTIVE) != 0)
+        complain($sformatf("mismatch: %s: STATUS %h after a stall of %0d cycles cut by the disable", what, data, length));
+      if (lengths.exists(int'(length))) lengths[int'(length)]++;
+      else lengths[int'(length)] = 1;
+      hclk_cycles(100);
+      read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, expected ? STATUS_TONE_WAIT : 32'h0);
+      clk_cycles(2000);
+      target = 1 + step % 4;
+      delay = delay + target - int'(length);
+      if (length == 0) delay = delay + 4;
+      if (delay < 0) delay = 0;
+    end
+    wait_log = 1'b0;
+    foreach (lengths[i]) $display("TONE_WAIT against a disable: %0d stalls of %0d cycles", lengths[i], i);
+    $display("TONE_WAIT: %0d STATUS reads saw ACTIVE with the old counts through an enable", wait_rise_reads);
+    if (!lengths.exists(2) || !lengths.exists(3))
+      complain("the disable sweep did not end a stall after both 2 and 3 cycles");
+  endtask
+
+  // A tone offered through rst_n with ENABLE 0 meets tone_ready 0 in the first cycle out of reset, while the
+  // engine is off; the reset clears the bit and the off engine does not set it.
+  task automatic check_tone_wait_engine_off();
+    longint rise;
+    longint held;
+    longint accepted;
+    longint reference;
+    bit [32:0] words[$];
+    wait_slot_start(500, "TONE_WAIT before rst_n", reference);
+    wait_tones();
+    take_report(words);
+    wait_log = 1'b0;
+    disable_engine(mini_ctrl(1'b0));
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_TONE_WAIT);
+    start_wait_log();
+    accepted = u_tone.accepted;
+    @(negedge clk);
+    rst_n = 1'b0;
+    release_clk_reset_after(reset_minimum);
+    while (!u_tone.u_reset.held()) @(posedge clk);
+    u_tone.push(4'd0, MINI_LAST_TONE, '0);
+    while (rst_n !== 1'b1) @(posedge clk);
+    rise = wait_clk_edge;
+    wait_tones(20000);
+    clk_cycles(20);
+    wait_log = 1'b0;
+    held = first_held(rise);
+    if (held < 0 || u_tone.accepted != accepted + 1)
+      complain($sformatf("the tone offered through rst_n was not held after it (first held cycle %0d, %0d tones taken)",
+                         held - rise, u_tone.accepted - accepted));
+    wait_engine_back(1'b0);
+    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
+  endtask
+
+  // tones offered back to back while the engine becomes active: each is taken, none waits, and the bit stays
+  // clear, although the port registers still hold a tone of the last inactive cycle when the engine starts
+  task automatic check_tone_wait_enable_stream();
+    ahb_transfer item;
+    longint earliest;
+    longint latest;
+    longint last_valid;
+    longint n;
+    disable_engine(mini_ctrl(1'b0));
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE, 32'h0);
+    start_wait_log();
+    for (int i = 0; i < MINI_LAST_TONE; i++) u_tone.push(4'd5, 12'(i), 64'(i));
+    wait_accepted(40);
+    u_report.resync();
+    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
+    item = new(STATUS_ADDRESS, 1'b0, '0, 3'd2);
+    item.checked = 1'b0;
+    u_ahb.issue(item);
+    ahb_wait(item);
+    wait_tones();
+    clk_cycles(20);
+    wait_log = 1'b0;
+    last_valid = -1;
+    if (wait_valid.last(n)) begin
+      do begin
+        if (wait_valid[n]) begin
+          last_valid = n;
+          break;
+        end
+      end while (wait_valid.prev(n));
+    end
+    if (!status_edges(item, earliest, latest) || (item.read_data & STATUS_ACTIVE) == 0 || latest >= last_valid)
+      complain($sformatf("TONE_WAIT over an enable: STATUS %h after clk edge %0d, the last tone offered at %0d, so the stream did not span the enable",
+                         item.read_data, latest, last_valid));
+    if ((item.read_data & STATUS_TONE_WAIT) != 0 || first_held(0) >= 0)
+      complain($sformatf("mismatch: TONE_WAIT over an enable: STATUS %h, first waiting tone at clk edge %0d", item.read_data,
+                         first_held(0)));
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_ACTIVE);
+    disable_engine(mini_ctrl(1'b0));
+  endtask
+
+  task automatic run_tone_wait_test();
+    clear_table();
+    for (int t = 0; t < 4; t++) begin
+      write_entry(t, wait_entry(2'(t)));
+      write_entry(4 + t, short_entry(2'(t)));
+    end
+    write_word(CTRL_ADDRESS, mini_ctrl(1'b0));
+    check_tone_wait_set();
+    check_tone_wait_disable();
+    check_tone_wait_enable_stream();
+    check_tone_wait_engine_off();
+    write_word(CTRL_ADDRESS, CTRL_RESET);
+  endtask
+
+  // rst_n alone while the tone stream waits on a held report: the bit is clear once the engine is back
+  task automatic reset_clk_domain_in_tone_wait();
+    longint start;
+    clear_table();
+    for (int t = 0; t < 4; t++) write_entry(t, mini_entry(2'(t)));
+    enable_engine(mini_ctrl(1'b0));
+    u_report.hold = 1'b1;
+    for (int s = 0; s < 3; s++) push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
+    start = u_tone.cycle;
+    while (u_tone.stall_cycles < 100 && u_tone.cycle - start < 40000) @(posedge clk);
+    if (u_tone.stall_cycles < 100) complain("tone_ready did not fall with a report held back");
+    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_ACTIVE | STATUS_TONE_WAIT);
+    @(negedge clk);
+    rst_n = 1'b0;
+    release_clk_reset_after(reset_minimum);
+    u_tone.flush();
+    while (rst_n !== 1'b1) @(posedge clk);
+    u_report.hold = 1'b0;
+    wait_engine_back(1'b1);
+    read_check(STATUS_ADDRESS, STATUS_FIELDS, STATUS_ACTIVE);
+    u_report.resync();
+    disable_engine(mini_ctrl(1'b0));
+    write_word(CTRL_ADDRESS, CTRL_RESET);
+  endtask
