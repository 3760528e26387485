module zc_phase #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [31:0] c,
  input  logic [10:0] m0,
  input  logic        advance,
  output logic        ready,
  output logic [9:0]  point
);

  localparam int STEPS = 13;
  localparam int HALF_SQUARE = LANES * (LANES + 1) / 2;

  // setup sequence
  logic       loading;
  logic       rounding;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      rounding <= 1'b0;
      ready <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      loading <= 1'b1;
      rounding <= 1'b0;
      ready <= 1'b0;
      step <= 4'(STEPS - 1);
    end else if (loading) begin
      step <= step - 4'd1;
      if (step == 4'd0) begin
        loading <= 1'b0;
        rounding <= 1'b1;
      end
    end else if (rounding) begin
      rounding <= 1'b0;
      ready <= 1'b1;
    end
  end

  // start index n = m0 + lane and increment factor u = lanes*n + lanes*(lanes+1)/2
  logic [12:0] index;
  logic [12:0] factor;

  assign index = {2'b00, m0} + 13'(LANE);
  assign factor = 13'(LANES) * index + 13'(HALF_SQUARE);

  logic [12:0] index_bits;
  logic [12:0] factor_bits;
  logic        index_bit;
  logic        factor_bit;

  assign index_bit = index_bits[12];
  assign factor_bit = factor_bits[12];

  always_ff @(posedge clk) begin
    if (start) begin
      index_bits <= index;
      factor_bits <= factor;
    end else if (loading) begin
      index_bits <= {index_bits[11:0], 1'b0};
      factor_bits <= {factor_bits[11:0], 1'b0};
    end
  end

  // c times the leading bits of n
  logic [31:0] partial;

  always_ff @(posedge clk) begin
    if (start) begin
      partial <= 32'd0;
    end else if (loading) begin
      partial <= {partial[30:0], 1'b0} + (index_bit ? c : 32'd0);
    end
  end

  logic [31:0] increment;

  // phase: with f(n) = c*n*(n+1)/2, f(2n) = 4f(n) - c*n and f(2n+1) = 4f(n) + c*n + c
  logic [31:0] phase;
  logic [31:0] phase_first;
  logic [31:0] phase_second;
  logic [31:0] phase_third;
  logic [31:0] phase_sum;
  logic [31:0] phase_carry;

  always_comb begin
    phase_first = phase;
    phase_second = increment;
    phase_third = 32'd0;
    if (loading) begin
      phase_first = {phase[29:0], 2'b00};
      phase_second = index_bit ? partial : ~partial;
      phase_third = index_bit ? c : 32'd1;
    end else if (rounding) begin
      phase_second = 32'd0;
      phase_third = 32'h0020_0000;
    end
  end

  assign phase_sum = phase_first ^ phase_second ^ phase_third;
  assign phase_carry = {(phase_first[30:0] & phase_second[30:0]) | (phase_first[30:0] & phase_third[30:0]) | (phase_second[30:0] & phase_third[30:0]), 1'b0};

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= 32'd0;
    end else if (loading || rounding || (ready && advance)) begin
      phase <= phase_sum + phase_carry;
    end
  end

  // the phase carries the rounding offset 2^21 from setup on
  assign point = phase[31:22];

  // increment: d(n) = c*u during setup, then d += c*lanes*lanes per advance
  logic [31:0] increment_next;

  if (LANES == 3) begin : g_step
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] sum;
    logic [31:0] carry;

    assign first = loading ? {increment[30:0], 1'b0} : increment;
    assign second = loading ? (factor_bit ? c : 32'd0) : {c[28:0], 3'b000};
    assign third = loading ? 32'd0 : c;
    assign sum = first ^ second ^ third;
    assign carry = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]), 1'b0};
    assign increment_next = sum + carry;
  end else begin : g_step
    logic [31:0] first;
    logic [31:0] second;

    assign first = loading ? {increment[30:0], 1'b0} : increment;
    assign second = loading ? (factor_bit ? c : 32'd0) : (c << (2 * (LANES - 1)));
    assign increment_next = first + second;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      increment <= 32'd0;
    end else if (loading || (ready && advance)) begin
      increment <= increment_next;
    end
  end

endmodule
