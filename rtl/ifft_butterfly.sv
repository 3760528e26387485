module ifft_butterfly (
  input  logic         clk,
  input  logic [127:0] sample_in,
  output logic [127:0] sample_out
);

  function automatic logic [15:0] scale_quarter(input logic signed [18:0] sum);
    logic signed [16:0] shifted;
    shifted = 17'(sum >>> 2);
    if (shifted > 17'sd32767) begin
      scale_quarter = 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      scale_quarter = 16'h8000;
    end else begin
      scale_quarter = shifted[15:0];
    end
  endfunction

  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x_re[i] = sample_in[32*i +: 16];
      x_im[i] = sample_in[32*i+16 +: 16];
    end
  end

  // first adder level, with the rounding constant of the final shift
  logic signed [17:0] even_sum_re;
  logic signed [17:0] even_sum_im;
  logic signed [17:0] even_difference_re;
  logic signed [17:0] even_difference_im;
  logic signed [16:0] odd_sum_re;
  logic signed [16:0] odd_sum_im;
  logic signed [16:0] odd_difference_re;
  logic signed [16:0] odd_difference_im;

  always_ff @(posedge clk) begin
    even_sum_re <= 18'(x_re[0]) + 18'(x_re[2]) + 18'sd2;
    even_sum_im <= 18'(x_im[0]) + 18'(x_im[2]) + 18'sd2;
    even_difference_re <= 18'(x_re[0]) - 18'(x_re[2]) + 18'sd2;
    even_difference_im <= 18'(x_im[0]) - 18'(x_im[2]) + 18'sd2;
    odd_sum_re <= 17'(x_re[1]) + 17'(x_re[3]);
    odd_sum_im <= 17'(x_im[1]) + 17'(x_im[3]);
    odd_difference_re <= 17'(x_re[1]) - 17'(x_re[3]);
    odd_difference_im <= 17'(x_im[1]) - 17'(x_im[3]);
  end

  // second level, times j for outputs 1 and 3
  logic signed [18:0] y_re [4];
  logic signed [18:0] y_im [4];

  always_comb begin
    y_re[0] = 19'(even_sum_re) + 19'(odd_sum_re);
    y_im[0] = 19'(even_sum_im) + 19'(odd_sum_im);
    y_re[1] = 19'(even_difference_re) - 19'(odd_difference_im);
    y_im[1] = 19'(even_difference_im) + 19'(odd_difference_re);
    y_re[2] = 19'(even_sum_re) - 19'(odd_sum_re);
    y_im[2] = 19'(even_sum_im) - 19'(odd_sum_im);
    y_re[3] = 19'(even_difference_re) + 19'(odd_difference_im);
    y_im[3] = 19'(even_difference_im) - 19'(odd_difference_re);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sample_out[32*i +: 16] <= scale_quarter(y_re[i]);
      sample_out[32*i+16 +: 16] <= scale_quarter(y_im[i]);
    end
  end

endmodule
