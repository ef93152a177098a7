// -----------------------------------------------------------------------------
// sge_ring.sv  Register ring node, registers and crossings
// -----------------------------------------------------------------------------

module sge_ring (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid_raw,

  // Core domain
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  output logic        cfg_enable,
  output logic        cfg_halt_on_error,
  output logic        cfg_valid,
  input  logic        event_product_done,
  input  logic        event_tile_loaded,
  input  logic        event_dropped,
  input  logic        event_format_error,
  input  logic        event_unknown_opcode,
  input  logic        event_unknown_pass,
  input  logic        event_early_tlast,
  input  logic        event_missing_tlast,
  output logic        status_any
);

  localparam logic [15:0] IDENTIFIER = 16'h5347;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG        = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND       = 8'h02;
  localparam logic [7:0] ADDRESS_SNAP_STATUS   = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h04;
  localparam logic [7:0] ADDRESS_ACTIVE_CONFIG = 8'h05;
  localparam logic [7:0] ADDRESS_PRODUCTS_LO   = 8'h08;
  localparam logic [7:0] ADDRESS_PRODUCTS_HI   = 8'h09;
  localparam logic [7:0] ADDRESS_TILES_LO      = 8'h0a;
  localparam logic [7:0] ADDRESS_TILES_HI      = 8'h0b;
  localparam logic [7:0] ADDRESS_DROPPED_LO    = 8'h0c;
  localparam logic [7:0] ADDRESS_DROPPED_HI    = 8'h0d;
  localparam logic [7:0] ADDRESS_ERRORS_LO     = 8'h0e;
  localparam logic [7:0] ADDRESS_ERRORS_HI     = 8'h0f;

  // Snapshot contents
  typedef struct packed {
    logic [3:0]  status;
    logic [1:0]  config_value;
    logic [31:0] products;
    logic [31:0] tiles;
    logic [31:0] dropped;
    logic [31:0] format_errors;
  } snapshot_t;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  // Ring side
  logic       config_request;
  logic [1:0] config_hold;
  logic       config_ack_ring;
  logic       capture_need_ring;
  logic       snap_request;
  logic       snap_clear;
  logic       snap_ack_ring;

  // Core side
  logic       config_request_core;
  logic       config_ack;
  logic       config_stale;
  logic       capture_need;
  logic       need_raised;
  logic       snap_request_core;
  logic       snap_ack;
  snapshot_t  snap_hold;

  sge_sync #(.WIDTH(2)) u_sync_ring (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     ({config_ack, snap_ack}),
    .q     ({config_ack_ring, snap_ack_ring})
  );

  sge_sync #(.WIDTH(1)) u_sync_need (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (need_raised),
    .q     (capture_need_ring)
  );

  // The request keeps crossing during a core reset, so that the core can tell
  // a request that was already open when its reset ended
  sge_sync #(.WIDTH(1)) u_sync_config (
    .clk   (clk),
    .reset (1'b0),
    .d     (config_request),
    .q     (config_request_core)
  );

  sge_sync #(.WIDTH(1)) u_sync_snap (
    .clk   (clk),
    .reset (reset),
    .d     (snap_request),
    .q     (snap_request_core)
  );

  // ===========================================================================
  // Ring stage
  // ===========================================================================

  logic        packet_served;
  logic        packet_write;
  logic [5:0]  packet_hop;
  logic [7:0]  packet_address;
  logic [15:0] packet_data;
  logic        serve;
  logic        register_write;
  logic [15:0] read_value;
  logic [31:0] out_data;
  logic        out_valid;

  assign packet_served  = ring_in_data[31];
  assign packet_write   = ring_in_data[30];
  assign packet_hop     = ring_in_data[29:24];
  assign packet_address = ring_in_data[23:16];
  assign packet_data    = ring_in_data[15:0];
  assign serve          = ring_in_valid & ~packet_served & (packet_hop == 6'd0);
  assign register_write = serve & packet_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      out_valid <= 1'b0;
    else
      out_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (packet_served)
      out_data <= ring_in_data;
    else if (packet_hop != 6'd0)
      out_data <= {1'b0, packet_write, packet_hop - 6'd1, packet_address, packet_data};
    else if (packet_write)
      out_data <= {1'b1, ring_in_data[30:0]};
    else
      out_data <= {1'b1, ring_in_data[30:16], read_value};
  end

  assign ring_out_data      = out_data;
  assign ring_out_valid_raw = out_valid;

  // ===========================================================================
  // Ring registers
  // ===========================================================================

  logic [1:0] config_value;
  logic [1:0] config_next;
  logic       config_write;
  logic       command_write;
  logic       config_pending;
  logic       config_idle;
  logic       config_start;
  logic       config_busy;
  logic       snap_busy;
  logic       snap_start;
  logic       snap_copy;
  snapshot_t  snapshot;

  assign config_write  = register_write & (packet_address == ADDRESS_CONFIG);
  assign command_write = register_write & (packet_address == ADDRESS_COMMAND) & (packet_data[1:0] != 2'd0);
  assign config_next   = config_write ? packet_data[1:0] : config_value;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      config_value <= 2'b01;
    else
      config_value <= config_next;
  end

  // Configuration capture
  // A capture starts only when both handshake flops are low, so a new request
  // never meets the acknowledge of the previous one. No capture or snapshot
  // starts during a ring reset, so the holding register and the clear flag
  // stay stable while the core may still see a request that the reset ended.
  assign config_idle  = ~config_request & ~config_ack_ring;
  assign config_start = ~ring_reset & config_idle & (config_pending | config_write | capture_need_ring);
  assign config_busy  = config_request | config_ack_ring | config_pending | capture_need_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
      config_pending <= 1'b0;
    end else begin
      if (config_request && config_ack_ring)
        config_request <= 1'b0;
      if (config_write)
        config_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start)
      config_hold <= config_next;
  end

  // Snapshot request
  assign snap_busy  = snap_request | snap_ack_ring;
  assign snap_start = ~ring_reset & command_write & ~snap_busy;
  assign snap_copy  = snap_request & snap_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      snap_request <= 1'b0;
    else if (snap_start)
      snap_request <= 1'b1;
    else if (snap_copy)
      snap_request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (snap_start)
      snap_clear <= packet_data[1];
  end

  // Snapshot registers, loaded from the core's holding register
  logic snapshot_clk;

  sge_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snap_copy | ring_reset),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (ring_reset)
      snapshot <= '0;
    else
      snapshot <= snap_hold;
  end

  // Register read
  always_comb begin
    case (packet_address)
      ADDRESS_ID:            read_value = IDENTIFIER;
      ADDRESS_CONFIG:        read_value = {14'd0, config_value};
      ADDRESS_SNAP_STATUS:   read_value = {14'd0, config_busy, snap_busy};
      ADDRESS_STATUS:        read_value = {12'd0, snapshot.status};
      ADDRESS_ACTIVE_CONFIG: read_value = {14'd0, snapshot.config_value};
      ADDRESS_PRODUCTS_LO:   read_value = snapshot.products[15:0];
      ADDRESS_PRODUCTS_HI:   read_value = snapshot.products[31:16];
      ADDRESS_TILES_LO:      read_value = snapshot.tiles[15:0];
      ADDRESS_TILES_HI:      read_value = snapshot.tiles[31:16];
      ADDRESS_DROPPED_LO:    read_value = snapshot.dropped[15:0];
      ADDRESS_DROPPED_HI:    read_value = snapshot.dropped[31:16];
      ADDRESS_ERRORS_LO:     read_value = snapshot.format_errors[15:0];
      ADDRESS_ERRORS_HI:     read_value = snapshot.format_errors[31:16];
      default:               read_value = 16'd0;
    endcase
  end

  // ===========================================================================
  // Core configuration
  // ===========================================================================

  logic       config_capture;
  logic       config_use;
  logic [1:0] core_config;

  // A request that is open at the end of the core reset carries a holding
  // register loaded before it: it is acknowledged but not used. The ring sees
  // the capture need only after the reset, so the need is met by a capture
  // that starts after E4.
  assign config_capture = config_request_core & ~config_ack;
  assign config_use     = config_capture & ~config_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_ack   <= 1'b0;
      config_stale <= config_request_core;
      capture_need <= 1'b1;
      need_raised  <= 1'b0;
      core_config  <= 2'b00;
      cfg_valid    <= 1'b0;
    end else begin
      config_ack   <= config_request_core;
      config_stale <= config_stale & config_request_core;
      need_raised  <= capture_need & ~config_use;
      if (config_use) begin
        capture_need <= 1'b0;
        core_config  <= config_hold;
        cfg_valid    <= 1'b1;
      end
    end
  end

  assign cfg_enable        = core_config[0];
  assign cfg_halt_on_error = core_config[1];

  // ===========================================================================
  // Status and counters
  // ===========================================================================

  logic [3:0]  status;
  logic [31:0] products;
  logic [31:0] tiles;
  logic [31:0] dropped;
  logic [31:0] format_errors;
  logic        snap_take;
  logic        clear;

  assign snap_take = snap_request_core & ~snap_ack;
  assign clear     = snap_take & snap_clear;

  // Events in the copy cycle count after the clear, so none is lost
  always_ff @(posedge clk) begin
    if (reset) begin
      status        <= '0;
      products      <= '0;
      tiles         <= '0;
      dropped       <= '0;
      format_errors <= '0;
    end else begin
      status        <= (clear ? 4'd0 : status) |
                       {event_missing_tlast, event_early_tlast, event_unknown_pass, event_unknown_opcode};
      products      <= (clear ? 32'd0 : products) + 32'(event_product_done);
      tiles         <= (clear ? 32'd0 : tiles) + 32'(event_tile_loaded);
      dropped       <= (clear ? 32'd0 : dropped) + 32'(event_dropped);
      format_errors <= (clear ? 32'd0 : format_errors) + 32'(event_format_error);
    end
  end

  assign status_any = |status;

  // Snapshot holding register, kept through a core reset
  logic hold_clk;

  always_ff @(posedge clk) begin
    if (reset)
      snap_ack <= 1'b0;
    else
      snap_ack <= snap_request_core;
  end

  sge_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    snap_hold.status        <= status;
    snap_hold.config_value  <= core_config;
    snap_hold.products      <= products;
    snap_hold.tiles         <= tiles;
    snap_hold.dropped       <= dropped;
    snap_hold.format_errors <= format_errors;
  end

endmodule
