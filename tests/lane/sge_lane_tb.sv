// -----------------------------------------------------------------------------
// sge_lane_tb.sv  Lane testbench against the reference model's vectors
// -----------------------------------------------------------------------------

module sge_lane_tb;

  localparam int TAG_WIDTH   = 10;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN       = 16;

  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 issue_valid = 1'b0;
  logic                 issue_context = 1'b0;
  logic                 issue_first = 1'b0;
  logic                 issue_last = 1'b0;
  logic [15:0]          issue_p = 16'd0;
  logic [15:0]          issue_q = 16'd0;
  logic [TAG_WIDTH-1:0] issue_tag = '0;
  logic                 result_valid;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [31:0]          result_value;

  sge_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .issue_valid   (issue_valid),
    .issue_context (issue_context),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_p       (issue_p),
    .issue_q       (issue_q),
    .issue_tag     (issue_tag),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_value  (result_value)
  );

  always #1 clk = ~clk;

  // ===========================================================================
  // Vector files
  // ===========================================================================

  logic [46:0]          stimulus [$];
  logic [31:0]          expected_cycle [$];
  logic [TAG_WIDTH-1:0] expected_tag [$];
  logic [31:0]          expected_value [$];

  task automatic read_stimulus(input string path);
    int          file;
    logic [3:0]  reset_field;
    logic [3:0]  valid_field;
    logic [3:0]  context_field;
    logic [3:0]  first_field;
    logic [3:0]  last_field;
    logic [11:0] tag_field;
    logic [15:0] p_field;
    logic [15:0] q_field;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "lane: cannot open stimulus %s", path);
    while ($fscanf(file, "%h %h %h %h %h %h %h %h\n", reset_field, valid_field, context_field,
                   first_field, last_field, tag_field, p_field, q_field) == 8)
      stimulus.push_back({reset_field[0], valid_field[0], context_field[0], first_field[0],
                          last_field[0], tag_field[9:0], p_field, q_field});
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int          file;
    logic [31:0] cycle_field;
    logic [11:0] tag_field;
    logic [31:0] value_field;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "lane: cannot open expected results %s", path);
    while ($fscanf(file, "%h %h %h\n", cycle_field, tag_field, value_field) == 3) begin
      expected_cycle.push_back(cycle_field);
      expected_tag.push_back(tag_field[TAG_WIDTH-1:0]);
      expected_value.push_back(value_field);
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Result check
  // ===========================================================================

  int passed = 0;
  int failed = 0;
  int edges = 0;
  bit checking = 1'b0;

  task automatic report_failure(input string message);
    failed++;
    if (failed <= ERROR_LIMIT)
      $display("lane: FAIL %s", message);
  endtask

  // Outputs are sampled at each edge, so edge n shows cycle n-1.
  always @(posedge clk) begin
    int cycle;

    cycle = edges - 1;
    if (checking && cycle >= 1) begin
      if ($isunknown(result_valid))
        report_failure($sformatf("cycle %0d: result_valid unknown", cycle));

      while (expected_cycle.size() > 0 && expected_cycle[0] < cycle) begin
        report_failure($sformatf("cycle %0d: missing result tag %03h value %08h",
                                 expected_cycle[0], expected_tag[0], expected_value[0]));
        void'(expected_cycle.pop_front());
        void'(expected_tag.pop_front());
        void'(expected_value.pop_front());
      end

      if (result_valid === 1'b1) begin
        if (expected_cycle.size() == 0 || expected_cycle[0] != cycle)
          report_failure($sformatf("cycle %0d: unexpected result tag %03h value %08h",
                                   cycle, result_tag, result_value));
        else begin
          if (result_tag !== expected_tag[0] || result_value !== expected_value[0])
            report_failure($sformatf("cycle %0d: tag %03h value %08h, expected tag %03h value %08h",
                                     cycle, result_tag, result_value, expected_tag[0], expected_value[0]));
          else
            passed++;
          void'(expected_cycle.pop_front());
          void'(expected_tag.pop_front());
          void'(expected_value.pop_front());
        end
      end
    end
    edges++;
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    string stimulus_path;
    string expected_path;
    int    results;

    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "lane: +stimulus=FILE missing");
    if (!$value$plusargs("expected=%s", expected_path))
      $fatal(1, "lane: +expected=FILE missing");
    read_stimulus(stimulus_path);
    read_expected(expected_path);
    results = expected_cycle.size();
    if (stimulus.size() == 0 || results == 0)
      $fatal(1, "lane: empty vector files");
    $display("lane: %0d cycles, %0d results, LATENCY %0d", stimulus.size(), results, dut.LATENCY);
    checking = 1'b1;

    // Inputs change on the falling edge, away from the sampling edge.
    @(posedge clk);
    foreach (stimulus[index]) begin
      @(negedge clk);
      {reset, issue_valid, issue_context, issue_first, issue_last, issue_tag, issue_p, issue_q} = stimulus[index];
      @(posedge clk);
    end

    // Drain
    @(negedge clk);
    reset       = 1'b0;
    issue_valid = 1'b0;
    repeat (DRAIN)
      @(posedge clk);

    while (expected_cycle.size() > 0) begin
      report_failure($sformatf("cycle %0d: missing result tag %03h value %08h",
                               expected_cycle[0], expected_tag[0], expected_value[0]));
      void'(expected_cycle.pop_front());
      void'(expected_tag.pop_front());
      void'(expected_value.pop_front());
    end

    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != results)
      $fatal(1, "lane: FAILED");
    $finish;
  end

endmodule
