// -----------------------------------------------------------------------------
// sge_tb_stream_source.sv  Valid/ready source with optional gaps
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module sge_tb_stream_source #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] pending [$];
  logic             ready_sampled;
  logic [63:0]      random_state;
  int               gap_percent;
  int               transfers;

  initial begin
    valid = 1'b0;
    data = '0;
    ready_sampled = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    gap_percent = 0;
    transfers = 0;
  end

  function automatic void configure(input int gaps, input logic [63:0] seed);
    gap_percent = gaps;
    random_state = seed | 64'h1;
  endfunction

  function automatic void push(input logic [WIDTH-1:0] value);
    pending.push_back(value);
  endfunction

  function automatic int size();
    return pending.size();
  endfunction

  function automatic int random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[31:0] % 100);
  endfunction

  // Outputs are sampled in the low phase, away from the DUT's clock edge.
  always @(negedge clk)
    ready_sampled <= ready;

  // The source shares the core reset, so a reset drops every queued item.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      pending.delete();
    end else begin
      if (valid && ready_sampled) begin
        void'(pending.pop_front());
        transfers <= transfers + 1;
      end

      if (!valid || ready_sampled) begin
        if (pending.size() > 0 && (gap_percent == 0 || random_percent() >= gap_percent)) begin
          valid <= 1'b1;
          data <= pending[0];
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule
