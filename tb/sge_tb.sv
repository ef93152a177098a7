// -----------------------------------------------------------------------------
// sge_tb.sv  Self-checking testbench of the sge block
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module sge_tb;
  import sge_tb_arith::*;

  // ===========================================================================
  // Run arguments and clocks
  // ===========================================================================
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam real TIME_LIMIT_NS   = 4.0e6;
  localparam real RING_PERIOD_NS  = 10.0;

  real         period_ns;
  real         ring_offset_ns;
  string       test_name;
  int          seed;
  logic        clk;
  logic        ring_clk;

  function automatic void read_arguments();
    period_ns = 1.176;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
  endfunction

  initial begin
    read_arguments();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at a phase taken from the seed.
  initial begin
    read_arguments();
    ring_clk = 1'b0;
    ring_offset_ns = real'((seed * 7919 + 3) % 9973) / 997.3;
    #(ring_offset_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         rst_n;
  logic         ring_rst_n;
  logic [255:0] tile_tdata;
  logic         tile_tvalid;
  logic         tile_tlast;
  logic         tile_tready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] res_tdata;
  logic [20:0]  res_tuser;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready;
  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_tdata     (tile_tdata),
    .tile_tvalid    (tile_tvalid),
    .tile_tlast     (tile_tlast),
    .tile_tready    (tile_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Stream partners
  // ===========================================================================
  // Tile source word: missing and early tlast flags, end of tile, tlast, data.
  logic [259:0] tile_word_out;
  logic         core_checking;
  logic         ring_checking;

  sge_tb_stream_source #(.WIDTH(260)) u_tile_source (
    .clk   (clk),
    .rst_n (rst_n),
    .ready (tile_tready),
    .valid (tile_tvalid),
    .data  (tile_word_out)
  );

  assign tile_tdata = tile_word_out[255:0];
  assign tile_tlast = tile_word_out[256];

  sge_tb_stream_source #(.WIDTH(64)) u_desc_source (
    .clk   (clk),
    .rst_n (rst_n),
    .ready (desc_ready),
    .valid (desc_valid),
    .data  (desc_data)
  );

  sge_tb_scoreboard u_scoreboard (
    .clk        (clk),
    .rst_n      (rst_n),
    .checking   (core_checking),
    .res_tdata  (res_tdata),
    .res_tuser  (res_tuser),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready)
  );

  sge_tb_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .checking       (ring_checking),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  logic [63:0] random_state;

  // 64-bit linear congruential generator
  function automatic logic [63:0] random_next();
    random_state = random_state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
    return {random_state[63:32], random_state[31:0] ^ random_state[63:32]};
  endfunction

  function automatic int random_below(input int limit);
    return int'((random_next() >> 32) % 64'(limit));
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic logic [255:0] random_word();
    return {random_next(), random_next(), random_next(), random_next()};
  endfunction

  // ===========================================================================
  // Reference state
  // ===========================================================================
  logic [255:0] buffer_word [0:1][0:255];
  logic         buffer_written [0:1][0:255];

  // tiles whose LOAD has not been accepted yet, in stream order
  logic [255:0] model_tile_word [$];
  int           model_tile_length [$];

  // accepted LOADs not yet known to be complete
  int           unproven_sequence [$];
  int           unproven_buffer [$];
  int           unproven_address [$];
  int           unproven_length [$];

  int           descriptor_sequence;
  int           descriptors_accepted;
  int           loads_accepted;
  int           tiles_started;
  int           tile_beat;

  // counts since the last core reset, and the parts already cleared
  int           tiles_completed;
  int           tiles_proven;
  int           dropped_total;
  int           format_total;
  logic [3:0]   status_bits;
  int           products_base;
  int           tiles_base;
  int           dropped_base;
  int           format_base;

  // reset timing
  int           core_high_edges;
  realtime      core_reset_end_time;
  realtime      core_reset_start_time;
  realtime      ring_reset_start_time;
  logic [15:0]  core_config;

  // sampled DUT outputs
  logic         tile_tready_sampled;
  logic         desc_ready_sampled;
  logic         res_tvalid_sampled;

  // progress
  longint       cycle_count;
  longint       progress_cycle;
  int           progress_marker;
  string        step;

  // snapshot read-back
  logic [15:0]  snap_status;
  logic [15:0]  snap_config;
  int           snap_products;
  int           snap_tiles;
  int           snap_dropped;
  int           snap_format;

  // tile under construction
  logic [255:0] tile_word [0:16];
  int           tile_length;

  initial begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int address = 0; address < 256; address++) begin
        buffer_word[buffer][address] = '0;
        buffer_written[buffer][address] = 1'b0;
      end
    end
    descriptor_sequence = 0;
    descriptors_accepted = 0;
    loads_accepted = 0;
    tiles_started = 0;
    tile_beat = 0;
    tiles_completed = 0;
    tiles_proven = 0;
    dropped_total = 0;
    format_total = 0;
    status_bits = 4'h0;
    products_base = 0;
    tiles_base = 0;
    dropped_base = 0;
    format_base = 0;
    core_high_edges = 0;
    core_reset_end_time = 0.0;
    core_reset_start_time = 0.0;
    ring_reset_start_time = 0.0;
    core_config = 16'h0001;
    tile_tready_sampled = 1'b0;
    desc_ready_sampled = 1'b0;
    res_tvalid_sampled = 1'b0;
    cycle_count = 0;
    progress_cycle = 0;
    progress_marker = 0;
    step = "start";
    core_checking = 1'b0;
    ring_checking = 1'b0;
    tile_length = 1;
    for (int word = 0; word < 17; word++)
      tile_word[word] = '0;
  end

  // ===========================================================================
  // Descriptor acceptance and reference update
  // ===========================================================================
  // Returns the bitmap in bits 4351:4096 and the expanded matrix below it.
  function automatic logic [4351:0] read_tile(input int buffer, input int address);
    logic [4095:0] packed_values;
    logic [255:0]  bitmap;
    int            words;

    if (!buffer_written[buffer][address])
      bench_fail($sformatf("bench: a PRODUCT reads unwritten word %0d of buffer %0d", address, buffer));
    bitmap = buffer_word[buffer][address];
    words = tile_words(bitmap);
    packed_values = '0;
    for (int word = 1; word < words; word++) begin
      if (!buffer_written[buffer][(address + word) % 256])
        bench_fail($sformatf("bench: a PRODUCT reads unwritten word %0d of buffer %0d", (address + word) % 256,
                             buffer));
      packed_values[256*(word - 1) +: 256] = buffer_word[buffer][(address + word) % 256];
    end
    return {bitmap, expand_tile(bitmap, packed_values)};
  endfunction

  function automatic void accept_descriptor(input logic [63:0] descriptor);
    logic [255:0]  a_bitmap;
    logic [255:0]  b_bitmap;
    logic [4095:0] a_matrix;
    logic [4095:0] b_matrix;
    int            buffer;
    int            address;
    int            length;

    descriptor_sequence = descriptor_sequence + 1;
    descriptors_accepted = descriptors_accepted + 1;
    case (descriptor[63:60])
      4'h1: begin
        buffer = int'(descriptor[56]);
        address = int'(descriptor[7:0]);
        if (model_tile_length.size() == 0)
          bench_fail("bench: a LOAD was accepted with no tile queued");
        length = model_tile_length.pop_front();
        for (int word = 0; word < length; word++) begin
          buffer_word[buffer][(address + word) % 256] = model_tile_word.pop_front();
          buffer_written[buffer][(address + word) % 256] = 1'b1;
        end
        unproven_sequence.push_back(descriptor_sequence);
        unproven_buffer.push_back(buffer);
        unproven_address.push_back(address);
        unproven_length.push_back(length);
        loads_accepted = loads_accepted + 1;
      end
      4'h2: begin
        if (descriptor[57:56] == 2'd3) begin
          dropped_total = dropped_total + 1;
          status_bits[1] = 1'b1;
        end else begin
          {a_bitmap, a_matrix} = read_tile(0, int'(descriptor[7:0]));
          {b_bitmap, b_matrix} = read_tile(1, int'(descriptor[15:8]));
          u_scoreboard.expect_product(descriptor_sequence, descriptor[47:32], int'(descriptor[57:56]),
                                      reference_product(int'(descriptor[57:56]), a_bitmap, a_matrix, b_bitmap,
                                                        b_matrix));
        end
      end
      default: begin
        dropped_total = dropped_total + 1;
        status_bits[0] = 1'b1;
      end
    endcase
  endfunction

  // ===========================================================================
  // Stream monitor
  // ===========================================================================
  // A core reset loses every LOAD that is not known to be complete, so the
  // words it may have written are treated as unwritten.
  always @(posedge clk or negedge rst_n) begin
    logic [259:0] beat;

    if (!rst_n) begin
      while (unproven_sequence.size() > 0) begin
        for (int word = 0; word < unproven_length[0]; word++)
          buffer_written[unproven_buffer[0]][(unproven_address[0] + word) % 256] = 1'b0;
        void'(unproven_sequence.pop_front());
        void'(unproven_buffer.pop_front());
        void'(unproven_address.pop_front());
        void'(unproven_length.pop_front());
      end
      model_tile_word.delete();
      model_tile_length.delete();
      descriptors_accepted = 0;
      loads_accepted = 0;
      tiles_started = 0;
      tile_beat = 0;
      tiles_completed = 0;
      tiles_proven = 0;
      dropped_total = 0;
      format_total = 0;
      status_bits = 4'h0;
      products_base = 0;
      tiles_base = 0;
      dropped_base = 0;
      format_base = 0;
    end else if (core_checking) begin
      if (tile_tvalid && tile_tready_sampled) begin
        beat = tile_word_out;
        progress_cycle = cycle_count;
        if (tile_beat == 0) begin
          if (tiles_started >= loads_accepted)
            bench_fail($sformatf("tile beat taken before its LOAD was accepted at %0t", $time));
          tiles_started = tiles_started + 1;
        end
        tile_beat = tile_beat + 1;
        if (beat[257]) begin
          tile_beat = 0;
          tiles_completed = tiles_completed + 1;
          if (beat[258] || beat[259])
            format_total = format_total + 1;
          status_bits[2] = status_bits[2] | beat[258];
          status_bits[3] = status_bits[3] | beat[259];
        end
      end

      if (desc_valid && desc_ready_sampled) begin
        progress_cycle = cycle_count;
        accept_descriptor(desc_data);
      end

      while (unproven_sequence.size() > 0 && unproven_sequence[0] < u_scoreboard.proven_sequence) begin
        void'(unproven_sequence.pop_front());
        void'(unproven_buffer.pop_front());
        void'(unproven_address.pop_front());
        void'(unproven_length.pop_front());
        tiles_proven = tiles_proven + 1;
      end
    end
  end

  // ===========================================================================
  // Reset and handshake checks
  // ===========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_high_edges <= 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges == 3)
        core_reset_end_time <= $realtime;
    end
  end

  // Outputs are sampled in the low phase. No transfer may happen before E5.
  always @(negedge clk) begin
    tile_tready_sampled <= tile_tready;
    desc_ready_sampled <= desc_ready;
    res_tvalid_sampled <= res_tvalid;
    if (core_checking) begin
      if (core_high_edges < 4 && (tile_tready || desc_ready || res_tvalid))
        bench_fail($sformatf("tile_tready %0d desc_ready %0d res_tvalid %0d before the core reset ended at %0t",
                             tile_tready, desc_ready, res_tvalid, $time));
      if (core_high_edges >= 4 && tile_beat == 0 && tiles_started == loads_accepted && tile_tready)
        bench_fail($sformatf("tile_tready is 1 while no accepted LOAD waits for a beat at %0t", $time));
    end
  end

  // The clk-domain outputs may only move at a rising clk edge or at reset.
  always @(tile_tready or desc_ready or res_tvalid) begin
    if (core_checking && rst_n && !clk && $realtime > 0.0)
      bench_fail($sformatf("a clk-domain handshake output changed while clk was low at %0t", $time));
  end

  always @(negedge rst_n) begin
    core_checking <= 1'b1;
    core_reset_start_time = $realtime;
    #0.001;
    if (tile_tready || desc_ready || res_tvalid)
      bench_fail($sformatf("tile_tready, desc_ready or res_tvalid not cleared by the core reset at %0t", $time));
  end

  always @(negedge ring_rst_n) begin
    ring_checking <= 1'b1;
    ring_reset_start_time = $realtime;
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
    if (u_scoreboard.beats_accepted + u_ring_master.responses != progress_marker) begin
      progress_marker = u_scoreboard.beats_accepted + u_ring_master.responses;
      progress_cycle = cycle_count;
    end
    if (cycle_count - progress_cycle > WATCHDOG_CYCLES)
      bench_fail($sformatf("watchdog: no progress for %0d cycles during %s at %0t", WATCHDOG_CYCLES, step, $time));
    if ($realtime > TIME_LIMIT_NS)
      bench_fail($sformatf("time limit reached during %s", step));
  end

  function automatic void note_progress(input string name);
    step = name;
    progress_cycle = cycle_count;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================
  // The bound of a crossing handshake, 8 ring_clk plus 8 clk cycles, with
  // one more clk cycle for the phase at which the count of clk cycles starts.
  function automatic realtime capture_bound();
    return 8.0 * RING_PERIOD_NS + 9.0 * period_ns;
  endfunction

  // Each reset is asserted off the clock edges and held for its minimum.
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.75 * random_fraction()));
    rst_n = 1'b0;
    #(4.0 * RING_PERIOD_NS + 0.01);
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.1 + 0.75 * random_fraction()));
    ring_rst_n = 1'b0;
    #(2.0 * RING_PERIOD_NS + 0.01);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_end();
    while (!rst_n || core_high_edges < 4)
      @(posedge clk);
  endtask

  task automatic wait_ring_reset_end();
    while (!ring_rst_n || u_ring_master.high_edges < 4)
      @(posedge ring_clk);
  endtask

  // Capture after a core reset
  task automatic check_capture_after_reset();
    realtime deadline;
    realtime start;

    wait_core_reset_end();
    wait_ring_reset_end();
    start = core_reset_end_time;
    if (u_ring_master.reset_end_time > start)
      start = u_ring_master.reset_end_time;
    deadline = start + capture_bound();
    while ($realtime < deadline)
      @(posedge clk);
    @(negedge clk);
    if (core_config[0] && descriptors_accepted == 0 && !desc_ready)
      bench_fail($sformatf("desc_ready still 0 at %0t, 8 ring_clk plus 8 clk cycles after the resets ended (rst_n low at %0.3f ns, E4 at %0.3f ns, ring_rst_n low at %0.3f ns, R4 at %0.3f ns, configuration 0x%04h)",
                           $time, core_reset_start_time, core_reset_end_time, ring_reset_start_time,
                           u_ring_master.reset_end_time, core_config));
    if (!core_config[0] && desc_ready)
      bench_fail($sformatf("desc_ready is 1 at %0t with ENABLE 0", $time));
  endtask

  task automatic start_up();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(0.3 + 2.0 * random_fraction());
    fork
      begin
        #(3.0 * random_fraction());
        assert_core_reset();
      end
      begin
        #(3.0 * random_fraction());
        assert_ring_reset();
      end
    join
    core_config = 16'h0001;
    check_capture_after_reset();
    note_progress("start-up");
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  function automatic logic [255:0] random_bitmap(input int permille);
    logic [255:0] bitmap;

    for (int element = 0; element < 256; element++)
      bitmap[element] = random_below(1000) < permille;
    return bitmap;
  endfunction

  // Kinds: 0 ordinary values, 1 special values, 2 small exact values.
  function automatic logic [15:0] random_value(input int kind);
    logic [15:0] value;
    int          pick;

    value = 16'(random_next());
    if (kind == 0) begin
      value[14:7] = 8'(120 + random_below(16));
    end else if (kind == 2) begin
      value[14:7] = 8'(126 + random_below(4));
      value[3:0] = 4'h0;
    end else begin
      pick = random_below(100);
      if (pick < 8)
        value[14:0] = 15'h0000;
      else if (pick < 13)
        value[14:7] = 8'h00;
      else if (pick < 18)
        value[14:0] = 15'h7F80;
      else if (pick < 23)
        value[14:7] = 8'hFF;
      else if (pick < 43)
        value[14:7] = 8'(60 + random_below(8));
      else if (pick < 63)
        value[14:7] = 8'(185 + random_below(11));
      else
        value[14:7] = 8'(120 + random_below(16));
      if (value[14:7] == 8'hFF && pick >= 18 && value[6:0] == 7'h00)
        value[0] = 1'b1;
    end
    return value;
  endfunction

  // Stimulus is queued as requests and built by one process in order, which
  // keeps the generated simulation code small.
  localparam int REQUEST_LOAD    = 0;
  localparam int REQUEST_WORDS   = 1;
  localparam int REQUEST_PRODUCT = 2;
  localparam int REQUEST_RAW     = 3;

  int            request_kind [$];
  logic [31:0]   request_argument [$];
  logic [255:0]  request_bitmap [$];
  logic [4351:0] request_tile [$];
  logic [255:0]  given_tile [0:16];

  // Load arguments: address 7:0, buffer 8, tlast mode 10:9, value kind 12:11,
  // and the density of a random bitmap in 23:14 (per mille, 1023 for none).
  // tlast modes: 0 correct, 1 early, 2 missing, 3 early and missing.
  function automatic void load_bitmap(input int buffer, input int address, input logic [255:0] bitmap,
                                      input int kind, input int tlast_mode);
    request_kind.push_back(REQUEST_LOAD);
    request_argument.push_back({8'h0, 10'h3FF, 1'b0, 2'(kind), 2'(tlast_mode), 1'(buffer), 8'(address)});
    request_bitmap.push_back(bitmap);
  endfunction

  function automatic void load_random(input int buffer, input int address, input int permille, input int kind);
    request_kind.push_back(REQUEST_LOAD);
    request_argument.push_back({8'h0, 10'(permille), 1'b0, 2'(kind), 2'b00, 1'(buffer), 8'(address)});
    request_bitmap.push_back('0);
  endfunction

  function automatic void load_random_malformed(input int buffer, input int address, input int permille,
                                                input int tlast_mode);
    request_kind.push_back(REQUEST_LOAD);
    request_argument.push_back({8'h0, 10'(permille), 1'b0, 2'b00, 2'(tlast_mode), 1'(buffer), 8'(address)});
    request_bitmap.push_back('0);
  endfunction

  // Given tile
  function automatic void load_given(input int buffer, input int address);
    logic [4351:0] words;

    for (int word = 0; word < 17; word++)
      words[256*word +: 256] = given_tile[word];
    request_kind.push_back(REQUEST_WORDS);
    request_argument.push_back({23'h0, 1'(buffer), 8'(address)});
    request_tile.push_back(words);
  endfunction

  function automatic void send_product(input int pass, input int a_address, input int b_address);
    request_kind.push_back(REQUEST_PRODUCT);
    request_argument.push_back({14'h0, 2'(pass), 8'(b_address), 8'(a_address)});
  endfunction

  // Opcode 2 stands for a PRODUCT with pass 3.
  function automatic void send_unknown_descriptor(input int opcode);
    request_kind.push_back(REQUEST_RAW);
    request_argument.push_back(32'(opcode));
  endfunction

  function automatic void random_product(input int pass, input int a_address, input int b_address,
                                         input int a_permille, input int b_permille, input int kind);
    load_random(0, a_address, a_permille, kind);
    load_random(1, b_address, b_permille, kind);
    send_product(pass, a_address, b_address);
  endfunction

  // Matrix to given tile
  function automatic void given_from_matrix(input logic [255:0] bitmap, input logic [4095:0] matrix);
    int count;

    count = 0;
    given_tile[0] = bitmap;
    for (int word = 1; word < 17; word++)
      given_tile[word] = '0;
    for (int element = 0; element < 256; element++) begin
      if (bitmap[element]) begin
        given_tile[1 + count / 16][16*(count % 16) +: 16] = matrix[16*element +: 16];
        count = count + 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request service
  // ---------------------------------------------------------------------------
  // Unused bits of the last value beat are filled with random bits.
  function automatic void make_tile(input logic [255:0] bitmap, input int kind);
    int count;

    count = popcount(bitmap);
    tile_word[0] = bitmap;
    for (int word = 1; word < 17; word++)
      tile_word[word] = random_word();
    for (int value = 0; value < count; value++)
      tile_word[1 + value / 16][16*(value % 16) +: 16] = random_value(kind);
    tile_length = tile_words(bitmap);
  endfunction

  function automatic void send_load(input int buffer, input int address, input int tlast_mode);
    logic [63:0] descriptor;
    logic        early;
    logic        missing;
    logic        tlast;
    int          early_beat;

    early = (tlast_mode == 1 || tlast_mode == 3) && tile_length > 1;
    missing = tlast_mode == 2 || tlast_mode == 3;
    early_beat = early ? random_below(tile_length - 1) : -1;
    for (int word = 0; word < tile_length; word++) begin
      tlast = (word == tile_length - 1) ? !missing : (word == early_beat);
      if (word == tile_length - 1)
        u_tile_source.push({missing, early, 1'b1, tlast, tile_word[word]});
      else
        u_tile_source.push({2'b00, 1'b0, tlast, tile_word[word]});
      model_tile_word.push_back(tile_word[word]);
    end
    model_tile_length.push_back(tile_length);

    descriptor = random_next();
    descriptor[63:60] = 4'h1;
    descriptor[56] = 1'(buffer);
    descriptor[7:0] = 8'(address);
    u_desc_source.push(descriptor);
  endfunction

  always @(posedge clk) begin
    logic [31:0]   argument;
    logic [255:0]  bitmap;
    logic [4351:0] words;
    logic [63:0]   descriptor;
    int            kind;

    while (request_kind.size() > 0) begin
      kind = request_kind.pop_front();
      argument = request_argument.pop_front();
      descriptor = random_next();
      case (kind)
        REQUEST_LOAD: begin
          bitmap = request_bitmap.pop_front();
          if (argument[23:14] != 10'h3FF)
            bitmap = random_bitmap(int'(argument[23:14]));
          make_tile(bitmap, int'(argument[12:11]));
          send_load(int'(argument[8]), int'(argument[7:0]), int'(argument[10:9]));
        end
        REQUEST_WORDS: begin
          words = request_tile.pop_front();
          for (int word = 0; word < 17; word++)
            tile_word[word] = words[256*word +: 256];
          tile_length = tile_words(tile_word[0]);
          send_load(int'(argument[8]), int'(argument[7:0]), 0);
        end
        REQUEST_PRODUCT: begin
          descriptor[63:60] = 4'h2;
          descriptor[57:56] = argument[17:16];
          descriptor[15:0] = argument[15:0];
          u_desc_source.push(descriptor);
        end
        default: begin
          if (argument[3:0] == 4'h2)
            descriptor[57:56] = 2'd3;
          descriptor[63:60] = argument[3:0];
          u_desc_source.push(descriptor);
        end
      endcase
    end
  end

  function automatic void configure_streams(input int tile_gaps, input int descriptor_gaps, input int ready_percent);
    u_tile_source.configure(tile_gaps, random_next());
    u_desc_source.configure(descriptor_gaps, random_next());
    u_scoreboard.configure(ready_percent, random_next());
  endfunction

  function automatic logic is_idle();
    return request_kind.size() == 0 && u_desc_source.size() == 0 && !desc_valid && u_tile_source.size() == 0 && !tile_tvalid &&
           u_scoreboard.outstanding() == 0 && !res_tvalid_sampled;
  endfunction

  task automatic wait_idle();
    int quiet;

    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = is_idle() ? quiet + 1 : 0;
    end
  endtask

  task automatic clock_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ===========================================================================
  // Ring access
  // ===========================================================================
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    u_ring_master.write_register(address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    u_ring_master.read_register(address, data);
  endtask

  // CONFIG write and capture wait
  task automatic run_write_config(input logic [15:0] value);
    int      number;
    realtime deadline;

    number = u_ring_master.send_access(1'b1, 8'h01, value);
    u_ring_master.wait_response(number);
    if (u_ring_master.response_lost[number % u_ring_master.HISTORY])
      bench_fail("CONFIG write lost outside a ring reset");
    deadline = u_ring_master.response_time[number % u_ring_master.HISTORY] + capture_bound();
    core_config = value & 16'h0003;
    while ($realtime < deadline)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic run_read_snapshot();
    logic [15:0] low;
    logic [15:0] high;

    ring_read(8'h04, snap_status);
    ring_read(8'h05, snap_config);
    ring_read(8'h08, low);
    ring_read(8'h09, high);
    snap_products = int'({high, low});
    ring_read(8'h0A, low);
    ring_read(8'h0B, high);
    snap_tiles = int'({high, low});
    ring_read(8'h0C, low);
    ring_read(8'h0D, high);
    snap_dropped = int'({high, low});
    ring_read(8'h0E, low);
    ring_read(8'h0F, high);
    snap_format = int'({high, low});
  endtask

  // Snapshot with SNAP_BUSY bound
  task automatic run_snapshot(input logic clear, output realtime write_time, output realtime done_time);
    logic [15:0] command;
    logic [15:0] status;
    realtime     deadline;
    int          number;
    logic        first;

    command = clear ? {14'h0, 1'b1, 1'(random_below(2))} : 16'h0001;
    number = u_ring_master.send_access(1'b1, 8'h02, command);
    u_ring_master.wait_response(number);
    if (u_ring_master.response_lost[number % u_ring_master.HISTORY])
      bench_fail("COMMAND write lost outside a ring reset");
    write_time = u_ring_master.response_time[number % u_ring_master.HISTORY];
    deadline = write_time + capture_bound();
    first = 1'b1;
    status = 16'h0001;
    while (status[0]) begin
      number = u_ring_master.send_access(1'b0, 8'h03, 16'h0000);
      u_ring_master.wait_response(number);
      status = u_ring_master.response_data[number % u_ring_master.HISTORY][15:0];
      done_time = u_ring_master.response_time[number % u_ring_master.HISTORY];
      if (first && !status[0])
        bench_fail($sformatf("SNAP_BUSY is 0 in the cycle after a COMMAND write at %0t", $time));
      if (status[0] && done_time > deadline)
        bench_fail($sformatf("SNAP_BUSY still 1 at %0t, beyond 8 ring_clk plus 8 clk cycles", $time));
      first = 1'b0;
    end
    run_read_snapshot();
  endtask

  // Idle snapshot against own counts
  task automatic run_check_counts(input logic clear);
    realtime write_time;
    realtime done_time;

    wait_idle();
    run_snapshot(clear, write_time, done_time);
    if (snap_status != {12'h000, status_bits})
      bench_fail($sformatf("STATUS 0x%04h, expected 0x%04h at %0t", snap_status, status_bits, $time));
    if (snap_config != core_config)
      bench_fail($sformatf("ACTIVE_CONFIG 0x%04h, expected 0x%04h at %0t", snap_config, core_config, $time));
    if (snap_products != u_scoreboard.products_done - products_base)
      bench_fail($sformatf("PRODUCTS %0d, expected %0d at %0t", snap_products,
                           u_scoreboard.products_done - products_base, $time));
    if (snap_tiles != tiles_completed - tiles_base)
      bench_fail($sformatf("TILES %0d, expected %0d at %0t", snap_tiles, tiles_completed - tiles_base, $time));
    if (snap_dropped != dropped_total - dropped_base)
      bench_fail($sformatf("DROPPED %0d, expected %0d at %0t", snap_dropped, dropped_total - dropped_base, $time));
    if (snap_format != format_total - format_base)
      bench_fail($sformatf("FORMAT_ERRORS %0d, expected %0d at %0t", snap_format, format_total - format_base,
                           $time));
    if (clear) begin
      products_base = u_scoreboard.products_done;
      tiles_base = tiles_completed;
      dropped_base = dropped_total;
      format_base = format_total;
      status_bits = 4'h0;
    end
  endtask

  // Snapshot during traffic
  task automatic run_traffic_counts(input logic clear);
    realtime write_time;
    realtime done_time;
    int      products_before;
    int      tiles_before;

    products_before = u_scoreboard.products_done - products_base;
    tiles_before = tiles_proven - tiles_base;
    run_snapshot(clear, write_time, done_time);
    if (snap_products < products_before || snap_products > u_scoreboard.products_done - products_base)
      bench_fail($sformatf("PRODUCTS %0d outside %0d to %0d at %0t", snap_products, products_before,
                           u_scoreboard.products_done - products_base, $time));
    if (snap_tiles < tiles_before || snap_tiles > tiles_completed - tiles_base)
      bench_fail($sformatf("TILES %0d outside %0d to %0d at %0t", snap_tiles, tiles_before,
                           tiles_completed - tiles_base, $time));
    if (clear) begin
      products_base = products_base + snap_products;
      tiles_base = tiles_base + snap_tiles;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring services
  // ---------------------------------------------------------------------------
  // The longer ring sequences run in one process and are requested by code,
  // which keeps the generated simulation code small.
  localparam int SERVICE_CHECK_COUNTS    = 1;
  localparam int SERVICE_TRAFFIC_COUNTS  = 2;
  localparam int SERVICE_SNAPSHOT        = 3;
  localparam int SERVICE_READ_SNAPSHOT   = 4;
  localparam int SERVICE_CLEAR_HELD      = 5;
  localparam int SERVICE_RING_CLEARED    = 6;
  localparam int SERVICE_WRITE_CONFIG    = 7;
  localparam int SERVICE_HANDSHAKES_IDLE = 8;

  int          service_code;
  logic [15:0] service_value;
  realtime     service_write_time;
  realtime     service_done_time;

  task automatic request_service(input int code, input logic [15:0] value);
    service_value = value;
    service_code = code;
    wait (service_code == 0);
  endtask

  initial begin
    service_code = 0;
    forever begin
      wait (service_code != 0);
      case (service_code)
        SERVICE_CHECK_COUNTS:    run_check_counts(service_value[0]);
        SERVICE_TRAFFIC_COUNTS:  run_traffic_counts(service_value[0]);
        SERVICE_SNAPSHOT:        run_snapshot(service_value[0], service_write_time, service_done_time);
        SERVICE_READ_SNAPSHOT:   run_read_snapshot();
        SERVICE_CLEAR_HELD:      run_clear_held();
        SERVICE_RING_CLEARED:    run_ring_cleared();
        SERVICE_WRITE_CONFIG:    run_write_config(service_value);
        SERVICE_HANDSHAKES_IDLE: run_handshakes_idle();
        default:                 bench_fail("bench: unknown service");
      endcase
      service_code = 0;
    end
  end

  task automatic check_counts(input logic clear);
    request_service(SERVICE_CHECK_COUNTS, 16'(clear));
  endtask

  task automatic check_counts_in_traffic(input logic clear);
    request_service(SERVICE_TRAFFIC_COUNTS, 16'(clear));
  endtask

  task automatic snapshot(input logic clear, output realtime write_time, output realtime done_time);
    request_service(SERVICE_SNAPSHOT, 16'(clear));
    write_time = service_write_time;
    done_time = service_done_time;
  endtask

  task automatic read_snapshot_registers();
    request_service(SERVICE_READ_SNAPSHOT, 16'h0);
  endtask

  task automatic clear_while_held();
    request_service(SERVICE_CLEAR_HELD, 16'h0);
  endtask

  task automatic check_ring_cleared();
    request_service(SERVICE_RING_CLEARED, 16'h0);
  endtask

  task automatic write_config(input logic [15:0] value);
    request_service(SERVICE_WRITE_CONFIG, value);
  endtask

  task automatic wait_handshakes_idle();
    request_service(SERVICE_HANDSHAKES_IDLE, 16'h0);
  endtask

  // Held descriptors
  task automatic check_descriptors_held(input int cycles);
    int accepted;

    accepted = descriptors_accepted;
    repeat (cycles) begin
      @(negedge clk);
      if (desc_ready)
        bench_fail($sformatf("desc_ready is 1 at %0t while descriptors must be held", $time));
    end
    if (descriptors_accepted != accepted)
      bench_fail($sformatf("a descriptor was taken at %0t while they must be held", $time));
    note_progress(step);
  endtask

  // ===========================================================================
  // Sustained workload
  // ===========================================================================
  longint completion_cycles [$];

  task automatic test_workload();
    int     base_a [0:2];
    int     base_b [0:2];
    int     slot;
    int     products_per_pass;
    real    average [0:2];
    real    largest;

    products_per_pass = 48;
    base_a = '{0, 100, 230};
    base_b = '{40, 180, 245};
    configure_streams(0, 0, 100);
    note_progress("workload");
    for (int pass = 0; pass < 3; pass++) begin
      for (int product = 0; product < products_per_pass; product++) begin
        slot = 17 * (product % 2);
        random_product(pass, (base_a[pass] + slot) % 256, (base_b[pass] + slot) % 256, 500, 500, 0);
      end
    end
    wait_idle();

    // last-beat intervals after the first four products of each pass
    largest = 0.0;
    for (int pass = 0; pass < 3; pass++) begin
      completion_cycles.delete();
      for (int index = 0; index < u_scoreboard.completion_pass.size(); index++) begin
        if (u_scoreboard.completion_pass[index] == pass)
          completion_cycles.push_back(u_scoreboard.completion_cycle[index]);
      end
      if (completion_cycles.size() != products_per_pass)
        bench_fail($sformatf("workload pass %0d completed %0d products", pass, completion_cycles.size()));
      average[pass] = real'(completion_cycles[products_per_pass - 1] - completion_cycles[3]) /
                      real'(products_per_pass - 4);
      if (average[pass] > largest)
        largest = average[pass];
    end
    $display("FIGURE tile_cycles_fwd %0.1f", average[PASS_FWD]);
    $display("FIGURE tile_cycles_igrad %0.1f", average[PASS_IGRAD]);
    $display("FIGURE tile_cycles_wgrad %0.1f", average[PASS_WGRAD]);
    $display("FIGURE tile_cycles %0.1f", largest);
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // Directed passes
  // ===========================================================================
  // Rows hold one to eight values at shifting columns, so rows start and end
  // inside granules and value beats.
  function automatic logic [255:0] granule_bitmap(input int variant);
    logic [255:0] bitmap;
    int           count;
    int           start;
    int           column;

    count = 1;
    start = 0;
    for (int element = 0; element < 256; element++) begin
      column = element % 16;
      if (column == 0) begin
        count = (3 * (element / 16) + variant) % 8 + 1;
        start = random_below(17 - count);
      end
      bitmap[element] = column >= start && column < start + count;
    end
    return bitmap;
  endfunction

  function automatic logic [255:0] shape_bitmap(input int shape);
    logic [255:0] bitmap;
    int           row;
    int           column;

    for (int element = 0; element < 256; element++) begin
      row = element / 16;
      column = element % 16;
      case (shape)
        0:       bitmap[element] = element == 0;
        1:       bitmap[element] = element == 255;
        2:       bitmap[element] = row == column;
        3:       bitmap[element] = row == 0;
        4:       bitmap[element] = column == 15;
        5:       bitmap[element] = row == 15 || column == 0;
        6:       bitmap[element] = ((row + column) % 2) == 0;
        default: bitmap[element] = 1'b1;
      endcase
    end
    return bitmap;
  endfunction

  function automatic int random_address();
    return (random_below(2) == 1) ? (239 + random_below(17)) : random_below(256);
  endfunction

  task automatic test_directed();
    int densities [0:3];
    int a_address;
    int b_address;

    densities = '{0, 60, 500, 1000};
    configure_streams(0, 0, 100);

    note_progress("directed densities");
    for (int pass = 0; pass < 3; pass++) begin
      for (int a_density = 0; a_density < 4; a_density++) begin
        for (int b_density = 0; b_density < 4; b_density++) begin
          a_address = random_address();
          b_address = random_address();
          random_product(pass, a_address, b_address, densities[a_density], densities[b_density], 0);
        end
      end
    end
    wait_idle();

    note_progress("directed granules");
    for (int pass = 0; pass < 3; pass++) begin
      for (int variant = 0; variant < 4; variant++) begin
        a_address = 250 - 3 * variant;
        b_address = 245 + variant;
        load_bitmap(0, a_address, granule_bitmap(variant), 0, 0);
        load_bitmap(1, b_address, granule_bitmap(variant + 1), 0, 0);
        send_product(pass, a_address, b_address);
      end
    end
    wait_idle();

    note_progress("directed shapes");
    for (int pass = 0; pass < 3; pass++) begin
      for (int shape = 0; shape < 8; shape++) begin
        a_address = random_address();
        b_address = random_address();
        load_bitmap(0, a_address, shape_bitmap(shape), 0, 0);
        load_bitmap(1, b_address, shape_bitmap((shape + pass + 3) % 8), 0, 0);
        send_product(pass, a_address, b_address);
      end
    end
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // Back-pressure, gaps and descriptor hazards
  // ===========================================================================
  task automatic hazard_sequence();
    int pass;

    pass = random_below(3);

    // a LOAD over the A tile of a queued PRODUCT, then a PRODUCT of the new tile
    load_random(1, 200, 500, 0);
    load_random(0, 10, 1000, 0);
    send_product(pass, 10, 200);
    load_random(0, 10, 500, 0);
    send_product((pass + 1) % 3, 10, 200);

    // a LOAD over the tail of a tile, and a PRODUCT of the mixed words
    load_random(0, 40, 1000, 0);
    load_random(1, 40, 1000, 0);
    send_product(pass, 40, 40);
    load_random(0, 48, 700, 0);
    send_product(pass, 48, 40);
    send_product((pass + 2) % 3, 40, 40);

    // a LOAD over the B tile of two queued PRODUCTs
    load_random(1, 80, 800, 0);
    send_product(pass, 10, 80);
    send_product((pass + 1) % 3, 48, 80);
    load_random(1, 80, 300, 0);
    send_product(pass, 10, 80);

    // an overlap across the wrap from word 255 to word 0
    load_random(0, 250, 1000, 0);
    send_product(pass, 250, 80);
    load_random(0, 5, 600, 0);
    send_product((pass + 1) % 3, 250, 80);
    send_product(pass, 5, 80);

    // the same address in the other buffer is no hazard
    load_random(1, 120, 500, 0);
    send_product(pass, 5, 120);
    load_random(0, 120, 500, 0);
    send_product((pass + 2) % 3, 120, 120);
  endtask

  task automatic test_stalls();
    int a_address;
    int b_address;

    configure_streams(40, 40, 50);
    note_progress("stalls random");
    for (int product = 0; product < 10; product++) begin
      a_address = random_address();
      b_address = random_address();
      random_product(random_below(3), a_address, b_address, (product % 3 == 0) ? 1000 : 500,
                     (product % 4 == 0) ? 60 : 500, 0);
    end
    wait_idle();

    note_progress("stalls hazards");
    hazard_sequence();
    wait_idle();
    configure_streams(10, 60, 20);
    hazard_sequence();
    wait_idle();
    configure_streams(0, 0, 100);
    hazard_sequence();
    wait_idle();

    // LOADs that wait for their first beat, and products held by the sink
    note_progress("stalls held streams");
    configure_streams(100, 0, 0);
    for (int product = 0; product < 4; product++)
      random_product(product % 3, 17 * (product % 2), 17 * (product % 2), 500, 500, 0);
    clock_cycles(300);
    configure_streams(0, 0, 0);
    clock_cycles(3000);
    configure_streams(0, 0, 100);
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // FP special values
  // ===========================================================================
  // Each case is a list of (P, Q) pairs and the expected FP32 sum.
  logic [31:0] case_pair [0:15][0:3];
  int          case_count [0:15];
  logic [31:0] case_result [0:15];
  logic [6:0]  given_fraction [0:15];

  function automatic void set_case(input int index, input int count, input logic [31:0] first,
                                   input logic [31:0] second, input logic [31:0] third, input logic [31:0] result);
    case_count[index] = count;
    case_pair[index][0] = first;
    case_pair[index][1] = second;
    case_pair[index][2] = third;
    case_pair[index][3] = 32'h0;
    case_result[index] = result;
  endfunction

  function automatic void define_special_cases();
    set_case(0,  1, 32'h7F80_0000, 32'h0, 32'h0, 32'h7FC0_0000);
    set_case(1,  2, 32'h7F80_3F80, 32'h7F80_BF80, 32'h0, 32'h7FC0_0000);
    set_case(2,  2, 32'h3F80_3F80, 32'hFFC1_4000, 32'h0, 32'h7FC0_0000);
    set_case(3,  1, 32'h7F00_4000, 32'h0, 32'h0, 32'h7F80_0000);
    set_case(4,  2, 32'h7F40_3F80, 32'h7F40_3F80, 32'h0, 32'h7F80_0000);
    set_case(5,  1, 32'h8D80_0D80, 32'h0, 32'h0, 32'h0000_0000);
    set_case(6,  3, 32'hA040_2000, 32'h2000_2000, 32'h8000_3F80, 32'h8000_0000);
    set_case(7,  2, 32'h20E0_2000, 32'hA0C0_2000, 32'h0, 32'h0000_0000);
    set_case(8,  2, 32'h4123_3F80, 32'hC123_3F80, 32'h0, 32'h0000_0000);
    set_case(9,  2, 32'h3F80_3F80, 32'h3380_3F80, 32'h0, 32'h3F80_0000);
    set_case(10, 3, 32'h3F80_3F80, 32'h3400_3F80, 32'h3380_3F80, 32'h3F80_0002);
    set_case(11, 2, 32'h3F80_3F80, 32'h0040_7F7F, 32'h0, 32'h3F80_0000);
    set_case(12, 2, 32'hA0E0_2000, 32'h20C0_2000, 32'h0, 32'h8000_0000);
    set_case(13, 1, 32'h7FC0_0000, 32'h0, 32'h0, 32'h7FC0_0000);
    set_case(14, 2, 32'hFF80_3F80, 32'h3F80_3F80, 32'h0, 32'hFF80_0000);
    set_case(15, 3, 32'h7F40_3F80, 32'h7F40_3F80, 32'hFF80_3F80, 32'h7FC0_0000);
  endfunction

  // Case c sits on row c of P and column c of Q, so C[c][c] is its sum.
  task automatic special_case_product(input int pass);
    logic [255:0]  a_bitmap;
    logic [255:0]  b_bitmap;
    logic [4095:0] a_matrix;
    logic [4095:0] b_matrix;
    logic [8191:0] result;
    int            a_element;
    int            b_element;

    a_bitmap = '0;
    b_bitmap = '0;
    a_matrix = '0;
    b_matrix = '0;
    for (int index = 0; index < 16; index++) begin
      for (int k = 0; k < case_count[index]; k++) begin
        a_element = (pass == PASS_WGRAD) ? 16*k + index : 16*index + k;
        b_element = (pass == PASS_IGRAD) ? 16*index + k : 16*k + index;
        a_bitmap[a_element] = 1'b1;
        b_bitmap[b_element] = 1'b1;
        a_matrix[16*a_element +: 16] = case_pair[index][k][31:16];
        b_matrix[16*b_element +: 16] = case_pair[index][k][15:0];
      end
    end

    // the reference must reproduce the hand-worked sums
    result = reference_product(pass, a_bitmap, a_matrix, b_bitmap, b_matrix);
    for (int index = 0; index < 16; index++) begin
      if (result[32*(16*index + index) +: 32] != case_result[index])
        bench_fail($sformatf("bench reference gives 0x%08h for special case %0d, expected 0x%08h",
                             result[32*(16*index + index) +: 32], index, case_result[index]));
    end

    given_from_matrix(a_bitmap, a_matrix);
    load_given(0, 60 + 20 * pass);
    given_from_matrix(b_bitmap, b_matrix);
    load_given(1, 60 + 20 * pass);
    send_product(pass, 60 + 20 * pass, 60 + 20 * pass);
  endtask

  // Row i of P holds x, a smaller y and -x, and column j of Q holds 1,
  // a signed power of two and 1, so that C[i][j] is what is left of y after
  // a cancellation whose depth grows with i and j. On odd rows x is a power
  // of two, so that a negative y x 2^-t moves the sum into the binade below
  // and the last subtraction cancels down to the guard bits.
  task automatic cancellation_product(input int pass, input int address);
    logic [255:0]  a_bitmap;
    logic [255:0]  b_bitmap;
    logic [4095:0] a_matrix;
    logic [4095:0] b_matrix;
    logic [15:0]   value;
    int            row;
    int            k;
    int            a_element;
    int            b_element;

    a_bitmap = '0;
    b_bitmap = '0;
    a_matrix = '0;
    b_matrix = '0;
    for (int element = 0; element < 48; element++) begin
      row = element / 3;
      k = element % 3;
      value = random_value(0);
      if (k == 1)
        value[14:7] = 8'(126 - (2 * row) % 24);
      else
        value = {1'b0, 8'(127 + row % 3), given_fraction[row]};
      if (k == 2)
        value[15] = 1'b1;
      a_element = (pass == PASS_WGRAD) ? 16*k + row : 16*row + k;
      a_bitmap[a_element] = 1'b1;
      a_matrix[16*a_element +: 16] = value;

      // column of Q
      value = (k == 1) ? {1'(row % 2), 8'(127 - row % 12), 7'(random_below(2) * random_below(128))} : 16'h3F80;
      b_element = (pass == PASS_IGRAD) ? 16*row + k : 16*k + row;
      b_bitmap[b_element] = 1'b1;
      b_matrix[16*b_element +: 16] = value;
    end
    given_from_matrix(a_bitmap, a_matrix);
    load_given(0, address);
    given_from_matrix(b_bitmap, b_matrix);
    load_given(1, address);
    send_product(pass, address, address);
  endtask

  localparam int VECTOR_WORDS = 4096;
  localparam int CASE_WORDS   = 67;

  logic [255:0] vector_word [0:VECTOR_WORDS-1];

  // Vector file: word 0 holds the tag SGEV in bits 255:224 and the case count.
  task automatic model_vector_products();
    logic [255:0]  a_bitmap;
    logic [255:0]  b_bitmap;
    logic [4095:0] a_values;
    logic [4095:0] b_values;
    logic [8191:0] result;
    int            cases;
    int            base;
    int            pass;
    int            address;
    int            mismatch;

    for (int word = 0; word < VECTOR_WORDS; word++)
      vector_word[word] = '0;
    $readmemh("tests/cases/sge_fp_special.hex", vector_word);
    cases = int'(vector_word[0][15:0]);
    if (vector_word[0][255:224] != 32'h5347_4556 || cases < 1 || 1 + cases * CASE_WORDS > VECTOR_WORDS)
      bench_fail("tests/cases/sge_fp_special.hex is missing or not a vector file");

    for (int index = 0; index < cases; index++) begin
      base = 1 + index * CASE_WORDS;
      pass = int'(vector_word[base][1:0]);
      a_bitmap = vector_word[base + 1];
      b_bitmap = vector_word[base + 18];
      for (int word = 0; word < 16; word++) begin
        a_values[256*word +: 256] = vector_word[base + 2 + word];
        b_values[256*word +: 256] = vector_word[base + 19 + word];
      end
      result = reference_product(pass, a_bitmap, expand_tile(a_bitmap, a_values), b_bitmap,
                                 expand_tile(b_bitmap, b_values));
      mismatch = -1;
      for (int beat = 0; beat < 32; beat++) begin
        if (mismatch < 0 && result[256*beat +: 256] != vector_word[base + 35 + beat])
          mismatch = beat;
      end
      if (mismatch >= 0)
        bench_fail($sformatf("bench reference and model differ in vector case %0d, column %0d half %0d", index,
                             mismatch / 2, mismatch % 2));

      address = 17 * (index % 4);
      for (int word = 0; word < 17; word++)
        given_tile[word] = vector_word[base + 1 + word];
      load_given(0, address);
      for (int word = 0; word < 17; word++)
        given_tile[word] = vector_word[base + 18 + word];
      load_given(1, address);
      send_product(pass, address, address);
    end
    $display("sge_tb: %0d model vector products queued", cases);
  endtask

  task automatic test_special();
    configure_streams(10, 10, 80);
    note_progress("special cases");
    define_special_cases();
    for (int pass = 0; pass < 3; pass++)
      special_case_product(pass);
    wait_idle();

    note_progress("special cancellation");
    for (int product = 0; product < 6; product++) begin
      for (int row = 0; row < 16; row++)
        given_fraction[row] = (row % 2 == 1) ? 7'h00 : 7'(random_below(128));
      cancellation_product(product % 3, 17 * (product % 2));
    end
    wait_idle();

    note_progress("special random");
    for (int product = 0; product < 9; product++)
      random_product(product % 3, 17 * (product % 2), 130 + 17 * (product % 2), 500 + 60 * product,
                     1000 - 50 * product, 1);
    wait_idle();

    note_progress("special model vectors");
    model_vector_products();
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // Sums of exactly zero and deep cancellation
  // ===========================================================================
  // Element (i, j) takes its pairs from k = 4g to 4g + 3 with g = j / 4, so
  // every lane sees the same 64 cases. In groups 0 and 1 the last pair cancels
  // x y from a partial sum in the same binade, and in groups 2 and 3 it cancels
  // 2^e from a partial sum in the binade below. Between them the groups give
  // sums of exactly zero and residues whose leading one falls at every
  // position of the normalising shift, down to 2^-24 of the cancelled term.
  logic [31:0] zero_expected [0:15][0:3];
  logic        zero_known [0:15][0:3];

  task automatic zero_sum_product(input int pass, input int address);
    logic [255:0]  a_bitmap;
    logic [255:0]  b_bitmap;
    logic [4095:0] a_matrix;
    logic [4095:0] b_matrix;
    logic [8191:0] result;
    logic [15:0]   factor [0:3];
    logic [15:0]   term [0:3];
    logic [3:0]    used;
    logic [15:0]   x;
    logic [15:0]   y;
    logic [31:0]   product;
    logic [31:0]   sum;
    logic          sign;
    int            product_exponent;
    int            exponent;
    int            depth;
    int            k;
    int            a_element;
    int            b_element;

    a_bitmap = '0;
    b_bitmap = '0;
    a_matrix = '0;
    b_matrix = '0;
    for (int group = 0; group < 4; group++) begin
      // Q block, the same in all four columns of the group
      y = {1'b0, 8'(124 + random_below(4)), 7'(random_below(26))};
      if (group < 2)
        factor = '{y, 16'h3F80, 16'h3F80, {1'(group), y[14:0]}};
      else
        factor = '{16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80};
      sign = group == 3;
      exponent = 100 + random_below(60);

      for (int row = 0; row < 16; row++) begin
        zero_known[row][group] = 1'b1;
        zero_expected[row][group] = 32'h0000_0000;

        // x y first, then the rest of the sum, then x y negated on one operand
        // Fractions below 26/128 keep x y below 1.43 times its power of two,
        // so that adding up to half that power cannot carry into the binade
        // above.
        if (group < 2) begin
          x = {1'(row == 1 || (row > 1 && random_below(2) == 1)), 8'(120 + random_below(8)), 7'(random_below(26))};
          product = bf16_multiply(x, y);
          product_exponent = int'(product[30:23]);
          term[0] = x;
          term[1] = 16'h0000;
          term[2] = 16'h0000;
          term[3] = (group == 1) ? x : {~x[15], x[14:0]};
          used = (row < 2) ? 4'b1001 : 4'b1011;

          // rows 2 to 4 lost in rounding, row 5 rounded up by one unit
          case (row)
            0, 1: ;
            2: term[1] = {product[31], 8'(product_exponent - 25), 7'h00};
            3: term[1] = {product[31], 8'(product_exponent - 24), 7'h00};
            4: term[1] = {~product[31], 8'(product_exponent - 25), 7'h00};
            5: begin
              term[1] = {product[31], 8'(product_exponent - 24), 7'h40};
              zero_expected[row][group] = {product[31], 8'(product_exponent - 23), 23'h0};
            end
            default: begin
              depth = row - 4 + 10 * group;
              term[1] = {product[31], 8'(product_exponent - depth), 7'(random_below(128))};
              zero_expected[row][group] = {term[1], 16'h0};
              zero_known[row][group] = depth <= 16;
            end
          endcase

        // 2^e, a small term of the other sign, then -2^e
        end else begin
          term[0] = {sign, 8'(exponent), 7'h00};
          term[1] = 16'h0000;
          term[2] = {~sign, 8'(exponent), 7'h00};
          term[3] = 16'h0000;
          used = 4'b0111;

          // rows 2 and 4 lost in rounding, row 3 rounded to one unit below
          case (row)
            0: begin
              term[1] = {~sign, 8'(exponent - 24), 7'h00};
              zero_expected[row][group] = {~sign, 8'(exponent - 24), 23'h0};
            end
            1: begin
              term[0] = {~sign, 8'(exponent), 7'h00};
              term[1] = {sign, 8'(exponent - 24), 7'h00};
              term[2] = {sign, 8'(exponent), 7'h00};
              zero_expected[row][group] = {sign, 8'(exponent - 24), 23'h0};
            end
            2: term[1] = {~sign, 8'(exponent - 25), 7'h00};
            3: begin
              term[1] = {~sign, 8'(exponent - 25), 7'h40};
              zero_expected[row][group] = {~sign, 8'(exponent - 24), 23'h0};
            end
            4: term[1] = {~sign, 8'(exponent - 26), 7'h00};
            default: begin
              depth = row - 3 + 11 * (group - 2);
              term[1] = {~sign, 8'(exponent - depth), 7'(random_below(128))};
              zero_expected[row][group] = {term[1], 16'h0};
              zero_known[row][group] = depth <= 17;
            end
          endcase
        end

        // row of P
        for (int t = 0; t < 4; t++) begin
          k = 4 * group + t;
          a_element = (pass == PASS_WGRAD) ? 16*k + row : 16*row + k;
          a_bitmap[a_element] = used[t];
          a_matrix[16*a_element +: 16] = used[t] ? term[t] : 16'h0000;
        end
      end

      // columns of Q
      for (int column = 4 * group; column < 4 * group + 4; column++) begin
        for (int t = 0; t < 4; t++) begin
          k = 4 * group + t;
          b_element = (pass == PASS_IGRAD) ? 16*column + k : 16*k + column;
          b_bitmap[b_element] = 1'b1;
          b_matrix[16*b_element +: 16] = factor[t];
        end
      end
    end

    // the reference must give the sums worked out above
    result = reference_product(pass, a_bitmap, a_matrix, b_bitmap, b_matrix);
    for (int column = 0; column < 16; column++) begin
      for (int row = 0; row < 16; row++) begin
        sum = result[32*(16*column + row) +: 32];
        if (zero_known[row][column / 4] && sum != zero_expected[row][column / 4])
          bench_fail($sformatf("bench reference gives 0x%08h for zero-sum case (%0d, %0d), expected 0x%08h", sum,
                               row, column, zero_expected[row][column / 4]));
      end
    end

    given_from_matrix(a_bitmap, a_matrix);
    load_given(0, address);
    given_from_matrix(b_bitmap, b_matrix);
    load_given(1, address);
    send_product(pass, address, address);
  endtask

  task automatic test_zero_sums();
    configure_streams(0, 0, 100);
    note_progress("zero sums");
    for (int product = 0; product < 6; product++)
      zero_sum_product(product % 3, 17 * (product % 2));
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // Malformed tiles, unknown descriptors, HALT_ON_ERROR and ENABLE
  // ===========================================================================
  // Accepted work drained
  task automatic wait_drained();
    int quiet;

    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = (u_scoreboard.outstanding() == 0 && tile_beat == 0 && tiles_started == loads_accepted &&
               !res_tvalid_sampled) ? quiet + 1 : 0;
    end
  endtask

  // CLEAR while held
  task automatic run_clear_held();
    realtime write_time;
    realtime done_time;
    int      products;
    int      tiles;
    int      dropped;
    int      format;

    // The counts are taken before the CLEAR, because held descriptors flow
    // again as soon as STATUS is cleared.
    wait_drained();
    products = u_scoreboard.products_done;
    tiles = tiles_completed;
    dropped = dropped_total;
    format = format_total;
    run_snapshot(1'b1, write_time, done_time);
    if (snap_status != {12'h000, status_bits})
      bench_fail($sformatf("STATUS 0x%04h, expected 0x%04h at %0t", snap_status, status_bits, $time));
    if (snap_products != products - products_base || snap_tiles != tiles - tiles_base ||
        snap_dropped != dropped - dropped_base || snap_format != format - format_base)
      bench_fail($sformatf("PRODUCTS %0d TILES %0d DROPPED %0d FORMAT_ERRORS %0d, expected %0d %0d %0d %0d at %0t",
                           snap_products, snap_tiles, snap_dropped, snap_format, products - products_base,
                           tiles - tiles_base, dropped - dropped_base, format - format_base, $time));
    products_base = products;
    tiles_base = tiles;
    dropped_base = dropped;
    format_base = format;
    status_bits = 4'h0;
  endtask

  task automatic test_errors();
    int          modes [0:4];
    logic [255:0] bitmap;

    configure_streams(20, 20, 70);
    modes = '{1, 2, 3, 2, 1};

    note_progress("malformed tiles");
    for (int index = 0; index < 5; index++) begin
      bitmap = (index == 3) ? '0 : random_bitmap((index == 4) ? 1000 : 500);
      load_bitmap(0, 20 * index, bitmap, 0, modes[index]);
      load_random(1, 20 * index, 500, 0);
      send_product(index % 3, 20 * index, 20 * index);
    end
    check_counts(1'b1);

    note_progress("unknown descriptors");
    send_unknown_descriptor(0);
    for (int opcode = 3; opcode < 16; opcode++) begin
      send_unknown_descriptor(opcode);
      if (opcode == 7)
        random_product(PASS_WGRAD, 150, 150, 500, 500, 0);
    end
    send_unknown_descriptor(2);
    random_product(PASS_IGRAD, 170, 170, 500, 500, 0);
    check_counts(1'b1);
    check_counts(1'b1);

    note_progress("halt on error");
    write_config(16'h0003);
    check_counts(1'b0);
    send_unknown_descriptor(9);
    for (int product = 0; product < 3; product++)
      random_product(product, 17 * (product % 2), 17 * (product % 2), 500, 500, 0);
    clock_cycles(60);
    if (u_desc_source.size() == 0)
      bench_fail("bench: no descriptor left to hold after the error");
    check_descriptors_held(300);
    clear_while_held();
    wait_idle();

    load_random_malformed(0, 60, 500, 1);
    for (int product = 0; product < 3; product++)
      random_product(product, 100 + 17 * (product % 2), 100, 500, 500, 0);
    clock_cycles(60);
    if (u_desc_source.size() == 0)
      bench_fail("bench: no descriptor left to hold after the malformed tile");
    check_descriptors_held(300);
    clear_while_held();
    wait_idle();

    write_config(16'h0001);
    send_unknown_descriptor(15);
    random_product(PASS_FWD, 0, 0, 500, 500, 0);
    check_counts(1'b1);

    note_progress("enable");
    for (int product = 0; product < 4; product++)
      random_product(product % 3, 17 * (product % 2), 34 + 17 * (product % 2), 500, 500, 0);
    while (descriptors_accepted < 3)
      @(posedge clk);
    write_config(16'h0000);
    if (u_desc_source.size() == 0)
      bench_fail("bench: no descriptor left to hold with ENABLE 0");
    check_descriptors_held(300);
    write_config(16'h0001);
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // Core reset alone
  // ===========================================================================
  task automatic wait_for_core_point(input int kind);
    int target;

    case (kind)
      0: begin
        target = 2 + random_below(10);
        while (tile_beat < target)
          @(posedge clk);
      end
      1: begin
        target = 1 + random_below(28);
        while (u_scoreboard.beat_count < target)
          @(posedge clk);
      end
      default: begin
        while (u_scoreboard.outstanding() == 0)
          @(posedge clk);
        clock_cycles(20 + random_below(130));
      end
    endcase
  endtask

  task automatic test_core_reset();
    string       names [0:2];
    logic [15:0] status;
    int          number;
    int          pre_products;
    int          pre_tiles;
    int          pre_dropped;
    int          pre_format;
    logic [15:0] pre_status;
    logic        pre_match;
    logic        post_match;

    names = '{"core reset mid-tile", "core reset mid-result", "core reset mid-product"};
    configure_streams(30, 20, 60);
    write_config(16'h0003);

    for (int round = 0; round < 6; round++) begin
      note_progress(names[round % 3]);
      for (int product = 0; product < 4; product++)
        random_product(random_below(3), 17 * (product % 2), 100 + 17 * (product % 2), 1000, 700, 0);
      wait_for_core_point(round % 3);
      assert_core_reset();
      for (int product = 0; product < 2; product++)
        random_product(random_below(3), 17 * (product % 2), 100 + 17 * (product % 2), 500, 500, 0);
      check_capture_after_reset();
      check_counts(1'b1);
    end

    note_progress("core reset during a snapshot");
    write_config(16'h0001);
    for (int trial = 0; trial < 10; trial++) begin
      load_random_malformed(0, 0, 300, 1);
      load_random(1, 0, 300, 0);
      send_product(random_below(3), 0, 0);
      send_unknown_descriptor(5);
      wait_idle();
      pre_products = u_scoreboard.products_done - products_base;
      pre_tiles = tiles_completed - tiles_base;
      pre_dropped = dropped_total - dropped_base;
      pre_format = format_total - format_base;
      pre_status = {12'h000, status_bits};

      number = u_ring_master.send_access(1'b1, 8'h02, 16'h0001);
      u_ring_master.wait_response(number);
      #(7.3 * trial + 3.0 * random_fraction());
      assert_core_reset();

      // the ring side finishes the snapshot by itself
      status = 16'h0001;
      for (int poll = 0; poll < 60 && status[0]; poll++)
        ring_read(8'h03, status);
      if (status[0])
        bench_fail($sformatf("SNAP_BUSY never cleared after a core reset at %0t", $time));
      read_snapshot_registers();
      pre_match = snap_status == pre_status && snap_config == 16'h0001 &&
                  snap_products == pre_products && snap_tiles == pre_tiles && snap_dropped == pre_dropped &&
                  snap_format == pre_format;
      post_match = snap_status == 16'h0000 && snap_products == 0 && snap_tiles == 0 && snap_dropped == 0 &&
                   snap_format == 0 && snap_config[15:2] == 14'h0;
      if (!pre_match && !post_match)
        bench_fail($sformatf("snapshot torn by a core reset: STATUS 0x%04h CONFIG 0x%04h PRODUCTS %0d TILES %0d DROPPED %0d FORMAT_ERRORS %0d at %0t",
                             snap_status, snap_config, snap_products, snap_tiles, snap_dropped, snap_format, $time));
      check_capture_after_reset();
      check_counts(1'b0);
    end

    note_progress("configuration restore");
    write_config(16'h0003);
    check_counts(1'b1);
    assert_ring_reset();
    wait_ring_reset_end();
    check_counts(1'b0);
    assert_core_reset();
    core_config = 16'h0001;
    check_capture_after_reset();
    check_counts(1'b0);

    write_config(16'h0003);
    assert_core_reset();
    core_config = 16'h0003;
    check_capture_after_reset();
    check_counts(1'b0);
    send_unknown_descriptor(12);
    random_product(PASS_FWD, 0, 0, 500, 500, 0);
    clock_cycles(60);
    check_descriptors_held(200);
    clear_while_held();
    write_config(16'h0001);
  endtask

  // ===========================================================================
  // Ring reset alone
  // ===========================================================================
  // Packets go out in every ring cycle around the reset, all queued at one
  // negedge so that packet i is taken 1.5 + i ring periods later. The reset
  // falls after the edge of packet fall_index, which makes the next two
  // packets the last served ones until R5. Every packet from fall_index to
  // R4 is a random CONFIG write, COMMAND or read, and the reads after R4 see
  // CONFIG at 0x0001.
  localparam int BURST_PACKETS = 24;

  task automatic ring_reset_with_packets(input logic allow_clear);
    logic [31:0] packet [0:BURST_PACKETS-1];
    logic        served [0:BURST_PACKETS-1];
    int          number [0:BURST_PACKETS-1];
    logic [15:0] data;
    logic        config_started;
    logic        snapshot_started;
    logic        clear_expected;
    logic [15:0] captured;
    realtime     first_edge;
    realtime     fall;
    realtime     low_time;
    real         phase;
    int          fall_index;
    int          last_lost;
    int          count;
    int          pick;

    wait_handshakes_idle();
    @(negedge ring_clk);
    if (!u_ring_master.queue_empty())
      bench_fail("bench: ring packets still queued before a reset burst");
    first_edge = $realtime + 1.5 * RING_PERIOD_NS;

    // reset times, with the rise kept off the ring_clk edges
    fall_index = 2 + random_below(3);
    // the fall avoids the negedge too, where the output check samples
    phase = 0.1 + 0.35 * random_fraction() + 0.45 * random_below(2);
    fall = first_edge + RING_PERIOD_NS * (fall_index + phase);
    low_time = 2.0 * RING_PERIOD_NS + 0.01 + 25.0 * random_fraction();
    phase = (fall + low_time - first_edge) / RING_PERIOD_NS;
    phase = phase - $floor(phase);
    if (phase < 0.05 || phase > 0.95)
      low_time = low_time + 0.2 * RING_PERIOD_NS;
    last_lost = int'($floor((fall + low_time - first_edge) / RING_PERIOD_NS)) + 4;
    count = last_lost + 5;
    if (count > BURST_PACKETS)
      bench_fail("bench: reset burst longer than its packet list");

    // packets
    for (int index = 0; index < count; index++) begin
      served[index] = index <= fall_index + 2 || index > last_lost;
      pick = random_below(10);
      if (index < fall_index || index > last_lost || pick < 3)
        packet[index] = {2'b00, 6'd0, (index % 2 == 0) ? 8'h01 : 8'h00, 16'h0000};
      else if (pick < 7)
        packet[index] = {2'b01, 6'd0, 8'h01, 16'(random_next())};
      else
        packet[index] = {2'b01, 6'd0, 8'h02, 14'(random_next()), allow_clear ? 2'(random_below(4)) :
                                                                               2'(random_below(2))};
    end
    if (packet[fall_index + 1][23:16] != 8'h01 && packet[fall_index + 2][23:16] != 8'h01)
      packet[fall_index + 1 + random_below(2)] = {2'b01, 6'd0, 8'h01, 16'(random_next())};

    // first capture and first snapshot of the served packets
    config_started = 1'b0;
    snapshot_started = 1'b0;
    clear_expected = 1'b0;
    captured = core_config;
    for (int index = fall_index; index <= fall_index + 2; index++) begin
      data = packet[index][15:0];
      if (packet[index][30] && packet[index][23:16] == 8'h01 && !config_started) begin
        config_started = 1'b1;
        captured = data & 16'h0003;
      end
      if (packet[index][30] && packet[index][23:16] == 8'h02 && data[1:0] != 2'b00 && !snapshot_started) begin
        snapshot_started = 1'b1;
        clear_expected = data[1];
      end
    end

    for (int index = 0; index < count; index++)
      number[index] = u_ring_master.send(packet[index]);
    #(fall - $realtime);
    ring_rst_n = 1'b0;
    #(low_time);
    ring_rst_n = 1'b1;
    u_ring_master.wait_response(number[count - 1]);

    for (int index = 0; index < count; index++) begin
      if (u_ring_master.response_served[number[index] % u_ring_master.HISTORY] != served[index])
        bench_fail($sformatf("bench: packet %0d of a reset burst served %0d, expected %0d (ring_rst_n low at %0.3f ns for %0.3f ns, taken at %0.3f ns)",
                             index, u_ring_master.response_served[number[index] % u_ring_master.HISTORY],
                             served[index], fall, low_time,
                             u_ring_master.response_time[number[index] % u_ring_master.HISTORY]));
      if (index > last_lost && u_ring_master.response_lost[number[index] % u_ring_master.HISTORY])
        bench_fail("bench: a packet after R4 was lost");
    end
    core_config = captured;
    if (clear_expected) begin
      products_base = u_scoreboard.products_done;
      tiles_base = tiles_completed;
      dropped_base = dropped_total;
      format_base = format_total;
      status_bits = 4'h0;
    end
  endtask

  // ACTIVE_CONFIG against the configuration the bench expects
  task automatic check_active_config(input string context_name);
    realtime write_time;
    realtime done_time;

    snapshot(1'b0, write_time, done_time);
    if (snap_config != core_config)
      bench_fail($sformatf("ACTIVE_CONFIG 0x%04h, expected 0x%04h (%s) at %0t", snap_config, core_config,
                           context_name, $time));
  endtask

  // With ENABLE 0 in use, waiting descriptors are held, then ENABLE is set.
  task automatic restore_enable(input string context_name);
    if (!core_config[0]) begin
      if (u_desc_source.size() > 0)
        check_descriptors_held(40);
      check_active_config(context_name);
      write_config(16'h0001 | (core_config & 16'h0002));
    end
  endtask

  task automatic run_ring_cleared();
    logic [15:0] status;

    ring_read(8'h03, status);
    run_read_snapshot();
    if (status != 16'h0 || snap_status != 16'h0 || snap_config != 16'h0 || snap_products != 0 || snap_tiles != 0 ||
        snap_dropped != 0 || snap_format != 0)
      bench_fail($sformatf("snapshot registers or SNAP_STATUS not cleared by the ring reset at %0t", $time));
  endtask

  task automatic test_ring_reset();
    int          number;
    realtime     write_time;
    realtime     done_time;

    configure_streams(10, 10, 90);
    write_config(16'h0003);

    // CLEAR is sent only in the idle rounds, where the counts it clears are known.
    for (int round = 0; round < 8; round++) begin
      note_progress(round < 5 ? "ring reset with traffic" : "ring reset with CLEAR");
      for (int product = 0; product < 3; product++)
        random_product(random_below(3), 17 * (product % 2), 34 + 17 * (product % 2), 500, 500, 0);
      if (round < 5) begin
        clock_cycles(50 + random_below(100));
      end else begin
        send_unknown_descriptor(6);
        wait_idle();
      end
      ring_reset_with_packets(round >= 5);
      check_ring_cleared();
      restore_enable("ring reset with packets");
      check_counts(1'b1);
    end

    note_progress("ring reset during a snapshot");
    for (int round = 0; round < 3; round++) begin
      random_product(random_below(3), 0, 0, 500, 500, 0);
      number = u_ring_master.send_access(1'b1, 8'h02, 16'h0001);
      u_ring_master.wait_response(number);
      #(5.0 + 25.0 * round + 5.0 * random_fraction());
      assert_ring_reset();
      wait_ring_reset_end();
      check_ring_cleared();
      check_counts(1'b0);
    end

    note_progress("ring reset during a capture");
    for (int round = 0; round < 3; round++) begin
      number = u_ring_master.send_access(1'b1, 8'h01, 16'h0001);
      u_ring_master.wait_response(number);
      #(5.0 + 20.0 * round + 5.0 * random_fraction());
      assert_ring_reset();
      wait_ring_reset_end();
      clock_cycles(100);
      snapshot(1'b0, write_time, done_time);
      if (snap_config != 16'h0001 && snap_config != 16'h0003)
        bench_fail($sformatf("ACTIVE_CONFIG 0x%04h after a ring reset during a capture at %0t", snap_config,
                             $time));
      core_config = snap_config;
      write_config(16'h0003);
    end

    note_progress("halt on error after a ring reset");
    assert_ring_reset();
    wait_ring_reset_end();
    send_unknown_descriptor(4);
    random_product(PASS_IGRAD, 0, 0, 500, 500, 0);
    clock_cycles(60);
    check_descriptors_held(200);
    clear_while_held();
    wait_idle();
    write_config(16'h0001);
  endtask

  // ===========================================================================
  // Both resets over the crossing handshakes
  // ===========================================================================
  task automatic run_handshakes_idle();
    logic [15:0] status;

    status = 16'h0003;
    for (int poll = 0; poll < 60 && status[1:0] != 2'b00; poll++)
      ring_read(8'h03, status);
    if (status[1:0] != 2'b00)
      bench_fail($sformatf("SNAP_STATUS stays 0x%04h after the resets at %0t", status, $time));
  endtask

  task automatic test_both_resets();
    string       handshake_names [0:1];
    logic [15:0] old_config;
    logic [15:0] new_value;
    realtime     write_time;
    realtime     done_time;
    real         offset;
    real         shift;
    int          number;
    int          variant;

    handshake_names = '{"resets during a capture", "resets during a snapshot"};
    configure_streams(20, 20, 70);

    // Variants: 0 core reset, 1 ring reset, 2 both with the ring reset
    // lasting past the core reset, 3 both with the ring reset first.
    for (int handshake = 0; handshake < 2; handshake++) begin
      for (int index = 0; index < 20; index++) begin
        note_progress(handshake_names[handshake]);
        variant = (index + handshake) % 4;
        offset = 4.1 * index + 2.0 * random_fraction();

        // random traffic first
        for (int product = 0; product < 2; product++)
          random_product(random_below(3), 17 * product, 120 + 17 * product, 500, 500, 0);
        clock_cycles(random_below(250));

        old_config = core_config;
        new_value = 16'(random_next());
        if (handshake == 0)
          number = u_ring_master.send_access(1'b1, 8'h01, new_value);
        else
          number = u_ring_master.send_access(1'b1, 8'h02, 16'h0001);
        u_ring_master.wait_response(number);
        #(offset);

        shift = (variant == 2) ? 15.0 + 10.0 * random_fraction() : 15.0 * random_fraction();
        fork
          begin
            if (variant == 3)
              #(shift);
            if (variant != 1)
              assert_core_reset();
          end
          begin
            if (variant == 2)
              #(shift);
            if (variant != 0)
              assert_ring_reset();
          end
        join
        wait_core_reset_end();
        wait_ring_reset_end();

        // configuration in use after the resets
        if (variant != 1) begin
          core_config = u_ring_master.config_value;
          check_capture_after_reset();
        end
        wait_handshakes_idle();
        snapshot(1'b0, write_time, done_time);
        if (variant == 1) begin
          if (snap_config != old_config && !(handshake == 0 && snap_config == (new_value & 16'h0003)))
            bench_fail($sformatf("ACTIVE_CONFIG 0x%04h after a ring reset, expected 0x%04h or the written value at %0t",
                                 snap_config, old_config, $time));
          core_config = snap_config;
        end else if (snap_config != core_config) begin
          bench_fail($sformatf("ACTIVE_CONFIG 0x%04h after a core reset, expected CONFIG 0x%04h at %0t (%s, variant %0d, CONFIG write at %0.3f ns, rst_n low at %0.3f ns, E4 at %0.3f ns, ring_rst_n low at %0.3f ns, R4 at %0.3f ns)",
                               snap_config, core_config, $time, handshake_names[handshake], variant,
                               u_ring_master.response_time[number % u_ring_master.HISTORY], core_reset_start_time, core_reset_end_time,
                               ring_reset_start_time, u_ring_master.reset_end_time));
        end

        if (!core_config[0]) begin
          if (u_desc_source.size() > 0)
            check_descriptors_held(40);
          write_config(16'h0001 | (core_config & 16'h0002));
        end
        check_counts(1'b0);
      end
    end
    write_config(16'h0001);
  endtask

  // ===========================================================================
  // CONFIG writes during a core reset
  // ===========================================================================
  // Times computed from an edge differ from $realtime by rounding.
  function automatic logic same_time(input realtime first, input realtime second);
    return first - second < 0.0001 && second - first < 0.0001;
  endfunction

  // A packet queued at a negedge with the queue empty is taken 1.5 ring
  // periods later.
  task automatic send_taken_after(input logic [31:0] packet, input realtime earliest, output int number);
    @(negedge ring_clk);
    while (!u_ring_master.queue_empty() || $realtime + 1.5 * RING_PERIOD_NS < earliest)
      @(negedge ring_clk);
    number = u_ring_master.send(packet);
  endtask

  // Core reset with CONFIG writes
  // A non-negative early value is served 1.5 to 10 ns before rst_n falls, so
  // its capture is still open at the fall. The late value is served 25 to
  // 40 ns after the fall. A LOAD, or two LOADs and their PRODUCT, are queued
  // at the rise of rst_n, so that desc_valid is 1 from E1.
  task automatic core_reset_with_config(input int early_value, input logic [15:0] late_value, input real low_ns,
                                        input logic with_product, output realtime late_time);
    logic [63:0] descriptor;
    realtime     early_time;
    realtime     fall;
    int          early_number;
    int          number;

    if (early_value >= 0) begin
      send_taken_after({2'b01, 6'd0, 8'h01, 16'(early_value)}, $realtime, early_number);
      early_time = $realtime + 1.5 * RING_PERIOD_NS;
      #(early_time - $realtime + 1.5 + 6.0 * random_fraction());
    end
    @(posedge clk);
    #(period_ns * (0.1 + 0.75 * random_fraction()));
    rst_n = 1'b0;
    fall = $realtime;

    send_taken_after({2'b01, 6'd0, 8'h01, late_value}, fall + 25.0 + 5.0 * random_fraction(), number);
    u_ring_master.wait_response(number);
    late_time = u_ring_master.response_time[number % u_ring_master.HISTORY];
    if (early_value >= 0 && (!same_time(u_ring_master.response_time[early_number % u_ring_master.HISTORY], early_time) ||
                             !u_ring_master.response_served[early_number % u_ring_master.HISTORY]))
      bench_fail("bench: the CONFIG write before the core reset was not served when planned");

    #(fall + low_ns - $realtime);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * random_fraction()));
    rst_n = 1'b1;

    make_tile(random_bitmap(500), 0);
    send_load(0, 0, 0);
    if (with_product) begin
      make_tile(random_bitmap(500), 0);
      send_load(1, 0, 0);
      descriptor = random_next();
      descriptor[63:60] = 4'h2;
      descriptor[57:56] = 2'(random_below(3));
      descriptor[15:0] = 16'h0000;
      u_desc_source.push(descriptor);
    end

    @(posedge clk);
    @(negedge clk);
    if (!desc_valid)
      bench_fail($sformatf("bench: no LOAD on desc_valid after E1 at %0t", $time));
    wait_core_reset_end();
    if (late_time + 2.0 * RING_PERIOD_NS > core_reset_end_time)
      bench_fail("bench: the CONFIG write during the core reset came less than two ring_clk cycles before E4");
  endtask

  // With ENABLE 0 written during the reset, desc_ready stays 0 from E4 on.
  task automatic check_held_after_reset(input int cycles, input logic [15:0] value, input realtime written);
    while (core_high_edges < 4)
      @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (desc_ready)
        bench_fail($sformatf("desc_ready is 1 at %0t, %0d cycles after E4, with CONFIG 0x%04h written during the core reset (rst_n low at %0.3f ns, CONFIG write at %0.3f ns, E4 at %0.3f ns)",
                             $time, cycle, value, core_reset_start_time, written, core_reset_end_time));
      @(negedge clk);
    end
    if (descriptors_accepted != 0)
      bench_fail($sformatf("%0d descriptors accepted after a core reset with ENABLE 0 written during it at %0t",
                           descriptors_accepted, $time));
    note_progress(step);
  endtask

  // With ENABLE 1 written during the reset, desc_ready rises within the
  // capture bound after E4.
  task automatic check_ready_after_reset(input logic [15:0] value, input realtime written);
    realtime deadline;
    realtime ready_time;

    while (core_high_edges < 4)
      @(negedge clk);
    deadline = core_reset_end_time + capture_bound();
    ready_time = -1.0;
    while (ready_time < 0.0 && $realtime < deadline + period_ns) begin
      if (desc_ready || descriptors_accepted > 0)
        ready_time = $realtime;
      else
        @(negedge clk);
    end
    if (ready_time < 0.0 || ready_time - 0.5 * period_ns > deadline)
      bench_fail($sformatf("desc_ready still 0 at %0t, 8 ring_clk plus 9 clk cycles after E4, with CONFIG 0x%04h written during the core reset (rst_n low at %0.3f ns, CONFIG write at %0.3f ns, E4 at %0.3f ns)",
                           $time, value, core_reset_start_time, written, core_reset_end_time));
  endtask

  // Snapshot after a core reset with ENABLE 0 in use
  task automatic check_snapshot_after_reset(input logic [15:0] value);
    realtime write_time;
    realtime done_time;

    snapshot(1'b0, write_time, done_time);
    if (snap_config != value)
      bench_fail($sformatf("ACTIVE_CONFIG 0x%04h after a core reset, expected 0x%04h written during it at %0t",
                           snap_config, value, $time));
    if (snap_status != 16'h0 || snap_products != 0 || snap_tiles != 0 || snap_dropped != 0 || snap_format != 0)
      bench_fail($sformatf("STATUS 0x%04h PRODUCTS %0d TILES %0d DROPPED %0d FORMAT_ERRORS %0d after a core reset with ENABLE 0 at %0t",
                           snap_status, snap_products, snap_tiles, snap_dropped, snap_format, $time));
  endtask

  task automatic test_config_during_reset();
    logic [15:0] value;
    realtime     written;

    configure_streams(0, 0, 100);
    for (int round = 0; round < 10; round++) begin
      note_progress("CONFIG write during a core reset");
      value = (round % 2 == 0) ? 16'h0000 : 16'h0002;
      write_config(16'h0001);
      wait_idle();
      wait_handshakes_idle();
      core_reset_with_config(-1, value, 100.0 + 100.0 * random_fraction(), 1'b0, written);
      check_held_after_reset(400, value, written);
      core_config = value;
      check_snapshot_after_reset(value);
      write_config(16'h0001);
      check_counts(1'b0);
    end
  endtask

  task automatic test_capture_across_reset();
    logic [15:0] early;
    logic [15:0] value;
    realtime     written;

    configure_streams(0, 0, 100);
    for (int round = 0; round < 10; round++) begin
      note_progress("capture open at a core reset");
      early = (round % 2 == 0) ? 16'h0003 : 16'h0001;
      value = (round % 4 < 2) ? 16'h0000 : 16'h0002;
      write_config(16'h0001);
      wait_idle();
      wait_handshakes_idle();
      core_reset_with_config(int'(early), value, 100.0 + 100.0 * random_fraction(), 1'b0, written);
      check_held_after_reset(400, value, written);
      core_config = value;
      check_snapshot_after_reset(value);
      write_config(16'h0001);
      check_counts(1'b0);
    end
  endtask

  // Odd rounds also leave a capture of ENABLE 0 open at the fall.
  task automatic test_enable_during_reset();
    logic [15:0] start;
    logic [15:0] value;
    realtime     written;
    int          early;

    configure_streams(0, 0, 100);
    for (int round = 0; round < 8; round++) begin
      note_progress("ENABLE written during a core reset");
      start = (round % 4 < 2) ? 16'h0000 : 16'h0002;
      value = (round % 4 == 1 || round % 4 == 2) ? 16'h0003 : 16'h0001;
      early = (round % 2 == 1) ? int'(start) ^ 2 : -1;
      write_config(start);
      wait_idle();
      wait_handshakes_idle();
      core_reset_with_config(early, value, 100.0 + 100.0 * random_fraction(), 1'b1, written);
      check_ready_after_reset(value, written);
      core_config = value;
      check_counts(1'b0);
      if (snap_products != 1 || snap_tiles != 2)
        bench_fail($sformatf("PRODUCTS %0d TILES %0d after a core reset with ENABLE written during it, expected 1 and 2 at %0t",
                             snap_products, snap_tiles, $time));
    end
  endtask

  // ===========================================================================
  // Ring reset asserted on a ring_clk edge
  // ===========================================================================
  realtime clk_edge_time;
  realtime ring_edge_time;

  initial begin
    clk_edge_time = 0.0;
    ring_edge_time = 0.0;
  end

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // First rising edge after a given time, counted from a known edge
  function automatic realtime edge_after(input realtime known_edge, input real period, input realtime moment);
    return known_edge + period * ($floor((moment - known_edge) / period + 1.0e-6) + 1.0);
  endfunction

  function automatic realtime ring_edge_after(input realtime moment);
    return edge_after(ring_edge_time, RING_PERIOD_NS, moment);
  endfunction

  // Values that a capture leaves in the core when it starts at an edge from
  // earliest to latest and ring_rst_n falls on reset_edge. A start up to the
  // second edge after the fall still takes effect, a later one does not.
  function automatic logic [3:0] capture_outcome(input realtime earliest, input realtime latest,
                                                 input realtime reset_edge, input logic [15:0] started,
                                                 input logic [15:0] stopped);
    realtime    last_start;
    logic [3:0] values;

    last_start = reset_edge + 2.0 * RING_PERIOD_NS + 0.001;
    values = '0;
    if (earliest < last_start)
      values[started[1:0]] = 1'b1;
    if (latest > last_start)
      values[stopped[1:0]] = 1'b1;
    return values;
  endfunction

  function automatic string value_list(input logic [3:0] values);
    string text;

    text = "";
    for (int value = 0; value < 4; value++) begin
      if (values[value] && text != "")
        text = {text, " or "};
      if (values[value])
        text = {text, $sformatf("0x%04h", value)};
    end
    return text;
  endfunction

  task automatic core_reset_from(input realtime start, input real low_ns, input real fall_phase,
                                 input real rise_phase);
    if (start > $realtime)
      #(start - $realtime);
    wait (rst_n);
    @(posedge clk);
    #(period_ns * fall_phase);
    rst_n = 1'b0;
    #(low_ns);
    @(posedge clk);
    #(period_ns * rise_phase);
    rst_n = 1'b1;
  endtask

  // Ring reset in the time step of a ring_clk edge, with an optional core
  // reset that overlaps it and ends after R4
  task automatic ring_reset_on_edge(input realtime edge_time, input real ring_low, input logic overlap,
                                    input real core_offset, input real core_low, input real fall_phase,
                                    input real rise_phase);
    fork
      begin
        if (edge_time - $realtime > 0.5 * RING_PERIOD_NS)
          #(edge_time - $realtime - 0.5 * RING_PERIOD_NS);
        @(posedge ring_clk);
        ring_rst_n = 1'b0;
        if (!same_time($realtime, edge_time))
          bench_fail("bench: the ring reset missed its edge");
        #(ring_low);
        ring_rst_n = 1'b1;
      end
      begin
        if (overlap)
          core_reset_from(edge_time + core_offset, core_low, fall_phase, rise_phase);
      end
    join
  endtask

  // Round names by kind
  string edge_round_names [0:4];

  initial
    edge_round_names = '{"ring reset on a CONFIG write", "ring reset on a COMMAND",
                         "ring reset on a COMMAND with CLEAR", "ring reset around a pending capture",
                         "ring reset around the capture after a core reset"};

  // Zero-delay simulation resolves ring_rst_n falling in the same time step
  // as a ring_clk edge with the edge first. The synchronizer clears its first
  // stages with nonblocking assignments, so the flops behind them still
  // sample them high at that edge. The edge is then the last one before the
  // fall, its packet or capture start takes effect, and the next two edges
  // are served as well. Packets 1 and 2 of kinds 0 to 2 check those two
  // edges, and packet 3 checks that the third is lost.
  //
  // The edge that starts the capture of kinds 3 and 4 is not seen at the
  // ports, so these kinds move the reset edge by one ring_clk cycle per
  // round, kind 3 from the edge that serves the second CONFIG write and kind
  // 4 from the last edge before E4. Where the start edge may lie on either
  // side of the second edge after the fall, both outcomes are accepted, and
  // no other value. With overlap, a core reset overlaps the ring reset and
  // ends after R4, after which the core's configuration must be CONFIG.
  task automatic edge_reset_round(input int kind, input int offset, input logic overlap);
    logic [15:0] choices [0:2];
    logic [31:0] packet [0:3];
    logic [15:0] held [$];
    int          number [0:3];
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [15:0] command;
    logic [3:0]  allowed;
    logic        clear_expected;
    logic        was_held;
    string       name;
    realtime     first_edge;
    realtime     edge_time;
    realtime     earliest;
    realtime     latest;
    realtime     rise_time;
    realtime     end_time;
    realtime     write_time;
    realtime     done_time;
    real         ring_low;
    real         core_offset;
    real         core_low;
    real         fall_phase;
    real         rise_phase;
    int          count;

    name = edge_round_names[kind];
    if (overlap)
      name = {name, " with a core reset"};
    note_progress(name);

    // counts and STATUS to clear, with CONFIG 0x0001 in use
    write_config(16'h0001);
    random_product(random_below(3), 0, 0, 500, 500, 0);
    send_unknown_descriptor(7);
    wait_idle();
    wait_handshakes_idle();

    choices = '{16'h0000, 16'h0002, 16'h0003};
    first_value = choices[random_below(3)];
    second_value = (first_value == 16'h0003) ? 16'h0000 : first_value + 16'h0001;
    ring_low = 2.0 * RING_PERIOD_NS + 0.51 + 8.5 * random_fraction();
    core_offset = (kind == 4) ? 2.0 + 10.0 * random_fraction() : -12.0 + 24.0 * random_fraction();
    core_low = 90.0 + 40.0 * random_fraction();
    fall_phase = 0.1 + 0.75 * random_fraction();
    rise_phase = 0.2 + 0.6 * random_fraction();
    held = '{16'h0001};
    allowed = 4'b0010;
    clear_expected = 1'b0;
    count = 4;

    case (kind)
      0: begin
        packet = '{{2'b01, 6'd0, 8'h01, first_value}, {2'b01, 6'd0, 8'h02, 16'h0003},
                   {2'b00, 6'd0, 8'h00, 16'h0000}, {2'b01, 6'd0, 8'h01, second_value}};
        held.push_back(first_value);
        allowed = 4'b0001 << first_value[1:0];
        clear_expected = 1'b1;
      end
      1: begin
        packet = '{{2'b01, 6'd0, 8'h02, 16'h0001}, {2'b00, 6'd0, 8'h01, 16'h0000},
                   {2'b01, 6'd0, 8'h01, first_value}, {2'b01, 6'd0, 8'h02, 16'h0003}};
        held.push_back(first_value);
        allowed = 4'b0001 << first_value[1:0];
      end
      2: begin
        command = 16'(2 + random_below(2));
        packet = '{{2'b01, 6'd0, 8'h02, command}, {2'b00, 6'd0, 8'h01, 16'h0000},
                   {2'b00, 6'd0, 8'h00, 16'h0000}, {2'b01, 6'd0, 8'h01, first_value}};
        clear_expected = 1'b1;
      end
      3: begin
        packet = '{{2'b01, 6'd0, 8'h01, first_value}, {2'b01, 6'd0, 8'h01, second_value},
                   {2'b00, 6'd0, 8'h00, 16'h0000}, {2'b00, 6'd0, 8'h00, 16'h0000}};
        held.push_back(first_value);
        held.push_back(second_value);
        count = 2;
      end
      default: begin
        first_value = (first_value == 16'h0000) ? 16'h0003 : first_value;
        write_config(first_value);
        wait_handshakes_idle();
        held.push_back(first_value);
        count = 0;
      end
    endcase

    // stimulus up to the edge, and the resets
    if (kind <= 3) begin
      @(negedge ring_clk);
      if (!u_ring_master.queue_empty())
        bench_fail("bench: ring packets still queued before an edge-coincident reset");
      for (int index = 0; index < count; index++)
        number[index] = u_ring_master.send(packet[index]);
      first_edge = $realtime + 1.5 * RING_PERIOD_NS;
      edge_time = first_edge;
    end
    if (kind == 3) begin
      edge_time = first_edge + (1 + offset) * RING_PERIOD_NS;

      // The acknowledge of the first capture crosses to ring_clk twice, in
      // two edges each or three if its synchronizer resolves late, so the
      // pending capture starts five to seven edges after the second write.
      earliest = first_edge + 6.0 * RING_PERIOD_NS;
      latest = first_edge + 8.0 * RING_PERIOD_NS;
    end else if (kind == 4) begin
      // The core reset is planned ahead, so that the sweep can start at the
      // last ring_clk edge before E4, which is past by the time E4 is seen.
      @(posedge clk);
      #(period_ns * (0.1 + 0.75 * random_fraction()));
      rst_n = 1'b0;
      rise_time = $realtime + 4.0 * RING_PERIOD_NS + 0.01;
      end_time = edge_after(clk_edge_time, period_ns, rise_time) + 3.0 * period_ns;
      first_edge = ring_edge_after(end_time) - RING_PERIOD_NS;
      edge_time = first_edge + offset * RING_PERIOD_NS;
      if (edge_time < end_time)
        core_offset = core_offset + end_time - edge_time;

      // The need is raised at E5, and the capture starts on the third ring_clk
      // edge after it, or the fourth if a synchronizer resolves late. An edge
      // in the time step of E5 may count as after it.
      earliest = ring_edge_after(end_time + period_ns - 0.001) + 2.0 * RING_PERIOD_NS;
      latest = ring_edge_after(end_time + period_ns) + 3.0 * RING_PERIOD_NS;
    end
    fork
      ring_reset_on_edge(edge_time, ring_low, overlap, core_offset, core_low, fall_phase, rise_phase);
      begin
        if (kind == 4) begin
          #(rise_time - $realtime);
          rst_n = 1'b1;
          wait (core_high_edges >= 4);
          if (!same_time(core_reset_end_time, end_time))
            bench_fail($sformatf("bench: E4 at %0.3f ns, planned at %0.3f ns", core_reset_end_time, end_time));
        end
      end
    join
    wait_core_reset_end();
    wait_ring_reset_end();

    // packets around the edge
    if (count > 0)
      u_ring_master.wait_response(number[count - 1]);
    if (kind <= 2) begin
      for (int index = 0; index < count; index++)
        if (u_ring_master.response_served[number[index] % u_ring_master.HISTORY] != (index < 3))
          bench_fail($sformatf("bench: packet %0d around an edge-coincident ring reset served %0d", index,
                               u_ring_master.response_served[number[index] % u_ring_master.HISTORY]));
    end else if (kind == 3) begin
      for (int index = 0; index < count; index++)
        if (!u_ring_master.response_served[number[index] % u_ring_master.HISTORY] ||
            !same_time(u_ring_master.response_time[number[index] % u_ring_master.HISTORY],
                       first_edge + index * RING_PERIOD_NS))
          bench_fail($sformatf("bench: CONFIG write %0d before a pending capture not served when planned", index));
    end
    if (clear_expected) begin
      products_base = u_scoreboard.products_done;
      tiles_base = tiles_completed;
      dropped_base = dropped_total;
      format_base = format_total;
      status_bits = 4'h0;
    end

    // configuration in use
    if (overlap) begin
      core_config = u_ring_master.config_value;
      allowed = 4'b0001 << core_config[1:0];
      check_capture_after_reset();
    end else if (kind == 3) begin
      allowed = capture_outcome(earliest, latest, edge_time, second_value, first_value);
    end else if (kind == 4) begin
      allowed = capture_outcome(earliest, latest, edge_time, first_value, u_ring_master.config_value);
    end
    wait_handshakes_idle();
    check_ring_cleared();
    snapshot(1'b0, write_time, done_time);
    was_held = 1'b0;
    foreach (held[index])
      was_held = was_held || snap_config == held[index];
    if (!was_held)
      bench_fail($sformatf("ACTIVE_CONFIG 0x%04h is no value that CONFIG held (%s, ring_rst_n low at %0.3f ns) at %0t",
                           snap_config, name, edge_time, $time));
    if (snap_config[15:2] != 14'h0 || !allowed[snap_config[1:0]])
      bench_fail($sformatf("ACTIVE_CONFIG 0x%04h, expected %s (%s, offset %0d, ring_rst_n low at %0.3f ns, rst_n low at %0.3f ns, E4 at %0.3f ns) at %0t",
                           snap_config, value_list(allowed), name, offset, edge_time, core_reset_start_time,
                           core_reset_end_time, $time));
    core_config = snap_config;
    restore_enable(name);
    check_counts(1'b0);
  endtask

  // Reset edges of a sweep, enough to pass the landing of the capture
  localparam int SWEEP_EDGES = 12;

  task automatic test_ring_reset_on_edge();
    configure_streams(10, 10, 90);
    for (int overlap = 0; overlap < 2; overlap++) begin
      for (int kind = 0; kind < 3; kind++)
        edge_reset_round(kind, 0, overlap == 1);
      for (int offset = 0; offset < SWEEP_EDGES; offset++)
        edge_reset_round(3, offset, overlap == 1);
    end
    write_config(16'h0001);
  endtask

  task automatic test_ring_reset_on_need();
    configure_streams(10, 10, 90);
    for (int overlap = 0; overlap < 2; overlap++)
      for (int offset = 0; offset < SWEEP_EDGES; offset++)
        edge_reset_round(4, offset, overlap == 1);
    write_config(16'h0001);
  endtask

  // ===========================================================================
  // Ring writes to CONFIG and counter snapshots
  // ===========================================================================
  task automatic test_ring_config();
    logic [15:0] data;
    logic [15:0] value [0:5];
    logic [15:0] previous;
    logic [15:0] status;
    logic        allowed;
    realtime     write_time;
    realtime     done_time;
    realtime     deadline;
    int          number;
    int          length;
    int          last;

    configure_streams(10, 10, 80);

    note_progress("ring protocol");
    ring_read(8'h00, data);
    ring_read(8'h02, data);
    ring_read(8'h06, data);
    ring_read(8'h07, data);
    ring_read(8'h10, data);
    ring_read(8'h3C, data);
    ring_read(8'hFF, data);
    ring_write(8'h00, 16'h1234);
    ring_write(8'h06, 16'hFFFF);
    ring_write(8'h80, 16'hFFFF);
    ring_read(8'h00, data);
    ring_read(8'h06, data);
    last = u_ring_master.send({2'b00, 6'd1, 8'h01, 16'h0000});
    last = u_ring_master.send({2'b01, 6'd5, 8'h01, 16'h0000});
    last = u_ring_master.send({2'b01, 6'd63, 8'h01, 16'h0002});
    last = u_ring_master.send({2'b11, 6'd0, 8'h01, 16'h0000});
    last = u_ring_master.send({2'b10, 6'd0, 8'h01, 16'h5A5A});
    last = u_ring_master.send({2'b11, 6'd9, 8'h02, 16'h0003});
    u_ring_master.wait_response(last);
    ring_read(8'h01, data);
    write_config(16'hFFFD);
    ring_read(8'h01, data);
    check_counts(1'b0);

    note_progress("CONFIG write bursts");
    for (int burst = 0; burst < 12; burst++) begin
      random_product(random_below(3), 17 * (burst % 2), 17 * (burst % 2), 500, 500, 0);
      clock_cycles(random_below(200));
      #(RING_PERIOD_NS * random_fraction());
      previous = core_config;
      length = 2 + random_below(4);
      for (int index = 0; index < length; index++) begin
        value[index] = 16'(random_next());
        if (index == length - 1 && random_below(3) == 0)
          value[index][0] = 1'b0;
        else if (index == length - 1)
          value[index][0] = 1'b1;
        number = u_ring_master.send_access(1'b1, 8'h01, value[index]);
      end
      last = u_ring_master.send_access(1'b1, 8'h02, 16'h0001);
      u_ring_master.wait_response(last);
      write_time = u_ring_master.response_time[number % u_ring_master.HISTORY];

      // the copy taken during the burst is a value that CONFIG held
      status = 16'h0001;
      while (status[0])
        ring_read(8'h03, status);
      read_snapshot_registers();
      allowed = snap_config == previous;
      for (int index = 0; index < length; index++)
        allowed = allowed || snap_config == (value[index] & 16'h0003);
      if (!allowed)
        bench_fail($sformatf("ACTIVE_CONFIG 0x%04h during a CONFIG burst is no value that CONFIG held at %0t",
                             snap_config, $time));

      // the last value is in use within the bound
      deadline = write_time + capture_bound();
      while ($realtime < deadline)
        @(posedge clk);
      core_config = value[length - 1] & 16'h0003;
      if (!core_config[0]) begin
        @(negedge clk);
        check_descriptors_held(20);
      end
      check_counts_in_traffic(1'b0);
      if (snap_config != core_config)
        bench_fail($sformatf("ACTIVE_CONFIG 0x%04h, expected 0x%04h after the last CONFIG write at %0t",
                             snap_config, core_config, $time));
      if (!core_config[0])
        write_config(16'h0001);
    end
    wait_idle();

    note_progress("counters in traffic");
    for (int round = 0; round < 6; round++) begin
      for (int product = 0; product < 4; product++)
        random_product(random_below(3), 17 * (product % 2), 50 + 17 * (product % 2), 500, 500, 0);
      clock_cycles(100 + random_below(500));
      check_counts_in_traffic(round % 2 == 1);
    end
    check_counts(1'b1);

    note_progress("COMMAND while busy");
    random_product(PASS_FWD, 0, 0, 500, 500, 0);
    wait_idle();
    number = u_ring_master.send_access(1'b1, 8'h02, 16'h0001);
    last = u_ring_master.send_access(1'b1, 8'h02, 16'h0002);
    u_ring_master.wait_response(last);
    status = 16'h0001;
    while (status[0])
      ring_read(8'h03, status);
    check_counts(1'b0);
    write_config(16'h0001);
  endtask

  // ===========================================================================
  // Lane drift in back-to-back WGRAD products
  // ===========================================================================
  // Columns dealt to one lane are full and those of another lane are empty,
  // for four, five and six lanes.
  function automatic logic [255:0] drift_bitmap(input int lanes, input int dense, input int empty);
    logic [255:0] bitmap;

    bitmap = random_bitmap(500);
    for (int element = 0; element < 256; element++) begin
      if ((element % 16) % lanes == dense)
        bitmap[element] = 1'b1;
      else if ((element % 16) % lanes == empty)
        bitmap[element] = 1'b0;
    end
    return bitmap;
  endfunction

  task automatic test_drift();
    int slot;
    int dense;
    int empty;
    int pass;

    configure_streams(0, 0, 100);
    note_progress("lane drift");
    for (int lanes = 4; lanes <= 6; lanes++) begin
      for (int product = 0; product < 8; product++) begin
        slot = 17 * (product % 2);
        dense = (product % 2 == 0) ? 0 : lanes - 1;
        empty = (product % 2 == 0) ? lanes - 1 : 0;
        pass = (product < 6) ? PASS_WGRAD : product % 2;
        load_random(0, 70 + slot, 1000, 2);
        load_bitmap(1, 200 + slot, drift_bitmap(lanes, dense, empty), 2, 0);
        send_product(pass, 70 + slot, 200 + slot);
      end
    end
    check_counts(1'b1);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    read_arguments();
    random_state = 64'h5DEE_CE66_D1CE_4E5B ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random_next());
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("sge_tb: test %s seed %0d period %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns,
             ring_offset_ns);

    start_up();
    case (test_name)
      "workload":             test_workload();
      "directed":             test_directed();
      "stalls":               test_stalls();
      "special":              test_special();
      "zero_sums":            test_zero_sums();
      "errors":               test_errors();
      "core_reset":           test_core_reset();
      "ring_reset":           test_ring_reset();
      "both_resets":          test_both_resets();
      "ring_config":          test_ring_config();
      "config_during_reset":  test_config_during_reset();
      "capture_across_reset": test_capture_across_reset();
      "enable_during_reset":  test_enable_during_reset();
      "ring_reset_on_edge":   test_ring_reset_on_edge();
      "ring_reset_on_need":   test_ring_reset_on_need();
      "drift":                test_drift();
      default:                bench_fail($sformatf("unknown test %s", test_name));
    endcase

    note_progress("final check");
    check_counts(1'b0);
    if (u_scoreboard.outstanding() != 0)
      bench_fail("products still outstanding at the end");
    $display("sge_tb: %0d products checked, %0d descriptors, %0.1f us", u_scoreboard.completion_cycle.size(),
             descriptor_sequence, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
