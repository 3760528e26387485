module search_power (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_half,
  input  logic [63:0] in_taps,
  output logic        out_valid,
  output logic        out_half,
  output logic [27:0] out_power0,
  output logic [27:0] out_power1
);

  logic               valid_stage;
  logic               half_stage;
  logic signed [7:0]  high [4];
  logic [7:0]         low [4];
  logic [13:0]        high_square [4];
  logic signed [15:0] cross_product [4];
  logic [13:0]        low_square [4];
  logic [14:0]        high_full [4];
  logic [15:0]        low_full [4];
  logic [31:0]        squares [4];
  logic [31:0]        cross_term [4];
  logic [31:0]        power_sum0;
  logic [31:0]        power_sum1;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      valid_stage <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_stage <= in_valid;
      out_valid <= valid_stage;
    end
  end

  always_ff @(posedge clk) begin
    half_stage <= in_half;
    out_half <= half_stage;
  end

  // vr0, vi0, vr1, vi1 split into a signed high and an unsigned low byte
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high[i] = in_taps[16*i+8 +: 8];
      low[i] = in_taps[16*i +: 8];
    end
  end

  // Bit 1 of a square is always zero and is not stored. The two low bits of
  // the low square cannot reach bit 4 of the power and are dropped.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high_full[i] = 15'(high[i] * high[i]);
      low_full[i] = low[i] * low[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      high_square[i] <= {high_full[i][14:2], high_full[i][0]};
      cross_product[i] <= high[i] * $signed({1'b0, low[i]});
      low_square[i] <= low_full[i][15:2];
    end
  end

  // Each tap's two squares lie side by side in one word, and its signed cross term is shifted into
  // place. The power of two taps is then one sum of four words, which needs a single carry chain; it is
  // taken modulo 2^32, since the cross terms are signed, and the true sum lies between 0 and 2^31.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      squares[i] = {1'b0, high_square[i][13:1], 1'b0, high_square[i][0], low_square[i], 2'd0};
      cross_term[i] = {{7{cross_product[i][15]}}, cross_product[i], 9'd0};
    end
  end

  assign power_sum0 = squares[0] + squares[1] + cross_term[0] + cross_term[1];
  assign power_sum1 = squares[2] + squares[3] + cross_term[2] + cross_term[3];

  always_ff @(posedge clk) begin
    out_power0 <= power_sum0[31:4];
    out_power1 <= power_sum1[31:4];
  end

endmodule
