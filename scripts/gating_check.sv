// ----------------------------------------------------------------------------
// gating_check.sv   Memory clock gating checker around the locked testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// LVT clock gate
// ============================================================================

// The kit models only its RVT cells. This has the cell's function: a latch
// open while CLK is low, on ENA or SE.
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enabled;

    always_latch begin
        if (!CLK) enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;

endmodule

// ============================================================================
// Register file shadow
// ============================================================================

module register_file_shadow #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        judging,
    input  logic        rst,
    input  int          cycle,
    input  logic        update,
    input  logic        op_write,
    input  logic        write_update,

    input  logic        read_clock,
    input  logic        write_clock,
    input  logic        ren,
    input  logic [6:0]  raddr,
    input  logic [63:0] rdata,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic [63:0] stored_word
);

    longint read_accesses    = 0;
    longint read_needed      = 0;
    longint read_edges       = 0;
    longint write_accesses   = 0;
    longint write_needed     = 0;
    longint write_edges      = 0;
    longint finisher_reads   = 0;
    int     mismatches       = 0;
    int     first_cycle      = -1;
    string  first_text       = "";

    // Hazard cases met
    longint forward_update   = 0;
    longint forward_finisher = 0;
    longint over_update      = 0;
    longint over_finisher    = 0;
    longint over_clear       = 0;
    longint kept_stall       = 0;
    longint kept_reset       = 0;

    function automatic void mismatch(input string text);
        mismatches = mismatches + 1;
        if (first_cycle < 0) begin
            first_cycle = cycle;
            first_text  = $sformatf("splat bank %0d %s", INDEX, text);
        end
        if (mismatches <= 4) $display("GATING ERROR cycle %0d: splat bank %0d %s", cycle, INDEX, text);
    endfunction

    // ------------------------------------------------------------------------
    // Shadow memory, as the sign-off model on the ungated clock
    // ------------------------------------------------------------------------

    logic [63:0] memory [128];
    bit          known [128];
    logic [63:0] shadow_rdata;
    bit          shadow_known = 1'b0;

    initial begin
        for (int word = 0; word < 128; word++) known[word] = 1'b0;
    end

    always @(posedge clk) begin
        if (ren) begin
            shadow_rdata <= memory[raddr];
            shadow_known <= known[raddr];
        end else begin
            shadow_known <= 1'b0;
        end
        if (wen) begin
            memory[waddr] <= wdata;
            known[waddr]  <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Edges of the gated clocks
    // ------------------------------------------------------------------------

    always @(posedge read_clock) read_edges = read_edges + 1;
    always @(posedge write_clock) write_edges = write_edges + 1;

    // ------------------------------------------------------------------------
    // Port state of each ungated edge
    // ------------------------------------------------------------------------

    // The loop's own op_write and write_update serve only to name the hazard
    // cases. Needed edges come from the ports and the reset alone.
    bit         edge_judged       = 1'b0;
    bit         edge_read         = 1'b0;
    bit         edge_update       = 1'b0;
    bit         edge_write        = 1'b0;
    bit         edge_write_update = 1'b0;
    bit         edge_op_write     = 1'b0;
    logic [6:0] edge_raddr;
    logic [6:0] edge_waddr;
    bit         edge_rst          = 1'b0;

    always @(posedge clk) begin
        edge_judged       <= judging;
        edge_read         <= ren;
        edge_update       <= update;
        edge_write        <= wen;
        edge_write_update <= write_update;
        edge_op_write     <= op_write;
        edge_raddr        <= raddr;
        edge_waddr        <= waddr;
        edge_rst          <= rst;
    end

    // ------------------------------------------------------------------------
    // Checks, half a cycle after each edge
    // ------------------------------------------------------------------------

    // The ports and outputs are stable at the falling edge. A write is judged
    // one edge late, once the next edge shows whether it was superseded.
    longint     read_edges_seen  = 0;
    longint     write_edges_seen = 0;
    bit         waiting          = 1'b0;
    bit         waiting_judged   = 1'b0;
    bit         waiting_fired    = 1'b0;
    bit         waiting_rst      = 1'b0;
    bit         waiting_update   = 1'b0;
    bit         waiting_read     = 1'b0;
    bit         waiting_hit      = 1'b0;
    bit         waiting_op_write = 1'b0;
    logic [6:0] waiting_address;
    int         waiting_cycle;

    always @(negedge clk) begin
        longint read_fired;
        longint write_fired;
        bit     hit;
        bit     superseded;

        read_fired       = read_edges - read_edges_seen;
        write_fired      = write_edges - write_edges_seen;
        read_edges_seen  = read_edges;
        write_edges_seen = write_edges;
        hit              = edge_read && edge_write && edge_waddr == edge_raddr;

        if (edge_judged) begin
            if (read_fired > 1 || write_fired > 1) mismatch($sformatf("clock pulsed more than once at cycle %0d", cycle));

            // read
            if (edge_read) read_accesses = read_accesses + 1;
            if (hit && edge_update) forward_update = forward_update + 1;
            if (hit && !edge_update) forward_finisher = forward_finisher + 1;
            if (edge_read && !hit) begin
                read_needed = read_needed + 1;
                if (read_fired == 0)
                    mismatch($sformatf("read of word 0x%02h at cycle %0d is needed and has no rclk edge", edge_raddr, cycle));
                if (!shadow_known)
                    mismatch($sformatf("read of word 0x%02h at cycle %0d is used and unknown in the shadow", edge_raddr, cycle));
                else if (rdata !== shadow_rdata)
                    mismatch($sformatf("read of word 0x%02h at cycle %0d gives 0x%016h, the shadow 0x%016h",
                                       edge_raddr, cycle, rdata, shadow_rdata));
            end
            if (hit && read_fired != 0)
                mismatch($sformatf("read of word 0x%02h at cycle %0d is forwarded and has an rclk edge", edge_raddr, cycle));
            if (!edge_read && read_fired != 0)
                mismatch($sformatf("cycle %0d has no read and has an rclk edge", cycle));

            // write of the edge before, and the write of the op issued there
            if (edge_write) write_accesses = write_accesses + 1;
            if (!waiting && waiting_judged && waiting_fired)
                mismatch($sformatf("cycle %0d has no write and has a wclk edge", waiting_cycle));
            if (waiting && waiting_judged) begin
                superseded = edge_write && edge_waddr == waiting_address && !waiting_rst;
                if (superseded) begin
                    if (edge_write_update) over_update = over_update + 1;
                    else if (waiting_read) over_finisher = over_finisher + 1;
                    else over_clear = over_clear + 1;
                    if (waiting_fired)
                        mismatch($sformatf("write of word 0x%02h at cycle %0d is superseded and has a wclk edge",
                                           waiting_address, waiting_cycle));
                end else begin
                    write_needed = write_needed + 1;
                    if (waiting_update && !edge_write) kept_stall = kept_stall + 1;
                    if (waiting_rst && waiting_op_write && waiting_hit) kept_reset = kept_reset + 1;
                    if (!waiting_fired)
                        mismatch($sformatf("write of word 0x%02h at cycle %0d is needed and has no wclk edge",
                                           waiting_address, waiting_cycle));
                end
            end
        end
        waiting          = edge_write;
        waiting_judged   = edge_judged;
        waiting_fired    = write_fired != 0;
        waiting_rst      = edge_rst;
        waiting_update   = edge_write_update;
        waiting_read     = edge_read;
        waiting_hit      = edge_write && edge_waddr == edge_raddr;
        waiting_op_write = edge_op_write;
        waiting_address  = edge_waddr;
        waiting_cycle    = cycle;

        // finisher read at the coming edge
        if (judging && ren && !update && !(wen && waddr == raddr)) begin
            finisher_reads = finisher_reads + 1;
            if (!known[raddr])
                mismatch($sformatf("finisher read of word 0x%02h at cycle %0d finds no word in the shadow", raddr, cycle + 1));
            else if (stored_word !== memory[raddr])
                mismatch($sformatf("finisher read of word 0x%02h at cycle %0d finds 0x%016h stored, the shadow 0x%016h",
                                   raddr, cycle + 1, stored_word, memory[raddr]));
        end
    end

    // ------------------------------------------------------------------------
    // Run end
    // ------------------------------------------------------------------------

    // A write at the run's last edge stays unjudged, because no edge shows
    // whether it was superseded. A normal run ends idle, with none.
    function automatic int unsigned open_writes();
        return (waiting && waiting_judged) ? 1 : 0;
    endfunction

endmodule

// ============================================================================
// SRAM shadow
// ============================================================================

module sram_shadow #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         judging,
    input  logic         rst,
    input  logic         abort,
    input  int           cycle,

    input  logic         memory_clock,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wd,
    input  logic [127:0] rd
);

    longint accesses       = 0;
    longint reads          = 0;
    longint unknown_reads  = 0;
    longint needed         = 0;
    longint edges          = 0;
    int     mismatches     = 0;
    int     first_cycle    = -1;
    string  first_text     = "";

    // Hazard cases met: reads of the held word, and rereads of it after a
    // write, a reset or an abort cleared it
    longint held_reads     = 0;
    longint after_write    = 0;
    longint after_reset    = 0;
    longint after_abort    = 0;

    function automatic void mismatch(input string text);
        mismatches = mismatches + 1;
        if (first_cycle < 0) begin
            first_cycle = cycle;
            first_text  = $sformatf("slice bank %0d %s", INDEX, text);
        end
        if (mismatches <= 4) $display("GATING ERROR cycle %0d: slice bank %0d %s", cycle, INDEX, text);
    endfunction

    // ------------------------------------------------------------------------
    // Shadow memory, as the sign-off model on the ungated clock
    // ------------------------------------------------------------------------

    logic [127:0] memory [256];
    bit           known [256];
    logic [127:0] shadow_rd;
    bit           shadow_known = 1'b0;

    initial begin
        for (int word = 0; word < 256; word++) known[word] = 1'b0;
    end

    always @(posedge clk) begin
        if (ce && we) begin
            memory[addr] <= wd;
            known[addr]  <= 1'b1;
        end
        if (ce && !we) begin
            shadow_rd    <= memory[addr];
            shadow_known <= known[addr];
        end else begin
            shadow_known <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Needed edges from the ports, reset and abort
    // ------------------------------------------------------------------------

    typedef enum {CLEARED_BY_WRITE, CLEARED_BY_RESET, CLEARED_BY_ABORT} cleared_t;

    bit         held_valid   = 1'b0;
    logic [7:0] held_address;
    cleared_t   held_cleared = CLEARED_BY_RESET;
    bit         edge_judged  = 1'b0;
    bit         edge_needed  = 1'b0;
    bit         edge_access  = 1'b0;
    bit         edge_read    = 1'b0;
    bit         edge_same    = 1'b0;
    bit         edge_held    = 1'b0;
    cleared_t   edge_cleared;
    logic [7:0] edge_address;

    always @(posedge clk) begin
        edge_judged  <= judging;
        edge_needed  <= ce & (we | ~held_valid | (addr != held_address));
        edge_access  <= ce;
        edge_read    <= ce & ~we;
        edge_same    <= addr == held_address;
        edge_held    <= held_valid;
        edge_cleared <= held_cleared;
        edge_address <= addr;
        if (rst || abort) begin
            held_valid   <= 1'b0;
            held_cleared <= rst ? CLEARED_BY_RESET : CLEARED_BY_ABORT;
        end else if (ce) begin
            held_valid <= ~we;
            if (we) held_cleared <= CLEARED_BY_WRITE;
        end
        if (ce && !we)
            held_address <= addr;
    end

    always @(posedge memory_clock) edges = edges + 1;

    // ------------------------------------------------------------------------
    // Checks, half a cycle after each edge
    // ------------------------------------------------------------------------

    longint edges_seen = 0;

    always @(negedge clk) begin
        longint fired;

        fired      = edges - edges_seen;
        edges_seen = edges;

        if (edge_judged) begin
            if (fired > 1) mismatch($sformatf("clock pulsed more than once at cycle %0d", cycle));
            if (edge_access) accesses = accesses + 1;
            if (edge_needed) begin
                needed = needed + 1;
                if (fired == 0)
                    mismatch($sformatf("access of word 0x%02h at cycle %0d is needed and has no clk edge", edge_address, cycle));
            end else if (fired != 0) begin
                if (edge_access)
                    mismatch($sformatf("read of the held word 0x%02h at cycle %0d has a clk edge", edge_address, cycle));
                else
                    mismatch($sformatf("cycle %0d has no access and has a clk edge", cycle));
            end
            if (edge_read) begin
                reads = reads + 1;
                if (edge_same && edge_held) held_reads = held_reads + 1;
                if (edge_same && !edge_held) begin
                    case (edge_cleared)
                        CLEARED_BY_WRITE: after_write = after_write + 1;
                        CLEARED_BY_RESET: after_reset = after_reset + 1;
                        default:          after_abort = after_abort + 1;
                    endcase
                end
                if (!shadow_known)
                    unknown_reads = unknown_reads + 1;
                else if (rd !== shadow_rd)
                    mismatch($sformatf("read of word 0x%02h at cycle %0d gives 0x%032h, the shadow 0x%032h",
                                       edge_address, cycle, rd, shadow_rd));
            end
        end
    end

endmodule

// ============================================================================
// Bench top
// ============================================================================

module gating_check;

    gummite_dde_tb u_bench ();

    logic clk;
    assign clk = u_bench.clk_core;

    // Judged from the edge after the first one that applies the synchronized
    // reset. The synchronizer's flops start unknown, so its output counts
    // from the third edge.
    bit     judging     = 1'b0;
    longint clock_edges = 0;

    always @(posedge clk) begin
        clock_edges = clock_edges + 1;
        if (clock_edges > 2 && u_bench.dut.rst) judging <= 1'b1;
    end

    // Hazard cases of the stream
    longint stall_cycles = 0;
    longint resets       = 0;
    longint aborts       = 0;
    longint frames       = 0;
    bit     last_rst     = 1'b1;
    bit     last_abort   = 1'b0;

    always @(negedge clk) begin
        if (judging) begin
            if (!u_bench.m_axis_tready) stall_cycles = stall_cycles + 1;
            if (u_bench.dut.rst && !last_rst) resets = resets + 1;
            if (u_bench.dut.fin_abort && !last_abort) aborts = aborts + 1;
            if (u_bench.s_axis_tvalid && u_bench.s_axis_tready === 1'b1 && u_bench.s_axis_tuser) frames = frames + 1;
        end
        last_rst   = u_bench.dut.rst;
        last_abort = u_bench.dut.fin_abort;
    end

    // ------------------------------------------------------------------------
    // Shadows of the twelve memories
    // ------------------------------------------------------------------------

`define SPLAT_RAM(K) u_bench.dut.u_pixel_path.u_splat_bank_``K.u_ram
`define SLICE_RAM(S) u_bench.dut.u_pixel_path.u_slice_bank_``S.u_ram

`define SPLAT_SHADOW(K) \
    register_file_shadow #(.INDEX(K)) u_splat_``K ( \
        .clk          (clk), \
        .judging      (judging), \
        .rst          (u_bench.dut.rst), \
        .cycle        (u_bench.cycle), \
        .update       (u_bench.dut.u_pixel_path.bank_update_s5), \
        .op_write     (u_bench.dut.u_pixel_path.u_accumulate_``K.write), \
        .write_update (u_bench.dut.u_pixel_path.u_accumulate_``K.add_increment), \
        .read_clock   (`SPLAT_RAM(K).rclk), \
        .write_clock  (`SPLAT_RAM(K).wclk), \
        .ren          (`SPLAT_RAM(K).ren_in), \
        .raddr        (`SPLAT_RAM(K).raddr_in), \
        .rdata        (`SPLAT_RAM(K).rdata_out), \
        .wen          (`SPLAT_RAM(K).wen_in), \
        .waddr        (`SPLAT_RAM(K).waddr_in), \
        .wdata        (`SPLAT_RAM(K).wdata_in), \
        .stored_word  (`SPLAT_RAM(K).memory[`SPLAT_RAM(K).raddr_in]) \
    );

`define SLICE_SHADOW(S) \
    sram_shadow #(.INDEX(S)) u_slice_``S ( \
        .clk          (clk), \
        .judging      (judging), \
        .rst          (u_bench.dut.rst), \
        .abort        (u_bench.dut.fin_abort), \
        .cycle        (u_bench.cycle), \
        .memory_clock (`SLICE_RAM(S).clk), \
        .ce           (`SLICE_RAM(S).ce_in), \
        .we           (`SLICE_RAM(S).we_in), \
        .addr         (`SLICE_RAM(S).addr_in), \
        .wd           (`SLICE_RAM(S).wd_in), \
        .rd           (`SLICE_RAM(S).rd_out) \
    );

    `SPLAT_SHADOW(0)
    `SPLAT_SHADOW(1)
    `SPLAT_SHADOW(2)
    `SPLAT_SHADOW(3)
    `SPLAT_SHADOW(4)
    `SPLAT_SHADOW(5)
    `SPLAT_SHADOW(6)
    `SPLAT_SHADOW(7)

    `SLICE_SHADOW(0)
    `SLICE_SHADOW(1)
    `SLICE_SHADOW(2)
    `SLICE_SHADOW(3)

    // ------------------------------------------------------------------------
    // Hazards that no stimulus reaches
    // ------------------------------------------------------------------------

    // A finisher read or clear of a splat word in the cycle after an update of
    // that word, and a slice read between a reset and its bank's next write,
    // are asserted never to happen, at every op of every run. The closest
    // approach of an update to a finisher read or clear of its word is kept
    // as a margin.
    logic [7:0]       op_read;
    logic [7:0]       op_write;
    logic             op_update;
    logic [7:0][6:0]  op_address;
    logic [3:0]       slice_select;
    logic [3:0]       slice_write;
    logic [3:0][7:0]  slice_address;

`define SPLAT_OP(K) \
    assign op_read[K]    = u_bench.dut.u_pixel_path.u_accumulate_``K.read; \
    assign op_write[K]   = u_bench.dut.u_pixel_path.u_accumulate_``K.write; \
    assign op_address[K] = u_bench.dut.u_pixel_path.u_accumulate_``K.address;

`define SLICE_OP(S) \
    assign slice_select[S]  = `SLICE_RAM(S).ce_in; \
    assign slice_write[S]   = `SLICE_RAM(S).we_in; \
    assign slice_address[S] = `SLICE_RAM(S).addr_in;

    assign op_update = u_bench.dut.u_pixel_path.u_accumulate_0.update;

    `SPLAT_OP(0)
    `SPLAT_OP(1)
    `SPLAT_OP(2)
    `SPLAT_OP(3)
    `SPLAT_OP(4)
    `SPLAT_OP(5)
    `SPLAT_OP(6)
    `SPLAT_OP(7)

    `SLICE_OP(0)
    `SLICE_OP(1)
    `SLICE_OP(2)
    `SLICE_OP(3)

    longint finisher_reads_asserted = 0;
    longint clears_asserted         = 0;
    longint slice_reads_asserted    = 0;
    longint update_hazards          = 0;
    longint reset_hazards           = 0;
    longint closest_finisher_read   = -1;
    longint closest_clear           = -1;
    int     assertion_errors        = 0;
    int     assertion_cycle         = -1;
    string  assertion_text          = "";

    longint last_update [8][128];
    bit     updated [8][128];
    bit     slice_written [4];

    initial begin
        for (int bank = 0; bank < 8; bank++)
            for (int word = 0; word < 128; word++) updated[bank][word] = 1'b0;
        for (int bank = 0; bank < 4; bank++) slice_written[bank] = 1'b0;
    end

    function automatic void assertion_failed(input string text);
        assertion_errors = assertion_errors + 1;
        if (assertion_cycle < 0) begin
            assertion_cycle = u_bench.cycle;
            assertion_text  = text;
        end
        if (assertion_errors <= 4) $display("GATING ERROR cycle %0d: %s", u_bench.cycle, text);
    endfunction

    always @(negedge clk) begin
        longint distance;
        bit     finisher_read;
        bit     clear;
        string  access;

        // splat banks
        for (int bank = 0; bank < 8; bank++) begin
            finisher_read = op_read[bank] && !op_update;
            clear         = op_write[bank] && !op_read[bank];
            if (judging && (finisher_read || clear)) begin
                if (finisher_read) finisher_reads_asserted = finisher_reads_asserted + 1;
                else clears_asserted = clears_asserted + 1;
                if (updated[bank][op_address[bank]]) begin
                    distance = clock_edges - last_update[bank][op_address[bank]];
                    if (finisher_read && (closest_finisher_read < 0 || distance < closest_finisher_read))
                        closest_finisher_read = distance;
                    if (clear && (closest_clear < 0 || distance < closest_clear))
                        closest_clear = distance;
                    if (distance == 1) begin
                        update_hazards = update_hazards + 1;
                        // A conditional of two literals pads the shorter one with
                        // spaces, so the access is named by an if.
                        if (finisher_read) access = "finisher read";
                        else access = "clear";
                        assertion_failed($sformatf("splat bank %0d %s of word 0x%02h at cycle %0d directly follows an update of the word",
                                                   bank, access, op_address[bank], u_bench.cycle));
                    end
                end
            end
            if (judging && op_update && op_write[bank]) begin
                updated[bank][op_address[bank]]     = 1'b1;
                last_update[bank][op_address[bank]] = clock_edges;
            end
        end

        // slice banks
        for (int bank = 0; bank < 4; bank++) begin
            if (judging && slice_select[bank] && !slice_write[bank]) begin
                slice_reads_asserted = slice_reads_asserted + 1;
                if (!slice_written[bank]) begin
                    reset_hazards = reset_hazards + 1;
                    assertion_failed($sformatf("slice bank %0d read of word 0x%02h at cycle %0d comes after a reset and before any write of the bank",
                                               bank, slice_address[bank], u_bench.cycle));
                end
            end
            if (u_bench.dut.rst) slice_written[bank] = 1'b0;
            else if (slice_select[bank] && slice_write[bank]) slice_written[bank] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Table and verdict
    // ------------------------------------------------------------------------

    // One row per clock pin. Edge-fix edges are every clk_core edge of the
    // run, reset included, because the power check takes the whole run.
    int    table_file    = 0;
    string failure       = "";
    string count_failure = "";
    int     failure_cycle;
    int     finisher_reads;
    int     open_writes;
    longint forward_update, forward_finisher, over_update, over_finisher, over_clear, kept_stall, kept_reset;
    longint held_reads, after_write, after_reset, after_abort;

    function automatic void row(input string memory, input string pin, input longint accesses,
                                input longint needed, input longint gated, input longint unknown);
        string line;
        line = $sformatf("%16s %5s %10d %10d %10d %10d %10d", memory, pin, clock_edges, accesses, needed, gated,
                         unknown);
        $display("GATING %s", line);
        if (table_file != 0)
            $fdisplay(table_file, "%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d", memory, pin, clock_edges, accesses, needed, gated,
                      unknown);
        if (gated < needed && count_failure == "")
            count_failure = $sformatf("%s %s has %0d edges, %0d needed", memory, pin, gated, needed);
    endfunction

    function automatic string cycles_text(input longint cycles);
        return (cycles < 0) ? "none" : $sformatf("%0d", cycles);
    endfunction

    function automatic void take_first(input int at, input string text);
        if (at >= 0 && (failure_cycle < 0 || at < failure_cycle)) begin
            failure_cycle = at;
            failure       = text;
        end
    endfunction

`define SPLAT_ROWS(K) \
    open_writes = open_writes + u_splat_``K.open_writes(); \
    forward_update   += u_splat_``K.forward_update; \
    forward_finisher += u_splat_``K.forward_finisher; \
    over_update      += u_splat_``K.over_update; \
    over_finisher    += u_splat_``K.over_finisher; \
    over_clear       += u_splat_``K.over_clear; \
    kept_stall       += u_splat_``K.kept_stall; \
    kept_reset       += u_splat_``K.kept_reset; \
    take_first(u_splat_``K.first_cycle, u_splat_``K.first_text); \
    finisher_reads = finisher_reads + int'(u_splat_``K.finisher_reads); \
    row(`"splat_bank_``K`", "rclk", u_splat_``K.read_accesses, u_splat_``K.read_needed, u_splat_``K.read_edges, 0); \
    row(`"splat_bank_``K`", "wclk", u_splat_``K.write_accesses, u_splat_``K.write_needed, u_splat_``K.write_edges, 0);

`define SLICE_ROWS(S) \
    held_reads  += u_slice_``S.held_reads; \
    after_write += u_slice_``S.after_write; \
    after_reset += u_slice_``S.after_reset; \
    after_abort += u_slice_``S.after_abort; \
    take_first(u_slice_``S.first_cycle, u_slice_``S.first_text); \
    row(`"slice_bank_``S`", "clk", u_slice_``S.accesses, u_slice_``S.needed, u_slice_``S.edges, u_slice_``S.unknown_reads);

    final begin
        string table_path;

        if ($value$plusargs("gating_table=%s", table_path)) begin
            table_file = $fopen(table_path, "w");
            if (table_file == 0) failure = $sformatf("cannot write %s", table_path);
            else $fdisplay(table_file, "memory\tpin\tedgefix_edges\taccesses\tneeded_edges\tgated_edges\tunknown_reads");
        end

        failure_cycle  = -1;
        finisher_reads = 0;
        open_writes    = 0;
        {forward_update, forward_finisher, over_update, over_finisher, over_clear, kept_stall, kept_reset} = '0;
        {held_reads, after_write, after_reset, after_abort} = '0;
        $display("GATING %16s %5s %10s %10s %10s %10s %10s", "memory", "pin", "edge-fix", "accesses", "needed",
                 "gated", "unknown");
        `SPLAT_ROWS(0)
        `SPLAT_ROWS(1)
        `SPLAT_ROWS(2)
        `SPLAT_ROWS(3)
        `SPLAT_ROWS(4)
        `SPLAT_ROWS(5)
        `SPLAT_ROWS(6)
        `SPLAT_ROWS(7)
        `SLICE_ROWS(0)
        `SLICE_ROWS(1)
        `SLICE_ROWS(2)
        `SLICE_ROWS(3)
        $display("GATING finisher reads checked %0d, writes left unjudged at the end %0d", finisher_reads, open_writes);
        $display("GATING hazards splat: %0d forwarded update reads, %0d forwarded finisher reads, writes superseded by %0d updates, %0d finisher reads and %0d clears, %0d updates kept before a stall, %0d writes kept by a reset",
                 forward_update, forward_finisher, over_update, over_finisher, over_clear, kept_stall, kept_reset);
        $display("GATING hazards slice: %0d held word reads, rereads after %0d writes, %0d resets and %0d aborts",
                 held_reads, after_write, after_reset, after_abort);
        $display("GATING hazards stream: %0d frame starts, %0d sink stall cycles, %0d resets, %0d aborts",
                 frames, stall_cycles, resets, aborts);
        $display("GATING asserted splat: %0d finisher reads and %0d clears checked, %0d directly after an update of their word, the closest %s and %s cycles after one",
                 finisher_reads_asserted, clears_asserted, update_hazards, cycles_text(closest_finisher_read),
                 cycles_text(closest_clear));
        $display("GATING asserted slice: %0d reads checked, %0d between a reset and the next write of their bank",
                 slice_reads_asserted, reset_hazards);
        if (table_file != 0) $fclose(table_file);

        // An assertion that nothing reached has not been shown to hold
        take_first(assertion_cycle, assertion_text);
        if (failure == "" && finisher_reads_asserted + clears_asserted == 0)
            failure = "no finisher read or clear reached the splat assertion";
        if (failure == "" && slice_reads_asserted == 0) failure = "no slice read reached the slice assertion";

        // A bench failure, or a run that ends before reset, fails the check too
        if (failure == "" && u_bench.errors != 0) failure = $sformatf("the bench failed with %0d errors", u_bench.errors);
        if (failure == "" && !judging) failure = "the run ended before reset";
        if (failure == "") failure = count_failure;

        if (failure == "") begin
            $display("GATING PASS");
        end else begin
            $display("GATING FAIL: %s", failure);
            $fatal(1, "memory clock gating check failed");
        end
    end

endmodule
