// -----------------------------------------------------------------------------
// sge_reset_sync.sv  Reset synchronizer and port handshake enable
// -----------------------------------------------------------------------------

module sge_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic active
);

  // Asynchronous assertion, synchronous release
  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  // Reset distribution stages
  logic release_third;
  logic release_fourth;

  always_ff @(posedge clk) begin
    release_third  <= release_second;
    release_fourth <= release_third;
  end

  assign reset  = ~release_fourth;
  assign active = release_second & release_fourth;

endmodule
