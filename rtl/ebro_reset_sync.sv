// ============================================================================
// ebro_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module ebro_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The pin clears both stages at once, so the logic behind them is in
  // reset from the fall of the pin. Only the release waits for the clock.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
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
