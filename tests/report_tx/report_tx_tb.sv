// Unit test of the report unit (report_tx) at its two sides: the search's hand-off (rep_valid, rep_header,
// rep_count, rep_records, rep_taken) and the report port. A producer offers reports of 0 to 8 records with
// random words, the engine enable drops now and then, and report_ready follows a stall pattern chosen by
// +stall (percent of cycles held low; 101 alternates ready every cycle). The test checks the stream against
// the offered reports word by word, the port rules, the drop rule, report_done and rep_taken, and that a
// report streams without a gap while report_ready is 1. It prints REPORT_TX PASS or REPORT_TX FAIL, and
// runs in two states and in four.
module report_tx_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         engine_active = 1'b0;
  logic         rep_valid = 1'b0;
  logic [31:0]  rep_header = '0;
  logic [3:0]   rep_count = '0;
  logic [511:0] rep_records = '0;
  logic         rep_taken;
  logic         report_valid;
  logic         report_ready = 1'b0;
  logic [31:0]  report_data;
  logic         report_last;
  logic         report_done;

  report_tx u_dut (.*);

  always #1 clk = !clk;

  int unsigned seed = 1;
  int          stall = 0;
  int          reports = 400;
  int          errors = 0;

  // reports as offered, and the position of the stream within the one being sent
  int          offered = 0;
  int          streamed = 0;
  int          dropped = 0;
  int          word_index = -1;
  logic [31:0] sent_header;
  logic [3:0]  sent_count;
  logic [511:0] sent_records;

  // the previous cycle, sampled at each rising edge before the design's registers change
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = '0;
  logic        last_last = 1'b0;
  logic        last_active = 1'b0;
  logic        accepted_last_word = 1'b0;
  logic        in_report = 1'b0;
  logic        accepted_mid_report = 1'b0;
  logic        expect_drop = 1'b0;
  logic        expect_offer = 1'b0;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, what);
  endtask

  function automatic logic [31:0] expected_word(int index);
    if (index == 0) return sent_header;
    return sent_records[32*(index - 1) +: 32];
  endfunction

  // checks, once per cycle on the values that the falling edge shows
  always @(negedge clk) begin
    if (!reset) begin
      if ($isunknown({report_valid, report_last, rep_taken, report_done}))
        fail("a port or hand-off control bit is unknown");
      if (report_valid && $isunknown(report_data))
        fail("offered word unknown");
      // a word on offer and not taken holds
      if (last_valid && !last_ready && !(report_valid && report_data == last_data && report_last == last_last))
        fail($sformatf("held word changed: %08h last %0d to valid %0d %08h last %0d", last_data, last_last,
                       report_valid, report_data, report_last));
      // a header is offered only while the engine is active
      if (!last_valid && report_valid && !last_active)
        fail("header offered while the engine was not active");
      // within a report, with report_ready at 1, the next word follows in the next cycle
      if (accepted_mid_report && !report_valid)
        fail($sformatf("gap after word %0d of a report of %0d records", word_index, sent_count));
      // a waiting report is dropped in the next cycle while the engine is not active, and its header is
      // offered in the next cycle while it is, whatever report_ready does
      if (expect_drop && !(rep_taken && !report_valid))
        fail("a waiting report was not dropped while the engine was not active");
      if (expect_offer && !report_valid)
        fail("a waiting report's header was not offered while the engine was active");
      // the event and the hand-off follow the acceptance of the last word by one cycle
      if (report_done !== accepted_last_word)
        fail($sformatf("report_done %0d one cycle after a last-word acceptance %0d", report_done, accepted_last_word));
    end
  end

  // the stream against the offered report
  always @(posedge clk) begin
    if (!reset) begin
      accepted_last_word <= 1'b0;
      accepted_mid_report <= 1'b0;
      if (report_valid && report_ready) begin
        if (!in_report) begin
          // a header: the report is the one on offer at the hand-off
          if (!rep_valid) fail("a word accepted while no report was handed off");
          sent_header = rep_header;
          sent_count = rep_count;
          sent_records = rep_records;
          word_index = 0;
          in_report <= 1'b1;
        end else begin
          word_index++;
        end
        if (report_data !== expected_word(word_index))
          fail($sformatf("word %0d of %0d records: seen %08h, expected %08h", word_index, sent_count, report_data,
                         expected_word(word_index)));
        if (report_last !== (word_index == 2 * sent_count))
          fail($sformatf("last %0d at word %0d of a report of %0d records", report_last, word_index, sent_count));
        if (report_last) begin
          in_report <= 1'b0;
          streamed++;
          accepted_last_word <= 1'b1;
        end else begin
          accepted_mid_report <= 1'b1;
        end
      end
      last_valid <= report_valid;
      last_ready <= report_ready;
      last_data <= report_data;
      last_last <= report_last;
      last_active <= engine_active;
      expect_drop <= rep_valid && !rep_taken && !report_valid && !engine_active;
      expect_offer <= rep_valid && !rep_taken && !report_valid && engine_active;
    end
  end

  // the producer: the search holds a report and its records until rep_taken
  initial begin
    int gap;
    logic any_word;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("stall=%d", stall)) ;
    if ($value$plusargs("reports=%d", reports)) ;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    engine_active <= 1'b1;
    while (offered < reports) begin
      gap = $urandom_range(1, 6);
      repeat (gap) @(posedge clk);
      rep_count <= 4'($urandom_range(0, 8));
      rep_header <= $urandom;
      for (int w = 0; w < 16; w++) rep_records[32*w +: 32] <= $urandom;
      rep_valid <= 1'b1;
      offered++;
      any_word = 1'b0;
      do begin
        @(posedge clk);
        if (report_valid && report_ready) any_word = 1'b1;
      end while (!rep_taken);
      rep_valid <= 1'b0;
      if (!any_word) begin
        dropped++;
        if (last_active) fail("report dropped while the engine was active");
      end
    end
    repeat (10) @(posedge clk);
    if (in_report) fail("a report was left unfinished");
    if (streamed + dropped != offered)
      fail($sformatf("%0d reports offered, %0d streamed and %0d dropped", offered, streamed, dropped));
    if (streamed < reports / 2) fail($sformatf("only %0d of %0d reports streamed", streamed, offered));
    $display("reports offered %0d, streamed %0d, dropped %0d, stall %0d, seed %0d", offered, streamed, dropped,
             stall, seed);
    if (errors == 0) $display("REPORT_TX PASS");
    else $display("REPORT_TX FAIL (%0d errors)", errors);
    $finish;
  end

  // the engine enable: off for a few cycles now and then
  initial begin
    @(negedge reset);
    forever begin
      repeat ($urandom_range(20, 300)) @(posedge clk);
      engine_active <= 1'b0;
      repeat ($urandom_range(1, 12)) @(posedge clk);
      engine_active <= 1'b1;
    end
  end

  // report_ready
  always @(posedge clk) begin
    if (stall > 100) report_ready <= !report_ready;
    else report_ready <= $urandom_range(0, 99) >= stall;
  end

  initial begin
    #2000000;
    $display("ERROR: time-out");
    $display("REPORT_TX FAIL");
    $finish;
  end

endmodule
