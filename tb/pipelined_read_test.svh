  // clk-domain reads back to back

  // Each read's address phase is taken at the edge that ends the read before it, while the handshake may still be
  // returning to idle, so the register file can hold the read's fields for an hclk cycle before the handshake
  // takes them. STATUS and PERF reads in a series are timed against the prompt answer from an idle handshake,
  // which shows whether the series met a busy one. The series start at phases spread evenly over the clk period.
  localparam int PIPELINE_SERIES = 24;

  function automatic bit [45:0] pipeline_entry(int entry);
    return {14'(16'h2A5A ^ 16'(entry * 16'h0357)), 32'(32'hC3A5_0000 + entry * 32'h0001_0203)};
  endfunction

  task automatic pipeline_read(bit [15:0] address, bit [31:0] mask, bit [31:0] value, ref ahb_transfer items[$]);
    ahb_transfer item;
    item = new(address, 1'b0, '0, 3'd2);
    item.mask = mask;
    item.expected = value;
    items.push_back(item);
    u_ahb.issue(item);
  endtask

  // the clk side drops its acknowledge at most three clk periods after the request falls, so a read issued back
  // to back can find the handshake still busy only where that exceeds one hclk period
  function automatic bit handshake_busy_shows();
    return 3.0 * clk_period > HCLK_PERIOD;
  endfunction

  task automatic check_pipelined_reads();
    ahb_transfer items[$];
    bit [45:0] entry;
    longint prompt[$];
    longint address_cycle;
    bit known;
    int word;
    int held;
    int quick;

    disable_engine(mini_ctrl(1'b0));
    for (int e = 0; e < 8; e++) write_entry(e, pipeline_entry(e));
    word = 11;
    held = 0;
    quick = 0;
    for (int series = 0; series < PIPELINE_SERIES; series++) begin
      hclk_toward_phase((real'(series) + 0.5) / real'(PIPELINE_SERIES), 3);
      hclk_ps.delete();
      clk_ps.delete();
      timing_log = 1'b1;
      items.delete();

      // twiddle parts 2, 0 and 1 of one word, then both halves of table entries, all back to back
      for (int part = 2; part < 5; part++)
        pipeline_read(TWIDDLE_ADDRESS + 16'(16 * word + 4 * (part % 3)), '1, twiddle_part((part % 3 + 1) * word), items);
      pipeline_read(STATUS_ADDRESS, '0, '0, items);
      entry = pipeline_entry(series % 7);
      pipeline_read(TABLE_ADDRESS + 16'(8 * (series % 7) + 4), '1, {18'b0, entry[45:32]}, items);
      pipeline_read(TABLE_ADDRESS + 16'(8 * (series % 7)), '1, entry[31:0], items);
      pipeline_read(PERF_ADDRESS, '0, '0, items);
      entry = pipeline_entry(series % 7 + 1);
      pipeline_read(TABLE_ADDRESS + 16'(8 * (series % 7) + 12), '1, {18'b0, entry[45:32]}, items);
      pipeline_read(TWIDDLE_ADDRESS + 16'(16 * word + 8), '1, twiddle_part(3 * word), items);
      ahb_wait(items[items.size() - 1]);

      foreach (items[i]) begin
        if (i == 0 || (items[i].address != STATUS_ADDRESS && items[i].address != PERF_ADDRESS)) continue;
        address_cycle = items[i].address_cycle;
        if (items[i - 1].end_cycle > address_cycle) address_cycle = items[i - 1].end_cycle;
        predicted_ends(address_cycle, 0, prompt, known);
        if (!known) complain($sformatf("pipelined reads: series %0d: read %0d not placed in the edge log", series, i));
        else if (listed(items[i].end_cycle, prompt)) quick++;
        else held++;
      end
      timing_log = 1'b0;
      word = (word + 37) % 256;
    end
    $display("pipelined reads: %0d STATUS and PERF reads answered as from an idle handshake, %0d later", quick, held);
    if (!handshake_busy_shows()) begin
      $display("pipelined reads: at clk %0.4f ns the handshake is idle again before the next request", clk_period);
      if (held != 0) complain("pipelined reads: a read met a busy handshake that the two periods rule out");
      if (quick == 0) complain("pipelined reads: no read was timed against the handshake");
    end else if (held == 0 || quick == 0) begin
      complain("pipelined reads: the series did not meet both an idle and a busy handshake");
    end
    clear_table();
  endtask
