// -----------------------------------------------------------------------------
// sge_intersect.sv  Operand supply and pair issue for the lanes
// -----------------------------------------------------------------------------

module sge_intersect #(
  parameter int LANES     = 4,
  parameter int TAG_WIDTH = 10
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // Products from the transpose unit
  input  logic                              next_valid,
  input  logic [1:0]                        next_pass,
  input  logic [15:0]                       next_tag,
  input  logic [7:0]                        next_a_address,
  input  logic [7:0]                        next_b_address,
  input  logic                              next_macro,
  output logic                              next_ready,

  // Metadata reads
  output logic                              meta_read_valid,
  output logic                              meta_read_macro,
  output logic [5:0]                        meta_read_address,
  input  logic [63:0]                       meta_read_data,
  output logic [1:0]                        meta_release,

  // Buffer A, read port 0 (P operand)
  output logic                              read_valid_a,
  input  logic                              read_grant_a,
  output logic [3:0]                        read_bank_enable_a,
  output logic [31:0]                       read_bank_address_a,
  output logic [1:0]                        read_rotate_a,
  output logic [7:0]                        read_tag_a,
  input  logic                              read_data_valid_a,
  input  logic [255:0]                      read_data_a,
  input  logic [7:0]                        read_data_tag_a,

  // Buffer B, read port 0 (Q operand)
  output logic                              read_valid_b,
  input  logic                              read_grant_b,
  output logic [3:0]                        read_bank_enable_b,
  output logic [31:0]                       read_bank_address_b,
  output logic [1:0]                        read_rotate_b,
  output logic [7:0]                        read_tag_b,
  input  logic                              read_data_valid_b,
  input  logic [255:0]                      read_data_b,
  input  logic [7:0]                        read_data_tag_b,

  output logic                              product_reads_done,

  // Lanes
  output logic [LANES-1:0]                  issue_valid,
  output logic [LANES-1:0]                  issue_context,
  output logic [LANES-1:0]                  issue_first,
  output logic [LANES-1:0]                  issue_last,
  output logic [LANES-1:0][15:0]            issue_p,
  output logic [LANES-1:0][15:0]            issue_q,
  output logic [LANES-1:0][TAG_WIDTH-1:0]   issue_tag,

  // Packer
  output logic                              product_start_valid,
  output logic [15:0]                       product_start_tag,
  input  logic                              product_start_ready,
  input  logic [LANES-1:0][1:0]             packer_credit
);

  localparam int DESTS_Q = 2 * LANES;

  // ===========================================================================
  // Product queue
  // ===========================================================================

  // Products are numbered in acceptance order. Entry pid mod 4 holds a
  // product from its acceptance until both operands have read it.
  logic [3:0]       queue_valid;
  logic [3:0][1:0]  queue_pass;
  logic [3:0][7:0]  queue_a_address;
  logic [3:0][7:0]  queue_b_address;
  logic [3:0]       queue_macro;
  logic [2:0]       accepted_count;
  logic [2:0]       taken_p_count;
  logic [2:0]       taken_q_count;
  logic [2:0]       meta_p_count;
  logic [2:0]       meta_q_count;
  logic [2:0]       reads_p_count;
  logic [2:0]       reads_q_count;
  logic [2:0]       released_count;
  logic [2:0]       done_count;
  logic             accept;
  logic             release_next;
  logic             done_next;

  assign next_ready          = !queue_valid[accepted_count[1:0]] && product_start_ready;
  assign accept              = next_valid && next_ready;
  assign product_start_valid = accept;
  assign product_start_tag   = next_tag;

  assign release_next = (meta_p_count != released_count) && (meta_q_count != released_count);
  assign done_next    = (reads_p_count != done_count) && (reads_q_count != done_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid    <= '0;
      accepted_count <= '0;
      released_count <= '0;
      done_count     <= '0;
    end else begin
      if (accept) begin
        queue_valid[accepted_count[1:0]] <= 1'b1;
        accepted_count                   <= accepted_count + 3'd1;
      end
      if (release_next)
        released_count <= released_count + 3'd1;
      if (done_next) begin
        queue_valid[done_count[1:0]] <= 1'b0;
        done_count                   <= done_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_pass[accepted_count[1:0]]      <= next_pass;
      queue_a_address[accepted_count[1:0]] <= next_a_address;
      queue_b_address[accepted_count[1:0]] <= next_b_address;
      queue_macro[accepted_count[1:0]]     <= next_macro;
    end
  end

  // Release and completion pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_release       <= '0;
      product_reads_done <= 1'b0;
    end else begin
      meta_release[0]    <= release_next && !queue_macro[released_count[1:0]];
      meta_release[1]    <= release_next &&  queue_macro[released_count[1:0]];
      product_reads_done <= done_next;
    end
  end

  // ===========================================================================
  // Metadata port
  // ===========================================================================

  logic       meta_request_p;
  logic       meta_request_q;
  logic       meta_macro_p;
  logic       meta_macro_q;
  logic [5:0] meta_address_p;
  logic [5:0] meta_address_q;
  logic       meta_grant_p;
  logic       meta_grant_q;
  logic       meta_priority_q;

  // Round robin between the two operands
  assign meta_grant_p = meta_request_p && (!meta_request_q || !meta_priority_q);
  assign meta_grant_q = meta_request_q && (!meta_request_p ||  meta_priority_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_priority_q <= 1'b0;
      meta_read_valid <= 1'b0;
    end else begin
      if (meta_grant_p || meta_grant_q)
        meta_priority_q <= meta_grant_p;
      meta_read_valid <= meta_grant_p || meta_grant_q;
    end
  end

  always_ff @(posedge clk) begin
    meta_read_macro   <= meta_grant_p ? meta_macro_p : meta_macro_q;
    meta_read_address <= meta_grant_p ? meta_address_p : meta_address_q;
  end

  // ===========================================================================
  // P operand supply (buffer A)
  // ===========================================================================

  logic              take_p;
  logic              meta_done_p;
  logic              reads_done_p;
  logic              setup_read_valid_p;
  logic [7:0]        setup_read_address_p;
  logic              setup_data_valid_p;
  logic [255:0]      setup_data_p;
  logic              line_valid_p;
  logic [15:0]       line_bitmap_p;
  logic [15:0][7:0]  line_offsets_p;
  logic [7:0]        line_address_p;
  logic [3:0]        line_dest_p;
  logic [10:0]       line_info_p;
  logic              line_product_last_p;
  logic              line_pop_p;
  logic              alloc_valid_p;
  logic [3:0]        alloc_dest_p;
  logic [15:0]       alloc_bitmap_p;
  logic [10:0]       alloc_info_p;
  logic              capture_valid_p;
  logic [3:0]        capture_dest_p;
  logic [15:0]       capture_mask_p;
  logic [15:0][15:0] capture_values_p;
  logic              capture_complete_p;
  logic [7:0]        slot_free;

  sge_intersect_prepare #(
    .LANES      (LANES),
    .OPERAND_P  (1'b1),
    .META_BASE  (32)
  ) u_prepare_p (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .product_valid        (taken_p_count != accepted_count),
    .product_transposed   (queue_pass[taken_p_count[1:0]] == 2'd2),
    .product_address      (queue_a_address[taken_p_count[1:0]]),
    .product_macro        (queue_macro[taken_p_count[1:0]]),
    .product_pid          (taken_p_count[1:0]),
    .product_take         (take_p),
    .meta_request         (meta_request_p),
    .meta_request_macro   (meta_macro_p),
    .meta_request_address (meta_address_p),
    .meta_grant           (meta_grant_p),
    .meta_read_data       (meta_read_data),
    .setup_read_valid     (setup_read_valid_p),
    .setup_read_address   (setup_read_address_p),
    .setup_data_valid     (setup_data_valid_p),
    .setup_data           (setup_data_p),
    .line_valid           (line_valid_p),
    .line_bitmap          (line_bitmap_p),
    .line_offsets         (line_offsets_p),
    .line_address         (line_address_p),
    .line_dest            (line_dest_p),
    .line_info            (line_info_p),
    .line_product_last    (line_product_last_p),
    .line_pop             (line_pop_p),
    .meta_done            (meta_done_p)
  );

  sge_intersect_gather #(
    .DESTS (8)
  ) u_gather_p (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .line_valid         (line_valid_p),
    .line_bitmap        (line_bitmap_p),
    .line_offsets       (line_offsets_p),
    .line_address       (line_address_p),
    .line_dest          (line_dest_p),
    .line_info          (line_info_p),
    .line_product_last  (line_product_last_p),
    .line_pop           (line_pop_p),
    .dest_free          (slot_free),
    .setup_read_valid   (setup_read_valid_p),
    .setup_read_address (setup_read_address_p),
    .setup_data_valid   (setup_data_valid_p),
    .setup_data         (setup_data_p),
    .read_valid         (read_valid_a),
    .read_grant         (read_grant_a),
    .read_bank_enable   (read_bank_enable_a),
    .read_bank_address  (read_bank_address_a),
    .read_rotate        (read_rotate_a),
    .read_tag           (read_tag_a),
    .read_data_valid    (read_data_valid_a),
    .read_data          (read_data_a),
    .read_data_tag      (read_data_tag_a),
    .alloc_valid        (alloc_valid_p),
    .alloc_dest         (alloc_dest_p),
    .alloc_bitmap       (alloc_bitmap_p),
    .alloc_info         (alloc_info_p),
    .capture_valid      (capture_valid_p),
    .capture_dest       (capture_dest_p),
    .capture_mask       (capture_mask_p),
    .capture_values     (capture_values_p),
    .capture_complete   (capture_complete_p),
    .reads_done         (reads_done_p)
  );

  // ===========================================================================
  // Q operand supply (buffer B)
  // ===========================================================================

  logic              take_q;
  logic              meta_done_q;
  logic              reads_done_q;
  logic              setup_read_valid_q;
  logic [7:0]        setup_read_address_q;
  logic              setup_data_valid_q;
  logic [255:0]      setup_data_q;
  logic              line_valid_q;
  logic [15:0]       line_bitmap_q;
  logic [15:0][7:0]  line_offsets_q;
  logic [7:0]        line_address_q;
  logic [3:0]        line_dest_q;
  logic [10:0]       line_info_q;
  logic              line_product_last_q;
  logic              line_pop_q;
  logic              alloc_valid_q;
  logic [3:0]        alloc_dest_q;
  logic [15:0]       alloc_bitmap_q;
  logic [10:0]       alloc_info_q;
  logic              capture_valid_q;
  logic [3:0]        capture_dest_q;
  logic [15:0]       capture_mask_q;
  logic [15:0][15:0] capture_values_q;
  logic              capture_complete_q;
  logic [DESTS_Q-1:0] buffer_free;

  sge_intersect_prepare #(
    .LANES      (LANES),
    .OPERAND_P  (1'b0),
    .META_BASE  (0)
  ) u_prepare_q (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .product_valid        (taken_q_count != accepted_count),
    .product_transposed   (queue_pass[taken_q_count[1:0]] != 2'd1),
    .product_address      (queue_b_address[taken_q_count[1:0]]),
    .product_macro        (queue_macro[taken_q_count[1:0]]),
    .product_pid          (taken_q_count[1:0]),
    .product_take         (take_q),
    .meta_request         (meta_request_q),
    .meta_request_macro   (meta_macro_q),
    .meta_request_address (meta_address_q),
    .meta_grant           (meta_grant_q),
    .meta_read_data       (meta_read_data),
    .setup_read_valid     (setup_read_valid_q),
    .setup_read_address   (setup_read_address_q),
    .setup_data_valid     (setup_data_valid_q),
    .setup_data           (setup_data_q),
    .line_valid           (line_valid_q),
    .line_bitmap          (line_bitmap_q),
    .line_offsets         (line_offsets_q),
    .line_address         (line_address_q),
    .line_dest            (line_dest_q),
    .line_info            (line_info_q),
    .line_product_last    (line_product_last_q),
    .line_pop             (line_pop_q),
    .meta_done            (meta_done_q)
  );

  sge_intersect_gather #(
    .DESTS (DESTS_Q)
  ) u_gather_q (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .line_valid         (line_valid_q),
    .line_bitmap        (line_bitmap_q),
    .line_offsets       (line_offsets_q),
    .line_address       (line_address_q),
    .line_dest          (line_dest_q),
    .line_info          (line_info_q),
    .line_product_last  (line_product_last_q),
    .line_pop           (line_pop_q),
    .dest_free          (buffer_free),
    .setup_read_valid   (setup_read_valid_q),
    .setup_read_address (setup_read_address_q),
    .setup_data_valid   (setup_data_valid_q),
    .setup_data         (setup_data_q),
    .read_valid         (read_valid_b),
    .read_grant         (read_grant_b),
    .read_bank_enable   (read_bank_enable_b),
    .read_bank_address  (read_bank_address_b),
    .read_rotate        (read_rotate_b),
    .read_tag           (read_tag_b),
    .read_data_valid    (read_data_valid_b),
    .read_data          (read_data_b),
    .read_data_tag      (read_data_tag_b),
    .alloc_valid        (alloc_valid_q),
    .alloc_dest         (alloc_dest_q),
    .alloc_bitmap       (alloc_bitmap_q),
    .alloc_info         (alloc_info_q),
    .capture_valid      (capture_valid_q),
    .capture_dest       (capture_dest_q),
    .capture_mask       (capture_mask_q),
    .capture_values     (capture_values_q),
    .capture_complete   (capture_complete_q),
    .reads_done         (reads_done_q)
  );

  // Products taken and finished by each operand
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_p_count <= '0;
      taken_q_count <= '0;
      meta_p_count  <= '0;
      meta_q_count  <= '0;
      reads_p_count <= '0;
      reads_q_count <= '0;
    end else begin
      taken_p_count <= taken_p_count + 3'(take_p);
      taken_q_count <= taken_q_count + 3'(take_q);
      meta_p_count  <= meta_p_count  + 3'(meta_done_p);
      meta_q_count  <= meta_q_count  + 3'(meta_done_q);
      reads_p_count <= reads_p_count + 3'(reads_done_p);
      reads_q_count <= reads_q_count + 3'(reads_done_q);
    end
  end

  // ===========================================================================
  // P window
  // ===========================================================================

  logic [LANES-1:0][7:0]   lane_done;
  logic [7:0]              slot_present;
  logic [7:0]              slot_ready;
  logic [7:0][10:0]        slot_info;
  logic [7:0][15:0]        slot_bitmap;
  logic [7:0][15:0][15:0]  slot_values;

  sge_intersect_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .alloc_valid      (alloc_valid_p),
    .alloc_dest       (alloc_dest_p),
    .alloc_bitmap     (alloc_bitmap_p),
    .alloc_info       (alloc_info_p),
    .capture_valid    (capture_valid_p),
    .capture_dest     (capture_dest_p),
    .capture_mask     (capture_mask_p),
    .capture_values   (capture_values_p),
    .capture_complete (capture_complete_p),
    .slot_free        (slot_free),
    .lane_done        (lane_done),
    .slot_present     (slot_present),
    .slot_ready       (slot_ready),
    .slot_info        (slot_info),
    .slot_bitmap      (slot_bitmap),
    .slot_values      (slot_values)
  );

  // ===========================================================================
  // Lanes: column registers and pickers
  // ===========================================================================

  // Contexts alternate by cycle parity
  logic turn;

  always_ff @(posedge clk) begin
    if (reset)
      turn <= 1'b0;
    else
      turn <= !turn;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [1:0]             buffer_release;
    logic [1:0]             buffer_ready;
    logic [1:0][5:0]        buffer_info;
    logic [1:0][15:0]       buffer_bitmap;
    logic [1:0][15:0][15:0] buffer_values;

    sge_intersect_column u_column (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (test_enable),
      .alloc_valid      (alloc_valid_q && alloc_dest_q[3:1] == 3'(lane)),
      .alloc_buffer     (alloc_dest_q[0]),
      .alloc_bitmap     (alloc_bitmap_q),
      .alloc_info       (alloc_info_q[5:0]),
      .capture_valid    (capture_valid_q && capture_dest_q[3:1] == 3'(lane)),
      .capture_buffer   (capture_dest_q[0]),
      .capture_mask     (capture_mask_q),
      .capture_values   (capture_values_q),
      .capture_complete (capture_complete_q),
      .buffer_free      (buffer_free[2*lane +: 2]),
      .buffer_release   (buffer_release),
      .buffer_ready     (buffer_ready),
      .buffer_info      (buffer_info),
      .buffer_bitmap    (buffer_bitmap),
      .buffer_values    (buffer_values)
    );

    sge_intersect_picker #(
      .LANES      (LANES),
      .LANE_INDEX (lane),
      .TAG_WIDTH  (TAG_WIDTH)
    ) u_picker (
      .clk            (clk),
      .reset          (reset),
      .turn           (turn),
      .slot_present   (slot_present),
      .slot_ready     (slot_ready),
      .slot_info      (slot_info),
      .slot_bitmap    (slot_bitmap),
      .slot_values    (slot_values),
      .lane_done      (lane_done[lane]),
      .buffer_ready   (buffer_ready),
      .buffer_info    (buffer_info),
      .buffer_bitmap  (buffer_bitmap),
      .buffer_values  (buffer_values),
      .buffer_release (buffer_release),
      .packer_credit  (packer_credit[lane]),
      .issue_valid    (issue_valid[lane]),
      .issue_context  (issue_context[lane]),
      .issue_first    (issue_first[lane]),
      .issue_last     (issue_last[lane]),
      .issue_p        (issue_p[lane]),
      .issue_q        (issue_q[lane]),
      .issue_tag      (issue_tag[lane])
    );
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // The transpose unit alternates the metadata macros by product and hands
  // a product on only after the earlier user of its macro was released.
  logic [1:0] macro_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_held <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (accept && next_macro == 1'(macro))
          macro_held[macro] <= 1'b1;
        else if (meta_release[macro])
          macro_held[macro] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) !accept || (next_macro == accepted_count[0]));
  assert property (@(posedge clk) disable iff (reset) !accept || (!macro_held[next_macro]));
  assert property (@(posedge clk) disable iff (reset) !meta_read_valid || (macro_held[meta_read_macro]));
  assert property (@(posedge clk) disable iff (reset) !accept || (next_pass != 2'd3));

endmodule
