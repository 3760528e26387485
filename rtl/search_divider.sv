module search_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [10:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  logic        busy;
  logic [4:0]  step;
  logic [10:0] remainder;
  logic [10:0] divisor_held;
  logic [11:0] trial;
  logic [11:0] difference;

  // the trial stays below twice the divisor, so 12 bits hold the sign
  assign trial = {remainder, quotient[31]};
  assign difference = trial - {1'b0, divisor_held};

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 5'd31;
      if (start) begin
        busy <= 1'b1;
      end else if (step == 5'd31) begin
        busy <= 1'b0;
      end
    end
  end

  // quotient bits shift in as dividend bits shift out
  always_ff @(posedge clk) begin
    if (start) begin
      step <= 5'd0;
      quotient <= dividend;
      remainder <= 11'd0;
      divisor_held <= divisor;
    end else if (busy) begin
      step <= step + 5'd1;
      quotient <= {quotient[30:0], !difference[11]};
      remainder <= difference[11] ? trial[10:0] : difference[10:0];
    end
  end

endmodule
