// -----------------------------------------------------------------------------
// sge_intersect_prepare.sv  Tile setup and line offset preparation
// -----------------------------------------------------------------------------

module sge_intersect_prepare #(
  parameter int LANES      = 4,
  parameter bit OPERAND_P  = 1'b1,
  parameter int META_BASE  = 32,
  parameter int LINE_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // Product from the queue
  input  logic                 product_valid,
  input  logic                 product_transposed,
  input  logic [7:0]           product_address,
  input  logic                 product_macro,
  input  logic [1:0]           product_pid,
  output logic                 product_take,

  // Metadata port
  output logic                 meta_request,
  output logic                 meta_request_macro,
  output logic [5:0]           meta_request_address,
  input  logic                 meta_grant,
  input  logic [63:0]          meta_read_data,

  // Bitmap read through the gather unit
  output logic                 setup_read_valid,
  output logic [7:0]           setup_read_address,
  input  logic                 setup_data_valid,
  input  logic [255:0]         setup_data,

  // Line queue head
  output logic                 line_valid,
  output logic [15:0]          line_bitmap,
  output logic [15:0][7:0]     line_offsets,
  output logic [7:0]           line_address,
  output logic [3:0]           line_dest,
  output logic [10:0]          line_info,
  output logic                 line_product_last,
  input  logic                 line_pop,

  output logic                 meta_done
);

  localparam int GROUPS       = (16 + LANES - 1) / LANES;
  localparam int LANE_WIDTH   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DEPTH_WIDTH  = $clog2(LINE_DEPTH + 1);
  localparam int QUEUE_WIDTH  = (LINE_DEPTH > 1) ? $clog2(LINE_DEPTH) : 1;

  // ===========================================================================
  // Counting helpers
  // ===========================================================================

  // Adder tree, four bits at a time
  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [3:0][2:0] nibble;
    for (int n = 0; n < 4; n++)
      nibble[n] = 3'(bits[4*n]) + 3'(bits[4*n+1]) + 3'(bits[4*n+2]) + 3'(bits[4*n+3]);
    return (5'(nibble[0]) + 5'(nibble[1])) + (5'(nibble[2]) + 5'(nibble[3]));
  endfunction

  // Count of the bits below each position, by nibble base and nibble offset
  function automatic logic [15:0][3:0] prefix_counts(input logic [15:0] bits);
    logic [15:0][3:0] counts;
    logic [3:0][2:0]  nibble;
    logic [3:0][3:0]  nibble_base;
    for (int n = 0; n < 4; n++)
      nibble[n] = 3'(bits[4*n]) + 3'(bits[4*n+1]) + 3'(bits[4*n+2]) + 3'(bits[4*n+3]);
    nibble_base[0] = '0;
    nibble_base[1] = 4'(nibble[0]);
    nibble_base[2] = 4'(nibble[0]) + 4'(nibble[1]);
    nibble_base[3] = (4'(nibble[0]) + 4'(nibble[1])) + 4'(nibble[2]);
    for (int n = 0; n < 4; n++) begin
      counts[4*n]   = nibble_base[n];
      counts[4*n+1] = nibble_base[n] + 4'(bits[4*n]);
      counts[4*n+2] = nibble_base[n] + (4'(bits[4*n]) + 4'(bits[4*n+1]));
      counts[4*n+3] = nibble_base[n] + (4'(bits[4*n]) + 4'(bits[4*n+1]) + 4'(bits[4*n+2]));
    end
    return counts;
  endfunction

  // ===========================================================================
  // Tile descriptors, two slots
  // ===========================================================================

  logic [1:0]              descriptor_busy;
  logic [1:0]              descriptor_ready;
  logic [1:0]              descriptor_transposed;
  logic [1:0]              descriptor_macro;
  logic [1:0][7:0]         descriptor_address;
  logic [1:0][1:0]         descriptor_pid;
  logic [15:0][15:0]       descriptor_bitmap [2];
  logic [15:0][7:0]        descriptor_base [2];

  // ===========================================================================
  // Setup sequencer
  // ===========================================================================

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_META,
    SETUP_READ,
    SETUP_WAIT,
    SETUP_BASE
  } setup_state_t;

  setup_state_t setup_state;
  logic         setup_slot;
  logic [2:0]   setup_word;
  logic [4:0]   setup_row;
  logic [3:0]   setup_base_row;
  logic [15:0]  setup_bits;
  logic [4:0]   setup_count;
  logic [7:0]   setup_running;
  logic         setup_meta_request;
  logic         setup_meta_go;
  logic         setup_base_last;

  // Metadata words in setup order: row bases 16 and 17, column bitmaps 18 to 21
  assign setup_meta_request = (setup_state == SETUP_META) && (setup_word != 3'd6);
  assign setup_meta_go      = setup_meta_request && meta_grant;
  assign setup_base_last    = (setup_state == SETUP_BASE) && (setup_row == 5'd17);
  assign setup_base_row     = 4'(setup_row - 5'd2);

  assign product_take       = (setup_state == SETUP_IDLE) && product_valid && !descriptor_busy[setup_slot];
  assign setup_read_valid   = (setup_state == SETUP_READ);
  assign setup_read_address = descriptor_address[setup_slot];

  // Setup of the metadata reads finishes in the read pipeline (stage 3)
  logic       d3_setup;
  logic [2:0] d3_word;
  logic       setup_meta_last;

  assign setup_meta_last = d3_setup && (d3_word == 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state <= SETUP_IDLE;
      setup_slot  <= 1'b0;
      setup_word  <= '0;
      setup_row   <= '0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          setup_word <= '0;
          setup_row  <= '0;
          if (product_take && product_transposed)
            setup_state <= SETUP_META;
          else if (product_take)
            setup_state <= SETUP_READ;
        end
        SETUP_META: begin
          if (setup_meta_go)
            setup_word <= setup_word + 3'd1;
          if (setup_meta_last) begin
            setup_state <= SETUP_IDLE;
            setup_slot  <= !setup_slot;
          end
        end
        SETUP_READ: begin
          setup_state <= SETUP_WAIT;
        end
        SETUP_WAIT: begin
          if (setup_data_valid)
            setup_state <= SETUP_BASE;
        end
        default: begin
          setup_row <= setup_row + 5'd1;
          if (setup_base_last) begin
            setup_state <= SETUP_IDLE;
            setup_slot  <= !setup_slot;
          end
        end
      endcase
    end
  end

  // Running row base of a direct tile
  // Row r is selected in step r, counted in step r + 1 and added in step
  // r + 2, so the base of row r is shifted in at step r + 2 (steps 2 to 17).
  always_ff @(posedge clk) begin
    setup_bits  <= descriptor_bitmap[setup_slot][setup_row[3:0]];
    setup_count <= popcount16(setup_bits);
    if (setup_state == SETUP_WAIT)
      setup_running <= '0;
    else if (setup_state == SETUP_BASE && setup_row >= 5'd2)
      setup_running <= setup_running + 8'(setup_count);
  end

  // ===========================================================================
  // Line sequencer
  // ===========================================================================

  logic                   line_slot;
  logic [3:0]             line_number;
  logic [3:0]             line_group;
  logic [LANE_WIDTH-1:0]  line_lane;
  logic [3:0]             line_sequence;
  logic [LANES-1:0]       line_write_pointer;
  logic [DEPTH_WIDTH-1:0] lines_held;
  logic                   line_credit;
  logic                   line_transposed;
  logic                   line_last_of_product;
  logic                   line_go;
  logic [3:0]             line_go_dest;
  logic [10:0]            line_go_info;

  assign line_transposed = descriptor_transposed[line_slot];
  assign line_credit     = (lines_held != DEPTH_WIDTH'(LINE_DEPTH));

  // Setup reads take the metadata port ahead of line reads
  assign line_go = descriptor_ready[line_slot] && line_credit
                && (!line_transposed || (meta_grant && !setup_meta_request));

  if (OPERAND_P) begin : gen_rows
    assign line_last_of_product = (line_number == 4'd15) && (line_group == 4'(GROUPS - 1));
    assign line_go_dest         = {1'b0, line_sequence[2:0]};
    assign line_go_info         = {line_sequence[3], descriptor_pid[line_slot], line_group, line_number};
  end else begin : gen_columns
    assign line_last_of_product = (line_number == 4'd15);
    assign line_go_dest         = 4'({line_lane, line_write_pointer[line_lane]});
    assign line_go_info         = {5'd0, descriptor_pid[line_slot], line_number};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_slot          <= 1'b0;
      line_number        <= '0;
      line_group         <= '0;
      line_lane          <= '0;
      line_sequence      <= '0;
      line_write_pointer <= '0;
    end else if (line_go) begin
      line_number   <= line_number + 4'd1;
      line_sequence <= line_sequence + 4'd1;
      line_write_pointer[line_lane] <= !line_write_pointer[line_lane];
      if (line_lane == LANE_WIDTH'(LANES - 1) || line_last_of_product)
        line_lane <= '0;
      else
        line_lane <= line_lane + LANE_WIDTH'(1);
      if (line_number == 4'd15)
        line_group <= line_group + 4'd1;
      if (line_last_of_product) begin
        line_group <= '0;
        line_slot  <= !line_slot;
      end
    end
  end

  // Lines requested and not yet popped by the gather unit
  always_ff @(posedge clk) begin
    if (reset)
      lines_held <= '0;
    else
      lines_held <= lines_held + DEPTH_WIDTH'(line_go) - DEPTH_WIDTH'(line_pop);
  end

  // ===========================================================================
  // Metadata request
  // ===========================================================================

  assign meta_request         = setup_meta_request || (descriptor_ready[line_slot] && line_credit && line_transposed);
  assign meta_request_macro   = setup_meta_request ? descriptor_macro[setup_slot] : descriptor_macro[line_slot];
  assign meta_request_address = setup_meta_request ? 6'(META_BASE + 16) + 6'(setup_word)
                                                   : 6'(META_BASE) + 6'(line_number);

  // ===========================================================================
  // Offset pipeline, three stages to match the metadata read
  // ===========================================================================

  // A direct line and a setup word can share a stage, because the direct
  // line does not use the metadata word.
  logic             d1_line;
  logic             d1_setup;
  logic             d1_slot;
  logic [3:0]       d1_number;
  logic [2:0]       d1_word;
  logic [3:0]       d1_dest;
  logic [10:0]      d1_info;
  logic             d1_last;

  logic             d2_line;
  logic             d2_setup;
  logic             d2_slot;
  logic [2:0]       d2_word;
  logic [3:0]       d2_dest;
  logic [10:0]      d2_info;
  logic             d2_last;
  logic [15:0]      d2_bitmap;
  logic [7:0]       d2_base;

  logic             d3_line;
  logic             d3_slot;
  logic [3:0]       d3_dest;
  logic [10:0]      d3_info;
  logic             d3_last;
  logic [15:0]      d3_bitmap;
  logic [7:0]       d3_base;
  logic [15:0][3:0] d3_prefix;
  logic [15:0][7:0] d3_offsets;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      d1_line  <= 1'b0;
      d1_setup <= 1'b0;
      d2_line  <= 1'b0;
      d2_setup <= 1'b0;
      d3_line  <= 1'b0;
      d3_setup <= 1'b0;
    end else begin
      d1_line  <= line_go;
      d1_setup <= setup_meta_go;
      d2_line  <= d1_line;
      d2_setup <= d1_setup;
      d3_line  <= d2_line;
      d3_setup <= d2_setup;
    end
  end

  // Stage 1: request
  always_ff @(posedge clk) begin
    d1_slot   <= line_slot;
    d1_word   <= setup_word;
    d1_number <= line_number;
    d1_dest   <= line_go_dest;
    d1_info   <= line_go_info;
    d1_last   <= line_last_of_product;
  end

  // Stage 2: line bitmap and row base
  always_ff @(posedge clk) begin
    d2_slot   <= d1_slot;
    d2_word   <= d1_word;
    d2_dest   <= d1_dest;
    d2_info   <= d1_info;
    d2_last   <= d1_last;
    d2_bitmap <= descriptor_bitmap[d1_slot][d1_number];
    d2_base   <= descriptor_base[d1_slot][d1_number];
  end

  // Stage 3: prefix counts, metadata word arrives
  // The count below position k is at most k, so its upper bits are known zero
  // and are not stored.
  localparam logic [63:0] PREFIX_MASK = 64'hFFFF_FFFF_7777_3310;  // nibble k: 2^bits(k) - 1

  always_ff @(posedge clk) begin
    d3_slot   <= d2_slot;
    d3_word   <= d2_word;
    d3_dest   <= d2_dest;
    d3_info   <= d2_info;
    d3_last   <= d2_last;
    d3_bitmap <= d2_bitmap;
    d3_base   <= d2_base;
    d3_prefix <= prefix_counts(d2_bitmap) & PREFIX_MASK;
  end

  // Offsets
  // A transposed line adds each element's own row base to its metadata
  // nibble. A direct line adds its row base to the prefix count.
  logic [15:0][7:0] d3_row_base;
  logic             d3_transposed;

  assign d3_row_base   = descriptor_base[d3_slot];
  assign d3_transposed = descriptor_transposed[d3_slot];

  always_comb begin
    for (int k = 0; k < 16; k++)
      d3_offsets[k] = (d3_transposed ? d3_row_base[k] : d3_base)
                    + 8'(d3_transposed ? meta_read_data[4*k +: 4] : d3_prefix[k]);
  end

  assign meta_done = d3_line && d3_last;

  // ===========================================================================
  // Descriptor writes
  // ===========================================================================

  // Flags
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_busy  <= '0;
      descriptor_ready <= '0;
    end else begin
      if (product_take) begin
        descriptor_busy[setup_slot]  <= 1'b1;
        descriptor_ready[setup_slot] <= 1'b0;
      end
      if (setup_meta_last || setup_base_last)
        descriptor_ready[setup_slot] <= 1'b1;
      if (meta_done) begin
        descriptor_busy[d3_slot]  <= 1'b0;
        descriptor_ready[d3_slot] <= 1'b0;
      end
    end
  end

  // Product fields
  always_ff @(posedge clk) begin
    if (product_take) begin
      descriptor_transposed[setup_slot] <= product_transposed;
      descriptor_macro[setup_slot]      <= product_macro;
      descriptor_address[setup_slot]    <= product_address;
      descriptor_pid[setup_slot]        <= product_pid;
    end
  end

  // Bitmap, gated per 64-bit quarter
  for (genvar slot = 0; slot < 2; slot++) begin : gen_bitmap_slot
    for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter
      logic quarter_enable;
      logic quarter_clk;

      assign quarter_enable = (setup_slot == 1'(slot))
                           && ((setup_state == SETUP_WAIT && setup_data_valid)
                            || (d3_setup && d3_word == 3'(quarter + 2)));

      sge_clock_gate u_gate (
        .clk         (clk),
        .enable      (quarter_enable),
        .test_enable (test_enable),
        .gated_clk   (quarter_clk)
      );

      logic [63:0] lines;

      always_ff @(posedge quarter_clk) begin
        if (setup_state == SETUP_WAIT)
          lines <= setup_data[64*quarter +: 64];
        else
          lines <= meta_read_data;
      end

      assign descriptor_bitmap[slot][4*quarter +: 4] = lines;
    end

    // Row bases, gated per half
    // A direct tile's bases are shifted in one row per cycle, so each half
    // loads whole and needs no per-entry enable.
    for (genvar half = 0; half < 2; half++) begin : gen_base_half
      logic half_enable;
      logic half_clk;

      assign half_enable = (setup_slot == 1'(slot))
                        && ((setup_state == SETUP_BASE && setup_row >= 5'd2 && setup_base_row[3] == 1'(half))
                         || (d3_setup && d3_word == 3'(half)));

      sge_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_enable),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
      );

      logic [7:0][7:0] bases;

      always_ff @(posedge half_clk) begin
        if (setup_state == SETUP_BASE)
          bases <= {setup_running, bases[7:1]};
        else
          bases <= meta_read_data;
      end

      assign descriptor_base[slot][8*half +: 8] = bases;
    end
  end

  // ===========================================================================
  // Line queue
  // ===========================================================================

  typedef struct packed {
    logic [15:0]      bitmap;
    logic [15:0][7:0] offsets;
    logic [7:0]       address;
    logic [3:0]       dest;
    logic [10:0]      info;
    logic             product_last;
  } line_entry_t;

  line_entry_t                    queue_entry [LINE_DEPTH];
  line_entry_t                    queue_head;
  logic [QUEUE_WIDTH-1:0]         queue_write;
  logic [QUEUE_WIDTH-1:0]         queue_read;
  logic [DEPTH_WIDTH-1:0]         queue_count;
  logic                           queue_push;

  assign queue_push = d3_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= (queue_write == QUEUE_WIDTH'(LINE_DEPTH - 1)) ? '0 : queue_write + QUEUE_WIDTH'(1);
      if (line_pop)
        queue_read <= (queue_read == QUEUE_WIDTH'(LINE_DEPTH - 1)) ? '0 : queue_read + QUEUE_WIDTH'(1);
      queue_count <= queue_count + DEPTH_WIDTH'(queue_push) - DEPTH_WIDTH'(line_pop);
    end
  end

  for (genvar entry = 0; entry < LINE_DEPTH; entry++) begin : gen_queue
    logic entry_clk;

    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == QUEUE_WIDTH'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    line_entry_t line;

    always_ff @(posedge entry_clk) begin
      line.bitmap       <= d3_bitmap;
      line.offsets      <= d3_offsets;
      line.address      <= descriptor_address[d3_slot];
      line.dest         <= d3_dest;
      line.info         <= d3_info;
      line.product_last <= d3_last;
    end

    assign queue_entry[entry] = line;
  end

  assign queue_head        = queue_entry[queue_read];
  assign line_valid        = (queue_count != '0);
  assign line_bitmap       = queue_head.bitmap;
  assign line_offsets      = queue_head.offsets;
  assign line_address      = queue_head.address;
  assign line_dest         = queue_head.dest;
  assign line_info         = queue_head.info;
  assign line_product_last = queue_head.product_last;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !line_pop || (line_valid));
  assert property (@(posedge clk) disable iff (reset) !queue_push || ((queue_count != DEPTH_WIDTH'(LINE_DEPTH)) || line_pop));
  assert property (@(posedge clk) disable iff (reset) !setup_data_valid || (setup_state == SETUP_WAIT));

endmodule
