// ============================================================================
// ebro_test_mux.sv : test-mode select on a kept kit cell
// ============================================================================

module ebro_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic func_mode;

  assign func_mode = ~test_mode;

  // A kit AND-OR cell rather than inferred logic: synthesis otherwise adds
  // the consensus term test_value & func_value, which keeps a path from the
  // reset pin alive when case analysis holds test_mode at 0.
  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (func_mode),
    .B2 (func_value),
    .Y  (selected)
  );

endmodule
