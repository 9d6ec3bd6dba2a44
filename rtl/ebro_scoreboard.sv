// ============================================================================
// ebro_scoreboard.sv : window check and routing of Chase results
// ============================================================================

module ebro_scoreboard
  import ebro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  logic [4:0] period;
  logic [4:0] position;
  logic       in_reach;
  logic       result_clk;

  // ---- lane chunk period ---------------------------------------------------
  // A result is judged in the lanes' period of the cycle in which it sits in
  // the result register. Beat 0 at I2 starts that period two cycles later,
  // so a beat at I2 now does not count for a result that arrives now.
  always_ff @(posedge clk) begin
    if (!rst_n)
      period <= '0;
    else if (soft_valid && soft_beat == 4'd0)
      period <= soft_chunk;
  end

  // ---- window position -----------------------------------------------------
  // The check sits ahead of the register, next to the Chase partition, so
  // the long wires to the lanes start at flops.
  assign position = result_chunk - period + 5'(WINDOW);
  assign in_reach = (position >= 5'd1) && (position < 5'(WINDOW));

  // ---- result register, routed to the row's lane ----------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase_valid    <= '0;
      result_dropped <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        chase_valid[lane] <= result_valid && in_reach && (result_lane == 2'(lane));
      result_dropped <= result_valid && !in_reach;
    end
  end

  ebro_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    chase_chunk      <= result_chunk;
    chase_row        <= result_row;
    chase_flip_valid <= result_flip_valid;
    chase_flip_pos   <= result_flip_pos;
  end

endmodule
