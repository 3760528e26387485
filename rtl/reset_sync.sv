module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic synced;
  logic hold1;
  logic hold2;

  // asynchronous assertion, released after two stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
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

  assign reset = test_mode ? !reset_n : !hold2;

endmodule
