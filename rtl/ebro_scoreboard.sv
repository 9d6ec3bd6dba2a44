// ============================================================================
// ebro_scoreboard.sv : window check and routing of Chase results
// ============================================================================

module ebro_scoreboard
  import ebro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_valid,
  input  logic [3:0]  soft_beat,
  input  logic [4:0]  soft_chunk,
  input  logic        result_valid,
  input  logic [1:0]  result_lane,
  input  logic [4:0]  result_chunk,
  input  logic [2:0]  result_row,
  input  logic [5:0]  result_flip_valid,
  input  logic [47:0] result_flip_pos,
  output logic [3:0]  chase_valid,
  output logic [4:0]  chase_chunk,
  output logic [2:0]  chase_row,
  output logic [5:0]  chase_flip_valid,
  output logic [47:0] chase_flip_pos,
  output logic        result_dropped
);

  logic [4:0]  period;
  logic        held_valid;
  logic [1:0]  held_lane;
  logic [4:0]  held_chunk;
  logic [2:0]  held_row;
  logic [5:0]  held_flip_valid;
  logic [47:0] held_flip_pos;
  logic [4:0]  position;
  logic        in_reach;

  // ---- lane chunk period ---------------------------------------------------
  // Beat 0 at I2 starts the lanes' period two cycles later, when the result
  // held here reaches the lane, so this register gives that cycle's frame.
  always_ff @(posedge clk) begin
    if (!rst_n)
      period <= '0;
    else if (soft_valid && soft_beat == 4'd0)
      period <= soft_chunk;
  end

  // ---- result register -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    held_lane       <= result_lane;
    held_chunk      <= result_chunk;
    held_row        <= result_row;
    held_flip_valid <= result_flip_valid;
    held_flip_pos   <= result_flip_pos;
  end

  // ---- window position -----------------------------------------------------
  assign position = held_chunk - period + 5'(WINDOW);
  assign in_reach = (position >= 5'd1) && (position < 5'(WINDOW));

  // ---- routing to the row's lane -------------------------------------------
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign chase_valid[lane] = held_valid && in_reach && (held_lane == 2'(lane));
  end

  assign chase_chunk      = held_chunk;
  assign chase_row        = held_row;
  assign chase_flip_valid = held_flip_valid;
  assign chase_flip_pos   = held_flip_pos;
  assign result_dropped   = held_valid && !in_reach;

endmodule
