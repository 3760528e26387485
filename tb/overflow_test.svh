  // IRQ.OVERFLOW of release 1.1, against the slot's active entries and against UNSUPPORTED, which crosses the
  // same way

  localparam int OVERFLOW_BIT = 2;
  localparam int OVERFLOW_SLOTS = 8;
  localparam int OVERFLOW_WINDOW = 600;

  typedef enum int {
    FILL_EXACT,
    FILL_OVER,
    FILL_BOTH,
    FILL_EMPTY
  } fill_t;

  // a second set on the mini band, so that one tag can hold more than the 6 shifts of comb 8
  function automatic bit [45:0] other_root_entry(bit [1:0] tag, bit [3:0] shift);
    return table_entry(tag, 4'd0, 2'd0, 2'd2, 12'(MINI_FIRST_TONE), 9'd24, 11'd7, shift);
  endfunction

  // exact: 8 supported; over: a ninth behind them; both: the third is the unsupported 24-tone entry and a ninth
  // follows, so the slot sets UNSUPPORTED and OVERFLOW in the same clk cycle
  task automatic write_fill(int first, bit [1:0] tag, fill_t fill);
    bit [45:0] entries[$];
    case (fill)
      FILL_EXACT, FILL_OVER: begin
        for (int shift = 0; shift < 6; shift++) entries.push_back(mini_entry(tag, 4'(shift)));
        entries.push_back(other_root_entry(tag, 4'd0));
        entries.push_back(other_root_entry(tag, 4'd1));
        if (fill == FILL_OVER) entries.push_back(other_root_entry(tag, 4'd2));
      end
      FILL_BOTH: begin
        entries.push_back(mini_entry(tag, 4'd0));
        entries.push_back(mini_entry(tag, 4'd1));
        entries.push_back(short_entry(tag));
        for (int shift = 2; shift < 6; shift++) entries.push_back(mini_entry(tag, 4'(shift)));
        entries.push_back(other_root_entry(tag, 4'd0));
        entries.push_back(other_root_entry(tag, 4'd1));
      end
      default: ;
    endcase
    foreach (entries[i]) write_entry(first + i, entries[i]);
  endtask

  function automatic bit [2:0] fill_bits(fill_t fill);
    case (fill)
      FILL_OVER: return 3'b101;
      FILL_BOTH: return 3'b111;
      default: return 3'b001;
    endcase
  endfunction

  // irq edges, numbered as the master numbers hclk cycles
  longint irq_rise = -1;
  longint irq_fall = -1;
  bit irq_level = 1'b0;

  always @(negedge hclk) begin
    if (irq === 1'b1 && !irq_level) irq_rise = u_ahb.cycle;
    if (irq !== 1'b1 && irq_level) irq_fall = u_ahb.cycle;
    irq_level = irq === 1'b1;
  end

  // IRQ read in every hclk cycle; a read returns the bits as they stand after the edge of its address phase
  bit irq_stream_on = 1'b0;
  ahb_transfer irq_stream[$];

  ahb_transfer irq_stream_item;

  always @(posedge hclk) begin
    if (irq_stream_on) begin
      irq_stream_item = new(IRQ_ADDRESS, 1'b0, '0, 3'd2);
      irq_stream_item.checked = 1'b0;
      irq_stream.push_back(irq_stream_item);
      u_ahb.issue(irq_stream_item);
    end
  end

  task automatic start_irq_stream();
    irq_stream.delete();
    irq_stream_on = 1'b1;
  endtask

  task automatic stop_irq_stream();
    irq_stream_on = 1'b0;
    @(posedge hclk);
    if (irq_stream.size() != 0) ahb_wait(irq_stream[$]);
  endtask

  // every read OKAY and known, UNSUPPORTED and OVERFLOW equal in every read when together is set, each bit
  // set at most once; first gives the address cycle at which each bit was first seen set, or -1
  task automatic judge_irq_stream(string what, bit together, output longint first[3]);
    bit [2:0] seen;
    foreach (first[b]) first[b] = -1;
    seen = '0;
    foreach (irq_stream[i]) begin
      if (irq_stream[i].response != OKAY || irq_stream[i].unknown) begin
        complain($sformatf("%s: IRQ read in hclk cycle %0d not answered OKAY with known data", what,
                           irq_stream[i].address_cycle));
        continue;
      end
      if (irq_stream[i].read_data[31:3] != 0)
        complain($sformatf("mismatch: %s: IRQ reads %h", what, irq_stream[i].read_data));
      if (together && irq_stream[i].read_data[1] != irq_stream[i].read_data[2])
        complain($sformatf("mismatch: %s: IRQ %h in hclk cycle %0d, UNSUPPORTED and OVERFLOW differ", what,
                           irq_stream[i].read_data[2:0], irq_stream[i].address_cycle));
      for (int b = 0; b < 3; b++) begin
        if (irq_stream[i].read_data[b] && first[b] < 0) first[b] = irq_stream[i].address_cycle;
        if (!irq_stream[i].read_data[b] && seen[b])
          complain($sformatf("mismatch: %s: IRQ bit %0d fell in hclk cycle %0d without a clear", what, b,
                             irq_stream[i].address_cycle));
        seen[b] = seen[b] | irq_stream[i].read_data[b];
      end
    end
  endtask

  // write so that the data phase ends at a given hclk edge, with the bus otherwise idle
  task automatic write_at(bit [15:0] address, bit [31:0] data, longint target, output ahb_transfer item);
    item = new(address, 1'b1, data, 3'd2);
    @(negedge hclk);
    if (u_ahb.cycle > target - 3) complain($sformatf("write to %h due at hclk cycle %0d was issued late", address, target));
    while (u_ahb.cycle < target - 3) @(negedge hclk);
    @(posedge hclk);
    u_ahb.issue(item);
    ahb_wait(item);
    if (item.end_cycle != target)
      complain($sformatf("write to %h ended in hclk cycle %0d, due in %0d", address, item.end_cycle, target));
  endtask

  task automatic timed_write(bit [15:0] address, bit [31:0] data, output longint end_cycle);
    ahb_transfer item;
    item = new(address, 1'b1, data, 3'd2);
    ahb_access(item, OKAY, '0, '0);
    end_cycle = item.end_cycle;
  endtask

  // the 16th tone of symbol 0, some 100 clk cycles before the copy starts
  task automatic overflow_anchor(int noise_seed, output longint anchor);
    longint first;
    first = u_tone.accepted;
    push_slot(6000.0, noise_seed);
    while (u_tone.accepted < first + SWEEP_ANCHOR) @(posedge clk);
    @(negedge hclk);
    anchor = u_ahb.cycle;
  endtask

  task automatic check_fill_report(bit [32:0] words[$], fill_t fill, int first, string what);
    bit [31:0] header;
    header = words.size() == 0 ? 32'hFFFF_FFFF : words[0][31:0];
    if (fill == FILL_EMPTY) begin
      if (words.size() != 1 || header[12:8] != 5'd0) complain($sformatf("mismatch: %s: report%s", what, show_report(words)));
    end else if (words.size() != 17 || header[11:8] != 4'd8 || header[12] != (fill != FILL_EXACT))
      complain($sformatf("mismatch: %s: report%s", what, show_report(words)));
    else if (fill == FILL_BOTH && (words[5][31:0] & RECORD_KNOWN) != 32'h100 + 32'(first + 2))
      complain($sformatf("mismatch: %s: record 2 is %h, expected the unsupported entry %0d", what, words[5][31:0],
                         first + 2));
  endtask

  // slots of 8, 9 and 9 entries with an unsupported one, and an empty slot, twice; IRQ read in every hclk
  // cycle from symbol 0 to the report
  task automatic check_overflow_slots();
    bit [32:0] words[$];
    bit [31:0] data;
    longint anchor;
    longint first[3];
    longint edge_cycle;
    fill_t fills[4] = '{FILL_EXACT, FILL_OVER, FILL_BOTH, FILL_EMPTY};
    int bases[4] = '{0, 8, 17, 26};
    bit [2:0] bits;
    string what;
    clear_table();
    for (int tag = 0; tag < 3; tag++) write_fill(bases[tag], 2'(tag), fills[tag]);
    write_word(IRQ_ENABLE_ADDRESS, 32'h4);
    write_word(IRQ_ADDRESS, 32'h7);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    enable_engine(mini_ctrl(1'b0));
    skip_reports();
    for (int slot = 0; slot < OVERFLOW_SLOTS; slot++) begin
      what = $sformatf("overflow slot %0d (%s)", slot, fills[slot % 4].name());
      bits = fill_bits(fills[slot % 4]);
      irq_rise = -1;
      overflow_anchor(80 + slot, anchor);
      start_irq_stream();
      take_report(words);
      poll(IRQ_ADDRESS, 32'h1, 32'h1, 20000);
      stop_irq_stream();
      check_fill_report(words, fills[slot % 4], bases[slot % 4], what);
      judge_irq_stream(what, fills[slot % 4] == FILL_BOTH, first);

      // the bits of the slot's copy, each at most once, OVERFLOW at the edge of UNSUPPORTED and of irq
      read_check(IRQ_ADDRESS, '1, 32'(bits));
      if (bits[OVERFLOW_BIT]) begin
        if (first[OVERFLOW_BIT] < 0 || irq_rise != first[OVERFLOW_BIT])
          complain($sformatf("%s: OVERFLOW first read set in hclk cycle %0d, irq rose in %0d", what,
                             first[OVERFLOW_BIT], irq_rise));
        if (first[OVERFLOW_BIT] >= 0 && first[OVERFLOW_BIT] - anchor > OVERFLOW_WINDOW)
          complain($sformatf("%s: OVERFLOW set %0d hclk cycles after symbol 0", what, first[OVERFLOW_BIT] - anchor));
        $display("%s: OVERFLOW set %0d hclk cycles after the anchor, UNSUPPORTED %0d", what,
                 first[OVERFLOW_BIT] - anchor, first[1] < 0 ? -1 : first[1] - anchor);
      end else if (irq_rise >= 0 || first[OVERFLOW_BIT] >= 0)
        complain($sformatf("%s: OVERFLOW set in hclk cycle %0d, irq rose in %0d", what, first[OVERFLOW_BIT], irq_rise));
      if (fills[slot % 4] == FILL_BOTH && first[1] != first[OVERFLOW_BIT])
        complain($sformatf("%s: UNSUPPORTED set in hclk cycle %0d, OVERFLOW in %0d", what, first[1], first[OVERFLOW_BIT]));

      // the others clear alone; the enable masks irq at the edge of its write, a write of 1 clears
      write_word(IRQ_ADDRESS, 32'h3);
      read_check(IRQ_ADDRESS, '1, 32'(bits & 3'b100));
      if (bits[OVERFLOW_BIT]) begin
        if (irq !== 1'b1) complain($sformatf("%s: irq %b with OVERFLOW set and enabled", what, irq));
        timed_write(IRQ_ENABLE_ADDRESS, 32'h3, edge_cycle);
        if (irq_fall != edge_cycle || irq !== 1'b0)
          complain($sformatf("%s: irq fell in hclk cycle %0d, the write of IRQ_EN 3 ended in %0d", what, irq_fall,
                             edge_cycle));
        timed_write(IRQ_ENABLE_ADDRESS, 32'h4, edge_cycle);
        if (irq_rise != edge_cycle || irq !== 1'b1)
          complain($sformatf("%s: irq rose in hclk cycle %0d, the write of IRQ_EN 4 ended in %0d", what, irq_rise,
                             edge_cycle));
        timed_write(IRQ_ADDRESS, 32'hFFFF_FFFB, edge_cycle);
        read_check(IRQ_ADDRESS, '1, 32'h4);
        timed_write(IRQ_ADDRESS, 32'h4, edge_cycle);
        if (irq_fall != edge_cycle || irq !== 1'b0)
          complain($sformatf("%s: irq fell in hclk cycle %0d, the clear of OVERFLOW ended in %0d", what, irq_fall,
                             edge_cycle));
      end
      read_check(IRQ_ADDRESS, '1, 32'h0);
      check_irq(1'b0, {"after ", what});
    end
    read_word(STATUS_ADDRESS, data);
    if (data[15:8] != 8'd2) complain($sformatf("mismatch: STATUS %h after two slots with one unsupported entry", data));
    disable_engine(mini_ctrl(1'b0));
  endtask

  // the slot of tag 0 (fill both), from an enable; gives the edge of OVERFLOW after the anchor, or -1
  task automatic overflow_reference(int noise_seed, output longint offset);
    bit [32:0] words[$];
    longint anchor;
    longint first[3];
    write_word(IRQ_ADDRESS, 32'h7);
    enable_engine(mini_ctrl(1'b0));
    skip_reports();
    overflow_anchor(noise_seed, anchor);
    start_irq_stream();
    take_report(words);
    poll(IRQ_ADDRESS, 32'h1, 32'h1, 20000);
    stop_irq_stream();
    judge_irq_stream("overflow reference slot", 1'b1, first);
    check_fill_report(words, FILL_BOTH, 0, "overflow reference slot");
    offset = first[OVERFLOW_BIT] < 0 ? -1 : first[OVERFLOW_BIT] - anchor;
    if (offset < 0) complain("overflow reference slot: OVERFLOW not set");
    disable_engine(mini_ctrl(1'b0));
  endtask

  // a clear of OVERFLOW swept over the hclk cycles around its set: the bit stays set where the clear lands at or
  // before the set's edge; irq rises at the set and falls at a later clear
  task automatic check_overflow_set_wins();
    ahb_transfer item;
    longint reference;
    longint anchor;
    longint target;
    longint set_edge;
    bit [31:0] data;
    int outcomes[3];
    clear_table();
    write_fill(0, 2'd0, FILL_BOTH);
    write_word(IRQ_ENABLE_ADDRESS, 32'h4);
    overflow_reference(90, reference);
    foreach (outcomes[i]) outcomes[i] = 0;
    for (int step = 0; step < 14 && reference > 0; step++) begin
      write_word(IRQ_ADDRESS, 32'h7);
      enable_engine(mini_ctrl(1'b0));
      irq_rise = -1;
      irq_fall = -1;
      overflow_anchor(91 + step, anchor);
      target = anchor + reference + (step % 7) - 3;
      write_at(IRQ_ADDRESS, 32'h4, target, item);
      poll(IRQ_ADDRESS, 32'h1, 32'h1, 20000);
      read_word(IRQ_ADDRESS, data);
      set_edge = irq_rise;
      if (set_edge < 0) complain($sformatf("set and clear step %0d: irq never rose", step));
      else if (item.end_cycle <= set_edge) begin
        outcomes[item.end_cycle == set_edge ? 1 : 0]++;
        if (data[2:0] != 3'b111 || irq_fall >= 0)
          complain($sformatf("mismatch: set and clear step %0d: clear in hclk cycle %0d, set in %0d, IRQ %h, irq fell in %0d",
                             step, item.end_cycle, set_edge, data, irq_fall));
      end else begin
        outcomes[2]++;
        if (data[2:0] != 3'b011 || irq_fall != item.end_cycle)
          complain($sformatf("mismatch: set and clear step %0d: clear in hclk cycle %0d, set in %0d, IRQ %h, irq fell in %0d",
                             step, item.end_cycle, set_edge, data, irq_fall));
      end
      disable_engine(mini_ctrl(1'b0));
      wait_tones();
    end
    $display("OVERFLOW set and clear sweep: clear before the set %0d times, in its cycle %0d times, after it %0d times",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      complain("the OVERFLOW set and clear sweep did not cross the set");
    write_word(IRQ_ADDRESS, 32'h7);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // ENABLE written 0 around the copy: the event that the copy found arrives, UNSUPPORTED and OVERFLOW alike, and
  // nothing arrives later
  task automatic check_overflow_disable();
    ahb_transfer item;
    longint reference;
    longint anchor;
    longint first[3];
    int kept;
    int dropped;
    kept = 0;
    dropped = 0;
    clear_table();
    write_fill(0, 2'd0, FILL_BOTH);
    overflow_reference(110, reference);
    for (int step = 0; step < 12 && reference > 0; step++) begin
      write_word(IRQ_ADDRESS, 32'h7);
      enable_engine(mini_ctrl(1'b0));
      overflow_anchor(111 + step, anchor);
      write_at(CTRL_ADDRESS, mini_ctrl(1'b0), anchor + reference - 10 + step, item);
      start_irq_stream();
      hclk_cycles(400);
      stop_irq_stream();
      judge_irq_stream($sformatf("disable step %0d", step), 1'b1, first);
      if (first[OVERFLOW_BIT] >= 0) kept++;
      else dropped++;
      poll(STATUS_ADDRESS, 32'h1_0000, 32'h0, 20000);
      wait_tones();
      read_check(IRQ_ADDRESS, 32'h6, first[OVERFLOW_BIT] >= 0 ? 32'h6 : 32'h0);
    end
    $display("OVERFLOW against a disable: kept %0d times, dropped %0d times", kept, dropped);
    if (kept == 0 || dropped == 0) complain("the disable did not cross the copy's end");
    write_word(IRQ_ADDRESS, 32'h7);
  endtask

  task automatic run_overflow_test();
    check_overflow_slots();
    check_overflow_set_wins();
    check_overflow_disable();
  endtask

  // resets alone around the event, for the resets run

  // rst_n alone at hclk cycles around the edge of OVERFLOW; the slot count restarts, so each slot is of tag 0
  task automatic reset_clk_domain_in_overflow();
    longint reference;
    longint anchor;
    longint first[3];
    int kept;
    int dropped;
    string what;
    kept = 0;
    dropped = 0;
    clear_table();
    write_fill(0, 2'd0, FILL_BOTH);
    overflow_reference(130, reference);
    write_word(IRQ_ENABLE_ADDRESS, 32'h6);
    for (int step = 0; step < 11 && reference > 0; step++) begin
      what = $sformatf("rst_n in the OVERFLOW event, step %0d", step);
      write_word(IRQ_ADDRESS, 32'h7);
      enable_engine(mini_ctrl(1'b0));
      overflow_anchor(131 + step, anchor);
      start_irq_stream();
      while (u_ahb.cycle < anchor + reference - 8 + step) @(negedge hclk);
      rst_n = 1'b0;
      release_clk_reset_after(reset_minimum);
      u_tone.flush();

      // a wait on rst_n in the time step of its fall hid the fall from the trackers in Verilator, so the loop
      // steps on clk
      while (rst_n !== 1'b1) @(posedge clk);
      wait_released();
      hclk_cycles(60);
      stop_irq_stream();
      judge_irq_stream(what, 1'b1, first);
      if (first[OVERFLOW_BIT] >= 0) kept++;
      else dropped++;
      wait_engine_back(1'b1);
      u_report.resync();
      read_check(IRQ_ADDRESS, 32'h6, first[OVERFLOW_BIT] >= 0 ? 32'h6 : 32'h0);
      disable_engine(mini_ctrl(1'b0));
    end
    $display("OVERFLOW against rst_n alone: kept %0d times, dropped %0d times", kept, dropped);
    if (kept == 0 || dropped == 0) complain("the rst_n sweep did not cross the OVERFLOW event");

    // the reset clears the toggles, which the hclk side must not take for events
    write_word(IRQ_ADDRESS, 32'h7);
    enable_engine(mini_ctrl(1'b0));
    overflow_anchor(150, anchor);
    wait_tones();
    poll(IRQ_ADDRESS, 32'h7, 32'h7, 20000);
    disable_engine(mini_ctrl(1'b0));
    write_word(IRQ_ADDRESS, 32'h7);
    start_irq_stream();
    hclk_cycles(4);
    @(negedge hclk);
    rst_n = 1'b0;
    release_clk_reset_after(reset_minimum);
    while (rst_n !== 1'b1) @(posedge clk);
    wait_released();
    hclk_cycles(60);
    stop_irq_stream();
    judge_irq_stream("rst_n after an OVERFLOW event", 1'b1, first);
    if (first[0] >= 0 || first[1] >= 0 || first[OVERFLOW_BIT] >= 0)
      complain($sformatf("mismatch: IRQ set by rst_n alone, bits first seen in hclk cycles %0d %0d %0d", first[0], first[1],
                         first[OVERFLOW_BIT]));
    wait_engine_back(1'b0);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h6);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // hrst_n alone at hclk cycles around the edge of OVERFLOW: IRQ is 0 from the first access after the reset on
  task automatic reset_hclk_domain_in_overflow();
    ahb_transfer ignored;
    ahb_transfer first_read;
    longint reference;
    longint anchor;
    longint first[3];
    int set_first;
    int reset_first;
    string what;
    set_first = 0;
    reset_first = 0;
    clear_table();
    write_fill(0, 2'd0, FILL_BOTH);
    overflow_reference(160, reference);
    for (int step = 0; step < 9 && reference > 0; step++) begin
      what = $sformatf("hrst_n in the OVERFLOW event, step %0d", step);
      write_word(IRQ_ADDRESS, 32'h7);
      write_word(IRQ_ENABLE_ADDRESS, 32'h6);
      u_report.resync();
      write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
      poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
      overflow_anchor(161 + step, anchor);
      start_irq_stream();
      while (u_ahb.cycle < anchor + reference - 7 + step) @(negedge hclk);
      stop_irq_stream();
      judge_irq_stream(what, 1'b1, first);
      if (first[OVERFLOW_BIT] >= 0) set_first++;
      else reset_first++;
      @(negedge hclk);
      hrst_n = 1'b0;
      release_hclk_reset_after(reset_minimum);
      hclk_cycles(4);
      if (irq !== 1'b0) complain($sformatf("%s: irq %b while hrst_n holds the hclk domain", what, irq));

      // a write in the last cycle of reset is ignored, a read in the first cycle after it is taken
      wait (hrst_n === 1'b1);
      hclk_cycles(3);
      ignored = new(IRQ_ENABLE_ADDRESS, 1'b1, 32'h7, 3'd2);
      first_read = new(IRQ_ADDRESS, 1'b0, '0, 3'd2);
      first_read.mask = '1;
      u_ahb.issue(ignored);
      u_ahb.issue(first_read);
      ahb_wait(first_read);
      if (first_read.address_cycle != ignored.address_cycle + 1)
        complain($sformatf("%s: the transfers around the end of reset were not back to back", what));
      start_irq_stream();
      hclk_cycles(400);
      stop_irq_stream();
      judge_irq_stream({what, ", after the reset"}, 1'b1, first);
      if (first[0] >= 0 || first[1] >= 0 || first[OVERFLOW_BIT] >= 0 || irq !== 1'b0)
        complain($sformatf("mismatch: %s: IRQ bits set after the reset, first seen in hclk cycles %0d %0d %0d", what,
                           first[0], first[1], first[OVERFLOW_BIT]));
      read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
      read_check(CTRL_ADDRESS, '1, CTRL_RESET);
      wait_tones();
      poll(STATUS_ADDRESS, 32'h1_0000, 32'h0, 20000);
    end
    $display("hrst_n around the OVERFLOW event: after it %0d times, before it %0d times", set_first, reset_first);
    if (set_first == 0 || reset_first == 0) complain("the hrst_n sweep did not cross the OVERFLOW event");
  endtask
