// ----------------------------------------------------------------------------
// reset_xcheck.sv   Four-state reset bench for a layout netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_bench;

  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES   = 320;
  localparam int BEATS        = 3;

  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b0;
  logic [63:0] s_axis_tdata  = 64'd0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         frame_error;
  wire  [15:0] scan_out;

  gummite_dde dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .frame_error   (frame_error),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  reset_xcheck_probes probes ();

  always #0.5 clk_core = ~clk_core;

  // Frame start beat, then two pixel beats of line 0
  function automatic logic [63:0] beat_data(int index);
    return {16'(4000 * index + 4000), 16'(4000 * index + 3000), 16'(4000 * index + 2000), 16'(4000 * index + 1000)};
  endfunction

  // Inputs change at time 0 and at each falling edge. Line k holds the
  // inputs that rising edge k sampled and the outputs after it.
  int   log_file;
  int   sent = 0;
  logic ready_before;
  logic rst_n_before;
  logic valid_before;

  initial begin
    log_file = $fopen("reset_xcheck.trace", "w");
    ready_before = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      rst_n_before = rst_n;
      valid_before = s_axis_tvalid;
      @(negedge clk_core);
      $fwrite(log_file, "cycle %0d %b %b %b %b %b %b %b %h\n", cycle, rst_n_before, valid_before, s_axis_tready,
              m_axis_tvalid, m_axis_tuser, m_axis_tlast, frame_error, m_axis_tdata);
      if (valid_before && ready_before) begin
        sent++;
      end
      if (cycle == RESET_CYCLES) begin
        probes.dump(log_file, "reset");
        rst_n = 1'b1;
      end

      // The first beat is offered in the first cycle after reset ends
      if (cycle >= RESET_CYCLES && sent < BEATS) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser  = (sent == 0);
        s_axis_tdata  = beat_data(sent);
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'b0;
        s_axis_tdata  = 64'd0;
      end
      ready_before = s_axis_tready;
    end
    probes.dump(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
