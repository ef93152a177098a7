// -----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state reset of the netlist from unknown flops
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS   = 0.588;
  localparam real RING_HALF_NS  = 5.0;
  localparam real RING_PHASE_NS = 2.5;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 20.0;
  localparam int  WINDOW_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Device, inputs idle
  logic         tile_tready;
  logic         desc_ready;
  logic [255:0] res_tdata;
  logic  [20:0] res_tuser;
  logic         res_tvalid;
  logic         res_tlast;
  logic  [31:0] ring_out_data;
  logic         ring_out_valid;
  logic  [15:0] scan_out;

  sge dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .res_tready     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Control outputs, in the order of the masks below
  localparam int OUTPUT_COUNT = 5;

  function automatic string output_name(int index);
    case (index)
      0:       return "tile_tready";
      1:       return "desc_ready";
      2:       return "res_tvalid";
      3:       return "res_tlast";
      default: return "ring_out_valid";
    endcase
  endfunction

  localparam bit [4:0] ALL_OUTPUTS = 5'b11111;
  localparam bit [4:0] RING_SIDE   = 5'b00001;

  // desc_ready waits for a configuration capture from the ring, whose state is
  // unknown until its first reset, so a core reset alone from unknown flops
  // leaves it unchecked.
  localparam bit [4:0] CORE_SIDE   = 5'b10110;

  wire [OUTPUT_COUNT-1:0] control = {tile_tready, desc_ready, res_tvalid, res_tlast, ring_out_valid};

  int errors;

  function automatic void error(string message);
    errors++;
    if (errors <= 10)
      $display("RESET X ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // =============================================================================
  // Outputs while a reset is asserted
  // =============================================================================
  // Interface specification, section 8: tile_tready, desc_ready and res_tvalid are 0 while
  // rst_n is 0, and ring_out_valid while ring_rst_n is 0. res_tlast is
  // not named there.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && {tile_tready, desc_ready, res_tvalid} !== 3'b000)
      error($sformatf("tile_tready, desc_ready, res_tvalid = %b during the core reset",
                      {tile_tready, desc_ready, res_tvalid}));
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      error($sformatf("ring_out_valid = %b during the ring reset", ring_out_valid));
  end

  // =============================================================================
  // Reset pulses at their minimum lengths
  // =============================================================================
  // A pulse returns at the end of its reset: E4 of clk or R4 of ring_clk,
  // counted from the first edge that samples the reset high.
  task automatic core_reset;
    rst_n = 1'b0;
    #0.01;
    if ({tile_tready, desc_ready, res_tvalid} !== 3'b000)
      error("tile_tready, desc_ready or res_tvalid not 0 at the assertion of rst_n");
    #(CORE_RESET_NS - 0.01);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic ring_reset;
    ring_rst_n = 1'b0;
    #0.01;
    if (ring_out_valid !== 1'b0)
      error("ring_out_valid not 0 at the assertion of ring_rst_n");
    #(RING_RESET_NS - 0.01);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // =============================================================================
  // Known outputs after a reset
  // =============================================================================
  // Sampled at every falling edge of clk for WINDOW_CYCLES cycles from the end
  // of the reset, which covers the configuration capture of at most 8 ring_clk
  // plus 9 clk cycles.
  task automatic check_known(string phase, bit [OUTPUT_COUNT-1:0] checked);
    int first_unknown [OUTPUT_COUNT];
    int unknown_count [OUTPUT_COUNT];
    int ready_cycle = 0;
    real start_time = $realtime;

    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      first_unknown[index] = 0;
      unknown_count[index] = 0;
    end

    for (int cycle = 1; cycle <= WINDOW_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        // Copied first: Icarus gives $isunknown of a variable bit select as 1.
        logic value = control[OUTPUT_COUNT - 1 - index];
        if ($isunknown(value)) begin
          unknown_count[index]++;
          if (first_unknown[index] == 0)
            first_unknown[index] = cycle;
        end
      end
      if (ready_cycle == 0 && desc_ready === 1'b1)
        ready_cycle = cycle;
    end

    $display("RESET X %s, window of %0d clk cycles from %0.3f ns, desc_ready first 1 in cycle %0d",
             phase, WINDOW_CYCLES, start_time, ready_cycle);
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (!checked[OUTPUT_COUNT - 1 - index])
        $display("RESET X     %-15s not checked", output_name(index));
      else if (unknown_count[index] == 0)
        $display("RESET X     %-15s known", output_name(index));
      else begin
        errors++;
        $display("RESET X     %-15s UNKNOWN in %0d of %0d cycles, first in cycle %0d", output_name(index),
                 unknown_count[index], WINDOW_CYCLES, first_unknown[index]);
      end
    end
  endtask

  // =============================================================================
  // Scenarios
  // =============================================================================
  // Every run starts with all flops unknown. core and ring reset one side
  // only, so the outputs of the other side stay unchecked. both overlaps the
  // two resets, then resets each side alone, then overlaps them the other way.
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "both";
    #20.3;

    if (scenario == "core") begin
      core_reset();
      check_known("core reset alone", CORE_SIDE);
    end
    else if (scenario == "ring") begin
      ring_reset();
      check_known("ring reset alone", RING_SIDE);
    end
    else if (scenario == "both") begin
      fork
        ring_reset();
        begin
          #7.0;
          core_reset();
        end
      join
      check_known("both, ring released first", ALL_OUTPUTS);

      #13.1;
      core_reset();
      check_known("core reset alone", ALL_OUTPUTS);

      #13.1;
      ring_reset();
      check_known("ring reset alone", ALL_OUTPUTS);

      #13.1;
      fork
        core_reset();
        begin
          #30.0;
          ring_reset();
        end
      join
      check_known("both, core released first", ALL_OUTPUTS);
    end
    else
      $fatal(1, "RESET X unknown scenario %s", scenario);

    if (errors != 0)
      $fatal(1, "RESET X FAIL: scenario %s, %0d errors", scenario, errors);
    $display("RESET X PASS: scenario %s", scenario);
    $finish;
  end

endmodule
