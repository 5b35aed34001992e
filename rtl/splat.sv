// ----------------------------------------------------------------------------
// splat.sv   Corner weights, weighted values and splat word read-out
// ----------------------------------------------------------------------------

module splat (
    input  logic                  clk,
    input  logic                  rst,

    input  logic [1:0][6:0]       tent_x_s2,
    input  logic [1:0][6:0]       tent_y_s2,
    input  logic                  index_parity_s3,
    input  logic [7:0]            fraction_s3,
    input  logic [15:0]           pixel_s5,

    output logic [7:0][10:0]      weight_s6,
    output logic [7:0][26:0]      weighted_s6,

    input  logic                  fin_read_s5,
    input  logic                  fin_parity_s5,
    input  logic [7:0][63:0]      read_word,
    output logic                  fin_read_valid,
    output logic [255:0]          fin_read_data
);

    // ------------------------------------------------------------------------
    // P2: spatial areas
    // ------------------------------------------------------------------------

    // Index [py][px] and [pr] follow the bank parities, not the corner order
    logic [1:0][1:0][13:0] area_s3;

    always_ff @(posedge clk) begin
        for (int py = 0; py < 2; py++) begin
            for (int px = 0; px < 2; px++) begin
                area_s3[py][px] <= 14'(tent_x_s2[px]) * 14'(tent_y_s2[py]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // P3: spatial weights and range weights
    // ------------------------------------------------------------------------

    // 7282 / 2^16 stands for 1 / 9216
    logic [1:0][1:0][10:0] spatial_s4;
    logic [1:0][8:0]       range_s4;
    logic [8:0]            fraction_low;

    assign fraction_low = 9'd256 - 9'(fraction_s3);

    always_ff @(posedge clk) begin
        for (int py = 0; py < 2; py++) begin
            for (int px = 0; px < 2; px++) begin
                spatial_s4[py][px] <= 11'((27'(area_s3[py][px]) * 27'd7282) >> 16);
            end
        end
        range_s4[0] <= index_parity_s3 ? 9'(fraction_s3) : fraction_low;
        range_s4[1] <= index_parity_s3 ? fraction_low : 9'(fraction_s3);
    end

    // ------------------------------------------------------------------------
    // P4: corner weights
    // ------------------------------------------------------------------------

    logic [7:0][10:0] weight_s5;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            weight_s5[bank] <= 11'((20'(spatial_s4[bank / 4][(bank / 2) % 2]) * 20'(range_s4[bank % 2])) >> 8);
        end
    end

    // ------------------------------------------------------------------------
    // P5: weighted values
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            weight_s6[bank]   <= weight_s5[bank];
            weighted_s6[bank] <= 27'(weight_s5[bank]) * 27'(pixel_s5);
        end
    end

    // ------------------------------------------------------------------------
    // Finisher read-out
    // ------------------------------------------------------------------------

    logic fin_read_s6;
    logic fin_parity_s6;

    always_ff @(posedge clk) begin
        if (rst) begin
            fin_read_s6    <= 1'b0;
            fin_read_valid <= 1'b0;
        end else begin
            fin_read_s6    <= fin_read_s5;
            fin_read_valid <= fin_read_s6;
        end
    end

    always_ff @(posedge clk) begin
        fin_parity_s6 <= fin_parity_s5;
        if (fin_read_s6) begin
            for (int word = 0; word < 4; word++) begin
                fin_read_data[64 * word +: 64] <= fin_parity_s6 ? read_word[word + 4] : read_word[word];
            end
        end
    end

endmodule
