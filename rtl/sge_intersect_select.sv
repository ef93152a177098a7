// -----------------------------------------------------------------------------
// sge_intersect_select.sv  One-hot element select of one row
// -----------------------------------------------------------------------------

// Each window slot and column register gets its own instance in every picker,
// so that synthesis reduces each select within its row before the rows are
// joined, and the instance can be placed beside the row's registers.
module sge_intersect_select (
  input  logic              enable,
  input  logic [15:0]       pick,
  input  logic [15:0][15:0] values,
  output logic [15:0]       selected
);

  always_comb begin
    selected = '0;
    for (int k = 0; k < 16; k++)
      selected = selected | ({16{enable && pick[k]}} & values[k]);
  end

endmodule
