// ----------------------------------------------------------------------------
// scan_frame.sv   Scan shift, reset and checked frames on a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_frame_bench;

    gummite_dde_tb u_bench ();

    scan_frame_probes probes ();

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    int unsigned shift_cycles = 0;
    int unsigned flush_cycles = 0;
    int unsigned seed         = 1;
    real         period_ns    = 1.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The testbench's clock is held low for the whole shift, so that its
    // monitor, source and sink stand still, and runs from this generator
    // afterwards. The design takes the scan clock on its port meanwhile.
    logic        scan_clock  = 1'b0;
    logic        frame_clock = 1'b0;
    logic [15:0] scan_data   = 16'd0;
    bit          shifting    = 1'b1;
    bit          flushed     = 1'b0;
    int unsigned shift_cycle = 0;

    initial begin
        force u_bench.clk_core     = frame_clock;
        force u_bench.dut.clk_core = scan_clock;
        force u_bench.dut.scan_en  = 1'b1;
        force u_bench.dut.rst_n    = 1'b1;
        force u_bench.dut.scan_in  = scan_data;
    end

    // Bit t of chain c for the seed
    function automatic logic pattern(int unsigned chain, int unsigned cycle);
        logic [31:0] hash;
        hash = cycle * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA77 + seed * 32'hC2B2AE3D;
        hash = (hash ^ (hash >> 15)) * 32'h2C1B3C6D;
        hash = hash ^ (hash >> 12);
        return hash[0];
    endfunction

    // ------------------------------------------------------------------------
    // Shift, then reset and frames
    // ------------------------------------------------------------------------

    // Inputs change at time 0 and at each falling scan edge. Each trace line
    // holds the inputs for the next rising edge and the outputs after the
    // edges before.
    int trace_file;

    initial begin
        if (!$value$plusargs("shift_cycles=%d", shift_cycles) || !$value$plusargs("flush_cycles=%d", flush_cycles)
            || !$value$plusargs("scan_seed=%d", seed) || shift_cycles == 0) begin
            $fatal(1, "scan_frame: no +shift_cycles, +flush_cycles and +scan_seed given");
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
        $display("SCAN_FRAME seed %0d, %0d shift cycles, flushed after %0d", seed, shift_cycles, flush_cycles);

        trace_file = $fopen("scan_frame.trace", "w");
        for (shift_cycle = 0; shift_cycle < shift_cycles; shift_cycle++) begin
            for (int unsigned chain = 0; chain < 16; chain++) scan_data[chain] = pattern(chain, shift_cycle);
            flushed = (shift_cycle >= flush_cycles);
            $fwrite(trace_file, "%0d %b %b\n", shift_cycle, scan_data, u_bench.dut.scan_out);
            #5 scan_clock = 1'b1;
            #5 scan_clock = 1'b0;
        end
        $fwrite(trace_file, "%0d %b %b\n", shift_cycle, scan_data, u_bench.dut.scan_out);
        $fclose(trace_file);

        // Scan enable drops with the clock low, then reset is asserted
        // through the testbench, which holds it for its first 8 cycles.
        release u_bench.dut.scan_in;
        release u_bench.dut.scan_en;
        shifting = 1'b0;
        #5 release u_bench.dut.rst_n;
        release u_bench.dut.clk_core;
        $display("SCAN_FRAME shift ended at %0t, reset asserted", $time);
        #5 forever #(period_ns / 2.0) frame_clock = ~frame_clock;
    end

    // ------------------------------------------------------------------------
    // Output beats after the shift
    // ------------------------------------------------------------------------

    longint beats  = 0;
    longint frames = 0;

    always @(posedge frame_clock) begin
        if (u_bench.judging && u_bench.m_axis_tvalid === 1'b1 && u_bench.m_axis_tready) begin
            beats = beats + 1;
            if (u_bench.m_axis_tuser === 1'b1) frames = frames + 1;
        end
    end

    final begin
        probes.report();
        $display("SCAN_FRAME output beats %0d, frame starts %0d, bench errors %0d", beats, frames, u_bench.errors);
    end

endmodule
