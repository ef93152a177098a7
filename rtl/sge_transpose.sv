// -----------------------------------------------------------------------------
// sge_transpose.sv  Column metadata writer for the transpose macros
// -----------------------------------------------------------------------------

module sge_transpose (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // Products from the scheduler
  input  logic         product_valid,
  input  logic [1:0]   product_pass,
  input  logic [15:0]  product_tag,
  input  logic [7:0]   product_a_address,
  input  logic [7:0]   product_b_address,
  output logic         product_ready,

  // Buffer A, read port 1
  output logic         read_valid_a,
  input  logic         read_grant_a,
  output logic [3:0]   read_bank_enable_a,
  output logic [31:0]  read_bank_address_a,
  output logic [1:0]   read_rotate_a,
  output logic [7:0]   read_tag_a,
  input  logic         read_data_valid_a,
  input  logic [255:0] read_data_a,
  input  logic [7:0]   read_data_tag_a,

  // Buffer B, read port 1
  output logic         read_valid_b,
  input  logic         read_grant_b,
  output logic [3:0]   read_bank_enable_b,
  output logic [31:0]  read_bank_address_b,
  output logic [1:0]   read_rotate_b,
  output logic [7:0]   read_tag_b,
  input  logic         read_data_valid_b,
  input  logic [255:0] read_data_b,
  input  logic [7:0]   read_data_tag_b,

  // Products to the intersection unit
  output logic         next_valid,
  output logic [1:0]   next_pass,
  output logic [15:0]  next_tag,
  output logic [7:0]   next_a_address,
  output logic [7:0]   next_b_address,
  output logic         next_macro,
  input  logic         next_ready,

  // Metadata reads, data two cycles after the request
  input  logic         meta_read_valid,
  input  logic         meta_read_macro,
  input  logic [5:0]   meta_read_address,
  output logic [63:0]  meta_read_data,
  input  logic [1:0]   meta_release
);

  localparam logic [1:0] PASS_IGRAD = 2'd1;
  localparam logic [1:0] PASS_WGRAD = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLAIM,
    STATE_READ,
    STATE_ROWS,
    STATE_WRITE,
    STATE_HANDOFF
  } state_t;

  state_t state;

  // ===========================================================================
  // Product register
  // ===========================================================================

  logic        accept;
  logic        product_clk;
  logic [1:0]  pass;
  logic [15:0] tag;
  logic [7:0]  a_address;
  logic [7:0]  b_address;

  assign product_ready = (state == STATE_IDLE);
  assign accept        = product_valid & product_ready;

  sge_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    pass      <= product_pass;
    tag       <= product_tag;
    a_address <= product_a_address;
    b_address <= product_b_address;
  end

  // ===========================================================================
  // Macro ownership
  // ===========================================================================

  // Products alternate between the macros. A macro is claimed only when free,
  // and a claim wins over a release in the same cycle, which can only be a
  // repeated release.
  logic       macro_select;
  logic [1:0] free;
  logic       claim;
  logic       handoff;

  assign claim   = (state == STATE_CLAIM) & free[macro_select];
  assign handoff = (state == STATE_HANDOFF) & next_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_select <= 1'b0;
      free         <= 2'b11;
    end else begin
      if (handoff)
        macro_select <= ~macro_select;
      for (int m = 0; m < 2; m++) begin
        if (claim && macro_select == m[0])
          free[m] <= 1'b0;
        else if (meta_release[m])
          free[m] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Bitmap reads
  // ===========================================================================

  // The bitmap word is read one bank at a time through port 1, trying the
  // banks in turn, so that the intersection unit's reads on port 0 cannot hold
  // off a whole-word request for long.
  logic             operand;
  logic [7:0]       operand_address;
  logic [3:0]       request_pending;
  logic [3:0]       returned;
  logic [1:0]       bank_pointer;
  logic             request;
  logic             granted;
  logic             data_valid;
  logic [1:0]       data_bank;
  logic [255:0]     data;
  logic [3:0][63:0] bitmap_slice;
  logic             last_operand;

  assign operand_address = operand ? a_address : b_address;
  assign request         = (state == STATE_READ) & request_pending[bank_pointer];
  assign granted         = operand ? (read_valid_a & read_grant_a) : (read_valid_b & read_grant_b);
  assign data_valid      = operand ? read_data_valid_a : read_data_valid_b;
  assign data_bank       = operand ? read_data_tag_a[1:0] : read_data_tag_b[1:0];
  assign data            = operand ? read_data_a : read_data_b;
  assign last_operand    = (pass != PASS_WGRAD) | operand;

  assign read_valid_a        = request & operand;
  assign read_bank_enable_a  = 4'b0001 << bank_pointer;
  assign read_bank_address_a = {4{operand_address}};
  assign read_rotate_a       = 2'd0;
  assign read_tag_a          = {6'd0, bank_pointer};
  assign read_valid_b        = request & ~operand;
  assign read_bank_enable_b  = 4'b0001 << bank_pointer;
  assign read_bank_address_b = {4{operand_address}};
  assign read_rotate_b       = 2'd0;
  assign read_tag_b          = {6'd0, bank_pointer};

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_pointer    <= '0;
      request_pending <= '0;
      returned        <= '0;
    end else if (state != STATE_READ) begin
      bank_pointer    <= '0;
      request_pending <= 4'hf;
      returned        <= '0;
    end else begin
      bank_pointer <= bank_pointer + 2'd1;
      if (granted)
        request_pending[bank_pointer] <= 1'b0;
      if (data_valid)
        returned[data_bank] <= 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic        slice_load;
    logic        slice_clk;
    logic [63:0] slice;

    assign slice_load = (state == STATE_READ) & data_valid & (data_bank == 2'(s));

    sge_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_load),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= data[64*s+:64];
    end

    assign bitmap_slice[s] = slice;
  end

  // ===========================================================================
  // Metadata words
  // ===========================================================================

  logic [255:0]     bitmap;
  logic [4:0]       word;
  logic [15:0][3:0] below;
  logic [15:0][4:0] row_count;
  logic [15:0][7:0] row_base;
  logic [7:0]       base_running;
  logic [1:0]       column_group;
  logic [63:0]      column_word;
  logic [63:0]      word_data;

  assign bitmap = bitmap_slice;

  function automatic logic [4:0] count_row(input logic [15:0] row);
    logic [4:0] count;
    count = '0;
    for (int c = 0; c < 16; c++)
      count = count + 5'(row[c]);
    return count;
  endfunction

  // Word 18 + i holds columns 4i to 4i+3, bit k of a column being row k
  assign column_group = 2'(word - 5'd18);

  always_comb begin
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 16; k++)
        column_word[16*j+k] = bitmap[16*k + 4*int'(column_group) + j];
  end

  always_comb begin
    if (word < 5'd16)
      word_data = below;
    else if (word == 5'd16)
      word_data = row_base[7:0];
    else if (word == 5'd17)
      word_data = row_base[15:8];
    else
      word_data = column_word;
  end

  // Prefix counts by column and row bases, one column per word written
  always_ff @(posedge clk) begin
    if (state == STATE_ROWS) begin
      for (int k = 0; k < 16; k++) begin
        below[k]     <= '0;
        row_count[k] <= count_row(bitmap[16*k+:16]);
      end
      base_running <= '0;
    end else if (state == STATE_WRITE && word < 5'd16) begin
      for (int k = 0; k < 16; k++)
        below[k] <= below[k] + 4'(bitmap[16*k + int'(word[3:0])]);
      row_count    <= {5'd0, row_count[15:1]};
      base_running <= base_running + 8'(row_count[0]);
      row_base     <= {base_running, row_base[15:1]};
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= STATE_IDLE;
      operand <= 1'b0;
      word    <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept)
            state <= STATE_CLAIM;
        end
        STATE_CLAIM: begin
          operand <= 1'b0;
          if (claim)
            state <= (pass == PASS_IGRAD) ? STATE_HANDOFF : STATE_READ;
        end
        STATE_READ: begin
          if (returned == 4'hf)
            state <= STATE_ROWS;
        end
        STATE_ROWS: begin
          word  <= '0;
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          word <= word + 5'd1;
          if (word == 5'd21) begin
            operand <= 1'b1;
            state   <= last_operand ? STATE_HANDOFF : STATE_READ;
          end
        end
        STATE_HANDOFF: begin
          if (next_ready)
            state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign next_valid     = (state == STATE_HANDOFF);
  assign next_pass      = pass;
  assign next_tag       = tag;
  assign next_a_address = a_address;
  assign next_b_address = b_address;
  assign next_macro     = macro_select;

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [1:0]       write_enable;
  logic [5:0]       write_address;
  logic [1:0]       read_enable;
  logic [1:0][63:0] macro_data;
  logic             read_macro;
  logic             read_issued;
  logic             output_clk;
  logic [63:0]      output_data;

  assign write_address = (operand ? 6'd32 : 6'd0) + 6'(word);

  for (genvar m = 0; m < 2; m++) begin : gen_meta
    assign write_enable[m] = (state == STATE_WRITE) & (macro_select == m[0]);
    assign read_enable[m]  = meta_read_valid & (meta_read_macro == m[0]);

    sge_meta_ram u_meta (
      .clk           (clk),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    (word_data),
      .read_enable   (read_enable[m]),
      .read_address  (meta_read_address),
      .read_data     (macro_data[m])
    );
  end

  // Read data register, loaded on the second edge after the request
  always_ff @(posedge clk) begin
    if (reset)
      read_issued <= 1'b0;
    else
      read_issued <= meta_read_valid;
  end

  always_ff @(posedge clk) begin
    if (meta_read_valid)
      read_macro <= meta_read_macro;
  end

  sge_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= macro_data[read_macro];
  end

  assign meta_read_data = output_data;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Metadata is written only into the macro this product claimed, and the
  // intersection unit never releases a macro that is being written (DR-2)
  logic [1:0] claimed;
  logic       writing;

  assign writing    = (state == STATE_READ) | (state == STATE_ROWS)
                    | (state == STATE_WRITE) | (state == STATE_HANDOFF);
  assign claimed[0] = writing & ~macro_select & ~free[0];
  assign claimed[1] = writing & macro_select & ~free[1];

  assert property (@(posedge clk) disable iff (reset) !write_enable[0] || claimed[0]);
  assert property (@(posedge clk) disable iff (reset) !write_enable[1] || claimed[1]);
  assert property (@(posedge clk) disable iff (reset) !meta_release[0] || !claimed[0]);
  assert property (@(posedge clk) disable iff (reset) !meta_release[1] || !claimed[1]);

endmodule
