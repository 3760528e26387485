module ifft_transpose (
  input  logic         clk,
  input  logic         vertical,
  input  logic [127:0] data_in,
  output logic [127:0] data_out
);

  // A group of 4 vectors enters in one direction and leaves in the other, so
  // the direction alternates per group. Kept horizontal, the array is a plain
  // delay of 4 cycles.
  logic [31:0] element [4][4];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (vertical) begin
          if (row == 3) begin
            element[row][column] <= data_in[32*(3-column) +: 32];
          end else begin
            element[row][column] <= element[row+1][column];
          end
        end else begin
          if (column == 0) begin
            element[row][column] <= data_in[32*row +: 32];
          end else begin
            element[row][column] <= element[row][column-1];
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      data_out[32*lane +: 32] = vertical ? element[0][3-lane] : element[lane][3];
    end
  end

endmodule
