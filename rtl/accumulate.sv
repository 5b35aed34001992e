// ----------------------------------------------------------------------------
// accumulate.sv   Read-add-forward-write loop of one splat bank
// ----------------------------------------------------------------------------

module accumulate (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  read,
    input  logic                  write,
    input  logic                  update,
    input  logic [6:0]            address,
    input  logic [10:0]           weight,
    input  logic [26:0]           weighted,

    output logic                  bank_read_enable,
    output logic [6:0]            bank_read_address,
    input  logic [63:0]           bank_read_data,
    output logic                  bank_write_enable,
    output logic [6:0]            bank_write_address,
    output logic [63:0]           bank_write_data,

    output logic [63:0]           read_word
);

    // ------------------------------------------------------------------------
    // Read slot
    // ------------------------------------------------------------------------

    assign bank_read_enable  = read;
    assign bank_read_address = address;

    // The register file returns the old word when the read meets a write of
    // the same address on one edge, so the slot just ahead is compared here,
    // a cycle before the data arrives, and its result is forwarded instead.
    logic write_pending;
    logic forward_hit;

    assign forward_hit = write_pending & (address == bank_write_address);

    logic take_read;
    logic take_last;
    logic add_increment;
    logic forward;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            take_read     <= 1'b0;
            take_last     <= 1'b0;
            add_increment <= 1'b0;
            forward       <= 1'b0;
        end else begin
            write_pending <= write;
            take_read     <= update & ~forward_hit;
            take_last     <= update & forward_hit;
            add_increment <= update;
            forward       <= forward_hit;
        end
    end

    always_ff @(posedge clk) begin
        bank_write_address <= address;
    end

    // ------------------------------------------------------------------------
    // Write slot
    // ------------------------------------------------------------------------

    // Both selects low give the zero word of a clear or a finisher read
    logic [63:0] last_word;
    logic [63:0] old_word;
    logic [10:0] weight_increment;
    logic [26:0] weighted_increment;

    assign old_word           = (bank_read_data & {64{take_read}}) | (last_word & {64{take_last}});
    assign weight_increment   = add_increment ? weight : '0;
    assign weighted_increment = add_increment ? weighted : '0;
    assign bank_write_enable  = write_pending;
    assign bank_write_data    = {old_word[63:24] + 40'(weighted_increment), old_word[23:0] + 24'(weight_increment)};

    // Loaded every cycle to keep an enable out of the loop. Only a word that
    // was written is ever forwarded.
    always_ff @(posedge clk) begin
        last_word <= bank_write_data;
    end

    assign read_word = forward ? last_word : bank_read_data;

endmodule
