  // STATUS.TONE_WAIT of release 2.1

  // The interface specification (Registers) gives the bit edge by edge: it is set at the second clk edge after a
  // cycle in which tone_valid is 1, tone_ready is 0 and STATUS.ACTIVE is 1, if ACTIVE is still 1 after the next
  // edge. A STATUS read takes its fields as they stand after the third clk edge that follows the hclk edge at which
  // its request rises. The bench logs both clocks and the tone port and predicts every read from the log.
  localparam int WAIT_SYMBOL = 4;
  localparam int WAIT_SETTLE = 300;
  localparam int WAIT_SET_STEPS = 36;
  localparam int WAIT_DISABLE_STEPS = 24;

  // a resource in symbol 4 on every tag, so that the symbols before it close at once, with an unsupported entry
  // beside it so that STATUS.UNSUPPORTED moves
  function automatic bit [45:0] wait_entry(bit [1:0] tag);
    return table_entry(tag, 4'(WAIT_SYMBOL), 2'd0, 2'd2, 12'(MINI_FIRST_TONE), 9'd24, 11'(MINI_ROOT), 4'd0);
  endfunction

  // rising edges of both clocks counted from the start of the run; each clk cycle is logged under the edge that
  // ends it
  longint wait_clk_edge = 0;
  longint wait_hclk_edge = 0;
  bit wait_log = 1'b0;
  longint wait_clk_ps[longint];
  longint wait_hclk_ps[longint];
  bit wait_held[longint];
  bit wait_valid[longint];

  always @(posedge clk) begin
    wait_clk_edge = wait_clk_edge + 1;
    if (wait_log) wait_clk_ps[wait_clk_edge] = now_ps();
  end

  always @(posedge hclk) begin
    wait_hclk_edge = wait_hclk_edge + 1;
    if (wait_log) wait_hclk_ps[wait_hclk_edge] = now_ps();
  end

  // the driver changes tone_valid at the falling edge, so the port is sampled a little after it
  always @(negedge clk) begin
    #0.05;
    if (wait_log) begin
      wait_held[wait_clk_edge + 1] = tone_valid === 1'b1 && tone_ready === 1'b0;
      wait_valid[wait_clk_edge + 1] = tone_valid === 1'b1;
    end
  end

  task automatic start_wait_log();
    wait_clk_ps.delete();
    wait_hclk_ps.delete();
    wait_held.delete();
    wait_valid.delete();
    wait_log = 1'b1;
  endtask

  function automatic longint first_held(longint from);
    longint n;
    n = from;
    if (!wait_held.first(n)) return -1;
    do begin
      if (n >= from && wait_held[n]) return n;
    end while (wait_held.next(n));
    return -1;
  endfunction

  // the clk edges after which a read may take STATUS, from the earliest to the latest order of coincident edges
  function automatic bit status_edges(ahb_transfer item, output longint earliest, output longint latest);
    longint request_ps;
    longint n;
    earliest = -1;
    latest = -1;
    if (!wait_hclk_ps.exists(item.address_cycle + 2)) return 1'b0;
    request_ps = wait_hclk_ps[item.address_cycle + 2];
    if (!wait_clk_ps.first(n)) return 1'b0;
    do begin
      if (earliest < 0 && wait_clk_ps[n] >= request_ps) earliest = n + 2;
      if (latest < 0 && wait_clk_ps[n] > request_ps) latest = n + 2;
    end while (latest < 0 && wait_clk_ps.next(n));
    return latest >= 0 && wait_clk_ps.exists(latest);
  endfunction

  // TONE_WAIT after a clk edge, as the log gives it, for an engine active through the log
  function automatic bit wait_expected(longint after_edge, longint from);
    longint held;
    held = first_held(from);
    return held >= 0 && held + 1 <= after_edge;
  endfunction

  task automatic push_wait_symbols(int noise_seed, int first, int last);
    random_source noise;
    noise = new(noise_seed);
    for (int s = first; s <= last; s++) begin
      if (s == WAIT_SYMBOL) push_symbol(4'(s), MINI_FIRST_TONE, 8, MINI_TONES, MINI_ROOT, MINI_PRIME, 6000.0, noise);
      else u_tone.push(4'(s), MINI_LAST_TONE, {32'(noise.next()), 32'(noise.next())});
    end
  endtask

  // ENABLE written 1 with STATUS read back to back through the rise: TONE_WAIT clears at the edge at which SLOT
  // and UNSUPPORTED restart, so every read shows it with the old counts or 0 with the new ones
  int wait_rise_reads = 0;

  task automatic enable_through_status(bit [31:0] ctrl, string what);
    bit [31:0] previous;
    bit [31:0] data;
    int restarted;
    longint start;
    read_word(STATUS_ADDRESS, previous);
    u_report.resync();
    write_word(CTRL_ADDRESS, ctrl | 32'h1);
    restarted = 0;
    start = u_tone.cycle;
    while (restarted < 2) begin
      read_word(STATUS_ADDRESS, data);
      if (data[15:0] == 16'h0 && (data & STATUS_TONE_WAIT) != 0)
        complain($sformatf("mismatch: %s: STATUS %h, TONE_WAIT set with SLOT and UNSUPPORTED restarted", what, data));
      if (data[15:0] == previous[15:0] && (data & STATUS_TONE_WAIT) != (previous & STATUS_TONE_WAIT))
        complain($sformatf("mismatch: %s: STATUS %h before the restart, %h before the enable", what, data, previous));
      if ((data & STATUS_ACTIVE) != 0 && previous[15:0] != 16'h0 && data[15:0] == previous[15:0]) wait_rise_reads++;
      if ((data & STATUS_ACTIVE) != 0 && data[15:0] == 16'h0) restarted++;
      if (u_tone.cycle - start > 20000) begin
        complain($sformatf("time-out: %s: STATUS %h", what, data));
        give_up();
      end
    end
  endtask

  // one slot from an enable: symbols 0 to 3 apart, so that nothing waits, then symbol 4 and the rest back to
  // back from a logged clk edge, whose tones wait while symbol 4's group runs
  task automatic wait_slot_prepare(int noise_seed, string what);
    disable_engine(mini_ctrl(1'b0));
    enable_through_status(mini_ctrl(1'b0), what);
    skip_reports();
    for (int s = 0; s < WAIT_SYMBOL; s++) begin
      push_wait_symbols(noise_seed, s, s);
      wait_tones();
      clk_cycles(WAIT_SETTLE);
    end
    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_ACTIVE);
  endtask

  // the reference is the lead-th clk edge from here; its number is taken from the log, whichever of the edge's
  // processes runs first
  realtime wait_reference_time = 0.0;

  task automatic wait_slot_begin(int noise_seed, int lead, output longint reference);
    start_wait_log();
    repeat (lead) @(posedge clk);
    wait_reference_time = $realtime;
    reference = wait_clk_edge;
    if (!wait_clk_ps.exists(reference) || wait_clk_ps[reference] != now_ps()) reference = reference + 1;
    push_wait_symbols(noise_seed, WAIT_SYMBOL, 13);
  endtask

  task automatic wait_slot_start(int noise_seed, string what, output longint reference);
    wait_slot_prepare(noise_seed, what);
    wait_slot_begin(noise_seed, 1, reference);
  endtask

  // clk periods from the reference to a logged hclk edge
  function automatic real periods_after_reference(longint hclk_edge);
    if (!wait_hclk_ps.exists(hclk_edge)) return -1.0;
    return (real'(wait_hclk_ps[hclk_edge]) / 1000.0 - wait_reference_time) / clk_period;
  endfunction

  // the edge of a slot's reference that a measured distance places an event before, or -1 where the distance
  // lies within 5% of a period of an edge
  function automatic int edge_after(real periods);
    if (periods < 0.0 || periods - $floor(periods) < 0.05 || $ceil(periods) - periods < 0.05) return -1;
    return int'($ceil(periods));
  endfunction

  // A STATUS read swept over the edge that sets TONE_WAIT, aimed at the edge before it and the edge itself in
  // turn. An undisturbed slot gives the set's edge from the reference; the read's request is then placed in the
  // middle of the clk cycle that makes it take STATUS at the aimed edge, and each read's measured place corrects
  // the aim of the next.
  longint wait_stall_length = 0;
  longint wait_set_edge = 0;

  task automatic check_tone_wait_set();
    bit [32:0] words[$];
    ahb_transfer item;
    longint reference;
    longint held;
    longint earliest;
    longint latest;
    int offset;
    int decisive[int];
    int target;
    int bias;
    int lead;
    int count;
    int request_edge;
    bit expected;
    string what;

    wait_slot_start(299, "TONE_WAIT set, undisturbed slot", reference);
    wait_tones();
    take_report(words);
    held = first_held(reference);
    if (held < 0) begin
      complain("TONE_WAIT set: no tone waited in the undisturbed slot");
      wait_log = 1'b0;
      return;
    end
    while (wait_held.exists(held + wait_stall_length) && wait_held[held + wait_stall_length]) wait_stall_length++;
    wait_set_edge = held + 1 - reference;
    $display("TONE_WAIT: the first tone waited %0d clk cycles from edge %0d after the logged edge", wait_stall_length,
             held - reference);
    read_check(STATUS_ADDRESS, STATUS_TONE_WAIT, STATUS_TONE_WAIT);

    // the read takes STATUS two clk edges after the first one that follows its request
    bias = 2 - int'(wait_set_edge);
    for (int step = 0; step < WAIT_SET_STEPS; step++) begin
      what = $sformatf("TONE_WAIT set, step %0d", step);
      target = step % 2 == 0 ? -1 : 0;
      wait_slot_prepare(300 + step, what);
      @(posedge clk);
      place_after_reference(target - bias, 3, lead, count);
      wait_slot_begin(300 + step, lead, reference);
      hclk_cycles(count);
      item = new(STATUS_ADDRESS, 1'b0, '0, 3'd2);
      item.checked = 1'b0;
      u_ahb.issue(item);
      ahb_wait(item);
      wait_tones();
      take_report(words);
      held = first_held(reference);
      if (held < 0) begin
        complain($sformatf("%s: no tone waited", what));
        continue;
      end
      if (!status_edges(item, earliest, latest)) begin
        complain($sformatf("%s: the clock log does not place the read", what));
        continue;
      end
      expected = wait_expected(earliest, reference);
      if (item.response != OKAY || item.unknown || (item.read_data & STATUS_ACTIVE) == 0)
        complain($sformatf("%s: STATUS %s %h", what, response_name(item.response), item.read_data));
      else if (wait_expected(latest, reference) != expected) begin
        // either value may be read where coincident edges leave the order open
      end else if (((item.read_data & STATUS_TONE_WAIT) != 0) != expected)
        complain($sformatf("mismatch: %s: STATUS %h taken after clk edge %0d, the first waiting tone in the cycle ending at %0d",
                           what, item.read_data, earliest - reference, held - reference));
      else begin
        offset = int'(earliest - (held + 1));
        if (decisive.exists(offset)) decisive[offset]++;
        else decisive[offset] = 1;
      end
      read_check(STATUS_ADDRESS, STATUS_TONE_WAIT, STATUS_TONE_WAIT);

      // the next aim follows where this read landed
      request_edge = edge_after(periods_after_reference(item.address_cycle + 2));
      if (request_edge >= 0 && earliest == latest) bias = int'(earliest - (held + 1)) - request_edge;
    end
    wait_log = 1'b0;
    foreach (decisive[i]) $display("TONE_WAIT set: %0d reads taken %0d clk edges from the set's edge", decisive[i], i);
    if (!decisive.exists(-1) || !decisive.exists(0))
      complain("the TONE_WAIT reads did not take STATUS both at the edge before the set and at the set's edge");
    disable_engine(mini_ctrl(1'b0));
  endtask

  // ENABLE written 0 around the first waiting tone. ACTIVE falls at an edge k and tone_ready is 1 from edge k + 1
  // on, so a stall seen for L cycles ended by the disable held the tone while ACTIVE stayed 1 over the next edge
  // only where L is 3 or more. The write's CTRL edge is placed in the middle of a clk cycle, first halfway
  // through the undisturbed stall and then for stalls of 1 to 4 cycles in turn; each stall that the disable
  // cut gives the distance from that edge to the fall of ACTIVE for the next aim.
  task automatic check_tone_wait_disable();
    ahb_transfer item;
    longint reference;
    longint held;
    longint length;
    int target;
    int bias;
    int lead;
    int count;
    int write_edge;
    int lengths[int];
    bit expected;
    bit [31:0] data;
    string what;

    // first aim: ACTIVE falling at the first clk edge after the write
    bias = 2 - int'(wait_set_edge);
    for (int step = 0; step < WAIT_DISABLE_STEPS; step++) begin
      what = $sformatf("TONE_WAIT against a disable, step %0d", step);
      target = step == 0 ? int'(wait_stall_length / 2) : 1 + step % 4;
      wait_slot_prepare(400 + step, what);
      @(posedge clk);
      place_after_reference(target - bias, 2, lead, count);
      wait_slot_begin(400 + step, lead, reference);
      hclk_cycles(count);
      item = new(CTRL_ADDRESS, 1'b1, mini_ctrl(1'b0), 3'd2);
      ahb_access(item, OKAY, '0, '0);
      poll(STATUS_ADDRESS, STATUS_ACTIVE, 32'h0, 20000);
      wait_tones();
      held = first_held(reference);
      length = 0;
      if (held >= 0) while (wait_held.exists(held + length) && wait_held[held + length]) length++;

      // a stall that the disable did not cut has its full length, at least 3
      expected = length >= 3;
      read_word(STATUS_ADDRESS, data);
      if (((data & STATUS_TONE_WAIT) != 0) != expected || (data & STATUS_ACTIVE) != 0)
        complain($sformatf("mismatch: %s: STATUS %h after a stall of %0d cycles cut by the disable", what, data, length));
      if (lengths.exists(int'(length))) lengths[int'(length)]++;
      else lengths[int'(length)] = 1;
      write_edge = edge_after(periods_after_reference(item.address_cycle + 1));
      if (write_edge >= 0 && length > 0 && length < wait_stall_length) bias = int'(length) - write_edge;
      hclk_cycles(100);
      read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, expected ? STATUS_TONE_WAIT : 32'h0);
      clk_cycles(2000);
    end
    wait_log = 1'b0;
    foreach (lengths[i]) $display("TONE_WAIT against a disable: %0d stalls of %0d cycles", lengths[i], i);
    $display("TONE_WAIT: %0d STATUS reads saw ACTIVE with the old counts through an enable", wait_rise_reads);
    if (!lengths.exists(2) || !lengths.exists(3))
      complain("the disable sweep did not end a stall after both 2 and 3 cycles");
  endtask

  // A tone offered through rst_n with ENABLE 0 meets tone_ready 0 in the first cycle out of reset, while the
  // engine is off; the reset clears the bit and the off engine does not set it.
  task automatic check_tone_wait_engine_off();
    longint rise;
    longint held;
    longint accepted;
    longint reference;
    bit [32:0] words[$];
    wait_slot_start(500, "TONE_WAIT before rst_n", reference);
    wait_tones();
    take_report(words);
    wait_log = 1'b0;
    disable_engine(mini_ctrl(1'b0));
    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_TONE_WAIT);
    start_wait_log();
    accepted = u_tone.accepted;
    @(negedge clk);
    rst_n = 1'b0;
    release_clk_reset_after(reset_minimum);
    while (!u_tone.u_reset.held()) @(posedge clk);
    u_tone.push(4'd0, MINI_LAST_TONE, '0);
    while (rst_n !== 1'b1) @(posedge clk);
    rise = wait_clk_edge;
    wait_tones(20000);
    clk_cycles(20);
    wait_log = 1'b0;
    held = first_held(rise);
    if (held < 0 || u_tone.accepted != accepted + 1)
      complain($sformatf("the tone offered through rst_n was not held after it (first held cycle %0d, %0d tones taken)",
                         held - rise, u_tone.accepted - accepted));
    wait_engine_back(1'b0);
    read_check(STATUS_ADDRESS, STATUS_FIELDS, 32'h0);
  endtask

  // tones offered back to back while the engine becomes active: each is taken, none waits, and the bit stays
  // clear, although the port registers still hold a tone of the last inactive cycle when the engine starts
  task automatic check_tone_wait_enable_stream();
    ahb_transfer item;
    longint earliest;
    longint latest;
    longint last_valid;
    longint n;
    disable_engine(mini_ctrl(1'b0));
    read_check(STATUS_ADDRESS, STATUS_ACTIVE, 32'h0);
    start_wait_log();
    for (int i = 0; i < MINI_LAST_TONE; i++) u_tone.push(4'd5, 12'(i), 64'(i));
    wait_accepted(40);
    u_report.resync();
    write_word(CTRL_ADDRESS, mini_ctrl(1'b1));
    item = new(STATUS_ADDRESS, 1'b0, '0, 3'd2);
    item.checked = 1'b0;
    u_ahb.issue(item);
    ahb_wait(item);
    wait_tones();
    clk_cycles(20);
    wait_log = 1'b0;
    last_valid = -1;
    if (wait_valid.last(n)) begin
      do begin
        if (wait_valid[n]) begin
          last_valid = n;
          break;
        end
      end while (wait_valid.prev(n));
    end
    if (!status_edges(item, earliest, latest) || (item.read_data & STATUS_ACTIVE) == 0 || latest >= last_valid)
      complain($sformatf("TONE_WAIT over an enable: STATUS %h after clk edge %0d, the last tone offered at %0d, so the stream did not span the enable",
                         item.read_data, latest, last_valid));
    if ((item.read_data & STATUS_TONE_WAIT) != 0 || first_held(0) >= 0)
      complain($sformatf("mismatch: TONE_WAIT over an enable: STATUS %h, first waiting tone at clk edge %0d", item.read_data,
                         first_held(0)));
    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_ACTIVE);
    disable_engine(mini_ctrl(1'b0));
  endtask

  task automatic run_tone_wait_test();
    clear_table();
    for (int t = 0; t < 4; t++) begin
      write_entry(t, wait_entry(2'(t)));
      write_entry(4 + t, short_entry(2'(t)));
    end
    write_word(CTRL_ADDRESS, mini_ctrl(1'b0));
    check_tone_wait_set();
    check_tone_wait_disable();
    check_tone_wait_enable_stream();
    check_tone_wait_engine_off();
    write_word(CTRL_ADDRESS, CTRL_RESET);
  endtask

  // rst_n alone while the tone stream waits on a held report: the bit is clear once the engine is back
  task automatic reset_clk_domain_in_tone_wait();
    longint start;
    clear_table();
    for (int t = 0; t < 4; t++) write_entry(t, mini_entry(2'(t)));
    enable_engine(mini_ctrl(1'b0));
    u_report.hold = 1'b1;
    for (int s = 0; s < 3; s++) push_slot(AMPLITUDE_FIRST, NOISE_FIRST);
    start = u_tone.cycle;
    while (u_tone.stall_cycles < 100 && u_tone.cycle - start < 40000) @(posedge clk);
    if (u_tone.stall_cycles < 100) complain("tone_ready did not fall with a report held back");
    read_check(STATUS_ADDRESS, STATUS_ACTIVE | STATUS_TONE_WAIT, STATUS_ACTIVE | STATUS_TONE_WAIT);
    @(negedge clk);
    rst_n = 1'b0;
    release_clk_reset_after(reset_minimum);
    u_tone.flush();
    while (rst_n !== 1'b1) @(posedge clk);
    u_report.hold = 1'b0;
    wait_engine_back(1'b1);
    read_check(STATUS_ADDRESS, STATUS_FIELDS, STATUS_ACTIVE);
    u_report.resync();
    disable_engine(mini_ctrl(1'b0));
    write_word(CTRL_ADDRESS, CTRL_RESET);
  endtask
