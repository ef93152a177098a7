// -----------------------------------------------------------------------------
// sge_tb_ring_master.sv  Register ring master and packet checker
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module sge_tb_ring_master
  import sge_tb_arith::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        checking,
  output logic [31:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_valid
);

  localparam logic [15:0] ID_VALUE = 16'h5347;

  // packets waiting to be sent, one per ring_clk cycle
  logic [31:0] send_queue [$];

  // outcome of the latest packets, by their number in sending order
  localparam int HISTORY = 1024;

  logic [31:0] response_data [0:HISTORY-1];
  logic        response_lost [0:HISTORY-1];
  logic        response_served [0:HISTORY-1];
  realtime     response_time [0:HISTORY-1];

  logic [31:0] flight_expected;
  logic [31:0] flight_mask;
  logic        flight_valid;
  int          flight_number;
  int          packets_taken;
  int          packets_queued;
  int          responses;
  int          high_edges;
  int          fall_edges;
  logic [15:0] config_value;
  realtime     reset_end_time;
  realtime     fall_time;
  realtime     rise_time;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    flight_expected = '0;
    flight_mask = '0;
    flight_valid = 1'b0;
    flight_number = 0;
    packets_taken = 0;
    packets_queued = 0;
    responses = 0;
    high_edges = 0;
    fall_edges = 1000;
    config_value = 16'h0001;
    reset_end_time = 0.0;
    fall_time = -1.0;
    rise_time = -1.0;
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  function automatic int send(input logic [31:0] packet);
    send_queue.push_back(packet);
    packets_queued = packets_queued + 1;
    send = packets_queued - 1;
  endfunction

  function automatic int send_access(input logic write, input logic [7:0] address, input logic [15:0] data);
    send_access = send({1'b0, write, 6'd0, address, data});
  endfunction

  function automatic logic queue_empty();
    return send_queue.size() == 0;
  endfunction

  task automatic wait_response(input int number);
    wait (responses > number);
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_data);
    int number;

    number = send_access(write, address, data);
    wait_response(number);
    if (response_lost[number % HISTORY])
      bench_fail("ring packet lost outside a ring reset");
    read_data = response_data[number % HISTORY][15:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] unused;

    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] data);
    access(1'b0, address, 16'h0000, data);
  endtask

  // ---------------------------------------------------------------------------
  // Send and predict
  // ---------------------------------------------------------------------------
  // The node's own reset follows ring_rst_n by two ring_clk edges, so packets
  // taken at the first two edges after the fall are still served, though
  // ring_out_valid hides them. From the third edge up to R4 they are lost and
  // CONFIG is held at 0x0001.
  always @(negedge ring_rst_n) begin
    fall_time = $realtime;
    fall_edges = 0;
  end

  always @(posedge ring_rst_n)
    rise_time = $realtime;

  // The level at an edge is taken from the recorded times, not from
  // ring_rst_n itself, so an assertion in the same time step as an edge
  // counts as coming after that edge whichever process runs first. The
  // node's synchronizer resolves it in the same order.
  always @(posedge ring_clk) begin
    logic        taken;
    logic [31:0] packet;
    logic [31:0] expected;
    logic [31:0] mask;
    logic        low;
    logic        served;

    taken = ring_in_valid;
    packet = ring_in_data;

    low = fall_time >= 0.0 && fall_time < $realtime && !(rise_time > fall_time && rise_time < $realtime);
    if (low) begin
      high_edges = 0;
      if (fall_edges < 1000)
        fall_edges = fall_edges + 1;
      served = fall_edges <= 2;
    end else begin
      if (high_edges == 3)
        reset_end_time = $realtime;
      if (high_edges < 1000)
        high_edges = high_edges + 1;
      served = high_edges > 4;
    end
    if (low ? fall_edges >= 3 : high_edges <= 4)
      config_value = 16'h0001;

    flight_valid <= 1'b0;
    if (taken) begin
      response_time[packets_taken % HISTORY] = $realtime;
      response_served[packets_taken % HISTORY] = served;
      expected = packet;
      mask = '1;
      if (!packet[31] && packet[29:24] != 6'd0) begin
        expected[29:24] = packet[29:24] - 6'd1;
      end else if (!packet[31]) begin
        expected[31] = 1'b1;
        if (packet[30]) begin
          if (served && packet[23:16] == 8'h01)
            config_value = packet[15:0] & 16'h0003;
        end else begin
          case (packet[23:16])
            8'h00: expected[15:0] = ID_VALUE;
            8'h01: expected[15:0] = config_value;
            8'h03: mask[1:0] = 2'b00;
            8'h04: mask[3:0] = 4'h0;
            8'h05: mask[1:0] = 2'b00;
            8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: mask[15:0] = 16'h0000;
            default: expected[15:0] = 16'h0000;
          endcase
        end
      end

      // ring_out_valid stays 0 up to R4, even where ring_rst_n rises before
      // the packet would leave.
      if (!served || low) begin
        response_lost[packets_taken % HISTORY] = 1'b1;
        response_data[packets_taken % HISTORY] = '0;
        responses = responses + 1;
      end else begin
        response_lost[packets_taken % HISTORY] = 1'b0;
        flight_valid <= 1'b1;
        flight_expected <= expected;
        flight_mask <= mask;
        flight_number <= packets_taken;
      end
      packets_taken = packets_taken + 1;
    end

    if (send_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= send_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  always @(negedge ring_clk) begin
    if (checking) begin
      if (!ring_rst_n && ring_out_valid)
        bench_fail($sformatf("ring_out_valid is 1 during a ring reset at %0t", $time));
      if (ring_rst_n && ring_out_valid != flight_valid)
        bench_fail($sformatf("ring_out_valid is %0d, expected %0d at %0t", ring_out_valid, flight_valid, $time));
      if (ring_rst_n && flight_valid && ((ring_out_data ^ flight_expected) & flight_mask) != 0)
        bench_fail($sformatf("ring packet out 0x%08h, expected 0x%08h (mask 0x%08h) at %0t", ring_out_data,
                             flight_expected, flight_mask, $time));
    end
    // A ring reset before the packet leaves loses it.
    if (flight_valid) begin
      response_lost[flight_number % HISTORY] = !ring_rst_n;
      response_data[flight_number % HISTORY] = ring_out_data;
      responses = responses + 1;
    end
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (checking && ring_out_valid)
      bench_fail($sformatf("ring_out_valid not cleared at the ring reset at %0t", $time));
  end

endmodule
