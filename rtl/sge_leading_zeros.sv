// -----------------------------------------------------------------------------
// sge_leading_zeros.sv  Leading-zero count tree, 32 bits
// -----------------------------------------------------------------------------

module sge_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  // An all-zero input sets zero, and its count is 31.
  logic [15:0]      zero_pairs;
  logic [15:0][0:0] count_pairs;
  logic [7:0]       zero_nibbles;
  logic [7:0][1:0]  count_nibbles;
  logic [3:0]       zero_bytes;
  logic [3:0][2:0]  count_bytes;
  logic             zero_high_half;
  logic [1:0][3:0]  count_halves;

  // Pairs
  for (genvar node = 0; node < 16; node++) begin : gen_pairs
    assign zero_pairs[node]  = !value[2*node+1] && !value[2*node];
    assign count_pairs[node] = !value[2*node+1];
  end

  // Nibbles
  for (genvar node = 0; node < 8; node++) begin : gen_nibbles
    assign zero_nibbles[node]  = zero_pairs[2*node+1] && zero_pairs[2*node];
    assign count_nibbles[node] = zero_pairs[2*node+1] ? {1'b1, count_pairs[2*node]} : {1'b0, count_pairs[2*node+1]};
  end

  // Bytes
  for (genvar node = 0; node < 4; node++) begin : gen_bytes
    assign zero_bytes[node]  = zero_nibbles[2*node+1] && zero_nibbles[2*node];
    assign count_bytes[node] = zero_nibbles[2*node+1] ? {1'b1, count_nibbles[2*node]} : {1'b0, count_nibbles[2*node+1]};
  end

  // Halves and word
  for (genvar node = 0; node < 2; node++) begin : gen_halves
    assign count_halves[node] = zero_bytes[2*node+1] ? {1'b1, count_bytes[2*node]} : {1'b0, count_bytes[2*node+1]};
  end

  assign zero_high_half = zero_bytes[3] && zero_bytes[2];
  assign count          = zero_high_half ? {1'b1, count_halves[0]} : {1'b0, count_halves[1]};
  assign zero           = zero_high_half && zero_bytes[1] && zero_bytes[0];

endmodule
