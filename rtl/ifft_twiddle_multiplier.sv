module ifft_twiddle_multiplier (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [31:0] weight,
  output logic [31:0] product
);

  function automatic logic [15:0] round_saturate(input logic signed [32:0] sum);
    logic signed [17:0] shifted;
    shifted = 18'(sum >>> 15);
    if (shifted > 18'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = shifted[15:0];
    end
  endfunction

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [8:0]  weight_re_low;
  logic signed [8:0]  weight_im_low;
  logic signed [7:0]  weight_re_high;
  logic signed [7:0]  weight_im_high;

  // each weight splits into a signed high byte and an unsigned low byte
  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];
  assign weight_re_low = {1'b0, weight[7:0]};
  assign weight_im_low = {1'b0, weight[23:16]};
  assign weight_re_high = weight[15:8];
  assign weight_im_high = weight[31:24];

  // partial sums of products
  logic signed [24:0] low_re;
  logic signed [24:0] low_im;
  logic signed [24:0] high_re;
  logic signed [24:0] high_im;

  always_ff @(posedge clk) begin
    low_re <= 25'(sample_re * weight_re_low) - 25'(sample_im * weight_im_low);
    low_im <= 25'(sample_re * weight_im_low) + 25'(sample_im * weight_re_low);
    high_re <= 25'(sample_re * weight_re_high) - 25'(sample_im * weight_im_high);
    high_im <= 25'(sample_re * weight_im_high) + 25'(sample_im * weight_re_high);
  end

  // recombine, round and saturate
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign sum_re = (33'(high_re) <<< 8) + 33'(low_re) + 33'sd16384;
  assign sum_im = (33'(high_im) <<< 8) + 33'(low_im) + 33'sd16384;

  always_ff @(posedge clk) begin
    product[15:0] <= round_saturate(sum_re);
    product[31:16] <= round_saturate(sum_im);
  end

endmodule
