module report_tx (
  input  logic         clk,
  input  logic         reset,
  input  logic         engine_active,
  input  logic         rep_valid,
  input  logic [31:0]  rep_header,
  input  logic [3:0]   rep_count,
  input  logic [511:0] rep_records,
  output logic         rep_taken,
  output logic         report_valid,
  input  logic         report_ready,
  output logic [31:0]  report_data,
  output logic         report_last,
  output logic         report_done
);

  // A report is word 0, the header, then words 1 to 2*rep_count, the records; word j is the last one
  // when j = 2*rep_count. The port registers hold the word on offer. Two prepared entries hold the words
  // that follow it, so that report_ready only selects, at each port register, between holding and the
  // prepared word: the entries advance one cycle after an acceptance, from its registered copy
  // (accepted_last), never from report_ready in its own cycle.
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [31:0] data;
  } word_t;

  logic       begin_report;
  logic       accepted_last;
  word_t      first_entry;
  word_t      second_entry;
  word_t      prepared;
  word_t      idle_word;
  word_t      following;
  logic [5:0] second_index;
  logic [5:0] following_index;
  logic [5:0] word_count;

  assign begin_report = !report_valid && rep_valid && !rep_taken;
  assign word_count = {1'b0, rep_count, 1'b0};

  // after an acceptance in the last cycle the entries have not yet advanced, so the second one follows
  // the word on offer
  assign prepared = accepted_last ? second_entry : first_entry;

  // while idle the port shows the header and offers it once a report is waiting and the engine is active
  assign idle_word = '{valid: begin_report && engine_active, last: begin_report && engine_active && rep_count == 4'd0,
                       data: rep_header};

  // the word after the second entry; word j is record word j - 1, taken in four bits so that word 16 reads
  // record word 15 rather than a select below the vector
  logic [3:0] following_record;

  assign following_index = second_index + 6'd1;
  assign following_record = following_index[3:0] - 4'd1;
  assign following = '{valid: following_index <= word_count, last: following_index == word_count,
                       data: rep_records[32*following_record +: 32]};

  // port registers: report_ready is the last select
  word_t port_word;
  word_t hold_next;
  word_t take_next;

  assign port_word = '{valid: report_valid, last: report_last, data: report_data};
  assign hold_next = report_valid ? port_word : idle_word;
  assign take_next = report_valid ? prepared : idle_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      report_last <= 1'b0;
    end else if (report_ready) begin
      report_valid <= take_next.valid;
      report_last <= take_next.last;
    end else begin
      report_valid <= hold_next.valid;
      report_last <= hold_next.last;
    end
  end

  always_ff @(posedge clk) begin
    report_data <= report_ready ? take_next.data : hold_next.data;
  end

  // a report is only dropped before its header is offered; the interrupt event follows the acceptance
  // of the last word at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_last <= 1'b0;
      rep_taken <= 1'b0;
      report_done <= 1'b0;
    end else begin
      accepted_last <= report_valid && report_ready;
      report_done <= report_valid && report_ready && report_last;
      rep_taken <= (report_valid && report_ready && report_last) || (begin_report && !engine_active);
    end
  end

  // prepared entries: words 1 and 2 while idle, then one word on after each acceptance
  always_ff @(posedge clk) begin
    if (!report_valid) begin
      first_entry <= '{valid: word_count >= 6'd1, last: word_count == 6'd1, data: rep_records[31:0]};
      second_entry <= '{valid: word_count >= 6'd2, last: word_count == 6'd2, data: rep_records[63:32]};
      second_index <= 6'd2;
    end else if (accepted_last) begin
      first_entry <= second_entry;
      second_entry <= following;
      second_index <= following_index;
    end
  end

endmodule
