// ============================================================================
// wpq_clock_mux.sv : static select between functional and scan clock
// ============================================================================

module wpq_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock
);

  logic select_n;

  // The kit has no clock mux cell. The select is static in each mode, so an
  // AND-OR cell needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A  (select),
    .Y  (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clock_a),
    .A2 (select_n),
    .B1 (clock_b),
    .B2 (select),
    .Y  (clock)
  );

endmodule
