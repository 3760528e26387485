  // register file, windows, errors and interrupts

  // entry, unsupported flag and peak of a record; the other flags of an unsupported record are not specified
  localparam bit [31:0] RECORD_KNOWN = 32'h00FF_01FF;

  bit irq_watch = 1'b0;
  bit irq_seen = 1'b0;

  always @(negedge hclk) begin
    if (irq_watch && irq === 1'b1) irq_seen = 1'b1;
  end

  task automatic check_irq(bit level, string what);
    hclk_cycles(3);
    if (irq !== level) complain($sformatf("mismatch: irq %b, expected %b %s", irq, level, what));
  endtask

  task automatic run_pair(ahb_transfer first, ahb_transfer second);
    @(posedge hclk);
    u_ahb.issue(first);
    u_ahb.issue(second);
    ahb_wait(second);
    if (!first.done) complain("pipelined transfer out of order");
  endtask

  task automatic check_reset_values();
    poll(HSTATUS_ADDRESS, 32'h1, 32'h0, 10000);
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
    read_check(HSTATUS_ADDRESS, 32'h1, 32'h0);
    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
    read_check(PERF_ADDRESS, '1, 32'h0);
    read_check(IRQ_SET_ADDRESS, '1, 32'h0);
    if (irq !== 1'b0) complain($sformatf("irq is %b after reset", irq));
  endtask

  task automatic check_ctrl_and_irq_registers();
    ahb_transfer first;
    ahb_transfer second;

    // ctrl fields
    write_word(CTRL_ADDRESS, 32'hFFFF_FFF0);
    read_check(CTRL_ADDRESS, CTRL_FIELDS, 32'h0FFF_0070);
    write_word(CTRL_ADDRESS, 32'h0ABC_0050);
    read_check(CTRL_ADDRESS, '1, 32'h0ABC_0050);
    write_word(CTRL_ADDRESS, 32'h0543_0022);
    read_check(CTRL_ADDRESS, '1, 32'h0543_0022);

    // interrupt enable, and write-one-to-clear on bits that are already clear
    write_word(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h7);
    check_irq(1'b0, "with IRQ clear and IRQ_EN set");
    write_word(IRQ_ADDRESS, 32'hFFFF_FFFF);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);

    // read-only registers ignore writes
    write_word(HSTATUS_ADDRESS, 32'hFFFF_FFFF);
    read_check(HSTATUS_ADDRESS, 32'h1, 32'h0);
    write_word(STATUS_ADDRESS, 32'hFFFF_FFFF);
    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
    write_word(PERF_ADDRESS, 32'hFFFF_FFFF);
    read_check(PERF_ADDRESS, '1, 32'h0);

    // back to back, with the read in the write's data phase
    first = new(CTRL_ADDRESS, 1'b1, 32'h0321_0040, 3'd2);
    second = new(CTRL_ADDRESS, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (second.read_data != 32'h0321_0040) complain($sformatf("mismatch: CTRL read right after its write: %h", second.read_data));
    if (first.waits != 0 || second.waits != 0) complain("wait states on back-to-back CTRL accesses");
    first = new(IRQ_ENABLE_ADDRESS, 1'b1, 32'h2, 3'd2);
    second = new(IRQ_ENABLE_ADDRESS, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (second.read_data != 32'h2) complain($sformatf("mismatch: IRQ_EN read right after its write: %h", second.read_data));
    first = new(IRQ_ENABLE_ADDRESS, 1'b1, 32'hFFFF_FFFC, 3'd2);
    second = new(IRQ_ENABLE_ADDRESS, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (second.read_data != 32'h4) complain($sformatf("mismatch: IRQ_EN read right after its write: %h", second.read_data));
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
    write_word(CTRL_ADDRESS, CTRL_RESET);
  endtask

  task automatic check_errors();
    ahb_transfer first;
    ahb_transfer second;
    bit [15:0] unmapped [20] = '{16'h0028, 16'h001C, 16'h0020, 16'h0024, 16'h0040, 16'h0100, 16'h0800, 16'h0FFC,
                                 16'h1100, 16'h1104, 16'h1800, 16'h1FFC, 16'h2400, 16'h3000, 16'h3FFC, 16'h5000,
                                 16'h6000, 16'h8000, 16'hC000, 16'hFFFC};
    bit [15:0] targets [7] = '{CTRL_ADDRESS, IRQ_ENABLE_ADDRESS, STATUS_ADDRESS, PERF_ADDRESS, TABLE_ADDRESS + 16'h0008,
                               SINE_ADDRESS + 16'h0010, IRQ_SET_ADDRESS};

    // sizes other than a word
    foreach (targets[t]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        write_word(targets[t], 32'h1234_5678, ERROR, 3'(size));
        read_check(targets[t], '1, '0, ERROR, 3'(size));
      end
    end
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
    read_check(IRQ_ADDRESS, '1, 32'h0);

    // addresses not listed
    foreach (unmapped[i]) begin
      write_word(unmapped[i], 32'hFFFF_FFFF, ERROR);
      read_check(unmapped[i], '1, '0, ERROR);
    end
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
    read_check(IRQ_ADDRESS, '1, 32'h0);

    // the transfer held during an ERROR goes ahead after it
    first = new(16'h001C, 1'b0, '0, 3'd2);
    first.expected_response = ERROR;
    second = new(CTRL_ADDRESS, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (first.response != ERROR) complain("read of 0x001C not answered with ERROR");
    if (second.response != OKAY || second.read_data != CTRL_RESET) complain("CTRL read after an ERROR went wrong");

    // transfers that are not for this slave, and idle transfers, are ignored
    first = new(CTRL_ADDRESS, 1'b1, 32'h0111_0061, 3'd2);
    first.sel = 1'b0;
    ahb_access(first, OKAY, '0, '0);
    second = new(CTRL_ADDRESS, 1'b1, 32'h0222_0061, 3'd2);
    second.trans = 2'b00;
    ahb_access(second, OKAY, '0, '0);
    if (first.response != OKAY || first.waits != 0 || second.response != OKAY || second.waits != 0)
      complain("unselected or idle transfer not answered with a zero-wait OKAY");
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
  endtask

  task automatic check_table_window();
    random_source pattern;
    bit [45:0] values [32];
    bit [45:0] value;
    bit [31:0] staged;
    ahb_transfer first;
    ahb_transfer second;
    pattern = new(seed + 40);
    for (int e = 0; e < 32; e++) begin
      values[e] = {14'(pattern.next()), pattern.next()};
      write_entry(e, values[e]);
    end
    for (int e = 0; e < 32; e++) check_entry(e, values[e]);

    // a write to +0 is only staged, and the later of two is kept
    value = {14'h2A5C, 32'h0F1E_2D3C};
    write_word(TABLE_ADDRESS + 16'd40, 32'hDEAD_BEEF);
    check_entry(5, values[5]);
    write_word(TABLE_ADDRESS + 16'd40, value[31:0]);
    check_entry(5, values[5]);
    write_word(TABLE_ADDRESS + 16'd44, {18'b0, value[45:32]});
    check_entry(5, value);
    write_word(TABLE_ADDRESS + 16'd44, 32'h0000_1357);
    check_entry(5, {14'h1357, value[31:0]});

    // a read in the data phase of a window write
    staged = 32'h5A5A_0F0F;
    write_word(TABLE_ADDRESS + 16'd48, staged);
    first = new(TABLE_ADDRESS + 16'd52, 1'b1, 32'h0000_0C3A, 3'd2);
    second = new(TABLE_ADDRESS + 16'd48, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (first.response != OKAY || second.response != OKAY || second.read_data != staged)
      complain($sformatf("mismatch: table read right after its write: %h", second.read_data));
    check_entry(6, {14'h0C3A, staged});
  endtask

  task automatic check_sine_and_twiddle_windows();
    load_sine();
    for (int k = 0; k < 256; k++) read_check(SINE_ADDRESS + 16'(4 * k), '1, sine_word(k));

    // parts 0 and 1 are staged until part 2 writes the whole word; part 3 reads 0
    load_twiddle(1);
    write_word(TWIDDLE_ADDRESS + 16'h0070, 32'h1111_2222);
    write_word(TWIDDLE_ADDRESS + 16'h0074, 32'h3333_4444);
    read_check(TWIDDLE_ADDRESS + 16'h0070, '1, twiddle_part(7));
    read_check(TWIDDLE_ADDRESS + 16'h0074, '1, twiddle_part(14));
    read_check(TWIDDLE_ADDRESS + 16'h0078, '1, twiddle_part(21));
    write_word(TWIDDLE_ADDRESS + 16'h0078, 32'h5555_6666);
    read_check(TWIDDLE_ADDRESS + 16'h0070, '1, 32'h1111_2222);
    read_check(TWIDDLE_ADDRESS + 16'h0074, '1, 32'h3333_4444);
    read_check(TWIDDLE_ADDRESS + 16'h0078, '1, 32'h5555_6666);
    read_check(TWIDDLE_ADDRESS + 16'h007C, '1, 32'h0);
    write_word(TWIDDLE_ADDRESS + 16'h007C, 32'hFFFF_FFFF);
    read_check(TWIDDLE_ADDRESS + 16'h007C, '1, 32'h0);
    read_check(TWIDDLE_ADDRESS + 16'h0078, '1, 32'h5555_6666);
    for (int part = 0; part < 3; part++) write_word(TWIDDLE_ADDRESS + 16'(16 * 7 + 4 * part), twiddle_part((part + 1) * 7));
    for (int k = 0; k < 256; k += 5) begin
      for (int part = 0; part < 4; part++)
        read_check(TWIDDLE_ADDRESS + 16'(16 * k + 4 * part), '1, part == 3 ? 32'h0 : twiddle_part((part + 1) * k));
    end
  endtask

  task automatic enable_engine(bit [31:0] ctrl);
    u_report.resync();
    write_word(CTRL_ADDRESS, ctrl | 32'h1);
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
  endtask

  task automatic disable_engine(bit [31:0] ctrl);
    write_word(CTRL_ADDRESS, ctrl & ~32'h1);
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h0, 200000);
  endtask

  task automatic check_while_enabled();
    bit [31:0] data;
    clear_table();
    for (int t = 0; t < 4; t++) write_entry(t, mini_entry(2'(t)));
    write_entry(4, short_entry(2'd0));
    write_entry(9, short_entry(2'd2));
    write_word(CTRL_ADDRESS, mini_ctrl(1'b0));
    enable_engine(mini_ctrl(1'b0));
    read_check(CTRL_ADDRESS, '1, mini_ctrl(1'b1));

    // while enabled a write changes only ENABLE
    write_word(CTRL_ADDRESS, ctrl_word(1'b1, 1'b1, 3'd5, 12'h123));
    read_check(CTRL_ADDRESS, '1, mini_ctrl(1'b1));
    write_word(CTRL_ADDRESS, ctrl_word(1'b0, 1'b1, 3'd5, 12'h123));
    read_check(CTRL_ADDRESS, '1, mini_ctrl(1'b0));
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h0, 20000);
    enable_engine(mini_ctrl(1'b0));

    // sine and twiddle give ERROR and keep their contents, the table stays open
    read_check(SINE_ADDRESS + 16'h000C, '1, '0, ERROR);
    write_word(SINE_ADDRESS + 16'h000C, 32'hDEAD_BEEF, ERROR);
    for (int part = 0; part < 4; part++) begin
      read_check(TWIDDLE_ADDRESS + 16'(16 * 9 + 4 * part), '1, '0, ERROR);
      write_word(TWIDDLE_ADDRESS + 16'(16 * 9 + 4 * part), 32'hDEAD_BEEF, ERROR);
    end
    check_entry(0, mini_entry(2'd0));
    read_word(STATUS_ADDRESS, data);
    if (data[16] != 1'b1) complain($sformatf("mismatch: STATUS %h without ACTIVE while enabled", data));
  endtask

  // one report of the mini traffic, after which irq and IRQ are checked
  task automatic check_interrupts();
    bit [32:0] words[$];
    bit [31:0] data;

    // slot 0: entry 0 and the unsupported entry 4
    write_word(IRQ_ENABLE_ADDRESS, 32'h3);
    skip_reports();
    push_slot(6000.0, 11);
    take_report(words);
    if (words.size() != 5 || words[0][31:0] != 32'h0000_0200 || words[1][8:0] != 9'h000 ||
        (words[3][31:0] & RECORD_KNOWN) != 32'h0000_0104 || words[4] != {1'b1, 32'h0})
      complain($sformatf("mismatch: slot 0 report with entries 0 and 4 (unsupported):%s", show_report(words)));
    poll(IRQ_ADDRESS, 32'h7, 32'h3, 20000);
    check_irq(1'b1, "with both IRQ bits set");
    read_word(STATUS_ADDRESS, data);
    if (data[15:8] != 8'd1 || data[16] != 1'b1) complain($sformatf("mismatch: STATUS %h after one unsupported resource", data));

    // each bit clears alone
    write_word(IRQ_ADDRESS, 32'h1);
    read_check(IRQ_ADDRESS, '1, 32'h2);
    check_irq(1'b1, "with UNSUPPORTED set");
    write_word(IRQ_ADDRESS, 32'h2);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    check_irq(1'b0, "after both bits were cleared");

    // slot 1: REPORT alone, and the enable masks it
    write_word(IRQ_ENABLE_ADDRESS, 32'h2);
    push_slot(6000.0, 12);
    take_report(words);
    poll(IRQ_ADDRESS, 32'h7, 32'h1, 20000);
    check_irq(1'b0, "with REPORT set and only UNSUPPORTED enabled");
    write_word(IRQ_ENABLE_ADDRESS, 32'h1);
    check_irq(1'b1, "with REPORT set and enabled");
    write_word(IRQ_ADDRESS, 32'h1);
    check_irq(1'b0, "after REPORT was cleared");

    // slot 2: entry 2 and the unsupported entry 9, UNSUPPORTED alone enabled
    write_word(IRQ_ENABLE_ADDRESS, 32'h2);
    push_slot(6000.0, 13);
    take_report(words);
    if (words.size() != 5 || (words[3][31:0] & RECORD_KNOWN) != 32'h0000_0109)
      complain($sformatf("mismatch: slot 2 report:%s", show_report(words)));
    poll(IRQ_ADDRESS, 32'h7, 32'h3, 20000);
    check_irq(1'b1, "with UNSUPPORTED set and enabled");
    write_word(IRQ_ADDRESS, 32'h3);
    check_irq(1'b0, "after both bits were cleared");
    read_word(STATUS_ADDRESS, data);
    if (data[15:8] != 8'd2) complain($sformatf("mismatch: STATUS %h after two unsupported resources", data));
    push_slot(6000.0, 14);
    take_report(words);
    write_word(IRQ_ADDRESS, 32'h3);

    // one group in each of four slots: no interval within a slot yet
    read_check(PERF_ADDRESS, '1, {16'd4, 16'd0});
  endtask

  // a clear in the cycle in which REPORT is set leaves it set: sweep the clear across the set
  task automatic check_set_wins();
    bit [32:0] words[$];
    bit [31:0] data;
    int kept;
    int cleared;
    kept = 0;
    cleared = 0;
    write_word(IRQ_ENABLE_ADDRESS, 32'h1);
    u_report.hold_last = 1'b1;
    for (int delay = 0; delay < 16; delay++) begin
      push_slot(6000.0, 20 + delay);
      wait_tones();
      while (!(u_report.valid_seen && last_offered())) @(posedge clk);
      clk_cycles(5);
      @(posedge hclk);
      irq_seen = 1'b0;
      irq_watch = 1'b1;
      u_report.hold_last = 1'b0;
      while (!(u_report.valid_seen && last_offered() && report_ready === 1'b1)) @(posedge clk);
      u_report.hold_last = 1'b1;
      hclk_cycles(delay);
      write_word(IRQ_ADDRESS, 32'h1);
      hclk_cycles(4);
      irq_watch = 1'b0;
      read_word(IRQ_ADDRESS, data);
      if (data[0]) begin
        kept = kept + 1;
        write_word(IRQ_ADDRESS, 32'h1);
      end else begin
        cleared = cleared + 1;
        if (!irq_seen) complain($sformatf("IRQ.REPORT lost: cleared %0d hclk cycles after the last word without ever being set", delay));
      end
      take_report(words);
    end
    u_report.hold_last = 1'b0;
    read_check(PERF_ADDRESS, '1, {16'd20, 16'd0});
    $display("set and clear sweep: REPORT kept %0d times, cleared %0d times", kept, cleared);
    if (kept == 0 || cleared == 0) complain("the set and clear sweep did not cross the set");
  endtask

  function automatic bit last_offered();
    return report_last === 1'b1;
  endfunction

  // 8 or 9 unsupported entries on tags 0 to 2 and none on tag 3, until the counter saturates
  task automatic check_overflow_and_saturation();
    bit [32:0] words[$];
    bit [31:0] data;
    disable_engine(mini_ctrl(1'b0));
    for (int e = 0; e < 32; e++) begin
      if (e < 9) write_entry(e, short_entry(2'd0));
      else if (e < 17) write_entry(e, short_entry(2'd1));
      else if (e < 25) write_entry(e, short_entry(2'd2));
      else write_entry(e, '0);
    end
    write_word(IRQ_ADDRESS, 32'h3);
    enable_engine(mini_ctrl(1'b0));
    skip_reports();
    for (int slot = 0; slot < 44; slot++) push_slot(3000.0, 50);
    for (int slot = 0; slot < 44; slot++) begin
      take_report(words);
      case (slot % 4)
        0: begin
          if (words[0][31:0] != {16'h0, 4'h1, 4'h8, 8'(slot)})
            complain($sformatf("mismatch: overflow header %h in slot %0d", words[0][31:0], slot));
          for (int r = 0; r < 8 && 2 * r + 1 < words.size(); r++)
            if ((words[2 * r + 1][31:0] & RECORD_KNOWN) != 32'h100 + 32'(r))
              complain($sformatf("mismatch: slot %0d record %0d word %h", slot, r, words[2 * r + 1][31:0]));
        end
        1, 2: if (words[0][31:0] != {16'h0, 4'h0, 4'h8, 8'(slot)})
          complain($sformatf("mismatch: header %h in slot %0d", words[0][31:0], slot));
        3: if (words.size() != 1 || words[0] != {1'b1, 16'h0, 8'h0, 8'(slot)})
          complain($sformatf("mismatch: empty slot %0d report:%s", slot, show_report(words)));
      endcase
    end
    read_word(STATUS_ADDRESS, data);
    if (data[15:8] != 8'd255) complain($sformatf("mismatch: STATUS.UNSUPPORTED %0d after 264 or more, expected 255", data[15:8]));
    read_check(IRQ_ADDRESS, '1, 32'h7);
    read_check(PERF_ADDRESS, '1, 32'h0);
    write_word(IRQ_ADDRESS, 32'h7);
    disable_engine(mini_ctrl(1'b0));
    read_check(SINE_ADDRESS + 16'h000C, '1, sine_word(3));
    for (int part = 0; part < 3; part++) read_check(TWIDDLE_ADDRESS + 16'(16 * 9 + 4 * part), '1, twiddle_part((part + 1) * 9));
  endtask

  // the clk-domain targets while rst_n holds the clk domain in reset
  task automatic check_clk_domain_in_reset();
    bit [45:0] entry;
    ahb_transfer item;
    read_entry(3, entry);
    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_TONE_WAIT);
    @(negedge clk);
    rst_n = 1'b0;
    hclk_cycles(4);
    read_check(HSTATUS_ADDRESS, 32'h1, 32'h1);
    item = new(IRQ_SET_ADDRESS, 1'b1, 32'h2, 3'd2);
    ahb_access(item, OKAY, '0, '0);
    if (item.waits != 0) complain($sformatf("IRQ_SET write with the clk domain in reset took %0d wait states", item.waits));
    read_check(IRQ_ADDRESS, '1, 32'h2);
    write_word(IRQ_ADDRESS, 32'h2);
    read_check(STATUS_ADDRESS, '1, '0, ERROR);
    write_word(STATUS_ADDRESS, 32'h0, ERROR);
    read_check(PERF_ADDRESS, '1, '0, ERROR);
    read_check(TABLE_ADDRESS + 16'd24, '1, '0, ERROR);
    write_word(TABLE_ADDRESS + 16'd24, 32'hFFFF_FFFF, ERROR);
    write_word(TABLE_ADDRESS + 16'd28, 32'hFFFF_FFFF, ERROR);
    read_check(SINE_ADDRESS + 16'h0004, '1, '0, ERROR);
    write_word(SINE_ADDRESS + 16'h0004, 32'h0, ERROR);
    read_check(TWIDDLE_ADDRESS + 16'h0018, '1, '0, ERROR);
    write_word(TWIDDLE_ADDRESS + 16'h0018, 32'h0, ERROR);
    write_word(CTRL_ADDRESS, 32'h0123_0030);
    read_check(CTRL_ADDRESS, '1, 32'h0123_0030);
    hclk_cycles(40);
    @(negedge clk);
    rst_n = 1'b1;
    poll(HSTATUS_ADDRESS, 32'h1, 32'h0, 10000);
    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
    read_check(PERF_ADDRESS, '1, 32'h0);
    check_entry(3, entry);
    read_check(SINE_ADDRESS + 16'h0004, '1, sine_word(1));
    read_check(TWIDDLE_ADDRESS + 16'h0018, '1, twiddle_part(3));
    write_word(CTRL_ADDRESS, CTRL_RESET);
  endtask

  // Where the design's clk period hides the copy's wait or a busy handshake from the bus, both sweeps run once
  // more at release 2.0's clk period, at which both show, and the design's period returns afterwards.
  localparam real SECOND_CLK_PERIOD = 0.9042;

  task automatic check_crossings_at_second_period();
    real design_period;
    if (copy_wait_shows() && handshake_busy_shows()) return;
    design_period = clk_period;
    set_clk_period(SECOND_CLK_PERIOD);
    if (!copy_wait_shows() || !handshake_busy_shows())
      complain($sformatf("crossings: clk %0.4f ns does not show both the copy's wait and a busy handshake", clk_period));
    check_status_timing();
    check_pipelined_reads();
    set_clk_period(design_period);
  endtask

  task automatic run_ahb_test();
    check_reset_values();
    check_ctrl_and_irq_registers();
    check_errors();
    check_table_window();
    check_sine_and_twiddle_windows();
    check_while_enabled();
    check_interrupts();
    check_set_wins();
    check_overflow_and_saturation();
    check_clk_domain_in_reset();
    check_copy_sweep();
    check_status_timing();
    run_overflow_test();
    run_irq_set_test();
    run_tone_wait_test();
    check_pipelined_reads();
    check_crossings_at_second_period();
    check_left_out_tones();
  endtask
