  // resets of each domain alone and together, at the minimum length, in mid-traffic

  localparam real AMPLITUDE_FIRST = 6000.0;
  localparam real AMPLITUDE_SECOND = 12000.0;
  localparam int NOISE_FIRST = 100;

  bit [32:0] reference[$];

  task automatic release_clk_reset_after(real length);
    fork
      begin
        #(length);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // hrst_n is asserted and released on negedges of hclk, so the release is exactly 16 cycles later
  task automatic release_hclk_reset_after(real length);
    fork
      begin
        #(length);
        hrst_n = 1'b1;
      end
    join_none
  endtask

  // the first access to a clk-domain target once both domains and the hclk view are out of reset
  task automatic wait_engine_back(bit enabled);
    bit [31:0] data;
    wait_released();
    poll(HSTATUS_ADDRESS, 32'h1, 32'h0, 10000);
    read_word(STATUS_ADDRESS, data);
    poll(STATUS_ADDRESS, 32'h1_0000, enabled ? 32'h1_0000 : 32'h0, 20000);
  endtask

  task automatic wait_accepted(longint count);
    longint start;
    start = u_tone.accepted;
    while (u_tone.accepted < start + count) @(posedge clk);
  endtask

  task automatic expect_no_report(longint words, int cycles, string what);
    clk_cycles(cycles);
    if (u_report.words != words || report_valid === 1'b1)
      complain($sformatf("%s: %0d report words after the reset where none may come", what, u_report.words - words));
  endtask

  task automatic check_first_slot(string what);
    bit [32:0] words[$];
    skip_reports();
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    take_report(words);
    check_mini_report(words, reference, 0, 0, what);
  endtask

  // slots 0 to 3 are first occasions of entries 0 to 3 with equal tones; slot 4 is entry 0 again, louder
  task automatic take_reference();
    bit [32:0] words[$];
    poll(HSTATUS_ADDRESS, 32'h1, 32'h0, 10000);
    load_sine();
    load_twiddle(16);
    clear_table();
    for (int t = 0; t < 4; t++) write_entry(t, mini_entry(2'(t)));
    u_report.resync();
    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
    skip_reports();
    for (int s = 0; s < 4; s++) push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    push_slot(AMPLITUDE_SECOND, NOISE_FIRST + 1);
    take_report(reference);
    $display("reference report:%s", show_report(reference));
    if (reference.size() != 3 || reference[0][31:0] != 32'h0000_0100 || reference[1][8:0] != 9'h0)
      complain($sformatf("mismatch: first report of entry 0:%s", show_report(reference)));
    if (reference.size() == 3 && reference[2][31:0] == 0) complain("the reference record is zero, so the reset checks are weak");
    while (reference.size() < 3) reference.push_back('0);
    for (int s = 1; s < 4; s++) begin
      take_report(words);
      check_mini_report(words, reference, s, s, $sformatf("first occasion of entry %0d", s));
    end
    take_report(words);
    if (words.size() == 3 && words[2] == reference[2]) complain("the average of entry 0 did not move with its second occasion");
  endtask

  // rst_n alone: tones flowing, a report waiting, an access waiting for its acknowledge
  task automatic reset_clk_domain_alone();
    ahb_transfer waiting;
    longint fall;
    longint words;
    u_report.hold = 1'b1;
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_tones();
    while (!u_report.valid_seen) @(posedge clk);
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_accepted(12);

    @(posedge hclk);
    waiting = new(TABLE_ADDRESS + 16'd8, 1'b0, '0, 3'd2);
    waiting.expected_response = ERROR;
    u_ahb.issue(waiting);
    @(negedge hclk);
    rst_n = 1'b0;
    release_clk_reset_after(reset_minimum);
    u_tone.flush();
    u_tone.push(4'd13, MINI_LAST_TONE, '0);
    fall = u_ahb.cycle;
    ahb_wait(waiting);
    if (waiting.end_cycle - fall > 7)
      complain($sformatf("the read waiting when rst_n fell ended %0d hclk cycles later", waiting.end_cycle - fall));
    read_check(HSTATUS_ADDRESS, 32'h1, 32'h1);
    read_check(STATUS_ADDRESS, '1, '0, ERROR);
    write_word(TABLE_ADDRESS + 16'd16, 32'h0, ERROR);
    read_check(CTRL_ADDRESS, '1, mini_ctrl(1'b1));
    words = u_report.words;
    wait (rst_n === 1'b1);

    // the tone offered through the reset goes in once the domain is out of it
    while (!u_tone.u_reset.released()) @(posedge clk);
    u_report.hold = 1'b0;
    wait_tones(20000);
    if (u_report.words != words) complain("report words were accepted from a report that the reset dropped");
    wait_engine_back(1'b1);
    read_check(STATUS_ADDRESS, STATUS_TONE_WAIT, 32'h0);
    u_report.resync();
    for (int e = 0; e < 4; e++) check_entry(e, mini_entry(2'(e)));
    check_first_slot("first slot after rst_n alone");
    read_check(PERF_ADDRESS, '1, {16'd1, 16'd0});
  endtask

  // hrst_n alone in mid-slot: the engine is disabled and the slot posts nothing
  task automatic reset_hclk_domain_in_slot();
    ahb_transfer ignored;
    ahb_transfer first;
    longint words;
    bit [31:0] status;
    write_word(IRQ_ENABLE_ADDRESS, 32'h3);
    hclk_cycles(3);
    if (irq !== 1'b1) complain("irq is not raised by the reports before hrst_n");

    // the slot before stalled the tone stream, and hrst_n leaves TONE_WAIT as it is
    read_word(STATUS_ADDRESS, status);
    if ((status & STATUS_TONE_WAIT) == 0) complain("STATUS.TONE_WAIT is clear before hrst_n, so the check of its hold is weak");
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_accepted(20);
    words = u_report.words;
    @(negedge hclk);
    hrst_n = 1'b0;
    release_hclk_reset_after(reset_minimum);
    hclk_cycles(4);
    if (irq !== 1'b0) complain($sformatf("irq %b while hrst_n holds the hclk domain", irq));

    // transfers during the reset are ignored
    ignored = new(IRQ_ENABLE_ADDRESS, 1'b1, 32'h3, 3'd2);
    ahb_access(ignored, OKAY, '0, '0);
    ignored = new(CTRL_ADDRESS, 1'b1, 32'h0ABC_0071, 3'd2);
    ahb_access(ignored, OKAY, '0, '0);
    if (ignored.response != OKAY || ignored.waits != 0) complain("transfer during hrst_n not answered with a zero-wait OKAY");

    // one transfer in the last cycle of reset, one in the first cycle after it
    wait (hrst_n === 1'b1);
    hclk_cycles(3);
    ignored = new(CTRL_ADDRESS, 1'b1, 32'h0ABC_0071, 3'd2);
    first = new(IRQ_ENABLE_ADDRESS, 1'b1, 32'h2, 3'd2);
    u_ahb.issue(ignored);
    u_ahb.issue(first);
    ahb_wait(first);
    if (first.address_cycle != ignored.address_cycle + 1)
      complain($sformatf("the transfers around the end of reset were not back to back: hclk cycles %0d and %0d",
                         ignored.address_cycle, first.address_cycle));
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h2);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);

    wait_tones();
    expect_no_report(words, 3000, "hrst_n in mid-slot");
    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, status & STATUS_TONE_WAIT);
  endtask

  // hrst_n alone once a report is offered and the next is held back: the offered report completes, nothing follows
  task automatic reset_hclk_domain_in_report();
    bit [32:0] words[$];
    longint count;
    longint start;
    u_report.resync();
    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
    skip_reports();
    u_report.hold = 1'b1;
    for (int s = 0; s < 3; s++) push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    while (!u_report.valid_seen) @(posedge clk);

    // the held report stops the search, then the sequencer, and the tone stream once both halves are full
    start = u_tone.cycle;
    while (u_tone.stall_cycles < 100 && u_tone.cycle - start < 40000) @(posedge clk);
    if (u_tone.stall_cycles < 100)
      complain($sformatf("tone_ready did not fall with a report held back, %0d tones queued", u_tone.pending.size()));

    @(negedge hclk);
    hrst_n = 1'b0;
    release_hclk_reset_after(reset_minimum);
    clk_cycles(20);
    u_report.hold = 1'b0;
    take_report(words);
    check_mini_report(words, reference, 0, 0, "report offered when hrst_n fell");
    while (!u_ahb.u_reset.released()) @(posedge hclk);
    count = u_report.words;
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_tones();
    expect_no_report(count, 3000, "hrst_n after a report was offered");
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
  endtask

  // both resets together in mid-traffic: registers return to reset, the macros keep their contents
  task automatic reset_both_domains();
    u_report.resync();
    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
    write_word(IRQ_ENABLE_ADDRESS, 32'h3);
    push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    wait_accepted(30);
    @(negedge hclk);
    rst_n = 1'b0;
    hrst_n = 1'b0;
    release_hclk_reset_after(reset_minimum);
    release_clk_reset_after(reset_minimum);
    u_tone.flush();
    wait (rst_n === 1'b1 && hrst_n === 1'b1);
    wait_engine_back(1'b0);
    read_check(CTRL_ADDRESS, '1, CTRL_RESET);
    read_check(IRQ_ADDRESS, '1, 32'h0);
    read_check(IRQ_ENABLE_ADDRESS, '1, 32'h0);
    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
    for (int e = 0; e < 4; e++) check_entry(e, mini_entry(2'(e)));
    for (int k = 0; k < 256; k += 51) read_check(SINE_ADDRESS + 16'(4 * k), '1, sine_word(k));
    read_check(TWIDDLE_ADDRESS + 16'h0100, '1, twiddle_part(16));
    skip_reports();
    u_report.resync();
    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
    check_first_slot("first slot after both resets");
    read_check(PERF_ADDRESS, '1, {16'd1, 16'd0});
    write_word(CTRL_ADDRESS, mini_ctrl(1'b0));
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h0, 200000);
  endtask

  function automatic bit [45:0] other_entry(int entry);
    return {14'(entry * 37 + 5), 32'hA500_0000 | 32'(entry)};
  endfunction

  // a table write through the handshake, with one reset asserted in each hclk cycle of it
  task automatic reset_during_table_write(bit clk_side);
    bit [45:0] old_value;
    bit [45:0] new_value;
    bit [45:0] seen;
    ahb_transfer item;
    bit finished;
    int kept;
    int written;
    string name;
    name = "hrst_n";
    if (clk_side) name = "rst_n";
    kept = 0;
    written = 0;
    old_value = {14'h0A5A, 32'h1357_9BDF};
    new_value = {14'h35A5, 32'hECA8_6420};

    // every other entry holds its own value, so a write that lands elsewhere shows
    for (int e = 0; e < 32; e++) if (e != 8) write_entry(e, other_entry(e));
    for (int cycle = 0; cycle < 16; cycle++) begin
      write_entry(8, old_value);
      write_word(TABLE_ADDRESS + 16'd64, new_value[31:0]);
      @(posedge hclk);
      item = new(TABLE_ADDRESS + 16'd68, 1'b1, {18'b0, new_value[45:32]}, 3'd2);
      item.checked = 1'b0;
      u_ahb.issue(item);
      hclk_cycles(cycle);
      @(negedge hclk);
      finished = item.done;
      if (clk_side) begin
        rst_n = 1'b0;
        release_clk_reset_after(reset_minimum);
      end else begin
        hrst_n = 1'b0;
        release_hclk_reset_after(reset_minimum);
      end
      ahb_wait(item);
      wait (rst_n === 1'b1 && hrst_n === 1'b1);
      wait_engine_back(1'b0);
      read_entry(8, seen);
      if (seen == new_value) written = written + 1;
      else if (seen == old_value) kept = kept + 1;
      else complain($sformatf("mismatch: %s in hclk cycle %0d of a table write left entry 8 at %h, neither %h nor %h",
                              name, cycle, seen, old_value, new_value));
      if ((finished || (clk_side && item.response == OKAY)) && seen != new_value)
        complain($sformatf("mismatch: table write answered OKAY before %s but entry 8 is %h", name, seen));
    end
    for (int e = 0; e < 32; e++) if (e != 8) check_entry(e, other_entry(e));
    $display("%s in each of 16 hclk cycles of a table write: old value %0d times, new value %0d times",
             name, kept, written);
  endtask

  // a negedge of clk at least 0.3 ns from every rising edge of hclk, so that no flip-flop of the view samples
  // rst_n as it changes
  task automatic negedge_clear_of_hclk();
    real offset;
    forever begin
      @(negedge clk);
      offset = $realtime - HCLK_PHASE;
      offset = offset - HCLK_PERIOD * $floor(offset / HCLK_PERIOD);
      if (offset > 0.3 && offset < HCLK_PERIOD - 0.3) break;
    end
  endtask

  task automatic issue_view_reads(int count, output ahb_transfer reads[$]);
    ahb_transfer item;
    reads.delete();
    for (int i = 0; i < count; i++) begin
      item = new(HSTATUS_ADDRESS, 1'b0, '0, 3'd2);
      item.checked = 1'b0;
      reads.push_back(item);
      u_ahb.issue(item);
    end
  endtask

  // each read returns the view as it was before the hclk edge that takes its address phase
  task automatic judge_view_reads(ahb_transfer reads[$], longint changed, bit falling, output int first_edge);
    bit expected;
    longint edge_number;
    int covered;
    first_edge = 0;
    covered = 0;
    foreach (reads[i]) begin
      ahb_wait(reads[i]);
      edge_number = reads[i].address_cycle - changed;
      expected = falling ? edge_number >= 3 : edge_number <= 4;
      if (reads[i].response != OKAY || reads[i].read_data[0] !== expected)
        complain($sformatf("mismatch: HSTATUS read at hclk edge %0d after rst_n %s: %s bit 0 %b, expected OKAY %b",
                           edge_number, falling ? "fell" : "rose", response_name(reads[i].response),
                           reads[i].read_data[0], expected));
      if (first_edge == 0 && edge_number > 0 && reads[i].read_data[0] == falling) first_edge = int'(edge_number);
      if (edge_number == (falling ? 2 : 4) || edge_number == (falling ? 3 : 5)) covered++;
    end
    if (covered != 2) complain($sformatf("the HSTATUS reads missed the hclk edges around rst_n %s", falling ? "falling" : "rising"));
  endtask

  // the hclk view of rst_n is a two-stage synchronizer and two more flip-flops, as for each domain, so HSTATUS
  // reads 1 from the third hclk edge after rst_n falls up to and including the fourth after it rises
  task automatic reset_view_edges();
    ahb_transfer reads[$];
    longint fell;
    longint rose;
    int set_edge;
    int clear_edge;
    issue_view_reads(10, reads);
    hclk_cycles(3);
    negedge_clear_of_hclk();
    rst_n = 1'b0;
    fell = u_ahb.cycle;
    judge_view_reads(reads, fell, 1'b1, set_edge);
    #(reset_minimum);
    @(posedge hclk);
    issue_view_reads(12, reads);
    hclk_cycles(2);
    negedge_clear_of_hclk();
    rst_n = 1'b1;
    rose = u_ahb.cycle;
    judge_view_reads(reads, rose, 1'b0, clear_edge);
    $display("HSTATUS set at hclk edge %0d after rst_n fell, clear at edge %0d after it rose", set_edge, clear_edge);
    wait_engine_back(1'b0);
  endtask

  task automatic run_reset_test();
    take_reference();
    reset_clk_domain_alone();
    reset_hclk_domain_in_slot();
    reset_hclk_domain_in_report();
    reset_both_domains();
    reset_during_table_write(1'b0);
    reset_during_table_write(1'b1);
    reset_view_edges();
    reset_clk_domain_in_overflow();
    reset_hclk_domain_in_overflow();
    reset_clk_domain_with_irq_set();
    reset_hclk_domain_with_irq_set();
    reset_clk_domain_in_tone_wait();
  endtask
