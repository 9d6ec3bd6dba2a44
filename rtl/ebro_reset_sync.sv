// ============================================================================
// ebro_reset_sync.sv : reset release synchronizer with test bypass
// ============================================================================

module ebro_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Scan controls the reset from the pin, so the chain never captures a
  // synchronizer output in test mode.
  ebro_test_mux u_bypass (
    .test_mode  (test_mode),
    .test_value (async_rst_n),
    .func_value (stage2),
    .selected   (sync_rst_n)
  );

endmodule
