// -----------------------------------------------------------------------------
// sge_packer.sv  Result beats from the lanes' outputs
// -----------------------------------------------------------------------------

module sge_packer #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 10
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // Lanes
  input  logic [LANES-1:0]                  result_valid,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]   result_tag,
  input  logic [LANES-1:0][31:0]            result_value,

  // Intersection unit
  input  logic                              product_start_valid,
  input  logic [15:0]                       product_start_tag,
  output logic                              product_start_ready,
  output logic [LANES-1:0][1:0]             packer_credit,

  // Result stream
  output logic [255:0]                      res_tdata,
  output logic [20:0]                       res_tuser,
  output logic                              res_valid_raw,
  output logic                              res_tlast,
  input  logic                              res_tready,

  output logic                              event_product_done
);

  localparam int CANDIDATES = 2 * LANES;
  localparam int BEAT_WIDTH = 256 + 21 + 1;

  // ===========================================================================
  // Product tags, in acceptance order
  // ===========================================================================

  logic [3:0][15:0] tag_entry;
  logic [1:0]       tag_write;
  logic [1:0]       tag_read;
  logic [2:0]       tag_count;
  logic             tag_pop;
  logic [1:0]       output_pid;
  logic [4:0]       beat_count;

  assign product_start_ready = (tag_count != 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (product_start_valid)
        tag_write <= tag_write + 2'd1;
      if (tag_pop)
        tag_read <= tag_read + 2'd1;
      tag_count <= tag_count + 3'(product_start_valid) - 3'(tag_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (product_start_valid)
      tag_entry[tag_write] <= product_start_tag;
  end

  // ===========================================================================
  // Half-column registers
  // ===========================================================================

  logic [LANES-1:0][1:0]            half_taken;
  logic [LANES-1:0][1:0]            half_complete;
  logic [LANES-1:0][1:0][1:0]       half_pid;
  logic [LANES-1:0][1:0][3:0]       half_column;
  logic [LANES-1:0][1:0][7:0][31:0] half_values;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    sge_packer_half #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_half (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (test_enable),
      .result_valid  (result_valid[lane]),
      .result_tag    (result_tag[lane]),
      .result_value  (result_value[lane]),
      .half_taken    (half_taken[lane]),
      .half_complete (half_complete[lane]),
      .half_pid      (half_pid[lane]),
      .half_column   (half_column[lane]),
      .half_values   (half_values[lane])
    );
  end

  // ===========================================================================
  // Beat selection
  // ===========================================================================

  // Complete halves of the product at the head are taken lowest index first
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] chosen;
  logic                  beat_valid;
  logic                  beat_ready;
  logic                  beat_push;
  logic                  beat_last;
  logic [255:0]          beat_data;
  logic [3:0]            beat_column;
  logic                  beat_half;
  logic [BEAT_WIDTH-1:0] beat;
  logic [255:0]          candidate_data [CANDIDATES];
  logic [3:0]            candidate_column [CANDIDATES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_candidate
    for (genvar half = 0; half < 2; half++) begin : gen_half
      assign eligible[2*lane + half]         = half_complete[lane][half] && (half_pid[lane][half] == output_pid);
      assign half_taken[lane][half]          = beat_push && chosen[2*lane + half];
      assign candidate_data[2*lane + half]   = {256{chosen[2*lane + half]}} & half_values[lane][half];
      assign candidate_column[2*lane + half] = {4{chosen[2*lane + half]}} & half_column[lane][half];
    end
  end

  assign chosen     = eligible & (~eligible + CANDIDATES'(1));
  assign beat_valid = (eligible != '0);
  assign beat_push  = beat_valid && beat_ready;
  assign beat_last  = (beat_count == 5'd31);
  assign tag_pop    = beat_push && beat_last;

  // Chosen half, odd candidates being half 1
  always_comb begin
    beat_data   = '0;
    beat_column = '0;
    beat_half   = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      beat_data   = beat_data   | candidate_data[candidate];
      beat_column = beat_column | candidate_column[candidate];
      beat_half   = beat_half   | (chosen[candidate] && candidate % 2 == 1);
    end
  end

  assign beat = {beat_last, beat_half, beat_column, tag_entry[tag_read], beat_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      output_pid <= '0;
      beat_count <= '0;
    end else if (beat_push) begin
      beat_count <= beat_count + 5'd1;
      if (beat_last)
        output_pid <= output_pid + 2'd1;
    end
  end

  // Half-column registers freed, returned to the intersection unit
  always_ff @(posedge clk) begin
    if (reset)
      packer_credit <= '0;
    else
      packer_credit <= half_taken;
  end

  // ===========================================================================
  // Output FIFO
  // ===========================================================================

  logic [BEAT_WIDTH-1:0] head;

  sge_packer_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (4)
  ) u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_valid    (beat_valid),
    .in_data     (beat),
    .in_ready    (beat_ready),
    .out_valid   (res_valid_raw),
    .out_data    (head),
    .out_ready   (res_tready)
  );

  assign res_tdata = head[255:0];
  assign res_tuser = head[276:256];
  // The FIFO words have no reset, so res_tlast is forced low without a beat
  // to keep the output known after a reset.
  assign res_tlast = head[277] & res_valid_raw;

  always_ff @(posedge clk) begin
    if (reset)
      event_product_done <= 1'b0;
    else
      event_product_done <= res_valid_raw && res_tready && res_tlast;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !product_start_valid || (product_start_ready));
  assert property (@(posedge clk) disable iff (reset) !beat_push || (tag_count != '0));

endmodule
