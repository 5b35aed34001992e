// ----------------------------------------------------------------------------
// frame_control.sv   Frame sequencing, splat clear and buffer swaps
// ----------------------------------------------------------------------------

module frame_control (
  input  logic        clk,
  input  logic        rst,

  // frame events from the stream input
  input  logic        frame_opened,
  input  logic        frame_closed,
  input  logic        frame_aborted,
  input  logic        head_band_end,
  input  logic        head_frame_end,
  input  logic        head_drained,
  output logic        clear_running,
  output logic        frame_ready,
  output logic        band_hold,

  // operation requests to the pipeline head
  output logic        op_req,
  output logic [1:0]  op_kind,
  output logic        op_parity,
  output logic [6:0]  op_addr,
  output logic [1:0]  op_bank,
  output logic [7:0]  op_slice_addr,

  // active frame settings
  input  logic [8:0]  frame_beats,
  input  logic [10:0] frame_height,
  input  logic [15:0] frame_low,
  input  logic [15:0] frame_span,
  input  logic [26:0] frame_scale,
  input  logic [4:0]  frame_rows,

  // grid finisher
  input  logic        fin_req,
  input  logic [1:0]  fin_req_op,
  input  logic        fin_req_parity,
  input  logic [6:0]  fin_req_addr,
  input  logic [1:0]  fin_req_bank,
  input  logic [7:0]  fin_req_slice_addr,
  input  logic        fin_idle,
  input  logic [1:0]  fin_rows_pending,
  output logic        fin_ack,
  output logic        fin_abort,
  output logic        row_ready,
  output logic [4:0]  row_index,
  output logic        row_slot,
  output logic        back_slot,

  // tone builder
  input  logic        tone_done,
  input  logic        tone_idle,
  output logic        tone_start,
  output logic        tone_clear,
  output logic        curve_swap,

  // pixel path settings
  output logic [1:0]  splat_slot_base,
  output logic [15:0] slice_low,
  output logic [15:0] slice_span,
  output logic [26:0] slice_scale,
  output logic        slice_enable,
  output logic        slice_front_slot
);

  localparam logic [1:0] OP_CLEAR = 2'd2;

  typedef enum logic [3:0] {
    CLEAR,
    CLEAR_WAIT,
    IDLE,
    OPEN,
    TAIL,
    LAST_ROW,
    FINISH_WAIT,
    TONE_WAIT,
    DRAIN
  } state_t;

  state_t      state;
  logic [6:0]  clear_addr;
  logic [4:0]  band;
  logic        grid_valid;
  logic [8:0]  grid_beats;
  logic [10:0] grid_height;
  logic        swap;
  logic        clearing;

  assign back_slot = ~slice_front_slot;
  assign swap      = (state == TONE_WAIT) & tone_done & ~tone_start;

  // --------------------------------------------------------------------------
  // Operation requests
  // --------------------------------------------------------------------------

  // Clears win over the finisher. An aborted finisher may still hold its
  // last request for a cycle, and it is never taken.
  assign fin_ack = fin_req & ~clear_running & ~fin_abort;
  assign op_req  = clearing | fin_ack;

  always_comb begin
    if (clearing) begin
      op_kind       = OP_CLEAR;
      op_parity     = 1'b0;
      op_addr       = clear_addr;
      op_bank       = 2'd0;
      op_slice_addr = 8'd0;
    end else begin
      op_kind       = fin_req_op;
      op_parity     = fin_req_parity;
      op_addr       = fin_req_addr;
      op_bank       = fin_req_bank;
      op_slice_addr = fin_req_slice_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Band hold
  // --------------------------------------------------------------------------

  // Rows announced in the last two cycles are not yet in the finisher's count
  logic [2:0] rows_owed;
  logic       last_row_room;

  assign rows_owed     = {1'b0, fin_rows_pending} + {2'd0, row_ready} + {2'd0, head_band_end};
  assign band_hold     = (rows_owed >= 3'd3);
  assign last_row_room = (rows_owed <= 3'd2);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The head and the input decisions read registered copies of the states
  // that they need (clearing, clear_running, frame_ready) instead of decoding
  // the state, which keeps those paths short.
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= CLEAR;
      clearing      <= 1'b1;
      clear_running <= 1'b1;
      frame_ready   <= 1'b0;
      clear_addr    <= 7'd0;
      band       <= 5'd0;
      row_ready  <= 1'b0;
      row_index  <= 5'd0;
      fin_abort  <= 1'b0;
      tone_start <= 1'b0;
      tone_clear <= 1'b0;
      curve_swap <= 1'b0;
    end else begin
      row_ready  <= 1'b0;
      fin_abort  <= 1'b0;
      tone_start <= 1'b0;
      tone_clear <= 1'b0;
      curve_swap <= 1'b0;

      case (state)
        CLEAR: begin
          clear_addr <= clear_addr + 7'd1;
          if (clear_addr == 7'd127) begin
            tone_clear <= 1'b1;
            clearing   <= 1'b0;
            state      <= CLEAR_WAIT;
          end
        end

        CLEAR_WAIT: begin
          if (tone_idle & ~tone_clear) begin
            clear_running <= 1'b0;
            frame_ready   <= 1'b1;
            state         <= IDLE;
          end
        end

        IDLE: begin
          band <= 5'd0;
          if (frame_opened) begin
            frame_ready <= 1'b0;
            state       <= OPEN;
          end
        end

        OPEN, TAIL: begin
          if (frame_aborted) begin
            fin_abort     <= 1'b1;
            clear_running <= 1'b1;
            state         <= DRAIN;
          end else if (head_frame_end) begin
            row_ready <= 1'b1;
            row_index <= frame_rows - 5'd2;
            state     <= LAST_ROW;
          end else begin
            if (head_band_end) begin
              row_ready <= 1'b1;
              row_index <= band;
              band      <= band + 5'd1;
            end
            if (frame_closed) begin
              state <= TAIL;
            end
          end
        end

        // The second row of the last band waits for room in the finisher
        LAST_ROW: begin
          if (last_row_room) begin
            row_ready <= 1'b1;
            row_index <= frame_rows - 5'd1;
            state     <= FINISH_WAIT;
          end
        end

        FINISH_WAIT: begin
          if (fin_idle & ~row_ready) begin
            tone_start <= 1'b1;
            state      <= TONE_WAIT;
          end
        end

        TONE_WAIT: begin
          if (swap) begin
            curve_swap  <= 1'b1;
            frame_ready <= 1'b1;
            state       <= IDLE;
          end
        end

        DRAIN: begin
          if (head_drained) begin
            clearing <= 1'b1;
            state    <= CLEAR;
          end
        end

        default: begin
          clearing      <= 1'b1;
          clear_running <= 1'b1;
          frame_ready   <= 1'b0;
          state         <= CLEAR;
        end
      endcase
    end
  end

  assign row_slot = splat_slot_base[row_index[0]] ^ row_index[1];

  // --------------------------------------------------------------------------
  // Grid and slice settings
  // --------------------------------------------------------------------------

  // Each slot base moves on by the number of rows of its parity, so the next
  // frame continues the alternation.
  logic [1:0] base_toggle;

  assign base_toggle = {frame_rows[1], frame_rows[1] ^ frame_rows[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      splat_slot_base  <= 2'b00;
      slice_front_slot <= 1'b0;
      slice_low        <= 16'd0;
      slice_span       <= 16'd0;
      slice_scale      <= 27'd0;
      grid_valid       <= 1'b0;
      grid_beats       <= 9'd0;
      grid_height      <= 11'd0;
      slice_enable     <= 1'b0;
    end else begin
      if (swap) begin
        splat_slot_base  <= splat_slot_base ^ base_toggle;
        slice_front_slot <= ~slice_front_slot;
        slice_low        <= frame_low;
        slice_span       <= frame_span;
        slice_scale      <= frame_scale;
        grid_valid       <= 1'b1;
        grid_beats       <= frame_beats;
        grid_height      <= frame_height;
      end
      slice_enable <= grid_valid & (grid_beats == frame_beats) & (grid_height == frame_height);
    end
  end

endmodule
