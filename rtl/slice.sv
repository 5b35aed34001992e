// ----------------------------------------------------------------------------
// slice.sv   Slice bank data, range selection and interpolation
// ----------------------------------------------------------------------------

module slice #(
    parameter int RANGE_VERTICES = 8
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  slice_enable,
    input  logic [127:0]          fin_slice_data,
    input  logic [3:0]            slice_write_s2,
    output logic [127:0]          bank_write_data,
    input  logic [3:0][127:0]     bank_read_data,
    output logic                  slice_write_done,

    input  logic [1:0][6:0]       tent_x_s2,
    input  logic [1:0][6:0]       tent_y_s2,
    input  logic [2:0]            index_s3,
    input  logic [7:0]            fraction_s3,

    input  logic                  pixel_valid_s5,
    input  logic [15:0]           pixel_s5,
    input  logic                  first_s5,
    input  logic                  last_s5,

    output logic                  pixel_valid_s10,
    output logic [15:0]           pixel_s10,
    output logic                  first_s10,
    output logic                  last_s10,
    output logic [15:0]           base_s10
);

    localparam int WORD_BITS = 16 * RANGE_VERTICES;

    // ------------------------------------------------------------------------
    // Slice word write
    // ------------------------------------------------------------------------

    if (WORD_BITS < 128) begin : g_word_fill
        assign bank_write_data = {{(128 - WORD_BITS){1'b0}}, fin_slice_data[WORD_BITS - 1:0]};
    end else begin : g_word_full
        assign bank_write_data = fin_slice_data;
    end

    always_ff @(posedge clk) begin
        if (rst)
            slice_write_done <= 1'b0;
        else
            slice_write_done <= |slice_write_s2;
    end

    // ------------------------------------------------------------------------
    // Pixel record and weights
    // ------------------------------------------------------------------------

    logic [10:6] pixel_valid;
    logic [15:0] pixel_s6;
    logic [15:0] pixel_s7;
    logic [15:0] pixel_s8;
    logic [15:0] pixel_s9;
    logic [10:6] first;
    logic [10:6] last;

    always_ff @(posedge clk) begin
        if (rst)
            pixel_valid <= '0;
        else
            pixel_valid <= {pixel_valid[9:6], pixel_valid_s5};
    end

    always_ff @(posedge clk) begin
        pixel_s6  <= pixel_s5;
        pixel_s7  <= pixel_s6;
        pixel_s8  <= pixel_s7;
        pixel_s9  <= pixel_s8;
        pixel_s10 <= pixel_s9;
        first     <= {first[9:6], first_s5};
        last      <= {last[9:6], last_s5};
    end

    assign pixel_valid_s10 = pixel_valid[10];
    assign first_s10       = first[10];
    assign last_s10        = last[10];

    logic [1:0][6:0] tent_x_s3;
    logic [1:0][6:0] tent_x_s4;
    logic [1:0][6:0] tent_x_s5;
    logic [1:0][6:0] tent_y_s3;
    logic [1:0][6:0] tent_y_s4;
    logic [1:0][6:0] tent_y_s5;
    logic [1:0][6:0] tent_y_s6;
    logic [2:0]      index_s4;
    logic [7:0]      fraction_s4;
    logic [7:0]      fraction_s5;
    logic [7:0]      fraction_s6;
    logic [7:0]      fraction_s7;

    always_ff @(posedge clk) begin
        tent_x_s3   <= tent_x_s2;
        tent_x_s4   <= tent_x_s3;
        tent_x_s5   <= tent_x_s4;
        tent_y_s3   <= tent_y_s2;
        tent_y_s4   <= tent_y_s3;
        tent_y_s5   <= tent_y_s4;
        tent_y_s6   <= tent_y_s5;
        index_s4    <= index_s3;
        fraction_s4 <= fraction_s3;
        fraction_s5 <= fraction_s4;
        fraction_s6 <= fraction_s5;
        fraction_s7 <= fraction_s6;
    end

    // ------------------------------------------------------------------------
    // P3: bank data at the macros
    // ------------------------------------------------------------------------

    logic [3:0][WORD_BITS - 1:0] word_s4;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            word_s4[bank] <= bank_read_data[bank][WORD_BITS - 1:0];
        end
    end

    // ------------------------------------------------------------------------
    // P4: range selection
    // ------------------------------------------------------------------------

    logic [3:0][1:0][15:0] value;
    logic [3:0][1:0][15:0] value_s5;

    always_comb begin
        value = '0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int r = 0; r < RANGE_VERTICES - 1; r++) begin
                if (index_s4 == 3'(r)) begin
                    value[bank][0] = word_s4[bank][16 * r +: 16];
                    value[bank][1] = word_s4[bank][16 * r + 16 +: 16];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        value_s5 <= value;
    end

    // ------------------------------------------------------------------------
    // P5 to P9: interpolation along x, y and range
    // ------------------------------------------------------------------------

    // Bank 2*py+px pairs with tent_x[px] and tent_y[py]
    logic [1:0][1:0][22:0] along_x_s6;
    logic [1:0][29:0]      along_y_s7;
    logic [1:0][15:0]      level_s8;
    logic [1:0][8:0]       range_s8;
    logic [1:0][23:0]      range_product_s9;

    always_ff @(posedge clk) begin
        for (int py = 0; py < 2; py++) begin
            for (int k = 0; k < 2; k++) begin
                along_x_s6[py][k] <= 23'(value_s5[2 * py][k]) * 23'(tent_x_s5[0]) + 23'(value_s5[2 * py + 1][k]) * 23'(tent_x_s5[1]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            along_y_s7[k] <= 30'(along_x_s6[0][k]) * 30'(tent_y_s6[0]) + 30'(along_x_s6[1][k]) * 30'(tent_y_s6[1]);
        end
    end

    // 58255 / 2^29 stands for 1 / 9216
    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            level_s8[k] <= 16'((46'(along_y_s7[k]) * 46'd58255) >> 29);
        end
        range_s8[0] <= 9'd256 - 9'(fraction_s7);
        range_s8[1] <= 9'(fraction_s7);
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            range_product_s9[k] <= 24'(level_s8[k]) * 24'(range_s8[k]);
        end
    end

    logic [23:0] range_sum;

    assign range_sum = range_product_s9[0] + range_product_s9[1];

    always_ff @(posedge clk) begin
        base_s10 <= slice_enable ? range_sum[23:8] : pixel_s9;
    end

endmodule
