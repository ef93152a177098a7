// -----------------------------------------------------------------------------
// sge_intersect_gather.sv  Per-bank operand reads and value capture
// -----------------------------------------------------------------------------

module sge_intersect_gather #(
  parameter int DESTS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // Line queue head
  input  logic                 line_valid,
  input  logic [15:0]          line_bitmap,
  input  logic [15:0][7:0]     line_offsets,
  input  logic [7:0]           line_address,
  input  logic [3:0]           line_dest,
  input  logic [10:0]          line_info,
  input  logic                 line_product_last,
  output logic                 line_pop,
  input  logic [DESTS-1:0]     dest_free,

  // Tile bitmap read for a direct setup
  input  logic                 setup_read_valid,
  input  logic [7:0]           setup_read_address,
  output logic                 setup_data_valid,
  output logic [255:0]         setup_data,

  // Operand buffer read port
  output logic                 read_valid,
  input  logic                 read_grant,
  output logic [3:0]           read_bank_enable,
  output logic [31:0]          read_bank_address,
  output logic [1:0]           read_rotate,
  output logic [7:0]           read_tag,
  input  logic                 read_data_valid,
  input  logic [255:0]         read_data,
  input  logic [7:0]           read_data_tag,

  // Line storage writes
  output logic                 alloc_valid,
  output logic [3:0]           alloc_dest,
  output logic [15:0]          alloc_bitmap,
  output logic [10:0]          alloc_info,
  output logic                 capture_valid,
  output logic [3:0]           capture_dest,
  output logic [15:0]          capture_mask,
  output logic [15:0][15:0]    capture_values,
  output logic                 capture_complete,

  output logic                 reads_done
);

  localparam int RECORDS = 4;

  // ===========================================================================
  // Line in progress
  // ===========================================================================

  // The head line is copied into its own registers, so that the bank
  // picks start from flops and not from the line queue's read select.
  logic             current_valid;
  logic             current_fresh;
  logic [15:0]      current_bitmap;
  logic [15:0][7:0] current_offsets;
  logic [7:0]       current_address;
  logic [3:0]       current_dest;
  logic [10:0]      current_info;
  logic             current_product_last;
  logic [15:0]      pending;
  logic [15:0]      head_leaders;
  logic             dest_open;
  logic             issue_line;
  logic             line_load;

  // Destination of the current line
  always_comb begin
    dest_open = 1'b0;
    for (int dest = 0; dest < DESTS; dest++)
      if (current_dest == 4'(dest))
        dest_open = dest_free[dest];
  end

  // Port 0 of the operand buffer grants every request in its cycle, so a
  // request is presented for one cycle only. A setup read goes first.
  assign issue_line = !setup_read_valid && current_valid && (!current_fresh || dest_open);

  // Granule leaders
  // Elements of one 64-bit granule are read together. Only the lowest
  // element of each granule is kept pending, so that the pick loop needs no
  // word compare.
  logic [5:0] head_granule [16];

  for (genvar k = 0; k < 16; k++) begin : gen_leader
    assign head_granule[k] = line_offsets[k][7:2];

    always_comb begin
      head_leaders[k] = line_bitmap[k];
      for (int j = 0; j < k; j++)
        if (line_bitmap[j] && head_granule[j] == head_granule[k])
          head_leaders[k] = 1'b0;
    end
  end

  // ===========================================================================
  // Bank picks
  // ===========================================================================

  // Each bank reads the granule of its lowest pending leader
  logic [1:0]       element_bank [16];
  logic [3:0]       element_word [16];
  logic [15:0]      bank_candidates [4];
  logic [15:0]      bank_first [4];
  logic [3:0]       bank_word [4];
  logic [15:0]      bank_served [4];
  logic [15:0]      picked;
  logic [15:0]      served;
  logic [15:0]      left;
  logic             line_finished;
  logic             line_empty;
  logic [15:0][3:0] current_selects;

  for (genvar k = 0; k < 16; k++) begin : gen_element
    assign element_bank[k]    = current_offsets[k][3:2];
    assign element_word[k]    = current_offsets[k][7:4];
    assign current_selects[k] = current_offsets[k][3:0];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    always_comb begin
      for (int k = 0; k < 16; k++)
        bank_candidates[bank][k] = pending[k] && (element_bank[k] == 2'(bank));
      bank_first[bank] = bank_candidates[bank] & (~bank_candidates[bank] + 16'd1);
      bank_word[bank]  = '0;
      for (int k = 0; k < 16; k++)
        bank_word[bank] = bank_word[bank] | ({4{bank_first[bank][k]}} & element_word[k]);
      for (int k = 0; k < 16; k++)
        bank_served[bank][k] = (bank_candidates[bank] != '0) && current_bitmap[k]
                            && (element_bank[k] == 2'(bank)) && (element_word[k] == bank_word[bank]);
    end
  end

  assign picked = bank_first[0] | bank_first[1] | bank_first[2] | bank_first[3];
  assign served = bank_served[0] | bank_served[1] | bank_served[2] | bank_served[3];

  assign left          = pending & ~picked;
  assign line_finished = (left == '0);
  assign line_empty    = (pending == '0);

  // Next line
  assign line_load    = line_valid && (!current_valid || (issue_line && line_finished));
  assign line_pop     = line_load;
  assign alloc_valid  = issue_line && current_fresh;
  assign alloc_dest   = current_dest;
  assign alloc_bitmap = current_bitmap;
  assign alloc_info   = current_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_fresh <= 1'b0;
    end else if (line_load) begin
      current_valid <= 1'b1;
      current_fresh <= 1'b1;
    end else if (issue_line) begin
      current_valid <= !line_finished;
      current_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_load)
      pending <= head_leaders;
    else if (issue_line)
      pending <= left;
  end

  // Line registers
  logic line_clk;

  sge_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    current_bitmap       <= line_bitmap;
    current_offsets      <= line_offsets;
    current_address      <= line_address;
    current_dest         <= line_dest;
    current_info         <= line_info;
    current_product_last <= line_product_last;
  end

  // ===========================================================================
  // Request register
  // ===========================================================================

  typedef struct packed {
    logic             setup;
    logic [3:0]       dest;
    logic [15:0]      mask;
    logic [15:0][3:0] selects;
    logic             line_last;
    logic             product_last;
    logic [7:0]       tag;
  } record_t;

  logic             request_setup;
  logic [3:0]       request_dest;
  logic [15:0]      request_mask;
  logic [15:0][3:0] request_selects;
  logic             request_line_last;
  logic             request_product_last;
  logic [7:0]       tag_counter;
  record_t          request_record;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= setup_read_valid || issue_line;
  end

  always_ff @(posedge clk) begin
    if (reset)
      tag_counter <= '0;
    else if (read_valid)
      tag_counter <= tag_counter + 8'd1;
  end

  // An empty line still reads bank 0 once, so that its completion returns
  // in order with the reads of the lines around it.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (setup_read_valid) begin
        read_bank_enable[bank]         <= 1'b1;
        read_bank_address[8*bank +: 8] <= setup_read_address;
      end else begin
        read_bank_enable[bank]         <= (bank_candidates[bank] != '0) || (line_empty && bank == 0);
        read_bank_address[8*bank +: 8] <= current_address + 8'd1 + 8'(bank_word[bank]);
      end
    end
    request_selects      <= current_selects;
    request_setup        <= setup_read_valid;
    request_dest         <= current_dest;
    request_mask         <= served;
    request_line_last    <= line_finished;
    request_product_last <= line_finished && current_product_last;
  end

  assign read_rotate = 2'd0;
  assign read_tag    = tag_counter;

  assign request_record = {request_setup, request_dest, request_mask, request_selects,
                           request_line_last, request_product_last, tag_counter};

  // ===========================================================================
  // Reads in flight
  // ===========================================================================

  record_t     record_entry [RECORDS];
  record_t     record_head;
  logic [1:0]  record_write;
  logic [1:0]  record_read;
  logic [2:0]  record_count;
  logic        record_push;

  assign record_push = read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      if (record_push)
        record_write <= record_write + 2'd1;
      if (read_data_valid)
        record_read <= record_read + 2'd1;
      record_count <= record_count + 3'(record_push) - 3'(read_data_valid);
    end
  end

  for (genvar entry = 0; entry < RECORDS; entry++) begin : gen_record
    logic    entry_clk;
    record_t record;

    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push && record_write == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= request_record;
    end

    assign record_entry[entry] = record;
  end

  assign record_head = record_entry[record_read];

  // ===========================================================================
  // Capture
  // ===========================================================================

  logic [15:0][15:0] read_words;
  logic [15:0][3:0]  head_selects;

  assign read_words   = read_data;
  assign head_selects = record_head.selects;

  for (genvar k = 0; k < 16; k++) begin : gen_capture
    assign capture_values[k] = read_words[head_selects[k]];
  end

  assign setup_data_valid = read_data_valid && record_head.setup;
  assign setup_data       = read_data;
  assign capture_valid    = read_data_valid && !record_head.setup;
  assign capture_dest     = record_head.dest;
  assign capture_mask     = record_head.mask;
  assign capture_complete = record_head.line_last;
  assign reads_done       = capture_valid && record_head.product_last;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !read_valid || read_grant);
  assert property (@(posedge clk) disable iff (reset) !record_push || ((record_count != 3'(RECORDS)) || read_data_valid));
  assert property (@(posedge clk) disable iff (reset) !read_data_valid || (record_count != '0));
  assert property (@(posedge clk) disable iff (reset) !read_data_valid || (read_data_tag == record_head.tag));
  assert property (@(posedge clk) disable iff (reset) !alloc_valid || (32'(current_dest) < DESTS));

endmodule
