// -----------------------------------------------------------------------------
// sge_loader.sv  Tile framing and operand buffer writes
// -----------------------------------------------------------------------------

module sge_loader (
  input  logic         clk,
  input  logic         reset,

  // Tile stream
  input  logic [255:0] tile_tdata,
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  output logic         tile_accept_ready,

  // LOAD from the scheduler
  input  logic         load_valid,
  input  logic         load_buffer,
  input  logic [7:0]   load_address,
  output logic         load_ready,
  output logic         load_complete,

  // Operand buffer writes
  output logic         write_valid_a,
  output logic         write_valid_b,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_ready_a,
  input  logic         write_ready_b,
  input  logic         write_idle_a,
  input  logic         write_idle_b,

  // Events
  output logic         event_tile_loaded,
  output logic         event_format_error,
  output logic         event_early_tlast,
  output logic         event_missing_tlast
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_BITMAP,
    PHASE_ROW_COUNT,
    PHASE_TILE_COUNT,
    PHASE_VALUES,
    PHASE_FINISH
  } phase_t;

  phase_t       phase;
  logic         target;
  logic [7:0]   next_address;
  logic [4:0]   remaining;
  logic         bitmap_last;
  logic         early_tlast;
  logic         missing_tlast;

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic         input_valid;
  logic [255:0] input_data;
  logic [7:0]   input_address;
  logic         write_accept;
  logic         input_free;
  logic         beat_take;

  assign write_accept      = input_valid & (target ? write_ready_b : write_ready_a);
  assign input_free        = ~input_valid | write_accept;
  assign tile_accept_ready = ((phase == PHASE_BITMAP) | (phase == PHASE_VALUES)) & input_free;
  assign beat_take         = tile_tvalid & tile_accept_ready;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else if (beat_take)
      input_valid <= 1'b1;
    else if (write_accept)
      input_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      input_data    <= tile_tdata;
      input_address <= next_address;
    end
  end

  assign write_valid_a = input_valid & ~target;
  assign write_valid_b = input_valid & target;
  assign write_address = input_address;
  assign write_data    = input_data;

  // ===========================================================================
  // Tile length
  // ===========================================================================

  // Row counts of the bitmap beat, summed one cycle later
  logic [15:0][4:0] row_count;
  logic [8:0]       set_count;
  logic [4:0]       value_beats;

  function automatic logic [4:0] count_row(input logic [15:0] row);
    logic [4:0] count;
    count = '0;
    for (int c = 0; c < 16; c++)
      count = count + 5'(row[c]);
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (phase == PHASE_ROW_COUNT) begin
      for (int r = 0; r < 16; r++)
        row_count[r] <= count_row(input_data[16*r+:16]);
    end
  end

  always_comb begin
    set_count = '0;
    for (int r = 0; r < 16; r++)
      set_count = set_count + 9'(row_count[r]);
  end

  assign value_beats = 5'((set_count + 9'd15) >> 4);

  // ===========================================================================
  // Framing
  // ===========================================================================

  logic target_idle;
  logic finish;

  assign target_idle = target ? write_idle_b : write_idle_a;
  assign finish      = (phase == PHASE_FINISH) & ~input_valid & target_idle;
  assign load_ready  = (phase == PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (load_valid)
            phase <= PHASE_BITMAP;
        end
        PHASE_BITMAP: begin
          if (beat_take)
            phase <= PHASE_ROW_COUNT;
        end
        PHASE_ROW_COUNT: begin
          phase <= PHASE_TILE_COUNT;
        end
        PHASE_TILE_COUNT: begin
          if (value_beats == 5'd0)
            phase <= PHASE_FINISH;
          else
            phase <= PHASE_VALUES;
        end
        PHASE_VALUES: begin
          if (beat_take && remaining == 5'd1)
            phase <= PHASE_FINISH;
        end
        PHASE_FINISH: begin
          if (finish)
            phase <= PHASE_IDLE;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Load fields and tlast checks
  always_ff @(posedge clk) begin
    if (load_valid && load_ready) begin
      target        <= load_buffer;
      next_address  <= load_address;
      early_tlast   <= 1'b0;
      missing_tlast <= 1'b0;
    end else begin
      if (beat_take)
        next_address <= next_address + 8'd1;

      if (phase == PHASE_BITMAP)
        bitmap_last <= tile_tlast;

      if (phase == PHASE_TILE_COUNT) begin
        remaining <= value_beats;
        if (value_beats == 5'd0)
          missing_tlast <= ~bitmap_last;
        else
          early_tlast <= bitmap_last;
      end

      if (phase == PHASE_VALUES && beat_take) begin
        remaining <= remaining - 5'd1;
        if (remaining == 5'd1)
          missing_tlast <= missing_tlast | ~tile_tlast;
        else
          early_tlast <= early_tlast | tile_tlast;
      end
    end
  end

  // ===========================================================================
  // Completion and events
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      load_complete       <= 1'b0;
      event_tile_loaded   <= 1'b0;
      event_format_error  <= 1'b0;
      event_early_tlast   <= 1'b0;
      event_missing_tlast <= 1'b0;
    end else begin
      load_complete       <= finish;
      event_tile_loaded   <= finish;
      event_format_error  <= finish & (early_tlast | missing_tlast);
      event_early_tlast   <= finish & early_tlast;
      event_missing_tlast <= finish & missing_tlast;
    end
  end

endmodule
