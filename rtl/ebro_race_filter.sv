// ============================================================================
// ebro_race_filter.sv : discard of records that cross a commit
// ============================================================================

module ebro_race_filter
  import ebro_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [1:0]    lane,
  input  logic [7:0]    in_valid,
  input  record_t [7:0] in_record,
  input  logic [7:0]    out_valid,
  input  record_t [7:0] out_record,
  input  record_t [7:0] out_partner,
  output logic [7:0]    discard
);

  // History stage 0 is the partner register beside the output register,
  // which holds the commits of the previous cycle. Stages 1 to H - 2 hold
  // the older ones.
  localparam int STAGES = RACE_WINDOW - 1;

  // ==========================================================================
  // Partner of each outgoing record
  // ==========================================================================

  // The partner is the committing row's own {chunk, row, position}, which is
  // what the destination sends back when it corrects the same bit. The
  // commit unit registers it, and the form derived here from the record
  // serves the assertion that both agree.
  function automatic logic [2:0] delay(input logic [2:0] group);
    delay = (group < 3'd2) ? 3'd1 : group;
  endfunction

  record_t [7:0]  partner;
  logic [7:0][1:0] partner_lane;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      automatic logic [4:0] dest_row = {out_record[slot].row, 2'(slot / 2)};
      automatic logic [6:0] column   = out_record[slot].pos[6:0];
      automatic logic [4:0] own_row;
      if (out_record[slot].pos[7]) begin
        own_row               = dest_row - column[4:0];
        partner[slot].chunk   = out_record[slot].chunk + 5'(delay(column[6:4]));
        partner[slot].pos     = {1'b0, column};
      end else begin
        own_row               = dest_row + column[4:0];
        partner[slot].chunk   = out_record[slot].chunk - 5'(delay(column[6:4]));
        partner[slot].pos     = {1'b1, column};
      end
      partner[slot].row  = own_row[4:2];
      partner_lane[slot] = own_row[1:0];
    end
  end

  // ==========================================================================
  // History
  // ==========================================================================

  logic [STAGES-1:0][7:0]    history_valid;
  logic [STAGES-1:1][7:0]    older_valid;
  record_t [STAGES-1:0][7:0] history;

  always_ff @(posedge clk) begin
    if (!rst_n)
      older_valid <= '0;
    else
      older_valid <= history_valid[STAGES-2:0];
  end

  assign history_valid = {older_valid, out_valid};
  assign history[0]    = out_partner;

  // Records of one destination move on only behind a valid entry.
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    for (genvar dest = 0; dest < 4; dest++) begin : g_dest
      logic gated_clk;

      ebro_clock_gate u_gate (
        .clk       (clk),
        .enable    (|history_valid[stage-1][2*dest +: 2]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      record_t [1:0] entry;

      always_ff @(posedge gated_clk) begin
        entry <= history[stage-1][2*dest +: 2];
      end

      assign history[stage][2*dest +: 2] = entry;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A record from source s meets the history of destination s, where this
  // lane sent the partner record.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      discard[k] = 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int i = 0; i < 2; i++) begin
          if (history_valid[stage][2 * (k / 2) + i]
              && history[stage][2 * (k / 2) + i] == in_record[k])
            discard[k] = in_valid[k];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar slot = 0; slot < 8; slot++) begin : g_partner
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      out_valid[slot] |-> partner_lane[slot] == lane && partner[slot] == out_partner[slot]);
  end

endmodule
