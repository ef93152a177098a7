// -----------------------------------------------------------------------------
// cells.sv  Four-state models of the sequential kit cells
// -----------------------------------------------------------------------------

// A clock edge that goes to X keeps the state only where the next state
// equals it, and gives X elsewhere. Gated clocks with an unknown enable thus
// spread X instead of loading the data as a clean edge would.

// =============================================================================
// Clock gate
// =============================================================================
`define SGE_CLOCK_GATE(name) \
module name ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  reg enable_latch; \
  always_latch \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

// =============================================================================
// Flip-flop, QN output
// =============================================================================
`define SGE_FLOP(name) \
module name ( \
  input  CLK, \
  input  D, \
  output QN \
); \
  reg  state; \
  wire next = ~D; \
  always @(posedge CLK) \
    state <= (CLK === 1'b1) ? next : (state === next) ? state : 1'bx; \
  assign QN = state; \
endmodule

// =============================================================================
// Scan flip-flop, QN output
// =============================================================================
`define SGE_SCAN_FLOP(name) \
module name ( \
  input  CLK, \
  input  D, \
  input  SE, \
  input  SI, \
  output QN \
); \
  reg  state; \
  wire next = ~(SE ? SI : D); \
  always @(posedge CLK) \
    state <= (CLK === 1'b1) ? next : (state === next) ? state : 1'bx; \
  assign QN = state; \
endmodule

// =============================================================================
// Flip-flop with asynchronous set and reset, QN output
// =============================================================================
// SETN wins over RESETN, as clear_preset_var1 gives in the Liberty view. An
// unknown level on either pin makes the state unknown.
`define SGE_ASYNC_FLOP(name) \
module name ( \
  input  CLK, \
  input  D, \
  input  RESETN, \
  input  SETN, \
  output QN \
); \
  reg  state; \
  wire next = ~D; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (SETN === 1'b0) \
      state <= 1'b0; \
    else if (RESETN === 1'b0) \
      state <= 1'b1; \
    else if (SETN !== 1'b1 || RESETN !== 1'b1) \
      state <= 1'bx; \
    else \
      state <= (CLK === 1'b1) ? next : (state === next) ? state : 1'bx; \
  assign QN = state; \
endmodule
