// ----------------------------------------------------------------------------
// config_registers.sv   Written and active configuration, range scale
// ----------------------------------------------------------------------------

module config_registers #(
  parameter int RANGE_VERTICES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // register writes from configuration packets
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [31:0] write_value,

  // copy to the active set at frame start
  input  logic        frame_start,
  output logic        divide_busy,

  // active set
  output logic [10:0] width,
  output logic [10:0] height,
  output logic [15:0] low,
  output logic [15:0] span,
  output logic [26:0] scale,
  output logic [15:0] noise_gate,
  output logic [7:0]  detail_gain,
  output logic [21:0] plateau,
  output logic [4:0]  grid_columns,
  output logic [4:0]  grid_rows
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [26:0] DIVIDEND      = 27'(RANGE_VERTICES - 1) << 24;
  localparam logic [26:0] RESET_SCALE   = DIVIDEND / 27'd65535;
  localparam logic [8:0]  RESET_BEATS   = 9'd480;
  localparam logic [10:0] RESET_HEIGHT  = 11'd1536;
  localparam logic [15:0] RESET_LOW     = 16'd0;
  localparam logic [15:0] RESET_SPAN    = 16'd65535;
  localparam logic [15:0] RESET_GATE    = 16'd64;
  localparam logic [7:0]  RESET_GAIN    = 8'd24;
  localparam logic [21:0] RESET_PLATEAU = 22'd131072;
  localparam logic [4:0]  RESET_COLUMNS = 5'd21;
  localparam logic [4:0]  RESET_ROWS    = 5'd17;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic written_clk;
  logic active_clk;
  logic written_enable;
  logic active_enable;
  logic range_written;
  logic restart;
  logic divider_busy;

  assign written_enable = write_valid | range_written | restart | divider_busy | rst;
  assign active_enable  = frame_start | rst;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (written_enable),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  // --------------------------------------------------------------------------
  // Clamping
  // --------------------------------------------------------------------------

  logic [8:0]  clamped_width;
  logic [10:0] clamped_height;
  logic [15:0] clamped_low;
  logic [15:0] clamped_span;
  logic [15:0] clamped_gate;
  logic [7:0]  clamped_gain;
  logic [21:0] clamped_plateau;

  always_comb begin
    if (write_value >= 32'd1920) begin
      clamped_width = 9'd480;
    end else if (write_value < 32'd8) begin
      clamped_width = 9'd2;
    end else begin
      clamped_width = write_value[10:2];
    end

    if (write_value >= 32'd1536) begin
      clamped_height = 11'd1536;
    end else if (write_value < 32'd2) begin
      clamped_height = 11'd2;
    end else begin
      clamped_height = write_value[10:0];
    end

    if (write_value >= 32'd65534) begin
      clamped_low = 16'd65534;
    end else begin
      clamped_low = write_value[15:0];
    end

    if (write_value >= 32'd65535) begin
      clamped_span = 16'd65535;
    end else if (write_value == 32'd0) begin
      clamped_span = 16'd1;
    end else begin
      clamped_span = write_value[15:0];
    end

    if (write_value >= 32'd65535) begin
      clamped_gate = 16'd65535;
    end else begin
      clamped_gate = write_value[15:0];
    end

    if (write_value >= 32'd255) begin
      clamped_gain = 8'd255;
    end else begin
      clamped_gain = write_value[7:0];
    end

    if (write_value >= 32'd4194303) begin
      clamped_plateau = 22'd4194303;
    end else begin
      clamped_plateau = write_value[21:0];
    end
  end

  // --------------------------------------------------------------------------
  // Written set
  // --------------------------------------------------------------------------

  logic [8:0]  written_width;
  logic [10:0] written_height;
  logic [15:0] written_low;
  logic [15:0] written_span;
  logic [15:0] written_gate;
  logic [7:0]  written_gain;
  logic [21:0] written_plateau;

  always_ff @(posedge written_clk) begin
    if (rst) begin
      written_width   <= RESET_BEATS;
      written_height  <= RESET_HEIGHT;
      written_low     <= RESET_LOW;
      written_span    <= RESET_SPAN;
      written_gate    <= RESET_GATE;
      written_gain    <= RESET_GAIN;
      written_plateau <= RESET_PLATEAU;
    end else if (write_valid) begin
      case (write_index)
        8'd0: written_width   <= clamped_width;
        8'd1: written_height  <= clamped_height;
        8'd2: written_low     <= clamped_low;
        8'd3: written_span    <= clamped_span;
        8'd4: written_gate    <= clamped_gate;
        8'd5: written_gain    <= clamped_gain;
        8'd6: written_plateau <= clamped_plateau;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Range scale divide
  // --------------------------------------------------------------------------

  logic [15:0] headroom;
  logic [15:0] effective_span;
  logic [26:0] quotient;

  assign headroom    = 16'hFFFF - written_low;
  assign divide_busy = range_written | restart | divider_busy;

  // A write of low changes the effective span as much as a write of span
  // does, so either one starts the divide again, one cycle after the
  // effective span has been registered. Reset starts it too.
  always_ff @(posedge written_clk) begin
    if (rst) begin
      range_written <= 1'b0;
      restart       <= 1'b1;
    end else begin
      range_written <= write_valid & ((write_index == 8'd2) | (write_index == 8'd3));
      restart       <= range_written;
    end
  end

  always_ff @(posedge written_clk) begin
    effective_span <= (written_span < headroom) ? written_span : headroom;
  end

  serial_divider #(
    .DIVIDEND_WIDTH (27),
    .DIVISOR_WIDTH  (16),
    .QUOTIENT_WIDTH (27)
  ) u_divider (
    .clk      (written_clk),
    .rst      (rst),
    .start    (restart),
    .dividend (DIVIDEND),
    .divisor  (effective_span),
    .busy     (divider_busy),
    .done     (),
    .quotient (quotient)
  );

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------

  // The active set has no load enable of its own, because its clock runs
  // only at frame start and in reset.

  logic [8:0]  width_beats;
  logic [10:0] width_less_one;
  logic [10:0] height_less_one;

  // Widths are whole beats, so they are held in beats
  assign width           = {width_beats, 2'b00};
  assign width_less_one  = {written_width, 2'b00} - 11'd1;
  assign height_less_one = written_height - 11'd1;

  always_ff @(posedge active_clk) begin
    if (rst) begin
      width_beats  <= RESET_BEATS;
      height       <= RESET_HEIGHT;
      low          <= RESET_LOW;
      span         <= RESET_SPAN;
      scale        <= RESET_SCALE;
      noise_gate   <= RESET_GATE;
      detail_gain  <= RESET_GAIN;
      plateau      <= RESET_PLATEAU;
      grid_columns <= RESET_COLUMNS;
      grid_rows    <= RESET_ROWS;
    end else begin
      width_beats  <= written_width;
      height       <= written_height;
      low          <= written_low;
      span         <= effective_span;
      scale        <= quotient;
      noise_gate   <= written_gate;
      detail_gain  <= written_gain;
      plateau      <= written_plateau;
      grid_columns <= 5'(width_less_one / 11'd96) + 5'd2;
      grid_rows    <= 5'(height_less_one / 11'd96) + 5'd2;
    end
  end

endmodule
