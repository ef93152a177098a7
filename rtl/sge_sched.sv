// -----------------------------------------------------------------------------
// sge_sched.sv  Descriptor queue, in-order issue and interlocks
// -----------------------------------------------------------------------------

module sge_sched (
  input  logic        clk,
  input  logic        reset,

  // Descriptors
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_accept_ready,

  // Core configuration and status
  input  logic        cfg_enable,
  input  logic        cfg_halt_on_error,
  input  logic        cfg_valid,
  input  logic        status_any,

  // Loader
  output logic        load_valid,
  output logic        load_buffer,
  output logic [7:0]  load_address,
  input  logic        load_ready,
  input  logic        load_complete,

  // Products to the transpose unit
  output logic        product_valid,
  output logic [1:0]  product_pass,
  output logic [15:0] product_tag,
  output logic [7:0]  product_a_address,
  output logic [7:0]  product_b_address,
  input  logic        product_ready,
  input  logic        product_reads_done,

  // Events
  output logic        event_dropped,
  output logic        event_unknown_opcode,
  output logic        event_unknown_pass
);

  typedef struct packed {
    logic        product;
    logic        buffer;
    logic [1:0]  pass;
    logic [15:0] tag;
    logic [7:0]  b_address;
    logic [7:0]  a_address;
  } entry_t;

  // ===========================================================================
  // Decode at entry
  // ===========================================================================

  logic [3:0] opcode;
  logic       is_load;
  logic       is_product;
  logic       unknown_opcode;
  logic       unknown_pass;
  logic       accept;
  logic       enqueue;
  entry_t     incoming;

  assign opcode         = desc_data[63:60];
  assign is_load        = (opcode == 4'd1);
  assign is_product     = (opcode == 4'd2);
  assign unknown_opcode = ~is_load & ~is_product;
  assign unknown_pass   = is_product & (desc_data[57:56] == 2'd3);
  assign accept         = desc_valid & desc_accept_ready;
  assign enqueue        = accept & ~unknown_opcode & ~unknown_pass;

  assign incoming.product   = is_product;
  assign incoming.buffer    = desc_data[56];
  assign incoming.pass      = desc_data[57:56];
  assign incoming.tag       = desc_data[47:32];
  assign incoming.b_address = desc_data[15:8];
  assign incoming.a_address = desc_data[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_dropped        <= 1'b0;
      event_unknown_opcode <= 1'b0;
      event_unknown_pass   <= 1'b0;
    end else begin
      event_dropped        <= accept & (unknown_opcode | unknown_pass);
      event_unknown_opcode <= accept & unknown_opcode;
      event_unknown_pass   <= accept & unknown_pass;
    end
  end

  // ===========================================================================
  // Descriptor queue
  // ===========================================================================

  entry_t [3:0] queue;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   count;
  logic         pop;
  entry_t       head;
  logic         head_valid;
  logic         halted;

  // A dropped descriptor sets STATUS one cycle after its event, so the event
  // itself also halts to keep the next descriptor out
  assign halted = cfg_halt_on_error & (status_any | event_unknown_opcode | event_unknown_pass);

  // desc_accept_ready is a register. It follows the queue count exactly, and a
  // change of the configuration or of STATUS one cycle later. A dropped
  // descriptor clears it for the next cycle, as halted does.
  logic [2:0] count_next;
  logic       ready_next;

  assign count_next = count + 3'(enqueue) - 3'(pop);
  assign ready_next = (count_next != 3'd4) & cfg_valid & cfg_enable
                    & ~(halted | (cfg_halt_on_error & accept & (unknown_opcode | unknown_pass)));

  always_ff @(posedge clk) begin
    if (reset)
      desc_accept_ready <= 1'b0;
    else
      desc_accept_ready <= ready_next;
  end

  assign head              = queue[read_pointer];
  assign head_valid        = (count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (enqueue)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue)
      queue[write_pointer] <= incoming;
  end

  // ===========================================================================
  // Products still reading
  // ===========================================================================

  logic [3:0]      tracker_valid;
  logic [3:0][7:0] tracker_a;
  logic [3:0][7:0] tracker_b;
  logic [1:0]      tracker_push;
  logic [1:0]      tracker_pop;
  logic            tracker_full;
  logic            product_issue;

  assign tracker_full = &tracker_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_valid <= '0;
      tracker_push  <= '0;
      tracker_pop   <= '0;
    end else begin
      if (product_issue) begin
        tracker_valid[tracker_push] <= 1'b1;
        tracker_push                <= tracker_push + 2'd1;
      end
      if (product_reads_done) begin
        tracker_valid[tracker_pop] <= 1'b0;
        tracker_pop                <= tracker_pop + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_issue) begin
      tracker_a[tracker_push] <= head.a_address;
      tracker_b[tracker_push] <= head.b_address;
    end
  end

  // ===========================================================================
  // LOAD issue
  // ===========================================================================

  // Two 17-word ranges overlap when their start addresses differ by at most 16
  // either way, modulo 256. The check is registered, so a LOAD issues no
  // earlier than the second cycle at the head; a product finishing in between
  // only removes overlaps.
  logic [3:0] overlap_entry;
  logic       overlap;
  logic       head_checked;
  logic       load_outstanding;
  logic       load_issue;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [7:0] distance;
      distance         = head.a_address - (head.buffer ? tracker_b[t] : tracker_a[t]) + 8'd16;
      overlap_entry[t] = tracker_valid[t] & (distance <= 8'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overlap      <= 1'b0;
      head_checked <= 1'b0;
    end else begin
      overlap      <= |overlap_entry;
      head_checked <= head_valid & ~pop;
    end
  end

  assign load_valid   = head_valid & ~head.product & head_checked & ~overlap;
  assign load_buffer  = head.buffer;
  assign load_address = head.a_address;
  assign load_issue   = load_valid & load_ready;

  always_ff @(posedge clk) begin
    if (reset)
      load_outstanding <= 1'b0;
    else if (load_issue)
      load_outstanding <= 1'b1;
    else if (load_complete)
      load_outstanding <= 1'b0;
  end

  // ===========================================================================
  // PRODUCT issue
  // ===========================================================================

  assign product_valid     = head_valid & head.product & ~load_outstanding & ~tracker_full;
  assign product_pass      = head.pass;
  assign product_tag       = head.tag;
  assign product_a_address = head.a_address;
  assign product_b_address = head.b_address;
  assign product_issue     = product_valid & product_ready;

  assign pop = load_issue | product_issue;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (reset) !product_reads_done || (tracker_valid != 4'h0));
  assert property (@(posedge clk) disable iff (reset) !load_complete || load_outstanding);
  // The registered ready never admits a descriptor into a full queue
  assert property (@(posedge clk) disable iff (reset) !enqueue || (count != 3'd4));

endmodule
