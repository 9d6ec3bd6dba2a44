// ============================================================================
// ebro_bch_decode.sv : two-error BCH syndrome decoder, two stages
// ============================================================================

module ebro_bch_decode (
  input  logic        clk,
  input  logic [16:0] syndrome,
  output logic        fail,
  output logic [1:0]  count,
  output logic [7:0]  pos_low,
  output logic [7:0]  pos_high
);

  // ==========================================================================
  // GF(2^8) arithmetic and tables
  // ==========================================================================

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{b[i]}} & shifted);
      shifted = ebro_pkg::gf_mul_alpha(shifted);
    end
    return product;
  endfunction

  // log(a) at entry a, entry 0 unused
  function automatic logic [2047:0] make_log_table();
    logic [2047:0] table_bits;
    logic [7:0]    value;
    table_bits = '0;
    value = 8'h01;
    for (int e = 0; e < 255; e++) begin
      table_bits[8*value +: 8] = 8'(e);
      value = ebro_pkg::gf_mul_alpha(value);
    end
    return table_bits;
  endfunction

  // a^-3 at entry a, entry 0 holds 0
  function automatic logic [2047:0] make_inverse_cube_table();
    logic [2047:0] table_bits;
    logic [7:0]    powers [255];
    logic [7:0]    value;
    table_bits = '0;
    value = 8'h01;
    for (int e = 0; e < 255; e++) begin
      powers[e] = value;
      value = ebro_pkg::gf_mul_alpha(value);
    end
    for (int e = 0; e < 255; e++)
      table_bits[8*powers[e] +: 8] = powers[(3 * (255 - e)) % 255];
    return table_bits;
  endfunction

  // Columns of a linear map L with L(c)^2 + L(c) = c whenever trace(c) = 0.
  // A basis vector of trace 1 is paired with the first such vector, whose
  // own column is 0, and every column is the root with bit 0 clear.
  function automatic logic [63:0] make_root_columns();
    logic [63:0] columns;
    logic [7:0]  target;
    logic [7:0]  square_trace;
    logic [7:0]  trace_bits;
    int          pivot;
    columns = '0;
    pivot = -1;
    for (int i = 0; i < 8; i++) begin
      square_trace = 8'(1 << i);
      trace_bits = 8'(1 << i);
      for (int k = 1; k < 8; k++) begin
        square_trace = gf_multiply(square_trace, square_trace);
        trace_bits = trace_bits ^ square_trace;
      end
      if (trace_bits[0] && pivot < 0)
        pivot = i;
      target = 8'(1 << i);
      if (trace_bits[0] && pivot != i)
        target = target ^ 8'(1 << pivot);
      if (!(trace_bits[0] && pivot == i)) begin
        for (int y = 0; y < 256; y += 2) begin
          if ((gf_multiply(8'(y), 8'(y)) ^ 8'(y)) == target)
            columns[8*i +: 8] = 8'(y);
        end
      end
    end
    return columns;
  endfunction

  // trace(c) as a parity of the bits of c
  function automatic logic [7:0] make_trace_mask();
    logic [7:0] mask;
    logic [7:0] square_trace;
    logic [7:0] trace_bits;
    mask = '0;
    for (int i = 0; i < 8; i++) begin
      square_trace = 8'(1 << i);
      trace_bits = 8'(1 << i);
      for (int k = 1; k < 8; k++) begin
        square_trace = gf_multiply(square_trace, square_trace);
        trace_bits = trace_bits ^ square_trace;
      end
      mask[i] = trace_bits[0];
    end
    return mask;
  endfunction

  // L(alpha^(m+k)) at bits 64m+8k+7:64m+8k, the map L after a multiply by
  // alpha^m, as columns over the bits of its input
  function automatic logic [511:0] make_shifted_root_columns();
    logic [511:0] columns;
    logic [63:0]  root_columns;
    logic [7:0]   power;
    logic [7:0]   image;
    columns = '0;
    root_columns = make_root_columns();
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 8; k++) begin
        power = ebro_pkg::gf_alpha_pow(m + k);
        image = '0;
        for (int i = 0; i < 8; i++)
          image = image ^ ({8{power[i]}} & root_columns[8*i +: 8]);
        columns[64*m + 8*k +: 8] = image;
      end
    end
    return columns;
  endfunction

  localparam logic [2047:0] LOG_TABLE            = make_log_table();
  localparam logic [2047:0] INVERSE_CUBE_TABLE   = make_inverse_cube_table();
  localparam logic [63:0]   ROOT_COLUMNS         = make_root_columns();
  localparam logic [511:0]  SHIFTED_ROOT_COLUMNS = make_shifted_root_columns();
  localparam logic [7:0]    TRACE_MASK           = make_trace_mask();

  // ==========================================================================
  // Stage 1: error locators from the quadratic
  // ==========================================================================

  logic [7:0] s1;
  logic [7:0] s3;
  logic [7:0] inverse_cube;
  logic [7:0] quadratic;

  assign s1 = syndrome[7:0];
  assign s3 = syndrome[15:8];

  // c = 1 + S3 / S1^3, which is 0 exactly when S3 = S1^3
  assign inverse_cube = INVERSE_CUBE_TABLE[8*s1 +: 8];
  assign quadratic = gf_multiply(s3, inverse_cube) ^ 8'h01;

  // The root L(c) is formed as L(1) plus L(alpha^m S3) for each set bit m
  // of S1^-3. The images L(alpha^m S3) depend on S3 alone and are ready
  // with the table, which keeps the multiply and L to one level of AND-XOR.
  logic [7:0] root_image [8];
  logic [7:0] root;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      root_image[m] = '0;
      for (int k = 0; k < 8; k++)
        root_image[m] = root_image[m] ^ ({8{s3[k]}} & SHIFTED_ROOT_COLUMNS[64*m + 8*k +: 8]);
    end
  end

  always_comb begin
    root = ROOT_COLUMNS[7:0];
    for (int m = 0; m < 8; m++)
      root = root ^ ({8{inverse_cube[m]}} & root_image[m]);
  end

  // Bit 0 of every root is clear, so alpha^0 S1 never enters.
  logic [7:0] s1_shifted [8];
  logic [7:0] locator_first;
  logic [7:0] locator_second;

  always_comb begin
    s1_shifted[0] = s1;
    for (int j = 1; j < 8; j++)
      s1_shifted[j] = ebro_pkg::gf_mul_alpha(s1_shifted[j - 1]);
  end

  always_comb begin
    locator_first = '0;
    for (int j = 1; j < 8; j++)
      locator_first = locator_first ^ ({8{root[j]}} & s1_shifted[j]);
  end

  assign locator_second = locator_first ^ s1;

  logic       s1_zero_q;
  logic       s3_zero_q;
  logic       cube_match_q;
  logic       no_root_q;
  logic       parity_q;
  logic [7:0] locator_first_q;
  logic [7:0] locator_second_q;

  always_ff @(posedge clk) begin
    s1_zero_q        <= (s1 == 8'h00);
    s3_zero_q        <= (s3 == 8'h00);
    cube_match_q     <= (quadratic == 8'h00);
    no_root_q        <= ^(quadratic & TRACE_MASK);
    parity_q         <= syndrome[16];
    locator_first_q  <= locator_first;
    locator_second_q <= locator_second;
  end

  // ==========================================================================
  // Stage 2: positions and the decision
  // ==========================================================================

  // With S3 = S1^3 the root is 0, so the second locator is S1 itself.
  logic [7:0] log_first;
  logic [7:0] log_second;
  logic       first_is_lower;

  assign log_first = LOG_TABLE[8*locator_first_q +: 8];
  assign log_second = LOG_TABLE[8*locator_second_q +: 8];
  assign first_is_lower = (log_first < log_second);

  logic       next_fail;
  logic [1:0] next_count;
  logic [7:0] next_low;
  logic [7:0] next_high;

  always_comb begin
    next_fail = 1'b0;
    next_count = 2'd0;
    next_low = 8'd0;
    next_high = 8'd0;
    if (s1_zero_q) begin
      if (!s3_zero_q) begin
        next_fail = 1'b1;
      end
      else if (parity_q) begin
        next_count = 2'd1;
        next_low = 8'd255;
      end
    end
    else if (cube_match_q) begin
      next_low = log_second;
      if (parity_q) begin
        next_count = 2'd1;
      end
      else begin
        next_count = 2'd2;
        next_high = 8'd255;
      end
    end
    else if (parity_q || no_root_q) begin
      next_fail = 1'b1;
    end
    else begin
      next_count = 2'd2;
      next_low = first_is_lower ? log_first : log_second;
      next_high = first_is_lower ? log_second : log_first;
    end
  end

  always_ff @(posedge clk) begin
    fail     <= next_fail;
    count    <= next_count;
    pos_low  <= next_low;
    pos_high <= next_high;
  end

endmodule
