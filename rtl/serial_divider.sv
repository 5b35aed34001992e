// ----------------------------------------------------------------------------
// serial_divider.sv   Restoring divider, one quotient bit per cycle
// ----------------------------------------------------------------------------

module serial_divider #(
  parameter int DIVIDEND_WIDTH = 40,
  parameter int DIVISOR_WIDTH  = 24,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH);

  localparam logic [COUNT_WIDTH-1:0] LAST_STEP = COUNT_WIDTH'(QUOTIENT_WIDTH - 1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0]   steps_left;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH-1:0] divisor_held;
  logic [QUOTIENT_WIDTH-1:0] shifter;

  // --------------------------------------------------------------------------
  // One restoring step
  // --------------------------------------------------------------------------

  // The caller keeps the quotient within QUOTIENT_WIDTH bits, so the dividend
  // bits above it are already smaller than the divisor and form the first
  // partial remainder. The first step runs in the start cycle.
  logic [DIVISOR_WIDTH-1:0] remainder_in;
  logic                     next_bit;
  logic [DIVISOR_WIDTH-1:0] divisor_in;
  logic [DIVISOR_WIDTH:0]   partial;
  logic [DIVISOR_WIDTH+1:0] difference;
  logic                     quotient_bit;
  logic [DIVISOR_WIDTH-1:0] remainder_next;

  always_comb begin
    if (start) begin
      remainder_in = DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
      next_bit     = dividend[QUOTIENT_WIDTH-1];
      divisor_in   = divisor;
    end else begin
      remainder_in = remainder;
      next_bit     = shifter[QUOTIENT_WIDTH-1];
      divisor_in   = divisor_held;
    end
  end

  assign partial      = {remainder_in, next_bit};
  assign difference   = {1'b0, partial} - {2'b00, divisor_in};
  assign quotient_bit = ~difference[DIVISOR_WIDTH+1];

  always_comb begin
    if (quotient_bit) begin
      remainder_next = difference[DIVISOR_WIDTH-1:0];
    end else begin
      remainder_next = partial[DIVISOR_WIDTH-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else if (start) begin
      steps_left <= LAST_STEP;
      done       <= 1'b0;
    end else begin
      if (busy) begin
        steps_left <= steps_left - 1'b1;
      end
      done <= (steps_left == COUNT_WIDTH'(1));
    end
  end

  assign busy = (steps_left != '0);

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  // The shifter starts with the dividend's low bits and takes one quotient
  // bit per step from the right, so it holds the quotient after the last step.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder    <= remainder_next;
      shifter      <= {dividend[QUOTIENT_WIDTH-2:0], quotient_bit};
    end else if (busy) begin
      remainder <= remainder_next;
      shifter   <= {shifter[QUOTIENT_WIDTH-2:0], quotient_bit};
    end
  end

  assign quotient = shifter;

endmodule
