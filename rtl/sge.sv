// -----------------------------------------------------------------------------
// sge.sv  Sparse BF16 tile-product engine, top level
// -----------------------------------------------------------------------------

module sge #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Tile stream
  input  logic [255:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  output logic         tile_tready,

  // Descriptors
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // Result stream
  output logic [255:0] res_tdata,
  output logic [20:0]  res_tuser,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_WIDTH = 10;

  // ===========================================================================
  // Resets and test control
  // ===========================================================================

  logic reset;
  logic core_active;
  logic ring_reset;
  logic ring_active;
  logic test_enable;

  sge_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset),
    .active     (core_active)
  );

  sge_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_reset),
    .active     (ring_active)
  );

  assign test_enable = test_mode | scan_en;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ===========================================================================
  // Port handshakes
  // ===========================================================================

  logic tile_accept_ready;
  logic desc_accept_ready;
  logic res_valid_raw;
  logic ring_out_valid_raw;

  // The asynchronous active signal gates the output handshakes alone. Every
  // flop of a domain sees its reset on one clocked edge; a transfer that a
  // unit takes between the assertion and that edge is cleared by it.
  assign tile_tready    = tile_accept_ready & core_active;
  assign desc_ready     = desc_accept_ready & core_active;
  assign res_tvalid     = res_valid_raw & core_active;
  assign ring_out_valid = ring_out_valid_raw & ring_active;

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic cfg_enable;
  logic cfg_halt_on_error;
  logic cfg_valid;
  logic status_any;
  logic event_product_done;
  logic event_tile_loaded;
  logic event_dropped;
  logic event_format_error;
  logic event_unknown_opcode;
  logic event_unknown_pass;
  logic event_early_tlast;
  logic event_missing_tlast;

  sge_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid_raw   (ring_out_valid_raw),
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .cfg_enable           (cfg_enable),
    .cfg_halt_on_error    (cfg_halt_on_error),
    .cfg_valid            (cfg_valid),
    .event_product_done   (event_product_done),
    .event_tile_loaded    (event_tile_loaded),
    .event_dropped        (event_dropped),
    .event_format_error   (event_format_error),
    .event_unknown_opcode (event_unknown_opcode),
    .event_unknown_pass   (event_unknown_pass),
    .event_early_tlast    (event_early_tlast),
    .event_missing_tlast  (event_missing_tlast),
    .status_any           (status_any)
  );

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  logic        load_valid;
  logic        load_buffer;
  logic [7:0]  load_address;
  logic        load_ready;
  logic        load_complete;
  logic        product_valid;
  logic [1:0]  product_pass;
  logic [15:0] product_tag;
  logic [7:0]  product_a_address;
  logic [7:0]  product_b_address;
  logic        product_ready;
  logic        product_reads_done;

  sge_sched u_sched (
    .clk                  (clk),
    .reset                (reset),
    .desc_data            (desc_data),
    .desc_valid           (desc_valid),
    .desc_accept_ready    (desc_accept_ready),
    .cfg_enable           (cfg_enable),
    .cfg_halt_on_error    (cfg_halt_on_error),
    .cfg_valid            (cfg_valid),
    .status_any           (status_any),
    .load_valid           (load_valid),
    .load_buffer          (load_buffer),
    .load_address         (load_address),
    .load_ready           (load_ready),
    .load_complete        (load_complete),
    .product_valid        (product_valid),
    .product_pass         (product_pass),
    .product_tag          (product_tag),
    .product_a_address    (product_a_address),
    .product_b_address    (product_b_address),
    .product_ready        (product_ready),
    .product_reads_done   (product_reads_done),
    .event_dropped        (event_dropped),
    .event_unknown_opcode (event_unknown_opcode),
    .event_unknown_pass   (event_unknown_pass)
  );

  // ===========================================================================
  // Tile loader
  // ===========================================================================

  logic         write_valid_a;
  logic         write_valid_b;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_ready_a;
  logic         write_ready_b;
  logic         write_idle_a;
  logic         write_idle_b;

  sge_loader u_loader (
    .clk                 (clk),
    .reset               (reset),
    .tile_tdata          (tile_tdata),
    .tile_tvalid         (tile_tvalid),
    .tile_tlast          (tile_tlast),
    .tile_accept_ready   (tile_accept_ready),
    .load_valid          (load_valid),
    .load_buffer         (load_buffer),
    .load_address        (load_address),
    .load_ready          (load_ready),
    .load_complete       (load_complete),
    .write_valid_a       (write_valid_a),
    .write_valid_b       (write_valid_b),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_ready_a       (write_ready_a),
    .write_ready_b       (write_ready_b),
    .write_idle_a        (write_idle_a),
    .write_idle_b        (write_idle_b),
    .event_tile_loaded   (event_tile_loaded),
    .event_format_error  (event_format_error),
    .event_early_tlast   (event_early_tlast),
    .event_missing_tlast (event_missing_tlast)
  );

  // ===========================================================================
  // Operand buffers
  // ===========================================================================

  // Port 0: intersection unit
  logic         intersect_read_valid_a;
  logic         intersect_read_grant_a;
  logic [3:0]   intersect_read_bank_enable_a;
  logic [31:0]  intersect_read_bank_address_a;
  logic [1:0]   intersect_read_rotate_a;
  logic [7:0]   intersect_read_tag_a;
  logic         intersect_read_data_valid_a;
  logic [255:0] intersect_read_data_a;
  logic [7:0]   intersect_read_data_tag_a;
  logic         intersect_read_valid_b;
  logic         intersect_read_grant_b;
  logic [3:0]   intersect_read_bank_enable_b;
  logic [31:0]  intersect_read_bank_address_b;
  logic [1:0]   intersect_read_rotate_b;
  logic [7:0]   intersect_read_tag_b;
  logic         intersect_read_data_valid_b;
  logic [255:0] intersect_read_data_b;
  logic [7:0]   intersect_read_data_tag_b;

  // Port 1: transpose unit
  logic         transpose_read_valid_a;
  logic         transpose_read_grant_a;
  logic [3:0]   transpose_read_bank_enable_a;
  logic [31:0]  transpose_read_bank_address_a;
  logic [1:0]   transpose_read_rotate_a;
  logic [7:0]   transpose_read_tag_a;
  logic         transpose_read_data_valid_a;
  logic [255:0] transpose_read_data_a;
  logic [7:0]   transpose_read_data_tag_a;
  logic         transpose_read_valid_b;
  logic         transpose_read_grant_b;
  logic [3:0]   transpose_read_bank_enable_b;
  logic [31:0]  transpose_read_bank_address_b;
  logic [1:0]   transpose_read_rotate_b;
  logic [7:0]   transpose_read_tag_b;
  logic         transpose_read_data_valid_b;
  logic [255:0] transpose_read_data_b;
  logic [7:0]   transpose_read_data_tag_b;

  sge_opbuf u_opbuf_a (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .write_valid         (write_valid_a),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_ready         (write_ready_a),
    .write_idle          (write_idle_a),
    .read_valid_0        (intersect_read_valid_a),
    .read_grant_0        (intersect_read_grant_a),
    .read_bank_enable_0  (intersect_read_bank_enable_a),
    .read_bank_address_0 (intersect_read_bank_address_a),
    .read_rotate_0       (intersect_read_rotate_a),
    .read_tag_0          (intersect_read_tag_a),
    .read_data_valid_0   (intersect_read_data_valid_a),
    .read_data_0         (intersect_read_data_a),
    .read_data_tag_0     (intersect_read_data_tag_a),
    .read_valid_1        (transpose_read_valid_a),
    .read_grant_1        (transpose_read_grant_a),
    .read_bank_enable_1  (transpose_read_bank_enable_a),
    .read_bank_address_1 (transpose_read_bank_address_a),
    .read_rotate_1       (transpose_read_rotate_a),
    .read_tag_1          (transpose_read_tag_a),
    .read_data_valid_1   (transpose_read_data_valid_a),
    .read_data_1         (transpose_read_data_a),
    .read_data_tag_1     (transpose_read_data_tag_a)
  );

  sge_opbuf u_opbuf_b (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .write_valid         (write_valid_b),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_ready         (write_ready_b),
    .write_idle          (write_idle_b),
    .read_valid_0        (intersect_read_valid_b),
    .read_grant_0        (intersect_read_grant_b),
    .read_bank_enable_0  (intersect_read_bank_enable_b),
    .read_bank_address_0 (intersect_read_bank_address_b),
    .read_rotate_0       (intersect_read_rotate_b),
    .read_tag_0          (intersect_read_tag_b),
    .read_data_valid_0   (intersect_read_data_valid_b),
    .read_data_0         (intersect_read_data_b),
    .read_data_tag_0     (intersect_read_data_tag_b),
    .read_valid_1        (transpose_read_valid_b),
    .read_grant_1        (transpose_read_grant_b),
    .read_bank_enable_1  (transpose_read_bank_enable_b),
    .read_bank_address_1 (transpose_read_bank_address_b),
    .read_rotate_1       (transpose_read_rotate_b),
    .read_tag_1          (transpose_read_tag_b),
    .read_data_valid_1   (transpose_read_data_valid_b),
    .read_data_1         (transpose_read_data_b),
    .read_data_tag_1     (transpose_read_data_tag_b)
  );

  // ===========================================================================
  // Transpose unit
  // ===========================================================================

  logic        next_valid;
  logic [1:0]  next_pass;
  logic [15:0] next_tag;
  logic [7:0]  next_a_address;
  logic [7:0]  next_b_address;
  logic        next_macro;
  logic        next_ready;
  logic        meta_read_valid;
  logic        meta_read_macro;
  logic [5:0]  meta_read_address;
  logic [63:0] meta_read_data;
  logic [1:0]  meta_release;

  sge_transpose u_transpose (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .product_valid       (product_valid),
    .product_pass        (product_pass),
    .product_tag         (product_tag),
    .product_a_address   (product_a_address),
    .product_b_address   (product_b_address),
    .product_ready       (product_ready),
    .read_valid_a        (transpose_read_valid_a),
    .read_grant_a        (transpose_read_grant_a),
    .read_bank_enable_a  (transpose_read_bank_enable_a),
    .read_bank_address_a (transpose_read_bank_address_a),
    .read_rotate_a       (transpose_read_rotate_a),
    .read_tag_a          (transpose_read_tag_a),
    .read_data_valid_a   (transpose_read_data_valid_a),
    .read_data_a         (transpose_read_data_a),
    .read_data_tag_a     (transpose_read_data_tag_a),
    .read_valid_b        (transpose_read_valid_b),
    .read_grant_b        (transpose_read_grant_b),
    .read_bank_enable_b  (transpose_read_bank_enable_b),
    .read_bank_address_b (transpose_read_bank_address_b),
    .read_rotate_b       (transpose_read_rotate_b),
    .read_tag_b          (transpose_read_tag_b),
    .read_data_valid_b   (transpose_read_data_valid_b),
    .read_data_b         (transpose_read_data_b),
    .read_data_tag_b     (transpose_read_data_tag_b),
    .next_valid          (next_valid),
    .next_pass           (next_pass),
    .next_tag            (next_tag),
    .next_a_address      (next_a_address),
    .next_b_address      (next_b_address),
    .next_macro          (next_macro),
    .next_ready          (next_ready),
    .meta_read_valid     (meta_read_valid),
    .meta_read_macro     (meta_read_macro),
    .meta_read_address   (meta_read_address),
    .meta_read_data      (meta_read_data),
    .meta_release        (meta_release)
  );

  // ===========================================================================
  // Intersection unit
  // ===========================================================================

  logic [LANES-1:0]                issue_valid;
  logic [LANES-1:0]                issue_context;
  logic [LANES-1:0]                issue_first;
  logic [LANES-1:0]                issue_last;
  logic [LANES-1:0][15:0]          issue_p;
  logic [LANES-1:0][15:0]          issue_q;
  logic [LANES-1:0][TAG_WIDTH-1:0] issue_tag;
  logic                            product_start_valid;
  logic [15:0]                     product_start_tag;
  logic                            product_start_ready;
  logic [LANES-1:0][1:0]           packer_credit;

  sge_intersect #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_intersect (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .next_valid          (next_valid),
    .next_pass           (next_pass),
    .next_tag            (next_tag),
    .next_a_address      (next_a_address),
    .next_b_address      (next_b_address),
    .next_macro          (next_macro),
    .next_ready          (next_ready),
    .meta_read_valid     (meta_read_valid),
    .meta_read_macro     (meta_read_macro),
    .meta_read_address   (meta_read_address),
    .meta_read_data      (meta_read_data),
    .meta_release        (meta_release),
    .read_valid_a        (intersect_read_valid_a),
    .read_grant_a        (intersect_read_grant_a),
    .read_bank_enable_a  (intersect_read_bank_enable_a),
    .read_bank_address_a (intersect_read_bank_address_a),
    .read_rotate_a       (intersect_read_rotate_a),
    .read_tag_a          (intersect_read_tag_a),
    .read_data_valid_a   (intersect_read_data_valid_a),
    .read_data_a         (intersect_read_data_a),
    .read_data_tag_a     (intersect_read_data_tag_a),
    .read_valid_b        (intersect_read_valid_b),
    .read_grant_b        (intersect_read_grant_b),
    .read_bank_enable_b  (intersect_read_bank_enable_b),
    .read_bank_address_b (intersect_read_bank_address_b),
    .read_rotate_b       (intersect_read_rotate_b),
    .read_tag_b          (intersect_read_tag_b),
    .read_data_valid_b   (intersect_read_data_valid_b),
    .read_data_b         (intersect_read_data_b),
    .read_data_tag_b     (intersect_read_data_tag_b),
    .product_reads_done  (product_reads_done),
    .issue_valid         (issue_valid),
    .issue_context       (issue_context),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_p             (issue_p),
    .issue_q             (issue_q),
    .issue_tag           (issue_tag),
    .product_start_valid (product_start_valid),
    .product_start_tag   (product_start_tag),
    .product_start_ready (product_start_ready),
    .packer_credit       (packer_credit)
  );

  // ===========================================================================
  // Multiply lanes
  // ===========================================================================

  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag;
  logic [LANES-1:0][31:0]          result_value;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    sge_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .issue_valid   (issue_valid[l]),
      .issue_context (issue_context[l]),
      .issue_first   (issue_first[l]),
      .issue_last    (issue_last[l]),
      .issue_p       (issue_p[l]),
      .issue_q       (issue_q[l]),
      .issue_tag     (issue_tag[l]),
      .result_valid  (result_valid[l]),
      .result_tag    (result_tag[l]),
      .result_value  (result_value[l])
    );
  end

  // ===========================================================================
  // Output packer
  // ===========================================================================

  sge_packer #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_packer (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .result_valid        (result_valid),
    .result_tag          (result_tag),
    .result_value        (result_value),
    .product_start_valid (product_start_valid),
    .product_start_tag   (product_start_tag),
    .product_start_ready (product_start_ready),
    .packer_credit       (packer_credit),
    .res_tdata           (res_tdata),
    .res_tuser           (res_tuser),
    .res_valid_raw       (res_valid_raw),
    .res_tlast           (res_tlast),
    .res_tready          (res_tready),
    .event_product_done  (event_product_done)
  );

endmodule
