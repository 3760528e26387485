// clock gate of one memory macro: a strong integrated gate, since the register gate can't drive the
// macro's clock pin within the clock slew limit; it is enabled by the signal that drives the macro's
// chip enable and passes the clock in scan shift like every other gate
module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
