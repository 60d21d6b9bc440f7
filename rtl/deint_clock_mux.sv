// Scan clock mux at the root of a functional clock.
module deint_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock_out
);

  sg13g2_mux2_2 u_cell (
    .X(clock_out),
    .A0(functional_clock),
    .A1(scan_clock),
    .S(scan_mode)
  );

endmodule
