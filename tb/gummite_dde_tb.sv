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
  localparam int MAX_FRAMES           = 64;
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
  string       case_dir       = "tests/cases";
  int unsigned seed           = 1;
  int          error_limit    = ERROR_LIMIT;
  real         period_ns      = 1.0;
  bit          workload       = 1'b0;
  bit          backpressure   = 1'b0;
  bit          code_clip      = 1'b0;
  bit          reset_entry    = 1'b0;
  bit          entry_running  = 1'b0;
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
  // Flat and identity frames
  // --------------------------------------------------------------------------

  bit          flat_check     = 1'b0;
  bit          identity_check = 1'b0;
  int          frames_planned = 0;
  int          section_frame_first [MAX_SECTIONS];
  int          frame_section [MAX_FRAMES];
  int          frame_first_word [MAX_FRAMES];
  bit          frame_cut [MAX_FRAMES];
  bit          frame_identity [MAX_FRAMES];
  int          frame_width [MAX_FRAMES];
  int          frame_height [MAX_FRAMES];
  int          frame_plateau [MAX_FRAMES];
  bit          frame_normal [MAX_FRAMES];
  int          flat_value [MAX_FRAMES];
  int          flat_expect [MAX_FRAMES];
  int          flat_seen [MAX_FRAMES];
  int          flat_wrong [MAX_FRAMES];
  int          flat_worst [MAX_FRAMES];
  int          flat_worst_column [MAX_FRAMES];
  int          flat_worst_line [MAX_FRAMES];
  int          flat_worst_frame = -1;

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
    if (flat_worst_frame >= 0) begin
      $display("flat frames: worst error %0d in frame %0d (%0dx%0d, value %0d) at column %0d line %0d",
               flat_worst[flat_worst_frame], flat_worst_frame, frame_width[flat_worst_frame],
               frame_height[flat_worst_frame], flat_value[flat_worst_frame],
               flat_worst_column[flat_worst_frame], flat_worst_line[flat_worst_frame]);
    end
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
    if (errors >= error_limit) begin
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

    // ports around a reset in mid-traffic
    if (entry_running) entry_monitor(out_fire);

    // streams
    if (in_fire) begin
      if (s_axis_tuser && !s_axis_tlast) start_taken();
      if (workload) workload_input();
      in_count = in_count + 1;
    end
    if (out_fire) begin
      if (m_axis_tuser === 1'b1) start_given();
      if (entry_running) entry_output();
      else if (workload) workload_output();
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
      if (code_clip) code_check("output beat after the last expected section", 0);
      return;
    end
    index = section_first[section] + received;
    if (index >= section_end[section]) begin
      error($sformatf("unexpected output beat %0d after the %0d expected in section %0d: user %b last %b data %h",
                      received, section_end[section] - section_first[section], section,
                      m_axis_tuser, m_axis_tlast, m_axis_tdata));
      if (code_clip) code_check($sformatf("unexpected output beat %0d of section %0d", received, section), 0);
      return;
    end

    expected = out_words[index];
    got      = {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (expected[65]) begin
      expect_frame = expect_frame + 1;
      expect_line  = 0;
      expect_beat  = 0;
    end
    if (code_clip) begin
      code_check($sformatf("output beat %0d of section %0d, frame %0d line %0d", received, section,
                           expect_frame, expect_line), 4 * expect_beat);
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
    if (flat_check) frame_output(got[63:0], expected[64]);
    if (expected[64]) begin
      expect_line = expect_line + 1;
      expect_beat = 0;
    end else begin
      expect_beat = expect_beat + 1;
    end

    received = received + 1;
    if (section == sections - 1 && index + 1 == section_end[section]) sink_done = 1'b1;
  endtask

  // Under the code rule no output pixel may carry a reserved code
  task automatic code_check(input string place, input int first_column);
    string found;

    found = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (reserved_code(m_axis_tdata[16 * lane +: 16])) begin
        found = {found, $sformatf(" reserved code 0x%04h at column %0d;", m_axis_tdata[16 * lane +: 16],
                                  first_column + lane)};
      end
    end
    if (found != "") error({place, ":", found});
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

    if (code_clip) code_check($sformatf("frame %0d line %0d", frame, line), 4 * beat);

    // frame 0 passes through
    if (frame == 0) begin
      expected = scene_beat(0, line, beat);
      if (code_clip) expected = sent_beat(expected);
      if (m_axis_tdata !== expected) begin
        error($sformatf("frame 0 line %0d beat %0d: output %h differs from %s %h",
                        line, beat, m_axis_tdata, code_clip ? "the code rule of input" : "input", expected));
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
            if (reset_entry) entry_run();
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
    if (backpressure && !entry_running) begin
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

    prefix = {case_dir, "/", name};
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
    if (flat_check) begin
      for (int frame = 0; frame < frames_planned; frame++) begin
        if ((flat_expect[frame] >= 0 || frame_identity[frame])
            && flat_seen[frame] != frame_width[frame] * frame_height[frame]) begin
          error($sformatf("%s frame %0d: %0d of %0d pixels received", frame_identity[frame] ? "identity" : "flat",
                          frame, flat_seen[frame], frame_width[frame] * frame_height[frame]));
        end
      end
    end
    if (sections == 1 && out_count != int'(info_words[1])) begin
      error($sformatf("%0d output beats, %0d expected", out_count, info_words[1]));
    end
    if (error_pulses != int'(info_words[2])) begin
      error($sformatf("%0d frame_error pulses, %0d expected", error_pulses, info_words[2]));
    end
    $display("%0d beats in, %0d out, %0d frame_error pulses", in_count, out_count, error_pulses);
  endtask

  // --------------------------------------------------------------------------
  // Flat frame property and identity frames
  // --------------------------------------------------------------------------

  // Walks the input words as the interface document reads them, and judges
  // every frame that repeats the flat value and size of a frame before it
  // that closed normally after the same reset. In the codes run, every frame
  // that closes normally before the first normal close after a reset is
  // judged against its input.
  task automatic plan_flat_frames();
    logic [67:0] word;
    logic [31:0] value;
    int          width    = 1920;
    int          height   = 1536;
    int          plateau  = 131072;
    bit          packet   = 1'b0;
    bit          pixels   = 1'b0;
    bit          damaged  = 1'b0;
    bit          complete = 1'b0;
    int          resets   = 0;
    int          judged   = 0;
    int          open     = -1;
    int          line     = 0;
    int          column   = 0;

    section_frame_first[0] = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      word = in_words[i];
      if (word[67:66] == 2'b10) break;

      // a reset cuts the open frame and drops the registers, grid and curve
      if (word[67:66] == 2'b11) begin
        if (open >= 0) frame_cut[open] = 1'b1;
        open     = -1;
        width    = 1920;
        height   = 1536;
        plateau  = 131072;
        packet   = 1'b0;
        complete = 1'b0;
        resets   = resets + 1;
        section_frame_first[resets] = frames_planned;
        continue;
      end

      // frame starts, packet keys and register writes clamped as written
      pixels = 1'b0;
      if (word[65]) begin
        if (open >= 0) frame_normal[open] = 1'b0;
        open   = -1;
        packet = word[64] && word[63:0] == CONFIG_KEY;
        if (!word[64]) begin
          pixels = 1'b1;
          if (frames_planned == MAX_FRAMES) begin
            fail($sformatf("more than %0d frames in the case", MAX_FRAMES));
            return;
          end
          open    = frames_planned;
          damaged = 1'b0;
          line    = 0;
          column  = 0;
          frames_planned = frames_planned + 1;
          frame_width[open]      = width;
          frame_height[open]     = height;
          frame_plateau[open]    = plateau;
          frame_normal[open]     = 1'b0;
          frame_section[open]    = resets;
          frame_first_word[open] = i;
          frame_cut[open]        = 1'b0;
          frame_identity[open]   = identity_check && !complete;
          flat_value[open]       = int'(word[15:0]);
        end
      end else if (packet) begin
        value = word[31:0];
        case (word[63:56])
          8'd0: width   = (value > 1920) ? 1920 : (value < 8) ? 8 : int'(value & ~32'd3);
          8'd1: height  = (value > 1536) ? 1536 : (value < 2) ? 2 : int'(value);
          8'd6: plateau = (value > 4194303) ? 4194303 : int'(value);
          default: ;
        endcase
        if (word[64]) packet = 1'b0;
      end else begin
        pixels = (open >= 0);
      end

      // pixels and line ends
      if (pixels) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (int'(word[16 * lane +: 16]) != flat_value[open]) flat_value[open] = -1;
        end
        column = column + 4;
        if (word[64]) begin
          if (column != width) damaged = 1'b1;
          if (line == height - 1) begin
            frame_normal[open] = !damaged;
            if (!damaged) complete = 1'b1;
            open = -1;
          end else begin
            line   = line + 1;
            column = 0;
          end
        end
      end
    end

    // judged frames and their curve value
    for (int frame = 0; frame < frames_planned; frame++) begin
      flat_expect[frame] = -1;
      flat_seen[frame]   = 0;
      flat_wrong[frame]  = 0;
      flat_worst[frame]  = 0;
      if (frame > 0 && frame_normal[frame - 1] && !frame_cut[frame] && flat_value[frame] >= 0
          && frame_section[frame] == frame_section[frame - 1]
          && flat_value[frame] == flat_value[frame - 1]
          && frame_width[frame] == frame_width[frame - 1]
          && frame_height[frame] == frame_height[frame - 1]) begin
        flat_expect[frame] = flat_curve(flat_value[frame], frame_plateau[frame - 1]);
        if (code_clip) flat_expect[frame] = int'(sent_code(16'(flat_expect[frame])));
        judged = judged + 1;
        $display("flat frame %0d: %0dx%0d, value %0d, curve value %0d", frame, frame_width[frame],
                 frame_height[frame], flat_value[frame], flat_expect[frame]);
      end
      frame_identity[frame] = frame_identity[frame] && frame_normal[frame];
      if (frame_identity[frame]) begin
        $display("identity frame %0d: %0dx%0d, section %0d", frame, frame_width[frame], frame_height[frame],
                 frame_section[frame]);
      end
    end
    if (judged == 0) fail("no flat frame repeats the one before it");
  endtask

  task automatic frame_output(input logic [63:0] data, input bit line_end);
    int          frame;
    int          want;
    int          got;
    int          difference;
    logic [63:0] input_beat;

    if (expect_frame < 0) return;
    frame = section_frame_first[section] + expect_frame;
    if (frame >= frames_planned || (flat_expect[frame] < 0 && !frame_identity[frame])) return;

    // the beat at the same place of the input frame
    input_beat = '0;
    if (frame_identity[frame]) begin
      input_beat = in_words[frame_first_word[frame] + expect_line * (frame_width[frame] / 4) + expect_beat][63:0];
      if (code_clip) input_beat = sent_beat(input_beat);
    end

    for (int lane = 0; lane < 4; lane++) begin
      want       = frame_identity[frame] ? int'(input_beat[16 * lane +: 16]) : flat_expect[frame];
      got        = int'(data[16 * lane +: 16]);
      difference = (got > want) ? got - want : want - got;
      flat_seen[frame] = flat_seen[frame] + 1;
      if (difference != 0) flat_wrong[frame] = flat_wrong[frame] + 1;
      if (difference > flat_worst[frame]) begin
        flat_worst[frame]        = difference;
        flat_worst_column[frame] = 4 * expect_beat + lane;
        flat_worst_line[frame]   = expect_line;
      end
    end

    // verdict at the frame's last beat
    if (line_end && expect_line == frame_height[frame] - 1) begin
      if (frame_identity[frame]) begin
        if (flat_wrong[frame] != 0) begin
          error($sformatf("identity frame %0d (%0dx%0d): %0d pixels differ from %s, worst by %0d at column %0d line %0d",
                          frame, frame_width[frame], frame_height[frame], flat_wrong[frame],
                          code_clip ? "the code rule of their input" : "their input", flat_worst[frame],
                          flat_worst_column[frame], flat_worst_line[frame]));
        end
      end else begin
        if (flat_worst_frame < 0 || flat_worst[frame] > flat_worst[flat_worst_frame]) flat_worst_frame = frame;
        if (flat_wrong[frame] != 0) begin
          error($sformatf("flat frame %0d (%0dx%0d, value %0d): %0d pixels differ from the curve value %0d, worst by %0d at column %0d line %0d",
                          frame, frame_width[frame], frame_height[frame], flat_value[frame], flat_wrong[frame],
                          flat_expect[frame], flat_worst[frame], flat_worst_column[frame], flat_worst_line[frame]));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Workload run
  // --------------------------------------------------------------------------

  task automatic load_workload();
    string path;

    path = {case_dir, "/workload_crc.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("%s not found", path));
      return;
    end
    $readmemh(path, crc_words);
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
  // Reset entry sequence
  // --------------------------------------------------------------------------

  localparam int          ENTRY_WIDTH       = 16;
  localparam int          ENTRY_HEIGHT      = 4;
  localparam int          ENTRY_LINE_BEATS  = ENTRY_WIDTH / 4;
  localparam int          ENTRY_STREAMED    = 4;
  localparam int          ENTRY_OWED_WAIT   = 48;
  localparam int          ENTRY_WAIT_LIMIT  = 8192;
  localparam int          ENTRY_SINK_OPEN   = 32'h3FFF_FFFF;
  localparam int          ENTRY_CYCLE_LIMIT = 100_000;
  localparam logic [7:0]  ENTRY_INDEX       = 8'hF0;
  localparam logic [63:0] ENTRY_DROPPED     = 64'h0123_4567_89AB_CDEF;
  localparam int          ENTRY_FLAT        = 4396;
  localparam int          ENTRY_PLATEAU     = 131072;

  typedef enum int {
    ENTRY_STREAM_AFTER,
    ENTRY_STREAM_BETWEEN,
    ENTRY_STALL_LATE,
    ENTRY_STALL_EARLY,
    ENTRY_DROP_EARLY,
    ENTRY_DROP_LATE
  } entry_scene_t;

  // driver
  string       entry_name       = "";
  bit          entry_streaming  = 1'b0;
  int          entry_writes     = 0;
  int          entry_sink_limit = ENTRY_SINK_OPEN;
  int          entry_received   = 0;
  int          entry_resets     = 0;
  int          entry_frames     = 0;
  logic [65:0] entry_expected [$];

  // one reset in mid-traffic, as the monitor sees it
  bit          entry_active     = 1'b0;
  bit          entry_closed     = 1'b0;
  int          entry_edges      = 0;
  int          entry_low        = 0;
  string       entry_ready_high = "";
  string       entry_valid_high = "";
  string       entry_error_high = "";
  string       entry_in_fires   = "";
  string       entry_out_fires  = "";

  function automatic string ordinal(input int number);
    case (number)
      1: return "1st";
      2: return "2nd";
      3: return "3rd";
      default: return $sformatf("%0dth", number);
    endcase
  endfunction

  function automatic string entry_level(input logic value);
    if (value === 1'b1) return "high";
    return "unknown";
  endfunction

  function automatic string entry_mark(input string marks, input bit high);
    return high ? $sformatf("%s %0d", marks, entry_edges) : marks;
  endfunction

  function automatic string entry_marks(input string marks);
    return (marks == "") ? " none" : marks;
  endfunction

  // rst_n falls anywhere in the cycle before the first edge that samples it
  // low, and the synchronized reset rises at the second. The ports must be
  // low from the third edge to the second edge with rst_n high, and no
  // transfer may take place in between.
  task automatic entry_monitor(input bit out_fire);
    string place;
    string scene;

    if (!entry_active) begin
      if (rst_n == 1'b1 || entry_resets == 0) return;
      entry_active     = 1'b1;
      entry_edges      = 0;
      entry_low        = 0;
      entry_ready_high = "";
      entry_valid_high = "";
      entry_error_high = "";
      entry_in_fires   = "";
      entry_out_fires  = "";
    end
    entry_edges = entry_edges + 1;
    if (rst_n == 1'b0) entry_low = entry_low + 1;
    entry_closed = (rst_n == 1'b1) || (entry_low >= 3);

    entry_ready_high = entry_mark(entry_ready_high, s_axis_tready === 1'b1);
    entry_valid_high = entry_mark(entry_valid_high, m_axis_tvalid === 1'b1);
    entry_error_high = entry_mark(entry_error_high, frame_error === 1'b1);
    entry_in_fires   = entry_mark(entry_in_fires, in_fire);
    entry_out_fires  = entry_mark(entry_out_fires, out_fire);

    scene = $sformatf("reset %0d (%s)", entry_resets, entry_name);
    if (rst_n == 1'b0) place = $sformatf("the %s edge with rst_n low", ordinal(entry_low));
    else place = $sformatf("the %s edge with rst_n high", ordinal(entry_edges - entry_low));

    if (entry_closed) begin
      a_entry_input_closed: assert (s_axis_tready === 1'b0)
        else error($sformatf("%s: s_axis_tready is %s at %s", scene, entry_level(s_axis_tready), place));
      a_entry_output_idle: assert (m_axis_tvalid === 1'b0)
        else error($sformatf("%s: m_axis_tvalid is %s at %s", scene, entry_level(m_axis_tvalid), place));
      a_entry_no_error: assert (frame_error === 1'b0)
        else error($sformatf("%s: frame_error is %s at %s", scene, entry_level(frame_error), place));
      a_entry_no_input: assert (!in_fire)
        else error($sformatf("%s: input transfer at %s, with s_axis_tvalid and s_axis_tready high", scene, place));
      a_entry_no_output: assert (!out_fire)
        else error($sformatf("%s: output transfer at %s, with m_axis_tvalid and m_axis_tready high", scene, place));
    end

    if (rst_n == 1'b1 && entry_edges - entry_low == RELEASE_SETTLE_EDGES) begin
      $display("%s, high at edges counted from the first with rst_n low: s_axis_tready%s, m_axis_tvalid%s, frame_error%s; transfers in%s, out%s",
               scene, entry_marks(entry_ready_high), entry_marks(entry_valid_high), entry_marks(entry_error_high),
               entry_marks(entry_in_fires), entry_marks(entry_out_fires));
      entry_active = 1'b0;
      entry_closed = 1'b0;
    end
  endtask

  // A transfer while the reset is active is reported by the monitor alone
  task automatic entry_output();
    logic [65:0] expected;
    logic [65:0] got;

    if (entry_closed) return;
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (code_clip) code_check($sformatf("output beat %0d after reset %0d", entry_received, entry_resets),
                              4 * (entry_received % ENTRY_LINE_BEATS));
    if (entry_expected.size() == 0) begin
      error($sformatf("unexpected output beat after reset %0d: user %b last %b data %h", entry_resets,
                      got[65], got[64], got[63:0]));
      return;
    end
    expected = entry_expected.pop_front();
    if (got !== expected) begin
      error($sformatf("output beat %0d after reset %0d: expected user %b last %b data %h, got user %b last %b data %h",
                      entry_received, entry_resets, expected[65], expected[64], expected[63:0],
                      got[65], got[64], got[63:0]));
    end
    entry_received = entry_received + 1;
  endtask

  // Pixels of the frames, none of them a reserved code
  function automatic logic [63:0] entry_pixels(input int line, input int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = 16'(4096 + 3001 * entry_resets + 257 * (line * ENTRY_WIDTH + 4 * beat + lane));
    end
    return data;
  endfunction

  // One falling edge. A streaming packet offers its next write after each
  // transfer, and any other beat is withdrawn once taken.
  task automatic entry_edge();
    @(negedge clk_core);
    m_axis_tready = (entry_received < entry_sink_limit);
    if (in_fire) begin
      if (entry_streaming) begin
        entry_writes = entry_writes + 1;
        s_axis_tdata = {ENTRY_INDEX, 24'd0, 32'(entry_writes)};
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  task automatic entry_offer(input logic user, input logic last, input logic [63:0] data);
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    s_axis_tvalid = 1'b1;
  endtask

  // The first beat after a reset must wait for the splat clear
  task automatic entry_send(input logic user, input logic last, input logic [63:0] data, input bit after_release);
    int waited;

    entry_offer(user, last, data);
    waited = 0;
    do begin
      entry_edge();
      waited = waited + 1;
      if (!in_fire && waited > (after_release ? FIRST_TAKE_LIMIT : ENTRY_WAIT_LIMIT)) begin
        fail($sformatf("after reset %0d, input beat user %b last %b data %h not taken within %0d cycles",
                       entry_resets, user, last, data, waited - 1));
      end
    end while (!in_fire);
    if (after_release) begin
      $display("beat offered in the first cycle after reset %0d taken after %0d cycles", entry_resets, waited);
      if (waited <= CLEAR_CYCLES) error("that beat was taken during the splat clear");
    end
  endtask

  task automatic entry_packet();
    entry_send(1'b1, 1'b1, CONFIG_KEY, 1'b1);
    entry_send(1'b0, 1'b0, {8'd0, 24'd0, 32'(ENTRY_WIDTH)}, 1'b0);
    entry_send(1'b0, 1'b1, {8'd1, 24'd0, 32'(ENTRY_HEIGHT)}, 1'b0);
  endtask

  // The first frame after a reset leaves as it came in. A flat frame that
  // repeats a flat frame of the same size gives the curve value at every
  // pixel (Gummite-DDE test plan, section 4.1).
  task automatic entry_frame(input int lines, input bit flat, input bit repeated);
    logic [63:0] data;
    logic [63:0] sent;
    logic        user;
    logic        last;

    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < ENTRY_LINE_BEATS; beat++) begin
        data = flat ? {4{16'(ENTRY_FLAT)}} : entry_pixels(line, beat);
        sent = repeated ? {4{16'(flat_curve(ENTRY_FLAT, ENTRY_PLATEAU))}} : data;
        user = (line == 0) && (beat == 0);
        last = (beat == ENTRY_LINE_BEATS - 1);
        entry_expected.push_back({user, last, code_clip ? sent_beat(sent) : sent});
        entry_send(user, last, data, 1'b0);
      end
    end
  endtask

  task automatic entry_drain();
    int waited;

    waited = 0;
    while (entry_expected.size() != 0) begin
      entry_edge();
      waited = waited + 1;
      if (waited > ENTRY_WAIT_LIMIT) begin
        fail($sformatf("after reset %0d, %0d output beats not received within %0d cycles",
                       entry_resets, entry_expected.size(), ENTRY_WAIT_LIMIT));
      end
    end
    entry_frames = entry_frames + 1;
  endtask

  // Drops rst_n on this falling edge with the stream and the sink as they
  // are, opens the sink on falling edge sink_edge of the reset, and raises
  // rst_n as the other runs do.
  task automatic entry_reset(input string name, input int sink_edge);
    entry_resets = entry_resets + 1;
    entry_name   = name;
    rst_n        = 1'b0;
    for (int count = 1; count <= PULSE_RESET_CYCLES; count++) begin
      if (count == sink_edge) entry_sink_limit = ENTRY_SINK_OPEN;
      entry_edge();
    end
    rst_n            = 1'b1;
    entry_streaming  = 1'b0;
    entry_received   = 0;
    entry_sink_limit = ENTRY_SINK_OPEN;
    m_axis_tready    = 1'b1;
    entry_expected.delete();
  endtask

  task automatic entry_scene(input entry_scene_t scene);
    bit stall;
    int waited;

    stall = (scene == ENTRY_STALL_LATE) || (scene == ENTRY_STALL_EARLY);
    entry_packet();
    entry_frame(ENTRY_HEIGHT, stall, 1'b0);
    entry_drain();

    case (scene)
      // packet streaming, TVALID held
      ENTRY_STREAM_AFTER, ENTRY_STREAM_BETWEEN: begin
        entry_send(1'b1, 1'b1, CONFIG_KEY, 1'b0);
        entry_writes    = 0;
        entry_streaming = 1'b1;
        entry_offer(1'b0, 1'b0, {ENTRY_INDEX, 24'd0, 32'd0});
        waited = 0;
        while (entry_writes < ENTRY_STREAMED) begin
          entry_edge();
          waited = waited + 1;
          if (waited > ENTRY_WAIT_LIMIT) fail($sformatf("after reset %0d, the register writes are not taken", entry_resets));
        end
        if (scene == ENTRY_STREAM_AFTER) begin
          entry_reset("packet streaming, rst_n falls in the cycle after a transfer", 0);
        end else begin
          entry_edge();
          entry_reset("packet streaming, rst_n falls two cycles after a transfer", 0);
        end
      end

      // output stalled with beats owed, from a frame that reads the grid
      ENTRY_STALL_LATE, ENTRY_STALL_EARLY: begin
        entry_sink_limit = entry_received + ENTRY_LINE_BEATS;
        entry_frame(2, 1'b1, 1'b1);
        repeat (ENTRY_OWED_WAIT) entry_edge();
        if (m_axis_tvalid !== 1'b1 || entry_received != entry_sink_limit) begin
          error($sformatf("after reset %0d, %0d output beats received and m_axis_tvalid %b before the stall, so no beat is owed",
                          entry_resets, entry_received, m_axis_tvalid));
        end
        if (scene == ENTRY_STALL_LATE) entry_reset("output stalled, m_axis_tready high from the 3rd edge with rst_n low", 2);
        else entry_reset("output stalled, m_axis_tready high from the 2nd edge with rst_n low", 1);
      end

      // keyless beat, dropped with a frame_error pulse
      default: begin
        entry_offer(1'b0, 1'b0, ENTRY_DROPPED);
        if (scene == ENTRY_DROP_EARLY) begin
          entry_edge();
          entry_reset("keyless beat offered a cycle before rst_n falls", 0);
        end else begin
          entry_reset("keyless beat offered as rst_n falls", 0);
        end
      end
    endcase
  endtask

  // Runs on the falling edge after the case's verdict. The counts restart,
  // so that the summary line holds the sequence alone.
  task automatic entry_run();
    $display("reset entry sequence, resets numbered from 0");
    cycle_limit   = cycle + ENTRY_CYCLE_LIMIT;
    in_count      = 0;
    out_count     = 0;
    error_pulses  = 0;
    entry_running = 1'b1;
    rst_n         = 1'b0;
    repeat (START_RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;

    for (int scene = ENTRY_STREAM_AFTER; scene <= ENTRY_DROP_LATE; scene++) begin
      entry_scene(entry_scene_t'(scene));
    end

    // normal operation after the last reset
    entry_packet();
    entry_frame(ENTRY_HEIGHT, 1'b0, 1'b0);
    entry_drain();
    repeat (DRAIN_CYCLES) entry_edge();

    $display("%0d resets in mid-traffic, %0d frames checked, %0d beats in, %0d out, %0d frame_error pulses",
             entry_resets, entry_frames, in_count, out_count, error_pulses);
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : control
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    code_clip = $test$plusargs("code_clip");
    reset_entry = $test$plusargs("reset_entry");
    source_random = random_start(seed);
    sink_random   = random_start(seed + 32'h5BD1_E995);

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      workload       = (test_name == "workload");
      backpressure   = (test_name == "backpressure");
      flat_check     = (test_name == "flatedge") || (test_name == "codes");
      identity_check = (test_name == "codes");
      $display("test %s, seed %0d", test_name, seed);
      if (code_clip) $display("code rule: 0x0000 and 0xffff sent with bit 0 inverted, neither code allowed at the output");
      if (workload && reset_entry) fail("+reset_entry follows a case run, not the workload");
      if (workload) load_workload();
      else load_case(test_name);
      if (flat_check) plan_flat_frames();
      source_start = 1'b1;
    end
  end

endmodule
