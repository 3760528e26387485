module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0]   addr_in,
  input              we_in,
  input      [45:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [45:0] mem [0:31];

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
