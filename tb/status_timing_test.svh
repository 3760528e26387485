  // wait states of STATUS and PERF reads against the handshake's timing, with and without the slot-start copy

  // The Interface document (Registers) gives the handshake edge by edge: the request rises at the second hclk
  // edge after the address phase, passes two clk flops and is taken at the next clk edge; the target answers
  // at the clk edge after that, or one clk edge later where that edge starts a read of the slot copy; the
  // acknowledge is taken at the next clk edge, passes two hclk flops, and HREADYOUT rises two hclk edges
  // later. The bench logs the edges of both clocks and predicts each read's last cycle from them.
  localparam int TIMING_QUIET_READS = 24;
  localparam int TIMING_SLOTS = 40;
  localparam int TIMING_MOST_SLOTS = 120;
  localparam int TIMING_WINDOW = 150;
  localparam int TIMING_GAP = 8;

  // each read's request is placed at a phase of the clk period; successive reads through the copy step by the
  // golden section of it, so that the phases of any run of reads spread evenly
  localparam real PHASE_STEP = 0.6180339887;

  bit timing_log = 1'b0;
  longint hclk_count = 0;
  longint hclk_ps[longint];
  longint clk_ps[$];

  // the time is taken into a variable first: multiplied in place, $realtime gave whole ns in the simulator
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // the same count of rising edges as the master's cycle
  always @(posedge hclk) begin
    hclk_count = hclk_count + 1;
    if (timing_log) hclk_ps[hclk_count] = now_ps();
  end

  always @(posedge clk) begin
    if (timing_log) clk_ps.push_back(now_ps());
  end

  // the first logged clk edge after a time; where an edge of the other clock falls at the same time, either
  // order may be simulated, so the edge at that time is taken as well (strict = 0)
  function automatic int first_clk_after(longint time_ps, bit strict);
    foreach (clk_ps[i]) begin
      if (clk_ps[i] > time_ps || (!strict && clk_ps[i] == time_ps)) return i;
    end
    return -1;
  endfunction

  function automatic longint first_hclk_after(longint time_ps, bit strict, longint from);
    for (longint n = from; hclk_ps.exists(n); n++) begin
      if (hclk_ps[n] > time_ps || (!strict && hclk_ps[n] == time_ps)) return n;
    end
    return -1;
  endfunction

  // the hclk cycles in which a read may end when its target answers late clk edges after the prompt one
  function automatic void predicted_ends(longint address_cycle, int late, output longint ends[$], output bit known);
    longint request_ps;
    longint acknowledge_ps;
    longint taken;
    int first;
    ends.delete();
    known = hclk_ps.exists(address_cycle + 2);
    if (!known) return;
    request_ps = hclk_ps[address_cycle + 2];
    for (int a = 0; a < 2; a++) begin
      first = first_clk_after(request_ps, a == 0);
      if (first < 0 || first + 4 + late >= clk_ps.size()) begin
        known = 1'b0;
        return;
      end
      acknowledge_ps = clk_ps[first + 4 + late];
      for (int b = 0; b < 2; b++) begin
        taken = first_hclk_after(acknowledge_ps, b == 0, address_cycle);
        if (taken < 0) begin
          known = 1'b0;
          return;
        end
        ends.push_back(taken + 4);
      end
    end
  endfunction

  function automatic bit listed(longint value, longint values[$]);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit apart(longint these[$], longint those[$]);
    foreach (these[i]) if (listed(these[i], those)) return 1'b0;
    return 1'b1;
  endfunction

  typedef struct {
    string what;
    int slot;
    longint end_cycle;
    int port_edge;
    longint prompt[$];
    longint late[$];
    longint later[$];
  } timed_read_t;

  // one read from an idle handshake, its request placed at a phase of the clk period; port_edge counts clk edges
  // from a logged time to the edge at which the target sees the request
  task automatic timed_status_read(int index, real phase, bit clear_log, longint mark_ps, output timed_read_t read);
    ahb_transfer item;
    bit known[3];
    int first;
    int mark;
    if (hclk_count != u_ahb.cycle) complain($sformatf("status timing: edge count %0d, master at cycle %0d", hclk_count,
                                                      u_ahb.cycle));
    if (clear_log) begin
      hclk_ps.delete();
      clk_ps.delete();
    end
    timing_log = 1'b1;
    hclk_toward_phase(phase, 3);
    item = new(index % 2 == 0 ? STATUS_ADDRESS : PERF_ADDRESS, 1'b0, '0, 3'd2);
    item.mask = '0;
    u_ahb.issue(item);
    ahb_wait(item);
    predicted_ends(item.address_cycle, 0, read.prompt, known[0]);
    predicted_ends(item.address_cycle, 1, read.late, known[1]);
    predicted_ends(item.address_cycle, 2, read.later, known[2]);
    read.end_cycle = item.end_cycle;
    read.what = $sformatf("status timing: read %0d of %h, address phase in hclk cycle %0d, ended in %0d", index,
                          item.address, item.address_cycle, item.end_cycle);
    if (!known[0] || !known[1] || !known[2]) complain({read.what, ": the clock log does not reach the prediction"});
    read.port_edge = -1;
    mark = first_clk_after(mark_ps, 1'b0);
    if (hclk_ps.exists(item.address_cycle + 2)) begin
      first = first_clk_after(hclk_ps[item.address_cycle + 2], 1'b1);
      if (first >= 0 && mark >= 0) read.port_edge = first + 3 - mark;
    end
    hclk_cycles(TIMING_GAP);
  endtask

  // the reads of one sweep against a copy that starts at a given clk edge after the anchor; with report set,
  // each read that the model does not explain is an error
  task automatic copy_explains(timed_read_t reads[$], int start, bit report, output bit explained, output int prompt,
                              output int late, output int telling);
    int copy_edge[32];
    int slot;
    int acknowledge;
    bit meets;
    explained = 1'b1;
    prompt = 0;
    late = 0;
    telling = 0;
    slot = -1;
    foreach (reads[i]) begin
      if (reads[i].slot != slot) begin
        slot = reads[i].slot;
        foreach (copy_edge[j]) copy_edge[j] = start + 4 * j;
      end
      meets = 1'b0;
      foreach (copy_edge[j]) if (copy_edge[j] == reads[i].port_edge) meets = 1'b1;
      if (reads[i].port_edge < 0) begin
        explained = 1'b0;
        if (report) complain({reads[i].what, ": the clock log does not place the read against the anchor"});
      end else if (meets) begin
        if (listed(reads[i].end_cycle, reads[i].late)) late++;
        else begin
          explained = 1'b0;
          if (report) complain($sformatf("%s: seen at clk edge %0d after the anchor, where the copy reads; expected hclk cycle %0d",
                                         reads[i].what, reads[i].port_edge, reads[i].late[0]));
        end
        if (apart(reads[i].later, reads[i].late)) telling++;
      end else begin
        if (listed(reads[i].end_cycle, reads[i].prompt)) prompt++;
        else begin
          explained = 1'b0;
          if (report) complain($sformatf("%s: seen at clk edge %0d after the anchor; expected hclk cycle %0d",
                                         reads[i].what, reads[i].port_edge, reads[i].prompt[0]));
        end
      end
      // the port's end state follows the acknowledge; a copy read due on that edge waits one
      acknowledge = reads[i].port_edge + (meets ? 1 : 0);
      for (int j = 0; j < 32; j++) begin
        if (copy_edge[j] == acknowledge + 1) begin
          for (int k = j; k < 32; k++) copy_edge[k] = copy_edge[k] + 1;
          break;
        end
      end
    end
  endtask

  // The acknowledge is taken four clk edges after the request rises, or five behind a read of the copy, and
  // the transfer's last cycle follows the first hclk edge after it (Interface, Registers). One edge more can move
  // that cycle only where a multiple of hclk's period falls between four and six clk periods after the request.
  function automatic bit copy_wait_shows();
    for (int k = 1; real'(k) * HCLK_PERIOD < 6.0 * clk_period; k++)
      if (real'(k) * HCLK_PERIOD > 4.0 * clk_period) return 1'b1;
    return 1'b0;
  endfunction

  // the starts of the copy that explain every read so far, and the first of them
  task automatic count_starts(timed_read_t reads[$], output int starts, output int start);
    bit explained;
    int prompt;
    int late;
    int telling;
    starts = 0;
    start = -1;
    for (int candidate = 0; candidate < TIMING_WINDOW; candidate++) begin
      copy_explains(reads, candidate, 1'b0, explained, prompt, late, telling);
      if (explained) begin
        starts++;
        if (start < 0) start = candidate;
      end
    end
  endtask

  task automatic check_status_timing();
    bit [32:0] words[$];
    bit [31:0] ctrl;
    bit [1:0] tag;
    timed_read_t read;
    timed_read_t reads[$];
    int prompt;
    int late;
    int starts;
    int start;
    bit explained;
    int telling;
    int index;
    int visible;
    int slot;
    longint first;
    longint anchor;
    longint anchor_ps;

    // engine disabled: no copy runs, so every read gets the prompt answer; the requests spread evenly over
    // the clk period
    prompt = 0;
    for (int i = 0; i < TIMING_QUIET_READS; i++) begin
      timed_status_read(i, (real'(i) + 0.5) / real'(TIMING_QUIET_READS), 1'b1, 0, read);
      if (listed(read.end_cycle, read.prompt)) prompt++;
      else complain($sformatf("%s: expected hclk cycle %0d", read.what, read.prompt[0]));
    end
    timing_log = 1'b0;
    $display("status timing, engine disabled: %0d of %0d reads as predicted", prompt, TIMING_QUIET_READS);

    // reads through the copy of slots with entry 31 as the only resource, starting one clk cycle later each slot
    ctrl = ctrl_word(1'b0, 1'b0, 3'd0, MINI_LAST_TONE);
    write_word(CTRL_ADDRESS, ctrl);
    clear_table();
    enable_engine(ctrl);
    skip_reports();
    tag = 2'd0;
    index = 0;
    slot = 0;
    starts = TIMING_WINDOW;

    // where the copy's wait shows, slots are added after the planned ones until one start explains the reads
    while (slot < TIMING_SLOTS || (copy_wait_shows() && starts > 1 && slot < TIMING_MOST_SLOTS)) begin
      write_entry(SWEEP_ENTRY, sweep_value(tag, 1'b0));
      hclk_ps.delete();
      clk_ps.delete();
      timing_log = 1'b1;
      first = u_tone.accepted;
      push_slot(6000.0, 60);
      while (u_tone.accepted < first + SWEEP_ANCHOR) @(posedge clk);
      anchor = u_tone.cycle;
      anchor_ps = now_ps();
      clk_cycles(slot % TIMING_SLOTS);
      while (u_tone.cycle < anchor + TIMING_WINDOW) begin
        timed_status_read(index, real'(index) * PHASE_STEP, 1'b0, anchor_ps, read);
        read.slot = slot;
        reads.push_back(read);
        index++;
      end
      timing_log = 1'b0;
      take_report(words);
      wait_tones();
      tag = tag + 2'd1;
      slot++;
      if (slot >= TIMING_SLOTS && copy_wait_shows()) count_starts(reads, starts, start);
    end
    disable_engine(ctrl);
    $display("status timing: %0d slots through the copy", slot);

    // at some ratios of the two periods one clk edge more before the acknowledge never moves the last cycle
    visible = 0;
    foreach (reads[i]) if (apart(reads[i].prompt, reads[i].late)) visible++;
    $display("status timing: %0d of %0d reads through the copy would end in another hclk cycle if answered one clk edge late",
             visible, index);
    if (!copy_wait_shows()) begin
      if (visible != 0) complain("status timing: the clock log shows a late answer that the two periods rule out");
      $display("status timing: at clk %0.4f ns the copy's wait cannot move a transfer's last hclk cycle", clk_period);
    end else if (visible == 0) begin
      complain("status timing: no read was placed where a late answer ends in another hclk cycle");
    end

    // The copy reads entry j at clk edge start + 4 j after the anchor, and waits one edge where the port is in
    // its end state after an acknowledge; the start, the same in every slot, is the one that explains every read.
    // A read whose target sees it on an edge of a copy read must end late, every other read promptly.
    count_starts(reads, starts, start);
    // where the wait is hidden, every start explains the reads exactly when every read ends as predicted
    if (!copy_wait_shows()) begin
      if (starts != TIMING_WINDOW) begin
        complain($sformatf("status timing: %0d of %0d starts of the copy explain the reads' wait states, all expected",
                           starts, TIMING_WINDOW));
        copy_explains(reads, 0, 1'b1, explained, prompt, late, telling);
      end
      $display("status timing, through the copy: %0d reads, each ended as predicted", index);
      return;
    end
    if (starts != 1) begin
      complain($sformatf("status timing: %0d starts of the copy explain the reads' wait states, one expected", starts));
      if (start < 0) copy_explains(reads, 0, 1'b1, explained, prompt, late, telling);
    end
    if (start >= 0) copy_explains(reads, start, 1'b0, explained, prompt, late, telling);
    $display("status timing, through the copy: %0d reads, %0d prompt, %0d one clk edge late, copy from clk edge %0d",
             index, prompt, late, start);
    $display("status timing: %0d reads met a read of the copy where one more clk edge would change the last cycle",
             telling);
    if (late < 8 || telling == 0)
      complain("status timing: too few reads met a read of the copy where the timing tells the answer apart");
  endtask
