`timescale 1ns/1ps
module report_monitor
  import greenockite_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        report_valid,
  input  logic [31:0] report_data,
  input  logic        report_last,
  output logic        report_ready
);

  // expected words from the case, {last, data}, compared in order when exact is set
  bit [32:0] expected[$];
  bit exact = 1'b0;
  longint expected_total = 0;

  // every accepted word, {last, data}
  bit [32:0] received[$];
  longint words = 0;
  longint reports = 0;
  longint last_word_cycle = 0;

  bit verbose = 1'b0;
  int stall_percent = 0;
  bit hold = 1'b0;
  bit hold_last = 1'b0;
  random_source stalls = new(2);

  int errors = 0;
  longint cycle = 0;

  // framing of the current report
  int position = 0;
  int records = 0;
  int previous_entry = -1;
  bit previous_unsupported = 1'b0;
  bit slot_known = 1'b0;
  bit [7:0] next_slot = '0;

  // stream as seen at the next posedge
  bit valid_seen = 1'b0;
  bit [31:0] data_seen = '0;
  bit last_seen = 1'b0;
  bit ready_driven = 1'b0;

  reset_tracker u_reset (
    .clk     (clk),
    .reset_n (rst_n)
  );

  initial begin
    report_ready = 1'b0;
  end

  realtime edge_time = -1.0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  always @(report_valid or report_last or report_data) begin
    if (edge_time >= 0.0 && $realtime != edge_time) complain("report outputs changed away from a rising edge of clk");
  end

  task automatic complain(string text);
    errors = errors + 1;
    $display("ERROR %0.1f ns: report stream: %s", $realtime, text);
  endtask

  task automatic expect_word(bit last, bit [31:0] data);
    expected.push_back({last, data});
    expected_total = expected_total + 1;
  endtask

  // the next header starts a new slot count, after an enable or a reset
  task automatic resync();
    slot_known = 1'b0;
  endtask

  task automatic restart_framing();
    position = 0;
    records = 0;
    previous_entry = -1;
  endtask

  task automatic check_framing(bit last, bit [31:0] data);
    int count;
    if (position == 0) begin
      count = header_count(data);
      if (data[31:13] != 0) complain($sformatf("header %h has reserved bits set", data));
      if (count > 8) complain($sformatf("header %h counts %0d records", data, count));
      if (data[12] && count != 8) complain($sformatf("header %h flags overflow with %0d records", data, count));
      if (last != (count == 0)) complain($sformatf("header %h with %0d records has report_last %b", data, count, last));
      if (slot_known && data[7:0] != next_slot) complain($sformatf("header %h: slot count %0d, expected %0d", data, data[7:0], next_slot));
      slot_known = 1'b1;
      next_slot = data[7:0] + 8'd1;
      records = count;
      previous_entry = -1;
      position = count == 0 ? 0 : 1;
      reports = reports + (count == 0 ? 1 : 0);
    end else if (position % 2 == 1) begin
      if (data[7:5] != 0 || data[15:12] != 0 || data[31:24] != 0) complain($sformatf("record word %h has reserved bits set", data));
      if (int'(data[4:0]) <= previous_entry) complain($sformatf("record entry %0d after entry %0d", data[4:0], previous_entry));
      if (data[8] && data[23:16] != 0) complain($sformatf("unsupported record %h with a peak", data));
      if (last) complain($sformatf("report_last on record word 0 (%h)", data));
      previous_entry = int'(data[4:0]);
      previous_unsupported = data[8];
      position = position + 1;
    end else begin
      if (previous_unsupported && data != 0) complain($sformatf("unsupported record with value %h", data));
      if (last != (position == 2 * records))
        complain($sformatf("report_last %b on record word 1 of record %0d of %0d", last, position / 2, records));
      if (position == 2 * records) begin
        position = 0;
        reports = reports + 1;
      end else begin
        position = position + 1;
      end
    end
  endtask

  task automatic accept(bit last, bit [31:0] data);
    bit [32:0] want;
    received.push_back({last, data});
    if (verbose) $display("%0.1f ns: report word %0d: %h last %b", $realtime, words, data, last);
    words = words + 1;
    last_word_cycle = cycle;
    check_framing(last, data);
    if (exact) begin
      if (expected.size() == 0) begin
        complain($sformatf("mismatch at word %0d: no word expected, seen %h last %b", words - 1, data, last));
      end else begin
        want = expected.pop_front();
        if (want != {last, data})
          complain($sformatf("mismatch at word %0d: expected %h last %b, seen %h last %b",
                             words - 1, want[31:0], want[32], data, last));
      end
    end
  endtask

  always @(negedge clk) begin
    // before and during reset the outputs are not judged, apart from the reset check below
    if (valid_seen && ready_driven && !u_reset.busy()) accept(last_seen, data_seen);

    if (u_reset.busy()) begin
      restart_framing();
    end else if (valid_seen && !ready_driven) begin
      if (report_valid !== 1'b1) complain("report_valid fell before the transfer");
      else if (report_data !== data_seen || report_last !== last_seen)
        complain($sformatf("offered word changed from %h last %b to %h last %b before the transfer",
                           data_seen, last_seen, report_data, report_last));
    end

    if (u_reset.held() && (report_valid !== 1'b0 || report_last !== 1'b0))
      complain($sformatf("report_valid %b report_last %b while the clk domain is in reset", report_valid, report_last));
    if (!u_reset.busy() && $isunknown(report_valid)) complain("report_valid unknown");
    if (!u_reset.busy() && report_valid === 1'b1 && $isunknown({report_last, report_data}))
      complain($sformatf("offered word unknown: %h last %b", report_data, report_last));

    report_ready = !hold && !(hold_last && report_valid === 1'b1 && report_last === 1'b1)
                   && !(stall_percent != 0 && stalls.percent(stall_percent));
    ready_driven = report_ready;
    valid_seen = report_valid === 1'b1;
    data_seen = report_data;
    last_seen = report_last;
  end

endmodule
