// -----------------------------------------------------------------------------
// sge_packer_fifo.sv  Four-beat result FIFO
// -----------------------------------------------------------------------------

module sge_packer_fifo #(
  parameter int WIDTH = 278,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     push;
  logic                     pop;
  logic [WIDTH-1:0]         entry [DEPTH];

  // The sink's ready moves only the read pointer and the count
  assign in_ready  = (count != (POINTER_WIDTH+1)'(DEPTH));
  assign push      = in_valid && in_ready;
  assign out_valid = (count != '0);
  assign pop       = out_valid && out_ready;
  assign out_data  = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      if (pop)
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    sge_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[index] = value;
  end

endmodule
