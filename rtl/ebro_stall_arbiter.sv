// ============================================================================
// ebro_stall_arbiter.sv : round-robin choice of one stall offer
// ============================================================================

module ebro_stall_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       offer_valid,
  input  logic [3:0][4:0]  offer_chunk,
  input  logic [3:0][2:0]  offer_row,
  input  logic [3:0][16:0] offer_syndrome,
  output logic             stall_valid,
  output logic [1:0]       stall_lane,
  output logic [4:0]       stall_chunk,
  output logic [2:0]       stall_row,
  output logic [16:0]      stall_syndrome
);

  logic [3:0]       held_valid;
  logic [3:0][4:0]  held_chunk;
  logic [3:0][2:0]  held_row;
  logic [3:0][16:0] held_syndrome;
  logic [1:0]       last_lane;
  logic [1:0]       chosen_lane;
  logic             chosen_valid;
  logic             offer_clk;

  // ---- offer registers -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= '0;
    else
      held_valid <= offer_valid;
  end

  ebro_clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (|offer_valid),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    held_chunk    <= offer_chunk;
    held_row      <= offer_row;
    held_syndrome <= offer_syndrome;
  end

  // ---- round robin from the lane after the last one chosen ------------------
  always_comb begin
    chosen_valid = 1'b0;
    chosen_lane  = last_lane;
    for (int step = 3; step >= 0; step--) begin
      if (held_valid[last_lane + 2'(step) + 2'd1]) begin
        chosen_valid = 1'b1;
        chosen_lane  = last_lane + 2'(step) + 2'd1;
      end
    end
  end

  // Lane 0 has the first turn after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_lane <= 2'd3;
    else if (chosen_valid)
      last_lane <= chosen_lane;
  end

  // ---- request to the Chase partition --------------------------------------
  assign stall_valid    = chosen_valid;
  assign stall_lane     = chosen_lane;
  assign stall_chunk    = held_chunk[chosen_lane];
  assign stall_row      = held_row[chosen_lane];
  assign stall_syndrome = held_syndrome[chosen_lane];

endmodule
