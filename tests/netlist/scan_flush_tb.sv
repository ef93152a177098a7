// -----------------------------------------------------------------------------
// scan_flush_tb.sv  Scan shift of all chains on the netlist
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  MAX_CYCLES     = 1 << 16;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic  [15:0] scan_in = '0;
  logic  [15:0] scan_out;

  logic         tile_tready;
  logic         desc_ready;
  logic [255:0] res_tdata;
  logic  [20:0] res_tuser;
  logic         res_tvalid;
  logic         res_tlast;
  logic  [31:0] ring_out_data;
  logic         ring_out_valid;

  sge dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tile_tdata     (256'd0),
    .tile_tvalid    (1'b0),
    .tile_tlast     (1'b0),
    .tile_tready    (tile_tready),
    .desc_data      (64'd0),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift
  // Both clocks run in phase at 10 ns, the scan shift rate of the interface
  // specification, section 9. scan_in changes while the clocks are low and
  // scan_out is recorded half a period after each rising edge.
  logic [15:0] pattern [MAX_CYCLES];
  string       pattern_file;
  string       output_file;
  int          cycles;
  int          record;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "SCAN FLUSH usage: +patterns=FILE +outputs=FILE +cycles=N");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "SCAN FLUSH cycles %0d out of range", cycles);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(output_file, "w");
    if (record == 0)
      $fatal(1, "SCAN FLUSH cannot write %s", output_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD_NS);
      clk      = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD_NS);
      $fdisplay(record, "%b", scan_out);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(record);
    $display("SCAN FLUSH SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
