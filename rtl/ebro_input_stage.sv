// ============================================================================
// ebro_input_stage.sv : soft input registers and chunk framing
// ============================================================================

module ebro_input_stage
  import ebro_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pin_valid,
  input  logic [1023:0] pin_data,
  output logic          soft_valid,
  output logic [3:0]    soft_beat,
  output logic [4:0]    soft_chunk,
  output logic          soft_complete,
  output logic          soft_delivered,
  output logic [255:0]  soft_sign,
  output logic [767:0]  soft_mag
);

  localparam int INDEX_BITS = $clog2(SLOTS + 1);

  logic          west_valid;
  logic [1023:0] west_data;
  logic          spine_valid;
  logic [1023:0] spine_data;

  logic [3:0]            beat_count;
  logic [4:0]            chunk_count;
  logic [INDEX_BITS-1:0] chunk_index;

  // ---- I1 and I2 -----------------------------------------------------------
  // These stages have no reset, so a beat taken at the third edge after
  // rst_n rises survives the last cycle in which the framing is held.
  always_ff @(posedge clk) begin
    west_valid  <= pin_valid;
    west_data   <= pin_data;
    spine_valid <= west_valid;
    spine_data  <= west_data;
  end

  // ---- framing -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count  <= '0;
      chunk_count <= '0;
      chunk_index <= '0;
    end else if (spine_valid) begin
      beat_count <= beat_count + 4'd1;
      if (beat_count == 4'd15) begin
        chunk_count <= chunk_count + 5'd1;
        if (chunk_index != INDEX_BITS'(SLOTS))
          chunk_index <= chunk_index + INDEX_BITS'(1);
      end
    end
  end

  // ---- beat flags ----------------------------------------------------------
  assign soft_valid     = spine_valid;
  assign soft_beat      = beat_count;
  assign soft_chunk     = chunk_count;
  assign soft_complete  = (chunk_index >= INDEX_BITS'(7));
  assign soft_delivered = (chunk_index == INDEX_BITS'(SLOTS));
  assign soft_sign      = spine_data[255:0];
  assign soft_mag       = spine_data[1023:256];

endmodule
