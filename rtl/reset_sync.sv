module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic clear_n;
  logic meta;
  logic synced;
  logic hold1;
  logic hold2;

  // test mode holds the asynchronous clear off, so the chain shifts and
  // captures like any register and scan drives the reset through hold1 and hold2
  assign clear_n = reset_n | test_mode;

  // asynchronous assertion, released after two stages
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // two plain stages make assertion synchronous too, so a reset never
  // reaches functional D inputs in the setup window of a running clock
  always_ff @(posedge clk) begin
    hold1 <= synced;
    hold2 <= hold1;
  end

  assign reset = !hold2;

endmodule
