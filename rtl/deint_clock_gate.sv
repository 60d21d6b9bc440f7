// Latch-based clock gate with a test enable.
module deint_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  sg13g2_slgcp_1 u_cell (
    .GCLK(clock_out),
    .GATE(enable),
    .CLK(clock_in),
    .SCE(test_enable)
  );

endmodule
