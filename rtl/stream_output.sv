// ----------------------------------------------------------------------------
// stream_output.sv   Pixel gatherer, output FIFO and output slice
// ----------------------------------------------------------------------------

module stream_output #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,

  // output pixels
  input  logic        pixel_valid,
  input  logic [15:0] pixel,
  input  logic        pixel_first,
  input  logic        pixel_last,

  // output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // one credit back for every beat that leaves
  output logic        credit_return
);

  // The pointers wrap freely, so DEPTH must be a power of two
  localparam int PTR = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Gatherer
  // --------------------------------------------------------------------------

  logic [1:0]  lane;
  logic [47:0] lanes;
  logic        lanes_first;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane       <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pixel_valid & (lane == 2'd3);
      if (pixel_valid) begin
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      case (lane)
        2'd0: lanes[15:0]  <= pixel;
        2'd1: lanes[31:16] <= pixel;
        2'd2: lanes[47:32] <= pixel;
        default: begin
          beat_data  <= {pixel, lanes};
          beat_first <= lanes_first;
          beat_last  <= pixel_last;
        end
      endcase
      if (lane == 2'd0) begin
        lanes_first <= pixel_first;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic [65:0]  entry [DEPTH];
  logic [PTR:0] write_ptr;
  logic [PTR:0] read_ptr;
  logic         fifo_empty;
  logic         load;

  assign fifo_empty = (write_ptr == read_ptr);
  assign load       = ~fifo_empty & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry[write_ptr[PTR-1:0]] <= {beat_first, beat_last, beat_data};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [65:0] head_entry;

  assign head_entry = entry[read_ptr[PTR-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tlast  <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= m_axis_tvalid & m_axis_tready;
      if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tuser  <= head_entry[65];
        m_axis_tlast  <= head_entry[64];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= head_entry[63:0];
    end
  end

endmodule
