// -----------------------------------------------------------------------------
// sge_lane.sv  BF16 multiply and FP32 accumulate lane
// -----------------------------------------------------------------------------

module sge_lane #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 issue_valid,
  input  logic                 issue_context,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic [15:0]          issue_p,
  input  logic [15:0]          issue_q,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [31:0]          result_value
);

  localparam int LATENCY = 5;

  // ===========================================================================
  // Input stage
  // ===========================================================================

  // The issue ports are registered with no logic in front, so the intersection
  // unit's operand selects end at the lane boundary.
  logic                 input_valid;
  logic                 input_context;
  logic                 input_first;
  logic                 input_last;
  logic [15:0]          input_p;
  logic [15:0]          input_q;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    input_context <= issue_context;
    input_first   <= issue_first;
    input_last    <= issue_last;
    input_p       <= issue_p;
    input_q       <= issue_q;
    input_tag     <= issue_tag;
  end

  // ===========================================================================
  // Multiplier stages
  // ===========================================================================

  logic [31:0]          product_next;
  logic                 multiply_valid;
  logic                 multiply_context;
  logic                 multiply_first;
  logic                 multiply_last;
  logic [TAG_WIDTH-1:0] multiply_tag;

  sge_bf16_multiply multiply (
    .clk          (clk),
    .multiplicand (input_p),
    .multiplier   (input_q),
    .product      (product_next)
  );

  always_ff @(posedge clk) begin
    if (reset)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    multiply_context <= input_context;
    multiply_first   <= input_first;
    multiply_last    <= input_last;
    multiply_tag     <= input_tag;
  end

  // ===========================================================================
  // Operand stage
  // ===========================================================================

  // Context operand
  // The augend is picked one cycle ahead of the adder to keep the context
  // select out of the loop's alignment stage. A pair issued exactly two
  // cycles after its context's previous pair takes that pair's sum straight
  // from the adder, because the context register is written on the same edge.
  logic [1:0][31:0]     accumulator;
  logic [31:0]          sum;
  logic                 align_valid;
  logic                 align_context;
  logic                 bypass;
  logic [31:0]          augend;
  logic [31:0]          product;
  logic                 product_valid;
  logic                 product_context;
  logic                 product_last;
  logic [TAG_WIDTH-1:0] product_tag;

  assign bypass = align_valid && align_context == multiply_context;

  always_ff @(posedge clk) begin
    if (multiply_first)
      augend <= 32'd0;
    else if (bypass)
      augend <= sum;
    else
      augend <= accumulator[multiply_context];
  end

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= multiply_valid;
  end

  always_ff @(posedge clk) begin
    product         <= product_next;
    product_context <= multiply_context;
    product_last    <= multiply_last;
    product_tag     <= multiply_tag;
  end

  // ===========================================================================
  // Accumulation loop, two adder stages
  // ===========================================================================

  logic                 align_last;
  logic [TAG_WIDTH-1:0] align_tag;

  sge_fp32_add add (
    .clk    (clk),
    .augend (augend),
    .addend (product),
    .sum    (sum)
  );

  always_ff @(posedge clk) begin
    if (reset)
      align_valid <= 1'b0;
    else
      align_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    align_context <= product_context;
    align_last    <= product_last;
    align_tag     <= product_tag;
  end

  // Context sums
  always_ff @(posedge clk) begin
    if (align_valid)
      accumulator[align_context] <= sum;
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  // The delivered sum is read from its context register, which holds it
  // until the context's next pair completes two cycles later at the earliest.
  logic result_context;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= align_valid && align_last;
  end

  always_ff @(posedge clk) begin
    result_context <= align_context;
    result_tag     <= align_tag;
  end

  assign result_value = accumulator[result_context];

endmodule
