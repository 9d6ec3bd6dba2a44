// ============================================================================
// ebro_core_status.sv : core-domain counters and register handshake
// ============================================================================

module ebro_core_status
  import ebro_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      ctrl,
  output logic            cfg_decode_enable,
  output logic            cfg_chase_enable,
  input  logic            request,
  input  logic [3:0]      request_index,
  input  logic            request_clear,
  output logic            acknowledge,
  output logic [31:0]     holding,
  input  logic [3:0][3:0] lane_corrected,
  input  logic [3:0][2:0] lane_uncorrectable,
  input  logic [3:0][2:0] lane_held,
  input  logic [3:0][3:0] lane_race_drop,
  input  logic [3:0][3:0] lane_late_flip,
  input  logic [3:0]      lane_chase_commit,
  input  logic [3:0]      lane_chase_drop,
  input  logic [3:0][5:0] lane_chase_cycles,
  input  logic            stall_taken,
  input  logic            result_dropped,
  input  logic            beat
);

  localparam int COUNTERS = 9;

  // Counter order follows the register map from CORRECTED (word 4) on.
  localparam int CORRECTED     = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int HELD          = 2;
  localparam int STALLS        = 3;
  localparam int CHASE_COMMITS = 4;
  localparam int CHASE_DROPS   = 5;
  localparam int RACE_DROPS    = 6;
  localparam int LATE_FLIPS    = 7;
  localparam int BEATS         = 8;

  logic [3:0][3:0] corrected;
  logic [3:0][2:0] uncorrectable;
  logic [3:0][2:0] held;
  logic [3:0][3:0] race_drop;
  logic [3:0][3:0] late_flip;
  logic [3:0]      chase_commit;
  logic [3:0]      chase_drop;
  logic [3:0][5:0] chase_cycles;
  logic            stall_event;
  logic            drop_event;
  logic            beat_event;

  logic [COUNTERS-1:0][5:0]  increment;
  logic [COUNTERS-1:0][31:0] count;
  logic [5:0]                chase_max;
  logic [5:0]                commit_max;
  logic                      request_seen;
  logic                      capture;
  logic                      clear;
  logic [31:0]               selected;
  logic                      holding_clk;

  // ---- settings ------------------------------------------------------------
  ebro_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk      (clk),
    .async_in (ctrl),
    .sync_out ({cfg_chase_enable, cfg_decode_enable})
  );

  // ---- event capture -------------------------------------------------------
  always_ff @(posedge clk) begin
    corrected     <= lane_corrected;
    uncorrectable <= lane_uncorrectable;
    held          <= lane_held;
    race_drop     <= lane_race_drop;
    late_flip     <= lane_late_flip;
    chase_commit  <= lane_chase_commit;
    chase_drop    <= lane_chase_drop;
    chase_cycles  <= lane_chase_cycles;
    stall_event   <= stall_taken;
    drop_event    <= result_dropped;
    beat_event    <= beat;
  end

  // ---- events of the cycle -------------------------------------------------
  always_comb begin
    increment = '0;
    for (int lane = 0; lane < 4; lane++) begin
      increment[CORRECTED]     = increment[CORRECTED] + 6'(corrected[lane]);
      increment[UNCORRECTABLE] = increment[UNCORRECTABLE] + 6'(uncorrectable[lane]);
      increment[HELD]          = increment[HELD] + 6'(held[lane]);
      increment[CHASE_COMMITS] = increment[CHASE_COMMITS] + 6'(chase_commit[lane]);
      increment[CHASE_DROPS]   = increment[CHASE_DROPS] + 6'(chase_drop[lane]);
      increment[RACE_DROPS]    = increment[RACE_DROPS] + 6'(race_drop[lane]);
      increment[LATE_FLIPS]    = increment[LATE_FLIPS] + 6'(late_flip[lane]);
    end
    increment[CHASE_DROPS] = increment[CHASE_DROPS] + 6'(drop_event);
    increment[STALLS]      = 6'(stall_event);
    increment[BEATS]       = 6'(beat_event);
  end

  always_comb begin
    commit_max = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (chase_commit[lane] && chase_cycles[lane] > commit_max)
        commit_max = chase_cycles[lane];
    end
  end

  // ---- counters ------------------------------------------------------------
  // A clear wins over the events of its cycle, so that cycle leaves 0.
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      count <= '0;
    else begin
      for (int index = 0; index < COUNTERS; index++)
        count[index] <= count[index] + 32'(increment[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      chase_max <= '0;
    else if (commit_max > chase_max)
      chase_max <= commit_max;
  end

  // ---- handshake, core side ------------------------------------------------
  ebro_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // The clear is registered to keep the fabric's held flag off the counters'
  // paths. It acts one cycle after the capture, well before the fabric side
  // can see the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= capture && request_clear;
  end

  always_comb begin
    selected = '0;
    if (request_index == 4'd3)
      selected = 32'(chase_max);
    else if (request_index >= 4'd4 && request_index <= 4'd12)
      selected = count[request_index - 4'd4];
  end

  ebro_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= selected;
  end

  // ---- checks --------------------------------------------------------------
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

  // The fabric side samples holding at any time while acknowledge is high.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    acknowledge |=> $stable(holding));

  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      chase_commit[lane] |-> chase_cycles[lane] <= 6'(CHASE_LIMIT));
  end

endmodule
