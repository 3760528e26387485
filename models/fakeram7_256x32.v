module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [31:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] mem [0:255];

  // a write replaces the word. The output is undefined after a write or an idle
  // cycle; it is inverted there, so a two-state simulation that uses it sees wrong data
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= ~rd_out;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
