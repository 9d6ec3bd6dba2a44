// ============================================================================
// ebro_lane_arrival.sv : syndrome contributions of each beat
// ============================================================================

module ebro_lane_arrival
  import ebro_pkg::*;
(
  input  logic                  clk,
  input  logic [1:0]            lane,
  input  logic                  valid,
  input  logic                  parity,
  input  logic                  own_valid,
  input  logic [127:0]          own_bits,
  input  logic [255:0]          sign,
  output logic [7:0][7:0][16:0] update
);

  // ==========================================================================
  // Placement of the virtual bits
  // ==========================================================================

  // Rows of chunks t to t + 7 are held rotated by floor(beat / 2), which
  // brings the sign that a row takes at (delay, physical row) down to one of
  // six columns, chosen by beat parity and lane. The function gives that
  // column, or -1 where the combination feeds another class.
  function automatic int virtual_column(input int delay, input int row, input int e,
                                        input int odd_beat, input int lane_number);
    int offset;
    int low;
    int wrap;
    int group;
    offset = 2 * odd_beat + e - lane_number;
    low    = ((offset % 4) + 4) % 4;
    wrap   = (offset - low) / 4;
    group  = (((wrap - row) % 8) + 8) % 8;
    if (delay == 1)
      return 4 * group + low;
    if ((group >= 4) != (delay % 2 == 1))
      return -1;
    return 32 * (delay / 2) + 4 * group + low;
  endfunction

  // Column of each (delay, row, half, combination), with bit 7 set where
  // there is none.
  typedef logic [7:0][7:0][1:0][7:0][7:0] column_table_t;

  function automatic column_table_t column_table();
    column_table = '1;
    for (int delay = 1; delay < 8; delay++)
      for (int row = 0; row < 8; row++)
        for (int e = 0; e < 2; e++)
          for (int combo = 0; combo < 8; combo++)
            if (virtual_column(delay, row, e, combo / 4, combo % 4) >= 0)
              column_table[delay][row][e][combo] = 8'(virtual_column(delay, row, e, combo / 4,
                                                                    combo % 4));
  endfunction

  function automatic logic [255:0][16:0] syndrome_table();
    for (int p = 0; p < 256; p++)
      syndrome_table[p] = position_syndrome(p);
  endfunction

  localparam column_table_t         COLUMN   = column_table();
  localparam logic [255:0][16:0]    SYNDROME = syndrome_table();

  function automatic bit reachable(input int delay, input int row);
    for (int combo = 0; combo < 16; combo++) begin
      if (virtual_column(delay, row, combo / 8, (combo / 4) % 2, combo % 4) >= 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Contributions
  // ==========================================================================

  logic [7:0] combo_hit;

  always_comb begin
    for (int combo = 0; combo < 8; combo++)
      combo_hit[combo] = valid && ({parity, lane} == 3'(combo));
  end

  // ---- real half of the own row --------------------------------------------
  logic [16:0] real_sum;

  always_comb begin
    real_sum = '0;
    for (int c = 0; c < 128; c++) begin
      if (own_bits[c])
        real_sum = real_sum ^ SYNDROME[128 + c];
    end
    if (!own_valid)
      real_sum = '0;
  end

  logic [16:0] real_update;

  always_ff @(posedge clk) begin
    real_update <= real_sum;
  end

  assign update[0][0] = real_update;

  for (genvar row = 1; row < 8; row++) begin : g_real_zero
    assign update[0][row] = '0;
  end

  // ---- virtual bits, delays 1 to 7 -----------------------------------------
  for (genvar delay = 1; delay < 8; delay++) begin : g_delay
    for (genvar row = 0; row < 8; row++) begin : g_row
      if (reachable(delay, row)) begin : g_live
        logic [1:0][16:0] half_sum;
        logic [16:0]      row_update;

        always_comb begin
          for (int e = 0; e < 2; e++) begin
            half_sum[e] = '0;
            for (int combo = 0; combo < 8; combo++) begin
              if (!COLUMN[delay][row][e][combo][7] && combo_hit[combo]
                  && sign[128 * e + int'(COLUMN[delay][row][e][combo])])
                half_sum[e] = half_sum[e] | SYNDROME[COLUMN[delay][row][e][combo]];
            end
          end
        end

        always_ff @(posedge clk) begin
          row_update <= half_sum[0] ^ half_sum[1];
        end

        assign update[delay][row] = row_update;
      end else begin : g_none
        assign update[delay][row] = '0;
      end
    end
  end

endmodule
