// ----------------------------------------------------------------------------
// enhance.sv   Detail coring and gain, tone curve, sum and clamp
// ----------------------------------------------------------------------------

module enhance (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [15:0]           noise_gate,
    input  logic [7:0]            detail_gain,
    input  logic                  curve_identity,
    input  logic [1023:0]         curve_knots,

    input  logic                  pixel_valid_s10,
    input  logic [15:0]           pixel_s10,
    input  logic                  first_s10,
    input  logic                  last_s10,
    input  logic [15:0]           base_s10,

    output logic                  out_valid,
    output logic [15:0]           out_pixel,
    output logic                  out_first,
    output logic                  out_last
);

    // ------------------------------------------------------------------------
    // Pixel record
    // ------------------------------------------------------------------------

    logic [15:11] pixel_valid;
    logic [15:11] first;
    logic [15:11] last;

    always_ff @(posedge clk) begin
        if (rst)
            pixel_valid <= '0;
        else
            pixel_valid <= {pixel_valid[14:11], pixel_valid_s10};
    end

    always_ff @(posedge clk) begin
        first <= {first[14:11], first_s10};
        last  <= {last[14:11], last_s10};
    end

    assign out_valid = pixel_valid[15];
    assign out_first = first[15];
    assign out_last  = last[15];

    // ------------------------------------------------------------------------
    // P10: detail and knot selection
    // ------------------------------------------------------------------------

    // Knots split by parity: C[k] and C[k-1] are always one even and one odd
    // knot, so three 32-way selections serve in place of two 64-way ones.
    logic [31:0][15:0] even_knots;
    logic [31:0][15:0] odd_knots;
    logic [31:0][15:0] odd_knots_below;
    logic [4:0]        knot_pair;
    logic              knot_odd;

    always_comb begin
        for (int m = 0; m < 32; m++) begin
            even_knots[m] = curve_knots[32 * m +: 16];
            odd_knots[m]  = curve_knots[32 * m + 16 +: 16];
        end
        odd_knots_below[0] = '0;
        for (int m = 1; m < 32; m++) begin
            odd_knots_below[m] = odd_knots[m - 1];
        end
    end

    assign knot_pair = base_s10[15:11];
    assign knot_odd  = base_s10[10];

    logic signed [16:0] detail_s11;
    logic [15:0]        knot_high_s11;
    logic [15:0]        knot_low_s11;
    logic [15:0]        base_s11;

    always_ff @(posedge clk) begin
        detail_s11    <= signed'({1'b0, pixel_s10}) - signed'({1'b0, base_s10});
        knot_high_s11 <= knot_odd ? odd_knots[knot_pair] : even_knots[knot_pair];
        knot_low_s11  <= knot_odd ? even_knots[knot_pair] : odd_knots_below[knot_pair];
        base_s11      <= base_s10;
    end

    // ------------------------------------------------------------------------
    // P11: coring and knot difference
    // ------------------------------------------------------------------------

    logic [16:0] detail_magnitude;

    assign detail_magnitude = detail_s11[16] ? 17'(-detail_s11) : 17'(detail_s11);

    logic signed [16:0] cored_s12;
    logic signed [16:0] knot_step_s12;
    logic [15:0]        knot_low_s12;
    logic [15:0]        base_s12;

    always_ff @(posedge clk) begin
        cored_s12     <= (detail_magnitude < 17'(noise_gate)) ? '0 : detail_s11;
        knot_step_s12 <= signed'({1'b0, knot_high_s11}) - signed'({1'b0, knot_low_s11});
        knot_low_s12  <= knot_low_s11;
        base_s12      <= base_s11;
    end

    // ------------------------------------------------------------------------
    // P12: gain and curve products
    // ------------------------------------------------------------------------

    logic signed [25:0] scaled_s13;
    logic signed [27:0] curve_product_s13;
    logic [15:0]        knot_low_s13;
    logic [15:0]        base_s13;

    always_ff @(posedge clk) begin
        scaled_s13        <= 26'(cored_s12) * signed'({1'b0, detail_gain});
        curve_product_s13 <= 28'(knot_step_s12) * signed'({1'b0, base_s12[9:0]});
        knot_low_s13      <= knot_low_s12;
        base_s13          <= base_s12;
    end

    // ------------------------------------------------------------------------
    // P13: curve value and scaled detail
    // ------------------------------------------------------------------------

    logic signed [17:0] curve_s14;
    logic signed [21:0] enhanced_detail_s14;

    always_ff @(posedge clk) begin
        if (curve_identity)
            curve_s14 <= signed'({2'b00, base_s13});
        else
            curve_s14 <= signed'({2'b00, knot_low_s13}) + 18'(curve_product_s13 >>> 10);
        enhanced_detail_s14 <= 22'(scaled_s13 >>> 4);
    end

    // ------------------------------------------------------------------------
    // P14: sum and clamp
    // ------------------------------------------------------------------------

    logic signed [22:0] total;

    assign total = 23'(curve_s14) + 23'(enhanced_detail_s14);

    always_ff @(posedge clk) begin
        if (total < 0)
            out_pixel <= '0;
        else if (total > 23'sd65535)
            out_pixel <= 16'hffff;
        else
            out_pixel <= total[15:0];
    end

endmodule
