// -----------------------------------------------------------------------------
// sge_fp32_add.sv  Two-stage FP32 adder, RNE, flush to zero
// -----------------------------------------------------------------------------

module sge_fp32_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  // ===========================================================================
  // Stage 1: alignment and addition
  // ===========================================================================

  // Operand fields
  // Operands are never subnormal, so exponent zero means zero.
  logic        augend_sign;
  logic [7:0]  augend_exponent;
  logic [23:0] augend_significand;
  logic        addend_sign;
  logic [7:0]  addend_exponent;
  logic [23:0] addend_significand;

  assign augend_sign        = augend[31];
  assign augend_exponent    = augend[30:23];
  assign augend_significand = {augend_exponent != 8'h00, augend[22:0]};
  assign addend_sign        = addend[31];
  assign addend_exponent    = addend[30:23];
  assign addend_significand = {addend_exponent != 8'h00, addend[22:0]};

  // Special operands
  logic augend_infinite;
  logic augend_nan;
  logic addend_infinite;
  logic addend_nan;
  logic subtract;

  assign augend_infinite = augend_exponent == 8'hFF && augend[22:0] == 23'd0;
  assign augend_nan      = augend_exponent == 8'hFF && augend[22:0] != 23'd0;
  assign addend_infinite = addend_exponent == 8'hFF && addend[22:0] == 23'd0;
  assign addend_nan      = addend_exponent == 8'hFF && addend[22:0] != 23'd0;
  assign subtract        = augend_sign ^ addend_sign;

  // Exponent differences
  logic [8:0] augend_lead;
  logic [7:0] addend_lead;
  logic       augend_larger;

  assign augend_lead   = {1'b0, augend_exponent} - {1'b0, addend_exponent};
  assign addend_lead   = addend_exponent - augend_exponent;
  assign augend_larger = !augend_lead[8];

  // Alignment of both operands
  // Each operand is shifted by the other's lead and the smaller one is picked
  // afterwards, which keeps the operand swap off the shift path. A lead of 32
  // or more clears the shifter output late instead of clamping its amount.
  logic [25:0] augend_shifted;
  logic [31:0] augend_shifted_out;
  logic        augend_beyond;
  logic [25:0] addend_shifted;
  logic [31:0] addend_shifted_out;
  logic        addend_beyond;

  assign {augend_shifted, augend_shifted_out} = {augend_significand, 2'b00, 32'd0} >> addend_lead[4:0];
  assign {addend_shifted, addend_shifted_out} = {addend_significand, 2'b00, 32'd0} >> augend_lead[4:0];
  assign augend_beyond = addend_lead[7:5] != 3'd0;
  assign addend_beyond = augend_lead[7:5] != 3'd0;

  // Operand swap
  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [25:0] aligned;
  logic        sticky;

  always_comb begin
    if (augend_larger) begin
      large_sign        = augend_sign;
      large_exponent    = augend_exponent;
      large_significand = augend_significand;
      aligned           = addend_beyond ? 26'd0 : addend_shifted;
      sticky            = addend_beyond ? addend_exponent != 8'h00 : addend_shifted_out != 32'd0;
    end else begin
      large_sign        = addend_sign;
      large_exponent    = addend_exponent;
      large_significand = addend_significand;
      aligned           = augend_beyond ? 26'd0 : augend_shifted;
      sticky            = augend_beyond ? augend_exponent != 8'h00 : augend_shifted_out != 32'd0;
    end
  end

  // Far path sum
  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] far_sum;

  assign large_extended = {1'b0, large_significand, 3'b000};
  assign small_extended = {1'b0, aligned, sticky};
  assign far_sum        = large_extended + (small_extended ^ {28{subtract}}) + {27'd0, subtract};

  // Near path for equal exponents
  // Equal exponents under subtraction can give a negative far sum, so both
  // differences are formed and the non-negative one is kept.
  logic [24:0] near_augend;
  logic [23:0] near_addend;
  logic        near_negative;
  logic        near;

  assign near_augend   = {1'b0, augend_significand} - {1'b0, addend_significand};
  assign near_addend   = addend_significand - augend_significand;
  assign near_negative = near_augend[24];
  assign near          = subtract && augend_exponent == addend_exponent;

  // Stage 1 outputs
  logic [27:0] value_next;
  logic        sign_next;
  logic        zero_sign_next;
  logic        nan_next;
  logic        infinite_next;
  logic        infinite_sign_next;

  assign value_next         = near ? {1'b0, near_negative ? near_addend : near_augend[23:0], 3'b000} : far_sum;
  assign sign_next          = near ? (near_negative ? addend_sign : augend_sign) : large_sign;
  assign zero_sign_next     = augend_sign && addend_sign;
  assign nan_next           = augend_nan || addend_nan || (augend_infinite && addend_infinite && subtract);
  assign infinite_next      = augend_infinite || addend_infinite;
  assign infinite_sign_next = augend_infinite ? augend_sign : addend_sign;

  // ===========================================================================
  // Stage register
  // ===========================================================================

  logic [27:0] value;
  logic [7:0]  exponent;
  logic        sign;
  logic        zero_sign;
  logic        nan;
  logic        infinite;
  logic        infinite_sign;

  always_ff @(posedge clk) begin
    value         <= value_next;
    exponent      <= large_exponent;
    sign          <= sign_next;
    zero_sign     <= zero_sign_next;
    nan           <= nan_next;
    infinite      <= infinite_next;
    infinite_sign <= infinite_sign_next;
  end

  // ===========================================================================
  // Stage 2: normalisation and rounding
  // ===========================================================================

  // Rounding path, one-bit shift
  logic        round_path;
  logic [22:0] kept_fraction;
  logic        guard;
  logic        round_sticky;
  logic [8:0]  round_exponent;

  assign round_path     = value[27:25] != 3'd0;
  assign kept_fraction  = value[27] ? value[26:4] : value[26] ? value[25:3] : value[24:2];
  assign guard          = value[27] ? value[3] : value[26] ? value[2] : value[1];
  assign round_sticky   = value[27] ? value[2:0] != 3'd0 : value[26] ? value[1:0] != 2'd0 : value[0];
  assign round_exponent = value[27] ? {1'b0, exponent} + 9'd1 : value[26] ? {1'b0, exponent} : {1'b0, exponent} - 9'd1;

  // Rounding increment
  // A carry out of the fraction steps the exponent, and reaching 255 this way
  // leaves exactly the infinity encoding.
  logic        round_up;
  logic [30:0] round_field;
  logic [30:0] round_carry;
  logic [30:0] rounded;
  logic        round_overflow;
  logic        round_underflow;

  assign round_field    = {round_exponent[7:0], kept_fraction};
  assign round_up       = guard && (round_sticky || kept_fraction[0]);
  assign round_carry[0] = round_up;

  for (genvar position = 1; position < 31; position++) begin : gen_round_carry
    assign round_carry[position] = round_up && &round_field[position-1:0];
  end

  assign rounded         = round_field ^ round_carry;
  assign round_overflow  = round_exponent >= 9'd255;
  assign round_underflow = round_exponent == 9'd0;

  // Normalising path
  // Values below one half come only from cancellation at an exponent distance
  // of at most one, so they are exact and need no rounding. The shifter drops
  // bit 24 on entry, which is either the hidden one or zero.
  logic [4:0]  leading_zeros;
  logic [23:0] shift_sixteen;
  logic [23:0] shift_eight;
  logic [23:0] shift_four;
  logic [23:0] shift_two;
  logic [22:0] normal_fraction;
  logic [9:0]  normal_exponent;
  logic        normal_underflow;
  logic        normal_zero;
  logic [30:0] normal_result;

  sge_leading_zeros count_zeros (
    .value ({value[24:0], 7'd0}),
    .count (leading_zeros),
    .zero  (normal_zero)
  );

  assign shift_sixteen    = leading_zeros[4] ? {value[7:0], 16'd0} : value[23:0];
  assign shift_eight      = leading_zeros[3] ? {shift_sixteen[15:0], 8'd0} : shift_sixteen;
  assign shift_four       = leading_zeros[2] ? {shift_eight[19:0], 4'd0} : shift_eight;
  assign shift_two        = leading_zeros[1] ? {shift_four[21:0], 2'd0} : shift_four;
  assign normal_fraction  = leading_zeros[0] ? shift_two[22:0] : shift_two[23:1];
  assign normal_exponent  = {2'b00, exponent} - 10'd2 - {5'd0, leading_zeros};
  assign normal_underflow = normal_exponent[9] || normal_exponent == 10'd0;
  assign normal_result    = {normal_exponent[7:0], normal_fraction};

  // Result selection
  always_comb begin
    if (nan)
      sum = 32'h7FC0_0000;
    else if (infinite)
      sum = {infinite_sign, 8'hFF, 23'd0};
    else if (round_path) begin
      if (round_overflow)
        sum = {sign, 8'hFF, 23'd0};
      else if (round_underflow)
        sum = {sign, 31'd0};
      else
        sum = {sign, rounded};
    end
    else if (normal_zero)
      sum = {zero_sign, 31'd0};
    else if (normal_underflow)
      sum = {sign, 31'd0};
    else
      sum = {sign, normal_result};
  end

endmodule
