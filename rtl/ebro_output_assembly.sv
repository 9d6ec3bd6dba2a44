// ============================================================================
// ebro_output_assembly.sv : decoded rows to the output bus
// ============================================================================

module ebro_output_assembly (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              soft_valid,
  input  logic              soft_delivered,
  input  logic              soft_odd,
  input  logic [3:0]        lane_valid,
  input  logic [3:0][127:0] lane_data,
  output logic              dec_valid,
  output logic [255:0]      dec_data
);

  logic [2:0]   deliver_stage;
  logic [2:0]   odd_stage;
  logic         spine_valid;
  logic [255:0] spine_data;
  logic         east_valid;
  logic [255:0] east_data;

  // ---- beat flags alongside the lanes ---------------------------------------
  // Three stages match I2 to the lanes' dec_data register: stage A, then two
  // lane cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      deliver_stage <= '0;
    else
      deliver_stage <= {deliver_stage[1:0], soft_valid && soft_delivered};
  end

  always_ff @(posedge clk) begin
    odd_stage <= {odd_stage[1:0], soft_odd};
  end

  // ---- O1 in the spine -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      spine_valid <= 1'b0;
    else
      spine_valid <= deliver_stage[2];
  end

  always_ff @(posedge clk) begin
    if (odd_stage[2])
      spine_data <= {lane_data[3], lane_data[2]};
    else
      spine_data <= {lane_data[1], lane_data[0]};
  end

  // ---- O2 at the east edge -------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      east_valid <= 1'b0;
    else
      east_valid <= spine_valid;
  end

  always_ff @(posedge clk) begin
    east_data <= spine_data;
  end

  assign dec_valid = east_valid;
  assign dec_data  = east_data;

  // ---- checks --------------------------------------------------------------
  // The state before the first reset is arbitrary, and a reset line from
  // another unit can show a short low pulse then, so the checks start once
  // a reset has lasted four cycles. Only the checks read these bits, and
  // synthesis drops them.
  bit [2:0] reset_length = '0;
  bit       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_length <= '0;
    else if (reset_length != 3'd4)
      reset_length <= reset_length + 3'd1;
    if (reset_length == 3'd4)
      reset_seen <= 1'b1;
  end

  // A delivered beat must find both of its lanes holding an outgoing row.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    deliver_stage[2] |-> (odd_stage[2] ? &lane_valid[3:2] : &lane_valid[1:0]));

endmodule
