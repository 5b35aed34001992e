// ----------------------------------------------------------------------------
// gummite_dde_tb_pkg.sv   Workload scene, line checksum and random source
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package gummite_dde_tb_pkg;

  // --------------------------------------------------------------------------
  // Workload scene
  // --------------------------------------------------------------------------

  function automatic logic [15:0] scene_pixel(input int frame, input int line, input int column);
    bit [31:0] h0;
    bit [31:0] h1;
    bit [31:0] h2;
    int        noise;
    int        level;
    int        hot;
    int        dx;
    int        dy;
    int        value;

    h0 = 32'(column) * 32'h9E37_79B1 + 32'(line) * 32'h85EB_CA77 + 32'(frame) * 32'hC2B2_AE3D;
    h1 = (h0 ^ (h0 >> 15)) * 32'h2C1B_3C6D;
    h2 = h1 ^ (h1 >> 12);
    noise = int'(h2 & 32'd511) - 256;
    level = 6000 + 5 * column + 3 * line;

    dx = column - 620 - 40 * frame;
    dy = line - 520;
    if (dx * dx + dy * dy < 150 * 150) begin
      hot = 22000;
    end else begin
      dx = column - 1400;
      dy = line - 1100;
      hot = (dx * dx + dy * dy < 90 * 90) ? 36000 : 0;
    end

    value = level + hot + noise;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return 16'(value);
  endfunction

  function automatic logic [63:0] scene_beat(input int frame, input int line, input int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = scene_pixel(frame, line, 4 * beat + lane);
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Flat frames
  // --------------------------------------------------------------------------

  localparam logic [63:0] CONFIG_KEY = 64'h4744_4445_434F_4E46;

  // A flat frame puts its whole histogram into bin value >> 10, so a curve
  // built with a plateau above zero steps from 0 to 65,535 across that bin.
  function automatic int flat_curve(input int value, input int plateau);
    if (plateau == 0) return value;
    return (65535 * (value & 1023)) >> 10;
  endfunction

  // --------------------------------------------------------------------------
  // Reserved codes
  // --------------------------------------------------------------------------

  // Under the code rule the video mux's timing codes 0x0000 and 0xFFFF are
  // sent with bit 0 inverted, and every other code passes unchanged.
  function automatic logic [15:0] sent_code(input logic [15:0] pixel);
    if (pixel == 16'h0000 || pixel == 16'hFFFF) return pixel ^ 16'h0001;
    return pixel;
  endfunction

  function automatic logic [63:0] sent_beat(input logic [63:0] data);
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = sent_code(data[16 * lane +: 16]);
    end
    return data;
  endfunction

  function automatic bit reserved_code(input logic [15:0] pixel);
    return pixel === 16'h0000 || pixel === 16'hFFFF;
  endfunction

  // --------------------------------------------------------------------------
  // Line checksum
  // --------------------------------------------------------------------------

  // Reflected CRC-32 over the beat's bytes in little-endian order, which is
  // the bit order of the beat itself from bit 0 up.
  function automatic bit [31:0] crc32_beat(input bit [31:0] crc, input bit [63:0] data);
    for (int i = 0; i < 64; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 32'hEDB8_8320;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // A bench-owned xorshift keeps the stall pattern a function of +seed alone,
  // whatever the simulator does to $urandom at a random start.
  function automatic bit [31:0] random_next(input bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit [31:0] random_start(input int unsigned seed);
    bit [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 + 32'h6A09_E667;
    if (state == 0) state = 32'h6A09_E667;
    return random_next(random_next(state));
  endfunction

endpackage
