`timescale 1ns/1ps
module greenockite_tb;
  import greenockite_tb_pkg::*;

  localparam int SCRIPT_WORDS = 262144;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.7913;

  real clk_period = 0.8138;

  // 16 cycles of the slower clock
  real reset_minimum = 40.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hrst_n = 1'b1;

  // ports
  logic        tone_valid;
  logic        tone_ready;
  logic [63:0] tone_data;
  logic [3:0]  tone_symbol;
  logic [11:0] tone_index;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        report_valid;
  logic        report_ready;
  logic [31:0] report_data;
  logic        report_last;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  greenockite dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_symbol   (tone_symbol),
    .tone_index    (tone_index),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data),
    .report_last   (report_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (irq)
  );

  tone_driver u_tone (
    .clk         (clk),
    .rst_n       (rst_n),
    .tone_valid  (tone_valid),
    .tone_data   (tone_data),
    .tone_symbol (tone_symbol),
    .tone_index  (tone_index),
    .tone_ready  (tone_ready)
  );

  report_monitor u_report (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_last  (report_last),
    .report_ready (report_ready)
  );

  int report_cursor = 0;

  // run selection
  string test_name = "";
  string case_path = "";
  int seed = 1;
  int tone_gap = 0;
  int report_stall = 0;
  int watchdog_us = 0;
  int errors = 0;
  bit stop = 1'b0;

  // clocks
  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8138;
    $display("clk period %0.4f ns, hclk period %0.4f ns", clk_period, HCLK_PERIOD);
    if (clk_period > HCLK_PERIOD) reset_minimum = 16.0 * clk_period;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    real edge_time;
    edge_time = HCLK_PHASE;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time = edge_time + HCLK_PERIOD / 2.0;
    end
  end

  // edges ahead, placed from the last rising edge of each clock and the two periods
  realtime clk_rise = 0.0;
  realtime hclk_rise = 0.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge hclk) hclk_rise = $realtime;

  function automatic real next_rise(real last, real period, real after);
    return last + period * ($floor((after - last) / period) + 1.0);
  endfunction

  // the first clk edge after a time, as a fraction of the clk period
  function automatic real clk_phase(real after);
    return (next_rise(clk_rise, clk_period, after) - after) / clk_period;
  endfunction

  function automatic real phase_distance(real first, real second);
    real distance;
    distance = first - second;
    distance = distance - $floor(distance);
    return distance < 1.0 - distance ? distance : 1.0 - distance;
  endfunction

  // From one hclk edge to the next, the phase of the clk edges moves by hclk's period modulo clk's, so the hclk
  // edges of one beat reach every phase to within that step. The beat is capped where the periods are nearly
  // commensurate.
  function automatic int beat_cycles();
    real step;
    step = HCLK_PERIOD - clk_period * $floor(HCLK_PERIOD / clk_period);
    if (clk_period - step < step) step = clk_period - step;
    if (step < clk_period / 64.0) return 64;
    return int'($ceil(clk_period / step)) + 1;
  endfunction

  // wait for the hclk edge of the next beat whose edge lag cycles later sees the first clk edge after it
  // nearest a fraction of the clk period
  task automatic hclk_toward_phase(real fraction, int lag);
    realtime now;
    real edge_time;
    real best;
    real distance;
    int chosen;
    now = $realtime;
    edge_time = next_rise(hclk_rise, HCLK_PERIOD, now + 0.001);
    best = 2.0;
    chosen = 1;
    for (int k = 1; k <= beat_cycles(); k++) begin
      distance = phase_distance(clk_phase(edge_time + real'(lag) * HCLK_PERIOD), fraction);
      if (distance < best) begin
        best = distance;
        chosen = k;
      end
      edge_time = edge_time + HCLK_PERIOD;
    end
    hclk_cycles(chosen);
  endtask

  // A reference clk edge lead edges from now, and an event lag hclk cycles after the count-th hclk edge that
  // follows the reference. The pair is chosen so that the event falls in the middle of the clk cycle that ends
  // at edge target of the reference, a quarter period or more from both edges, where the order of coincident
  // edges cannot decide which edge takes it. References with an hclk edge near them are passed over.
  task automatic place_after_reference(int target, int lag, output int lead, output int count);
    realtime now;
    real reference;
    real first_hclk;
    real position;
    real best;
    int limit;
    int candidate;
    now = $realtime;
    best = 2.0;
    lead = 1;
    count = 1;
    limit = (beat_cycles() + 1) * (int'($ceil(HCLK_PERIOD / clk_period)) + 1);
    for (int l = 1; l <= limit && best > 0.25; l++) begin
      reference = next_rise(clk_rise, clk_period, now + 0.001) + real'(l - 1) * clk_period;
      first_hclk = next_rise(hclk_rise, HCLK_PERIOD, reference);
      if (first_hclk - reference < 0.05 * clk_period || first_hclk - reference > HCLK_PERIOD - 0.05 * clk_period) continue;
      candidate = int'(((real'(target) - 0.5) * clk_period - (first_hclk - reference)) / HCLK_PERIOD) - lag + 1;
      if (candidate < 1) continue;
      position = (first_hclk + real'(candidate - 1 + lag) * HCLK_PERIOD - reference) / clk_period - (real'(target) - 0.5);
      if (position < 0.0) position = -position;
      if (position < best) begin
        best = position;
        lead = l;
        count = candidate;
      end
    end
  endtask

  // a new clk period takes effect within one edge; nothing may be in flight on either clock
  task automatic set_clk_period(real period);
    @(posedge clk);
    clk_period = period;
    repeat (2) @(posedge clk);
    $display("clk period %0.4f ns from %0.1f ns", clk_period, $realtime);
  endtask

  task automatic complain(string text);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_ahb.errors + u_tone.errors + u_report.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // a run with many errors, or one that cannot go on, ends here
  always @(posedge hclk) begin
    if (stop || u_ahb.stop || total_errors() >= 40) finish_run();
  end

  // ahb access helpers; the master checks the response and the read data
  task automatic ahb_access(ahb_transfer item, bit response, bit [31:0] mask, bit [31:0] value);
    item.expected_response = response;
    item.mask = mask;
    item.expected = value;
    u_ahb.issue(item);
    while (!item.done) @(posedge hclk);
  endtask

  // a run that cannot go on ends at the next hclk edge
  task automatic give_up();
    stop = 1'b1;
    forever @(posedge hclk);
  endtask

  task automatic ahb_wait(ahb_transfer item);
    while (!item.done) @(posedge hclk);
  endtask

  task automatic write_word(bit [15:0] address, bit [31:0] data, bit response = OKAY, bit [2:0] size = 3'd2);
    ahb_transfer item;
    item = new(address, 1'b1, data, size);
    ahb_access(item, response, '0, '0);
  endtask

  task automatic read_word(bit [15:0] address, output bit [31:0] data, input bit response = OKAY, input bit [2:0] size = 3'd2);
    ahb_transfer item;
    item = new(address, 1'b0, '0, size);
    ahb_access(item, response, '0, '0);
    data = item.read_data;
  endtask

  task automatic read_check(bit [15:0] address, bit [31:0] mask, bit [31:0] value, bit response = OKAY,
                            bit [2:0] size = 3'd2);
    ahb_transfer item;
    item = new(address, 1'b0, '0, size);
    ahb_access(item, response, mask, value);
  endtask

  task automatic poll(bit [15:0] address, bit [31:0] mask, bit [31:0] value, int limit = 200000);
    bit [31:0] data;
    longint start;
    start = u_tone.cycle;
    forever begin
      read_word(address, data);
      if ((data & mask) == (value & mask)) break;
      if (u_tone.cycle - start > limit) begin
        complain($sformatf("time-out: poll of %h under mask %h for %h, last read %h", address, mask, value, data));
        give_up();
      end
    end
  endtask

  // waits on the streams
  task automatic wait_words(longint count, int limit);
    longint mark;
    mark = u_tone.cycle;
    while (u_report.words < count) begin
      @(posedge clk);
      if (u_report.words != 0 && u_report.last_word_cycle > mark) mark = u_report.last_word_cycle;
      if (u_tone.cycle - mark > limit) begin
        complain($sformatf("time-out: %0d report words received, waiting for %0d", u_report.words, count));
        give_up();
      end
    end
  endtask

  task automatic wait_tones(int limit = 400000);
    longint start;
    start = u_tone.cycle;
    while (u_tone.pending.size() != 0) begin
      @(posedge clk);
      if (u_tone.cycle - start > limit) begin
        complain($sformatf("time-out: %0d tones still queued, tone_ready %b", u_tone.pending.size(), tone_ready));
        give_up();
      end
    end
  endtask

  task automatic wait_released();
    while (!(u_ahb.u_reset.released() && u_tone.u_reset.released())) @(posedge hclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // case scripts
  logic [127:0] script [0:SCRIPT_WORDS-1];
  bit script_enabled = 1'b0;

  task automatic load_case(string path, output bit loaded);
    int handle;
    int length;
    loaded = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      complain($sformatf("case file %s cannot be read", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = '0;
    $readmemh(path, script);
    length = -1;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      if ($isunknown(script[i])) begin
        complain($sformatf("case line %0d is not hex", i));
        return;
      end
      if (script[i][127:124] == 4'd6) u_report.expect_word(script[i][32], script[i][31:0]);
      if (script[i][127:124] == 4'd0) begin
        length = i;
        break;
      end
    end
    if (length < 0) begin
      complain($sformatf("case %s has no END", path));
      return;
    end
    $display("case %s: %0d commands, %0d report words to compare", path, length, u_report.expected.size());
    loaded = 1'b1;
  endtask

  // the clk domain takes the fields of CTRL when ENABLE rises
  task automatic note_ctrl_write(bit [31:0] data);
    if (!script_enabled) u_tone.last_tone = data[27:16];
    if (!script_enabled && data[0]) u_report.resync();
    script_enabled = data[0];
  endtask

  task automatic run_case(string path);
    bit loaded;
    int pc;
    bit [127:0] command;
    longint base;
    load_case(path, loaded);
    if (!loaded) return;
    u_report.exact = 1'b1;

    // report words are counted from the case's start, after a directed test too
    base = u_report.words;
    pc = 0;
    forever begin
      command = script[pc];
      case (command[127:124])
        4'd0: begin
          wait_words(base + u_report.expected_total, 400000);
          clk_cycles(2000);
          if (u_report.valid_seen) complain("mismatch: a report word is offered after the last expected one");
          $display("case done: %0d reports of %0d words, %0d tones, %0d AHB transfers", u_report.reports, u_report.words,
                   u_tone.accepted, u_ahb.transfers);
          return;
        end
        4'd1: begin
          write_word(command[111:96], command[63:32], command[0]);
          if (command[111:96] == CTRL_ADDRESS && command[0] == OKAY) note_ctrl_write(command[63:32]);
        end
        4'd2: read_check(command[111:96], command[95:64], command[63:32], command[0]);
        4'd3: begin
          while (script[pc][127:124] == 4'd3 || script[pc][127:124] == 4'd6) begin
            if (script[pc][127:124] == 4'd3) u_tone.push(script[pc][115:112], script[pc][107:96], script[pc][63:0]);
            pc = pc + 1;
          end
          wait_tones();
          pc = pc - 1;
        end
        4'd4: clk_cycles(int'(command[31:0]));
        4'd5: wait_words(base + longint'(command[31:0]), 400000);
        4'd6: ;
        4'd7: poll(command[111:96], command[95:64], command[63:32]);
        default: begin
          complain($sformatf("case line %0d: unknown command %h", pc, command));
          return;
        end
      endcase
      pc = pc + 1;
    end
  endtask

  // group period seen at the tone port: with one group per symbol and tones always offered, the writer waits at
  // every symbol for the half that the read side releases after that symbol's group has been descrambled
  task automatic port_group_cycles(int first_release, output longint longest, output int used);
    longint interval;
    int released;
    used = 0;
    longest = 0;
    for (int i = first_release + 1; i < u_tone.release_cycle.size(); i++) begin
      released = u_tone.release_ordinal[i] - 2;
      if (u_tone.release_ordinal[i] != u_tone.release_ordinal[i - 1] + 1 || released < 1) continue;
      if (u_tone.symbol_numbers[released] <= u_tone.symbol_numbers[released - 1]) continue;
      interval = u_tone.release_cycle[i] - u_tone.release_cycle[i - 1];
      used = used + 1;
      if (interval > longest) longest = interval;
      $display("tone port: stream symbol %0d released %0d clk cycles after the one before", released, interval);
    end
  endtask

  task automatic read_perf(string what, output int longest, output int groups);
    bit [31:0] data;
    read_word(PERF_ADDRESS, data);
    longest = int'(data[15:0]);
    groups = int'(data[31:16]);
    $display("PERF %s: longest interval %0d clk cycles over %0d groups", what, longest, groups);
  endtask

  // back-to-back 1,020-tone groups, one per symbol: comb 2, 170 resource blocks, N_ZC 1,019, 1,024 points
  localparam int LONG_TONES = 1020;
  localparam int LONG_PRIME = 1019;
  localparam bit [11:0] LONG_LAST_TONE = 12'(2 * (LONG_TONES - 1));

  // group period budget at 1,024 points: 528 cycles to descramble and five transform stages of 276
  localparam int GROUP_BUDGET = 1910;

  task automatic push_symbol(bit [3:0] symbol, int first_tone, int step, int count, int root, int prime,
                             real amplitude, random_source noise);
    real phase;
    real real_part;
    real imaginary_part;
    bit [31:0] sample;
    for (int i = 0; i < count; i++) begin
      phase = -3.14159265358979 * real'(root) * real'(i) * real'(i + 1) / real'(prime);
      real_part = amplitude * $cos(phase) + real'(noise.below(2001) - 1000);
      imaginary_part = amplitude * $sin(phase) + real'(noise.below(2001) - 1000);
      sample = {clamp16(imaginary_part), clamp16(real_part)};
      u_tone.push(symbol, 12'(first_tone + step * i), {sample, sample});
    end
  endtask

  // the figure is the longest interval that PERF gives over the workload case and over the bench's own groups;
  // the tone port gives an independent measure of the same period
  task automatic run_throughput(int case_longest);
    random_source noise;
    int first_release;
    int perf_longest;
    int perf_groups;
    longint port_longest;
    int port_used;
    bit [31:0] ctrl;
    noise = new(seed + 77);
    u_report.exact = 1'b0;
    ctrl = ctrl_word(1'b0, 1'b0, 3'd2, LONG_LAST_TONE);
    write_word(CTRL_ADDRESS, ctrl);
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h0, 200000);
    clear_table();
    write_entry(0, table_entry(2'd0, 4'd0, 2'd2, 2'd0, 12'd0, 9'd170, 11'd1, 4'd0));
    write_entry(1, table_entry(2'd0, 4'd4, 2'd2, 2'd0, 12'd0, 9'd170, 11'd1, 4'd0));
    write_entry(2, table_entry(2'd0, 4'd8, 2'd2, 2'd0, 12'd0, 9'd170, 11'd1, 4'd0));
    write_entry(3, table_entry(2'd0, 4'd12, 2'd1, 2'd0, 12'd0, 9'd170, 11'd1, 4'd0));
    u_report.resync();
    u_tone.last_tone = LONG_LAST_TONE;
    write_word(CTRL_ADDRESS, ctrl | 32'h1);
    poll(STATUS_ADDRESS, 32'h1_0000, 32'h1_0000, 20000);
    first_release = u_tone.release_cycle.size();
    skip_reports();
    for (int symbol = 0; symbol < 14; symbol++) push_symbol(4'(symbol), 0, 2, LONG_TONES, 1, LONG_PRIME, 8000.0, noise);
    for (int symbol = 0; symbol < 2; symbol++) begin
      u_tone.push(4'(symbol), 12'd0, '0);
      u_tone.push(4'(symbol), 12'd2, '0);
      u_tone.push(4'(symbol), LONG_LAST_TONE, '0);
    end
    wait_tones();
    wait_words(longint'(report_cursor + 9), 400000);

    read_perf("after 14 groups of one per symbol", perf_longest, perf_groups);
    port_group_cycles(first_release, port_longest, port_used);
    $display("tone port: %0d periods, longest %0d clk cycles", port_used, port_longest);
    if (perf_groups != 14) complain($sformatf("mismatch: PERF counts %0d groups where 14 ran", perf_groups));
    if (port_used < 8) complain($sformatf("only %0d group periods could be measured at the tone port", port_used));
    else if (perf_longest > port_longest + port_longest / 20 || perf_longest < port_longest - port_longest / 20)
      complain($sformatf("mismatch: PERF gives %0d clk cycles, the tone port %0d", perf_longest, port_longest));
    if (perf_longest < case_longest) perf_longest = case_longest;
    if (perf_longest > GROUP_BUDGET || port_longest > GROUP_BUDGET)
      complain($sformatf("group period of %0d clk cycles (PERF) and %0d (tone port) over the budget of %0d", perf_longest,
                         port_longest, GROUP_BUDGET));
    $display("FIGURE group_cycles %0d", perf_longest);
  endtask

  // directed traffic: a 36-tone resource on comb 8 (N_ZC 31, 64 points) in symbol 0, one tone in each other symbol
  localparam int MINI_FIRST_TONE = 16;
  localparam int MINI_TONES = 36;
  localparam int MINI_PRIME = 31;
  localparam int MINI_ROOT = 5;
  localparam bit [11:0] MINI_LAST_TONE = 12'(MINI_FIRST_TONE + 8 * (MINI_TONES - 1));

  function automatic bit [45:0] mini_entry(bit [1:0] tag, bit [3:0] shift = 4'd0);
    return table_entry(tag, 4'd0, 2'd0, 2'd2, 12'(MINI_FIRST_TONE), 9'd24, 11'(MINI_ROOT), shift);
  endfunction

  // 24 tones on comb 2: fewer than 36, so not measured
  function automatic bit [45:0] short_entry(bit [1:0] tag);
    return table_entry(tag, 4'd0, 2'd0, 2'd0, 12'd100, 9'd4, 11'd7, 4'd0);
  endfunction

  function automatic bit [31:0] mini_ctrl(bit enable);
    return ctrl_word(enable, 1'b0, 3'd1, MINI_LAST_TONE);
  endfunction

  function automatic bit [15:0] clamp16(real value);
    int whole;
    whole = int'(value);
    if (whole > 32767) whole = 32767;
    if (whole < -32768) whole = -32768;
    return 16'(whole);
  endfunction

  task automatic push_slot(real amplitude, int noise_seed, int symbols = 14);
    random_source noise;
    noise = new(noise_seed);
    push_symbol(4'd0, MINI_FIRST_TONE, 8, MINI_TONES, MINI_ROOT, MINI_PRIME, amplitude, noise);
    for (int s = 1; s < symbols; s++) u_tone.push(4'(s), MINI_LAST_TONE, {32'(noise.next()), 32'(noise.next())});
  endtask

  task automatic write_entry(int entry, bit [45:0] value);
    write_word(TABLE_ADDRESS + 16'(8 * entry), value[31:0]);
    write_word(TABLE_ADDRESS + 16'(8 * entry + 4), {18'b0, value[45:32]});
  endtask

  task automatic read_entry(int entry, output bit [45:0] value);
    bit [31:0] low;
    bit [31:0] high;
    read_word(TABLE_ADDRESS + 16'(8 * entry), low);
    read_word(TABLE_ADDRESS + 16'(8 * entry + 4), high);
    value = {high[13:0], low};
  endtask

  task automatic check_entry(int entry, bit [45:0] value);
    bit [45:0] seen;
    read_entry(entry, seen);
    if (seen != value) complain($sformatf("mismatch: table entry %0d: expected %h, seen %h", entry, value, seen));
  endtask

  task automatic load_sine();
    for (int k = 0; k < 256; k++) write_word(SINE_ADDRESS + 16'(4 * k), sine_word(k));
  endtask

  task automatic load_twiddle(int step);
    for (int k = 0; k < 256; k += step) begin
      for (int part = 0; part < 3; part++)
        write_word(TWIDDLE_ADDRESS + 16'(16 * k + 4 * part), twiddle_part((part + 1) * k));
    end
  endtask

  // every entry inactive except the listed ones
  task automatic clear_table();
    for (int e = 0; e < 32; e++) write_entry(e, '0);
  endtask

  // reports in the monitor's log, taken in order from a cursor

  task automatic skip_reports();
    report_cursor = u_report.received.size();
  endtask

  task automatic take_report(output bit [32:0] words[$], input int limit = 200000);
    int count;
    words.delete();
    wait_words(longint'(report_cursor + 1), limit);
    count = header_count(u_report.received[report_cursor][31:0]);
    if (count > 8) count = 8;
    wait_words(longint'(report_cursor + 1 + 2 * count), limit);
    for (int i = 0; i <= 2 * count; i++) words.push_back(u_report.received[report_cursor + i]);
    report_cursor = report_cursor + 1 + 2 * count;
  endtask

  function automatic string show_report(bit [32:0] words[$]);
    string text;
    text = "";
    foreach (words[i]) text = {text, $sformatf(" %h", words[i][31:0])};
    return text;
  endfunction

  // a report of one record against a reference record; the entry index and slot count are given
  task automatic check_mini_report(bit [32:0] words[$], bit [32:0] reference[$], int slot, int entry, string what);
    bit [32:0] want[$];
    want.push_back({1'b0, 24'(0), 8'(slot)} | 33'h100);
    want.push_back({1'b0, reference[1][31:5], 5'(entry)});
    want.push_back(reference[2]);
    if (words.size() != 3 || words[0] != want[0] || words[1] != want[1] || words[2] != want[2])
      complain($sformatf("mismatch: %s: expected report%s, seen%s", what, show_report(want), show_report(words)));
  endtask

  // watchdog
  initial begin
    int limit;
    #1;
    limit = watchdog_us;
    if (limit == 0) limit = 1000;
    #(real'(limit) * 1000.0);
    complain($sformatf("watchdog: the run did not end within %0d us", limit));
    finish_run();
  end

  `include "ahb_test.svh"
  `include "copy_test.svh"
  `include "status_timing_test.svh"
  `include "overflow_test.svh"
  `include "irq_set_test.svh"
  `include "tone_wait_test.svh"
  `include "pipelined_read_test.svh"
  `include "left_out_tone_test.svh"
  `include "reset_test.svh"

  initial begin
    int longest;
    int groups;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tone_gap=%d", tone_gap));
    void'($value$plusargs("report_stall=%d", report_stall));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if (test_name == "") test_name = "workload";
    if (case_path == "" && test_name != "ahb" && test_name != "resets") case_path = {"tests/cases/", test_name, ".hex"};
    u_tone.gap_percent = tone_gap;
    u_tone.gaps = new(seed * 7 + 1);
    u_report.stall_percent = report_stall;
    u_report.verbose = $test$plusargs("verbose");
    u_tone.verbose = $test$plusargs("verbose");
    u_report.stalls = new(seed * 13 + 2);
    $display("run: test %s, seed %0d, tone gaps %0d%%, report stalls %0d%%, clk %0.4f ns", test_name, seed, tone_gap,
             report_stall, clk_period);

    // both resets asserted as an event, held for the minimum length plus margin, released away from the edges
    #0.1;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(reset_minimum + 10.0);
    @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_released();
    @(posedge hclk);

    if (test_name == "ahb") begin
      run_ahb_test();
      if (case_path != "") run_case(case_path);
    end
    else if (test_name == "resets") begin
      run_reset_test();
      if (case_path != "") run_case(case_path);
    end
    else begin
      run_case(case_path);
      if (test_name == "workload") begin
        read_perf("after the case", longest, groups);
        run_throughput(longest);
      end
    end
    finish_run();
  end

endmodule
