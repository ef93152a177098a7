// -----------------------------------------------------------------------------
// sge_bf16_multiply.sv  Two-stage exact BF16 product as an FP32 word
// -----------------------------------------------------------------------------

module sge_bf16_multiply (
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  // ===========================================================================
  // Stage 1: decode and carry-save reduction
  // ===========================================================================

  // Operand fields
  logic       multiplicand_sign;
  logic [7:0] multiplicand_exponent;
  logic [6:0] multiplicand_fraction;
  logic       multiplier_sign;
  logic [7:0] multiplier_exponent;
  logic [6:0] multiplier_fraction;

  assign multiplicand_sign     = multiplicand[15];
  assign multiplicand_exponent = multiplicand[14:7];
  assign multiplicand_fraction = multiplicand[6:0];
  assign multiplier_sign       = multiplier[15];
  assign multiplier_exponent   = multiplier[14:7];
  assign multiplier_fraction   = multiplier[6:0];

  // Operand classes
  logic multiplicand_zero;
  logic multiplicand_infinite;
  logic multiplicand_nan;
  logic multiplier_zero;
  logic multiplier_infinite;
  logic multiplier_nan;

  // Subnormal inputs are taken as zero here.
  assign multiplicand_zero     = multiplicand_exponent == 8'h00;
  assign multiplicand_infinite = multiplicand_exponent == 8'hFF && multiplicand_fraction == 7'd0;
  assign multiplicand_nan      = multiplicand_exponent == 8'hFF && multiplicand_fraction != 7'd0;
  assign multiplier_zero       = multiplier_exponent == 8'h00;
  assign multiplier_infinite   = multiplier_exponent == 8'hFF && multiplier_fraction == 7'd0;
  assign multiplier_nan        = multiplier_exponent == 8'hFF && multiplier_fraction != 7'd0;

  // Product class
  logic sign;
  logic nan;
  logic infinite;
  logic zero;

  assign sign     = multiplicand_sign ^ multiplier_sign;
  assign nan      = multiplicand_nan || multiplier_nan
                 || (multiplicand_infinite && multiplier_zero)
                 || (multiplicand_zero && multiplier_infinite);
  assign infinite = multiplicand_infinite || multiplier_infinite;
  assign zero     = multiplicand_zero || multiplier_zero;

  // Partial products
  logic [7:0]       multiplicand_significand;
  logic [7:0]       multiplier_significand;
  logic [7:0][15:0] partial;

  assign multiplicand_significand = {1'b1, multiplicand_fraction};
  assign multiplier_significand   = {1'b1, multiplier_fraction};

  always_comb begin
    for (int row = 0; row < 8; row++)
      partial[row] = {8'd0, multiplicand_significand & {8{multiplier_significand[row]}}} << row;
  end

  // Carry-save tree, 8 rows to 2
  logic [15:0] level1_sum_low;
  logic [15:0] level1_carry_low;
  logic [15:0] level1_sum_high;
  logic [15:0] level1_carry_high;
  logic [15:0] level2_sum_low;
  logic [15:0] level2_carry_low;
  logic [15:0] level2_sum_high;
  logic [15:0] level2_carry_high;
  logic [15:0] level3_sum;
  logic [15:0] level3_carry;
  logic [15:0] level4_sum;
  logic [15:0] level4_carry;

  assign level1_sum_low    = partial[0] ^ partial[1] ^ partial[2];
  assign level1_carry_low  = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign level1_sum_high   = partial[3] ^ partial[4] ^ partial[5];
  assign level1_carry_high = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign level2_sum_low    = level1_sum_low ^ level1_carry_low ^ level1_sum_high;
  assign level2_carry_low  = ((level1_sum_low & level1_carry_low) | (level1_sum_low & level1_sum_high) | (level1_carry_low & level1_sum_high)) << 1;
  assign level2_sum_high   = level1_carry_high ^ partial[6] ^ partial[7];
  assign level2_carry_high = ((level1_carry_high & partial[6]) | (level1_carry_high & partial[7]) | (partial[6] & partial[7])) << 1;

  assign level3_sum        = level2_sum_low ^ level2_carry_low ^ level2_sum_high;
  assign level3_carry      = ((level2_sum_low & level2_carry_low) | (level2_sum_low & level2_sum_high) | (level2_carry_low & level2_sum_high)) << 1;

  assign level4_sum        = level3_sum ^ level3_carry ^ level2_carry_high;
  assign level4_carry      = ((level3_sum & level3_carry) | (level3_sum & level2_carry_high) | (level3_carry & level2_carry_high)) << 1;

  // Exponent for both normalisations
  // The exponent is formed for both positions of the leading one, so the
  // late top bit of the product only drives the final selects.
  logic [9:0] exponent_low;
  logic [9:0] exponent_high;

  assign exponent_low  = {2'b00, multiplicand_exponent} + {2'b00, multiplier_exponent} - 10'd127;
  assign exponent_high = {2'b00, multiplicand_exponent} + {2'b00, multiplier_exponent} - 10'd126;

  // ===========================================================================
  // Stage register
  // ===========================================================================

  logic [15:0] carry_save_sum;
  logic [15:0] carry_save_carry;
  logic [9:0]  stage_exponent_low;
  logic [9:0]  stage_exponent_high;
  logic        stage_sign;
  logic        stage_nan;
  logic        stage_infinite;
  logic        stage_zero;

  always_ff @(posedge clk) begin
    carry_save_sum      <= level4_sum;
    carry_save_carry    <= level4_carry;
    stage_exponent_low  <= exponent_low;
    stage_exponent_high <= exponent_high;
    stage_sign          <= sign;
    stage_nan           <= nan;
    stage_infinite      <= infinite;
    stage_zero          <= zero;
  end

  // ===========================================================================
  // Stage 2: final addition, normalisation and range
  // ===========================================================================

  // Significand product in [2^14, 2^16)
  logic [15:0] significand;
  logic        significand_high;

  assign significand      = carry_save_sum + carry_save_carry;
  assign significand_high = significand[15];

  // Range checks for both normalisations
  logic overflow_low;
  logic overflow_high;
  logic underflow_low;
  logic underflow_high;

  assign overflow_low   = !stage_exponent_low[9] && stage_exponent_low[8:0] >= 9'd255;
  assign overflow_high  = !stage_exponent_high[9] && stage_exponent_high[8:0] >= 9'd255;
  assign underflow_low  = stage_exponent_low[9] || stage_exponent_low == 10'd0;
  assign underflow_high = stage_exponent_high[9] || stage_exponent_high == 10'd0;

  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;

  assign exponent  = significand_high ? stage_exponent_high[7:0] : stage_exponent_low[7:0];
  assign fraction  = significand_high ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};
  assign overflow  = significand_high ? overflow_high : overflow_low;
  assign underflow = significand_high ? underflow_high : underflow_low;

  // Result selection
  always_comb begin
    if (stage_nan)
      product = 32'h7FC0_0000;
    else if (stage_infinite || (!stage_zero && overflow))
      product = {stage_sign, 8'hFF, 23'd0};
    else if (stage_zero || underflow)
      product = {stage_sign, 31'd0};
    else
      product = {stage_sign, exponent, fraction};
  end

endmodule
