// ============================================================================
// ebro_syndrome_array.sv : row syndromes of chunks t - W to t + 7
// ============================================================================

module ebro_syndrome_array
  import ebro_pkg::*;
#(
  localparam int WINDOW_ROWS = 8 * WINDOW,
  localparam int CLEARS      = DECODERS + 1
) (
  input  logic                           clk,
  input  logic                           period_start,
  input  logic                           rotate,
  input  logic [7:0][7:0][16:0]          arrival_update,
  input  logic [7:0][SLOTS-2:0]          hit_position,
  input  logic [7:0][7:0]                hit_row,
  input  logic [7:0][16:0]               value,
  input  logic [CLEARS-1:0][WINDOW-1:0]  clear_position,
  input  logic [CLEARS-1:0][7:0]         clear_row,
  input  logic [3:0]                     read_beat,
  output logic [DECODERS-1:0][16:0]      read_syndrome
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
  // values of its selects.
  logic [7:0][SLOTS-2:0][7:0] record_select;
  logic [WINDOW_ROWS-1:0]     cleared;
  logic [WINDOW_ROWS-1:0]     cleared_now;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < SLOTS - 1; q++) begin
        for (int p = 0; p < 8; p++)
          record_select[k][q][p] = hit_position[k][q] && hit_row[k][p];
      end
    end
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      cleared[r] = 1'b0;
      for (int j = 0; j < CLEARS; j++)
        cleared[r] = cleared[r] || (clear_position[j][r / 8] && clear_row[j][r % 8]);
    end
    for (int r = 0; r < WINDOW_ROWS; r++)
      cleared_now[r] = period_start ? r + 8 < WINDOW_ROWS && cleared[(r + 8) % WINDOW_ROWS] : cleared[r];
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
                                | ({17{record_select[k][q][p]}} & value[k]);
        end
        rows_next[q][p] = moved[q][p];
        if (q < WINDOW && cleared_now[8 * q + p])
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

  // A read in the cycle in which a clear of its row lands takes zero, as it
  // would have read after a clear in the commit cycle. Clears come in the
  // frame of their commit, which is that of the rows read.
  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      read_syndrome[d] = '0;
      for (int k = 0; k < 16; k++) begin
        automatic int slot = DECODERS * k + d;
        if (read_beat == 4'(k))
          read_syndrome[d] = cleared[slot] ? '0 : rows[slot / 8][slot % 8];
      end
    end
  end

endmodule
