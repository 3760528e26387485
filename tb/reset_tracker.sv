`timescale 1ns/1ps
module reset_tracker (
  input  logic clk,
  input  logic reset_n
);

  // posedges since the reset input last changed
  int edges_low = 0;
  int edges_high = 1000;
  bit reached = 1'b0;

  always @(negedge reset_n) begin
    edges_low = 0;
  end

  always @(posedge reset_n) begin
    edges_high = 0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      if (edges_low < 1000) edges_low = edges_low + 1;
      if (edges_low >= 3) reached = 1'b1;
    end else begin
      if (edges_high < 1000) edges_high = edges_high + 1;
      if (edges_high > 4) reached = 1'b0;
    end
  end

  // the logic is surely in reset: its outputs seen at the next posedge hold reset values
  function automatic bit held();
    return reached && (!reset_n || edges_high <= 4);
  endfunction

  // the logic may be in reset or leaving it
  function automatic bit busy();
    return !reset_n || edges_high <= 4;
  endfunction

  // the reset input has risen and the domain has left reset
  function automatic bit released();
    return reset_n && edges_high >= 4;
  endfunction

endmodule
