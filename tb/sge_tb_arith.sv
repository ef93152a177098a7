// -----------------------------------------------------------------------------
// sge_tb_arith.sv  Testbench reference arithmetic and tile decoding
// -----------------------------------------------------------------------------
package sge_tb_arith;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  localparam int PASS_FWD   = 0;
  localparam int PASS_IGRAD = 1;
  localparam int PASS_WGRAD = 2;

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------
  function automatic void bench_fail(input string reason);
    /*verilator no_inline_task*/
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // BF16 product, exact or flushed to FP32
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] bf16_multiply(input logic [15:0] a, input logic [15:0] b);
    /*verilator no_inline_task*/
    logic        sign;
    logic        a_zero;
    logic        b_zero;
    logic        a_infinite;
    logic        b_infinite;
    logic [15:0] significand;
    logic [22:0] fraction;
    int          exponent;

    sign       = a[15] ^ b[15];
    a_zero     = a[14:7] == 8'h00;
    b_zero     = b[14:7] == 8'h00;
    a_infinite = (a[14:7] == 8'hFF) && (a[6:0] == 7'h00);
    b_infinite = (b[14:7] == 8'hFF) && (b[6:0] == 7'h00);

    if ((a[14:7] == 8'hFF && a[6:0] != 7'h00) || (b[14:7] == 8'hFF && b[6:0] != 7'h00))
      return QUIET_NAN;
    if ((a_infinite && b_zero) || (b_infinite && a_zero))
      return QUIET_NAN;
    if (a_infinite || b_infinite)
      return {sign, 8'hFF, 23'h0};
    if (a_zero || b_zero)
      return {sign, 31'h0};

    significand = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (significand[15]) begin
      exponent = exponent + 1;
      fraction = {significand[14:0], 8'h00};
    end else begin
      fraction = {significand[13:0], 9'h000};
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'h0};
    if (exponent <= 0)
      return {sign, 31'h0};
    return {sign, exponent[7:0], fraction};
  endfunction

  // ---------------------------------------------------------------------------
  // FP32 sum, round to nearest even, small sums flushed
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    logic [31:0]  larger;
    logic [31:0]  smaller;
    logic [127:0] larger_wide;
    logic [127:0] smaller_wide;
    logic [127:0] sum;
    logic [127:0] remainder;
    logic [127:0] halfway;
    logic [24:0]  significand;
    logic         sign;
    int           shift;
    int           top;
    int           drop;
    int           exponent;

    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0))
      return QUIET_NAN;
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF)
      return (a[31] == b[31]) ? a : QUIET_NAN;
    if (a[30:23] == 8'hFF)
      return a;
    if (b[30:23] == 8'hFF)
      return b;
    if (a[30:23] == 8'h00 && b[30:23] == 8'h00)
      return {a[31] & b[31], 31'h0};
    if (a[30:23] == 8'h00)
      return b;
    if (b[30:23] == 8'h00)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end

    // align exactly, or keep a sticky bit far below
    shift = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_wide = 128'({1'b1, larger[22:0]}) << 64;
    if (shift > 64)
      smaller_wide = 128'd1;
    else
      smaller_wide = (128'({1'b1, smaller[22:0]}) << 64) >> shift;

    if (larger[31] == smaller[31])
      sum = larger_wide + smaller_wide;
    else
      sum = larger_wide - smaller_wide;
    if (sum == 0)
      return 32'h0000_0000;
    sign = larger[31];

    // normalize
    top = 127;
    while (!sum[top])
      top = top - 1;
    exponent = int'(larger[30:23]) + top - 87;
    if (exponent <= 0)
      return {sign, 31'h0};

    // round to 24 bits
    drop = top - 23;
    significand = 25'(sum >> drop);
    if (drop > 0) begin
      remainder = sum & ((128'd1 << drop) - 128'd1);
      halfway = 128'd1 << (drop - 1);
      if (remainder > halfway || (remainder == halfway && significand[0]))
        significand = significand + 25'd1;
    end
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'h0};
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Tile expansion
  // ---------------------------------------------------------------------------
  // Values are packed value v at bits 16v of the concatenated value beats.
  // The result holds element (r, c) at bits 16(16r + c).
  function automatic logic [4095:0] expand_tile(input logic [255:0] bitmap, input logic [4095:0] packed_values);
    /*verilator no_inline_task*/
    logic [4095:0] matrix;
    int            count;

    matrix = '0;
    count = 0;
    for (int element = 0; element < 256; element++) begin
      if (bitmap[element]) begin
        matrix[16*element +: 16] = packed_values[16*count +: 16];
        count = count + 1;
      end
    end
    return matrix;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference product
  // ---------------------------------------------------------------------------
  // The result holds C[i][j] at bits 32(16j + i), so beat (j, h) is bits 256(2j + h).
  function automatic logic [8191:0] reference_product(input int pass,
                                                      input logic [255:0] a_bitmap,
                                                      input logic [4095:0] a_matrix,
                                                      input logic [255:0] b_bitmap,
                                                      input logic [4095:0] b_matrix);
    logic [8191:0] result;
    logic [31:0]   sum;
    int            i;
    int            j;
    int            k;
    int            p_element;
    int            q_element;

    // One flat loop over (j, i, k), so that no simulator unrolls it.
    result = '0;
    sum = 32'h0000_0000;
    for (int step = 0; step < 4096; step++) begin
      j = step / 256;
      i = (step / 16) % 16;
      k = step % 16;
      if (k == 0)
        sum = 32'h0000_0000;
      p_element = (pass == PASS_WGRAD) ? 16*k + i : 16*i + k;
      q_element = (pass == PASS_IGRAD) ? 16*j + k : 16*k + j;
      if (a_bitmap[p_element] && b_bitmap[q_element])
        sum = fp32_add(sum, bf16_multiply(a_matrix[16*p_element +: 16], b_matrix[16*q_element +: 16]));
      if (k == 15)
        result[32*(16*j + i) +: 32] = sum;
    end
    return result;
  endfunction

  function automatic int popcount(input logic [255:0] bitmap);
    /*verilator no_inline_task*/
    int count;

    count = 0;
    for (int element = 0; element < 256; element++)
      count = count + int'(bitmap[element]);
    return count;
  endfunction

  function automatic int tile_words(input logic [255:0] bitmap);
    /*verilator no_inline_task*/
    return 1 + (popcount(bitmap) + 15) / 16;
  endfunction

endpackage
