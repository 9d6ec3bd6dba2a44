// ============================================================================
// ebro_syndrome_array.sv : row syndromes of chunks t - W to t + 7
// ============================================================================

module ebro_syndrome_array
  import ebro_pkg::*;
#(
  localparam int INDEX_BITS  = $clog2(ARRAY_ROWS),
  localparam int WINDOW_ROWS = 8 * WINDOW,
  localparam int WROW_BITS   = $clog2(WINDOW_ROWS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 period_start,
  input  logic                                 rotate,
  input  logic [4:0]                           base,
  input  logic [2:0]                           phase,
  input  logic [7:0][7:0][16:0]                arrival_update,
  input  logic [7:0]                           record_apply,
  input  logic [7:0][INDEX_BITS-1:0]           record_index,
  input  logic [7:0][16:0]                     record_value,
  input  record_t [7:0]                        records,
  input  logic [DECODERS:0]                    clear_valid,
  input  logic [DECODERS:0][WROW_BITS-1:0]     clear_index,
  input  logic [DECODERS:0][7:0]               clear_address,
  input  logic [3:0]                           read_beat,
  input  logic [4:0]                           read_base,
  output logic [DECODERS-1:0][16:0]            read_syndrome,
  output logic [WINDOW_ROWS-1:0]               record_hit
);

  // Rows are numbered 8 q + p, q the window position. Rows of chunks t to
  // t + 7 hold local row (p + phase) mod 8 at p, and every row there moves
  // up by one place on even beats, so arrival wires to fixed rows.
  logic [SLOTS-1:0][7:0][16:0] rows;
  logic [SLOTS-1:0][7:0][16:0] rows_next;
  logic [SLOTS-1:0][7:0][16:0] moved;

  // ==========================================================================
  // Selects
  // ==========================================================================

  // The merge leaves at most one record for a row, so each row ORs the
  // values of its selects. The window position and the row are decoded
  // apart and joined at each row.
  logic [7:0][SLOTS-1:0]      position_hot;
  logic [7:0][7:0]            row_hot;
  logic [7:0][ARRAY_ROWS-1:0] record_select;
  logic [WINDOW_ROWS-1:0]     clear_row;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < SLOTS; q++)
        position_hot[k][q] = record_apply[k] && record_index[k][INDEX_BITS-1:3] == (INDEX_BITS-3)'(q);
      for (int p = 0; p < 8; p++)
        row_hot[k][p] = record_index[k][2:0] == 3'(p);
      for (int r = 0; r < ARRAY_ROWS; r++)
        record_select[k][r] = position_hot[k][r / 8] && row_hot[k][r % 8];
    end
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      clear_row[r]  = 1'b0;
      record_hit[r] = 1'b0;
      for (int j = 0; j <= DECODERS; j++)
        clear_row[r] = clear_row[r] || (clear_valid[j] && clear_index[j] == WROW_BITS'(r));
      for (int k = 0; k < 8; k++)
        record_hit[r] = record_hit[r] || record_select[k][r];
    end
  end

  // ==========================================================================
  // Update
  // ==========================================================================

  always_comb begin
    for (int q = 0; q < SLOTS; q++) begin
      for (int p = 0; p < 8; p++) begin
        if (period_start) begin
          if (q == SLOTS - 1)
            moved[q][p] = '0;
          else if (q + 1 >= WINDOW)
            moved[q][p] = rows[q + 1][(p + 1) % 8];
          else
            moved[q][p] = rows[q + 1][p];
        end else if (rotate && q >= WINDOW) begin
          moved[q][p] = rows[q][(p + 1) % 8];
        end else begin
          moved[q][p] = rows[q][p];
        end
      end
    end
  end

  logic [SLOTS-1:0][7:0][16:0] record_update;

  always_comb begin
    for (int q = 0; q < SLOTS; q++) begin
      for (int p = 0; p < 8; p++) begin
        record_update[q][p] = '0;
        if (q < SLOTS - 1) begin
          for (int k = 0; k < 8; k++)
            record_update[q][p] = record_update[q][p]
                                | ({17{record_select[k][8 * q + p]}} & record_value[k]);
        end
        rows_next[q][p] = moved[q][p];
        if (q < WINDOW && clear_row[8 * q + p])
          rows_next[q][p] = '0;
        if (q >= WINDOW)
          rows_next[q][p] = rows_next[q][p] ^ arrival_update[q - WINDOW][p];
        rows_next[q][p] = rows_next[q][p] ^ record_update[q][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    rows <= rows_next;
  end

  // ==========================================================================
  // Decoder reads
  // ==========================================================================

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      read_syndrome[d] = '0;
      for (int k = 0; k < 16; k++) begin
        if (read_beat == 4'(k))
          read_syndrome[d] = rows[(DECODERS * k + d) / 8][(DECODERS * k + d) % 8];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Each row carries a {chunk, local row} tag that moves with it. Every
  // record, clear and read must meet the row that its address names (R1).
  logic [SLOTS-1:0][7:0][7:0] tag;
  logic [SLOTS-1:0][7:0]      tag_known;
  logic [SLOTS-1:0][7:0][7:0] tag_moved;
  logic [SLOTS-1:0][7:0]      known_moved;

  always_comb begin
    for (int q = 0; q < SLOTS; q++) begin
      for (int p = 0; p < 8; p++) begin
        if (period_start) begin
          if (q == SLOTS - 1) begin
            tag_moved[q][p]   = {base + 5'(SLOTS - 1), 3'(p)};
            known_moved[q][p] = 1'b1;
          end else if (q + 1 >= WINDOW) begin
            tag_moved[q][p]   = tag[q + 1][(p + 1) % 8];
            known_moved[q][p] = tag_known[q + 1][(p + 1) % 8];
          end else begin
            tag_moved[q][p]   = tag[q + 1][p];
            known_moved[q][p] = tag_known[q + 1][p];
          end
        end else if (rotate && q >= WINDOW) begin
          tag_moved[q][p]   = tag[q][(p + 1) % 8];
          known_moved[q][p] = tag_known[q][(p + 1) % 8];
        end else begin
          tag_moved[q][p]   = tag[q][p];
          known_moved[q][p] = tag_known[q][p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_known <= '0;
    else
      tag_known <= known_moved;
    tag <= tag_moved;
  end

  for (genvar k = 0; k < 8; k++) begin : g_record_tag
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      record_apply[k] && known_moved[record_index[k] / 8][record_index[k] % 8]
      |-> tag_moved[record_index[k] / 8][record_index[k] % 8]
          == {records[k].chunk, records[k].row});
  end

  for (genvar j = 0; j <= DECODERS; j++) begin : g_clear_tag
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      clear_valid[j] && known_moved[clear_index[j] / 8][clear_index[j] % 8]
      |-> tag_moved[clear_index[j] / 8][clear_index[j] % 8] == clear_address[j]);
  end

  for (genvar d = 0; d < DECODERS; d++) begin : g_read_tag
    logic [WROW_BITS-1:0] read_index;
    assign read_index = WROW_BITS'(DECODERS * read_beat + d);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      tag_known[read_index / 8][read_index % 8]
      |-> tag[read_index / 8][read_index % 8] == {read_base + 5'(read_index / 8),
                                                  3'(read_index % 8)});
  end

  // Rotated rows are back in order when they enter the window.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    period_start |-> phase == 3'd0);

  // Two applied records never share a row, so each row takes one update.
  for (genvar k = 0; k < 8; k++) begin : g_one_update
    for (genvar other = k + 1; other < 8; other++) begin : g_other
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        record_apply[k] && record_apply[other] |-> record_index[k] != record_index[other]);
    end
  end

endmodule
