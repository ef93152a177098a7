// -----------------------------------------------------------------------------
// sge_opbuf.sv  Operand buffer, four banks and two read ports
// -----------------------------------------------------------------------------

module sge_opbuf (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // Loader writes
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_ready,
  output logic         write_idle,

  // Read port 0 (intersection unit)
  input  logic         read_valid_0,
  output logic         read_grant_0,
  input  logic [3:0]   read_bank_enable_0,
  input  logic [31:0]  read_bank_address_0,
  input  logic [1:0]   read_rotate_0,
  input  logic [7:0]   read_tag_0,
  output logic         read_data_valid_0,
  output logic [255:0] read_data_0,
  output logic [7:0]   read_data_tag_0,

  // Read port 1 (transpose unit)
  input  logic         read_valid_1,
  output logic         read_grant_1,
  input  logic [3:0]   read_bank_enable_1,
  input  logic [31:0]  read_bank_address_1,
  input  logic [1:0]   read_rotate_1,
  input  logic [7:0]   read_tag_1,
  output logic         read_data_valid_1,
  output logic [255:0] read_data_1,
  output logic [7:0]   read_data_tag_1
);

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  // Port 0 always wins. Port 1 is granted whole when its banks are disjoint
  // from port 0's, and both ports win over the write buffer.
  logic [3:0] read_banks_0;
  logic [3:0] read_banks_1;
  logic [3:0] read_banks;
  logic       port_conflict;

  assign port_conflict = |(read_bank_enable_0 & read_bank_enable_1);
  assign read_grant_0  = read_valid_0;
  assign read_grant_1  = read_valid_1 & ~(read_valid_0 & port_conflict);
  assign read_banks_0  = read_bank_enable_0 & {4{read_grant_0}};
  assign read_banks_1  = read_bank_enable_1 & {4{read_grant_1}};
  assign read_banks    = read_banks_0 | read_banks_1;

  // ===========================================================================
  // Write buffer
  // ===========================================================================

  logic [1:0]        entry_valid;
  logic [1:0][7:0]   entry_address;
  logic [1:0][255:0] entry_data;
  logic              head;
  logic              tail;
  logic [3:0]        head_done;
  logic [3:0]        write_banks;
  logic              write_push;
  logic              write_retire;

  assign write_ready  = ~(entry_valid[0] & entry_valid[1]);
  assign write_idle   = ~(entry_valid[0] | entry_valid[1]);
  assign write_push   = write_valid & write_ready;
  assign write_banks  = {4{entry_valid[head]}} & ~head_done & ~read_banks;
  assign write_retire = entry_valid[head] & ((head_done | write_banks) == 4'hf);

  // Buffer pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head        <= 1'b0;
      tail        <= 1'b0;
      head_done   <= '0;
    end else begin
      if (write_push) begin
        entry_valid[tail] <= 1'b1;
        tail              <= ~tail;
      end
      if (write_retire) begin
        entry_valid[head] <= 1'b0;
        head              <= ~head;
        head_done         <= '0;
      end else begin
        head_done <= head_done | write_banks;
      end
    end
  end

  // Entry contents
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic         entry_load;
    logic         entry_clk;
    logic [7:0]   stored_address;
    logic [255:0] stored_data;

    assign entry_load = write_push & (tail == e[0]);

    sge_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_address <= write_address;
      stored_data    <= write_data;
    end

    assign entry_address[e] = stored_address;
    assign entry_data[e]    = stored_data;
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [3:0][63:0] slice;

  for (genvar s = 0; s < 4; s++) begin : gen_bank
    logic        bank_ce;
    logic        bank_we;
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_read_data;
    logic        bank_read_issued;
    logic        slice_clk;
    logic [63:0] slice_capture;

    // Bank address register
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
      end else begin
        bank_ce <= read_banks[s] | write_banks[s];
        bank_we <= write_banks[s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_banks_0[s])
        bank_address <= read_bank_address_0[8*s+:8];
      else if (read_banks_1[s])
        bank_address <= read_bank_address_1[8*s+:8];
      else
        bank_address <= entry_address[head];
      bank_write_data <= entry_data[head][64*s+:64];
    end

    sge_sram_bank u_bank (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (bank_we),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data)
    );

    // Slice capture register
    always_ff @(posedge clk) begin
      if (reset)
        bank_read_issued <= 1'b0;
      else
        bank_read_issued <= bank_ce & ~bank_we;
    end

    sge_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (bank_read_issued),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_capture <= bank_read_data;
    end

    assign slice[s] = slice_capture;
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  logic [1:0]       port_grant;
  logic [1:0][1:0]  port_rotate;
  logic [1:0][7:0]  port_tag;
  logic [1:0]       port_data_valid;
  logic [1:0][255:0] port_data;
  logic [1:0][7:0]  port_data_tag;

  assign port_grant     = {read_grant_1, read_grant_0};
  assign port_rotate[0] = read_rotate_0;
  assign port_rotate[1] = read_rotate_1;
  assign port_tag[0]    = read_tag_0;
  assign port_tag[1]    = read_tag_1;

  for (genvar p = 0; p < 2; p++) begin : gen_port
    logic       valid_address;
    logic       valid_macro;
    logic       valid_slice;
    logic [1:0] rotate_address;
    logic [1:0] rotate_macro;
    logic [1:0] rotate_slice;
    logic [7:0] tag_address;
    logic [7:0] tag_macro;
    logic [7:0] tag_slice;
    logic         gather_clk;
    logic [255:0] gather;
    logic [7:0]   gather_tag;

    // Request pipeline
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_address      <= 1'b0;
        valid_macro        <= 1'b0;
        valid_slice        <= 1'b0;
        port_data_valid[p] <= 1'b0;
      end else begin
        valid_address      <= port_grant[p];
        valid_macro        <= valid_address;
        valid_slice        <= valid_macro;
        port_data_valid[p] <= valid_slice;
      end
    end

    always_ff @(posedge clk) begin
      rotate_address <= port_rotate[p];
      rotate_macro   <= rotate_address;
      rotate_slice   <= rotate_macro;
      tag_address    <= port_tag[p];
      tag_macro      <= tag_address;
      tag_slice      <= tag_macro;
    end

    // Gather register, 4:1 slice select only
    sge_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      (valid_slice),
      .test_enable (test_enable),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      for (int i = 0; i < 4; i++) begin
        gather[64*i+:64] <= slice[2'(rotate_slice + 2'(i))];
      end
      gather_tag <= tag_slice;
    end

    assign port_data[p]     = gather;
    assign port_data_tag[p] = gather_tag;
  end

  assign read_data_valid_0 = port_data_valid[0];
  assign read_data_0       = port_data[0];
  assign read_data_tag_0   = port_data_tag[0];
  assign read_data_valid_1 = port_data_valid[1];
  assign read_data_1       = port_data[1];
  assign read_data_tag_1   = port_data_tag[1];

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Fixed read latency: grant on edge T, data valid after edge T+3
  assert property (@(posedge clk) !$past(read_grant_0, 4) || $past(reset, 4) || $past(reset, 3) ||
                                  $past(reset, 2) || $past(reset, 1) || read_data_valid_0);
  assert property (@(posedge clk) !$past(read_grant_1, 4) || $past(reset, 4) || $past(reset, 3) ||
                                  $past(reset, 2) || $past(reset, 1) || read_data_valid_1);

  // No bank is taken by two requests in one cycle
  assert property (@(posedge clk) disable iff (reset) (read_banks_0 & read_banks_1) == 4'h0);
  assert property (@(posedge clk) disable iff (reset) (read_banks & write_banks) == 4'h0);

endmodule
