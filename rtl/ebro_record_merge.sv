// ============================================================================
// ebro_record_merge.sv : record targets and merged row updates
// ============================================================================

module ebro_record_merge
  import ebro_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(ARRAY_ROWS)
) (
  input  logic [7:0]                  live,
  input  record_t [7:0]               records,
  input  logic [4:0]                  base,
  input  logic [2:0]                  phase,
  output logic [7:0]                  apply,
  output logic [7:0][INDEX_BITS-1:0]  index,
  output logic [7:0][16:0]            value,
  output logic [7:0]                  in_array
);

  // ==========================================================================
  // Syndrome of a position
  // ==========================================================================

  function automatic logic [255:0][16:0] syndrome_table();
    for (int p = 0; p < 256; p++)
      syndrome_table[p] = position_syndrome(p);
  endfunction

  localparam logic [255:0][16:0] SYNDROME = syndrome_table();

  // ==========================================================================
  // Targets
  // ==========================================================================

  // Commits reach at most chunk t + 6, so the row of chunk t + 7 takes no
  // record and is left out of the record selects.
  logic [7:0][4:0]  position;
  logic [7:0][2:0]  row;
  logic [7:0]       target;
  logic [7:0][16:0] syndrome;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      position[k] = records[k].chunk - base;
      in_array[k] = (position[k] < 5'(SLOTS - 1));
      row[k]      = (position[k] >= 5'(WINDOW)) ? records[k].row - phase : records[k].row;
      index[k]    = INDEX_BITS'({position[k], row[k]});
      target[k]   = live[k] && in_array[k];
      syndrome[k] = SYNDROME[records[k].pos];
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Records for one row are added into the first of them, so that every row
  // selects at most one update.
  logic [7:0][7:0] same;

  always_comb begin
    same = '0;
    for (int first = 0; first < 8; first++) begin
      for (int later = first + 1; later < 8; later++)
        same[first][later] = target[first] && target[later] && index[first] == index[later];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      apply[k] = target[k];
      value[k] = syndrome[k];
      for (int other = 0; other < 8; other++) begin
        if (other < k && same[other][k])
          apply[k] = 1'b0;
        if (other > k && same[k][other])
          value[k] = value[k] ^ syndrome[other];
      end
    end
  end

endmodule
