// ----------------------------------------------------------------------------
// grid_finisher.sv   Row normalization, blur, slice words and histogram
// ----------------------------------------------------------------------------

module grid_finisher #(
  parameter int RANGE_VERTICES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // rows from frame control
  input  logic         row_ready,
  input  logic [4:0]   row_index,
  input  logic         row_slot,
  input  logic         back_slot,
  input  logic [4:0]   grid_columns,
  input  logic [15:0]  level_low,
  input  logic [15:0]  level_span,
  input  logic         fin_abort,

  // accesses through the pipeline head
  output logic         fin_req,
  output logic [1:0]   fin_req_op,
  output logic         fin_req_parity,
  output logic [6:0]   fin_req_addr,
  output logic [1:0]   fin_req_bank,
  output logic [7:0]   fin_req_slice_addr,
  input  logic         fin_ack,
  input  logic         fin_read_valid,
  input  logic [255:0] fin_read_data,
  input  logic         slice_write_done,
  output logic [127:0] fin_slice_data,

  // status
  output logic         fin_idle,
  output logic [1:0]   fin_rows_pending,

  // histogram updates
  output logic         hist_valid,
  output logic [5:0]   hist_bin,
  output logic [13:0]  hist_amount
);

  localparam int R           = RANGE_VERTICES;
  localparam int RANGE_PAIRS = (R + 1) / 2;
  localparam int PAIR_WIDTH  = (RANGE_PAIRS > 1) ? $clog2(RANGE_PAIRS) : 1;
  localparam int RANGE_WIDTH = $clog2(R);

  localparam logic [1:0]             OP_FIN_READ    = 2'd1;
  localparam logic [1:0]             OP_SLICE_WRITE = 2'd3;
  localparam logic [PAIR_WIDTH-1:0]  LAST_PAIR      = PAIR_WIDTH'(RANGE_PAIRS - 1);
  localparam logic [RANGE_WIDTH-1:0] LAST_RANGE     = RANGE_WIDTH'(R - 1);
  localparam logic [23:0]            LEVEL_DIVISOR  = 24'(R - 1);

  typedef enum logic [2:0] {
    BLUR_IDLE,
    BLUR_SHIFT,
    BLUR_X,
    BLUR_RANGE,
    BLUR_EMIT,
    BLUR_WAIT
  } blur_state_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                   control_clock;
  logic                   buffer_clock;
  logic                   word_clock;
  logic                   prior_clock;

  // row queue and row context
  logic [1:0][4:0]        queue_index;
  logic [1:0]             queue_slot;
  logic [1:0]             queue_count;
  logic [1:0]             rows_pending;
  logic                   last_read_loaded;
  logic                   row_active;
  logic                   row_begin;
  logic                   row_parity;
  logic                   row_splat_slot;
  logic                   row_back_slot;
  logic [4:0]             row_columns;
  logic [3:0]             row_last_pair;
  logic [6:0]             row_base;
  logic [3:0]             head_half_y;
  logic [6:0]             head_base;

  // reads and divider rounds
  logic [3:0]             round_pair;
  logic [PAIR_WIDTH-1:0]  round_range;
  logic                   round_odd;
  logic                   rounds_started;
  logic                   round_last_use;
  logic                   round_start;
  logic                   buffer_full;
  logic                   buffer_load;
  logic                   read_pending;
  logic                   read_want;
  logic [3:0][63:0]       buffer_word;
  logic [3:0]             buffer_empty;
  logic [18:0]            level_product;
  logic [18:0]            level_even;
  logic [18:0]            level_odd;

  // divisions in flight
  logic                   dividing;
  logic [3:0]             division_pair;
  logic [PAIR_WIDTH-1:0]  division_range;
  logic                   division_odd;
  logic [1:0]             division_empty;
  logic [1:0][13:0]       division_amount;
  logic [1:0]             divider_busy;
  logic [1:0]             divider_done;
  logic [1:0][15:0]       divider_quotient;
  logic [1:0][39:0]       operand_dividend;
  logic [1:0][23:0]       operand_divisor;
  logic [1:0][63:0]       operand_word;
  logic [1:0]             operand_empty;
  logic [1:0][15:0]       capture_value;
  logic                   capture;
  logic                   capture_allowed;
  logic                   capture_allowed_held;
  logic                   pair_opening;
  logic [4:0]             columns_done;

  // blur window: two finished columns and the two being filled
  logic [15:0]            prior_even_value [R];
  logic [R-1:0]           prior_even_empty;
  logic [15:0]            prior_odd_value [R];
  logic [R-1:0]           prior_odd_empty;
  logic [13:0]            prior_odd_amount [R];
  logic [15:0]            current_even_value [R];
  logic [R-1:0]           current_even_empty;
  logic [13:0]            current_even_amount [R];
  logic [15:0]            current_odd_value [R];
  logic [R-1:0]           current_odd_empty;
  logic [13:0]            current_odd_amount [R];
  logic                   window_shift;

  // blur engine and slice write
  blur_state_t            blur_state;
  logic [4:0]             blur_column;
  logic                   blur_ready;
  logic                   blur_odd;
  logic                   blur_left_out;
  logic                   blur_right_out;
  logic                   edge_left;
  logic                   edge_right;
  logic                   blur_last;
  logic                   blur_finish;
  logic [RANGE_WIDTH-1:0] emit_range;
  logic [15:0]            blur_word [R];
  logic [15:0]            left_value [R];
  logic [15:0]            centre_value [R];
  logic [15:0]            right_value [R];
  logic [R-1:0]           left_empty;
  logic [R-1:0]           centre_empty;
  logic [R-1:0]           centre_empty_held;
  logic                   step_x;
  logic [R-1:0]           right_empty;
  logic [13:0]            centre_amount [R];
  logic [15:0]            smooth_x [R];
  logic [15:0]            smooth_range [R];
  logic                   write_pending;
  logic                   write_requested;
  logic                   write_want;
  logic                   write_finished;
  logic                   request_free;
  logic                   consumed;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic control_enable;

  assign control_enable = rst | fin_abort | row_ready | row_active | (queue_count != 2'd0);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (rst | buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst | step_x | (blur_state == BLUR_RANGE)),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (rst | window_shift),
    .test_enable (scan_en),
    .gated_clk   (prior_clock)
  );

  // --------------------------------------------------------------------------
  // Row queue
  // --------------------------------------------------------------------------

  assign row_begin   = ~row_active & (queue_count != 2'd0);
  assign head_half_y = queue_index[0][4:1];
  assign head_base   = {head_half_y, 3'b000} + {2'b00, head_half_y, 1'b0} + {3'b000, head_half_y};

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      queue_index <= '0;
      queue_slot  <= '0;
      queue_count <= 2'd0;
    end else begin
      if (row_begin) begin
        queue_index[0] <= queue_index[1];
        queue_slot[0]  <= queue_slot[1];
      end
      if (row_ready) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && row_begin)) begin
          queue_index[0] <= row_index;
          queue_slot[0]  <= row_slot;
        end else begin
          queue_index[1] <= row_index;
          queue_slot[1]  <= row_slot;
        end
      end
      queue_count <= queue_count + {1'b0, row_ready} - {1'b0, row_begin};
    end
  end

  // Rows count as pending from row_ready until their last read returns
  assign last_read_loaded = buffer_load & (round_pair == row_last_pair) & (round_range == LAST_PAIR);

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      rows_pending <= 2'd0;
    end else begin
      rows_pending <= rows_pending + {1'b0, row_ready} - {1'b0, last_read_loaded};
    end
  end

  assign fin_rows_pending = rows_pending;
  assign fin_idle         = ~row_active & (queue_count == 2'd0) & ~row_ready;

  // --------------------------------------------------------------------------
  // Row context
  // --------------------------------------------------------------------------

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      row_active     <= 1'b0;
      row_parity     <= 1'b0;
      row_splat_slot <= 1'b0;
      row_back_slot  <= 1'b0;
      row_columns    <= 5'd0;
      row_last_pair  <= 4'd0;
      row_base       <= 7'd0;
    end else if (row_begin) begin
      row_active     <= 1'b1;
      row_parity     <= queue_index[0][0];
      row_splat_slot <= queue_slot[0];
      row_back_slot  <= back_slot;
      row_columns    <= grid_columns;
      row_last_pair  <= 4'((grid_columns - 5'd1) >> 1);
      row_base       <= head_base;
    end else if (blur_finish & blur_last) begin
      row_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read sequence and read buffer
  // --------------------------------------------------------------------------

  // One read holds columns 2a and 2a+1 at ranges 2b and 2b+1. The buffer
  // takes one read and feeds two rounds of the dividers, the even column
  // first. The odd column past the grid's edge gets no round.
  assign round_last_use = round_odd | ({round_pair, 1'b1} >= row_columns);
  assign round_start    = row_active & ~rounds_started & buffer_full & (~dividing | capture);
  assign read_want      = row_active & ~rounds_started & ~buffer_full & ~read_pending;
  assign buffer_load    = fin_read_valid & read_pending;

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      round_pair     <= 4'd0;
      round_range    <= '0;
      round_odd      <= 1'b0;
      rounds_started <= 1'b0;
      buffer_full    <= 1'b0;
    end else if (row_begin) begin
      round_pair     <= 4'd0;
      round_range    <= '0;
      round_odd      <= 1'b0;
      rounds_started <= 1'b0;
      buffer_full    <= 1'b0;
    end else begin
      if (buffer_load) begin
        buffer_full <= 1'b1;
      end
      if (round_start) begin
        if (!round_last_use) begin
          round_odd <= 1'b1;
        end else begin
          round_odd   <= 1'b0;
          buffer_full <= 1'b0;
          if (round_range != LAST_PAIR) begin
            round_range <= round_range + 1'b1;
          end else begin
            round_range <= '0;
            if (round_pair == row_last_pair) begin
              rounds_started <= 1'b1;
            end else begin
              round_pair <= round_pair + 4'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge buffer_clock) begin
    for (int word = 0; word < 4; word++) begin
      buffer_word[word]  <= fin_read_data[64 * word +: 64];
      buffer_empty[word] <= (fin_read_data[64 * word +: 24] == 24'd0);
    end
  end

  // Range levels r * SE of the buffer's two ranges, for empty vertices
  assign level_product = 19'({round_range, 1'b0}) * 19'(level_span);

  always_ff @(posedge control_clock) begin
    level_even <= level_product;
    level_odd  <= level_product + 19'(level_span);
  end

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------

  // An empty vertex divides r * SE by R - 1 in place of its sum, so that
  // every vertex takes the same number of cycles.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (round_odd) begin
        operand_word[d]  = buffer_word[2 + d];
        operand_empty[d] = buffer_empty[2 + d];
      end else begin
        operand_word[d]  = buffer_word[d];
        operand_empty[d] = buffer_empty[d];
      end
    end
  end

  always_comb begin
    if (operand_empty[0]) begin
      operand_dividend[0] = {21'd0, level_even};
      operand_divisor[0]  = LEVEL_DIVISOR;
    end else begin
      operand_dividend[0] = operand_word[0][63:24];
      operand_divisor[0]  = operand_word[0][23:0];
    end
    if (operand_empty[1]) begin
      operand_dividend[1] = {21'd0, level_odd};
      operand_divisor[1]  = LEVEL_DIVISOR;
    end else begin
      operand_dividend[1] = operand_word[1][63:24];
      operand_divisor[1]  = operand_word[1][23:0];
    end
  end

  // Both dividers start together and take the same time, so their busy
  // flags are the only status used.
  logic unused_done;

  assign unused_done = &{1'b0, divider_done};

  for (genvar d = 0; d < 2; d++) begin : g_divider
    serial_divider #(
      .DIVIDEND_WIDTH (40),
      .DIVISOR_WIDTH  (24),
      .QUOTIENT_WIDTH (16)
    ) u_divider (
      .clk      (control_clock),
      .rst      (rst | fin_abort),
      .start    (round_start),
      .dividend (operand_dividend[d]),
      .divisor  (operand_divisor[d]),
      .busy     (divider_busy[d]),
      .done     (divider_done[d]),
      .quotient (divider_quotient[d])
    );
  end

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      dividing       <= 1'b0;
      division_pair  <= 4'd0;
      division_range <= '0;
      division_odd   <= 1'b0;
    end else if (round_start) begin
      dividing       <= 1'b1;
      division_pair  <= round_pair;
      division_range <= round_range;
      division_odd   <= round_odd;
    end else if (capture) begin
      dividing <= 1'b0;
    end
  end

  always_ff @(posedge control_clock) begin
    if (round_start) begin
      for (int d = 0; d < 2; d++) begin
        division_empty[d]  <= operand_empty[d];
        division_amount[d] <= operand_word[d][23:10];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------

  // The first result of a column pair shifts the window, which overwrites
  // the columns that the blur of column 2a-2 reads. That result waits in the
  // dividers until the blur has finished with them.
  assign pair_opening    = (division_range == '0) & ~division_odd;
  assign consumed        = (blur_column > {division_pair, 1'b0} - 5'd2)
                         | ((blur_column == {division_pair, 1'b0} - 5'd2) & (blur_state == BLUR_WAIT));
  assign capture_allowed = ~pair_opening | (division_pair == 4'd0) | consumed;
  assign capture         = dividing & ~(|divider_busy) & capture_allowed_held;
  assign window_shift    = (capture & pair_opening) | (blur_state == BLUR_SHIFT);

  // The permission is taken from a register to keep the compare off the
  // dividers' start path. It lags by one cycle, which is safe because blur
  // progress only adds to it and no result is ready in the cycle after a
  // round starts.
  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      capture_allowed_held <= 1'b0;
    end else begin
      capture_allowed_held <= capture_allowed;
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (division_empty[d]) begin
        capture_value[d] = level_low + divider_quotient[d];
      end else begin
        capture_value[d] = divider_quotient[d];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      columns_done <= 5'd0;
    end else if (row_begin) begin
      columns_done <= 5'd0;
    end else if (capture & (division_range == LAST_PAIR)) begin
      columns_done <= columns_done + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Blur window
  // --------------------------------------------------------------------------

  always_ff @(posedge prior_clock) begin
    for (int r = 0; r < R; r++) begin
      prior_even_value[r] <= current_even_value[r];
      prior_odd_value[r]  <= current_odd_value[r];
      prior_odd_amount[r] <= current_odd_amount[r];
    end
    prior_even_empty <= current_even_empty;
    prior_odd_empty  <= current_odd_empty;
  end

  // One gate per vertex of the two columns being filled, each written by
  // the divider of its range parity
  for (genvar r = 0; r < R; r++) begin : g_window
    logic        even_clock;
    logic        odd_clock;
    logic        entry_hit;
    logic [15:0] even_value;
    logic        even_empty;
    logic [13:0] even_amount;
    logic [15:0] odd_value;
    logic        odd_empty;
    logic [13:0] odd_amount;

    assign entry_hit = capture & (division_range == PAIR_WIDTH'(r / 2));

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (rst | (entry_hit & ~division_odd)),
      .test_enable (scan_en),
      .gated_clk   (even_clock)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (rst | (entry_hit & division_odd)),
      .test_enable (scan_en),
      .gated_clk   (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_value  <= capture_value[r % 2];
      even_empty  <= division_empty[r % 2];
      even_amount <= division_amount[r % 2];
    end

    always_ff @(posedge odd_clock) begin
      odd_value  <= capture_value[r % 2];
      odd_empty  <= division_empty[r % 2];
      odd_amount <= division_amount[r % 2];
    end

    assign current_even_value[r]  = even_value;
    assign current_even_empty[r]  = even_empty;
    assign current_even_amount[r] = even_amount;
    assign current_odd_value[r]   = odd_value;
    assign current_odd_empty[r]   = odd_empty;
    assign current_odd_amount[r]  = odd_amount;
  end

  // --------------------------------------------------------------------------
  // Blur sequence
  // --------------------------------------------------------------------------

  // Column X is blurred once column X+1 is complete. Odd columns use the
  // prior pair and the even column being filled, even columns the prior odd
  // column and both current ones. The last column of an even-width grid is
  // odd and is blurred after one more window shift.
  assign blur_ready     = row_active & (blur_column != row_columns)
                        & (({1'b0, columns_done} >= {1'b0, blur_column} + 6'd2) | (columns_done == row_columns));
  assign blur_odd       = blur_column[0];
  assign blur_left_out  = (blur_column == 5'd0);
  assign blur_right_out = (blur_column == row_columns - 5'd1);
  assign blur_last      = blur_right_out;
  assign blur_finish    = (blur_state == BLUR_WAIT) & (~write_pending | write_finished);

  // Registered copies of the grid edge flags for the x step, which comes at
  // least one cycle after the column number changes
  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      edge_left  <= 1'b0;
      edge_right <= 1'b0;
    end else begin
      edge_left  <= blur_left_out;
      edge_right <= blur_right_out;
    end
  end

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      blur_state  <= BLUR_IDLE;
      blur_column <= 5'd0;
      emit_range  <= '0;
      step_x      <= 1'b0;
    end else if (row_begin) begin
      blur_state  <= BLUR_IDLE;
      blur_column <= 5'd0;
      emit_range  <= '0;
      step_x      <= 1'b0;
    end else begin
      case (blur_state)
        BLUR_IDLE: begin
          if (blur_ready) begin
            if (blur_odd & blur_right_out) begin
              blur_state <= BLUR_SHIFT;
            end else begin
              blur_state <= BLUR_X;
              step_x     <= 1'b1;
            end
          end
        end

        BLUR_SHIFT: begin
          blur_state <= BLUR_X;
          step_x     <= 1'b1;
        end

        BLUR_X: begin
          blur_state <= BLUR_RANGE;
          step_x     <= 1'b0;
        end

        BLUR_RANGE: begin
          blur_state <= BLUR_EMIT;
          emit_range <= '0;
        end

        BLUR_EMIT: begin
          emit_range <= emit_range + 1'b1;
          if (emit_range == LAST_RANGE) begin
            blur_state <= BLUR_WAIT;
          end
        end

        BLUR_WAIT: begin
          if (blur_finish) begin
            blur_state  <= BLUR_IDLE;
            blur_column <= blur_column + 5'd1;
          end
        end

        default: begin
          blur_state <= BLUR_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Blur datapath
  // --------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < R; r++) begin
      if (blur_odd) begin
        left_value[r]    = prior_even_value[r];
        left_empty[r]    = prior_even_empty[r];
        centre_value[r]  = prior_odd_value[r];
        centre_empty[r]  = prior_odd_empty[r];
        centre_amount[r] = prior_odd_amount[r];
        right_value[r]   = current_even_value[r];
        right_empty[r]   = current_even_empty[r];
      end else begin
        left_value[r]    = prior_odd_value[r];
        left_empty[r]    = prior_odd_empty[r];
        centre_value[r]  = current_even_value[r];
        centre_empty[r]  = current_even_empty[r];
        centre_amount[r] = current_even_amount[r];
        right_value[r]   = current_odd_value[r];
        right_empty[r]   = current_odd_empty[r];
      end
    end
  end

  for (genvar r = 0; r < R; r++) begin : g_blur
    logic [15:0] left_tap;
    logic [15:0] right_tap;
    logic [17:0] x_sum;
    logic [15:0] below_tap;
    logic [15:0] above_tap;
    logic [17:0] range_sum;

    // Along x: empty or outside taps take the centre value
    assign left_tap  = (left_empty[r] | edge_left) ? centre_value[r] : left_value[r];
    assign right_tap = (right_empty[r] | edge_right) ? centre_value[r] : right_value[r];
    assign x_sum       = {2'b00, left_tap} + {1'b0, centre_value[r], 1'b0} + {2'b00, right_tap} + 18'd2;
    assign smooth_x[r] = centre_empty[r] ? centre_value[r] : 16'(x_sum >> 2);

    // Along range, on the x result held in the word register
    if (r > 0) begin : g_below
      assign below_tap = centre_empty_held[r-1] ? blur_word[r] : blur_word[r-1];
    end else begin : g_below_edge
      assign below_tap = blur_word[r];
    end

    if (r < R - 1) begin : g_above
      assign above_tap = centre_empty_held[r+1] ? blur_word[r] : blur_word[r+1];
    end else begin : g_above_edge
      assign above_tap = blur_word[r];
    end

    assign range_sum       = {2'b00, below_tap} + {1'b0, blur_word[r], 1'b0} + {2'b00, above_tap} + 18'd2;
    assign smooth_range[r] = centre_empty_held[r] ? blur_word[r] : 16'(range_sum >> 2);
  end

  // The x step also keeps the centre column's empty flags for the range
  // step, which then needs no window select.
  always_ff @(posedge word_clock) begin
    centre_empty_held <= centre_empty;
    for (int r = 0; r < R; r++) begin
      if (step_x) begin
        blur_word[r] <= smooth_x[r];
      end else begin
        blur_word[r] <= smooth_range[r];
      end
    end
  end

  always_comb begin
    fin_slice_data = '0;
    for (int r = 0; r < R; r++) begin
      fin_slice_data[16 * r +: 16] = blur_word[r];
    end
  end

  // --------------------------------------------------------------------------
  // Histogram updates
  // --------------------------------------------------------------------------

  assign hist_valid  = (blur_state == BLUR_EMIT);
  assign hist_bin    = blur_word[emit_range][15:10];
  assign hist_amount = centre_amount[emit_range];

  // --------------------------------------------------------------------------
  // Access requests
  // --------------------------------------------------------------------------

  // Slice writes go first, because the blur engine waits on its word
  // register while the dividers run ahead on the read buffer.
  assign request_free   = ~fin_req | fin_ack;
  assign write_want     = write_pending & ~write_requested;
  assign write_finished = write_pending & write_requested & slice_write_done;

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      fin_req            <= 1'b0;
      fin_req_op         <= 2'd0;
      fin_req_parity     <= 1'b0;
      fin_req_addr       <= 7'd0;
      fin_req_bank       <= 2'd0;
      fin_req_slice_addr <= 8'd0;
    end else if (request_free) begin
      if (write_want) begin
        fin_req            <= 1'b1;
        fin_req_op         <= OP_SLICE_WRITE;
        fin_req_bank       <= {row_parity, blur_column[0]};
        fin_req_slice_addr <= {row_back_slot, row_base + {3'b000, blur_column[4:1]}};
      end else if (read_want) begin
        fin_req        <= 1'b1;
        fin_req_op     <= OP_FIN_READ;
        fin_req_parity <= row_parity;
        fin_req_addr   <= {row_splat_slot, round_pair, 2'(round_range)};
      end else begin
        fin_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (rst | fin_abort) begin
      read_pending    <= 1'b0;
      write_pending   <= 1'b0;
      write_requested <= 1'b0;
    end else begin
      if (request_free & ~write_want & read_want) begin
        read_pending <= 1'b1;
      end else if (buffer_load) begin
        read_pending <= 1'b0;
      end

      if (blur_state == BLUR_RANGE) begin
        write_pending <= 1'b1;
      end else if (write_finished) begin
        write_pending <= 1'b0;
      end

      if (request_free & write_want) begin
        write_requested <= 1'b1;
      end else if (write_finished) begin
        write_requested <= 1'b0;
      end
    end
  end

endmodule
