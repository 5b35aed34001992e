// ----------------------------------------------------------------------------
// gummite_dde.sv   Bilateral-grid detail-enhancement compressor
// ----------------------------------------------------------------------------

module gummite_dde #(
  parameter int RANGE_VERTICES = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,

  // input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        frame_error,

  // test
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int OUTPUT_DEPTH = 8;

  // Chains are stitched in layout
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst;

  reset_sync u_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic        config_write_valid;
  logic [7:0]  config_write_index;
  logic [31:0] config_write_value;
  logic        config_frame_start;
  logic        divide_busy;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [15:0] frame_low;
  logic [15:0] frame_span;
  logic [26:0] frame_scale;
  logic [15:0] noise_gate;
  logic [7:0]  detail_gain;
  logic [21:0] plateau;
  logic [4:0]  grid_columns;
  logic [4:0]  grid_rows;

  config_registers #(
    .RANGE_VERTICES (RANGE_VERTICES)
  ) u_config_registers (
    .clk          (clk_core),
    .rst          (rst),
    .test_enable  (scan_en),
    .write_valid  (config_write_valid),
    .write_index  (config_write_index),
    .write_value  (config_write_value),
    .frame_start  (config_frame_start),
    .divide_busy  (divide_busy),
    .width        (frame_width),
    .height       (frame_height),
    .low          (frame_low),
    .span         (frame_span),
    .scale        (frame_scale),
    .noise_gate   (noise_gate),
    .detail_gain  (detail_gain),
    .plateau      (plateau),
    .grid_columns (grid_columns),
    .grid_rows    (grid_rows)
  );

  // --------------------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------------------

  logic        frame_opened;
  logic        frame_closed;
  logic        frame_aborted;
  logic        head_band_end;
  logic        head_frame_end;
  logic        head_drained;
  logic        clear_running;
  logic        frame_ready;
  logic        band_hold;
  logic        op_req;
  logic [1:0]  op_kind;
  logic        op_parity;
  logic [6:0]  op_addr;
  logic [1:0]  op_bank;
  logic [7:0]  op_slice_addr;
  logic        credit_return;

  logic        head_valid;
  logic [15:0] head_pixel;
  logic [10:0] head_x;
  logic [10:0] head_y;
  logic        head_inside;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_op;
  logic        head_op_parity;
  logic [6:0]  head_op_addr;
  logic [1:0]  head_op_bank;
  logic [7:0]  head_op_slice_addr;

  stream_input #(
    .CREDITS (OUTPUT_DEPTH + 1)
  ) u_stream_input (
    .clk                (clk_core),
    .rst                (rst),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .frame_error        (frame_error),
    .frame_beats        (frame_width[10:2]),
    .frame_height       (frame_height),
    .config_write_valid (config_write_valid),
    .config_write_index (config_write_index),
    .config_write_value (config_write_value),
    .config_frame_start (config_frame_start),
    .divide_busy        (divide_busy),
    .frame_opened       (frame_opened),
    .frame_closed       (frame_closed),
    .frame_aborted      (frame_aborted),
    .head_band_end      (head_band_end),
    .head_frame_end     (head_frame_end),
    .head_drained       (head_drained),
    .clear_running      (clear_running),
    .frame_ready        (frame_ready),
    .band_hold          (band_hold),
    .op_req             (op_req),
    .op_kind            (op_kind),
    .op_parity          (op_parity),
    .op_addr            (op_addr),
    .op_bank            (op_bank),
    .op_slice_addr      (op_slice_addr),
    .credit_return      (credit_return),
    .head_valid         (head_valid),
    .head_pixel         (head_pixel),
    .head_x             (head_x),
    .head_y             (head_y),
    .head_inside        (head_inside),
    .head_first         (head_first),
    .head_last          (head_last),
    .head_op            (head_op),
    .head_op_parity     (head_op_parity),
    .head_op_addr       (head_op_addr),
    .head_op_bank       (head_op_bank),
    .head_op_slice_addr (head_op_slice_addr)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic        fin_req;
  logic [1:0]  fin_req_op;
  logic        fin_req_parity;
  logic [6:0]  fin_req_addr;
  logic [1:0]  fin_req_bank;
  logic [7:0]  fin_req_slice_addr;
  logic        fin_idle;
  logic [1:0]  fin_rows_pending;
  logic        fin_ack;
  logic        fin_abort;
  logic        row_ready;
  logic [4:0]  row_index;
  logic        row_slot;
  logic        back_slot;
  logic        tone_done;
  logic        tone_idle;
  logic        tone_start;
  logic        tone_clear;
  logic        curve_swap;
  logic [1:0]  splat_slot_base;
  logic [15:0] slice_low;
  logic [15:0] slice_span;
  logic [26:0] slice_scale;
  logic        slice_enable;
  logic        slice_front_slot;

  frame_control u_frame_control (
    .clk                (clk_core),
    .rst                (rst),
    .frame_opened       (frame_opened),
    .frame_closed       (frame_closed),
    .frame_aborted      (frame_aborted),
    .head_band_end      (head_band_end),
    .head_frame_end     (head_frame_end),
    .head_drained       (head_drained),
    .clear_running      (clear_running),
    .frame_ready        (frame_ready),
    .band_hold          (band_hold),
    .op_req             (op_req),
    .op_kind            (op_kind),
    .op_parity          (op_parity),
    .op_addr            (op_addr),
    .op_bank            (op_bank),
    .op_slice_addr      (op_slice_addr),
    .frame_beats        (frame_width[10:2]),
    .frame_height       (frame_height),
    .frame_low          (frame_low),
    .frame_span         (frame_span),
    .frame_scale        (frame_scale),
    .frame_rows         (grid_rows),
    .fin_req            (fin_req),
    .fin_req_op         (fin_req_op),
    .fin_req_parity     (fin_req_parity),
    .fin_req_addr       (fin_req_addr),
    .fin_req_bank       (fin_req_bank),
    .fin_req_slice_addr (fin_req_slice_addr),
    .fin_idle           (fin_idle),
    .fin_rows_pending   (fin_rows_pending),
    .fin_ack            (fin_ack),
    .fin_abort          (fin_abort),
    .row_ready          (row_ready),
    .row_index          (row_index),
    .row_slot           (row_slot),
    .back_slot          (back_slot),
    .tone_done          (tone_done),
    .tone_idle          (tone_idle),
    .tone_start         (tone_start),
    .tone_clear         (tone_clear),
    .curve_swap         (curve_swap),
    .splat_slot_base    (splat_slot_base),
    .slice_low          (slice_low),
    .slice_span         (slice_span),
    .slice_scale        (slice_scale),
    .slice_enable       (slice_enable),
    .slice_front_slot   (slice_front_slot)
  );

  // --------------------------------------------------------------------------
  // Pixel path
  // --------------------------------------------------------------------------

  logic           curve_identity;
  logic [1023:0]  curve_knots;
  logic [127:0]   fin_slice_data;
  logic           fin_read_valid;
  logic [255:0]   fin_read_data;
  logic           slice_write_done;
  logic           out_valid;
  logic [15:0]    out_pixel;
  logic           out_first;
  logic           out_last;

  pixel_path #(
    .RANGE_VERTICES (RANGE_VERTICES)
  ) u_pixel_path (
    .clk                (clk_core),
    .rst                (rst),
    .head_valid         (head_valid),
    .head_pixel         (head_pixel),
    .head_x             (head_x),
    .head_y             (head_y),
    .head_inside        (head_inside),
    .head_first         (head_first),
    .head_last          (head_last),
    .head_op            (head_op),
    .head_op_parity     (head_op_parity),
    .head_op_addr       (head_op_addr),
    .head_op_bank       (head_op_bank),
    .head_op_slice_addr (head_op_slice_addr),
    .splat_low          (frame_low),
    .splat_span         (frame_span),
    .splat_scale        (frame_scale),
    .splat_slot_base    (splat_slot_base),
    .slice_low          (slice_low),
    .slice_span         (slice_span),
    .slice_scale        (slice_scale),
    .slice_enable       (slice_enable),
    .slice_front_slot   (slice_front_slot),
    .frame_width        (frame_width),
    .noise_gate         (noise_gate),
    .detail_gain        (detail_gain),
    .curve_identity     (curve_identity),
    .curve_knots        (curve_knots),
    .fin_slice_data     (fin_slice_data),
    .fin_read_valid     (fin_read_valid),
    .fin_read_data      (fin_read_data),
    .slice_write_done   (slice_write_done),
    .out_valid          (out_valid),
    .out_pixel          (out_pixel),
    .out_first          (out_first),
    .out_last           (out_last)
  );

  // --------------------------------------------------------------------------
  // Grid finisher and tone builder
  // --------------------------------------------------------------------------

  logic        hist_valid;
  logic [5:0]  hist_bin;
  logic [13:0] hist_amount;

  grid_finisher #(
    .RANGE_VERTICES (RANGE_VERTICES)
  ) u_grid_finisher (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .row_ready          (row_ready),
    .row_index          (row_index),
    .row_slot           (row_slot),
    .back_slot          (back_slot),
    .grid_columns       (grid_columns),
    .level_low          (frame_low),
    .level_span         (frame_span),
    .fin_abort          (fin_abort),
    .fin_req            (fin_req),
    .fin_req_op         (fin_req_op),
    .fin_req_parity     (fin_req_parity),
    .fin_req_addr       (fin_req_addr),
    .fin_req_bank       (fin_req_bank),
    .fin_req_slice_addr (fin_req_slice_addr),
    .fin_ack            (fin_ack),
    .fin_read_valid     (fin_read_valid),
    .fin_read_data      (fin_read_data),
    .slice_write_done   (slice_write_done),
    .fin_slice_data     (fin_slice_data),
    .fin_idle           (fin_idle),
    .fin_rows_pending   (fin_rows_pending),
    .hist_valid         (hist_valid),
    .hist_bin           (hist_bin),
    .hist_amount        (hist_amount)
  );

  tone_builder u_tone_builder (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .hist_valid     (hist_valid),
    .hist_bin       (hist_bin),
    .hist_amount    (hist_amount),
    .tone_start     (tone_start),
    .tone_clear     (tone_clear),
    .plateau        (plateau),
    .curve_swap     (curve_swap),
    .tone_done      (tone_done),
    .tone_idle      (tone_idle),
    .curve_identity (curve_identity),
    .curve_knots    (curve_knots)
  );

  // --------------------------------------------------------------------------
  // Stream output
  // --------------------------------------------------------------------------

  stream_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_stream_output (
    .clk           (clk_core),
    .rst           (rst),
    .pixel_valid   (out_valid),
    .pixel         (out_pixel),
    .pixel_first   (out_first),
    .pixel_last    (out_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .credit_return (credit_return)
  );

endmodule
