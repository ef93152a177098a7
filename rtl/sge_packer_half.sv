// -----------------------------------------------------------------------------
// sge_packer_half.sv  Half-column result registers of a lane
// -----------------------------------------------------------------------------

module sge_packer_half #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // Lane result
  input  logic                    result_valid,
  input  logic [TAG_WIDTH-1:0]    result_tag,
  input  logic [31:0]             result_value,

  // Beat selection
  input  logic [1:0]              half_taken,
  output logic [1:0]              half_complete,
  output logic [1:0][1:0]         half_pid,
  output logic [1:0][3:0]         half_column,
  output logic [1:0][7:0][31:0]   half_values
);

  logic [1:0]      result_half;
  logic [2:0]      result_row;
  logic [1:0][7:0] filled;

  // Tag: product sequence, column, row
  assign result_row     = result_tag[2:0];
  assign result_half[0] = result_valid && !result_tag[3];
  assign result_half[1] = result_valid &&  result_tag[3];

  // ===========================================================================
  // Fill state
  // ===========================================================================

  for (genvar half = 0; half < 2; half++) begin : gen_fill
    logic [7:0] rows;

    always_ff @(posedge clk) begin
      if (reset)
        rows <= '0;
      else if (half_taken[half])
        rows <= '0;
      else if (result_half[half])
        rows <= rows | (8'd1 << result_row);
    end

    assign filled[half]        = rows;
    assign half_complete[half] = (rows == '1);
  end

  // ===========================================================================
  // Values
  // ===========================================================================

  for (genvar half = 0; half < 2; half++) begin : gen_half
    always_ff @(posedge clk) begin
      if (result_half[half]) begin
        half_pid[half]    <= result_tag[9:8];
        half_column[half] <= result_tag[7:4];
      end
    end

    for (genvar row = 0; row < 8; row++) begin : gen_row
      logic        value_clk;
      logic [31:0] value;

      sge_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_half[half] && result_row == 3'(row)),
        .test_enable (test_enable),
        .gated_clk   (value_clk)
      );

      always_ff @(posedge value_clk) begin
        value <= result_value;
      end

      assign half_values[half][row] = value;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !result_valid || (!filled[result_tag[3]][result_row]));
  assert property (@(posedge clk) disable iff (reset) (half_taken & ~half_complete) == '0);

endmodule
