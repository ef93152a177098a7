// -----------------------------------------------------------------------------
// opbuf_tb.sv  Unit testbench of the operand buffer
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module opbuf_tb;

  // ===========================================================================
  // Clock, reset and device
  // ===========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.588 clk = ~clk;

  logic         write_valid = 1'b0;
  logic [7:0]   write_address = '0;
  logic [255:0] write_data = '0;
  logic         write_ready;
  logic         write_idle;

  logic [1:0]        read_valid = '0;
  logic [1:0]        read_grant;
  logic [1:0][3:0]   read_bank_enable = '0;
  logic [1:0][31:0]  read_bank_address = '0;
  logic [1:0][1:0]   read_rotate = '0;
  logic [1:0][7:0]   read_tag = '0;
  logic [1:0]        read_data_valid;
  logic [1:0][255:0] read_data;
  logic [1:0][7:0]   read_data_tag;

  sge_opbuf dut (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_ready         (write_ready),
    .write_idle          (write_idle),
    .read_valid_0        (read_valid[0]),
    .read_grant_0        (read_grant[0]),
    .read_bank_enable_0  (read_bank_enable[0]),
    .read_bank_address_0 (read_bank_address[0]),
    .read_rotate_0       (read_rotate[0]),
    .read_tag_0          (read_tag[0]),
    .read_data_valid_0   (read_data_valid[0]),
    .read_data_0         (read_data[0]),
    .read_data_tag_0     (read_data_tag[0]),
    .read_valid_1        (read_valid[1]),
    .read_grant_1        (read_grant[1]),
    .read_bank_enable_1  (read_bank_enable[1]),
    .read_bank_address_1 (read_bank_address[1]),
    .read_rotate_1       (read_rotate[1]),
    .read_tag_1          (read_tag[1]),
    .read_data_valid_1   (read_data_valid[1]),
    .read_data_1         (read_data[1]),
    .read_data_tag_1     (read_data_tag[1])
  );

  // Bank address registers, for the latency measurement
  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0][7:0] bank_address;

  for (genvar s = 0; s < 4; s++) begin : gen_probe
    assign bank_ce[s]      = dut.gen_bank[s].bank_ce;
    assign bank_we[s]      = dut.gen_bank[s].bank_we;
    assign bank_address[s] = dut.gen_bank[s].bank_address;
  end

  // ===========================================================================
  // Reference and scoreboard
  // ===========================================================================

  logic [255:0] memory [256];
  int           errors = 0;
  int           cycle = 0;
  int           reads_checked = 0;
  int           writes_done = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           contended = 0;

  // Expected reads, by port and tag
  logic [255:0] expect_data [2][256];
  logic [3:0]   expect_mask [2][256];
  logic [31:0]  expect_address [2][256];
  logic [3:0]   expect_enable [2][256];
  int           expect_cycle [2][256];
  bit           expect_open [2][256];

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endtask

  // Word w's 64-bit slice s
  function automatic logic [63:0] granule(input logic [7:0] word, input int s);
    return memory[word][64*s+:64];
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  always @(posedge clk) begin
    if (!reset) begin
      // Grant rule
      if (read_grant[0] !== read_valid[0])
        fail("port 0 not granted");
      if (read_grant[1] !== (read_valid[1] & ~(read_valid[0] & |(read_bank_enable[0] & read_bank_enable[1]))))
        fail($sformatf("port 1 grant %0b with enables %b %b", read_grant[1], read_bank_enable[0], read_bank_enable[1]));
      if (read_valid[1] && !read_grant[1])
        contended++;

      // Expected slices at grant
      for (int p = 0; p < 2; p++) begin
        if (read_valid[p] && read_grant[p]) begin
          logic [255:0] data;
          logic [3:0]   mask;
          for (int i = 0; i < 4; i++) begin
            int s;
            s = (int'(read_rotate[p]) + i) % 4;
            data[64*i+:64] = granule(read_bank_address[p][8*s+:8], s);
            mask[i]        = read_bank_enable[p][s];
          end
          if (expect_open[p][read_tag[p]])
            fail($sformatf("port %0d tag %0d reused while open", p, read_tag[p]));
          expect_data[p][read_tag[p]]    = data;
          expect_mask[p][read_tag[p]]    = mask;
          expect_address[p][read_tag[p]] = read_bank_address[p];
          expect_enable[p][read_tag[p]]  = read_bank_enable[p];
          expect_cycle[p][read_tag[p]]   = cycle;
          expect_open[p][read_tag[p]]    = 1'b1;
        end
      end

      // Returned data
      for (int p = 0; p < 2; p++) begin
        if (read_data_valid[p]) begin
          int tag;
          int latency;
          tag = int'(read_data_tag[p]);
          if (!expect_open[p][tag]) begin
            fail($sformatf("port %0d returned tag %0d with no request", p, tag));
          end else begin
            // Gather register loaded on the edge before this one
            latency = (cycle - 1) - expect_cycle[p][tag];
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (latency > 3)
              fail($sformatf("port %0d tag %0d latency %0d", p, tag, latency));
            for (int i = 0; i < 4; i++) begin
              if (expect_mask[p][tag][i] && read_data[p][64*i+:64] !== expect_data[p][tag][64*i+:64])
                fail($sformatf("port %0d tag %0d slice %0d: %h, expected %h", p, tag, i,
                               read_data[p][64*i+:64], expect_data[p][tag][64*i+:64]));
            end
            expect_open[p][tag] = 1'b0;
            reads_checked++;
          end
        end
      end

      // Bank address register loaded on the grant edge
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (expect_open[p][t] && expect_cycle[p][t] == cycle - 1) begin
            for (int s = 0; s < 4; s++) begin
              if (expect_enable[p][t][s] && (!bank_ce[s] || bank_we[s] || bank_address[s] !== expect_address[p][t][8*s+:8]))
                fail($sformatf("port %0d tag %0d bank %0d address register not loaded on the grant edge", p, t, s));
            end
          end
        end
      end

      // Writes
      if (write_valid && write_ready) begin
        memory[write_address] = write_data;
        writes_done++;
      end

      cycle++;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  logic [1:0][7:0] next_tag = '0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i+:32] = $urandom;
    return word;
  endfunction

  // Window read of 256 bits starting at granule start of word
  task automatic set_window(input int p, input logic [7:0] word, input int start);
    read_valid[p]       = 1'b1;
    read_bank_enable[p] = 4'hf;
    read_rotate[p]      = 2'(start);
    for (int s = 0; s < 4; s++)
      read_bank_address[p][8*s+:8] = (s < start) ? word + 8'd1 : word;
    read_tag[p] = next_tag[p];
    next_tag[p] = next_tag[p] + 8'd1;
  endtask

  // Per-bank gather with random addresses
  task automatic set_gather(input int p, input logic [3:0] enable, input logic [7:0] low, input int span);
    read_valid[p]       = 1'b1;
    read_bank_enable[p] = enable;
    read_rotate[p]      = 2'($urandom_range(0, 3));
    for (int s = 0; s < 4; s++)
      read_bank_address[p][8*s+:8] = low + 8'($urandom_range(0, span - 1));
    read_tag[p] = next_tag[p];
    next_tag[p] = next_tag[p] + 8'd1;
  endtask

  task automatic idle_reads();
    read_valid = '0;
  endtask

  // Drive on the falling edge, so the monitor samples stable inputs
  task automatic step();
    @(negedge clk);
  endtask

  task automatic fill(input int low, input int count);
    int word;
    word = low;
    while (word < low + count) begin
      write_valid   = 1'b1;
      write_address = 8'(word);
      write_data    = random_word();
      @(posedge clk);
      if (write_ready)
        word++;
      step();
    end
    write_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!write_idle) begin
      step();
      guard++;
      if (guard > 1000) begin
        fail("write buffer never drains");
        break;
      end
    end
  endtask

  task automatic drain_reads();
    idle_reads();
    repeat (6) step();
  endtask

  initial begin
    for (int w = 0; w < 256; w++)
      memory[w] = 'x;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Fill every word
    if (!write_idle || !write_ready)
      fail("write buffer not empty after reset");
    fill(0, 256);
    wait_idle();
    repeat (2) step();

    // Window reads at every word and start granule
    for (int w = 0; w < 256; w++) begin
      for (int start = 0; start < 4; start++) begin
        set_window(0, 8'(w), start);
        step();
      end
    end
    drain_reads();
    for (int w = 0; w < 256; w++) begin
      for (int start = 0; start < 4; start++) begin
        set_window(1, 8'(w), start);
        step();
      end
    end
    drain_reads();

    // Per-bank gathers on port 0
    for (int n = 0; n < 500; n++) begin
      set_gather(0, 4'($urandom_range(1, 15)), 8'($urandom), 256);
      step();
    end
    drain_reads();

    // Both ports, random banks, so port 1 sees contention
    for (int n = 0; n < 2000; n++) begin
      if ($urandom_range(0, 3) != 0)
        set_gather(0, 4'($urandom_range(1, 15)), 8'($urandom), 256);
      else
        read_valid[0] = 1'b0;
      if ($urandom_range(0, 3) != 0) begin
        if ($urandom_range(0, 1) == 0)
          set_window(1, 8'($urandom), $urandom_range(0, 3));
        else
          set_gather(1, 4'($urandom_range(1, 15)), 8'($urandom), 256);
      end else begin
        read_valid[1] = 1'b0;
      end
      step();
    end
    drain_reads();

    // Writes to words 128..255 while both ports read words 0..126
    fork
      begin
        for (int round = 0; round < 3; round++)
          fill(128, 128);
      end
      begin
        for (int n = 0; n < 1500; n++) begin
          if ($urandom_range(0, 4) != 0)
            set_gather(0, 4'($urandom_range(1, 15)), 8'd0, 127);
          else
            read_valid[0] = 1'b0;
          if ($urandom_range(0, 2) != 0)
            set_window(1, 8'($urandom_range(0, 125)), $urandom_range(0, 3));
          else
            read_valid[1] = 1'b0;
          step();
        end
        idle_reads();
      end
    join
    wait_idle();
    drain_reads();

    // Reads on every bank stall the writes completely
    begin
      int pushed;
      pushed = 0;
      for (int n = 0; n < 40; n++) begin
        set_window(0, 8'($urandom_range(0, 126)), 0);
        write_valid   = 1'b1;
        write_address = 8'(128 + n);
        write_data    = random_word();
        @(posedge clk);
        if (write_ready)
          pushed++;
        step();
        if (n == 39 && write_idle)
          fail("writes completed under full read load");
      end
      write_valid = 1'b0;
      if (pushed != 2)
        fail($sformatf("write buffer took %0d words while blocked, expected 2", pushed));
      idle_reads();
      wait_idle();
    end

    // Read back everything after the writes
    for (int w = 0; w < 256; w++) begin
      set_window(0, 8'(w), w % 4);
      set_window(1, 8'(w), 0);
      read_bank_enable[1] = 4'h0;
      step();
    end
    drain_reads();

    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 256; t++)
        if (expect_open[p][t])
          fail($sformatf("port %0d tag %0d never returned", p, t));

    $display("OPBUF reads %0d writes %0d port1_contended %0d", reads_checked, writes_done, contended);
    $display("FIGURE opbuf_read_latency %0d", latency_max);
    $display("OPBUF latency from bank address register to gather register: min %0d max %0d cycles",
             latency_min, latency_max);
    if (errors == 0 && reads_checked > 5000 && latency_max == 3 && latency_min == 3)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
