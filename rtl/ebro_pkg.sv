// ============================================================================
// ebro_pkg.sv : sizes, record fields and syndrome tables
// ============================================================================

package ebro_pkg;

  // ---- sizing -------------------------------------------------------------
  localparam int DECODERS      = 3;
  localparam int WINDOW        = 2 * DECODERS;
  localparam int SLOTS         = WINDOW + 8;
  localparam int ARRAY_ROWS    = 8 * SLOTS;
  localparam int STALL_POS     = WINDOW - 3;

  // ---- latencies in cycles ------------------------------------------------
  localparam int RECORD_LAT    = 4;
  localparam int DECODE_DEPTH  = 4;
  localparam int RACE_WINDOW   = 2 * RECORD_LAT - 1;
  localparam int CHASE_LAT     = 16;
  localparam int CHASE_LIMIT   = 40;

  // ---- flip queue ---------------------------------------------------------
  localparam int QUEUE_SHARE   = 8;
  localparam int QUEUE_DEPTH   = 4 * QUEUE_SHARE;
  localparam int LOCAL_FLIPS   = 4;
  localparam int CREDIT_BITS   = $clog2(QUEUE_SHARE + 1);
  localparam int CREDIT_MAX    = 7;

  // ---- record {chunk, row, position} --------------------------------------
  localparam int RECORD_BITS   = 16;
  localparam int CHUNK_BITS    = 5;

  typedef struct packed {
    logic [4:0] chunk;
    logic [2:0] row;
    logic [7:0] pos;
  } record_t;

  // A stored flip is always a real position, so bit 7 is not kept
  typedef struct packed {
    logic [4:0] chunk;
    logic [2:0] row;
    logic [6:0] column;
  } flip_t;

  // ---- GF(2^8), x^8 + x^4 + x^3 + x^2 + 1 ---------------------------------
  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] a);
    gf_mul_alpha = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_alpha_pow(input int unsigned e);
    logic [7:0] value;
    value = 8'h01;
    for (int unsigned i = 0; i < (e % 255); i++)
      value = gf_mul_alpha(value);
    gf_alpha_pow = value;
  endfunction

  // Syndrome contribution of position p: {P, S3, S1}
  function automatic logic [16:0] position_syndrome(input int unsigned p);
    if (p >= 255)
      position_syndrome = {1'b1, 8'h00, 8'h00};
    else
      position_syndrome = {1'b1, gf_alpha_pow(3 * p), gf_alpha_pow(p)};
  endfunction

  // ---- interleaver --------------------------------------------------------
  function automatic int unsigned delay_of(input int unsigned j);
    delay_of = (j < 32) ? 1 : (j / 16);
  endfunction

endpackage
