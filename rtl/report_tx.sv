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

  logic       accepted;
  logic       begin_report;
  logic [3:0] record_word;
  logic [4:0] following_word;

  assign accepted = report_valid && report_ready;
  assign begin_report = !report_valid && rep_valid && !rep_taken;
  assign following_word = {1'b0, record_word} + 5'd1;

  // a report is only dropped before its header is offered
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
      report_last <= 1'b0;
      rep_taken <= 1'b0;
      report_done <= 1'b0;
    end else begin
      rep_taken <= 1'b0;
      report_done <= 1'b0;
      if (accepted && report_last) begin
        report_valid <= 1'b0;
        report_last <= 1'b0;
        rep_taken <= 1'b1;
        report_done <= 1'b1;
      end else if (accepted) begin
        report_last <= following_word == {rep_count, 1'b0};
      end else if (begin_report && engine_active) begin
        report_valid <= 1'b1;
        report_last <= rep_count == 4'd0;
      end else if (begin_report) begin
        rep_taken <= 1'b1;
      end
    end
  end

  // header while idle, then record words in order
  always_ff @(posedge clk) begin
    if (!report_valid) begin
      report_data <= rep_header;
      record_word <= 4'd0;
    end else if (accepted) begin
      report_data <= rep_records[32*record_word +: 32];
      record_word <= following_word[3:0];
    end
  end

endmodule
