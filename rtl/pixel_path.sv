// ----------------------------------------------------------------------------
// pixel_path.sv   Splat, slice and enhance datapath with its memories
// ----------------------------------------------------------------------------

module pixel_path #(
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
    input  logic [15:0]           noise_gate,
    input  logic [7:0]            detail_gain,
    input  logic                  curve_identity,
    input  logic [1023:0]         curve_knots,

    input  logic [127:0]          fin_slice_data,
    output logic                  fin_read_valid,
    output logic [255:0]          fin_read_data,
    output logic                  slice_write_done,

    output logic                  out_valid,
    output logic [15:0]           out_pixel,
    output logic                  out_first,
    output logic                  out_last
);

    // Head slot to out_valid, stages P0 to P14
    localparam int PIXEL_LATENCY = 15;

    // ------------------------------------------------------------------------
    // Coordinates
    // ------------------------------------------------------------------------

    logic [1:0][6:0]  tent_x_s2;
    logic [1:0][6:0]  tent_y_s2;
    logic             splat_parity_s3;
    logic [7:0]       splat_fraction_s3;
    logic [2:0]       slice_index_s3;
    logic [7:0]       slice_fraction_s3;
    logic [3:0][7:0]  slice_address_s2;
    logic [3:0]       slice_select_s2;
    logic [3:0]       slice_write_s2;
    logic [7:0][6:0]  bank_address_s5;
    logic [7:0]       bank_read_s5;
    logic [7:0]       bank_write_s5;
    logic             bank_update_s5;
    logic             fin_read_s5;
    logic             fin_parity_s5;
    logic             pixel_valid_s5;
    logic [15:0]      pixel_s5;
    logic             first_s5;
    logic             last_s5;

    coordinates #(
        .RANGE_VERTICES (RANGE_VERTICES)
    ) u_coordinates (
        .clk                (clk),
        .rst                (rst),
        .head_valid         (head_valid),
        .head_pixel         (head_pixel),
        .head_x             (head_x),
        .head_y             (head_y),
        .head_inside        (head_inside),
        .head_first         (head_first),
        .head_last          (head_last),
        .head_op            (head_op),
        .head_op_parity     (head_op_parity),
        .head_op_addr       (head_op_addr),
        .head_op_bank       (head_op_bank),
        .head_op_slice_addr (head_op_slice_addr),
        .splat_low          (splat_low),
        .splat_span         (splat_span),
        .splat_scale        (splat_scale),
        .splat_slot_base    (splat_slot_base),
        .slice_low          (slice_low),
        .slice_span         (slice_span),
        .slice_scale        (slice_scale),
        .slice_enable       (slice_enable),
        .slice_front_slot   (slice_front_slot),
        .frame_width        (frame_width),
        .tent_x_s2          (tent_x_s2),
        .tent_y_s2          (tent_y_s2),
        .splat_parity_s3    (splat_parity_s3),
        .splat_fraction_s3  (splat_fraction_s3),
        .slice_index_s3     (slice_index_s3),
        .slice_fraction_s3  (slice_fraction_s3),
        .slice_address_s2   (slice_address_s2),
        .slice_select_s2    (slice_select_s2),
        .slice_write_s2     (slice_write_s2),
        .bank_address_s5    (bank_address_s5),
        .bank_read_s5       (bank_read_s5),
        .bank_write_s5      (bank_write_s5),
        .bank_update_s5     (bank_update_s5),
        .fin_read_s5        (fin_read_s5),
        .fin_parity_s5      (fin_parity_s5),
        .pixel_valid_s5     (pixel_valid_s5),
        .pixel_s5           (pixel_s5),
        .first_s5           (first_s5),
        .last_s5            (last_s5)
    );

    // ------------------------------------------------------------------------
    // Splat weights
    // ------------------------------------------------------------------------

    logic [7:0][10:0] weight_s6;
    logic [7:0][26:0] weighted_s6;
    logic [7:0][63:0] read_word;

    splat u_splat (
        .clk             (clk),
        .rst             (rst),
        .tent_x_s2       (tent_x_s2),
        .tent_y_s2       (tent_y_s2),
        .index_parity_s3 (splat_parity_s3),
        .fraction_s3     (splat_fraction_s3),
        .pixel_s5        (pixel_s5),
        .weight_s6       (weight_s6),
        .weighted_s6     (weighted_s6),
        .fin_read_s5     (fin_read_s5),
        .fin_parity_s5   (fin_parity_s5),
        .read_word       (read_word),
        .fin_read_valid  (fin_read_valid),
        .fin_read_data   (fin_read_data)
    );

    // ------------------------------------------------------------------------
    // Splat banks, k = 4*py + 2*px + pr
    // ------------------------------------------------------------------------

    logic [7:0]       splat_read_enable;
    logic [7:0][6:0]  splat_read_address;
    logic [7:0][63:0] splat_read_data;
    logic [7:0]       splat_write_enable;
    logic [7:0][6:0]  splat_write_address;
    logic [7:0][63:0] splat_write_data;

    accumulate u_accumulate_0 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[0]),
        .write              (bank_write_s5[0]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[0]),
        .weight             (weight_s6[0]),
        .weighted           (weighted_s6[0]),
        .bank_read_enable   (splat_read_enable[0]),
        .bank_read_address  (splat_read_address[0]),
        .bank_read_data     (splat_read_data[0]),
        .bank_write_enable  (splat_write_enable[0]),
        .bank_write_address (splat_write_address[0]),
        .bank_write_data    (splat_write_data[0]),
        .read_word          (read_word[0])
    );

    splat_bank u_splat_bank_0 (
        .clk           (clk),
        .read_enable   (splat_read_enable[0]),
        .read_address  (splat_read_address[0]),
        .read_data     (splat_read_data[0]),
        .write_enable  (splat_write_enable[0]),
        .write_address (splat_write_address[0]),
        .write_data    (splat_write_data[0])
    );

    accumulate u_accumulate_1 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[1]),
        .write              (bank_write_s5[1]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[1]),
        .weight             (weight_s6[1]),
        .weighted           (weighted_s6[1]),
        .bank_read_enable   (splat_read_enable[1]),
        .bank_read_address  (splat_read_address[1]),
        .bank_read_data     (splat_read_data[1]),
        .bank_write_enable  (splat_write_enable[1]),
        .bank_write_address (splat_write_address[1]),
        .bank_write_data    (splat_write_data[1]),
        .read_word          (read_word[1])
    );

    splat_bank u_splat_bank_1 (
        .clk           (clk),
        .read_enable   (splat_read_enable[1]),
        .read_address  (splat_read_address[1]),
        .read_data     (splat_read_data[1]),
        .write_enable  (splat_write_enable[1]),
        .write_address (splat_write_address[1]),
        .write_data    (splat_write_data[1])
    );

    accumulate u_accumulate_2 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[2]),
        .write              (bank_write_s5[2]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[2]),
        .weight             (weight_s6[2]),
        .weighted           (weighted_s6[2]),
        .bank_read_enable   (splat_read_enable[2]),
        .bank_read_address  (splat_read_address[2]),
        .bank_read_data     (splat_read_data[2]),
        .bank_write_enable  (splat_write_enable[2]),
        .bank_write_address (splat_write_address[2]),
        .bank_write_data    (splat_write_data[2]),
        .read_word          (read_word[2])
    );

    splat_bank u_splat_bank_2 (
        .clk           (clk),
        .read_enable   (splat_read_enable[2]),
        .read_address  (splat_read_address[2]),
        .read_data     (splat_read_data[2]),
        .write_enable  (splat_write_enable[2]),
        .write_address (splat_write_address[2]),
        .write_data    (splat_write_data[2])
    );

    accumulate u_accumulate_3 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[3]),
        .write              (bank_write_s5[3]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[3]),
        .weight             (weight_s6[3]),
        .weighted           (weighted_s6[3]),
        .bank_read_enable   (splat_read_enable[3]),
        .bank_read_address  (splat_read_address[3]),
        .bank_read_data     (splat_read_data[3]),
        .bank_write_enable  (splat_write_enable[3]),
        .bank_write_address (splat_write_address[3]),
        .bank_write_data    (splat_write_data[3]),
        .read_word          (read_word[3])
    );

    splat_bank u_splat_bank_3 (
        .clk           (clk),
        .read_enable   (splat_read_enable[3]),
        .read_address  (splat_read_address[3]),
        .read_data     (splat_read_data[3]),
        .write_enable  (splat_write_enable[3]),
        .write_address (splat_write_address[3]),
        .write_data    (splat_write_data[3])
    );

    accumulate u_accumulate_4 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[4]),
        .write              (bank_write_s5[4]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[4]),
        .weight             (weight_s6[4]),
        .weighted           (weighted_s6[4]),
        .bank_read_enable   (splat_read_enable[4]),
        .bank_read_address  (splat_read_address[4]),
        .bank_read_data     (splat_read_data[4]),
        .bank_write_enable  (splat_write_enable[4]),
        .bank_write_address (splat_write_address[4]),
        .bank_write_data    (splat_write_data[4]),
        .read_word          (read_word[4])
    );

    splat_bank u_splat_bank_4 (
        .clk           (clk),
        .read_enable   (splat_read_enable[4]),
        .read_address  (splat_read_address[4]),
        .read_data     (splat_read_data[4]),
        .write_enable  (splat_write_enable[4]),
        .write_address (splat_write_address[4]),
        .write_data    (splat_write_data[4])
    );

    accumulate u_accumulate_5 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[5]),
        .write              (bank_write_s5[5]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[5]),
        .weight             (weight_s6[5]),
        .weighted           (weighted_s6[5]),
        .bank_read_enable   (splat_read_enable[5]),
        .bank_read_address  (splat_read_address[5]),
        .bank_read_data     (splat_read_data[5]),
        .bank_write_enable  (splat_write_enable[5]),
        .bank_write_address (splat_write_address[5]),
        .bank_write_data    (splat_write_data[5]),
        .read_word          (read_word[5])
    );

    splat_bank u_splat_bank_5 (
        .clk           (clk),
        .read_enable   (splat_read_enable[5]),
        .read_address  (splat_read_address[5]),
        .read_data     (splat_read_data[5]),
        .write_enable  (splat_write_enable[5]),
        .write_address (splat_write_address[5]),
        .write_data    (splat_write_data[5])
    );

    accumulate u_accumulate_6 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[6]),
        .write              (bank_write_s5[6]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[6]),
        .weight             (weight_s6[6]),
        .weighted           (weighted_s6[6]),
        .bank_read_enable   (splat_read_enable[6]),
        .bank_read_address  (splat_read_address[6]),
        .bank_read_data     (splat_read_data[6]),
        .bank_write_enable  (splat_write_enable[6]),
        .bank_write_address (splat_write_address[6]),
        .bank_write_data    (splat_write_data[6]),
        .read_word          (read_word[6])
    );

    splat_bank u_splat_bank_6 (
        .clk           (clk),
        .read_enable   (splat_read_enable[6]),
        .read_address  (splat_read_address[6]),
        .read_data     (splat_read_data[6]),
        .write_enable  (splat_write_enable[6]),
        .write_address (splat_write_address[6]),
        .write_data    (splat_write_data[6])
    );

    accumulate u_accumulate_7 (
        .clk                (clk),
        .rst                (rst),
        .read               (bank_read_s5[7]),
        .write              (bank_write_s5[7]),
        .update             (bank_update_s5),
        .address            (bank_address_s5[7]),
        .weight             (weight_s6[7]),
        .weighted           (weighted_s6[7]),
        .bank_read_enable   (splat_read_enable[7]),
        .bank_read_address  (splat_read_address[7]),
        .bank_read_data     (splat_read_data[7]),
        .bank_write_enable  (splat_write_enable[7]),
        .bank_write_address (splat_write_address[7]),
        .bank_write_data    (splat_write_data[7]),
        .read_word          (read_word[7])
    );

    splat_bank u_splat_bank_7 (
        .clk           (clk),
        .read_enable   (splat_read_enable[7]),
        .read_address  (splat_read_address[7]),
        .read_data     (splat_read_data[7]),
        .write_enable  (splat_write_enable[7]),
        .write_address (splat_write_address[7]),
        .write_data    (splat_write_data[7])
    );

    // ------------------------------------------------------------------------
    // Slice banks, s = 2*py + px
    // ------------------------------------------------------------------------

    logic [127:0]      slice_write_data;
    logic [3:0][127:0] slice_read_data;

    slice_bank u_slice_bank_0 (
        .clk          (clk),
        .select       (slice_select_s2[0]),
        .write_enable (slice_write_s2[0]),
        .address      (slice_address_s2[0]),
        .write_data   (slice_write_data),
        .read_data    (slice_read_data[0])
    );

    slice_bank u_slice_bank_1 (
        .clk          (clk),
        .select       (slice_select_s2[1]),
        .write_enable (slice_write_s2[1]),
        .address      (slice_address_s2[1]),
        .write_data   (slice_write_data),
        .read_data    (slice_read_data[1])
    );

    slice_bank u_slice_bank_2 (
        .clk          (clk),
        .select       (slice_select_s2[2]),
        .write_enable (slice_write_s2[2]),
        .address      (slice_address_s2[2]),
        .write_data   (slice_write_data),
        .read_data    (slice_read_data[2])
    );

    slice_bank u_slice_bank_3 (
        .clk          (clk),
        .select       (slice_select_s2[3]),
        .write_enable (slice_write_s2[3]),
        .address      (slice_address_s2[3]),
        .write_data   (slice_write_data),
        .read_data    (slice_read_data[3])
    );

    // ------------------------------------------------------------------------
    // Slice
    // ------------------------------------------------------------------------

    logic        pixel_valid_s10;
    logic [15:0] pixel_s10;
    logic        first_s10;
    logic        last_s10;
    logic [15:0] base_s10;

    slice #(
        .RANGE_VERTICES (RANGE_VERTICES)
    ) u_slice (
        .clk              (clk),
        .rst              (rst),
        .slice_enable     (slice_enable),
        .fin_slice_data   (fin_slice_data),
        .slice_write_s2   (slice_write_s2),
        .bank_write_data  (slice_write_data),
        .bank_read_data   (slice_read_data),
        .slice_write_done (slice_write_done),
        .tent_x_s2        (tent_x_s2),
        .tent_y_s2        (tent_y_s2),
        .index_s3         (slice_index_s3),
        .fraction_s3      (slice_fraction_s3),
        .pixel_valid_s5   (pixel_valid_s5),
        .pixel_s5         (pixel_s5),
        .first_s5         (first_s5),
        .last_s5          (last_s5),
        .pixel_valid_s10  (pixel_valid_s10),
        .pixel_s10        (pixel_s10),
        .first_s10        (first_s10),
        .last_s10         (last_s10),
        .base_s10         (base_s10)
    );

    // ------------------------------------------------------------------------
    // Enhance
    // ------------------------------------------------------------------------

    enhance u_enhance (
        .clk             (clk),
        .rst             (rst),
        .noise_gate      (noise_gate),
        .detail_gain     (detail_gain),
        .curve_identity  (curve_identity),
        .curve_knots     (curve_knots),
        .pixel_valid_s10 (pixel_valid_s10),
        .pixel_s10       (pixel_s10),
        .first_s10       (first_s10),
        .last_s10        (last_s10),
        .base_s10        (base_s10),
        .out_valid       (out_valid),
        .out_pixel       (out_pixel),
        .out_first       (out_first),
        .out_last        (out_last)
    );

endmodule
