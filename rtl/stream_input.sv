// ----------------------------------------------------------------------------
// stream_input.sv   Input slice, beat decoding, serializer and bubbles
// ----------------------------------------------------------------------------

module stream_input #(
  parameter int CREDITS = 9
) (
  input  logic        clk,
  input  logic        rst,

  // input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        frame_error,

  // active frame size, width in beats
  input  logic [8:0]  frame_beats,
  input  logic [10:0] frame_height,

  // configuration
  output logic        config_write_valid,
  output logic [7:0]  config_write_index,
  output logic [31:0] config_write_value,
  output logic        config_frame_start,
  input  logic        divide_busy,

  // frame events
  output logic        frame_opened,
  output logic        frame_closed,
  output logic        frame_aborted,
  output logic        head_band_end,
  output logic        head_frame_end,
  output logic        head_drained,
  input  logic        clear_running,
  input  logic        frame_ready,
  input  logic        band_hold,

  // operation requests, taken in the cycle they are raised
  input  logic        op_req,
  input  logic [1:0]  op_kind,
  input  logic        op_parity,
  input  logic [6:0]  op_addr,
  input  logic [1:0]  op_bank,
  input  logic [7:0]  op_slice_addr,

  // output space
  input  logic        credit_return,

  // head record
  output logic        head_valid,
  output logic [15:0] head_pixel,
  output logic [10:0] head_x,
  output logic [10:0] head_y,
  output logic        head_inside,
  output logic        head_first,
  output logic        head_last,
  output logic [1:0]  head_op,
  output logic        head_op_parity,
  output logic [6:0]  head_op_addr,
  output logic [1:0]  head_op_bank,
  output logic [7:0]  head_op_slice_addr
);

  localparam logic [63:0] KEY = 64'h4744_4445_434F_4E46;

  localparam logic [1:0] OP_NONE = 2'd0;

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  logic        ready;
  logic        transfer;
  logic        frame_open;
  logic        packet_open;
  logic        error_pulse;
  logic        abort_pulsed;
  logic [3:0]  credits;

  logic        look_pixel;
  logic        look_start;
  logic        look_write;
  logic        look_key;
  logic        look_drop;
  logic        look_last;

  assign s_axis_tready = ready;
  assign frame_error   = error_pulse;
  assign transfer      = ready & s_axis_tvalid;

  // --------------------------------------------------------------------------
  // Frame geometry tracking
  // --------------------------------------------------------------------------

  logic [10:0] line;
  logic [6:0]  band_line;
  logic [9:0]  beat;
  logic        last_line;
  logic        damaged;
  logic [8:0]  beats_less_one;
  logic        line_short_or_long;
  logic [10:0] height_less_two;

  assign beats_less_one     = frame_beats - 9'd1;
  assign line_short_or_long = (beat != {1'b0, beats_less_one});
  assign height_less_two    = frame_height - 11'd2;

  // --------------------------------------------------------------------------
  // Input register and serializer
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_last;
  logic [10:0] in_line;
  logic [9:0]  in_beat;
  logic        in_inside;
  logic        in_band_first;
  logic        in_band_end;
  logic        in_frame_end;

  logic [1:0]  ser_count;
  logic [47:0] ser_data;
  logic        ser_last;
  logic [10:0] ser_line;
  logic [9:0]  ser_beat;
  logic        ser_inside;
  logic        ser_band_end;
  logic        ser_frame_end;
  logic [1:0]  ser_index;

  logic        take_serial;
  logic        take_input;
  logic        in_valid_next;
  logic [1:0]  ser_count_next;

  // Three, two and one pixels left mean pixels 1, 2 and 3 of the beat
  assign ser_index   = 2'd0 - ser_count;
  assign take_serial = ~op_req & (ser_count != 2'd0);
  assign take_input  = ~op_req & (ser_count == 2'd0) & in_valid & ~(in_band_first & band_hold);

  // Occupancy after this edge, for the look at the next beat
  assign in_valid_next = in_valid & ~take_input;

  always_comb begin
    if (take_input) begin
      ser_count_next = 2'd3;
    end else if (take_serial) begin
      ser_count_next = ser_count - 2'd1;
    end else begin
      ser_count_next = ser_count;
    end
  end

  assign head_drained = ~in_valid & (ser_count == 2'd0);

  // --------------------------------------------------------------------------
  // Look at the waiting beat
  // --------------------------------------------------------------------------

  logic bus_key;
  logic bus_badstart;
  logic bus_start;
  logic bus_write;
  logic bus_pixel;
  logic bus_drop;
  logic closing;
  logic serializer_free;
  logic pixel_ok;
  logic start_ok;
  logic proceed;
  logic abort_fire;

  assign bus_key      = s_axis_tuser & s_axis_tlast & (s_axis_tdata == KEY);
  assign bus_badstart = s_axis_tuser & s_axis_tlast & (s_axis_tdata != KEY);
  assign bus_start    = s_axis_tuser & ~s_axis_tlast;
  assign bus_write    = ~s_axis_tuser & packet_open;
  assign bus_pixel    = ~s_axis_tuser & ~packet_open & frame_open;
  assign bus_drop     = ~s_axis_tuser & ~packet_open & ~frame_open;

  // A close reported in the last cycle has not reached frame control yet
  assign closing = clear_running | frame_aborted;

  assign serializer_free = ~in_valid_next & (ser_count_next[1] == 1'b0);
  assign pixel_ok        = serializer_free & (credits != 4'd0);
  assign start_ok        = pixel_ok & ~frame_open & frame_ready & ~divide_busy & ~config_write_valid;

  always_comb begin
    proceed = 1'b0;
    if (bus_start) begin
      proceed = start_ok;
    end else if (bus_key | bus_badstart) begin
      proceed = ~frame_open & ~closing;
    end else if (bus_pixel) begin
      proceed = pixel_ok;
    end else if (bus_write | bus_drop) begin
      proceed = ~closing;
    end
  end

  assign abort_fire = s_axis_tvalid & ~ready & s_axis_tuser & frame_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      look_pixel <= 1'b0;
      look_start <= 1'b0;
      look_write <= 1'b0;
      look_key   <= 1'b0;
      look_drop  <= 1'b0;
      look_last  <= 1'b0;
    end else begin
      ready      <= s_axis_tvalid & ~ready & proceed;
      look_pixel <= bus_pixel;
      look_start <= bus_start;
      look_write <= bus_write;
      look_key   <= bus_key;
      look_drop  <= bus_badstart | bus_drop;
      look_last  <= s_axis_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Beat effects at the transfer
  // --------------------------------------------------------------------------

  // Control state follows the transfer. The data registers load on TREADY
  // alone, because the beat on the bus is stable while TREADY is high, and
  // this keeps the input port off their enables.
  logic capture_pixel;
  logic capture_start;
  logic capture_write;
  logic capture_beat;
  logic take_beat;
  logic close_frame;

  assign capture_pixel = ready & look_pixel;
  assign capture_start = ready & look_start;
  assign capture_write = ready & look_write;
  assign capture_beat  = capture_pixel | capture_start;
  assign take_beat     = capture_beat & s_axis_tvalid;
  assign close_frame   = take_beat & look_pixel & look_last & last_line;

  assign config_frame_start = transfer & look_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open    <= 1'b0;
      packet_open   <= 1'b0;
      abort_pulsed  <= 1'b0;
      error_pulse   <= 1'b0;
      frame_opened  <= 1'b0;
      frame_closed  <= 1'b0;
      frame_aborted <= 1'b0;
    end else begin
      frame_opened  <= config_frame_start;
      frame_closed  <= close_frame & ~damaged & ~line_short_or_long;
      frame_aborted <= abort_fire | (close_frame & (damaged | line_short_or_long));
      error_pulse   <= abort_fire
                     | (close_frame & (damaged | line_short_or_long))
                     | (transfer & look_drop & ~abort_pulsed);

      // The beat that closed a frame is held and later taken, and gives no
      // second pulse when it is dropped.
      if (abort_fire) begin
        abort_pulsed <= 1'b1;
      end else if (transfer) begin
        abort_pulsed <= 1'b0;
      end

      if (abort_fire | close_frame) begin
        frame_open <= 1'b0;
      end else if (config_frame_start) begin
        frame_open <= 1'b1;
      end

      if (transfer & look_key) begin
        packet_open <= 1'b1;
      end else if (transfer & (look_start | look_drop)) begin
        packet_open <= 1'b0;
      end else if (transfer & look_write & look_last) begin
        packet_open <= 1'b0;
      end
    end
  end

  // line, band and beat counters
  logic [10:0] line_after;
  logic [6:0]  band_line_after;
  logic [9:0]  beat_after;
  logic        last_line_after;
  logic        damaged_after;

  // Values after the waiting beat, from registers alone, so that TVALID only
  // selects them.
  always_comb begin
    line_after      = line;
    band_line_after = band_line;
    beat_after      = beat;
    last_line_after = last_line;
    damaged_after   = damaged;
    if (look_start) begin
      line_after      = 11'd0;
      band_line_after = 7'd0;
      beat_after      = 10'd1;
      last_line_after = 1'b0;
      damaged_after   = 1'b0;
    end else if (look_last) begin
      line_after      = line + 11'd1;
      band_line_after = (band_line == 7'd95) ? 7'd0 : band_line + 7'd1;
      beat_after      = 10'd0;
      last_line_after = (line == height_less_two);
      damaged_after   = damaged | line_short_or_long;
    end else if (~beat[9]) begin
      beat_after      = beat + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line      <= 11'd0;
      band_line <= 7'd0;
      beat      <= 10'd0;
      last_line <= 1'b0;
      damaged   <= 1'b0;
    end else if (take_beat) begin
      line      <= line_after;
      band_line <= band_line_after;
      beat      <= beat_after;
      last_line <= last_line_after;
      damaged   <= damaged_after;
    end
  end

  // credits against free output space
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - {3'd0, take_beat} + {3'd0, credit_return};
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next | take_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      in_data       <= s_axis_tdata;
      in_first      <= 1'b1;
      in_last       <= 1'b0;
      in_line       <= 11'd0;
      in_beat       <= 10'd0;
      in_inside     <= 1'b1;
      in_band_first <= 1'b0;
      in_band_end   <= 1'b0;
      in_frame_end  <= 1'b0;
    end else if (capture_pixel) begin
      in_data       <= s_axis_tdata;
      in_first      <= 1'b0;
      in_last       <= look_last;
      in_line       <= line;
      in_beat       <= beat;
      in_inside     <= (beat < {1'b0, frame_beats});
      in_band_first <= (band_line == 7'd0) & (beat == 10'd0) & (line != 11'd0);
      in_band_end   <= look_last & (band_line == 7'd95) & ~last_line;
      in_frame_end  <= look_last & last_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write_valid <= 1'b0;
    end else begin
      config_write_valid <= transfer & look_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      config_write_index <= s_axis_tdata[63:56];
      config_write_value <= s_axis_tdata[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ser_count <= 2'd0;
    end else begin
      ser_count <= ser_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_input) begin
      ser_data      <= in_data[63:16];
      ser_last      <= in_last;
      ser_line      <= in_line;
      ser_beat      <= in_beat;
      ser_inside    <= in_inside;
      ser_band_end  <= in_band_end;
      ser_frame_end <= in_frame_end;
    end else if (take_serial) begin
      ser_data      <= {16'd0, ser_data[47:16]};
    end
  end

  // --------------------------------------------------------------------------
  // Head record
  // --------------------------------------------------------------------------

  logic ser_final;

  assign ser_final = (ser_count == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid     <= 1'b0;
      head_op        <= OP_NONE;
      head_first     <= 1'b0;
      head_last      <= 1'b0;
      head_band_end  <= 1'b0;
      head_frame_end <= 1'b0;
    end else begin
      head_valid     <= take_serial | take_input;
      head_op        <= op_req ? op_kind : OP_NONE;
      head_first     <= take_input & in_first;
      head_last      <= take_serial & ser_final & ser_last;
      head_band_end  <= take_serial & ser_final & ser_band_end;
      head_frame_end <= take_serial & ser_final & ser_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_serial) begin
      head_pixel  <= ser_data[15:0];
      head_x      <= ser_beat[9] ? 11'h7FF : {ser_beat[8:0], ser_index};
      head_y      <= ser_line;
      head_inside <= ser_inside;
    end else begin
      head_pixel  <= in_data[15:0];
      head_x      <= in_beat[9] ? 11'h7FF : {in_beat[8:0], 2'd0};
      head_y      <= in_line;
      head_inside <= in_inside;
    end
  end

  always_ff @(posedge clk) begin
    head_op_parity     <= op_parity;
    head_op_addr       <= op_addr;
    head_op_bank       <= op_bank;
    head_op_slice_addr <= op_slice_addr;
  end

endmodule
