// ============================================================================
// ebro_mag_store.sv : magnitude banks, beat writes and row fetch
// ============================================================================

module ebro_mag_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [3:0]   beat_index,
  input  logic [3:0]   beat_slot,
  input  logic [767:0] beat_magnitude,

  input  logic         fetch_start,
  input  logic [3:0]   fetch_slot,
  input  logic [4:0]   fetch_row,
  output logic [383:0] row_magnitude
);

  // A row's 384 magnitude bits are kept in order, column c at bits 3c+2:3c
  // of {word 2, word 1, word 0}, so word u of a beat is bits 128u+127:128u
  // of the bus and a column can straddle two words. All three words are
  // always fetched together, so the split is never seen outside the store.

  // ==========================================================================
  // Beat writes
  // ==========================================================================

  logic [1:0] beat_phase;
  logic [1:0] beat_group;

  assign beat_phase = beat_index[1:0];
  assign beat_group = beat_index[3:2];

  logic [7:0]   bank_write;
  logic [7:0]   write_addr  [8];
  logic [127:0] write_data  [8];

  for (genvar b = 0; b < 8; b++) begin : g_write
    localparam int         FREE_PHASE = b / 2;
    localparam logic [3:0] LATER_PHASE = 4'b1110 << FREE_PHASE;

    always_comb begin
      write_data[b] = '0;
      for (int g = 0; g < 4; g++) begin
        if (g != FREE_PHASE && beat_phase == 2'(g))
          write_data[b] = beat_magnitude[128*((b - 2*g - 2 + 8) % 8) +: 128];
      end
    end

    assign bank_write[b] = beat_valid && (beat_phase != 2'(FREE_PHASE));

    // earlier written beats of the group come first in the bank
    logic [3:0] offset;
    assign offset = LATER_PHASE[beat_phase] ? 4'(beat_phase) - 4'd1 : 4'(beat_phase);
    assign write_addr[b] = {beat_slot, 4'(3 * beat_group) + offset};
  end

  // ==========================================================================
  // Row fetch
  // ==========================================================================

  // Row r of the chunk is beat r >> 1, row r & 1 of that beat.
  logic [1:0] row_phase;
  logic [1:0] row_group;
  logic       row_half;

  assign row_phase = fetch_row[2:1];
  assign row_group = fetch_row[4:3];
  assign row_half  = fetch_row[0];

  logic [2:0] start_bank [3];
  logic [7:0] start_addr [3];

  for (genvar v = 0; v < 3; v++) begin : g_start
    logic [2:0] bank_free_phase;
    logic [3:0] offset;
    assign start_bank[v] = 3'(2 * row_phase) + 3'd2 + (row_half ? 3'd3 : 3'd0) + 3'(v);
    assign bank_free_phase = {1'b0, start_bank[v][2:1]};
    assign offset = (3'(row_phase) > bank_free_phase) ? 4'(row_phase) - 4'd1 : 4'(row_phase);
    assign start_addr[v] = {fetch_slot, 4'(3 * row_group) + offset};
  end

  logic [2:0] fetch_bank_q [3];
  logic [7:0] fetch_addr_q [3];
  logic       fetch_clk;

  ebro_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_start),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_bank_q <= start_bank;
    fetch_addr_q <= start_addr;
  end

  // Each word is read in the first cycle in which its bank is not written.
  logic [2:0] fetch_bank [3];
  logic [7:0] fetch_addr [3];
  logic [2:0] pending;
  logic [2:0] pending_q;
  logic [2:0] word_read;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      fetch_bank[v] = fetch_start ? start_bank[v] : fetch_bank_q[v];
      fetch_addr[v] = fetch_start ? start_addr[v] : fetch_addr_q[v];
    end
  end

  assign pending = fetch_start ? 3'b111 : pending_q;

  for (genvar v = 0; v < 3; v++) begin : g_read
    assign word_read[v] = pending[v] && !bank_write[fetch_bank[v]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_q <= '0;
    else
      pending_q <= pending & ~word_read;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [127:0] read_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       bank_read;
    logic [7:0] read_addr;

    always_comb begin
      bank_read = 1'b0;
      read_addr = '0;
      for (int v = 0; v < 3; v++) begin
        if (word_read[v] && fetch_bank[v] == 3'(b)) begin
          bank_read = 1'b1;
          read_addr = fetch_addr[v];
        end
      end
    end

    ebro_mag_ram u_ram (
      .clk        (clk),
      .enable     (bank_write[b] || bank_read),
      .write      (bank_write[b]),
      .addr       (bank_write[b] ? write_addr[b] : read_addr),
      .write_data (write_data[b]),
      .read_data  (read_data[b])
    );
  end

  // Read data stays on a bank's output until its next read, and the next
  // fetch reads no bank before the fourth cycle after this start.
  for (genvar v = 0; v < 3; v++) begin : g_word
    assign row_magnitude[128*v +: 128] = read_data[fetch_bank_q[v]];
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

  fetch_complete : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(fetch_start, 3) |-> (pending & ~word_read) == 3'b000);

  fetch_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fetch_start |-> !$past(fetch_start, 1) && !$past(fetch_start, 2) && !$past(fetch_start, 3));

endmodule
