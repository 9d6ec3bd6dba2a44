// ============================================================================
// ebro_race_filter.sv : outgoing record history and early race compare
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
  output logic [7:0]    discard
);

  // A record in its preparation cycle p is absorbed in p + 1, and the
  // history covers commits of p - 6 to p. Stage 0 is the output register,
  // which holds the commits of p - 1, and the stages behind it the older
  // ones. Commits of p itself are compared by the commit unit.
  localparam int STAGES = RACE_WINDOW - 1;

  // The low two position bits of a record between two given lanes follow
  // from bit 7, so the history keeps {chunk, row, pos[7], pos[6:2]}. A
  // record's chunk and that of the row it races with lie less than 16
  // apart (13 at most), so the key keeps four chunk bits.
  typedef struct packed {
    logic [3:0] chunk;
    logic [2:0] row;
    logic       real_half;
    logic [4:0] column;
  } key_t;

  function automatic key_t key_of(input record_t record);
    key_of.chunk     = record.chunk[3:0];
    key_of.row       = record.row;
    key_of.real_half = record.pos[7];
    key_of.column    = record.pos[6:2];
  endfunction

  function automatic logic [2:0] delay(input logic [2:0] group);
    delay = (group < 3'd2) ? 3'd1 : group;
  endfunction

  // ==========================================================================
  // Partner of each incoming record
  // ==========================================================================

  // The partner is the record that this lane sent to the source when its
  // own row corrected the same bit.
  record_t [7:0]   partner;
  logic [7:0][1:0] partner_lane;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      automatic logic [4:0] own_row = {in_record[k].row, lane};
      automatic logic [6:0] column  = in_record[k].pos[6:0];
      automatic logic [4:0] source_row;
      if (in_record[k].pos[7]) begin
        source_row          = own_row - column[4:0];
        partner[k].chunk    = in_record[k].chunk + 5'(delay(column[6:4]));
        partner[k].pos      = {1'b0, column};
      end else begin
        source_row          = own_row + column[4:0];
        partner[k].chunk    = in_record[k].chunk - 5'(delay(column[6:4]));
        partner[k].pos      = {1'b1, column};
      end
      partner[k].row  = source_row[4:2];
      partner_lane[k] = source_row[1:0];
    end
  end

  // ==========================================================================
  // History
  // ==========================================================================

  logic [STAGES-1:0][7:0] history_valid;
  logic [STAGES-1:1][7:0] older_valid;
  key_t [STAGES-1:0][7:0] history;

  always_ff @(posedge clk) begin
    if (!rst_n)
      older_valid <= '0;
    else
      older_valid <= history_valid[STAGES-2:0];
  end

  assign history_valid = {older_valid, out_valid};

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      history[0][slot] = key_of(out_record[slot]);
  end

  // Records of one destination move on only behind a valid entry.
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    for (genvar dest = 0; dest < 4; dest++) begin : g_dest
      logic       gated_clk;
      key_t [1:0] entry;

      ebro_clock_gate u_gate (
        .clk       (clk),
        .enable    (|history_valid[stage-1][2*dest +: 2]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry <= history[stage-1][2*dest +: 2];
      end

      assign history[stage][2*dest +: 2] = entry;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A record from source s meets the history of destination s.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      discard[k] = 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int i = 0; i < 2; i++) begin
          if (history_valid[stage][2 * (k / 2) + i]
              && history[stage][2 * (k / 2) + i] == key_of(partner[k]))
            discard[k] = in_valid[k];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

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

  function automatic logic [1:0] low_bits(input logic real_half, input logic [1:0] from_lane,
                                          input logic [1:0] to_lane);
    low_bits = real_half ? to_lane - from_lane : from_lane - to_lane;
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_incoming
    a_partner_lane : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      in_valid[k] |-> partner_lane[k] == 2'(k / 2)
                      && in_record[k].pos[1:0] == low_bits(in_record[k].pos[7], 2'(k / 2), lane));
  end

  // A key match in the newest stage is a match of the whole record.
  for (genvar k = 0; k < 8; k++) begin : g_key
    for (genvar i = 0; i < 2; i++) begin : g_slot
      localparam int SLOT = 2 * (k / 2) + i;

      a_key_whole : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        in_valid[k] && out_valid[SLOT] && history[0][SLOT] == key_of(partner[k])
        |-> out_record[SLOT] == partner[k]);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_outgoing
    a_out_low_bits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      out_valid[slot] |-> out_record[slot].pos[1:0] == low_bits(out_record[slot].pos[7], lane,
                                                                2'(slot / 2)));
  end

endmodule
