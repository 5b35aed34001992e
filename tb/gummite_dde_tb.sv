// ----------------------------------------------------------------------------
// gummite_dde_tb.sv   Self-checking top-level testbench of gummite_dde
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gummite_dde_tb;

  import gummite_dde_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS           = 1 << 18;
  localparam int MAX_SECTIONS         = 64;
  localparam int ERROR_LIMIT          = 10;

  localparam int LATENCY_LIMIT        = 24;
  localparam int START_RING           = 8;
  localparam int CLEAR_CYCLES         = 128;
  localparam int START_RESET_CYCLES   = 8;
  localparam int PULSE_RESET_CYCLES   = 4;
  localparam int RESET_SETTLE_EDGES   = 4;
  localparam int RELEASE_SETTLE_EDGES = 2;
  localparam int FIRST_TAKE_LIMIT     = CLEAR_CYCLES + 32;
  localparam int STALL_LIMIT          = 200000;
  localparam int DRAIN_CYCLES         = 512;

  // Frame-start hold-off at full size, in cycles from the last beat's
  // handshake, as the specification's section 6.4 derives it
  localparam int SPEC_HOLDOFF_CYCLES  = 3864;

  // --------------------------------------------------------------------------
  // Workload geometry
  // --------------------------------------------------------------------------

  localparam int FRAMES          = 2;
  localparam int FRAME_WIDTH     = 1920;
  localparam int FRAME_HEIGHT    = 1536;
  localparam int PITCH           = 96;
  localparam int LINE_BEATS      = FRAME_WIDTH / 4;
  localparam int FRAME_BEATS     = LINE_BEATS * FRAME_HEIGHT;
  localparam int BAND_BEATS      = LINE_BEATS * PITCH;
  localparam int VERTEX_COLUMNS  = (FRAME_WIDTH - 1) / PITCH + 2;
  localparam int VERTEX_ROWS     = (FRAME_HEIGHT - 1) / PITCH + 2;
  localparam int ROW_ACCESSES    = 4 * ((VERTEX_COLUMNS + 1) / 2) + VERTEX_COLUMNS;
  localparam int FRAME_ACCESSES  = (VERTEX_ROWS - 2) * ROW_ACCESSES;
  localparam int CRC_WORDS       = FRAMES * FRAME_HEIGHT;
  localparam int LATENCY_RING    = 1024;
  localparam int WORKLOAD_CYCLE_LIMIT = 8_000_000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         frame_error;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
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
    .m_axis_tready (m_axis_tready),
    .frame_error   (frame_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name      = "";
  int unsigned seed           = 1;
  real         period_ns      = 1.0;
  bit          workload       = 1'b0;
  bit          backpressure   = 1'b0;
  bit [31:0]   source_random  = 32'h1;
  bit [31:0]   sink_random    = 32'h1;
  bit          sink_stalling  = 1'b0;

  int          cycle          = 0;
  int          cycle_limit    = WORKLOAD_CYCLE_LIMIT;
  int          last_progress  = 0;
  int          errors         = 0;
  bit          source_busy    = 1'b0;
  bit          sink_done      = 1'b0;

  // reset tracking, judged from the first reset that has acted
  bit          judging        = 1'b0;
  int          low_edges      = 0;
  int          high_edges     = 0;
  int          releases       = 0;

  // previous edge
  bit          in_fire        = 1'b0;
  bit          prev_rst_n     = 1'b0;
  bit          prev_in_fire   = 1'b0;
  bit          prev_s_valid   = 1'b0;
  bit          prev_s_ready   = 1'b0;
  logic [65:0] prev_s_beat    = '0;
  bit          prev_m_valid   = 1'b0;
  bit          prev_m_ready   = 1'b0;
  logic [65:0] prev_m_beat    = '0;

  // stream counts
  int          in_count       = 0;
  int          out_count      = 0;
  int          error_pulses   = 0;

  // frame-start beats in flight
  int          start_cycle_ring [START_RING];
  int          start_beat_ring [START_RING];
  int          starts_taken   = 0;
  int          starts_given   = 0;
  int          starts_checked = 0;
  int          start_longest  = 0;

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [67:0] in_words [CASE_WORDS];
  logic [67:0] out_words [CASE_WORDS];
  logic [31:0] info_words [4];
  int          section_first [MAX_SECTIONS];
  int          section_end [MAX_SECTIONS];
  int          sections       = 0;
  int          section        = 0;
  int          received       = 0;
  int          expect_frame   = 0;
  int          expect_line    = 0;
  int          expect_beat    = 0;

  // --------------------------------------------------------------------------
  // Workload data
  // --------------------------------------------------------------------------

  logic [31:0] crc_words [CRC_WORDS];
  int          in_cycle_ring [LATENCY_RING];
  int          tuser_cycle [FRAMES];
  int          last_cycle [FRAMES];
  int          latency_max    = 0;
  bit [31:0]   line_crc       = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("%0d frame-start beats delivered, longest latency %0d cycles", starts_checked, start_longest);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic error(input string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    errors = errors + 1;
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic fail(input string reason);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, reason);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin : clock
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    half = period_ns / 2.0;
    forever #(half) clk_core = ~clk_core;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin : monitor
    monitor_edge();
  end

  task automatic monitor_edge();
    bit in_reset;
    bit in_clear;
    bit out_fire;

    cycle = cycle + 1;

    // reset phases
    if (rst_n == 1'b0) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
      if (low_edges >= RESET_SETTLE_EDGES) judging = 1'b1;
    end else begin
      if (low_edges >= RESET_SETTLE_EDGES) begin
        releases = releases + 1;
        start_section(releases - 1);
      end
      low_edges = 0;
      if (high_edges < 32'h3FFF_FFFF) high_edges = high_edges + 1;
    end

    in_fire = (s_axis_tvalid == 1'b1) && (s_axis_tready === 1'b1);
    out_fire = (m_axis_tvalid === 1'b1) && (m_axis_tready == 1'b1);

    if (!judging) begin
      keep_previous();
      return;
    end

    // The synchronizer takes two edges and an output register a third, so
    // outputs are judged from the fourth edge with rst_n low, and until the
    // synchronizer has let go after release.
    in_reset = (rst_n == 1'b0) ? (low_edges >= RESET_SETTLE_EDGES) : (high_edges <= RELEASE_SETTLE_EDGES);
    in_clear = (rst_n == 1'b0) ? (low_edges >= RESET_SETTLE_EDGES) : (high_edges <= CLEAR_CYCLES);

    // control outputs
    a_outputs_known: assert (!$isunknown({s_axis_tready, m_axis_tvalid, frame_error}))
      else error("a control output is unknown after reset");

    if (in_reset) begin
      a_output_idle_in_reset: assert (m_axis_tvalid === 1'b0)
        else error("m_axis_tvalid is high during reset");
      a_no_error_in_reset: assert (frame_error === 1'b0)
        else error("frame_error is high during reset");
    end
    if (in_clear) begin
      a_input_closed_in_clear: assert (s_axis_tready === 1'b0)
        else error($sformatf("s_axis_tready is high %0d cycles after reset release, during the splat clear", high_edges));
    end

    // input handshake rules
    if (rst_n && prev_rst_n) begin
      if (prev_in_fire) begin
        a_ready_falls: assert (s_axis_tready === 1'b0)
          else error("s_axis_tready is still high in the cycle after a transfer");
      end
      if (s_axis_tready === 1'b1 && !prev_s_ready) begin
        a_ready_rises_on_valid: assert (prev_s_valid)
          else error("s_axis_tready rose without s_axis_tvalid in the cycle before");
      end
      if (prev_s_valid && !prev_in_fire) begin
        a_source_holds: assert (s_axis_tvalid && {s_axis_tuser, s_axis_tlast, s_axis_tdata} == prev_s_beat)
          else error("input beat withdrawn or changed before its transfer");
      end
    end

    // output handshake rules
    if (rst_n && prev_rst_n && prev_m_valid && !prev_m_ready) begin
      a_sink_holds: assert (m_axis_tvalid === 1'b1 && {m_axis_tuser, m_axis_tlast, m_axis_tdata} === prev_m_beat)
        else error("output beat withdrawn or changed before its transfer");
    end

    // streams
    if (in_fire) begin
      if (s_axis_tuser && !s_axis_tlast) start_taken();
      if (workload) workload_input();
      in_count = in_count + 1;
    end
    if (out_fire) begin
      if (m_axis_tuser === 1'b1) start_given();
      if (workload) workload_output();
      else case_output();
      out_count = out_count + 1;
    end
    if (frame_error === 1'b1) error_pulses = error_pulses + 1;

    // watchdog
    if (in_fire || out_fire || (!source_busy && sink_done)) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats in and %0d out", STALL_LIMIT, in_count, out_count));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles, %0d beats in and %0d out", cycle_limit, in_count, out_count));
    end

    keep_previous();
  endtask

  task automatic keep_previous();
    prev_rst_n   = rst_n;
    prev_in_fire = in_fire;
    prev_s_valid = s_axis_tvalid;
    prev_s_ready = (s_axis_tready === 1'b1);
    prev_s_beat  = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    prev_m_valid = (m_axis_tvalid === 1'b1);
    prev_m_ready = m_axis_tready;
    prev_m_beat  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  endtask

  // --------------------------------------------------------------------------
  // Frame-start latency
  // --------------------------------------------------------------------------

  // The finisher is idle at every frame start: the hold-off waits for it
  // after a normal close, and an abnormal close cancels it. With the sink
  // always ready, the latency bound therefore holds for every frame-start
  // beat, the one held through an abnormal close's clear included.
  task automatic start_taken();
    if (starts_taken - starts_given >= START_RING) begin
      error("more frame-start beats in flight than the ring holds");
      return;
    end
    start_cycle_ring[starts_taken % START_RING] = cycle;
    start_beat_ring[starts_taken % START_RING]  = in_count;
    starts_taken = starts_taken + 1;
  endtask

  task automatic start_given();
    int latency;

    if (starts_given == starts_taken) begin
      error("output beat with TUSER and no frame-start beat in flight");
      return;
    end
    latency        = cycle - start_cycle_ring[starts_given % START_RING];
    starts_given   = starts_given + 1;
    starts_checked = starts_checked + 1;
    if (latency > start_longest) start_longest = latency;
    if (!backpressure) begin
      a_start_latency_bound: assert (latency <= LATENCY_LIMIT)
        else error($sformatf("frame-start beat %0d (input beat %0d): latency %0d cycles, bound %0d",
                             starts_checked - 1, start_beat_ring[(starts_given - 1) % START_RING],
                             latency, LATENCY_LIMIT));
    end
  endtask

  a_error_pulse: assert property (@(posedge clk_core) disable iff (!judging) frame_error |=> !frame_error)
    else error("frame_error is high for more than one cycle");

  // --------------------------------------------------------------------------
  // Case checking
  // --------------------------------------------------------------------------

  task automatic start_section(input int number);
    starts_given = starts_taken;
    section      = number;
    received     = 0;
    expect_frame = -1;
    expect_line  = 0;
    expect_beat  = 0;
    sink_done    = !workload && section == sections - 1 && section_first[section] == section_end[section];
  endtask

  task automatic case_output();
    int          index;
    logic [67:0] expected;
    logic [67:0] got;
    string       lanes;

    if (section >= sections) begin
      error("output beat after the last expected section");
      return;
    end
    index = section_first[section] + received;
    if (index >= section_end[section]) begin
      error($sformatf("unexpected output beat %0d after the %0d expected in section %0d: user %b last %b data %h",
                      received, section_end[section] - section_first[section], section,
                      m_axis_tuser, m_axis_tlast, m_axis_tdata));
      return;
    end

    expected = out_words[index];
    got      = {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (expected[65]) begin
      expect_frame = expect_frame + 1;
      expect_line  = 0;
      expect_beat  = 0;
    end
    if (got !== expected) begin
      lanes = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (got[16 * lane +: 16] !== expected[16 * lane +: 16]) begin
          lanes = {lanes, $sformatf(" pixel %0d: %0d expected, %0d got;", 4 * expect_beat + lane,
                                    expected[16 * lane +: 16], got[16 * lane +: 16])};
        end
      end
      error($sformatf("output beat %0d of section %0d (expected word %0d, frame %0d, line %0d, beat %0d): expected user %b last %b data %h, got user %b last %b data %h;%s",
                      received, section, index, expect_frame, expect_line, expect_beat,
                      expected[65], expected[64], expected[63:0], got[65], got[64], got[63:0], lanes));
    end
    if (expected[64]) begin
      expect_line = expect_line + 1;
      expect_beat = 0;
    end else begin
      expect_beat = expect_beat + 1;
    end

    received = received + 1;
    if (section == sections - 1 && index + 1 == section_end[section]) sink_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Workload checking
  // --------------------------------------------------------------------------

  task automatic workload_input();
    int frame;
    int position;

    frame    = in_count / FRAME_BEATS;
    position = in_count % FRAME_BEATS;
    if (position == 0) tuser_cycle[frame] = cycle;
    if (position == FRAME_BEATS - 1) last_cycle[frame] = cycle;
    if (in_count < BAND_BEATS) begin
      if (in_count - out_count >= LATENCY_RING) error("more band 0 beats in flight than the latency ring holds");
      in_cycle_ring[in_count % LATENCY_RING] = cycle;
    end
  endtask

  task automatic workload_output();
    int          frame;
    int          position;
    int          line;
    int          beat;
    int          latency;
    logic [63:0] expected;

    frame    = out_count / FRAME_BEATS;
    position = out_count % FRAME_BEATS;
    line     = position / LINE_BEATS;
    beat     = position % LINE_BEATS;
    if (frame >= FRAMES) begin
      error($sformatf("output beat %0d beyond the two workload frames", out_count));
      return;
    end

    if (m_axis_tuser !== (position == 0) || m_axis_tlast !== (beat == LINE_BEATS - 1)) begin
      error($sformatf("frame %0d line %0d beat %0d: user %b last %b on the output",
                      frame, line, beat, m_axis_tuser, m_axis_tlast));
    end

    // frame 0 passes through
    if (frame == 0) begin
      expected = scene_beat(0, line, beat);
      if (m_axis_tdata !== expected) begin
        error($sformatf("frame 0 line %0d beat %0d: output %h differs from input %h",
                        line, beat, m_axis_tdata, expected));
      end
    end

    if (beat == 0) line_crc = 32'hFFFF_FFFF;
    line_crc = crc32_beat(line_crc, m_axis_tdata);
    if (beat == LINE_BEATS - 1 && ~line_crc != crc_words[frame * FRAME_HEIGHT + line]) begin
      error($sformatf("frame %0d line %0d: line CRC %h, %h expected", frame, line,
                      ~line_crc, crc_words[frame * FRAME_HEIGHT + line]));
    end

    if (out_count < BAND_BEATS) begin
      latency = cycle - in_cycle_ring[out_count % LATENCY_RING];
      if (latency > latency_max) latency_max = latency;
      a_latency_bound: assert (latency <= LATENCY_LIMIT)
        else error($sformatf("frame 0 line %0d beat %0d: latency %0d cycles, bound %0d",
                             line, beat, latency, LATENCY_LIMIT));
    end

    if (out_count + 1 == FRAMES * FRAME_BEATS) sink_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  typedef enum int {
    SOURCE_IDLE,
    SOURCE_RESET,
    SOURCE_SEND,
    SOURCE_GAP,
    SOURCE_WAIT,
    SOURCE_DRAIN,
    SOURCE_DONE
  } source_state_t;

  source_state_t source_state = SOURCE_IDLE;
  bit            source_start = 1'b0;
  bit            after_reset  = 1'b0;
  int            source_count = 0;
  int            waited       = 0;
  int            word_index   = 0;
  int            beat_frame   = 0;
  int            beat_line    = 0;
  int            beat_column  = 0;

  // Inputs change on the falling edge, so that a netlist's clock tree
  // cannot race them.
  always @(negedge clk_core) begin : source
    case (source_state)
      SOURCE_IDLE: begin
        if (source_start) begin
          source_busy  = 1'b1;
          rst_n        = 1'b0;
          source_count = START_RESET_CYCLES;
          source_state = SOURCE_RESET;
        end
      end

      SOURCE_RESET: begin
        last_progress = cycle;
        source_count  = source_count - 1;
        if (source_count == 0) begin
          rst_n       = 1'b1;
          after_reset = 1'b1;
          next_word();
        end
      end

      SOURCE_SEND: begin
        waited = waited + 1;
        if (in_fire) begin
          if (after_reset) begin
            $display("beat offered in the first cycle after reset %0d taken after %0d cycles", releases, waited);
            if (waited <= CLEAR_CYCLES) error("that beat was taken during the splat clear");
          end
          after_reset = 1'b0;
          start_gap();
        end else if (after_reset && waited > FIRST_TAKE_LIMIT) begin
          fail($sformatf("beat offered in the first cycle after reset not taken within %0d cycles", FIRST_TAKE_LIMIT));
        end
      end

      SOURCE_GAP: begin
        source_count = source_count - 1;
        if (source_count == 0) next_word();
        else junk_beat();
      end

      SOURCE_WAIT: begin
        last_progress = cycle;
        source_count  = source_count - 1;
        if (source_count == 0) begin
          rst_n        = 1'b0;
          source_count = PULSE_RESET_CYCLES;
          source_state = SOURCE_RESET;
        end
      end

      SOURCE_DRAIN: begin
        if (sink_done) begin
          source_count = source_count - 1;
          if (source_count == 0) begin
            source_state = SOURCE_DONE;
            if (workload) workload_verdict();
            else case_verdict();
            finish_run();
          end
        end
      end

      default: ;
    endcase
  end

  task automatic next_word();
    logic [67:0] word;

    if (workload) begin
      if (beat_frame == FRAMES) begin
        word = {2'b10, 66'd0};
      end else begin
        word = {2'b00, beat_line == 0 && beat_column == 0, beat_column == LINE_BEATS - 1,
                scene_beat(beat_frame, beat_line, beat_column)};
        beat_column = beat_column + 1;
        if (beat_column == LINE_BEATS) begin
          beat_column = 0;
          beat_line   = beat_line + 1;
          if (beat_line == FRAME_HEIGHT) begin
            beat_line  = 0;
            beat_frame = beat_frame + 1;
          end
        end
      end
    end else begin
      word       = in_words[word_index];
      word_index = word_index + 1;
    end

    case (word[67:66])
      2'b00: begin
        s_axis_tuser  = word[65];
        s_axis_tlast  = word[64];
        s_axis_tdata  = word[63:0];
        s_axis_tvalid = 1'b1;
        waited        = 0;
        source_state  = SOURCE_SEND;
      end

      // reset marker: wait, then pulse rst_n
      2'b11: begin
        s_axis_tvalid = 1'b0;
        if (word[31:0] == 0) begin
          rst_n        = 1'b0;
          source_count = PULSE_RESET_CYCLES;
          source_state = SOURCE_RESET;
        end else begin
          source_count = int'(word[31:0]);
          source_state = SOURCE_WAIT;
        end
      end

      default: begin
        s_axis_tvalid = 1'b0;
        source_busy   = 1'b0;
        source_count  = DRAIN_CYCLES;
        source_state  = SOURCE_DRAIN;
      end
    endcase
  endtask

  // random idle cycles, junk on the data lines
  task automatic start_gap();
    if (backpressure) begin
      source_random = random_next(source_random);
      if (!source_random[0]) begin
        source_count  = (source_random[15:8] == 0) ? 32 + int'(source_random[23:16]) : 1 + int'(source_random[3:1]);
        s_axis_tvalid = 1'b0;
        source_state  = SOURCE_GAP;
        junk_beat();
        return;
      end
    end
    next_word();
  endtask

  task automatic junk_beat();
    source_random = random_next(source_random);
    s_axis_tdata  = {source_random, ~source_random};
    s_axis_tuser  = source_random[4];
    s_axis_tlast  = source_random[5];
  endtask

  // --------------------------------------------------------------------------
  // Sink
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin : sink_ready
    if (backpressure) begin
      sink_random = random_next(sink_random);
      if (sink_random[15:10] == 0) sink_stalling = !sink_stalling;
      m_axis_tready = sink_stalling ? (sink_random[2:0] == 0) : (sink_random[2:0] != 0);
    end
  end

  // --------------------------------------------------------------------------
  // Case run
  // --------------------------------------------------------------------------

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int    in_beats;
    int    out_beats;
    int    in_markers;
    int    end_index;
    int    waits;

    prefix = {"tests/cases/", name};
    if (!file_exists({prefix, "_in.hex"}) || !file_exists({prefix, "_out.hex"}) || !file_exists({prefix, "_info.hex"})) begin
      fail($sformatf("case files %s_in.hex, _out.hex and _info.hex not all found", prefix));
      return;
    end
    $readmemh({prefix, "_in.hex"}, in_words);
    $readmemh({prefix, "_out.hex"}, out_words);
    $readmemh({prefix, "_info.hex"}, info_words);

    // input file
    in_beats   = 0;
    in_markers = 0;
    waits      = 0;
    end_index  = -1;
    for (int i = 0; i < CASE_WORDS && end_index < 0; i++) begin
      case (in_words[i][67:66])
        2'b00: in_beats = in_beats + 1;
        2'b11: begin
          in_markers = in_markers + 1;
          waits      = waits + int'(in_words[i][31:0]);
        end
        2'b10: end_index = i;
        default: begin
          fail($sformatf("%s_in.hex word %0d has control 01", prefix, i));
          return;
        end
      endcase
    end
    if (end_index < 0) begin
      fail($sformatf("%s_in.hex has no end word within %0d words", prefix, CASE_WORDS));
      return;
    end

    // output file, in sections split at reset markers
    out_beats        = 0;
    sections         = 1;
    end_index        = -1;
    section_first[0] = 0;
    for (int i = 0; i < CASE_WORDS && end_index < 0; i++) begin
      case (out_words[i][67:66])
        2'b00: out_beats = out_beats + 1;
        2'b11: begin
          if (sections == MAX_SECTIONS) begin
            fail("too many reset markers in the output file");
            return;
          end
          section_end[sections - 1] = i;
          section_first[sections]   = i + 1;
          sections = sections + 1;
        end
        2'b10: begin
          section_end[sections - 1] = i;
          end_index = i;
        end
        default: begin
          fail($sformatf("%s_out.hex word %0d has control 01", prefix, i));
          return;
        end
      endcase
    end
    if (end_index < 0) begin
      fail($sformatf("%s_out.hex has no end word within %0d words", prefix, CASE_WORDS));
      return;
    end

    if (sections != in_markers + 1 || in_beats != int'(info_words[0]) || out_beats != int'(info_words[1])) begin
      fail($sformatf("case %s is inconsistent: %0d beats and %0d markers in, %0d beats and %0d markers out, info %0d and %0d",
                     name, in_beats, in_markers, out_beats, sections - 1, info_words[0], info_words[1]));
      return;
    end
    $display("case %s: %0d beats in, %0d out, %0d frame errors, %0d frames closing normally, %0d resets",
             name, info_words[0], info_words[1], info_words[2], info_words[3], in_markers);
    cycle_limit = 1_000_000 + 64 * (in_beats + out_beats) + waits;
    start_section(0);
  endtask

  task automatic case_verdict();
    if (sections == 1 && out_count != int'(info_words[1])) begin
      error($sformatf("%0d output beats, %0d expected", out_count, info_words[1]));
    end
    if (error_pulses != int'(info_words[2])) begin
      error($sformatf("%0d frame_error pulses, %0d expected", error_pulses, info_words[2]));
    end
    $display("%0d beats in, %0d out, %0d frame_error pulses", in_count, out_count, error_pulses);
  endtask

  // --------------------------------------------------------------------------
  // Workload run
  // --------------------------------------------------------------------------

  task automatic load_workload();
    if (!file_exists("tests/cases/workload_crc.hex")) begin
      fail("tests/cases/workload_crc.hex not found");
      return;
    end
    $readmemh("tests/cases/workload_crc.hex", crc_words);
    foreach (tuser_cycle[i]) tuser_cycle[i] = 0;
    foreach (last_cycle[i]) last_cycle[i] = 0;
    cycle_limit = WORKLOAD_CYCLE_LIMIT;
  endtask

  task automatic workload_verdict();
    int  frame_cycles;
    int  period_cycles;
    int  holdoff;
    real frame_rate;

    if (error_pulses != 0) error($sformatf("%0d frame_error pulses in the workload", error_pulses));

    // frame timing at the input handshakes
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_cycles = last_cycle[frame] - tuser_cycle[frame];
      $display("frame %0d: %0d cycles from the TUSER handshake to the last handshake", frame, frame_cycles);
      if (frame_cycles != 4 * (FRAME_BEATS - 1) + FRAME_ACCESSES) begin
        error($sformatf("frame %0d takes %0d cycles, %0d expected from %0d beats and %0d finisher accesses",
                        frame, frame_cycles, 4 * (FRAME_BEATS - 1) + FRAME_ACCESSES,
                        FRAME_BEATS, FRAME_ACCESSES));
      end
    end
    holdoff       = tuser_cycle[1] - last_cycle[0];
    period_cycles = tuser_cycle[1] - tuser_cycle[0];
    frame_rate    = 1.0e9 / (real'(period_cycles) * period_ns);
    $display("frame period %0d cycles", period_cycles);
    if (SPEC_HOLDOFF_CYCLES != 0 && holdoff != SPEC_HOLDOFF_CYCLES) begin
      error($sformatf("frame-start hold-off %0d cycles, %0d specified", holdoff, SPEC_HOLDOFF_CYCLES));
    end

    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE holdoff_cycles %0d", holdoff);
    $display("FIGURE frame_rate_fps %0.2f", frame_rate);
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : control
    void'($value$plusargs("seed=%d", seed));
    source_random = random_start(seed);
    sink_random   = random_start(seed + 32'h5BD1_E995);

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      workload     = (test_name == "workload");
      backpressure = (test_name == "backpressure");
      $display("test %s, seed %0d", test_name, seed);
      if (workload) load_workload();
      else load_case(test_name);
      source_start = 1'b1;
    end
  end

endmodule
