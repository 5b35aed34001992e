// ----------------------------------------------------------------------------
// coordinates.sv   Grid positions, range coordinates and bank addresses
// ----------------------------------------------------------------------------

module coordinates #(
    parameter int RANGE_VERTICES = 8
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  head_valid,
    input  logic [15:0]           head_pixel,
    input  logic [10:0]           head_x,
    input  logic [10:0]           head_y,
    input  logic                  head_inside,
    input  logic                  head_first,
    input  logic                  head_last,
    input  logic [1:0]            head_op,
    input  logic                  head_op_parity,
    input  logic [6:0]            head_op_addr,
    input  logic [1:0]            head_op_bank,
    input  logic [7:0]            head_op_slice_addr,

    input  logic [15:0]           splat_low,
    input  logic [15:0]           splat_span,
    input  logic [26:0]           splat_scale,
    input  logic [1:0]            splat_slot_base,
    input  logic [15:0]           slice_low,
    input  logic [15:0]           slice_span,
    input  logic [26:0]           slice_scale,
    input  logic                  slice_enable,
    input  logic                  slice_front_slot,
    input  logic [10:0]           frame_width,

    output logic [1:0][6:0]       tent_x_s2,
    output logic [1:0][6:0]       tent_y_s2,
    output logic                  splat_parity_s3,
    output logic [7:0]            splat_fraction_s3,
    output logic [2:0]            slice_index_s3,
    output logic [7:0]            slice_fraction_s3,

    output logic [3:0][7:0]       slice_address_s2,
    output logic [3:0]            slice_select_s2,
    output logic [3:0]            slice_write_s2,

    output logic [7:0][6:0]       bank_address_s5,
    output logic [7:0]            bank_read_s5,
    output logic [7:0]            bank_write_s5,
    output logic                  bank_update_s5,
    output logic                  fin_read_s5,
    output logic                  fin_parity_s5,

    output logic                  pixel_valid_s5,
    output logic [15:0]           pixel_s5,
    output logic                  first_s5,
    output logic                  last_s5
);

    localparam logic [1:0]  OP_FIN_READ    = 2'd1;
    localparam logic [1:0]  OP_CLEAR       = 2'd2;
    localparam logic [1:0]  OP_SLICE_WRITE = 2'd3;
    localparam logic [26:0] LAST_R8        = 27'(256 * (RANGE_VERTICES - 1) - 1);

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    logic [5:1] pixel_valid;
    logic [4:1] update;
    logic [4:1] fin_read;
    logic [4:1] clear;
    logic       slice_write_s1;

    always_ff @(posedge clk) begin
        if (rst) begin
            pixel_valid    <= '0;
            update         <= '0;
            fin_read       <= '0;
            clear          <= '0;
            slice_write_s1 <= 1'b0;
        end else begin
            pixel_valid    <= {pixel_valid[4:1], head_valid};
            update         <= {update[3:1], head_valid & head_inside};
            fin_read       <= {fin_read[3:1], head_op == OP_FIN_READ};
            clear          <= {clear[3:1], head_op == OP_CLEAR};
            slice_write_s1 <= head_op == OP_SLICE_WRITE;
        end
    end

    assign pixel_valid_s5 = pixel_valid[5];

    // ------------------------------------------------------------------------
    // P0: cells, offsets and clamped range levels
    // ------------------------------------------------------------------------

    // Quotient and remainder by three of a 6-bit value, for the 96-pixel pitch.
    // Scaling by 43 / 128 gives the exact quotient for every value below 64.
    function automatic logic [6:0] divide_by_three(input logic [5:0] value);
        logic [11:0] scaled;
        logic [4:0]  quotient;
        logic [1:0]  remainder;
        scaled    = 12'(value) * 12'd43;
        quotient  = scaled[11:7];
        remainder = 2'(value - 6'(3 * quotient));
        divide_by_three = {quotient, remainder};
    endfunction

    function automatic logic [15:0] clamp_level(
        input logic [15:0] pixel,
        input logic [15:0] low,
        input logic [15:0] span
    );
        logic [16:0] above;
        above = {1'b0, pixel} - {1'b0, low};
        if (above[16])
            clamp_level = '0;
        else if (above[15:0] > span)
            clamp_level = span;
        else
            clamp_level = above[15:0];
    endfunction

    logic [10:0] column;
    logic [6:0]  column_cell;
    logic [6:0]  line_cell;

    assign column      = (head_x < frame_width) ? head_x : frame_width - 11'd1;
    assign column_cell = divide_by_three(column[10:5]);
    assign line_cell   = divide_by_three(head_y[10:5]);

    logic [4:0]  cell_x_s1;
    logic [6:0]  offset_x_s1;
    logic [4:0]  cell_y_s1;
    logic [6:0]  offset_y_s1;
    logic [15:0] splat_level_s1;
    logic [15:0] slice_level_s1;
    logic [15:0] pixel_s1;
    logic        first_s1;
    logic        last_s1;
    logic        fin_parity_s1;
    logic [6:0]  op_addr_s1;
    logic [1:0]  op_bank_s1;
    logic [7:0]  op_slice_addr_s1;

    always_ff @(posedge clk) begin
        cell_x_s1        <= column_cell[6:2];
        offset_x_s1      <= {column_cell[1:0], column[4:0]};
        cell_y_s1        <= line_cell[6:2];
        offset_y_s1      <= {line_cell[1:0], head_y[4:0]};
        splat_level_s1   <= clamp_level(head_pixel, splat_low, splat_span);
        slice_level_s1   <= clamp_level(head_pixel, slice_low, slice_span);
        pixel_s1         <= head_pixel;
        first_s1         <= head_first;
        last_s1          <= head_last;
        fin_parity_s1    <= head_op_parity;
        op_addr_s1       <= head_op_addr;
        op_bank_s1       <= head_op_bank;
        op_slice_addr_s1 <= head_op_slice_addr;
    end

    // ------------------------------------------------------------------------
    // P1: tent weights, range scale partial products, slice addresses
    // ------------------------------------------------------------------------

    // Vertex halves per bank parity: the even bank takes the upper neighbour
    // when the cell index is odd.
    logic [1:0][3:0] half_x;
    logic [1:0][3:0] half_y;
    logic [1:0][4:0] row;
    logic [6:0]      tent_x_low;
    logic [6:0]      tent_y_low;

    assign half_x[0]  = 4'((cell_x_s1 + 5'd1) >> 1);
    assign half_x[1]  = 4'(cell_x_s1 >> 1);
    assign half_y[0]  = 4'((cell_y_s1 + 5'd1) >> 1);
    assign half_y[1]  = 4'(cell_y_s1 >> 1);
    assign row[0]     = cell_y_s1 + {4'd0, cell_y_s1[0]};
    assign row[1]     = cell_y_s1 + {4'd0, ~cell_y_s1[0]};
    assign tent_x_low = 7'd96 - offset_x_s1;
    assign tent_y_low = 7'd96 - offset_y_s1;

    logic [29:0]     splat_product_low_s2;
    logic [28:0]     splat_product_high_s2;
    logic [29:0]     slice_product_low_s2;
    logic [28:0]     slice_product_high_s2;
    logic [1:0]      slot_s2;
    logic [1:0][3:0] half_x_s2;
    logic [15:0]     pixel_s2;
    logic            first_s2;
    logic            last_s2;
    logic            fin_parity_s2;
    logic [6:0]      op_addr_s2;

    always_ff @(posedge clk) begin
        tent_x_s2[0]          <= cell_x_s1[0] ? offset_x_s1 : tent_x_low;
        tent_x_s2[1]          <= cell_x_s1[0] ? tent_x_low : offset_x_s1;
        tent_y_s2[0]          <= cell_y_s1[0] ? offset_y_s1 : tent_y_low;
        tent_y_s2[1]          <= cell_y_s1[0] ? tent_y_low : offset_y_s1;
        splat_product_low_s2  <= 30'(splat_level_s1) * 30'(splat_scale[13:0]);
        splat_product_high_s2 <= 29'(splat_level_s1) * 29'(splat_scale[26:14]);
        slice_product_low_s2  <= 30'(slice_level_s1) * 30'(slice_scale[13:0]);
        slice_product_high_s2 <= 29'(slice_level_s1) * 29'(slice_scale[26:14]);
        slot_s2[0]            <= splat_slot_base[0] ^ row[0][1];
        slot_s2[1]            <= splat_slot_base[1] ^ row[1][1];
        half_x_s2             <= half_x;
        pixel_s2              <= pixel_s1;
        first_s2              <= first_s1;
        last_s2               <= last_s1;
        fin_parity_s2         <= fin_parity_s1;
        op_addr_s2            <= op_addr_s1;
    end

    // Slice bank ports: bank 2*py+px holds the vertex whose parities are py, px
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (slice_write_s1)
                slice_address_s2[bank] <= op_slice_addr_s1;
            else
                slice_address_s2[bank] <= {slice_front_slot, 7'(half_y[bank / 2]) * 7'd11 + 7'(half_x[bank % 2])};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slice_select_s2 <= '0;
            slice_write_s2  <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                slice_select_s2[bank] <= (pixel_valid[1] & slice_enable) | (slice_write_s1 & (op_bank_s1 == 2'(bank)));
                slice_write_s2[bank]  <= slice_write_s1 & (op_bank_s1 == 2'(bank));
            end
        end
    end

    // ------------------------------------------------------------------------
    // P2: range coordinates
    // ------------------------------------------------------------------------

    function automatic logic [10:0] range_coordinate(
        input logic [29:0] product_low,
        input logic [28:0] product_high
    );
        logic [42:0] product;
        product = {product_high, 14'd0} + 43'(product_low);
        if (product[42:16] > LAST_R8)
            range_coordinate = LAST_R8[10:0];
        else
            range_coordinate = product[26:16];
    endfunction

    logic [10:0] splat_r8;
    logic [10:0] slice_r8;
    logic [2:0]  splat_index_s3;

    assign splat_r8 = range_coordinate(splat_product_low_s2, splat_product_high_s2);
    assign slice_r8 = range_coordinate(slice_product_low_s2, slice_product_high_s2);

    logic [1:0]      slot_s3;
    logic [1:0][3:0] half_x_s3;
    logic [15:0]     pixel_s3;
    logic            first_s3;
    logic            last_s3;
    logic            fin_parity_s3;
    logic [6:0]      op_addr_s3;

    always_ff @(posedge clk) begin
        splat_index_s3    <= splat_r8[10:8];
        splat_fraction_s3 <= splat_r8[7:0];
        slice_index_s3    <= slice_r8[10:8];
        slice_fraction_s3 <= slice_r8[7:0];
        slot_s3           <= slot_s2;
        half_x_s3         <= half_x_s2;
        pixel_s3          <= pixel_s2;
        first_s3          <= first_s2;
        last_s3           <= last_s2;
        fin_parity_s3     <= fin_parity_s2;
        op_addr_s3        <= op_addr_s2;
    end

    assign splat_parity_s3 = splat_index_s3[0];

    // ------------------------------------------------------------------------
    // P3, P4: splat bank addresses
    // ------------------------------------------------------------------------

    logic [1:0]      slot_s4;
    logic [1:0][3:0] half_x_s4;
    logic [1:0][1:0] half_r_s4;
    logic [15:0]     pixel_s4;
    logic            first_s4;
    logic            last_s4;
    logic            fin_parity_s4;
    logic [6:0]      op_addr_s4;

    always_ff @(posedge clk) begin
        slot_s4       <= slot_s3;
        half_x_s4     <= half_x_s3;
        half_r_s4[0]  <= 2'((splat_index_s3 + 3'd1) >> 1);
        half_r_s4[1]  <= 2'(splat_index_s3 >> 1);
        pixel_s4      <= pixel_s3;
        first_s4      <= first_s3;
        last_s4       <= last_s3;
        fin_parity_s4 <= fin_parity_s3;
        op_addr_s4    <= op_addr_s3;
    end

    // Bank k = 4*py + 2*px + pr, word {slot, x >> 1, r >> 1}
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 8; bank++) begin
            if (fin_read[4] | clear[4])
                bank_address_s5[bank] <= op_addr_s4;
            else
                bank_address_s5[bank] <= {slot_s4[bank / 4], half_x_s4[(bank / 2) % 2], half_r_s4[bank % 2]};
        end
        pixel_s5      <= pixel_s4;
        first_s5      <= first_s4;
        last_s5       <= last_s4;
        fin_parity_s5 <= fin_parity_s4;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_read_s5   <= '0;
            bank_write_s5  <= '0;
            bank_update_s5 <= 1'b0;
            fin_read_s5    <= 1'b0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                bank_read_s5[bank]  <= update[4] | (fin_read[4] & (fin_parity_s4 == 1'(bank / 4)));
                bank_write_s5[bank] <= update[4] | clear[4] | (fin_read[4] & (fin_parity_s4 == 1'(bank / 4)));
            end
            bank_update_s5 <= update[4];
            fin_read_s5    <= fin_read[4];
        end
    end

endmodule
