// ----------------------------------------------------------------------------
// tone_builder.sv   Histogram and double-buffered tone curve
// ----------------------------------------------------------------------------

module tone_builder (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // histogram updates from the finisher
  input  logic          hist_valid,
  input  logic [5:0]    hist_bin,
  input  logic [13:0]   hist_amount,

  // frame control
  input  logic          tone_start,
  input  logic          tone_clear,
  input  logic [21:0]   plateau,
  input  logic          curve_swap,
  output logic          tone_done,
  output logic          tone_idle,

  // front curve to the pixel path
  output logic          curve_identity,
  output logic [1023:0] curve_knots
);

  localparam int BINS = 64;

  typedef enum logic [1:0] {
    TONE_IDLE,
    TONE_TOTAL,
    TONE_KNOTS
  } tone_state_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic             control_clock;
  logic             front_clock;

  logic             update_valid;
  logic [5:0]       update_bin;
  logic [13:0]      update_amount;
  logic             write_valid;
  logic [5:0]       write_bin;
  logic [13:0]      write_amount;
  logic [21:0]      write_base;
  logic [21:0]      write_sum;

  logic [21:0]      bin_value [BINS];
  logic [21:0]      bin_next;
  logic [5:0]       read_index;
  logic [21:0]      read_value;
  logic             zero_write;

  tone_state_t      state;
  logic [6:0]       bin_count;
  logic [3:0]       phase;
  logic             total_valid;
  logic [21:0]      held_value;
  logic [21:0]      clipped;
  logic [27:0]      total;
  logic [27:0]      running;
  logic [43:0]      dividend;
  logic             divide_start;
  logic             divider_busy;
  logic             divider_done;
  logic [15:0]      divider_quotient;
  logic             knot_write;
  logic [5:0]       knot_index;
  logic             back_identity;
  logic [15:0]      back_knot [BINS];

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic control_enable;

  assign control_enable = rst | tone_start | tone_clear | curve_swap | hist_valid | update_valid
                        | write_valid | (state != TONE_IDLE);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (rst | curve_swap),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  // --------------------------------------------------------------------------
  // Update port
  // --------------------------------------------------------------------------

  // An update reads its bin in one cycle and writes the sum in the next.
  // When the next update hits the same bin, it takes that sum in place of
  // the bin, which is written only at the end of the cycle.
  assign read_index = (state == TONE_IDLE) ? update_bin : bin_count[5:0];
  assign read_value = bin_value[read_index];
  assign write_sum  = write_base + {8'd0, write_amount};

  always_ff @(posedge control_clock) begin
    if (rst | tone_clear) begin
      update_valid <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      update_valid <= hist_valid;
      write_valid  <= update_valid & (state == TONE_IDLE);
    end
  end

  always_ff @(posedge control_clock) begin
    update_bin    <= hist_bin;
    update_amount <= hist_amount;
    write_bin     <= update_bin;
    write_amount  <= update_amount;
    if (write_valid & (write_bin == update_bin)) begin
      write_base <= write_sum;
    end else begin
      write_base <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Histogram bins
  // --------------------------------------------------------------------------

  // A frame adds less than one unit per pixel, at most 2,949,120 in all,
  // so a bin never wraps.
  assign zero_write = (state == TONE_KNOTS) & (phase == 4'd0) & ~bin_count[6];
  assign bin_next   = (tone_clear | zero_write) ? 22'd0 : write_sum;

  // One gate serves all bins: it opens only for an update, a clear or the
  // zeroing read, so the bins hold still through the pixel flow.
  logic bin_clock;
  logic bin_gate_enable;

  assign bin_gate_enable = rst | tone_clear | write_valid | zero_write;

  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (bin_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bin_clock)
  );

  for (genvar k = 0; k < BINS; k++) begin : g_bin
    logic        bin_enable;
    logic [21:0] value;

    assign bin_enable = rst | tone_clear
                      | (write_valid & (write_bin == 6'(k)))
                      | (zero_write & (bin_count[5:0] == 6'(k)));

    always_ff @(posedge bin_clock) begin
      if (bin_enable) begin
        value <= bin_next;
      end
    end

    assign bin_value[k] = value;
  end

  // --------------------------------------------------------------------------
  // Build sequence
  // --------------------------------------------------------------------------

  // The first pass reads all bins for the clipped total, after the last
  // update has been written. The second pass takes one bin every 16 cycles,
  // in step with the divider: read and zero in phase 0, running sum in
  // phase 1, dividend in phase 2 and divider start in phase 3, where the
  // previous knot also comes out.
  assign knot_write = (state == TONE_KNOTS) & divider_done;

  always_ff @(posedge control_clock) begin
    if (rst | tone_clear) begin
      state        <= TONE_IDLE;
      bin_count    <= 7'd0;
      phase        <= 4'd0;
      total_valid  <= 1'b0;
      knot_index   <= 6'd0;
      tone_done    <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      divide_start <= (state == TONE_KNOTS) & (phase == 4'd2) & ~bin_count[6];

      case (state)
        TONE_IDLE: begin
          if (tone_start) begin
            state       <= TONE_TOTAL;
            bin_count   <= 7'd0;
            total_valid <= 1'b0;
            tone_done   <= 1'b0;
          end else if (curve_swap) begin
            tone_done <= 1'b0;
          end
        end

        TONE_TOTAL: begin
          total_valid <= ~bin_count[6] & ~write_valid;
          if (write_valid) begin
            bin_count <= 7'd0;
          end else if (!bin_count[6]) begin
            bin_count <= bin_count + 7'd1;
          end else begin
            state     <= TONE_KNOTS;
            bin_count <= 7'd0;
            phase     <= 4'd0;
          end
        end

        TONE_KNOTS: begin
          total_valid <= 1'b0;
          phase       <= phase + 4'd1;
          if (phase == 4'd15) begin
            bin_count <= bin_count + 7'd1;
          end
          if (knot_write) begin
            knot_index <= knot_index + 6'd1;
            if (knot_index == 6'd63) begin
              state     <= TONE_IDLE;
              tone_done <= 1'b1;
            end
          end
        end

        default: begin
          state <= TONE_IDLE;
        end
      endcase
    end
  end

  assign tone_idle = (state == TONE_IDLE);

  // --------------------------------------------------------------------------
  // Clip, total and running sum
  // --------------------------------------------------------------------------

  assign clipped = (held_value > plateau) ? plateau : held_value;

  always_ff @(posedge control_clock) begin
    if ((state == TONE_TOTAL) | zero_write) begin
      held_value <= read_value;
    end

    if ((state == TONE_IDLE) & tone_start) begin
      total <= 28'd0;
    end else if (total_valid) begin
      total <= total + {6'd0, clipped};
    end

    if (state == TONE_TOTAL) begin
      running <= 28'd0;
    end else if ((state == TONE_KNOTS) & (phase == 4'd1)) begin
      running <= running + {6'd0, clipped};
    end

    if ((state == TONE_KNOTS) & (phase == 4'd2)) begin
      dividend <= {running, 16'd0} - {16'd0, running};
    end

    if ((state == TONE_KNOTS) & (phase == 4'd0) & (bin_count == 7'd0)) begin
      back_identity <= (total == 28'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Knot divider
  // --------------------------------------------------------------------------

  // A total of zero gives the identity curve, and the knots of that build
  // are never used, so its divides by zero are left to run.
  logic unused_busy;

  assign unused_busy = divider_busy;

  serial_divider #(
    .DIVIDEND_WIDTH (44),
    .DIVISOR_WIDTH  (28),
    .QUOTIENT_WIDTH (16)
  ) u_divider (
    .clk      (control_clock),
    .rst      (rst | tone_clear),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (total),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  // --------------------------------------------------------------------------
  // Back curve
  // --------------------------------------------------------------------------

  logic knot_clock;

  clock_gate u_knot_gate (
    .clk         (clk),
    .enable      (rst | knot_write),
    .test_enable (scan_en),
    .gated_clk   (knot_clock)
  );

  for (genvar k = 0; k < BINS; k++) begin : g_back_knot
    logic [15:0] knot;

    always_ff @(posedge knot_clock) begin
      if (rst | (knot_write & (knot_index == 6'(k)))) begin
        knot <= divider_quotient;
      end
    end

    assign back_knot[k] = knot;
  end

  // --------------------------------------------------------------------------
  // Front curve
  // --------------------------------------------------------------------------

  // The identity output resets to 1, which covers the front knots until the
  // first swap after reset.
  always_ff @(posedge control_clock) begin
    if (rst) begin
      curve_identity <= 1'b1;
    end else if (curve_swap) begin
      curve_identity <= back_identity;
    end
  end

  always_ff @(posedge front_clock) begin
    for (int k = 0; k < BINS; k++) begin
      curve_knots[16 * k +: 16] <= back_knot[k];
    end
  end

endmodule
