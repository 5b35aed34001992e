// ----------------------------------------------------------------------------
// scan_flush.sv   Scan shift bench for a layout netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_bench;

  logic        clk_core = 1'b0;
  logic [15:0] scan_in  = 16'd0;
  wire  [15:0] scan_out;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         s_axis_tready;
  wire         frame_error;

  gummite_dde dut (
    .clk_core      (clk_core),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .frame_error   (frame_error),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Scan clock, 100 MHz
  always #5 clk_core = ~clk_core;

  // Bit t of chain c, the same hash as the workload scene's
  function automatic logic pattern(int unsigned chain, int unsigned cycle);
    logic [31:0] hash;
    hash = cycle * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA77;
    hash = (hash ^ (hash >> 15)) * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  // Inputs change at time 0 and at each falling edge. Each line holds the
  // inputs for the next rising edge and the outputs after the edges before.
  int unsigned cycles;
  int          setting_file;
  int          log_file;
  initial begin
    setting_file = $fopen("scan_flush.cycles", "r");
    if (setting_file == 0 || $fscanf(setting_file, "%d", cycles) != 1) begin
      $fatal(1, "scan_flush: no cycle count in scan_flush.cycles");
    end
    log_file = $fopen("scan_flush.trace", "w");
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int unsigned chain = 0; chain < 16; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      $fwrite(log_file, "%0d %b %b\n", cycle, scan_in, scan_out);
      @(negedge clk_core);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
