// -----------------------------------------------------------------------------
// sge_intersect_column.sv  Double-buffered Q column registers of a lane
// -----------------------------------------------------------------------------

module sge_intersect_column (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // Column fetch
  input  logic                    alloc_valid,
  input  logic                    alloc_buffer,
  input  logic [15:0]             alloc_bitmap,
  input  logic [5:0]              alloc_info,
  input  logic                    capture_valid,
  input  logic                    capture_buffer,
  input  logic [15:0]             capture_mask,
  input  logic [15:0][15:0]       capture_values,
  input  logic                    capture_complete,
  output logic [1:0]              buffer_free,

  // Picker
  input  logic [1:0]              buffer_release,
  output logic [1:0]              buffer_ready,
  output logic [1:0][5:0]         buffer_info,
  output logic [1:0][15:0]        buffer_bitmap,
  output logic [1:0][15:0][15:0]  buffer_values
);

  logic [1:0] allocated;
  logic [1:0] complete;

  // ===========================================================================
  // Buffer state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      complete  <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (alloc_valid && alloc_buffer == 1'(buffer)) begin
          allocated[buffer] <= 1'b1;
          complete[buffer]  <= 1'b0;
        end else if (buffer_release[buffer]) begin
          allocated[buffer] <= 1'b0;
          complete[buffer]  <= 1'b0;
        end else if (capture_valid && capture_complete && capture_buffer == 1'(buffer)) begin
          complete[buffer] <= 1'b1;
        end
      end
    end
  end

  assign buffer_free  = ~allocated;
  assign buffer_ready = complete;

  // ===========================================================================
  // Column storage
  // ===========================================================================

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    logic column_clk;

    sge_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (alloc_valid && alloc_buffer == 1'(buffer)),
      .test_enable (test_enable),
      .gated_clk   (column_clk)
    );

    logic [15:0] bitmap;
    logic [5:0]  column_info;

    always_ff @(posedge column_clk) begin
      bitmap      <= alloc_bitmap;
      column_info <= alloc_info;
    end

    assign buffer_bitmap[buffer] = bitmap;
    assign buffer_info[buffer]   = column_info;

    for (genvar k = 0; k < 16; k++) begin : gen_value
      logic value_clk;

      sge_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (capture_valid && capture_mask[k] && capture_buffer == 1'(buffer)),
        .test_enable (test_enable),
        .gated_clk   (value_clk)
      );

      logic [15:0] value;

      always_ff @(posedge value_clk) begin
        value <= capture_values[k];
      end

      assign buffer_values[buffer][k] = value;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !alloc_valid || (!allocated[alloc_buffer]));
  assert property (@(posedge clk) disable iff (reset) !capture_valid || (allocated[capture_buffer] && !complete[capture_buffer]));
  assert property (@(posedge clk) disable iff (reset) (buffer_release & ~complete) == '0);

endmodule
