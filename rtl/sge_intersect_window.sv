// -----------------------------------------------------------------------------
// sge_intersect_window.sv  Eight-row P window shared by the lanes
// -----------------------------------------------------------------------------

module sge_intersect_window #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  // Row fetch
  input  logic                          alloc_valid,
  input  logic [3:0]                    alloc_dest,
  input  logic [15:0]                   alloc_bitmap,
  input  logic [10:0]                   alloc_info,
  input  logic                          capture_valid,
  input  logic [3:0]                    capture_dest,
  input  logic [15:0]                   capture_mask,
  input  logic [15:0][15:0]             capture_values,
  input  logic                          capture_complete,
  output logic [7:0]                    slot_free,

  // Lanes
  input  logic [LANES-1:0][7:0]         lane_done,
  output logic [7:0]                    slot_present,
  output logic [7:0]                    slot_ready,
  output logic [7:0][10:0]              slot_info,
  output logic [7:0][15:0]              slot_bitmap,
  output logic [7:0][15:0][15:0]        slot_values
);

  logic [7:0]            allocated;
  logic [7:0]            complete;
  logic [7:0][LANES-1:0] finished;
  logic [7:0]            released;

  // ===========================================================================
  // Slot state
  // ===========================================================================

  for (genvar slot = 0; slot < 8; slot++) begin : gen_state
    logic             alloc_here;
    logic [LANES-1:0] lane_here;

    assign alloc_here     = alloc_valid && alloc_dest[2:0] == 3'(slot);
    assign released[slot] = (finished[slot] == '1);

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign lane_here[lane] = lane_done[lane][slot];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        allocated[slot] <= 1'b0;
        complete[slot]  <= 1'b0;
        finished[slot]  <= '0;
      end else if (alloc_here) begin
        allocated[slot] <= 1'b1;
        complete[slot]  <= 1'b0;
        finished[slot]  <= '0;
      end else begin
        if (allocated[slot] && released[slot]) begin
          allocated[slot] <= 1'b0;
          complete[slot]  <= 1'b0;
        end
        if (capture_valid && capture_complete && capture_dest[2:0] == 3'(slot))
          complete[slot] <= 1'b1;
        finished[slot] <= finished[slot] | lane_here;
      end
    end
  end

  // A slot is free again in the cycle after its last lane finishes it
  assign slot_free    = ~allocated | released;
  assign slot_present = allocated;
  assign slot_ready   = complete;

  // ===========================================================================
  // Row storage
  // ===========================================================================

  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    logic row_clk;

    sge_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (alloc_valid && alloc_dest[2:0] == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    logic [15:0] bitmap;
    logic [10:0] row_info;

    always_ff @(posedge row_clk) begin
      bitmap   <= alloc_bitmap;
      row_info <= alloc_info;
    end

    assign slot_bitmap[slot] = bitmap;
    assign slot_info[slot]   = row_info;

    for (genvar k = 0; k < 16; k++) begin : gen_value
      logic value_clk;

      sge_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (capture_valid && capture_mask[k] && capture_dest[2:0] == 3'(slot)),
        .test_enable (test_enable),
        .gated_clk   (value_clk)
      );

      logic [15:0] value;

      always_ff @(posedge value_clk) begin
        value <= capture_values[k];
      end

      assign slot_values[slot][k] = value;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !alloc_valid || (slot_free[alloc_dest[2:0]]));
  assert property (@(posedge clk) disable iff (reset) !capture_valid || (allocated[capture_dest[2:0]] && !complete[capture_dest[2:0]]));

endmodule
