module search_average (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [4:0]  write_entry,
  input  logic [31:0] write_value,
  input  logic [4:0]  read_entry,
  output logic [31:0] read_value,
  output logic        read_mark
);

  logic [31:0] mark;
  logic [31:0] entry_value [32];

  // first-occasion marks
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      mark <= 32'd0;
    end else if (write) begin
      mark[write_entry] <= 1'b1;
    end
  end

  // one gated register per entry
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic gated_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_entry == 5'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_value;
    end

    assign entry_value[e] = stored;
  end

  assign read_value = entry_value[read_entry];
  assign read_mark = mark[read_entry];

endmodule
