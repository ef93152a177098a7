// -----------------------------------------------------------------------------
// sge_tb_scoreboard.sv  Result sink and per-product result checker
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module sge_tb_scoreboard
  import sge_tb_arith::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  logic [255:0] res_tdata,
  input  logic [20:0]  res_tuser,
  input  logic         res_tvalid,
  input  logic         res_tlast,
  output logic         res_tready
);

  // expected products, oldest first
  logic [8191:0] expected_result [$];
  logic [15:0]   expected_tag [$];
  int            expected_sequence [$];
  int            expected_pass [$];

  // completed products, for the throughput figures
  longint        completion_cycle [$];
  int            completion_pass [$];

  logic [255:0]  sampled_data;
  logic [20:0]   sampled_user;
  logic          sampled_valid;
  logic          sampled_last;
  logic          held;
  logic [31:0]   seen;
  int            beat_count;
  int            ready_percent;
  int            products_done;
  int            proven_sequence;
  int            beats_accepted;
  longint        cycle;
  logic [63:0]   random_state;

  initial begin
    res_tready = 1'b0;
    sampled_data = '0;
    sampled_user = '0;
    sampled_valid = 1'b0;
    sampled_last = 1'b0;
    held = 1'b0;
    seen = '0;
    beat_count = 0;
    ready_percent = 100;
    products_done = 0;
    proven_sequence = 0;
    beats_accepted = 0;
    cycle = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
  end

  function automatic void configure(input int percent, input logic [63:0] seed);
    ready_percent = percent;
    random_state = seed | 64'h1;
  endfunction

  function automatic void expect_product(input int number, input logic [15:0] tag, input int pass,
                                         input logic [8191:0] result);
    expected_result.push_back(result);
    expected_tag.push_back(tag);
    expected_sequence.push_back(number);
    expected_pass.push_back(pass);
  endfunction

  function automatic int outstanding();
    return expected_tag.size();
  endfunction

  function automatic void clear_counts();
    products_done = 0;
  endfunction

  function automatic int random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[31:0] % 100);
  endfunction

  // ---------------------------------------------------------------------------
  // Beat sampling and hold check
  // ---------------------------------------------------------------------------
  // A beat offered and not taken must stay unchanged until it is taken.
  always @(negedge clk) begin
    if (checking && rst_n && held) begin
      if (!res_tvalid)
        bench_fail($sformatf("res_tvalid dropped before the beat was taken at %0t", $time));
      if (res_tdata != sampled_data || res_tuser != sampled_user || res_tlast != sampled_last)
        bench_fail($sformatf("result beat changed while res_tready was 0 at %0t", $time));
    end
    sampled_data <= res_tdata;
    sampled_user <= res_tuser;
    sampled_valid <= res_tvalid;
    sampled_last <= res_tlast;
  end

  // ---------------------------------------------------------------------------
  // Beat check
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    logic [8191:0] expected_product;
    logic [255:0] expected_beat;
    int           column;
    int           half;
    int           index;

    if (!rst_n) begin
      expected_result.delete();
      expected_tag.delete();
      expected_sequence.delete();
      expected_pass.delete();
      seen <= '0;
      beat_count <= 0;
      held <= 1'b0;
      products_done <= 0;
    end else begin
      cycle <= cycle + 1;
      held <= sampled_valid && !res_tready;

      if (checking && sampled_valid && res_tready) begin
        column = int'(sampled_user[19:16]);
        half = int'(sampled_user[20]);
        index = 2*column + half;
        beats_accepted <= beats_accepted + 1;

        if (expected_tag.size() == 0)
          bench_fail($sformatf("result beat with no product outstanding at %0t", $time));
        if (sampled_user[15:0] != expected_tag[0])
          bench_fail($sformatf("result tag 0x%04h, expected 0x%04h at %0t", sampled_user[15:0], expected_tag[0], $time));
        if (seen[index])
          bench_fail($sformatf("column %0d half %0d returned twice in product 0x%04h at %0t", column, half,
                               expected_tag[0], $time));
        if (sampled_last != (beat_count == 31))
          bench_fail($sformatf("res_tlast %0d on beat %0d of product 0x%04h at %0t", sampled_last, beat_count + 1,
                               expected_tag[0], $time));

        expected_product = expected_result[0];
        expected_beat = expected_product[256*index +: 256];
        for (int q = 0; q < 8; q++) begin
          if (sampled_data[32*q +: 32] != expected_beat[32*q +: 32])
            bench_fail($sformatf("C[%0d][%0d] of product 0x%04h (pass %0d) is 0x%08h, expected 0x%08h at %0t",
                                 8*half + q, column, expected_tag[0], expected_pass[0], sampled_data[32*q +: 32],
                                 expected_beat[32*q +: 32], $time));
        end

        if (beat_count == 0)
          proven_sequence <= expected_sequence[0];
        if (beat_count == 31) begin
          completion_cycle.push_back(cycle);
          completion_pass.push_back(expected_pass[0]);
          void'(expected_result.pop_front());
          void'(expected_tag.pop_front());
          void'(expected_sequence.pop_front());
          void'(expected_pass.pop_front());
          seen <= '0;
          beat_count <= 0;
          products_done <= products_done + 1;
        end else begin
          seen[index] <= 1'b1;
          beat_count <= beat_count + 1;
        end
      end

      res_tready <= (ready_percent >= 100) || (random_percent() < ready_percent);
    end
  end

endmodule
