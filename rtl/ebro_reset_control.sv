// ============================================================================
// ebro_reset_control.sv : reset synchronizers and partition reset
// ============================================================================

module ebro_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic partition_rst_n,
  output logic core_ready,
  output logic fabric_rst_n
);

  logic partition_stage;

  // ---- synchronizers -------------------------------------------------------
  ebro_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  ebro_reset_sync u_fabric_reset (
    .clk         (ahb_hclk),
    .async_rst_n (ahb_hresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_rst_n)
  );

  // ---- partition reset -----------------------------------------------------
  // One more stage gives the reset its own flop for the long wires to the
  // partitions. In test mode the pin drives it, like every other reset.
  always_ff @(posedge clk) begin
    partition_stage <= core_rst_n;
  end

  ebro_test_mux u_partition_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .func_value (partition_stage),
    .selected   (partition_rst_n)
  );

  assign core_ready      = partition_stage;

endmodule
