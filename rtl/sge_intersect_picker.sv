// -----------------------------------------------------------------------------
// sge_intersect_picker.sv  Match picker and operand selects of a lane
// -----------------------------------------------------------------------------

module sge_intersect_picker #(
  parameter int LANES      = 4,
  parameter int LANE_INDEX = 0,
  parameter int TAG_WIDTH  = 10
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          turn,

  // Window
  input  logic [7:0]                    slot_present,
  input  logic [7:0]                    slot_ready,
  input  logic [7:0][10:0]              slot_info,
  input  logic [7:0][15:0]              slot_bitmap,
  input  logic [7:0][15:0][15:0]        slot_values,
  output logic [7:0]                    lane_done,

  // Q column registers
  input  logic [1:0]                    buffer_ready,
  input  logic [1:0][5:0]               buffer_info,
  input  logic [1:0][15:0]              buffer_bitmap,
  input  logic [1:0][15:0][15:0]        buffer_values,
  output logic [1:0]                    buffer_release,

  // Packer half registers
  input  logic [1:0]                    packer_credit,

  // Lane
  output logic                          issue_valid,
  output logic                          issue_context,
  output logic                          issue_first,
  output logic                          issue_last,
  output logic [15:0]                   issue_p,
  output logic [15:0]                   issue_q,
  output logic [TAG_WIDTH-1:0]          issue_tag
);

  // ===========================================================================
  // Lane position
  // ===========================================================================

  logic [3:0]  pointer;
  logic [2:0]  slot;
  logic        present;
  logic [10:0] info;
  logic [1:0]  row_pid;
  logic [3:0]  row_group;
  logic [3:0]  row_number;
  logic [7:0]  column_wide;
  logic [3:0]  column;
  logic        has_column;

  assign slot        = pointer[2:0];
  assign info        = slot_info[slot];
  assign row_pid     = info[9:8];
  assign row_group   = info[7:4];
  assign row_number  = info[3:0];
  assign present     = slot_present[slot] && (info[10] == pointer[3]);
  assign column_wide = 8'(row_group) * 8'(LANES) + 8'(LANE_INDEX);
  assign column      = column_wide[3:0];
  assign has_column  = (column_wide < 8'd16);

  // ===========================================================================
  // Contexts
  // ===========================================================================

  logic [1:0]        context_active;
  logic [1:0][2:0]   context_slot;
  logic [1:0]        context_buffer;
  logic [1:0][15:0]  context_mask;
  logic [1:0]        context_first;
  logic [1:0][3:0]   context_row;
  logic [1:0][1:0]   context_group;
  logic [1:0][1:0]   context_pid;

  logic              buffer_pointer;
  logic [1:0]        buffer_taken;
  logic [1:0]        half_busy;
  logic [1:0]        buffer_busy;

  // Context !turn takes a row while context turn picks a pair
  logic              take_context;
  logic              pick_context;
  logic              skip;
  logic              take;
  logic              half_start;

  assign take_context = !turn;
  assign pick_context = turn;
  assign half_start   = (row_number[2:0] == 3'd0);
  assign skip         = present && !has_column;
  assign take         = present && has_column && slot_ready[slot]
                     && !context_active[take_context]
                     && buffer_ready[buffer_pointer]
                     && !(half_start && half_busy[row_number[3]]);

  // Pick
  logic [15:0] pick_mask;
  logic [15:0] pick;
  logic [15:0] pick_rest;
  logic        pick_valid;
  logic        pick_last;

  assign pick_valid = context_active[pick_context];
  assign pick_mask  = context_mask[pick_context];
  assign pick       = pick_mask & (~pick_mask + 16'd1);
  assign pick_rest  = pick_mask & ~pick;
  assign pick_last  = (pick_rest == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      context_active <= '0;
    end else begin
      if (take)
        context_active[take_context] <= 1'b1;
      if (pick_valid && pick_last)
        context_active[pick_context] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      context_slot[take_context]   <= slot;
      context_buffer[take_context] <= buffer_pointer;
      context_mask[take_context]   <= slot_bitmap[slot] & buffer_bitmap[buffer_pointer];
      context_first[take_context]  <= 1'b1;
      context_row[take_context]    <= row_number;
      context_group[take_context]  <= row_group[1:0];
      context_pid[take_context]    <= row_pid;
    end
    if (pick_valid) begin
      context_mask[pick_context]  <= pick_rest;
      context_first[pick_context] <= 1'b0;
    end
  end

  // ===========================================================================
  // Row, column and half bookkeeping
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer        <= '0;
      buffer_pointer <= 1'b0;
      buffer_taken   <= '0;
      half_busy      <= '0;
    end else begin
      if (take || skip)
        pointer <= pointer + 4'd1;
      if (take && row_number == 4'd15) begin
        buffer_pointer               <= !buffer_pointer;
        buffer_taken[buffer_pointer] <= 1'b1;
      end
      for (int buffer = 0; buffer < 2; buffer++)
        if (buffer_release[buffer])
          buffer_taken[buffer] <= 1'b0;
      for (int half = 0; half < 2; half++) begin
        if (take && half_start && row_number[3] == 1'(half))
          half_busy[half] <= 1'b1;
        else if (packer_credit[half])
          half_busy[half] <= 1'b0;
      end
    end
  end

  // Window rows finished by this lane
  assign lane_done = ({8{skip}} & (8'd1 << slot))
                   | ({8{pick_valid && pick_last}} & (8'd1 << context_slot[pick_context]));

  // ===========================================================================
  // Select stage
  // ===========================================================================

  logic                 select_valid;
  logic                 select_context;
  logic                 select_first;
  logic                 select_last;
  logic [7:0]           select_slot;
  logic [15:0]          select_pick;
  logic                 select_buffer;
  logic [1:0]           select_pid;
  logic [1:0]           select_group;
  logic [3:0]           select_row;

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    select_context <= pick_context;
    select_first   <= context_first[pick_context];
    select_last    <= pick_last;
    select_slot    <= 8'd1 << context_slot[pick_context];
    select_pick    <= pick;
    select_buffer  <= context_buffer[pick_context];
    select_pid     <= context_pid[pick_context];
    select_group   <= context_group[pick_context];
    select_row     <= context_row[pick_context];
  end

  // A column register is released once its sixteenth row is taken and no
  // context or select still reads it.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_release
    assign buffer_busy[buffer] = (context_active[0] && context_buffer[0] == 1'(buffer))
                              || (context_active[1] && context_buffer[1] == 1'(buffer))
                              || (select_valid && select_buffer == 1'(buffer));
    assign buffer_release[buffer] = buffer_taken[buffer] && !buffer_busy[buffer];
  end

  // Operand selects
  // A row with no match picks no element, so both operands select zero.
  logic [15:0] row_select [8];
  logic [15:0] column_select [2];
  logic [15:0] select_p;
  logic [15:0] select_q;

  for (genvar row = 0; row < 8; row++) begin : gen_row_select
    sge_intersect_select u_select (
      .enable   (select_slot[row]),
      .pick     (select_pick),
      .values   (slot_values[row]),
      .selected (row_select[row])
    );
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_column_select
    sge_intersect_select u_select (
      .enable   (select_buffer == 1'(buffer)),
      .pick     (select_pick),
      .values   (buffer_values[buffer]),
      .selected (column_select[buffer])
    );
  end

  always_comb begin
    select_p = '0;
    for (int row = 0; row < 8; row++)
      select_p = select_p | row_select[row];
  end

  assign select_q = column_select[0] | column_select[1];

  // ===========================================================================
  // Issue registers
  // ===========================================================================

  logic [1:0] issue_pid;
  logic [1:0] issue_group;
  logic [3:0] issue_row;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    issue_context <= select_context;
    issue_first   <= select_first;
    issue_last    <= select_last;
    issue_p       <= select_p;
    issue_q       <= select_q;
    issue_pid     <= select_pid;
    issue_group   <= select_group;
    issue_row     <= select_row;
  end

  // The column is rebuilt from the row group, so that no register holds the
  // lane index. A row group fits two bits for four lanes or more.
  logic [7:0] issue_column;

  assign issue_column = 8'(issue_group) * 8'(LANES) + 8'(LANE_INDEX);
  assign issue_tag    = TAG_WIDTH'({issue_pid, issue_column[3:0], issue_row});

  if (LANES < 4) begin : gen_lanes_check
    $error("sge_intersect_picker: a row group needs more than two bits below four lanes");
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !take || (buffer_info[buffer_pointer] == {row_pid, column}));
  assert property (@(posedge clk) disable iff (reset) (packer_credit & ~half_busy) == '0);

endmodule
