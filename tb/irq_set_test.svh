  // IRQ_SET of release 2.1

  // IRQ read in every hclk cycle around one write; each read must give the bits as they stand after the edge of
  // its address phase, and the reads next to the write on both sides must be among them
  task automatic irq_stream_around(ahb_transfer item, bit [2:0] old_bits, bit [2:0] new_bits, string what);
    bit seen_before;
    bit seen_after;
    seen_before = 1'b0;
    seen_after = 1'b0;
    start_irq_stream();
    hclk_cycles(3);
    u_ahb.issue(item);
    hclk_cycles(6);
    stop_irq_stream();
    ahb_wait(item);
    if (item.response != OKAY || item.waits != 0)
      complain($sformatf("%s: %s with %0d wait states", what, response_name(item.response), item.waits));
    foreach (irq_stream[i]) begin
      bit [31:0] expected;
      expected = irq_stream[i].address_cycle >= item.end_cycle ? 32'(new_bits) : 32'(old_bits);
      if (irq_stream[i].response != OKAY || irq_stream[i].unknown || irq_stream[i].read_data != expected)
        complain($sformatf("mismatch: %s: IRQ read with its address phase at hclk edge %0d reads %h, expected %h (write ended at %0d)",
                           what, irq_stream[i].address_cycle, irq_stream[i].read_data, expected, item.end_cycle));
      if (irq_stream[i].address_cycle == item.end_cycle - 2) seen_before = 1'b1;
      if (irq_stream[i].address_cycle == item.end_cycle) seen_after = 1'b1;
    end
    if (!seen_before || !seen_after) complain($sformatf("%s: the IRQ reads missed the edge of the write", what));
  endtask

  // each bit alone, with its enable and with every other enable
  task automatic check_irq_set_bits();
    ahb_transfer item;
    longint edge_cycle;
    bit [2:0] bit_value;
    bit [2:0] enable;
    string what;
    write_word(IRQ_ADDRESS, 32'h7);
    for (int b = 0; b < 3; b++) begin
      for (int enabled = 0; enabled < 2; enabled++) begin
        bit_value = 3'(1 << b);
        enable = enabled ? bit_value : ~bit_value;
        what = $sformatf("IRQ_SET bit %0d with IRQ_EN %b", b, enable);
        write_word(IRQ_ENABLE_ADDRESS, 32'(enable));
        check_irq(1'b0, {"before ", what});
        irq_rise = -1;
        irq_fall = -1;
        item = new(IRQ_SET_ADDRESS, 1'b1, 32'(bit_value), 3'd2);
        irq_stream_around(item, 3'b000, bit_value, what);
        if (enabled && (irq_rise != item.end_cycle || irq !== 1'b1))
          complain($sformatf("%s: irq rose in hclk cycle %0d, the write ended in %0d", what, irq_rise, item.end_cycle));
        if (!enabled && (irq_rise >= 0 || irq !== 1'b0))
          complain($sformatf("%s: irq rose in hclk cycle %0d with the bit masked", what, irq_rise));

        // set again, then the enable and a clear move irq at the edges of their writes
        timed_write(IRQ_SET_ADDRESS, 32'(bit_value), edge_cycle);
        read_check(IRQ_ADDRESS, '1, 32'(bit_value));
        if (!enabled) begin
          timed_write(IRQ_ENABLE_ADDRESS, 32'(bit_value), edge_cycle);
          if (irq_rise != edge_cycle || irq !== 1'b1)
            complain($sformatf("%s: irq rose in hclk cycle %0d, the write of IRQ_EN ended in %0d", what, irq_rise, edge_cycle));
        end
        item = new(IRQ_ADDRESS, 1'b1, 32'(bit_value), 3'd2);
        irq_stream_around(item, bit_value, 3'b000, {what, ", then cleared"});
        if (irq_fall != item.end_cycle || irq !== 1'b0)
          complain($sformatf("%s: irq fell in hclk cycle %0d, the clear ended in %0d", what, irq_fall, item.end_cycle));
      end
    end

    // bits 31:3 are ignored, and the register reads 0 whatever IRQ holds
    write_word(IRQ_ENABLE_ADDRESS, 32'h7);
    item = new(IRQ_SET_ADDRESS, 1'b1, 32'hFFFF_FFF8, 3'd2);
    irq_stream_around(item, 3'b000, 3'b000, "IRQ_SET of bits 31:3");
    check_irq(1'b0, "after IRQ_SET of bits 31:3");
    item = new(IRQ_SET_ADDRESS, 1'b1, 32'h0000_0005, 3'd2);
    irq_stream_around(item, 3'b000, 3'b101, "IRQ_SET of bits 2 and 0");
    item = new(IRQ_SET_ADDRESS, 1'b1, 32'hFFFF_FFFF, 3'd2);
    irq_stream_around(item, 3'b101, 3'b111, "IRQ_SET of all bits");
    item = new(IRQ_SET_ADDRESS, 1'b0, '0, 3'd2);
    ahb_access(item, OKAY, '1, 32'h0);
    if (item.waits != 0) complain($sformatf("read of IRQ_SET took %0d wait states", item.waits));
    read_check(IRQ_ADDRESS, '1, 32'h7);
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // accesses that are not a word write or read of 0x0018 set nothing
  task automatic check_irq_set_errors();
    ahb_transfer first;
    ahb_transfer second;
    bit [15:0] unaligned [3] = '{16'h0019, 16'h001A, 16'h001B};
    write_word(IRQ_ENABLE_ADDRESS, 32'h7);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      write_word(IRQ_SET_ADDRESS, 32'hFFFF_FFFF, ERROR, 3'(size));
      read_check(IRQ_SET_ADDRESS, '1, '0, ERROR, 3'(size));
    end
    foreach (unaligned[i]) begin
      write_word(unaligned[i], 32'hFFFF_FFFF, ERROR);
      read_check(unaligned[i], '1, '0, ERROR);
    end
    write_word(16'h001C, 32'hFFFF_FFFF, ERROR);
    read_check(16'h001C, '1, '0, ERROR);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    check_irq(1'b0, "after ERROR accesses around IRQ_SET");

    // a read of IRQ in the data phase of a set, and of IRQ_SET in the data phase of an ERROR
    first = new(IRQ_SET_ADDRESS, 1'b1, 32'h2, 3'd2);
    second = new(IRQ_ADDRESS, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (second.read_data != 32'h2 || second.waits != 0)
      complain($sformatf("mismatch: IRQ read right after IRQ_SET reads %h", second.read_data));
    first = new(16'h001C, 1'b1, 32'h7, 3'd2);
    first.expected_response = ERROR;
    second = new(IRQ_SET_ADDRESS, 1'b0, '0, 3'd2);
    run_pair(first, second);
    if (first.response != ERROR || second.response != OKAY || second.read_data != 32'h0)
      complain($sformatf("mismatch: 0x001C gave %s and IRQ_SET read after it %s %h", response_name(first.response),
                         response_name(second.response), second.read_data));
    read_check(IRQ_ADDRESS, '1, 32'h2);
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // A write of IRQ_SET swept over the hclk edge at which a slot sets UNSUPPORTED. Even steps set OVERFLOW, which
  // the slot never sets, so UNSUPPORTED must arrive whatever the write does; odd steps set UNSUPPORTED itself.
  // IRQ_EN holds UNSUPPORTED alone, so irq rises at the event's edge in even steps.
  task automatic check_irq_set_against_event();
    bit [32:0] words[$];
    bit [31:0] data;
    ahb_transfer item;
    longint anchor;
    longint reference;
    longint target;
    int offset;
    int outcomes[3];
    clear_table();
    for (int t = 0; t < 4; t++) begin
      write_entry(t, mini_entry(2'(t)));
      write_entry(4 + t, short_entry(2'(t)));
    end
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h2);
    enable_engine(mini_ctrl(1'b0));
    skip_reports();
    irq_rise = -1;
    overflow_anchor(200, anchor);
    take_report(words);
    reference = irq_rise - anchor;
    if (irq_rise < 0) complain("IRQ_SET sweep: the reference slot set no UNSUPPORTED");
    foreach (outcomes[i]) outcomes[i] = 0;
    for (int step = 0; step < 20 && irq_rise >= 0; step++) begin
      bit [2:0] set_bits;
      set_bits = step % 2 == 0 ? 3'b100 : 3'b010;
      write_word(IRQ_ADDRESS, 32'h7);
      irq_rise = -1;
      overflow_anchor(201 + step, anchor);
      target = anchor + reference + (step / 2) % 5 - 2;
      write_at(IRQ_SET_ADDRESS, 32'(set_bits), target, item);
      take_report(words);
      poll(IRQ_ADDRESS, 32'h1, 32'h1, 20000);
      read_word(IRQ_ADDRESS, data);
      if (data != 32'h7 && set_bits[2] || data != 32'h3 && set_bits[1])
        complain($sformatf("mismatch: IRQ_SET sweep step %0d: IRQ_SET %b ended at hclk edge %0d, IRQ reads %h after the report",
                           step, set_bits, item.end_cycle, data));
      if (set_bits[2]) begin
        if (irq_rise < 0) complain($sformatf("IRQ_SET sweep step %0d: irq never rose", step));
        else begin
          offset = int'(item.end_cycle - irq_rise);
          outcomes[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
        end
      end else if (irq_rise < 0 || irq_rise > item.end_cycle)
        complain($sformatf("mismatch: IRQ_SET sweep step %0d: irq rose at hclk edge %0d, the set of UNSUPPORTED ended at %0d",
                           step, irq_rise, item.end_cycle));
    end
    $display("IRQ_SET against UNSUPPORTED: the write ended before the event %0d times, at its edge %0d times, after it %0d times",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      complain("the IRQ_SET sweep did not cross the event's edge");
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
    disable_engine(mini_ctrl(1'b0));
  endtask

  task automatic run_irq_set_test();
    check_irq_set_bits();
    check_irq_set_errors();
    check_irq_set_against_event();
  endtask

  // resets alone in mid-traffic, for the resets run

  // rst_n alone: bits that IRQ_SET raised stay, and IRQ_SET is served while the clk domain is in reset
  task automatic reset_clk_domain_with_irq_set();
    ahb_transfer item;
    clear_table();
    for (int t = 0; t < 4; t++) write_entry(t, mini_entry(2'(t)));
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h4);
    enable_engine(mini_ctrl(1'b0));
    write_word(IRQ_SET_ADDRESS, 32'h4);
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_accepted(20);
    @(negedge clk);
    rst_n = 1'b0;
    release_clk_reset_after(reset_minimum);
    u_tone.flush();
    hclk_cycles(4);
    read_check(HSTATUS_ADDRESS, 32'h1, 32'h1);
    item = new(IRQ_SET_ADDRESS, 1'b1, 32'h2, 3'd2);
    ahb_access(item, OKAY, '0, '0);
    if (item.waits != 0) complain($sformatf("IRQ_SET write during rst_n took %0d wait states", item.waits));
    read_check(IRQ_ADDRESS, 32'h6, 32'h6);
    if (irq !== 1'b1) complain($sformatf("irq %b with OVERFLOW set by IRQ_SET and enabled, during rst_n", irq));
    while (rst_n !== 1'b1) @(posedge clk);
    wait_engine_back(1'b1);
    u_report.resync();
    read_check(IRQ_ADDRESS, 32'h6, 32'h6);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h4);
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
    disable_engine(mini_ctrl(1'b0));
  endtask

  // hrst_n alone: every bit clears, a set in the last cycle of reset is ignored and one in the first cycle after
  // it is taken
  task automatic reset_hclk_domain_with_irq_set();
    ahb_transfer ignored;
    ahb_transfer first;
    write_word(IRQ_ADDRESS, 32'h7);
    u_report.resync();
    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
    poll(STATUS_ADDRESS, STATUS_ACTIVE, STATUS_ACTIVE, 20000);
    write_word(IRQ_ENABLE_ADDRESS, 32'h7);
    write_word(IRQ_SET_ADDRESS, 32'h7);
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_accepted(20);
    @(negedge hclk);
    hrst_n = 1'b0;
    release_hclk_reset_after(reset_minimum);
    hclk_cycles(4);
    if (irq !== 1'b0) complain($sformatf("irq %b while hrst_n holds the hclk domain after IRQ_SET", irq));
    ignored = new(IRQ_SET_ADDRESS, 1'b1, 32'h7, 3'd2);
    ahb_access(ignored, OKAY, '0, '0);
    wait (hrst_n === 1'b1);
    hclk_cycles(3);
    ignored = new(IRQ_SET_ADDRESS, 1'b1, 32'h1, 3'd2);
    first = new(IRQ_SET_ADDRESS, 1'b1, 32'h4, 3'd2);
    u_ahb.issue(ignored);
    u_ahb.issue(first);
    ahb_wait(first);
    if (first.address_cycle != ignored.address_cycle + 1)
      complain($sformatf("IRQ_SET writes around the end of hrst_n were not back to back: hclk cycles %0d and %0d",
                         ignored.address_cycle, first.address_cycle));
    read_check(IRQ_ADDRESS, '1, 32'h4);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
    if (irq !== 1'b0) complain($sformatf("irq %b with IRQ_EN at its reset value", irq));
    write_word(IRQ_ADDRESS, 32'h7);
    wait_tones();
    poll(STATUS_ADDRESS, STATUS_ACTIVE, 32'h0, 20000);
    clk_cycles(3000);
  endtask
